include = ["signoff/ganges_me.limits.toml", "signoff/ganges_me_eco2.base.toml"]

# The kit's whole DRC deck, extra rules included, on the GDS of
# signoff/ganges_me_eco2.toml, for `--only drc` (make drc-full)
name = "ganges_me-eco2-fulldrc"
