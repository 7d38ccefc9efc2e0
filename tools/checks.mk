# OWN CHECKS
# The four-state run uses poppy, the equivalence run gatesyn ref and
# eqcheck, the scan flush laypnr write_verilog and poppy.
.PHONY: fourstate equivalence scanflush

fourstate:
	tools/fourstate/run.sh

equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

equivalence-%: FORCE
	EQCHECK_THREADS=$(THREADS) tools/eqcheck/run.sh $*

scanflush: $(foreach level,$(LEVELS),scanflush-$(level))

scanflush-%: FORCE
	tools/scanflush/run.sh $*
