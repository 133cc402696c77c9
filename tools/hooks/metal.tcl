# The metal-only ECO with laypnr's own steps: follow_edits opens an incremental session before the rewiring, and
# metal_route.tcl then routes the changed nets and times the result.

follow_edits
