# Sistrum-CNP 150 MHz grade bench
# The grade's design file runs the twelve bench runs at 6.667 ns on the cases of
# tests/cases_g150. No layout of the grade is judged here, so run it with --only design,bench.
include = ["signoff/cnp.common.toml"]
design = "flow/g150/design.json"
