# Sistrum-CNP release 1.3 change sign-off configuration
# The change reports a clipped nulling update in bit 39 of the beat, in metal and vias alone
# on release 1.2's final database (make clip, flow/clip.mk). It is judged with the same
# limits and settings as the release, against the patched copy of the RTL and testbench.
include = ["signoff/cnp.common.toml"]
design = "eco/clip/design.json"

# the patched RTL, synthesized with the release's settings
[files]
synth = "build/flow/results/ihp-sg13g2/cnp/clip_synth/1_2_yosys.v"

# The kit's extra DRC rules take over an hour on this die. The full sign-off leaves them
# out, as the command does at a release of over 10,000 cells, and make drc-full runs them
# (signoff/cnp-drc-full.toml).
[decks]
extra_rules = false

# Every cell and fill cell stays in its place, and the pins and the outline stay as they
# are. Signals route on Metal2 to Metal5, so the layers above them, which hold the power
# grid's top straps and belong to the chip, must come out unchanged.
[frozen]
start = "build/flow/results/ihp-sg13g2/cnp/spare_eco/6_final.odb"
keep = ["base_layers", "pins", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# the change's own targets: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
