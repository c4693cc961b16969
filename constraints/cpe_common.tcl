# UNCERTAINTY

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so their own delays get 10% in
# place of the 5% above. A level that does not load a macro's view skips it.
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    set macro_cells [get_lib_cells -quiet */$macro]
    if {[llength $macro_cells]} {
        set_timing_derate -cell_delay -early 0.90 $macro_cells
        set_timing_derate -cell_delay -late 1.10 $macro_cells
    }
}

# BIST SELECT

# The collar select is held in registers whose names contain bist_sel: the
# sticky test flag and its staging copies at the top, and the port register
# in the slice. The value goes on each register's output, inverted where
# only QN is left after synthesis or scan.
proc set_bist_select {value} {
    set found 0
    foreach register [all_registers -cells] {
        if {![string match *bist_sel* [get_full_name $register]]} {
            continue
        }
        set outputs {}
        foreach pin [get_pins -of_objects $register -filter "direction == output"] {
            dict set outputs [$pin port_name] $pin
        }
        if {[dict exists $outputs Q]} {
            set pin [dict get $outputs Q]
            set level $value
        } elseif {[dict exists $outputs QN]} {
            set pin [dict get $outputs QN]
            set level [expr {!$value}]
        } else {
            error "set_bist_select: [get_full_name $register] has neither Q nor QN"
        }
        set_case_analysis $level $pin
        incr found
    }
    if {$found == 0} {
        error "set_bist_select: no register named *bist_sel* in [current_design]"
    }
}
