# CLOCKS

# The core clock runs at the grade's period in func and mbist, which each
# mode's file sets in sdc_core_period (1,176 ps, or 1,000 ps in the 1 GHz
# grade), and at 10 ns in shift.
set core_period [expr {$sdc_mode eq "shift" ? 10000 : $sdc_core_period}]
create_clock -name clk -period $core_period [get_ports clk]

# In shift the tck registers take clk through their clock mux (scan_mode is
# high), so tck is not a clock in that mode.
if {$sdc_mode ne "shift"} {
    create_clock -name tck -period 20000 [get_ports tck]
}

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

# EVENT AND DESCRIPTOR STREAMS

set stream_inputs [get_ports {evt_valid evt_data* desc_ready}]
set stream_outputs [get_ports {evt_ready desc_valid desc_data*}]
if {$sdc_mode eq "shift"} {
    set stream_input_delay 4000
    set stream_output_delay 4000
} else {
    set stream_input_delay 470
    set stream_output_delay 530
}
set_input_delay {*}$core_arrival -max $stream_input_delay $stream_inputs
set_input_delay {*}$core_arrival -min 0 $stream_inputs
set_output_delay {*}$core_arrival -max $stream_output_delay $stream_outputs
set_output_delay {*}$core_arrival -min 0 $stream_outputs

# BIST CONTROL

set bist_inputs [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_pass bist_fail*}]
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$core_arrival -max 4000 $bist_inputs
    set_input_delay {*}$core_arrival -min 0 $bist_inputs
    set_output_delay {*}$core_arrival -max 4000 $bist_outputs
    set_output_delay {*}$core_arrival -min 0 $bist_outputs
} else {
    set_input_delay -clock tck -max 9000 $bist_inputs
    set_input_delay -clock tck -min 0 $bist_inputs
    set_output_delay -clock tck -max 9000 $bist_outputs
    set_output_delay -clock tck -min 0 $bist_outputs
}

# SCAN

# Shift leaves 4 of its 10 ns outside the block. The other modes keep a
# share of their cycle on the scan ports, which carry no data there, so
# every chain stays a timed port path in every mode: 40% at 850 MHz, and
# 30% in the 1 GHz grade (sdc_scan_share in each mode's file). In func the
# head of the tck chain is timed by the clk to tck bound below, counted
# from the port, while in shift its flops take clk through the tck clock
# mux, about 50 ps after the other registers, and need that much hold
# delay at the port. At 1,000 ps a 40% share left no room for both.
set scan_delay [expr {$sdc_mode eq "shift" ? 4000 : $sdc_scan_share * $core_period}]
if {$sdc_mode eq "shift"} {
    set scan_inputs [get_ports {scan_en scan_in*}]
} else {
    set scan_inputs [get_ports scan_in*]
}
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$core_arrival -max $scan_delay $scan_inputs
set_input_delay {*}$core_arrival -min 0 $scan_inputs
set_output_delay {*}$core_arrival -max $scan_delay $scan_outputs
set_output_delay {*}$core_arrival -min 0 $scan_outputs

# RESETS

# Both resets are asynchronous and go only to their synchronizers. Their
# wires are bounded to one functional clk cycle in every mode, with no hold
# check.
set_max_delay -ignore_clock_latency $sdc_core_period -from [get_ports {rst_n tck_rst_n}]
set_false_path -hold -from [get_ports {rst_n tck_rst_n}]

# CLK AND TCK CROSSINGS

# clk and tck are asynchronous. Each functional path between them ends in a
# synchronizer or in a result register that is loaded only after the
# synchronized done. Scan paths between the two domains only shift, when
# both run on clk. Each direction is bounded to one clk cycle with no hold
# check.
if {$sdc_mode ne "shift"} {
    set_max_delay -ignore_clock_latency $sdc_core_period -from [get_clocks clk] -to [get_clocks tck]
    set_max_delay -ignore_clock_latency $sdc_core_period -from [get_clocks tck] -to [get_clocks clk]
    set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
    set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
}
