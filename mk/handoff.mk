.PHONY: handoff pin-plan

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_SETS = frozen eco eco2
HANDOFF_CORNERS = slow typ fast
HANDOFF_SPEF_CORNERS = slow fast
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 4

# The hand-off SDCs are written and timed by OpenSTA, the engine that
# sign-off runs. In a hold check the router takes the late clock arrival at
# an output delay's reference pin, where OpenSTA takes the early one, and so
# gave the partition 27 ps less hold slack at the fast corner.
STA ?= sta -no_splash

# LIBRARY CORNERS
# The SRAMs come from the kit's Liberty, which sign-off also reads.
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
SRAM_LIBRARY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# PARASITICS OF THE FROZEN LEVELS
# Each level's final stage writes one SPEF a corner, with capacitance
# scaled 1.12 at slow and 0.88 at fast. HANDOFF_PARASITICS=signoff takes
# sign-off's own extraction of the same layout instead.
HANDOFF_PARASITICS ?= final
ifeq ($(HANDOFF_PARASITICS),signoff)
frozen_spef = build/signoff/$(1)/parasitics/$(CELL_CORNER_$(2)).spef
else
frozen_spef = build/$(1)/6_final.$(2).spef
endif

# SOURCES OF EACH SET
# The partition's ECO changes the partition alone. The top keeps its
# database, netlist, DEF and parasitics, takes a GDS with the new partition
# merged in, and its views are written again against the ECO partition's
# views. The top's metal-only ECO (eco2) adds its own database, netlist,
# DEF, parasitics and GDS on top of the partition's ECO.
ECO = build/eco
ECO_SIGNOFF_me_search ?= me_search-eco
ECO_SIGNOFF_ganges_me ?= ganges_me-eco
ECO2_SIGNOFF_me_search ?= me_search-eco
ECO2_SIGNOFF_ganges_me ?= ganges_me-eco2
PARTITION_BUILD_frozen = build/me_search
PARTITION_BUILD_eco = $(ECO)/me_search
PARTITION_BUILD_eco2 = $(ECO)/me_search
PARTITION_VIEWS_frozen = $(VIEWS)
PARTITION_VIEWS_eco = $(ECO)/me_search/views
PARTITION_VIEWS_eco2 = $(ECO)/me_search/views
TOP_BUILD_frozen = build/ganges_me
TOP_BUILD_eco = build/ganges_me
TOP_BUILD_eco2 = build/eco2/ganges_me
TOP_GDS_frozen = build/ganges_me/6_final.gds
TOP_GDS_eco = $(ECO)/ganges_me/6_final.gds
TOP_GDS_eco2 = build/eco2/ganges_me/6_final.gds
SIGNOFF_REPORT_frozen = build/signoff/$(1)/report.json
SIGNOFF_REPORT_eco = build/signoff/$(ECO_SIGNOFF_$(1))/report.json
SIGNOFF_REPORT_eco2 = build/signoff/$(ECO2_SIGNOFF_$(1))/report.json

top_root = $(HANDOFF_WORK)/$(1)/root
top_views = $(call top_root,$(1))/build/ganges_me/views
top_view_files = $(call top_views,$(1))/ganges_me.lef $(foreach corner,$(HANDOFF_CORNERS),$(call top_views,$(1))/ganges_me_$(corner).lib)

is_partition = $(filter me_search,$(2))
handoff_gds = $(if $(is_partition),$(PARTITION_BUILD_$(1))/6_final.gds,$(TOP_GDS_$(1)))
handoff_views = $(if $(is_partition),$(PARTITION_VIEWS_$(1)),$(call top_views,$(1)))
handoff_netlist = $(if $(is_partition),$(PARTITION_BUILD_$(1))/6_final.v,$(TOP_BUILD_$(1))/6_final.v)
handoff_spef = $(if $(filter eco:me_search eco2:me_search,$(1):$(2)),$(ECO)/me_search/6_final.$(3).spef,$(call top_spef,$(1),$(2),$(3)))
top_spef = $(if $(filter eco2:ganges_me,$(1):$(2)),$(TOP_BUILD_eco2)/6_final.$(3).spef,$(call frozen_spef,$(2),$(3)))
timing_libs = $(PLATFORM)/lib/sg13g2_stdcell_$(CELL_CORNER_$(3)).lib \
	$(foreach macro,$(MACROS_$(2)),$(SRAM_LIBRARY)/$(macro)_$(SRAM_CORNER_$(3)).lib) \
	$(if $(is_partition),,$(PARTITION_VIEWS_$(1))/me_search_$(3).lib)

# Every file that a set reads, checked before any work starts
handoff_inputs = $(foreach level,$(LEVELS),$(call handoff_gds,$(1),$(level)) $(call handoff_netlist,$(1),$(level)) \
		$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_spef,$(1),$(level),$(corner)))) \
	$(PARTITION_VIEWS_$(1))/me_search.lef $(foreach corner,$(HANDOFF_CORNERS),$(PARTITION_VIEWS_$(1))/me_search_$(corner).lib) \
	$(PARTITION_BUILD_$(1))/6_final.def $(TOP_BUILD_$(1))/6_final.def $(TOP_BUILD_$(1))/6_final.odb \
	$(call top_spef,$(1),ganges_me,typ)

# Each entry is LEVEL:SOURCE:NAME, the file's name under build/handoff/SET/LEVEL
handoff_entries = $(foreach level,$(LEVELS), \
	$(level):$(call handoff_gds,$(1),$(level)):$(level).gds \
	$(level):$(call handoff_views,$(1),$(level))/$(level).lef:$(level).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(level):$(call handoff_views,$(1),$(level))/$(level)_$(corner).lib:$(level)_$(corner).lib) \
	$(level):$(call handoff_netlist,$(1),$(level)):$(level).v \
	$(foreach corner,$(HANDOFF_SPEF_CORNERS),$(level):$(call handoff_spef,$(1),$(level),$(corner)):$(level).$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(level):$(HANDOFF_WORK)/$(1)/$(level).$(mode).sdc:$(level).$(mode).sdc))

# PIN PLAN
# The committed table and the plan file that the floorplans read must equal
# those written from the final DEF, but for the plan's first line, which
# names its own DEFs. The ECO set checks its partition's DEF against the
# same files, since the ECO keeps every pin.
PIN_PLAN = doc/pin_plan.rst
PIN_PLAN_FILE = flow/pin_plan.tsv
PIN_PLAN_LEFS = $(PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS_ganges_me),$(PLATFORM)/lef/$(macro).lef)

pin-plan: pin-plan-frozen

define PIN_PLAN_RULE
.PHONY: pin-plan-$(1)
pin-plan-$(1):
	@mkdir -p $(HANDOFF_WORK)/$(1)
	$(PYTHON) scripts/pin_plan.py --partition me_search --partition-def $(PARTITION_BUILD_$(1))/6_final.def \
		--top ganges_me --top-def $(TOP_BUILD_$(1))/6_final.def --top-netlist $(TOP_BUILD_$(1))/6_final.v \
		$(addprefix --lef ,$(PIN_PLAN_LEFS)) --output $(HANDOFF_WORK)/$(1)/pin_plan.rst \
		--plan $(HANDOFF_WORK)/$(1)/pin_plan.tsv
	@if ! cmp -s $(PIN_PLAN) $(HANDOFF_WORK)/$(1)/pin_plan.rst; then \
		diff -u $(PIN_PLAN) $(HANDOFF_WORK)/$(1)/pin_plan.rst | head -40; \
		echo "pin-plan $(1): $(PIN_PLAN) differs from the table written from the DEF, $(HANDOFF_WORK)/$(1)/pin_plan.rst"; \
		exit 1; \
	fi
	@if ! cmp -s <(tail -n +2 $(PIN_PLAN_FILE)) <(tail -n +2 $(HANDOFF_WORK)/$(1)/pin_plan.tsv); then \
		diff -u <(tail -n +2 $(PIN_PLAN_FILE)) <(tail -n +2 $(HANDOFF_WORK)/$(1)/pin_plan.tsv) | head -40; \
		echo "pin-plan $(1): $(PIN_PLAN_FILE) differs from the plan written from the DEF, $(HANDOFF_WORK)/$(1)/pin_plan.tsv"; \
		exit 1; \
	fi
	@echo "pin-plan $(1): $(PIN_PLAN) and $(PIN_PLAN_FILE) equal those written from the DEF"
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call PIN_PLAN_RULE,$(set))))

# TOP VIEWS OF ONE SET
# The top's views script reads the partition's views from build/me_search/views
# and the top's files from build/ganges_me, so it runs in a folder of
# links that gives it the set's partition views and the top's final
# database and parasitics, one corner a session.
define TOP_VIEWS_RULE
$(HANDOFF_WORK)/$(1)/stamps/views: FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $(TOP_BUILD_$(1))/6_final.odb $$(wildcard $(TOP_BUILD_$(1))/6_final.spef) \
		$$(foreach corner,$$(HANDOFF_CORNERS),$$(call top_spef,$(1),ganges_me,$$(corner)) $$(PARTITION_VIEWS_$(1))/me_search_$$(corner).lib) \
		$$(SDC_ganges_me) constraints/budgets.tcl constraints/ganges_me.ports.tcl \
		flow/common.tcl flow/ganges_me/stage.tcl flow/ganges_me/flow.sdc flow/ganges_me/6_views.tcl --value '$$(ENV_ganges_me)'

$(call top_view_files,$(1)) &: $(HANDOFF_WORK)/$(1)/stamps/views
	@rm -rf $(call top_root,$(1))
	@mkdir -p $(call top_root,$(1))/build/ganges_me $(call top_root,$(1))/build/me_search $(HANDOFF_WORK)/$(1)/logs
	@ln -s $$(CURDIR)/flow $$(CURDIR)/constraints $(call top_root,$(1))/
	@ln -s $$(abspath $$(PARTITION_VIEWS_$(1))) $(call top_root,$(1))/build/me_search/views
	@ln -s $$(CURDIR)/$(TOP_BUILD_$(1))/6_final.odb $(call top_root,$(1))/build/ganges_me/6_final.odb
	@if [ -e $(TOP_BUILD_$(1))/6_final.spef ]; then \
		ln -s $$(CURDIR)/$(TOP_BUILD_$(1))/6_final.spef $(call top_root,$(1))/build/ganges_me/6_final.spef; \
	fi
	@$$(foreach corner,$$(HANDOFF_CORNERS),ln -s $$(abspath $$(call top_spef,$(1),ganges_me,$$(corner))) \
		$(call top_root,$(1))/build/ganges_me/6_final.$$(corner).spef;)
	for corner in $$(HANDOFF_CORNERS); do \
		(cd $(call top_root,$(1)) && $$(ENV_ganges_me) CORNER=$$$$corner THREADS=$$(HANDOFF_THREADS) $$(PNR) flow/ganges_me/6_views.tcl) \
			> $(HANDOFF_WORK)/$(1)/logs/top_views_$$$$corner.log 2>&1 || \
			{ tail -20 $(HANDOFF_WORK)/$(1)/logs/top_views_$$$$corner.log; exit 1; }; \
	done
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call TOP_VIEWS_RULE,$(set))))

# STAND-ALONE SDC OF ONE SET, LEVEL AND MODE
# Written from the project's SDC with every value resolved, then read
# alone at each corner and timed beside sign-off's figures. A failed run
# removes the SDC, so that the next make runs it again.
define HANDOFF_SDC_RULE
$(HANDOFF_WORK)/$(1)/stamps/$(2).$(3): FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$(call handoff_netlist,$(1),$(2)) \
		$$(foreach corner,$$(HANDOFF_SPEF_CORNERS),$$(call handoff_spef,$(1),$(2),$$(corner)) $$(call timing_libs,$(1),$(2),$$(corner))) \
		constraints/$(2).$(3).sdc constraints/budgets.tcl $$(wildcard constraints/$(2).ports.tcl) /opt/signoff/sdc.tcl \
		scripts/handoff_sdc.tcl $$(wildcard $$(call SIGNOFF_REPORT_$(1),$(2)))

$(HANDOFF_WORK)/$(1)/$(2).$(3).sdc: $(HANDOFF_WORK)/$(1)/stamps/$(2).$(3)
	@mkdir -p $(HANDOFF_WORK)/$(1)/logs
	LEVEL=$(2) MODE=$(3) NETLIST=$$(call handoff_netlist,$(1),$(2)) SDC=constraints/$(2).$(3).sdc \
		$$(foreach corner,$$(HANDOFF_SPEF_CORNERS),SPEF_$$(corner)=$$(call handoff_spef,$(1),$(2),$$(corner)) \
			LIBS_$$(corner)="$$(strip $$(call timing_libs,$(1),$(2),$$(corner)))") \
		OUTPUT=$$@ REPORT=$(HANDOFF_WORK)/$(1)/$(2).$(3).timing.txt SIGNOFF_REPORT=$$(call SIGNOFF_REPORT_$(1),$(2)) \
		$$(STA) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/logs/$(2).$(3).log 2>&1 || \
		{ rm -f $$@; tail -20 $(HANDOFF_WORK)/$(1)/logs/$(2).$(3).log; exit 1; }
	@grep '^HANDOFF' $(HANDOFF_WORK)/$(1)/logs/$(2).$(3).log
endef

$(foreach set,$(HANDOFF_SETS),$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	$(eval $(call HANDOFF_SDC_RULE,$(set),$(level),$(mode))))))

# HAND-OFF FOLDER OF ONE SET
# Every input must exist before any work starts, and the folder is
# replaced only once every file is in place. It holds each level's files,
# the pin plan, the stand-alone SDCs' slack beside sign-off's, where each
# file came from and the files' checksums.
define HANDOFF_SET
.PHONY: handoff-$(1) gather-$(1)

handoff-$(1):
	@missing=0; \
	for file in $$(call handoff_inputs,$(1)); do \
		if [ ! -s $$$$file ]; then echo "handoff $(1): missing $$$$file"; missing=1; fi; \
	done; \
	test $$$$missing -eq 0 || { echo "handoff $(1): nothing gathered"; exit 1; }
	@$$(MAKE) --no-print-directory gather-$(1)

gather-$(1): pin-plan-$(1) $(call top_view_files,$(1)) \
		$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(level).$(mode).sdc))
	@rm -rf $(HANDOFF)/$(1).partial
	@for entry in $$(call handoff_entries,$(1)); do \
		IFS=: read level source name <<< "$$$$entry"; \
		mkdir -p $(HANDOFF)/$(1).partial/$$$$level; \
		cp $$$$source $(HANDOFF)/$(1).partial/$$$$level/$$$$name || exit 1; \
		echo "$$$$level/$$$$name $$$$source" >> $(HANDOFF)/$(1).partial/sources.txt; \
	done
	@cp $(PIN_PLAN) $(HANDOFF)/$(1).partial/pin_plan.rst
	@cat $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(1)/$(level).$(mode).timing.txt)) \
		| awk 'NR == 1 || $$$$1 != "level"' > $(HANDOFF)/$(1).partial/timing.txt
	@cd $(HANDOFF)/$(1).partial && sha256sum $(foreach level,$(LEVELS),$(level)/*) pin_plan.rst timing.txt > SHA256SUMS
	@rm -rf $(HANDOFF)/$(1)
	@mv $(HANDOFF)/$(1).partial $(HANDOFF)/$(1)
	@echo "handoff $(1): $(HANDOFF)/$(1)"
	@cat $(HANDOFF)/$(1)/timing.txt
endef

$(foreach set,$(HANDOFF_SETS),$(eval $(call HANDOFF_SET,$(set))))

# The ECO sets fail, naming what is missing, until the ECOs' files exist.
handoff:
	@$(MAKE) --no-print-directory handoff-frozen
	@$(MAKE) --no-print-directory handoff-eco
	@$(MAKE) --no-print-directory handoff-eco2
