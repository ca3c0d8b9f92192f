# ============================================================================
# signoff.mk
# Every level from its sources to GDS, then sign-off
# ============================================================================

# Included by the root Makefile. Each level's verdict and the project's own
# checks are all run, and the target fails at the end if any of them failed.
SIGNOFF_OUT  := $(CURDIR)/build/signoff
SIGNOFF_JOBS ?= 8
# --record on the run of record renews runs/signoff.csv ('signoff help project')
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := $(addprefix $(SIGNOFF_OUT)/status_,pair.txt top.txt checks.txt)

.PHONY: signoff signoff-pair signoff-top signoff-checks

# make -j2 signoff signs the partition off while the top is built. Each
# part writes its own status file, and the target fails at the end if any
# line says fail or a part wrote nothing.
signoff: signoff-pair signoff-top signoff-checks
	@cat $(SIGNOFF_LOGS)
	@for log in $(SIGNOFF_LOGS); do test -s $$log || { echo "signoff: no $$log"; exit 1; }; done
	@! grep -q "fail" $(SIGNOFF_LOGS)

# The scan shift runs on the partition as built: a second call of the
# flow's finish merges its GDS again, with a new date inside, which the
# top's sign-off then finds judged by no run of the partition (run C3).
signoff-pair: pair-views
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/status_pair.txt
	signoff run signoff/ttb_pair.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ttb_pair \
	    && echo "ttb_pair signoff pass" >> $(SIGNOFF_OUT)/status_pair.txt \
	    || echo "ttb_pair signoff fail" >> $(SIGNOFF_OUT)/status_pair.txt
	$(MAKE) --no-print-directory scan-shift \
	    && echo "scan-check pass" >> $(SIGNOFF_OUT)/status_pair.txt \
	    || echo "scan-check fail" >> $(SIGNOFF_OUT)/status_pair.txt

# The top reads the partition's routed views, and signs off after its
# post-route ECO.
signoff-top: pair-views
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_OUT)/status_top.txt
	$(MAKE) --no-print-directory top-eco \
	    && signoff run signoff/ttb_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/ttb_top \
	    && echo "ttb_top signoff pass" >> $(SIGNOFF_OUT)/status_top.txt \
	    || echo "ttb_top signoff fail" >> $(SIGNOFF_OUT)/status_top.txt

signoff-checks: signoff-pair signoff-top
	rm -f $(SIGNOFF_OUT)/status_checks.txt
	for check in flat-timing view-agreement gray-bus targets top-scan-check top-lvs four-state model-check gate-clock; do \
	    $(MAKE) --no-print-directory $$check \
	        && echo "$$check pass" >> $(SIGNOFF_OUT)/status_checks.txt \
	        || echo "$$check fail" >> $(SIGNOFF_OUT)/status_checks.txt; \
	done
