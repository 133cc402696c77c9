"""Bit-exact reference model of the Merak-Demod search, peak picker, tracking and decoder link."""

import math

import numpy as np

BINS = 8
PHASES = 128
ENERGIES = BINS * PHASES
GRID_WORDS = 512
PREAMBLE = 512
SYMBOL = 128
PASS_LENGTH = 512
SEGMENT = 32
LOOP_DELAY = 8
MAX_NSYM = 28
WINDOW_LEAD = 64
ADJ_MIN = -16
ADJ_MAX = 15

BIN_INC = [32 * (2 * b - 7) for b in range(BINS)]

# search rotator sectors and NCO table
SEARCH_COS = [31, 29, 22, 12, 0, -12, -22, -29, -31, -29, -22, -12, 0, 12, 22, 29]
SEARCH_SIN = [0, 12, 22, 29, 31, 29, 22, 12, 0, -12, -22, -29, -31, -29, -22, -12]


def _round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return int(magnitude) if value >= 0 else -int(magnitude)


NCO_COS = [_round_half_away(127 * math.cos(2 * math.pi * t / 64)) for t in range(64)]
NCO_SIN = [_round_half_away(127 * math.sin(2 * math.pi * t / 64)) for t in range(64)]

# H0 flags
DETECTED = 1 << 15
LOST = 1 << 14
OVERRUN = 1 << 13

DEFAULT_DETECT = 0x000000A0
DEFAULT_LOOP = 0x00007482


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def chip(code, k):
    """Chip (+1 or -1) of a 64-bit code at sample offset k from the burst start."""
    return 1 - 2 * ((code >> ((k % SYMBOL) // 2)) & 1)


def passes(correlators):
    """Phase ranges (first, count) of the passes of one bin group."""
    plan = []
    for first in range(0, PHASES, correlators):
        plan.append((first, min(correlators, PHASES - first)))
    return plan


def search_energies(stream, window_start, code, correlators):
    """The 1,024 search energies, indexed 128 * bin + phase, for a window starting at sample W."""
    window = np.asarray(stream[window_start:window_start + PHASES - 1 + PASS_LENGTH], dtype=np.int64)
    if window_start < 0 or len(window) != PHASES - 1 + PASS_LENGTH:
        raise IndexError("search window runs outside the stream")
    sample_i = window[:, 0]
    sample_q = window[:, 1]

    n = np.arange(PASS_LENGTH)
    offset_chips = np.array([chip(code, k) for k in range(SYMBOL)], dtype=np.int64)
    chip_rows = np.array([offset_chips[(n - j) % SYMBOL] for j in range(min(correlators, PHASES))])
    cos_table = np.array(SEARCH_COS, dtype=np.int64)
    sin_table = np.array(SEARCH_SIN, dtype=np.int64)

    # The rotation phase restarts with every pass, so the energies (though
    # rarely the peak) change with the correlator count.
    energies = [0] * ENERGIES
    for group in range(2):
        for first, count in passes(correlators):
            x_i = sample_i[first:first + PASS_LENGTH]
            x_q = sample_q[first:first + PASS_LENGTH]
            for b in range(4 * group, 4 * group + 4):
                sector = ((n * BIN_INC[b]) % 65536) >> 12
                cs = cos_table[sector]
                sn = sin_table[sector]
                rot_i = (x_i * cs + x_q * sn) >> 5
                rot_q = (x_q * cs - x_i * sn) >> 5
                acc_i = chip_rows[:count] @ rot_i
                acc_q = chip_rows[:count] @ rot_q
                for j in range(count):
                    power = int(acc_i[j]) ** 2 + int(acc_q[j]) ** 2
                    energies[PHASES * b + first + j] = min(power >> 16, 65535)
    return energies


def grid_words(energies):
    """The 512 search-grid words as the search engine leaves them."""
    words = [0] * GRID_WORDS
    for b in range(BINS):
        for p in range(PHASES):
            address = 64 * b + p // 2
            if p % 2:
                words[address] |= energies[PHASES * b + p] << 16
            else:
                words[address] |= energies[PHASES * b + p]
    return words


def pick(energies, threshold):
    """Peak, detection decision and tracking seeds from the 1,024 energies."""
    best = 0
    for index in range(ENERGIES):
        if energies[index] > energies[best]:
            best = index
    peak_bin, peak_phase = divmod(best, PHASES)
    peak = energies[best]
    mean = sum(energies) >> 6

    def energy(b, p):
        if 0 <= b < BINS and 0 <= p < PHASES:
            return energies[PHASES * b + p]
        return 0

    upper = energy(peak_bin + 1, peak_phase)
    lower = energy(peak_bin - 1, peak_phase)
    freq_seed = BIN_INC[peak_bin]
    if upper > lower:
        freq_seed += 16
    elif lower > upper:
        freq_seed -= 16

    earlier = energy(peak_bin, peak_phase - 1)
    later = energy(peak_bin, peak_phase + 1)
    tau_seed = 0
    if earlier > later:
        tau_seed = 2048
    elif later > earlier:
        tau_seed = -2048

    return {
        "detected": peak * 128 > mean * threshold,
        "bin": peak_bin,
        "phase": peak_phase,
        "freq_seed": freq_seed,
        "tau_seed": tau_seed,
        "peak": peak,
        "mean": mean,
    }


def carrier_error(partial_i, partial_q, preamble):
    if preamble:
        if partial_i >= 0:
            return partial_q
        if partial_q >= 0:
            return partial_q - partial_i
        return partial_q + partial_i
    if abs(partial_i) >= abs(partial_q):
        return partial_q if partial_i >= 0 else -partial_q
    return -partial_i if partial_q >= 0 else partial_i


def timing_update(tau, adj, timing_error, kt):
    """New timing fraction and adjustment; one sample step at most per update."""
    tau = saturate(tau + (timing_error >> kt), 18)
    if tau >= 4096:
        tau -= 4096
        if adj > ADJ_MIN:
            adj -= 1
    elif tau <= -4096:
        tau += 4096
        if adj < ADJ_MAX:
            adj += 1
    return tau, adj


def track(stream, start, code, nsym, freq_seed, tau_seed, kp, kf, kt, shift):
    """Carrier and chip-timing loops and payload despreading from the first preamble sample S0."""
    steps = PREAMBLE + SYMBOL * nsym
    chips = [chip(code, k) for k in range(SYMBOL)]

    # adj stays within -16 .. +15, so only this stretch is ever read
    base = start + ADJ_MIN
    if base < 0:
        raise IndexError("tracking reads before the stream")
    reach = [(int(i), int(q)) for i, q in stream[base:start + steps + ADJ_MAX]]

    theta = 0
    freq = freq_seed
    adj = 0
    tau = tau_seed
    pending = None

    prompt_i = prompt_q = 0
    early_i = early_q = 0
    late_i = late_q = 0
    symbol_i = symbol_q = 0

    freq_header = None
    adj_header = None
    symbols = []
    trace = []
    updates = []

    for k in range(steps):
        # a loop result lands at step k + 8
        dtheta = 0
        if pending is not None and pending[0] == k:
            _, freq, dtheta, adj = pending
            pending = None
        if k > 0:
            theta = (theta + freq + dtheta) % 65536
        trace.append((theta, freq, adj))

        # derotate
        sample_i, sample_q = reach[k + adj - ADJ_MIN]
        t = theta >> 10
        y_i = (sample_i * NCO_COS[t] + sample_q * NCO_SIN[t]) >> 7
        y_q = (sample_q * NCO_COS[t] - sample_i * NCO_SIN[t]) >> 7

        # despread
        position = k % SYMBOL
        c_prompt = chips[position]
        c_early = chips[(position + 1) % SYMBOL]
        c_late = chips[(position - 1) % SYMBOL]
        prompt_i += c_prompt * y_i
        prompt_q += c_prompt * y_q
        early_i += c_early * y_i
        early_q += c_early * y_q
        late_i += c_late * y_i
        late_q += c_late * y_q
        if k >= PREAMBLE:
            symbol_i += c_prompt * y_i
            symbol_q += c_prompt * y_q
            if position == SYMBOL - 1:
                symbols.append((saturate(symbol_i >> shift, 8), saturate(symbol_q >> shift, 8)))
                symbol_i = symbol_q = 0

        if k % SEGMENT != SEGMENT - 1:
            continue

        # loop update
        error = carrier_error(prompt_i, prompt_q, k < PREAMBLE)
        new_freq = saturate(freq + ((16 * error) >> kf), 16)
        new_dtheta = (16 * error) >> kp
        timing_error = (abs(early_i) + abs(early_q)) - (abs(late_i) + abs(late_q))
        tau, new_adj = timing_update(tau, adj, timing_error, kt)
        pending = (k + LOOP_DELAY, new_freq, new_dtheta, new_adj)
        updates.append({
            "step": k,
            "prompt": (prompt_i, prompt_q),
            "error": error,
            "timing_error": timing_error,
            "freq": new_freq,
            "dtheta": new_dtheta,
            "tau": tau,
            "adj": new_adj,
        })
        if k == PREAMBLE - 1:
            freq_header = new_freq
            adj_header = new_adj

        prompt_i = prompt_q = 0
        early_i = early_q = 0
        late_i = late_q = 0

    return {
        "freq_header": freq_header,
        "adj_header": adj_header,
        "symbols": symbols,
        "trace": trace,
        "updates": updates,
    }


def make_config(codes, detect=DEFAULT_DETECT, loop=DEFAULT_LOOP):
    """Configuration from the code table (eight 64-bit codes) and the DETECT and LOOP words."""
    return {
        "codes": list(codes),
        "threshold": detect & 0xFF,
        "kp": loop & 0xF,
        "kf": (loop >> 4) & 0xF,
        "kt": (loop >> 8) & 0xF,
        "shift": (loop >> 12) & 0xF,
    }


def burst_beats(stream, marker, code, nsym, config, correlators, lost=False):
    """Decoder-link beats (header, last, data16) of one burst, with H1 and H2 written as 0.

    code is the code index (0 to 7); config holds the code table under "codes" and the
    threshold, kp, kf, kt and shift fields.
    """
    if not 0 <= nsym <= MAX_NSYM:
        raise ValueError(f"nsym {nsym} is outside 0 to {MAX_NSYM}")
    first = (code & 7) << 9 | nsym
    marker_beat = marker & 0xFFFF
    if lost:
        words = [first | LOST, 0, 0, 0, 0, marker_beat]
        return _header_beats(words, last=True)

    code_value = config["codes"][code]
    window_start = marker - WINDOW_LEAD
    energies = search_energies(stream, window_start, code_value, correlators)
    found = pick(energies, config["threshold"])
    offset = (found["phase"] - WINDOW_LEAD) & 0xFF
    if not found["detected"]:
        words = [first, 0, 0, 0, found["bin"] << 13 | offset, marker_beat]
        return _header_beats(words, last=True)

    result = track(stream, window_start + found["phase"], code_value, nsym,
                   found["freq_seed"], found["tau_seed"],
                   config["kp"], config["kf"], config["kt"], config["shift"])
    words = [
        first | DETECTED,
        0,
        0,
        result["freq_header"] & 0xFFFF,
        found["bin"] << 13 | (result["adj_header"] & 0x1F) << 8 | offset,
        marker_beat,
    ]
    beats = _header_beats(words, last=nsym == 0)
    for number, (soft_i, soft_q) in enumerate(result["symbols"]):
        data = (soft_i & 0xFF) << 8 | (soft_q & 0xFF)
        beats.append((0, number == nsym - 1, data))
    return beats


def _header_beats(words, last):
    beats = [(1, False, word) for word in words]
    beats[-1] = (1, last, words[-1])
    return beats


def beat_word(beat):
    header, last, data = beat
    return int(header) << 17 | int(last) << 16 | data


def hard_decision(soft):
    """Nearest of +1, +j, -1, -j as 0, 1, 2, 3."""
    soft_i, soft_q = soft
    if abs(soft_i) >= abs(soft_q):
        return 0 if soft_i >= 0 else 2
    return 1 if soft_q >= 0 else 3
