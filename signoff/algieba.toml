include = ["signoff/algieba.limits.toml", "signoff/algieba.chip.toml"]
design = "design.json"
patience = 3

# The layout stage that is signed off: final, or eco once an ECO has run
[vars]
stage = "eco"

[files]
synth = "build/algieba/synth/algieba.v"
odb = "build/algieba/$stage/signoff.odb"
gds = "build/algieba/$stage/algieba.gds"

# Release 1.1's transmit rule, which moved the lane on at an action that found the FIFO empty
[[fault]]
patch = "tests/faults/tx_lane_step_release11.patch"
fails = "bench"

# gpio[9] left undriven in test mode, which the in-cycle test-mode check of test=gpio must see
[[fault]]
patch = "tests/faults/gpio_test_undriven.patch"
fails = "bench"

# Release 1.5's transmit rule, which judged a waiting word by its channel alone, so that a paused or
# restarted forwarding program could lock the stream
[[fault]]
patch = "tests/faults/tx_window_release15.patch"
fails = "bench"

# Release 1.5's TDM reset, asserted into the bit clock side at once, which test=resets sees as a
# fetched slot cut to zero
[[fault]]
patch = "tests/faults/tdm_reset_async.patch"
fails = "bench"


# Release 1.3's setup and hold margins. Shift's worst path runs from spi_cs_n to spi_miso through
# the pads and the tester's budgets, so its bound stands apart from the core modes'.
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.85

[[goal]]
figure = "setup_slack_mbist_slow_1p08V_125C_ns"
min = 0.85

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.78

[[goal]]
figure = "hold_slack_ns"
min = 0.08

[[goal]]
figure = "power_mw"
max = 43.0

# Release 1.3's standard-cell area, which release 1.4's crosstalk-safe trees had exceeded by 8.9 %
[[goal]]
figure = "cell_area_um2"
max = 631400
