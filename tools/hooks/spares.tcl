# Spare cells with laypnr's own steps: follow_edits opens an incremental session before the edits, and
# spares_route.tcl then routes the tie nets and times the result.

follow_edits
