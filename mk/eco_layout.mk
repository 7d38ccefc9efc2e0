.PHONY: eco-layout eco-synth eco-patch eco-final eco-gds eco-views eco-top eco-check-top

# ECO OF THE PARTITION
# The late ECO works on the signed-off partition database: the patched RTL
# of the ECO tree is synthesized as the partition is, the changed cones of
# the listed registers are taken into the database's netlist, and the
# result is placed, routed, checked and streamed without moving a cell of
# the start. Each stage is redone when the content of its inputs changes.
ECO_START ?= build/me_search/6_final.odb
ECO_START_SYNTH ?= $(dir $(ECO_START))1_synth.v
ECO_REGISTERS ?= u_best.best_*
ECO_LIMIT = 0.02
ECO_PART = $(ECO)/me_search
ECO_TOP = $(ECO)/ganges_me
ECO_RTL = $(addprefix $(ECO_TREE)/,$(RTL_me_search))
ECO_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ENV_eco = LEVEL=me_search BUILD=$(ECO_PART) SDC=$(SDC_me_search) SDC_SCAN_FREE=1 MACROS="$(MACROS_me_search)" \
	RESETS="$(RESETS_me_search)" BLOCKS="" BLOCK_LIBS="" THREADS=$(ECO_THREADS)
ENV_eco_synth = $(ENV_eco) RTL="$(ECO_RTL)"
ENV_eco_layout = $(ENV_eco) ECO_START=$(ECO_START) ECO_START_SYNTH=$(ECO_START_SYNTH) ECO_LIMIT=$(ECO_LIMIT)

eco-layout: eco-gds eco-views eco-top
eco-synth: $(ECO_PART)/1_synth.v
eco-patch: $(ECO_PART)/3_patch.tcl
eco-final: $(ECO_PART)/6_final.odb $(ECO_PART)/6_final.frozen.toml
eco-gds: $(ECO_PART)/6_final.gds
eco-views: $(ECO_PART)/views/me_search.lef
eco-top: $(ECO_TOP)/6_final.gds $(ECO_TOP)/6_final.def

# SYNTHESIS OF THE PATCHED RTL
$(ECO_PART)/stamps/synth: $(ECO_TREE)/designs/me_search_eco.json FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL) $(SDC_me_search) $(SYNTH_SCRIPT) --value '$(ENV_eco_synth)'

$(ECO_PART)/1_synth.v: $(ECO_PART)/stamps/synth
	@mkdir -p $(ECO_PART)/reports $(ECO_PART)/logs
	$(ENV_eco_synth) $(SYNTH) 2>&1 | tee $(ECO_PART)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# NETLIST AND DEF OF THE START
$(ECO_PART)/stamps/start: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_START) flow/common.tcl flow/me_search_eco/start.tcl --value '$(ENV_eco_layout)'

$(ECO_PART)/2_start.v: $(ECO_PART)/stamps/start
	@mkdir -p $(ECO_PART)/reports $(ECO_PART)/logs
	$(ENV_eco_layout) $(PNR) flow/me_search_eco/start.tcl > $(ECO_PART)/logs/2_start.log 2>&1 || \
		{ tail -20 $(ECO_PART)/logs/2_start.log; exit 1; }

$(ECO_PART)/2_start.def: $(ECO_PART)/2_start.v

# CONES
# The cone work proves its patch against the new netlist before it writes
# the edit script.
$(ECO_PART)/stamps/patch: $(ECO_PART)/1_synth.v $(ECO_PART)/2_start.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PART)/1_synth.v $(ECO_PART)/2_start.v $(ECO_LIBERTY) $(LEFS_me_search) \
		flow/me_search_eco/cone.py flow/me_search_eco/bdd.py --value '$(ECO_REGISTERS)'

$(ECO_PART)/3_patch.tcl: $(ECO_PART)/stamps/patch
	@mkdir -p $(ECO_PART)/reports $(ECO_PART)/logs
	$(PYTHON) flow/me_search_eco/cone.py --new $(ECO_PART)/1_synth.v --start $(ECO_PART)/2_start.v \
		--liberty $(ECO_LIBERTY) $(addprefix --lef ,$(LEFS_me_search)) --registers '$(ECO_REGISTERS)' \
		--tcl $@ --report $(ECO_PART)/reports/3_patch.txt 2>&1 | tee $(ECO_PART)/logs/3_patch.log; \
		test $${PIPESTATUS[0]} -eq 0

# LAYOUT
# The comparison with the start fails on a moved cell, pin or macro, on a
# changed outline and on a removed cell that neither the patch nor the
# sweep of unloaded cells accounts for. It writes the removed cells, each
# with its reason, and the start's cell count into the settings that the
# sign-off configuration includes. A failed step takes the database with
# it, so that the next make runs the stage again.
$(ECO_PART)/stamps/final: $(ECO_PART)/3_patch.tcl FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_START) $(ECO_START_SYNTH) $(ECO_PART)/2_start.def $(ECO_PART)/3_patch.tcl \
		$(SDC_me_search) flow/common.tcl flow/gate.tcl flow/me_search/backend.tcl flow/spares.tcl \
		flow/me_search_eco/eco.tcl flow/me_search_eco/edit.tcl flow/me_search_eco/compare.py --value '$(ENV_eco_layout)'

$(ECO_PART)/6_final.odb: $(ECO_PART)/stamps/final
	@mkdir -p $(ECO_PART)/reports $(ECO_PART)/logs
	$(ENV_eco_layout) $(PNR) flow/me_search_eco/eco.tcl 2>&1 | tee $(ECO_PART)/logs/6_final.log; \
		test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }
	$(PYTHON) flow/me_search_eco/compare.py --start $(ECO_PART)/2_start.def --final $(ECO_PART)/6_final.def \
		--synth $(ECO_START_SYNTH) --limit $(ECO_LIMIT) $(addprefix --lef ,$(LEFS_me_search)) \
		--corners $(ECO_PART)/reports/6_final.corners.txt \
		--patch $(ECO_PART)/reports/3_patch.txt --sweep $(ECO_PART)/reports/6_final.sweep.txt \
		--frozen $(ECO_PART)/6_final.frozen.toml \
		--report $(ECO_PART)/reports/6_final.eco.txt || { rm -f $@ $(ECO_PART)/6_final.frozen.toml; exit 1; }

$(ECO_PART)/6_final.def $(ECO_PART)/6_final.v $(ECO_PART)/6_final.frozen.toml: $(ECO_PART)/6_final.odb

# GDS
ECO_GDS_STEP = $(KLAYOUT_PYTHON) flow/me_search/gds.py --def $(ECO_PART)/6_final.def \
	--lyt $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(LEFS_me_search)) $(addprefix --gds ,$(GDS_me_search)) \
	--output $(ECO_PART)/6_final.gds

$(ECO_PART)/stamps/gds: $(ECO_PART)/6_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PART)/6_final.def $(LEFS_me_search) $(GDS_me_search) flow/me_search/gds.py \
		--value '$(ECO_GDS_STEP)'

$(ECO_PART)/6_final.gds: $(ECO_PART)/stamps/gds
	$(ECO_GDS_STEP) 2>&1 | tee $(ECO_PART)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0

# VIEWS
# The partition's own views script, one corner a session, on the ECO's
# database, parasitics and GDS
$(ECO_PART)/stamps/views: $(ECO_PART)/6_final.gds FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_PART)/6_final.odb $(ECO_PART)/6_final.gds \
		$(foreach corner,slow typ fast,$(ECO_PART)/6_final.$(corner).spef) $(SDC_me_search) \
		flow/common.tcl flow/me_search/6_views.tcl --value '$(ENV_eco)'

$(ECO_PART)/views/me_search.lef: $(ECO_PART)/stamps/views
	@mkdir -p $(ECO_PART)/views $(ECO_PART)/logs
	for corner in fast typ slow; do \
		$(ENV_eco) CORNER=$$corner VIEW_STAGE=6_final $(PNR) flow/me_search/6_views.tcl \
			> $(ECO_PART)/logs/views_$$corner.log 2>&1 || { tail -20 $(ECO_PART)/logs/views_$$corner.log; exit 1; }; \
	done

# TOP AFTER THE ECO
# The top keeps its database. Its GDS is streamed again with the ECO
# partition's abstract and GDS in place of the frozen ones.
ECO_TOP_PARTITION_GDS = $(ECO_PART)/views/me_search.gds
ECO_TOP_LEFS = $(CELL_LEFS) $(foreach macro,$(MACROS_ganges_me),$(PLATFORM)/lef/$(macro).lef) $(ECO_PART)/views/me_search.lef
ECO_TOP_GDS = $(CELL_GDS) $(foreach macro,$(MACROS_ganges_me),$(PLATFORM)/gds/$(macro).gds) $(ECO_TOP_PARTITION_GDS)
ECO_TOP_GDS_STEP = $(KLAYOUT) -b -r flow/ganges_me/gds.py -rd def=build/ganges_me/6_final.def \
	-rd out=$(ECO_TOP)/6_final.gds -rd map=$(PLATFORM)/sg13g2.map \
	-rd lefs="$(ECO_TOP_LEFS)" -rd gds="$(ECO_TOP_GDS)"

$(ECO_TOP)/stamps/gds: $(ECO_PART)/views/me_search.lef FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ganges_me/6_final.def $(ECO_TOP_LEFS) $(ECO_TOP_GDS) flow/ganges_me/gds.py \
		flow/me_search_eco/check_top.py --value '$(ECO_TOP_GDS_STEP)'

$(ECO_TOP)/6_final.gds: $(ECO_TOP)/stamps/gds
	@mkdir -p $(ECO_TOP)/logs
	$(ECO_TOP_GDS_STEP) 2>&1 | tee $(ECO_TOP)/logs/6_gds.log; test $${PIPESTATUS[0]} -eq 0
	$(ECO_CHECK_TOP) || { rm -f $@; exit 1; }

# The top's GDS must hold exactly the ECO partition's layout. Sign-off's
# LVS of the top takes the partition as a black box, and its levels check
# reads the partition's own GDS, so neither sees what the top holds.
ECO_CHECK_TOP = $(KLAYOUT_PYTHON) flow/me_search_eco/check_top.py --top $(ECO_TOP)/6_final.gds \
	--partition $(ECO_PART)/views/me_search.gds --cell me_search

eco-check-top:
	$(ECO_CHECK_TOP)

ENV_eco_top = PLATFORM=$(PLATFORM) MACROS="$(MACROS_ganges_me)" PARTITION_LEF=$(ECO_PART)/views/me_search.lef \
	TOP_DEF=build/ganges_me/6_final.def ECO_TOP_DEF=$(ECO_TOP)/6_final.def

$(ECO_TOP)/stamps/def: $(ECO_PART)/views/me_search.lef FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ganges_me/6_final.def $(ECO_TOP_LEFS) flow/me_search_eco/top.tcl \
		--value '$(ENV_eco_top)'

$(ECO_TOP)/6_final.def: $(ECO_TOP)/stamps/def
	@mkdir -p $(ECO_TOP)/logs
	$(ENV_eco_top) $(PNR) flow/me_search_eco/top.tcl > $(ECO_TOP)/logs/6_def.log 2>&1 || \
		{ tail -20 $(ECO_TOP)/logs/6_def.log; exit 1; }
