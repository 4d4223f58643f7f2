# ==============================================================================
# fill.tcl : row fill and router marker count
# ==============================================================================

# Every row is filled, as the layout checks want, ahead of the router so that
# it sees the fillers' pins and rails. Decaps go first, then fillers down to
# one site, in each threshold flavour, because the legalizer keeps each
# flavour's implant apart.
proc place_fill {} {
    set cells {}
    foreach flavour {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend cells ${cell}_ASAP7_75t_$flavour
        }
    }
    filler_placement $cells
    check_placement -verbose
    global_connect
}

proc count_markers {report stage} {
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        set markers [regexp -all -line {^violation type} [read $handle]]
        close $handle
    }
    puts "$stage: $markers router markers"
}
