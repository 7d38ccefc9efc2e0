.PHONY: handoff views-ganges_me

HANDOFF = build/handoff
HANDOFF_CORNERS = slow typ fast
TOP_VIEWS = build/ganges_me/views
TOP_VIEW_FILES = $(TOP_VIEWS)/ganges_me.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/ganges_me_$(corner).lib)

# TOP VIEWS
# Written from the final database and its extraction, one corner a session,
# with the partitions' views of the same corner.
views-ganges_me: $(TOP_VIEW_FILES)

build/ganges_me/stamps/views: build/ganges_me/6_final.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ganges_me/6_final.odb build/ganges_me/6_final.spef \
		$(SDC_ganges_me) constraints/budgets.tcl constraints/ganges_me.ports.tcl flow/ganges_me/flow.sdc \
		$(foreach corner,$(HANDOFF_CORNERS),$(VIEWS)/me_search_$(corner).lib) \
		flow/common.tcl flow/ganges_me/stage.tcl flow/ganges_me/6_views.tcl --value '$(ENV_ganges_me)'

$(TOP_VIEW_FILES) &: build/ganges_me/stamps/views
	@mkdir -p $(TOP_VIEWS) build/ganges_me/logs
	for corner in $(HANDOFF_CORNERS); do \
		$(ENV_ganges_me) CORNER=$$corner THREADS=$(STAGE_THREADS) $(PNR) flow/ganges_me/6_views.tcl \
			> build/ganges_me/logs/6_views_$$corner.log 2>&1 || { tail -20 build/ganges_me/logs/6_views_$$corner.log; exit 1; }; \
	done

# HAND-OFF FOLDERS
# Each entry is the source and its name under build/handoff/LEVEL. The
# SDCs keep their own source lines, so the constraint files that they read
# go along under constraints/.
handoff_files = build/$(1)/6_final.gds:$(1).gds \
	$(2)/$(1).lef:$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(2)/$(1)_$(corner).lib:$(1)_$(corner).lib) \
	build/$(1)/6_final.v:$(1).v \
	build/$(1)/6_final.spef:$(1).spef \
	constraints/$(1).func.sdc:$(1).func.sdc \
	constraints/$(1).shift.sdc:$(1).shift.sdc \
	$(foreach file,$(sort $(shell sed -n 's|^source \(constraints/[^ ]*\).*|\1|p' constraints/$(1).func.sdc constraints/$(1).shift.sdc)),$(file):$(file))

HANDOFF_FILES = $(addprefix me_search:,$(call handoff_files,me_search,$(VIEWS))) \
	$(addprefix ganges_me:,$(call handoff_files,ganges_me,$(TOP_VIEWS)))

# The partition's files come from its own final stage and views rule,
# which handoff does not redo. Every file must exist before any is copied.
handoff: $(TOP_VIEW_FILES) build/ganges_me/6_final.gds
	@missing=0; \
	for entry in $(HANDOFF_FILES); do \
		IFS=: read level source name <<< "$$entry"; \
		if [ ! -s $$source ]; then echo "handoff: $$level lacks $$source"; missing=1; fi; \
	done; \
	test $$missing -eq 0
	rm -rf $(HANDOFF)
	@for entry in $(HANDOFF_FILES); do \
		IFS=: read level source name <<< "$$entry"; \
		mkdir -p $(HANDOFF)/$$level/$$(dirname $$name); \
		cp $$source $(HANDOFF)/$$level/$$name || exit 1; \
	done
	@for level in $(LEVELS); do echo "$$level:"; (cd $(HANDOFF)/$$level && ls -R); done
