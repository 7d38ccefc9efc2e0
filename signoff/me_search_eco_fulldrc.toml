# The ECO stage writes the removed cells of its start, with their reasons,
# and the start's cell count into build/eco/me_search/6_final.frozen.toml
include = ["signoff/me_search.limits.toml", "build/eco/me_search/6_final.frozen.toml", "signoff/me_search_eco.base.toml"]

# The kit's whole DRC deck, extra rules included, on the GDS of
# signoff/me_search_eco.toml, for `--only drc` (make drc-full)
name = "me_search-eco-fulldrc"
