# The repair stage writes the removed cells of its start, with their cells,
# into build/ganges_me/5_repair.frozen.toml
include = ["signoff/ganges_me.limits.toml", "build/ganges_me/5_repair.frozen.toml", "signoff/ganges_me.base.toml"]

# DRC DECKS
# Over 10,000 cells the kit's extra rules run flat on one core for hours, so
# every run takes the deck as a release does, with the main rules alone.
# signoff/ganges_me_fulldrc.toml leaves them in (make drc-full).
[decks]
extra_rules = false
