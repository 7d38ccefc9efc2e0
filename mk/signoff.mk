# FLAT TIMING
# Both levels' final netlists and parasitics, every mode at the slow and
# fast corners; it fails on any negative slack.
.PHONY: flat-timing

flat-timing:
	@mkdir -p build/ganges_me/logs
	$(ENV_ganges_me) $(PNR) flow/ganges_me/flat_timing.tcl 2>&1 | tee build/ganges_me/logs/flat_timing.log; \
		test $${PIPESTATUS[0]} -eq 0

# FULL SIGN-OFF
# Every level is rebuilt to GDS in its own make, since the top takes the
# partition's final views, then sign-off runs on the partition first, whose
# verdict the top's levels check reads, and last the project's own checks.
.PHONY: signoff signoff-levels own-checks

signoff:
	$(MAKE) gds-me_search
	$(MAKE) views
	$(MAKE) gds-ganges_me
	$(MAKE) signoff-levels
	$(MAKE) own-checks

signoff-levels:
	$(SIGNOFF) run signoff/me_search.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/ganges_me.toml -j $(SIGNOFF_JOBS)

own-checks: flat-timing equivalence fourstate scanflush check-floorplan
