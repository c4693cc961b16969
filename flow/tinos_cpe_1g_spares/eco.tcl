# The production base takes the 1 GHz grade's file and adds a leakage recovery.
source [file join [file dirname [info script]] .. tinos_cpe_1g eco.tcl]

# LEAKAGE RECOVERY
# Release 1.6's top came out of repair on global routes with 13% of its
# cells in SLVT, and their leakage in the pool's floor-held rows beside
# u_slice0 took the static drop of VSS to 1.504% of the supply, over the
# top's share of 1.5%. The recovery keeps the specification's macro margin
# of 60 ps on every path, on the flow's timing.
set eco_vt_keep_slack 60                   ;# ps of setup, at SS
