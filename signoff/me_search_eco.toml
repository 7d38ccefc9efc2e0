# The ECO stage writes the removed cells of its start, with their reasons,
# and the start's cell count into build/eco/me_search/6_final.frozen.toml
include = ["signoff/me_search.limits.toml", "build/eco/me_search/6_final.frozen.toml", "signoff/me_search_eco.base.toml"]
name = "me_search-eco"

# DRC DECKS
# Over 10,000 cells the kit's extra rules run flat on one core for hours, so
# every run takes the deck as a release does, with the main rules alone.
# signoff/me_search_eco_fulldrc.toml leaves them in (make drc-full).
[decks]
extra_rules = false
