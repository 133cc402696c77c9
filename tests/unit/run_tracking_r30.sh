#!/usr/bin/env bash
# Tracking unit test on release 3.0's patched copy (make r30-source)
root=$(cd "$(dirname "$0")/../.." && pwd)
TRACKING_SRC=${R30_SRC:-$root/build/r30/src} exec bash "$root/tests/unit/run_tracking.sh" "$@"
