# Algieba-DSP chip: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 31,000 cells, because synthesis settings alone move the count by half
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Program memory, two macros
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# X and Y data memories, four macros each
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# Core clock: 118 MHz in the functional and memory BIST modes
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# Core clock pad during scan shift: 25 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# TDM bit clock: 12.288 MHz
[[timing.clock]]
name = "tdm_bclk"
modes = ["func", "mbist"]
period_ns = 81.38
uncertainty_ns = [0.05, 0.25]

# SPI clock: up to 25 MHz
[[timing.clock]]
name = "spi_sclk"
modes = ["func", "mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# TDM data and frame sync against the bit clock
[[timing.port]]
name = ["tdm_din*", "tdm_fsync"]
modes = ["func", "mbist"]
input_ns = [0.0, 35.0]

[[timing.port]]
name = ["tdm_dout*"]
modes = ["func", "mbist"]
output_ns = [0.0, 35.0]

# SPI against its own clock
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_ns = [0.0, 18.0]

# Board: 10 pF on every output
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000.0

[limits]
# 2% at 1.25x peak-workload power; static drop scales with current, so 1.6% at the workload's power
ir_drop_pct = 1.6

[routing]
# Signals up to Metal5; clock trunks may also use TopMetal1
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

# One 256-tap FIR output in at most 136 cycles
[[goal]]
figure = "bench_fir256_cycles"
max = 136

# Issue to accumulator readable in at most five cycles
[[goal]]
figure = "bench_acc_latency_cycles"
max = 5

# Outline at RTL freeze, at the specification's 53% starting utilization: 528,065 um2 of cells at
# their scan twins' area and 867,004 um2 of SRAMs need a 1,622.4 um square core. With 380 um on
# each side for the rings, I/O cells, bond pads and seal ring, and one row of rounding, the die
# is at most 2,386 um square.
[[goal]]
figure = "die_area_um2"
max = 5693000
