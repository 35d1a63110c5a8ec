# ============================================================================
# fill.tcl : decap and filler cells in every row gap
# ============================================================================

# Decaps and fillers go in before the router, which then keeps its wires
# clear of their M1 shapes. A gap takes the Vt of its neighbours, so each
# kind comes in all three.
#
# The placement blockages go first. The spare groups' halos would otherwise
# stay empty, and the n-well of a group's row would reach no tap (sign-off's
# lvs check found 56 such wells in a port).
proc place_fill {} {
    remove_placement_blockages
    set masters {}
    foreach vt {L R SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend masters ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $masters
    check_placement -verbose
    global_connect
}
