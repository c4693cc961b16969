source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. $::env(LEVEL) eco.tcl]

# EXTRACTED TIMING
# The wires are extracted before the constraints are read, so that the
# port delays count from the mean clock arrival of the routed tree, as in
# sign-off. Chosen on the unwired tree, the reference register of the top
# sat 8 ps after that mean, and hold misses at its input ports went unseen.
# The wires are read again once every mode has its scenes.
set ::clock_tree_built 1
read_db $build_dir/10_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
extract_routed_parasitics $build_dir/11_eco.spef
read_constraints
run_hook stage_loaded
read_spef $build_dir/11_eco.spef
set_routing_layers -signal $signal_layers -clock $clock_layers
report_stage_timing 11_eco_before

# REPAIR ROUND
# The repair buffers and resizes in place, and the router then mends the
# touched nets alone.
if {[layout_misses $eco_repair_on $eco_hold_floor]} {
  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  detailed_route -output_drc $report_dir/11_eco.drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  if {[detailed_route_num_drvs] > 0} {
    error "the ECO route left [detailed_route_num_drvs] markers"
  }
  extract_routed_parasitics $build_dir/11_eco.spef
}

# LEAKAGE RECOVERY
# Repair on global routes can take SLVT for slack that the extracted wires
# then do not need. Where a level sets eco_vt_keep_slack, each SLVT cell
# outside the clock tree goes to its LVT twin, and back again if a path
# through it is left with less setup slack than that. The twins share
# their footprint, so no wire changes.
proc worst_output_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

if {[info exists eco_vt_keep_slack]} {
  set swapped 0
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_SL $name] || [$inst isDoNotTouch]} {
      continue
    }
    set twin [[ord::get_db] findMaster "[string range $name 0 end-2]L"]
    if {$twin eq "NULL"} {
      continue
    }
    set outputs {}
    set on_clock 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set on_clock 1
        }
        lappend outputs [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
    if {$on_clock || ![llength $outputs] || [worst_output_slack $outputs] < $eco_vt_keep_slack} {
      incr kept
      continue
    }
    replace_cell [$inst getName] [$twin getName]
    if {[worst_output_slack $outputs] < $eco_vt_keep_slack} {
      replace_cell [$inst getName] $name
      incr kept
    } else {
      incr swapped
    }
  }
  puts "leakage recovery: $swapped SLVT cells to LVT, $kept kept"
}

save_stage 11_eco
report_stage_timing 11_eco
