# Tinos-CPE assembled block, 1 GHz grade: the specification's targets

kind = "block"
kit = "asap7"
cells = 82000                  # twice the top's size as corrected at its first synthesis (41,361 cells), since it came in over its estimate of 15,000

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail; the slices' own drop adds to it

[routing]
top_layer = "M7"               # M8 and M9 carry power
top_supply_layer = "M9"

[power]                        # 3 mW at 850 MHz, scaled to 1 GHz and rounded up; the 256x64 RAMs stand only inside the slices
macro_mw.fakeregfile_128x64 = 3.6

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

[[timing.clock]]               # test-controller clock, asynchronous to the core
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.035]

# PORTS

[[timing.port]]                # event and descriptor streams; the neighbours' own delays, as at 850 MHz
name = ["evt_*", "desc_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.53]

[[timing.port]]                # BIST control, from a far test controller
name = "bist_*"
modes = ["func", "mbist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "pin"

[[timing.port]]                # every timed port in scan shift
name = ["scan_*", "evt_*", "desc_*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND TEST TIME

[[goal]]                       # sustained workload, all four slices
figure = "bench_events_per_cycle"
min = 3.0

[[goal]]                       # one slice fed alone
figure = "bench_slice_events_per_cycle"
min = 1.0

[[goal]]
figure = "bench_pool_allocs_per_cycle"
min = 1.0

[[goal]]
figure = "bench_pool_frees_per_cycle"
min = 1.0

[[goal]]                       # allocation request to grant at the requesting slice, without contention
figure = "bench_grant_latency_cycles"
max = 10

[[goal]]                       # MBIST of all 18 macros
figure = "bench_bist_cycles"
max = 20000

[[goal]]                       # the outline of the 850 MHz grade, 493.344 x 94.5 um, which the neighbours fix
figure = "die_area_um2"
min = 46620
max = 46622
