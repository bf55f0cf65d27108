# Release 1.2: the metal-only ECO tx_underrun on release 1.1's layout, against the patched RTL
include = ["signoff/algieba.limits.toml", "signoff/algieba.chip.toml"]
name = "algieba"
design = "build/algieba/tx_underrun/design.json"
patience = 3

[files]
synth = "build/algieba/tx_underrun/synth/algieba.v"
odb = "build/algieba/tx_underrun/signoff.odb"
gds = "build/algieba/tx_underrun/algieba.gds"

# Only metal below Metal5 may change. Metal5 and the top metals with their vias carry the supply
# grid, the SRAM straps and the clock trunks' upper levels, and are held as released.
[frozen]
start = "build/algieba/eco/signoff.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The patch moves two logic nets onto the spare's inputs, adds the net from its output to the
# lane step gate, and takes two pins off the spare's tie net: four nets in all
[[goal]]
figure = "nets_rerouted"
max = 4
