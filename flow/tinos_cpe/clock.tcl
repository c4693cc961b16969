# CLOCK TREE
# The tree is priced and routed on M5, and the skew bound keeps the tree
# builder from spending skew on timing.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30                      ;# ps

# SRAM CLOCK PINS
# These pins leave the clock while the tree is built. Each SRAM then gets a
# buffer of its own beside the register leaf buffer nearest its clock pins,
# fed from the net that many buffers above that leaf buffer.
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L  ;# each pin loads 25 fF
set macro_clock_feed_levels 1

# HOLD REPAIR
set hold_margin 10                         ;# ps, at FF
set hold_cells {HB*xp67_ASAP7_75t_L}
