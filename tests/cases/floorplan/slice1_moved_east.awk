# Bad input for scripts/check_floorplan.tcl. Deliberate fault: moves
# u_slice1 10 um east in a copy of the top's placed DEF, which widens the
# channel between u_slice0 and u_slice1 past its 12 um limit.
# Usage: awk -f slice1_moved_east.awk build/tinos_cpe/5_scan.def > moved.def
/^[ \t]*- u_slice1 cpe_slice / && !done {
    for (i = 1; i <= NF; i++) {
        if ($i == "(") {
            $(i + 1) = $(i + 1) + 10000
            done = 1
            break
        }
    }
}
{ print }
