.PHONY: eco2-layout eco2-synth eco2-patch eco2-route eco2-final eco2-markers eco2-compare eco2-timing eco2-gds \
	eco2-picture flat-timing-eco2

# METAL-ONLY ECO OF THE TOP
# The mode decision's change is wired from spare cells of the signed-off
# top, as the ECO partition's views see it. Only wire on Metal1 to Metal3
# and their vias changes; cells, fill and every layer above stay. Each
# stage is redone when the content of its inputs changes. The patched
# tree of mk/eco.mk gives the RTL.
ECO2_TOP = $(ECO2)/ganges_me
ECO2_START ?= $(ECO_TOP)/6_final.def
ECO2_HELD = Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2
ECO2_RTL = $(addprefix $(ECO2_TREE)/,$(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)))
ECO2_PARTITION_LIB = $(ECO_PART)/views/me_search_slow.lib

# Nets wholly on the free layers within this many microns of the change's
# pins are routed again with it
ECO2_FREE_MARGIN = 10
ENV_eco2 = LEVEL=ganges_me BUILD=$(ECO2_TOP) PLATFORM=$(PLATFORM) THREADS=$(ECO_THREADS) FREE_MARGIN=$(ECO2_FREE_MARGIN) \
	MACROS="$(MACROS_ganges_me)" PARTITION_LEF=$(ECO_PART)/views/me_search.lef \
	PARTITION_VIEWS=$(ECO_PART)/views ECO_START=$(ECO2_START)
ENV_eco2_synth = LEVEL=ganges_me BUILD=$(ECO2_TOP) SDC=$(SDC_ganges_me) SDC_SCAN_FREE=1 \
	MACROS="$(MACROS_ganges_me)" RESETS="$(RESETS_ganges_me)" BLOCKS="$(BLOCKS_ganges_me)" \
	BLOCK_LIBS="$(ECO2_PARTITION_LIB)" THREADS=$(ECO_THREADS) RTL="$(ECO2_RTL)"

eco2-layout: eco2-synth eco2-final eco2-timing eco2-gds
eco2-synth: $(ECO2_TOP)/1_synth.v
eco2-patch: $(ECO2_TOP)/3_patch.def
eco2-route: $(ECO2_TOP)/4_route.def
eco2-final: $(ECO2_TOP)/6_final.def
eco2-timing: $(ECO2_TOP)/reports/6_final.timing.txt
eco2-gds: $(ECO2_TOP)/6_final.gds

# SYNTHESIS OF THE PATCHED RTL
# As the top is synthesized, against the ECO partition's timing view
$(ECO2_TOP)/stamps/synth: $(ECO2_TREE)/designs/ganges_me_eco2.json FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_RTL) $(SDC_ganges_me) $(ECO2_PARTITION_LIB) $(SYNTH_SCRIPT) \
		--value '$(ENV_eco2_synth)'

$(ECO2_TOP)/1_synth.v: $(ECO2_TOP)/stamps/synth
	@mkdir -p $(ECO2_TOP)/reports $(ECO2_TOP)/logs
	$(ENV_eco2_synth) $(SYNTH) 2>&1 | tee $(ECO2_TOP)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# PATCH
# Spares and nets are found by query on the start; the patched layout has
# the new connections and no wire on the nets to be routed anew. The trim
# step then takes the stub to the moved D pin off the old net's wire, on
# the free layers alone.
$(ECO2_TOP)/stamps/patch: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_START) $(ECO_PART)/views/me_search.lef flow/ganges_me_eco/patch.tcl \
		flow/ganges_me_eco/trim.py flow/ganges_me_eco/compare.py --value '$(ENV_eco2) $(ECO2_HELD)'

$(ECO2_TOP)/3_patch.def: $(ECO2_TOP)/stamps/patch
	@mkdir -p $(ECO2_TOP)/reports $(ECO2_TOP)/logs
	@rm -f $@
	$(ENV_eco2) $(PNR) flow/ganges_me_eco/patch.tcl 2>&1 | tee $(ECO2_TOP)/logs/3_patch.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) flow/ganges_me_eco/trim.py --input $(ECO2_TOP)/3_patch.cut.def --output $@.part \
		--nets $(ECO2_TOP)/3_patch.nets $(addprefix --lef ,$(CELL_LEFS)) --held '$(ECO2_HELD)' \
		--report $(ECO2_TOP)/reports/3_trim.txt
	mv $@.part $@

$(ECO2_TOP)/3_patch.nets: $(ECO2_TOP)/3_patch.def

# ROUTE
# In a scratch session of the patched layout. Every router marker fails the
# stage but those between a branch and its own bias net's pins.
ECO2_MARKERS = $(PYTHON) flow/ganges_me_eco/markers.py --drc $(ECO2_TOP)/reports/4_route.drc \
	--owners $(ECO2_TOP)/4_route.owners --report $(ECO2_TOP)/reports/4_route.txt

$(ECO2_TOP)/stamps/route: $(ECO2_TOP)/3_patch.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_TOP)/3_patch.def $(ECO2_TOP)/3_patch.nets flow/ganges_me_eco/route.tcl \
		flow/ganges_me_eco/markers.py --value '$(ENV_eco2)'

$(ECO2_TOP)/4_route.def: $(ECO2_TOP)/stamps/route
	$(ENV_eco2) $(PNR) flow/ganges_me_eco/route.tcl 2>&1 | tee $(ECO2_TOP)/logs/4_route.log; \
		test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	$(ECO2_MARKERS) || { rm -f $@; exit 1; }

eco2-markers:
	$(ECO2_MARKERS)

# FINAL
# The routed nets' wire is spliced into the patched layout, which is then
# checked whole. The comparison with the start fails on any difference on
# the held layers, on any cell added, removed, moved or resized, and on a
# changed pin, supply wire or blockage.
ECO2_COMPARE = $(PYTHON) flow/ganges_me_eco/compare.py --start $(ECO2_START) --final $(ECO2_TOP)/6_final.def \
	$(addprefix --lef ,$(CELL_LEFS)) --held '$(ECO2_HELD)' --report $(ECO2_TOP)/reports/6_final.compare.txt

$(ECO2_TOP)/stamps/final: $(ECO2_TOP)/4_route.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_START) $(ECO2_TOP)/3_patch.def $(ECO2_TOP)/3_patch.nets \
		$(ECO2_TOP)/4_route.def $(ECO2_TOP)/4_route.branches $(ECO2_TOP)/4_route.freed flow/ganges_me_eco/splice.py \
		flow/ganges_me_eco/final.tcl flow/ganges_me_eco/compare.py --value '$(ENV_eco2) $(ECO2_HELD)'

$(ECO2_TOP)/6_final.def: $(ECO2_TOP)/stamps/final
	$(PYTHON) flow/ganges_me_eco/splice.py --patched $(ECO2_TOP)/3_patch.def --routed $(ECO2_TOP)/4_route.def \
		--nets $(ECO2_TOP)/3_patch.nets --branches $(ECO2_TOP)/4_route.branches --freed $(ECO2_TOP)/4_route.freed \
		--output $(ECO2_TOP)/5_splice.def
	$(ENV_eco2) $(PNR) flow/ganges_me_eco/final.tcl 2>&1 | tee $(ECO2_TOP)/logs/6_final.log; \
		test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	$(ECO2_COMPARE) || { rm -f $@; exit 1; }

$(ECO2_TOP)/6_final.v $(ECO2_TOP)/6_final.odb: $(ECO2_TOP)/6_final.def

eco2-compare:
	$(ECO2_COMPARE)

# TIMING BEFORE AND AFTER
# Both modes of the start and the final layout at the slow and fast
# corners, each extracted once
ECO2_LAYOUTS = 2_start:$(ECO2_START) 6_final:$(ECO2_TOP)/6_final.def

$(ECO2_TOP)/stamps/timing: $(ECO2_TOP)/6_final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_START) $(ECO2_TOP)/6_final.def $(ECO2_TOP)/reports/3_patch.txt \
		constraints/ganges_me.func.sdc constraints/ganges_me.shift.sdc $(wildcard $(ECO_PART)/views/me_search_*.lib) \
		flow/common.tcl flow/ganges_me/stage.tcl flow/ganges_me_eco/timing.tcl --value '$(ENV_eco2)'

$(ECO2_TOP)/reports/6_final.timing.txt: $(ECO2_TOP)/stamps/timing
	@rm -f $@
	set -e; for layout in $(ECO2_LAYOUTS); do \
		stage=$${layout%%:*}; \
		for mode in func shift; do \
			extract=$$([ $$mode = func ] && echo 1 || echo 0); \
			$(ENV_eco2) STAGE=$$stage MODE=$$mode DEF=$${layout#*:} EXTRACT=$$extract $(PNR) flow/ganges_me_eco/timing.tcl \
				> $(ECO2_TOP)/logs/timing_$${stage}_$$mode.log 2>&1 || \
				{ tail -20 $(ECO2_TOP)/logs/timing_$${stage}_$$mode.log; exit 1; }; \
			sed "s/^/$$stage $$mode /" $(ECO2_TOP)/reports/$${stage}_$$mode.corners.txt >> $@.part; \
		done; \
	done
	mv $@.part $@
	cat $@

# GDS
# Streamed as the ECO top is, with the ECO partition's abstract and GDS
ECO2_GDS_STEP = $(KLAYOUT) -b -r flow/ganges_me/gds.py -rd def=$(ECO2_TOP)/6_final.def \
	-rd out=$(ECO2_TOP)/6_final.gds -rd map=$(PLATFORM)/sg13g2.map \
	-rd lefs="$(ECO_TOP_LEFS)" -rd gds="$(ECO_TOP_GDS)"

$(ECO2_TOP)/stamps/gds: $(ECO2_TOP)/6_final.def FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO2_TOP)/6_final.def $(ECO_TOP_LEFS) $(ECO_TOP_GDS) flow/ganges_me/gds.py \
		--value '$(ECO2_GDS_STEP)'

$(ECO2_TOP)/6_final.gds: $(ECO2_TOP)/stamps/gds
	$(ECO2_GDS_STEP) 2>&1 | tee $(ECO2_TOP)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# PICTURE
# The spares that the patch connected are circled on the whole top; the
# record's copy is reduced to 32 colours.
eco2-picture: runs/img/ganges_me_eco2.png

runs/img/ganges_me_eco2.png: $(ECO2_TOP)/6_final.spares.png
	@mkdir -p runs/img
	magick $< -colors 32 PNG8:$@

$(ECO2_TOP)/6_final.spares.png: $(ECO2_TOP)/6_final.def $(ECO2_TOP)/reports/3_patch.txt \
		flow/ganges_me_eco/picture.tcl scripts/mark_cells.py
	WIDTH=1400 DEF=$(ECO2_TOP)/6_final.def PARTITION_LEF=$(ECO_PART)/views/me_search.lef \
		IMAGE=$(ECO2_TOP)/6_final.png $(PICTURE) flow/ganges_me_eco/picture.tcl > $(ECO2_TOP)/logs/picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py $(ECO2_TOP)/6_final.def $(ECO2_TOP)/reports/3_patch.txt \
		$(ECO2_TOP)/6_final.png $@ spare

# FLAT TIMING AFTER BOTH ECOS
# Sign-off's netlists and parasitics of this ECO's configuration and of the
# partition's ECO. A run of the configuration into another folder names it
# in ECO2_SIGNOFF.
ECO2_SIGNOFF ?= build/signoff/ganges_me-eco2

flat-timing-eco2:
	$(MAKE) flat-timing-signoff TOP_CONFIG=ganges_me-eco2 PARTITION_CONFIG=me_search-eco \
		TOP_NETLIST=$(ECO2_SIGNOFF)/layout/final.v \
		TOP_SPEF_SLOW=$(ECO2_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		TOP_SPEF_FAST=$(ECO2_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
