ECO = build/eco
ECO_TREE = $(ECO)/tree
# The partition's patches, in the order applied
ECO_PATCHES = eco/model.patch eco/ms_best.patch
ECO_THREADS ?= 4
ECO_CASE = eco_ties
ECO_MB_CYCLES ?= 1280
# Cases with the new rule's results, which the frozen RTL is run against
ECO_CASES ?= $(ECO_TREE)/tests/cases

# Every run of the frozen bench, and the directed case of the new tie rule
FROZEN_RUNS = $(shell $(PYTHON) -c 'import json; print(";".join(json.load(open("designs/me_search.json"))["bench"]["plusargs"]))')
ECO_RUNS = $(FROZEN_RUNS);+test=$(ECO_CASE)

.PHONY: eco-tree eco-bench eco-case-frozen

# PATCHED TREE
# A copy of every tracked file with the partition's patches applied. The
# frozen files stay as they are, so make still rebuilds the signed-off
# database from them.
eco-tree: $(ECO_TREE)/designs/me_search_eco.json

# The stamp stays in the tree, beside the copy that it guards
$(ECO_TREE)/.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $$(git ls-files) --value '$(ECO_RUNS)' --value '$(ECO_PATCHES)'

$(ECO_TREE)/designs/me_search_eco.json: $(ECO_TREE)/.stamp
	find $(ECO_TREE) -mindepth 1 -maxdepth 1 ! -name .stamp -exec rm -rf {} +
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_TREE)
	set -e; for patch in $(ECO_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO_TREE) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_TREE)/$$patch; \
	done

# Expected results of every case from the patched model
	rm -f $(ECO_TREE)/tests/cases/*/expect.hex $(ECO_TREE)/tests/cases/*/expect_small.hex
	cd $(ECO_TREE)/model && $(PYTHON) gen_cases.py && $(PYTHON) gen_eco_ties.py

# The stimuli must come out as committed, and no case may lack results. A
# case with checksums alone is written into the build folder and is not run
# here.
	@for folder in $(ECO_TREE)/tests/cases/*/; do \
		name=$$(basename $$folder); \
		test -f $$folder/SHA256SUMS && continue; \
		test -f $$folder/expect.hex || { echo "eco-tree: case $$name has no generator"; exit 1; }; \
		for file in params first second; do \
			cmp -s $$folder/$$file.hex tests/cases/$$name/$$file.hex || \
				{ echo "eco-tree: $$file.hex of case $$name differs from the checkout"; exit 1; }; \
		done; \
	done
	$(PYTHON) eco/write_designs.py $(ECO_TREE) '$(ECO_RUNS)'

# BENCH OF THE PATCHED TREE
# Every run with the new rule's results, from inside the tree. The workload
# prints its cycles per macroblock without a limit of its own, so the limit
# is checked here.
eco-bench: eco-tree
	cd $(ECO_TREE) && BUILD=$(CURDIR)/$(ECO)/bench THREADS=$(ECO_THREADS) RUNS='$(ECO_RUNS)' scripts/run_bench.sh
	@figure=$$(sed -n 's/^FIGURE mb_cycles \([0-9][0-9]*\)$$/\1/p' $(ECO)/bench/test_workload.log); \
	if [ -z "$$figure" ]; then echo "eco-bench: the workload printed no FIGURE mb_cycles"; exit 1; fi; \
	echo "eco-bench: mb_cycles $$figure, limit $(ECO_MB_CYCLES)"; \
	[ $$figure -le $(ECO_MB_CYCLES) ]

# DIRECTED CASE ON THE FROZEN RTL
# The frozen RTL must fail the case with the new rule's results, and at
# exactly the macroblocks where the two rules differ.
eco-case-frozen: eco-tree
	@mkdir -p $(ECO)/bench_frozen
	rm -f $(ECO)/bench_frozen/test_$(ECO_CASE)*.log
	-BUILD=$(ECO)/bench_frozen THREADS=$(ECO_THREADS) RUNS='+test=$(ECO_CASE) +cases=$(ECO_CASES)' scripts/run_bench.sh
	$(PYTHON) eco/check_case_frozen.py $(ECO)/bench_frozen/test_$(ECO_CASE)*.log \
		$(ECO_CASES)/$(ECO_CASE) tests/cases/$(ECO_CASE)

# TREE WITH THE TOP'S PATCH
# The partition's patches and then the top's, with which a dual-prime bias
# of 255 takes dual-prime out of the mode decision. Every case's expected
# results come from the model patched twice, and ganges_me_eco2.json is the
# design of the ganges_me-eco2 sign-off.
ECO2 = build/eco2
ECO2_TREE = $(ECO2)/tree
ECO2_PATCHES = $(ECO_PATCHES) eco/dual_prime_off.patch
ECO2_CASE = dual_off

# Sign-off takes twelve runs at most, so the design's runs leave out the
# partition's directed case, which its own configurations run. The bench of
# the tree runs it as well.
ECO2_RUNS = $(FROZEN_RUNS);+test=$(ECO2_CASE)
ECO2_BENCH_RUNS = $(ECO2_RUNS);+test=$(ECO_CASE)

# The top's patch left out: the ECO tree's RTL, with the frozen top
ECO2_FROZEN_RTL = $(addprefix $(CURDIR)/$(ECO_TREE)/,$(shell $(PYTHON) -c \
	'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: eco2-tree eco2-bench eco2-case-frozen

eco2-tree: $(ECO2_TREE)/designs/ganges_me_eco2.json

$(ECO2_TREE)/.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $$(git ls-files) --value '$(ECO2_RUNS)' --value '$(ECO2_PATCHES)'

$(ECO2_TREE)/designs/ganges_me_eco2.json: $(ECO2_TREE)/.stamp
	find $(ECO2_TREE) -mindepth 1 -maxdepth 1 ! -name .stamp -exec rm -rf {} +
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO2_TREE)
	set -e; for patch in $(ECO2_PATCHES); do \
		echo "applying $$patch"; \
		patch -d $(ECO2_TREE) -p1 --forward --fuzz=0 --no-backup-if-mismatch < $(ECO2_TREE)/$$patch; \
	done

# The stimuli as the checkout and the patches give them, and every case's
# expected results written again
	rm -rf $(ECO2)/stimuli
	cp -r $(ECO2_TREE)/tests/cases $(ECO2)/stimuli
	rm -f $(ECO2_TREE)/tests/cases/*/expect*.hex
	cd $(ECO2_TREE)/model && $(PYTHON) gen_cases.py && $(PYTHON) gen_eco_ties.py && $(PYTHON) gen_dual_off.py

	@for folder in $(ECO2_TREE)/tests/cases/*/; do \
		name=$$(basename $$folder); \
		test -f $$folder/SHA256SUMS && continue; \
		test -f $$folder/expect.hex || { echo "eco2-tree: case $$name has no generator"; exit 1; }; \
		for file in params first second bias_dp; do \
			test -f $(ECO2)/stimuli/$$name/$$file.hex -o -f $$folder/$$file.hex || continue; \
			cmp -s $$folder/$$file.hex $(ECO2)/stimuli/$$name/$$file.hex || \
				{ echo "eco2-tree: $$file.hex of case $$name differs from the patched checkout"; exit 1; }; \
		done; \
	done
	$(PYTHON) eco/write_designs.py $(ECO2_TREE) '$(ECO2_RUNS)' design.json:designs/ganges_me_eco2.json

# BENCH OF THE TREE WITH THE TOP'S PATCH
eco2-bench: eco2-tree
	cd $(ECO2_TREE) && BUILD=$(CURDIR)/$(ECO2)/bench THREADS=$(ECO_THREADS) RUNS='$(ECO2_BENCH_RUNS)' scripts/run_bench.sh
	@figure=$$(sed -n 's/^FIGURE mb_cycles \([0-9][0-9]*\)$$/\1/p' $(ECO2)/bench/test_workload.log); \
	if [ -z "$$figure" ]; then echo "eco2-bench: the workload printed no FIGURE mb_cycles"; exit 1; fi; \
	echo "eco2-bench: mb_cycles $$figure, limit $(ECO_MB_CYCLES)"; \
	[ $$figure -le $(ECO_MB_CYCLES) ]

# DUAL-PRIME RUN ON THE FROZEN TOP
# The frozen top must fail the run with the new rule's results, at exactly
# the macroblocks where the two rules differ.
eco2-case-frozen: eco-tree eco2-tree
	@mkdir -p $(ECO2)/bench_frozen
	rm -f $(ECO2)/bench_frozen/test_$(ECO2_CASE).log
	-cd $(ECO2_TREE) && RTL='$(ECO2_FROZEN_RTL)' BUILD=$(CURDIR)/$(ECO2)/bench_frozen THREADS=$(ECO_THREADS) \
		RUNS='+test=$(ECO2_CASE)' scripts/run_bench.sh
	$(PYTHON) eco/check_dual_off_frozen.py $(ECO2)/bench_frozen/test_$(ECO2_CASE).log $(ECO2_TREE)/tests/cases/$(ECO2_CASE)
