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
