# The whole DRC deck: this block's sign-off configuration with the kit's extra rules added.
# Run by make drc-full (signoff run signoff/cnp-drc-full.toml --only drc, into its own folder).
include = ["signoff/cnp.toml"]

[decks]
extra_rules = true
