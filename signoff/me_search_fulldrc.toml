include = ["signoff/me_search.limits.toml", "signoff/me_search.base.toml"]

# The kit's whole DRC deck, extra rules included, on the GDS of
# signoff/me_search.toml, for `--only drc` (make drc-full)
name = "me_search-fulldrc"
