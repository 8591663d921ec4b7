# Sistrum-CNP sign-off configuration
include = ["signoff/cnp.common.toml", "signoff/cnp.design.toml"]

# The kit's extra DRC rules take over an hour on this die. The full sign-off leaves them
# out, as the command does at a release of over 10,000 cells, and make drc-full runs them
# (signoff/cnp-drc-full.toml).
[decks]
extra_rules = false
