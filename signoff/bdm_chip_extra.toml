# ---------------------------------------------------------------
#  bdm_chip_extra.toml    drc with the kit's extra rules
# ---------------------------------------------------------------

# The whole configuration with the kit's extra rules, for a run of
# drc alone (make drc-extra). It adds no bar and changes no other
# setting of the sign-off configuration.
include = "signoff/bdm_chip.toml"
name    = "bdm_chip_extra"

[decks]
extra_rules = true
