# The slice's 1 GHz grade: the 850 MHz grade's settings, with the grade's
# own constraints, the released outline, and each SRAM's power at 1 GHz.
source [file join [file dirname [info script]] .. cpe_slice config.tcl]

set constraint_name cpe_slice_1g

# FLOORPLAN
# The outline is release 1.1's, 75.168 x 90.18 um.
set fixed_core_width 73.008

# POWER ANALYSIS
# The specification's 3 and 4 mW at 850 MHz, scaled to 1 GHz and rounded up.
set macro_power_mw {fakeregfile_128x64 3.6 fakeram_256x64 4.8}
