# The top's 1 GHz grade: the 850 MHz grade's settings, with the grade's own
# constraints and slice, the released outline, and each SRAM's power at
# 1 GHz.
source [file join [file dirname [info script]] .. tinos_cpe config.tcl]

set constraint_name tinos_cpe_1g

# DESIGN
set block_lefs {build/cpe_slice_1g/abstract/cpe_slice.lef}
set block_libs {build/cpe_slice_1g/abstract/cpe_slice_%CORNER%.lib}

# FLOORPLAN
# The outline and the signal pins are release 1.1's, 493.344 x 94.5 um.
set fixed_pool_width 158.976
set fixed_pins_lef build/tinos_cpe_eco/abstract/tinos_cpe.lef

# POWER GRID
# The pool's accounting logic between the ledger columns (excess, floor
# sums, free queue) drew the top's worst drop at 1 GHz. Two bands of narrow
# M8 straps between the mesh pairs over the pool bring it well under the
# top's share of the limit.
set mesh_band_count 2

# TIMING REPAIR
# The SRAMs' 218 ps clock-to-output takes sign-off's late derate of 1.10;
# the layout stages time it at 1.38, about 60 ps later, so that repair keeps
# the specification's 60 ps on the read paths.
set macro_repair_derate 1.38

# FINISH
set block_gds {build/cpe_slice_1g/final.gds}

# POWER ANALYSIS
# The specification's 3 mW at 850 MHz, scaled to 1 GHz and rounded up.
set macro_power_mw {fakeregfile_128x64 3.6 fakeram_256x64 4.8}
set block_power_reports {cpe_slice build/cpe_slice_1g/reports/ir.txt}
