include = ["signoff/ganges_me.limits.toml", "signoff/ganges_me.base.toml"]

# The kit's whole DRC deck, extra rules included, on the GDS of
# signoff/ganges_me.toml, for `--only drc` (make drc-full)
name = "ganges_me-fulldrc"
