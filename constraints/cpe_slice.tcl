# CLOCKS

# The core clock runs at the grade's period in func and mbist, which each
# mode's file sets in sdc_core_period (1,176 ps, or 1,000 ps in the 1 GHz
# grade), and at 10 ns in shift.
set core_period [expr {$sdc_mode eq "shift" ? 10000 : $sdc_core_period}]
create_clock -name clk -period $core_period [get_ports clk]

source [file join [file dirname [info script]] cpe_common.tcl]

# TEST MODE

# scan_mode is static for a whole test, high only in shift.
set_case_analysis [expr {$sdc_mode eq "shift"}] [get_ports scan_mode]

# Held low outside shift. In shift scan_en is a timed input (below).
if {$sdc_mode ne "shift"} {
    set_case_analysis 0 [get_ports scan_en]
}

# The test flag is held high through an mbist run, whose start it follows,
# so it is a constant only in mbist. In func it rises at speed when a start
# is taken, and its paths are timed as any register's. In shift its
# registers are links of the scan chains.
if {$sdc_mode eq "mbist"} {
    set_bist_select 1
}

# PORT DRIVE AND LOAD

# The views are written without input drivers, because a view would count
# the clock port's driver into every arc.
if {$sdc_with_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# SLICE LINKS

# Every link is a flop-to-flop path between a port register of the slice
# and one in the pool region. The top takes 70% of the period for its wire
# of up to 230 um, so the same delay holds in all four placements. rst_n
# has no port register and drives the reset logic directly, within the
# same budget.
set port_delay [expr {0.7 * $core_period}]
set link_inputs [get_ports {rst_n evt_valid* evt_data* grant_* free_credit desc_credit bist_sel bist_run}]
set link_outputs [get_ports {evt_credit alloc_* free_valid free_comm* free_count* free_handle* free_floor* desc_valid desc_data* bist_done bist_fail* init_done}]
set_input_delay {*}$core_arrival -max $port_delay $link_inputs
set_input_delay {*}$core_arrival -min 0 $link_inputs
set_output_delay {*}$core_arrival -max $port_delay $link_outputs
set_output_delay {*}$core_arrival -min 0 $link_outputs

# SCAN

# The chains take the same share of the cycle as the links in every mode.
# scan_en joins them in shift and is held low elsewhere (above).
if {$sdc_mode eq "shift"} {
    set scan_inputs [get_ports {scan_en scan_in*}]
} else {
    set scan_inputs [get_ports scan_in*]
}
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_arrival -max $port_delay $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max $port_delay $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs
