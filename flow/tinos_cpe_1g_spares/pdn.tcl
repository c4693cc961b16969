# The production base takes the 1 GHz grade's file as it is.
source [file join [file dirname [info script]] .. tinos_cpe_1g pdn.tcl]
