# Tinos-CPE progress slice, 1 GHz grade, a hardened partition placed four times

kind = "block"
kit = "asap7"
cells = 48000                  # twice the estimate of 24,000 cells, which the slice came in under

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the top's drop adds to it

[routing]
top_layer = "M5"               # the top runs its buses over the slices on M6 and M7
top_supply_layer = "M5"

[power]                        # 3 and 4 mW at 850 MHz, scaled to 1 GHz and rounded up
macro_mw.fakeregfile_128x64 = 3.6
macro_mw.fakeram_256x64 = 4.8

# CLOCKS

[[timing.clock]]               # core clock, functional and MBIST at 1 GHz
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]               # scan shift at 100 MHz
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

[[goal]]                       # the outline of the 850 MHz grade's slice, 75.168 x 90.18 um
figure = "die_area_um2"
min = 6778
max = 6779
