# Sistrum-CNP metal-only ECO rehearsal sign-off configuration
include = ["signoff/cnp.common.toml", "signoff/cnp.design.toml"]

# The kit's extra DRC rules take over an hour on this die. The full sign-off leaves them
# out, as the command does at a release of over 10,000 cells, and make drc-full runs them
# (signoff/cnp-drc-full.toml).
[decks]
extra_rules = false

# The rehearsal rewires spare cells in metal alone (flow/metal_eco.tcl, make rehearsal):
# every cell and fill cell stays in its place, and the pins and the outline stay as they
# are. Signals route on Metal1 to Metal5, so the layers above them, which hold the power
# grid's top straps and belong to the chip, must come out unchanged.
[frozen]
start = "build/flow/results/ihp-sg13g2/cnp/spare_eco/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
