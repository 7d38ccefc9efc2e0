# FLAT TIMING
# Both levels' routed netlists, each partition instance annotated with the
# partition's parasitics, in both modes at the slow and fast corners. A
# missing file fails the run, and so does negative slack.
.PHONY: flat-timing flat-timing-signoff

FLAT_THREADS ?= 4
TOP_CONFIG ?= ganges_me
PARTITION_CONFIG ?= me_search

define FLAT_TIMING
	@mkdir -p build/ganges_me/reports build/ganges_me/logs
	$(ENV_ganges_me) THREADS=$(FLAT_THREADS) FLAT_NAME=$(FLAT_NAME) \
		TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF_SLOW=$(TOP_SPEF_SLOW) TOP_SPEF_FAST=$(TOP_SPEF_FAST) \
		PARTITION_NETLIST=$(PARTITION_NETLIST) PARTITION_SPEF_SLOW=$(PARTITION_SPEF_SLOW) \
		PARTITION_SPEF_FAST=$(PARTITION_SPEF_FAST) \
		$(PNR) flow/ganges_me/flat_timing.tcl 2>&1 | tee build/ganges_me/logs/$(FLAT_NAME).log; \
		test $${PIPESTATUS[0]} -eq 0
endef

# CI: the flow's final netlists and its own extraction at each corner
flat-timing: FLAT_NAME = flat_timing
flat-timing: TOP_NETLIST = build/ganges_me/6_final.v
flat-timing: TOP_SPEF_SLOW = build/ganges_me/6_final.slow.spef
flat-timing: TOP_SPEF_FAST = build/ganges_me/6_final.fast.spef
flat-timing: PARTITION_NETLIST = build/me_search/6_final.v
flat-timing: PARTITION_SPEF_SLOW = build/me_search/6_final.slow.spef
flat-timing: PARTITION_SPEF_FAST = build/me_search/6_final.fast.spef

flat-timing:
	$(FLAT_TIMING)

# Sign-off: each level's netlist and parasitics from its sign-off run, with
# maximum RC at slow and minimum RC at fast. The report is named after the
# pair of configurations, so that the runs before and after the ECO both stay.
flat-timing-signoff: FLAT_NAME = flat_timing.$(TOP_CONFIG).$(PARTITION_CONFIG)
flat-timing-signoff: TOP_NETLIST = build/signoff/$(TOP_CONFIG)/layout/final.v
flat-timing-signoff: TOP_SPEF_SLOW = build/signoff/$(TOP_CONFIG)/parasitics/slow_1p08V_125C.spef
flat-timing-signoff: TOP_SPEF_FAST = build/signoff/$(TOP_CONFIG)/parasitics/fast_1p32V_m40C.spef
flat-timing-signoff: PARTITION_NETLIST = build/signoff/$(PARTITION_CONFIG)/layout/final.v
flat-timing-signoff: PARTITION_SPEF_SLOW = build/signoff/$(PARTITION_CONFIG)/parasitics/slow_1p08V_125C.spef
flat-timing-signoff: PARTITION_SPEF_FAST = build/signoff/$(PARTITION_CONFIG)/parasitics/fast_1p32V_m40C.spef

flat-timing-signoff:
	$(FLAT_TIMING)

# FULL SIGN-OFF
# Every level is rebuilt to GDS in its own make, since the top takes the
# partition's final views, then sign-off runs on the partition first, whose
# verdict the top's levels check reads, and last the project's own checks.
.PHONY: signoff signoff-levels own-checks

signoff:
	$(MAKE) gds-me_search
	$(MAKE) views
	$(MAKE) gds-ganges_me
	$(MAKE) signoff-levels
	$(MAKE) own-checks

signoff-levels:
	$(SIGNOFF) run signoff/me_search.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/ganges_me.toml -j $(SIGNOFF_JOBS)

own-checks: flat-timing-signoff equivalence fourstate scanflush check-floorplan
