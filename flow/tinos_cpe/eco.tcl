# REPAIR ROUND
# A routed layout is changed only where its extracted wires miss one of
# these. Sign-off read the slice's hold 2 ps below the flow's, so the floor
# keeps hold a few ps clear of zero.
set eco_repair_on {setup hold slew capacitance}
set eco_hold_floor 5                       ;# ps, at FF
set eco_hold_margin 10                     ;# ps, the hold repair's aim
