# The production base's slice: the 1 GHz grade's settings, with spare cells.
source [file join [file dirname [info script]] .. cpe_slice_1g config.tcl]

# FLOORPLAN
# The pins are release 1.3's, which are release 1.2's.
set fixed_pins_lef flow/drop_in/cpe_slice.lef

# SPARE CELLS
source [file join [file dirname [info script]] .. lib spare_cells.tcl]
# The slice core is one column, 73.008 x 88.02 um. On a grid of n by m
# groups its farthest point is 73.008 / 2n + 88.02 / 2m away: 4 by 4 leaves
# 20.1 um, 4 by 5 leaves 17.9 um under the 20 um of the distance rule.
set spare_grids {4 5}
