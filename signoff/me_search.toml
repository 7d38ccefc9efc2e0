include = ["signoff/me_search.limits.toml", "signoff/me_search.base.toml"]

# DRC DECKS
# Over 10,000 cells the kit's extra rules run flat on one core for hours, so
# every run takes the deck as a release does, with the main rules alone.
# signoff/me_search_fulldrc.toml leaves them in (make drc-full).
[decks]
extra_rules = false
