SHELL := /bin/bash

PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 8
SYNTH_THREADS ?= 4
PYTHON ?= python3

LEVELS := me_search ganges_me

export PLATFORM THREADS SYNTH_THREADS

# SOURCES
RTL_COMMON = rtl/me_pkg.sv $(sort $(wildcard rtl/common/*.sv))
RTL_me_search = $(RTL_COMMON) $(sort $(wildcard rtl/search/*.sv))
RTL_ganges_me = $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) $(BLOCK_RTL_ganges_me)

# The top's layout is synthesized from its RTL before the row-count gate's
# repair (mk/repair.mk), which a scripted stage then takes into the routed
# database.
LAYOUT_RTL_me_search = $(RTL_me_search)
LAYOUT_RTL_ganges_me = $(patsubst rtl/top/me_fetch.sv,$(BASE_GATE),$(RTL_ganges_me))

SDC_me_search ?= constraints/me_search.func.sdc
SDC_ganges_me ?= constraints/ganges_me.func.sdc

MACROS_me_search = RM_IHPSG13_1P_256x64_c2_bm_bist
MACROS_ganges_me = RM_IHPSG13_1P_64x64_c2_bm_bist

RESETS_me_search = rst_n
RESETS_ganges_me = rst_n ring_rst_n

# The top sees the partition through its timing view once one exists, and as
# a black box declared by its RTL before that.
VIEWS = build/me_search/views
BLOCK_LIBS_ganges_me = $(wildcard $(VIEWS)/me_search_slow.lib)
BLOCK_LEFS_ganges_me = $(wildcard $(VIEWS)/me_search.lef)
BLOCK_RTL_ganges_me = $(if $(BLOCK_LIBS_ganges_me),,rtl/search/me_search.sv)
BLOCKS_ganges_me = me_search

include tools/flow.mk
include tools/checks.mk
-include mk/checks.mk
-include mk/backend.mk
-include mk/signoff.mk
-include mk/handoff.mk
-include mk/eco.mk
-include mk/eco_layout.mk
-include mk/eco_top.mk
-include mk/repair.mk
-include mk/power.mk

.PHONY: all place views FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level))

all: place views

place: place-me_search place-ganges_me

views: $(VIEWS)/me_search.lef

# STAGES OF ONE LEVEL
# A stage depends on a stamp that changes only with the content of its
# inputs (scripts/stamp.py), so dates alone never redo a stage.
define LEVEL_STAGES
B_$(1) = build/$(1)
ENV_$(1) = LEVEL=$(1) BUILD=build/$(1) SDC=$$(SDC_$(1)) SDC_SCAN_FREE=1 MACROS="$$(MACROS_$(1))" RESETS="$$(RESETS_$(1))" \
	BLOCKS="$$(BLOCKS_$(1))" BLOCK_LIBS="$$(BLOCK_LIBS_$(1))" RTL="$$(LAYOUT_RTL_$(1))"

synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
place-$(1): build/$(1)/3_place.odb

build/$(1)/stamps/synth: FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$(LAYOUT_RTL_$(1)) $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) $$(SYNTH_SCRIPT) \
		--value '$$(ENV_$(1))'

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) $$(SYNTH) 2>&1 | tee build/$(1)/logs/1_synth.log; test $$$${PIPESTATUS[0]} -eq 0

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v FORCE
	@$$(PYTHON) scripts/stamp.py $$@ build/$(1)/1_synth.v $$(SDC_$(1)) $$(BLOCK_LEFS_$(1)) $$(BLOCK_LIBS_$(1)) \
		flow/common.tcl flow/pin_plan.tsv $$(wildcard flow/$(1)/2_*.tcl flow/$(1)/2_*.py flow/$(1)/scan.tcl flow/$(1)/stage.tcl flow/$(1)/flow.sdc) --value '$$(ENV_$(1))'

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) $$(PNR) flow/$(1)/2_floorplan.tcl 2>&1 | tee build/$(1)/logs/2_floorplan.log; test $$$${PIPESTATUS[0]} -eq 0

build/$(1)/stamps/place: build/$(1)/2_floorplan.odb FORCE
	@$$(PYTHON) scripts/stamp.py $$@ build/$(1)/2_floorplan.odb $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) \
		flow/common.tcl flow/spares.tcl $$(wildcard flow/$(1)/3_*.tcl flow/$(1)/3_*.py flow/$(1)/scan.tcl flow/$(1)/stage.tcl flow/$(1)/flow.sdc) --value '$$(ENV_$(1))'

build/$(1)/3_place.odb: build/$(1)/stamps/place
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) $$(PNR) flow/$(1)/3_place.tcl 2>&1 | tee build/$(1)/logs/3_place.log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_STAGES,$(level))))

# PARTITION VIEWS
VIEW_STAGE ?= 3_place
VIEW_SCRIPT ?= flow/me_search/views.tcl

build/me_search/stamps/views: build/me_search/$(VIEW_STAGE).odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/me_search/$(VIEW_STAGE).odb $(SDC_me_search) flow/common.tcl $(VIEW_SCRIPT)

# Each corner's view is written in a session of its own.
$(VIEWS)/me_search.lef: build/me_search/stamps/views
	@mkdir -p $(VIEWS) build/me_search/logs
	for corner in fast typ slow; do \
		$(ENV_me_search) CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(PNR) $(VIEW_SCRIPT) \
			> build/me_search/logs/views_$$corner.log 2>&1 || { tail -20 build/me_search/logs/views_$$corner.log; exit 1; }; \
	done

# PICTURE
# The render is cut down to a palette of 32 colours to stay small.
runs/img/me_search_place.png: build/me_search/3_place.def flow/me_search/picture.tcl
	@mkdir -p runs/img build/me_search/logs
	DEF=build/me_search/3_place.def IMAGE=build/me_search/3_place.png $(PICTURE) flow/me_search/picture.tcl \
		> build/me_search/logs/picture.log 2>&1
	magick build/me_search/3_place.png -colors 32 PNG8:$@

build/me_search/3_place.def: build/me_search/3_place.odb

clean-%:
	rm -rf build/$*

FORCE:
