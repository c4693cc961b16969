source [file join [file dirname [info script]] .. $::env(LEVEL) config.tcl]
source [file join [file dirname [info script]] libraries.tcl]

# The stream reader looks for a LEF named by a relative path beside the
# DEF, so every path is made absolute. KLayout runs with -z rather than
# -zz, because Qt crashed drawing the names without its GUI application.
set lefs [lmap file [concat $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef [cell_lef_files $place_vts] \
  [macro_lef_files $macro_masters] $block_lefs] {file normalize $file}]
exec klayout -z -r [file join [file dirname [info script]] image.py] \
  -rd lefs=$lefs -rd design=$::env(DESIGN) -rd blocks=$blackboxes -rd macros=$macro_masters \
  -rd width=$::env(IMAGE_WIDTH) -rd out=$::env(IMAGE) >@ stdout 2>@ stderr
