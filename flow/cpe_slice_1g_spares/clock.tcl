# The production base takes the 1 GHz grade's file as it is.
source [file join [file dirname [info script]] .. cpe_slice_1g clock.tcl]
