# Tinos-CPE progress slice, a hardened partition placed four times

kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000 cells

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top's drop adds to it

[routing]
top_layer = "M5"               # the top runs its buses over the slices on M6 and M7
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x64 = 4.0

# CLOCKS

[[timing.clock]]               # core clock, functional and MBIST at 850 MHz
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]               # scan shift at 100 MHz
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[goal]]                       # outline fixed at RTL freeze by 54% starting utilization
figure = "die_area_um2"
max = 6779
