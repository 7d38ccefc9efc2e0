include Makefile

# COPY ONLY
# The checkout's build folder is a link to the build cache, which a fault
# must never touch, so both targets refuse a level folder behind a link.
IN_COPY = test "$$(realpath -m build/$*)" = "$$(pwd -P)/build/$*" || \
	{ echo "build/$* lies behind a link: plant faults only in a copy"; exit 1; }

# CUT SCAN CHAIN
# Deliberate test bug in the level's final database, for the scan flush
CHAIN ?= 1
FLOP ?= 100

BREAK_CHAIN = $(foreach level,$(LEVELS),break-chain-$(level))
.PHONY: $(BREAK_CHAIN)

$(BREAK_CHAIN): break-chain-%:
	@$(IN_COPY)
	DB=build/$*/6_final.odb CHAIN=$(CHAIN) FLOP=$(FLOP) $(PNR) tests/faults/break_chain.tcl

# FINAL STAGE ALONE
# The final stage runs on the routed database that is there. The stamps of
# the Makefile would redo every stage from placement after a changed
# constraint.
GATE = $(foreach level,$(LEVELS),gate-$(level))
.PHONY: $(GATE)

$(GATE): gate-%:
	@$(IN_COPY)
	@mkdir -p build/$*/reports build/$*/logs
	$(ENV_$*) THREADS=$(STAGE_THREADS) $(PNR) flow/$*/6_final.tcl

# ECO TOP ON THE FROZEN PARTITION
# Planted fault: the ECO top's GDS streamed again with the frozen
# partition's layout in place of the ECO partition's
.PHONY: eco-top-frozen-partition

eco-top-frozen-partition: ECO_TOP_PARTITION_GDS = build/me_search/views/me_search.gds
eco-top-frozen-partition:
	@test "$$(realpath -m $(ECO_TOP))" = "$$(pwd -P)/$(ECO_TOP)" || \
		{ echo "$(ECO_TOP) lies behind a link: plant faults only in a copy"; exit 1; }
	$(ECO_TOP_GDS_STEP)
