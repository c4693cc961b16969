# The production base's top: the 1 GHz grade's settings, on the base's
# slice, with spare cells.
source [file join [file dirname [info script]] .. tinos_cpe_1g config.tcl]

# DESIGN
set block_lefs {build/cpe_slice_1g_spares/abstract/cpe_slice.lef}
set block_libs {build/cpe_slice_1g_spares/abstract/cpe_slice_%CORNER%.lib}

# FLOORPLAN
# The signal pins are release 1.3's, which are release 1.1's.
set fixed_pins_lef flow/drop_in/tinos_cpe.lef

# FINISH
set block_gds {build/cpe_slice_1g_spares/final.gds}

# POWER ANALYSIS
set block_power_reports {cpe_slice build/cpe_slice_1g_spares/reports/ir.txt}

# SPARE CELLS
source [file join [file dirname [info script]] .. lib spare_cells.tcl]
# The core's columns between the slices, west to east: the test strip
# (6.048 um), the west channel (11.664 um), the pool (158.976 um) and the
# east channel, each 90.18 um high. Cells in a channel or the strip can be
# reached only from inside it. The farthest point of a column of width W
# under n by m groups is W / 2n + 90.18 / 2m away: 3 groups leave 18.1 um
# in the strip, 4 leave 17.1 um in a channel, and 10 by 4 leave 19.2 um in
# the pool.
set spare_grids {1 3  1 4  10 4  1 4}
