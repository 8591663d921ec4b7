# The released RTL and its synthesized netlist, for the sign-off of the released layout
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/cnp/base/1_2_yosys.v"
