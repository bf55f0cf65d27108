# The chip's modes, corners, port budgets, power workload and crossings

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

# I/O pad views of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan shift: the tester's budgets at 25 MHz (40 ns), 40% of the period each way
[[timing.port]]
name = ["rst_n", "tdm_bclk", "tdm_fsync", "tdm_din*", "spi_sclk", "spi_cs_n", "spi_mosi", "gpio*", "test_mode", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["tdm_dout*", "spi_miso", "spi_irq", "gpio*", "core_run"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Power activity: the sustained FIR with TDM streaming, over its steady window
[power]
workload = "test=workload"
from_ns = "fir_stream_start_ns"
to_ns = "fir_stream_end_ns"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_host.u_cs_sync.stage1"]
reason = "spi_cs_n is sampled in clk to drop held read data at the end of a frame"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request_toggle", "u_core.u_tdm.event_toggle", "u_core.u_tdm.u_rx_fifo.read_gray", "u_core.u_tdm.u_rx_fifo.write_gray", "u_core.u_tdm.u_tx_fifo.read_gray", "u_core.u_tdm.u_tx_fifo.write_gray", "u_core.u_host.tdm_reset", "u_core.u_tdm.bclk_ready"]
reason = "SPI request toggle, TDM frame event toggle, Gray-coded FIFO pointers, the TDM reset request into tdm_bclk and the bit clock side's reset state back into clk, each through two flops"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*", "u_core.u_clkrst.u_spi_arm.*"]
modes = ["func", "mbist"]
reason = "spi_sclk runs only during frames, so no synchronizer can release the SPI request registers and the arming flag; rst_n is released while spi_sclk is idle, and the frame logic waits for spi_cs_n high after it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "chip reset asserts asynchronously and is released through reset synchronizers"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
modes = ["shift"]
reason = "in test mode spi_cs_n resets nothing and is data to the SPI logic on clk, timed by the tester's input delay"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n alone resets every flop through the synchronizers' bypass, and the tester holds it steady through shift and capture"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_tdm.u_tx_fifo.g_entry[*].word", "u_core.u_tdm.u_rx_fifo.g_entry[*].word"]
reason = "FIFO words are read only after the write pointer has crossed through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.request_write", "u_core.u_spi.request_taken", "u_core.u_spi.request_space", "u_core.u_spi.request_memory", "u_core.u_spi.request_error", "u_core.u_spi.request_address", "u_core.u_spi.write_data"]
reason = "SPI request fields are held from before the request toggle until the next request, and clk takes them after the toggle's synchronizer"

[[crossing]]
scheme = "other"
from = ["u_core.u_host.read_memory", "u_core.u_host.read_register", "u_core.u_host.read_valid", "u_core.u_mem.host_rdata"]
to = ["u_core.u_spi.miso_q", "u_core.u_spi.shift"]
reason = "read data is held in clk from at most 12 clk cycles after the request until the next request, and spi_sclk takes it only after the 8-cycle dummy byte, so it is stable when sampled; spi_sclk does not run between frames, so no synchronizer can serve"

# Scan stitched by the layout: compared in functional mode
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout swaps every flop for its scan twin and stitches six chains onto the scan-out buffers, which reach gpio[11:6] only in test mode"

# Output pads facing the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_tdm_dout_0.u_cell/pad", "u_pad_tdm_dout_1.u_cell/pad", "u_pad_tdm_dout_2.u_cell/pad", "u_pad_tdm_dout_3.u_cell/pad",
        "u_pad_spi_miso.u_cell/pad", "u_pad_spi_irq.u_cell/pad", "u_pad_core_run.u_cell/pad",
        "u_pad_gpio_0.u_cell/pad", "u_pad_gpio_1.u_cell/pad", "u_pad_gpio_2.u_cell/pad", "u_pad_gpio_3.u_cell/pad",
        "u_pad_gpio_4.u_cell/pad", "u_pad_gpio_5.u_cell/pad", "u_pad_gpio_6.u_cell/pad", "u_pad_gpio_7.u_cell/pad",
        "u_pad_gpio_8.u_cell/pad", "u_pad_gpio_9.u_cell/pad", "u_pad_gpio_10.u_cell/pad", "u_pad_gpio_11.u_cell/pad"]
reason = "the board's 10 pF is above the output pads' Liberty capacitance limit (2.1 to 2.2 pF at the slow corner, 4.2 pF at the typical one and 6.5 pF at the fast one), while their delay tables reach 10 to 30 pF"
