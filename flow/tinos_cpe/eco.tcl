# REPAIR ROUND
# A routed layout is changed only where its extracted wires miss one of
# these. Sign-off read the slice's hold 2 ps below the flow's, so the floor
# keeps hold a few ps clear of zero.
set eco_repair_on {setup hold slew capacitance}
set eco_hold_floor 5                       ;# ps, at FF
set eco_hold_margin 10                     ;# ps, the hold repair's aim

# FUNCTIONAL ECO
# A change of function after release is made on release 1.0's routed top,
# whose chain map gives the chains that new flops join. New flops hang on
# the register tree below the core clock.
set eco_start_db build/tinos_cpe/12_finish.odb
set eco_start_chains build/tinos_cpe/scan
set eco_clock_root clk
set eco_max_displacement 30                ;# um, from the place the change gave
