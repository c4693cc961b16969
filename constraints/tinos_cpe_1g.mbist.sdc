set sdc_mode mbist
set sdc_with_drivers 1
set sdc_core_period 1000
set sdc_scan_share 0.3
source [file join [file dirname [info script]] tinos_cpe.tcl]
