# Cayambe-ACQ, one flat level, from the specification's targets
kind = "block"
kit = "sky130hd"
cells = 76000                  # ceiling: twice the planned 38,000 placed instances

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "met4"             # signals on li1 and met1 to met4
top_supply_layer = "met5"      # met5 carries power only

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0   # each of the eight SRAMs, all active

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# clocks in functional mode
[[timing.clock]]
name = "acq_clk"
modes = ["func"]
period_ns = 12.715             # 78.6432 MHz
uncertainty_ns = [0.05, 0.38]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 19.230             # 52 MHz
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "smp_clk"
modes = ["func"]
period_ns = 61.094             # 16.368 MHz
uncertainty_ns = [0.05, 1.5]

# scan shift: one 25 MHz test clock on every domain
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.5]

# port budgets in functional mode
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 5.1]

[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 33.0]

# sustained throughput, normalised to 32 lanes
[[goal]]
figure = "satellite_cycles_at_32_lanes"
value = "bench_satellite_cycles * bench_lanes / 32"
max = 4200

# outline fixed at RTL freeze: 46% starting utilisation, 3:2, long edge north
[[goal]]
figure = "die_area_um2"
min = 5755000
max = 5756000

[[goal]]
figure = "die_width_um"
min = 2934.7
max = 2934.9

[[goal]]
figure = "die_height_um"
min = 1961.0
max = 1961.2
