# POWER ESTIMATE
# Activity of the testbench's workload run on the RTL, as SAIF for each
# level, and the flow's power report on one stage of that level at the
# typical corner. The SAIF is redone only when the RTL, the testbench or
# its cases change. A stage with the flow's typical extraction
# (STAGE.typ.spef) is reported on it.
.PHONY: power-me_search power-ganges_me

STAGE ?= 3_place
POWER_WINDOW ?= steady
POWER_THREADS ?= 4
POWER_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tests/cases/*/*)) design.json designs/me_search.json \
	scripts/workload_saif.sh

SAIF_SCOPE_me_search = ganges_me_tb/dut/u_search0
SAIF_SCOPE_ganges_me = ganges_me_tb/dut

define LEVEL_POWER
build/power/stamps/$(1): FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$(POWER_SOURCES) --value '$$(POWER_WINDOW)'

build/power/$(1).$$(POWER_WINDOW).saif: build/power/stamps/$(1)
	RTL= LEVEL=$(1) WINDOW=$$(POWER_WINDOW) BUILD=build/power THREADS=$$(POWER_THREADS) scripts/workload_saif.sh

power-$(1): build/power/$(1).$$(POWER_WINDOW).saif
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) THREADS=$$(POWER_THREADS) STAGE=$$(STAGE) SAIF=$$< SAIF_SCOPE=$$(SAIF_SCOPE_$(1)) \
		SPEF=$$(wildcard build/$(1)/$$(STAGE).typ.spef) $$(PNR) flow/power.tcl 2>&1 \
		| tee build/$(1)/logs/power_$$(STAGE).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_POWER,$(level))))
