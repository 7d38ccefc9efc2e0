.PHONY: repair-synth repair-patch repair-route

# REPAIR OF THE TOP'S ROW-COUNT GATE
# The top's routed database is laid out from the RTL before the gate's
# repair, which eco/gate_before_repair.patch gives back to a copy of the
# gate's file, so that make rebuilds release 1.4's routed top. The current
# RTL is synthesized as the top is, the changed cones of the fetch unit's
# registers are taken into the routed database's netlist, and the stage
# 5_repair places and routes them without moving a cell of the start. Each
# step is redone when the content of its inputs changes.
REPAIR = build/repair/ganges_me
BASE_GATE = build/repair/base/rtl/top/me_fetch.sv
REPAIR_REGISTERS = u_fetch.*
REPAIR_LIBERTY = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

ENV_repair_synth = LEVEL=ganges_me BUILD=$(REPAIR) SDC=$(SDC_ganges_me) SDC_SCAN_FREE=1 \
	MACROS="$(MACROS_ganges_me)" RESETS="$(RESETS_ganges_me)" BLOCKS="$(BLOCKS_ganges_me)" \
	BLOCK_LIBS="$(BLOCK_LIBS_ganges_me)" RTL="$(RTL_ganges_me)"
ENV_repair = $(ENV_ganges_me) REPAIR=$(REPAIR)

repair-synth: $(REPAIR)/1_synth.v
repair-patch: $(REPAIR)/3_patch.tcl
repair-route: build/ganges_me/5_repair.odb

# RTL OF THE ROUTED BASE
build/repair/base/stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ rtl/top/me_fetch.sv eco/gate_before_repair.patch

$(BASE_GATE): build/repair/base/stamp
	rm -rf build/repair/base/rtl
	mkdir -p $(dir $@)
	cp rtl/top/me_fetch.sv $@
	patch -d build/repair/base -p1 --forward --fuzz=0 --no-backup-if-mismatch < eco/gate_before_repair.patch

build/ganges_me/stamps/synth: $(BASE_GATE)

# SYNTHESIS OF THE CURRENT RTL
$(REPAIR)/stamps/synth: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_ganges_me) $(SDC_ganges_me) $(BLOCK_LIBS_ganges_me) $(SYNTH_SCRIPT) \
		--value '$(ENV_repair_synth)'

$(REPAIR)/1_synth.v: $(REPAIR)/stamps/synth
	@mkdir -p $(REPAIR)/reports $(REPAIR)/logs
	$(ENV_repair_synth) $(SYNTH) 2>&1 | tee $(REPAIR)/logs/1_synth.log; test $${PIPESTATUS[0]} -eq 0

# NETLIST OF THE START
# The routed database with the registers that the current RTL adds, as the
# stage adds them
$(REPAIR)/stamps/start: build/ganges_me/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ganges_me/5_route.odb flow/common.tcl flow/ganges_me/repair_start.tcl \
		flow/ganges_me/repair_registers.tcl --value '$(ENV_repair)'

$(REPAIR)/2_start.v: $(REPAIR)/stamps/start
	@mkdir -p $(REPAIR)/reports $(REPAIR)/logs
	$(ENV_repair) $(PNR) flow/ganges_me/repair_start.tcl > $(REPAIR)/logs/2_start.log 2>&1 || \
		{ tail -20 $(REPAIR)/logs/2_start.log; exit 1; }

# CONES
# The cone work proves its patch against the new netlist before it writes
# the edit script.
$(REPAIR)/stamps/patch: $(REPAIR)/1_synth.v $(REPAIR)/2_start.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(REPAIR)/1_synth.v $(REPAIR)/2_start.v $(REPAIR_LIBERTY) $(LEFS_ganges_me) \
		flow/me_search_eco/cone.py flow/me_search_eco/bdd.py --value '$(REPAIR_REGISTERS)'

$(REPAIR)/3_patch.tcl: $(REPAIR)/stamps/patch
	$(PYTHON) flow/me_search_eco/cone.py --new $(REPAIR)/1_synth.v --start $(REPAIR)/2_start.v \
		--liberty $(REPAIR_LIBERTY) $(addprefix --lef ,$(LEFS_ganges_me)) --registers '$(REPAIR_REGISTERS)' \
		--prefix repair --tcl $@ --report $(REPAIR)/reports/3_patch.txt 2>&1 | tee $(REPAIR)/logs/3_patch.log; \
		test $${PIPESTATUS[0]} -eq 0

# LAYOUT
# A failed step takes the database with it, so that the next make runs the
# stage again.
build/ganges_me/stamps/repair: build/ganges_me/5_route.odb $(REPAIR)/3_patch.tcl FORCE
	@$(PYTHON) scripts/stamp.py $@ build/ganges_me/5_route.odb $(REPAIR)/3_patch.tcl $(SDC_ganges_me) \
		$(BLOCK_LIBS_ganges_me) flow/common.tcl flow/spares.tcl flow/ganges_me/stage.tcl flow/ganges_me/flow.sdc \
		flow/ganges_me/5_repair.tcl flow/ganges_me/repair_registers.tcl flow/me_search_eco/edit.tcl \
		--value '$(ENV_repair)'

build/ganges_me/5_repair.odb: build/ganges_me/stamps/repair
	@mkdir -p build/ganges_me/reports build/ganges_me/logs
	$(ENV_repair) THREADS=$(STAGE_THREADS) $(PNR) flow/ganges_me/5_repair.tcl 2>&1 | \
		tee build/ganges_me/logs/5_repair.log; test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# PICTURE
# The cells that the repair added are circled on the routed top.
.PHONY: repair-picture
repair-picture: runs/img/ganges_me_repair.png

runs/img/ganges_me_repair.png: build/ganges_me/6_final.def build/ganges_me/reports/5_repair.txt \
		flow/ganges_me/picture.tcl scripts/mark_cells.py
	@mkdir -p runs/img build/ganges_me/logs
	DEF=build/ganges_me/6_final.def IMAGE=build/ganges_me/6_final.repair.png $(PICTURE) flow/ganges_me/picture.tcl \
		> build/ganges_me/logs/repair_picture.log 2>&1
	$(PYTHON) scripts/mark_cells.py build/ganges_me/6_final.def build/ganges_me/reports/5_repair.txt \
		build/ganges_me/6_final.repair.png $@

# SIGN-OFF CONFIGURATION
# The top's configuration includes the frozen list that the stage writes,
# so every sign-off run of the top, the front and early checks included,
# waits for it.
build/ganges_me/5_repair.frozen.toml: build/ganges_me/5_repair.odb

front-ganges_me early-ganges_me: build/ganges_me/5_repair.frozen.toml
