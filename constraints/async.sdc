# Asynchronous pins and clock crossings. Each is bounded by a maximum delay from the launching
# register or pin, without clock latency, and has no hold check. The pins carry a delay of 0
# against clk only so that every path has a start.

set async_inputs [get_ports {rst_n gpio[*]}]
set async_outputs [get_ports {gpio[*] spi_irq core_run}]
set_input_delay 0.0 -clock clk $async_inputs
set_output_delay 0.0 -clock clk $async_outputs

# Chip reset asserts at any time and is released through the synchronizers. The test-mode bypass
# leaves a path from the pad to every reset pin in all modes, so the bound covers the reset tree.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n]
# Reset assertion is asynchronous, so no hold check applies.
set_false_path -hold -from [get_ports rst_n]

# GPIO inputs enter two-flop synchronizers in clk, from the board or from their own output
# looped back through the pad. The board's 10 pF edge and the pad take about 18 ns at the slow
# corner, and the bound leaves room for the wire to the synchronizer.
set gpio_pad_pins [get_pins -of_objects [get_cells -hierarchical -filter {ref_name =~ sg13g2_IOPadInOut*}] -filter {name == pad}]
set_max_delay -ignore_clock_latency 25.0 -through $gpio_pad_pins -to [all_registers -data_pins]
# The synchronizers sample GPIO inputs at any time, so no hold check applies.
set_false_path -hold -through $gpio_pad_pins -to [all_registers -data_pins]

# GPIO outputs, the interrupt and the run status are read by the board at any time. They take
# the bound of the GPIO inputs, which also covers the board's own edge on an inout pin.
set_max_delay -ignore_clock_latency 25.0 -to $async_outputs
# The board samples these outputs asynchronously, so no hold check applies.
set_false_path -hold -to $async_outputs

# TDM FIFO: Gray-coded pointers and the entries they guard cross between tdm_bclk and clk.
# One core period bounds the skew between pointer bits below the faster clock's period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tdm_bclk] -to [get_clocks clk]
# The FIFO reads across the crossing only after synchronization, so no hold check applies.
set_false_path -hold -from [get_clocks tdm_bclk] -to [get_clocks clk]
# Outgoing samples, the pointers and the TDM reset request cross from clk to tdm_bclk, bounded alike.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks tdm_bclk]
# The pointers and the reset request enter two-flop synchronizers in tdm_bclk, and the samples are
# read only after the write pointer has passed its synchronizer, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tdm_bclk]

# SPI commands cross to clk by a toggle handshake; the command word is stable when the toggle arrives.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks spi_sclk] -to [get_clocks clk]
# The toggle is synchronized in clk, so no hold check applies.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks clk]
# spi_cs_n also enters a synchronizer in clk. It is timed against spi_sclk at 16 ns, so its
# bound is that budget and one core period for the pad and the wire.
set_max_delay -ignore_clock_latency [expr {16.0 + $core_period}] -from [get_ports spi_cs_n] -to [get_clocks clk]
# Read data is held stable in clk until the SPI side has sampled it.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks spi_sclk]
# Held data does not change while it is sampled, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sclk]
