include tools/backend.mk

.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) final-$(level) gds-$(level)) route-picture top-picture eco-picture

# CELL AND MACRO LAYOUTS
# Each level streams with the kit's cells and its own SRAMs; the top also
# takes the partition's GDS and abstract.
CELL_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef
CELL_GDS = $(PLATFORM)/gds/sg13g2_stdcell.gds
LEFS_me_search = $(CELL_LEFS) $(foreach macro,$(MACROS_me_search),$(PLATFORM)/lef/$(macro).lef)
LEFS_ganges_me = $(CELL_LEFS) $(foreach macro,$(MACROS_ganges_me),$(PLATFORM)/lef/$(macro).lef) $(BLOCK_LEFS_ganges_me)
GDS_me_search = $(CELL_GDS) $(foreach macro,$(MACROS_me_search),$(PLATFORM)/gds/$(macro).gds)
GDS_ganges_me = $(CELL_GDS) $(foreach macro,$(MACROS_ganges_me),$(PLATFORM)/gds/$(macro).gds) $(wildcard $(VIEWS)/me_search.gds)

GDS_STEP_me_search = $(KLAYOUT_PYTHON) flow/me_search/gds.py --def build/me_search/6_final.def \
	--lyt $(PLATFORM)/sg13g2.lyt $(addprefix --lef ,$(LEFS_me_search)) $(addprefix --gds ,$(GDS_me_search)) \
	--output build/me_search/6_final.gds
GDS_STEP_ganges_me = $(KLAYOUT) -b -r flow/ganges_me/gds.py -rd def=build/ganges_me/6_final.def \
	-rd out=build/ganges_me/6_final.gds -rd map=$(PLATFORM)/sg13g2.map \
	-rd lefs="$(LEFS_ganges_me)" -rd gds="$(GDS_ganges_me)"

# The top's final stage starts from the repair of its row-count gate
# (mk/repair.mk) on the routed database.
FINAL_START_me_search = 5_route
FINAL_START_ganges_me = 5_repair

# BACK-END STAGES OF ONE LEVEL
# Clock tree, routing and finish, each redone when the content of its
# inputs changes; the GDS follows the final DEF.
define BACKEND_STAGES
cts-$(1): build/$(1)/4_cts.odb
route-$(1): build/$(1)/5_route.odb
final-$(1): build/$(1)/6_final.odb
gds-$(1): build/$(1)/6_final.gds

build/$(1)/stamps/cts: build/$(1)/3_place.odb FORCE
	@$$(PYTHON) scripts/stamp.py $$@ build/$(1)/3_place.odb $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) \
		flow/common.tcl flow/spares.tcl $$(wildcard flow/$(1)/4_*.tcl flow/$(1)/4_*.py flow/$(1)/backend.tcl flow/$(1)/stage.tcl flow/$(1)/flow.sdc flow/$(1)/scan.tcl) \
		--value '$$(ENV_$(1))'

build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) THREADS=$$(STAGE_THREADS) $$(PNR) flow/$(1)/4_cts.tcl 2>&1 | tee build/$(1)/logs/4_cts.log; \
		test $$$${PIPESTATUS[0]} -eq 0

build/$(1)/stamps/route: build/$(1)/4_cts.odb FORCE
	@$$(PYTHON) scripts/stamp.py $$@ build/$(1)/4_cts.odb $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) \
		flow/common.tcl flow/spares.tcl $$(filter-out %/5_repair.tcl,$$(wildcard flow/$(1)/5_*.tcl flow/$(1)/5_*.py)) \
		$$(wildcard flow/$(1)/backend.tcl flow/$(1)/stage.tcl flow/$(1)/flow.sdc flow/$(1)/scan.tcl) \
		--value '$$(ENV_$(1))'

build/$(1)/5_route.odb: build/$(1)/stamps/route
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) THREADS=$$(ROUTE_THREADS) $$(PNR) flow/$(1)/5_route.tcl 2>&1 | tee build/$(1)/logs/5_route.log; \
		test $$$${PIPESTATUS[0]} -eq 0

build/$(1)/stamps/final: build/$(1)/$(FINAL_START_$(1)).odb FORCE
	@$$(PYTHON) scripts/stamp.py $$@ build/$(1)/$(FINAL_START_$(1)).odb $$(SDC_$(1)) $$(BLOCK_LIBS_$(1)) \
		flow/common.tcl flow/gate.tcl flow/spares.tcl $$(filter-out %/6_views.tcl,$$(wildcard flow/$(1)/6_*.tcl flow/$(1)/6_*.py)) \
		$$(wildcard flow/$(1)/backend.tcl flow/$(1)/stage.tcl flow/$(1)/flow.sdc flow/$(1)/scan.tcl) \
		--value '$$(ENV_$(1))'

build/$(1)/6_final.odb: build/$(1)/stamps/final
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) THREADS=$$(STAGE_THREADS) $$(PNR) flow/$(1)/6_final.tcl 2>&1 | tee build/$(1)/logs/6_final.log; \
		test $$$${PIPESTATUS[0]} -eq 0

build/$(1)/6_final.def: build/$(1)/6_final.odb

build/$(1)/stamps/gds: build/$(1)/6_final.odb FORCE
	@$$(PYTHON) scripts/stamp.py $$@ build/$(1)/6_final.def $$(LEFS_$(1)) $$(GDS_$(1)) \
		$$(wildcard flow/$(1)/gds.py) --value '$$(GDS_STEP_$(1))'

build/$(1)/6_final.gds: build/$(1)/stamps/gds
	@mkdir -p build/$(1)/logs
	$$(GDS_STEP_$(1)) 2>&1 | tee build/$(1)/logs/6_gds.log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach level,$(LEVELS),$(eval $(call BACKEND_STAGES,$(level))))

# PARTITION VIEWS FROM THE FINAL DATABASE
# Once the partition is finished, the views rule of the Makefile writes its
# views from the final database with the final script, one corner a
# session, and the GDS joins them for the top.
ifneq ($(wildcard build/me_search/6_final.odb),)
VIEW_STAGE = 6_final
VIEW_SCRIPT = flow/me_search/6_views.tcl
build/me_search/stamps/views: build/me_search/6_final.gds
endif

# PICTURE OF THE ROUTED PARTITION
route-picture: runs/img/me_search_route.png

runs/img/me_search_route.png: build/me_search/6_final.def flow/me_search/picture.tcl
	@mkdir -p runs/img build/me_search/logs
	DEF=build/me_search/6_final.def IMAGE=build/me_search/6_final.png $(PICTURE) flow/me_search/picture.tcl \
		> build/me_search/logs/route_picture.log 2>&1
	magick build/me_search/6_final.png -colors 32 PNG8:$@

# PICTURE OF THE ROUTED TOP
top-picture: runs/img/ganges_me_route.png

runs/img/ganges_me_route.png: build/ganges_me/6_final.def flow/ganges_me/picture.tcl
	@mkdir -p runs/img build/ganges_me/logs
	DEF=build/ganges_me/6_final.def IMAGE=build/ganges_me/6_final.png $(PICTURE) flow/ganges_me/picture.tcl \
		> build/ganges_me/logs/route_picture.log 2>&1
	magick build/ganges_me/6_final.png -colors 32 PNG8:$@

# PICTURE OF THE ECO PARTITION
# The cells that the ECO added are circled on the routed partition.
eco-picture: runs/img/me_search_eco.png

runs/img/me_search_eco.png: build/eco/me_search/6_final.def build/eco/me_search/reports/6_final.eco.txt \
		flow/me_search_eco/picture.tcl scripts/mark_cells.py
	@mkdir -p runs/img build/eco/me_search/logs
	WIDTH=600 DEF=build/eco/me_search/6_final.def IMAGE=build/eco/me_search/6_final.png $(PICTURE) \
		flow/me_search_eco/picture.tcl > build/eco/me_search/logs/picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py build/eco/me_search/6_final.def build/eco/me_search/reports/6_final.eco.txt \
		build/eco/me_search/6_final.png $@
