# POWER ESTIMATE
# Activity of one testbench run on the RTL, as SAIF for each level, and the
# flow's power report on one stage of that level at the typical corner.
# POWER_RUN names the run, the workload by default. The SAIF is redone only
# when the RTL, the testbench or its cases change. A stage with the flow's
# typical extraction (STAGE.typ.spef) is reported on it.
.PHONY: power-me_search power-ganges_me

STAGE ?= 3_place
POWER_RUN ?= workload
POWER_WINDOW ?= steady
POWER_THREADS ?= 4
POWER_SOURCES = $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tests/cases/*/*)) design.json designs/me_search.json \
	scripts/workload_saif.sh

# Runs whose case make writes into the build folder
POWER_CASE_field_1080i = build/cases/field_1080i/expect.hex
POWER_CASE = $(POWER_CASE_$(POWER_RUN))
POWER_PLUSARGS = $(if $(POWER_CASE),+cases=build/cases)

# The generator's settings and the checksum of every file that it writes
# are kept in tests/cases. A written case that differs from them, or holds
# another file, fails the rule and loses its expect.hex, so that the next
# run writes it again.
FIELD_1080I = tests/cases/field_1080i

build/cases/field_1080i/expect.hex: model/gen_field_1080i.py model/gen_cases.py model/ganges_model.py model/pictures.py \
		$(FIELD_1080I)/settings.json $(FIELD_1080I)/SHA256SUMS
	rm -rf build/cases/field_1080i
	cd model && $(PYTHON) gen_field_1080i.py --settings ../$(FIELD_1080I)/settings.json
	cd build/cases/field_1080i && \
		sha256sum --check --strict $(CURDIR)/$(FIELD_1080I)/SHA256SUMS && \
		test "$$(ls | sort)" = "$$(awk '{ print $$2 }' $(CURDIR)/$(FIELD_1080I)/SHA256SUMS | sort)" || \
		{ echo "field_1080i: the written case differs from $(FIELD_1080I)/SHA256SUMS"; rm -f expect.hex; exit 1; }

SAIF_SCOPE_me_search = ganges_me_tb/dut/u_search0
SAIF_SCOPE_ganges_me = ganges_me_tb/dut

define LEVEL_POWER
build/power/stamps/$(1).$$(POWER_RUN): FORCE
	@$$(PYTHON) scripts/stamp.py $$@ $$(POWER_SOURCES) $$(POWER_CASE) --value '$$(POWER_WINDOW)'

build/power/$(1).$$(POWER_RUN).$$(POWER_WINDOW).saif: build/power/stamps/$(1).$$(POWER_RUN) $$(POWER_CASE)
	RTL= LEVEL=$(1) RUN=$$(POWER_RUN) PLUSARGS='$$(POWER_PLUSARGS)' WINDOW=$$(POWER_WINDOW) BUILD=build/power \
		THREADS=$$(POWER_THREADS) scripts/workload_saif.sh

power-$(1): build/power/$(1).$$(POWER_RUN).$$(POWER_WINDOW).saif
	@mkdir -p build/$(1)/reports build/$(1)/logs
	$$(ENV_$(1)) THREADS=$$(POWER_THREADS) STAGE=$$(STAGE) SAIF=$$< SAIF_SCOPE=$$(SAIF_SCOPE_$(1)) \
		POWER_REPORT=build/$(1)/reports/power_$$(STAGE).$$(POWER_RUN).txt \
		SPEF=$$(wildcard build/$(1)/$$(STAGE).typ.spef) $$(PNR) flow/power.tcl 2>&1 \
		| tee build/$(1)/logs/power_$$(STAGE).$$(POWER_RUN).log; test $$$${PIPESTATUS[0]} -eq 0
endef

$(foreach level,$(LEVELS),$(eval $(call LEVEL_POWER,$(level))))
