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
# partition's final views, and the ECO follows on the frozen partition's
# final database, and the top's metal-only ECO on the top as the ECO
# partition sees it. Sign-off runs on both partitions first, whose verdicts
# the tops' levels checks read, then on the three tops side by side. Flat
# timing follows on the frozen design, after the partition's ECO and after
# both ECOs. Every step runs even after one fails, and the
# target fails at the end if any did. SIGNOFF_FLAGS=--release makes every
# sign-off run a release.
.PHONY: signoff signoff-levels signoff-partitions signoff-tops own-checks \
	signoff-me_search signoff-ganges_me signoff-me_search_eco signoff-ganges_me_eco signoff-ganges_me_eco2 \
	flat-timing-frozen flat-timing-eco

SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = signoff-partitions signoff-tops flat-timing-frozen flat-timing-eco flat-timing-eco2 own-checks

signoff:
	$(MAKE) gds-me_search
	$(MAKE) views
	$(MAKE) gds-ganges_me
	$(MAKE) eco-layout
	$(MAKE) eco2-layout
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/signoff.txt
	@for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=pass; else result=fail; fi; \
		echo "$$step $$result $$(( $$(date +%s) - start ))" | tee -a $(CHECKS)/signoff.txt; \
	done
	@! grep -q ' fail ' $(CHECKS)/signoff.txt

signoff-levels: signoff-partitions signoff-tops

signoff-partitions:
	$(MAKE) -j 2 signoff-me_search signoff-me_search_eco

signoff-tops:
	$(MAKE) -j 3 signoff-ganges_me signoff-ganges_me_eco signoff-ganges_me_eco2

signoff-me_search signoff-ganges_me signoff-me_search_eco signoff-ganges_me_eco signoff-ganges_me_eco2: signoff-%:
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff.$*.log 2>&1; \
		status=$$?; tail -3 build/signoff.$*.log; exit $$status

flat-timing-frozen:
	$(MAKE) flat-timing-signoff TOP_CONFIG=ganges_me PARTITION_CONFIG=me_search

flat-timing-eco:
	$(MAKE) flat-timing-signoff TOP_CONFIG=ganges_me-eco PARTITION_CONFIG=me_search-eco

own-checks: equivalence equivalence-ganges_me_eco2 fourstate scanflush check-floorplan
