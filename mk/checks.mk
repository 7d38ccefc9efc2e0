SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
CHECKS = build/checks

.PHONY: bench check-signoff-front early check-floorplan ci

# BENCH
bench:
	THREADS=$(SIGNOFF_JOBS) scripts/run_bench.sh

# SIGN-OFF FRONT AND EARLY SIGN-OFF OF ONE LEVEL
# Mutants are drawn only once every run of the bench passes on the RTL,
# since a failing bench would catch them all.
define LEVEL_CHECKS
.PHONY: front-$(1) early-$(1)

front-$(1):
	@mkdir -p $(CHECKS)
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(CHECKS)/$(1).front
	@if $(PYTHON) -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["bench"]["status"] != "pass")' \
		$(CHECKS)/$(1).front/report.json; then \
		echo "$(1): bench passes, drawing mutants"; \
		$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only mutants --out $(CHECKS)/$(1).mutants; \
	else \
		echo "$(1): bench does not pass yet, no mutants drawn"; \
	fi

early-$(1): place-$(1)
	@mkdir -p $(CHECKS)
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --early build/$(1)/3_place.def --out $(CHECKS)/$(1).early
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_CHECKS,$(level))))

check-signoff-front: $(foreach level,$(LEVELS),front-$(level))

early: $(foreach level,$(LEVELS),early-$(level))

# FLOORPLAN AND SCAN TARGETS
check-floorplan: place
	$(PYTHON) scripts/check_floorplan.py build/me_search/3_place.def build/ganges_me/3_place.def
	$(PYTHON) scripts/power_sources.py --check build/ganges_me/reports/2_floorplan.txt \
		signoff/ganges_me.base.toml signoff/ganges_me_eco.toml signoff/ganges_me_eco2.base.toml

# MODEL
# The model's own test under the Debian Python, to which .ci/run gives pytest
# and numpy. It writes the field_1080i case anew into its scratch folder and
# compares every file with tests/cases/field_1080i/SHA256SUMS.
.PHONY: model-test
MODEL_TEST_PYTHON ?= /usr/bin/python3

model-test:
	@rm -rf $(CHECKS)/model_test && mkdir -p $(CHECKS)
	cd model && $(MODEL_TEST_PYTHON) -m pytest -q -p no:cacheprovider --basetemp=$(CURDIR)/$(CHECKS)/model_test test_model.py

# CONTINUOUS INTEGRATION
# Every step runs even after one fails, and build/checks/ci.txt keeps a
# line for each, which .ci/run counts. Each step is a make of its own, so
# the top's stages see the partition views that the step before wrote. The
# front checks follow the top's layout, whose repair stage writes a file
# that the top's configuration includes.
CI_STEPS ?= model-test bench eco-bench eco2-bench final-me_search views final-ganges_me check-signoff-front early check-floorplan \
	equivalence fourstate scanflush flat-timing

ci:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/ci.txt
	@for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then result=pass; else result=fail; fi; \
		echo "$$step $$result $$(( $$(date +%s) - start ))" >> $(CHECKS)/ci.txt; \
		echo "=== $$step $$result"; \
	done
	@! grep -q ' fail ' $(CHECKS)/ci.txt

# MEMORY TEST PATHS
# For the run record: the memory test's worst write path (to the SRAMs'
# A_BIST_* pins) and read path (to the compare registers behind the flops
# that capture A_DOUT) of each level, setup at the slow corner and hold at
# the fast one, on the final layout and the flow's own extraction. The
# script stops when it finds no such pin or path.
.PHONY: test-paths
TEST_PATH_RUNS = $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(level):$(corner)))

test-paths: $(foreach level,$(LEVELS),build/$(level)/6_final.odb)
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/test_paths.txt
	@$(foreach run,$(TEST_PATH_RUNS),$(call TEST_PATH_RUN,$(word 1,$(subst :, ,$(run))),$(word 2,$(subst :, ,$(run)))) &&) true
	@cat $(foreach run,$(TEST_PATH_RUNS),build/$(word 1,$(subst :, ,$(run)))/reports/test_paths_$(word 2,$(subst :, ,$(run))).txt) \
		| awk 'NR == 1 || $$1 != "level"' | tee $(CHECKS)/test_paths.txt

TEST_PATH_RUN = { $(ENV_$(1)) THREADS=$(STAGE_THREADS) CORNER=$(2) ODB=build/$(1)/6_final.odb \
	SPEF=build/$(1)/6_final.$(2).spef REPORT=build/$(1)/reports/test_paths_$(2).txt \
	$(PNR) flow/test_paths.tcl > build/$(1)/logs/test_paths_$(2).log 2>&1 || \
	{ tail -5 build/$(1)/logs/test_paths_$(2).log; false; }; }
