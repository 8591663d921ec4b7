# The whole DRC deck: the sign-off settings with the kit's extra rules added.
# Run by make drc-full (signoff run signoff/cnp-drc-full.toml --only drc, into its own folder).
include = ["signoff/cnp.common.toml", "signoff/cnp.design.toml"]

[decks]
extra_rules = true
