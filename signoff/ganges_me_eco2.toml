include = ["signoff/ganges_me.limits.toml", "signoff/ganges_me_eco2.base.toml"]
name = "ganges_me-eco2"

# DRC DECKS
# Over 10,000 cells the kit's extra rules run flat on one core for hours, so
# every run takes the deck as a release does, with the main rules alone.
# signoff/ganges_me_eco2_fulldrc.toml leaves them in (make drc-full).
[decks]
extra_rules = false
