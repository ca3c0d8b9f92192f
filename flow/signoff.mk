# ============================================================================
# signoff.mk
# Every level from its sources to GDS, then sign-off
# ============================================================================

# Included by the root Makefile. Each level's verdict and the project's own
# checks are all run, and the target fails at the end if any of them failed.
SIGNOFF_OUT  := $(CURDIR)/build/signoff
SIGNOFF_LOG  := $(SIGNOFF_OUT)/status.txt

.PHONY: signoff signoff-pair signoff-top signoff-checks

signoff: signoff-pair signoff-top signoff-checks
	@cat $(SIGNOFF_LOG)
	@! grep -q "fail" $(SIGNOFF_LOG)

signoff-pair: pair-views
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_LOG)
	signoff run signoff/ttb_pair.toml --out $(SIGNOFF_OUT)/ttb_pair \
	    && echo "ttb_pair signoff pass" >> $(SIGNOFF_LOG) \
	    || echo "ttb_pair signoff fail" >> $(SIGNOFF_LOG)
	$(MAKE) --no-print-directory scan-check \
	    && echo "scan-check pass" >> $(SIGNOFF_LOG) \
	    || echo "scan-check fail" >> $(SIGNOFF_LOG)

# The top reads the partition's routed views, and signs off after its
# post-route ECO.
signoff-top: signoff-pair
	$(MAKE) --no-print-directory top-eco \
	    && signoff run signoff/ttb_top.toml --out $(SIGNOFF_OUT)/ttb_top \
	    && echo "ttb_top signoff pass" >> $(SIGNOFF_LOG) \
	    || echo "ttb_top signoff fail" >> $(SIGNOFF_LOG)

signoff-checks: signoff-top
	for check in flat-timing gray-bus targets; do \
	    $(MAKE) --no-print-directory $$check \
	        && echo "$$check pass" >> $(SIGNOFF_LOG) \
	        || echo "$$check fail" >> $(SIGNOFF_LOG); \
	done
