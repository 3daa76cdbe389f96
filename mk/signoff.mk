# ==========================================================================
# SIGN-OFF OF THE WHOLE DESIGN
# ==========================================================================
# make signoff rebuilds both levels to their sealed and filled GDS, runs a
# whole sign-off at each level (the lock compared), runs every project
# check on the final netlists and databases, and ends with one line per
# level and per check in build/signoff/summary.txt. It fails unless every
# line says PASS. The partition is built first, since the chip reads its
# views. Its run then goes alongside the chip's flow, and the chip's run
# waits for it, because the chip's levels and lvs checks read
# the partition's report. SIGNOFF_RECORD=1 adds --record.

SIGNOFF_SUMMARY := build/signoff/summary.txt
SIGNOFF_FLAGS := $(if $(filter 1,$(SIGNOFF_RECORD)),--record)
SIGNOFF_CHECK_JOBS ?= 8
SIGNOFF_CHECKS = $(CHECKS) $(EXTRA_CHECKS)

.PHONY: signoff signoff-levels signoff-checks

# WHOLE RUN OF ONE LEVEL
# The verdict file holds the run's last line. A run that ends without a
# verdict line records the exit code instead.
# signoff_level LEVEL
define signoff_level
build/signoff/$(1).verdict: FORCE
	mkdir -p build/signoff/logs
	rm -f $$@
	$$(SIGNOFF) signoff/$(1).toml -j $$(SIGNOFF_THREADS) $$(SIGNOFF_FLAGS) --out build/signoff/$(1) \
	    > build/signoff/logs/$(1).log 2>&1; status=$$$$?; \
	verdict=$$$$(tail -1 build/signoff/logs/$(1).log | grep -o 'SIGNOFF [A-Z]*'); \
	echo "$(1) $$$${verdict:-no verdict, exit $$$$status}" > $$@
	cat $$@
endef

$(eval $(call signoff_level,rx_core))
$(eval $(call signoff_level,sindhu_tdoa))

build/signoff/rx_core.verdict: build/rx_core/12_gds.done build/rx_core/12_views.done
build/signoff/sindhu_tdoa.verdict: build/sindhu_tdoa/12_gds.done build/signoff/rx_core.verdict

signoff-levels: build/signoff/rx_core.verdict build/signoff/sindhu_tdoa.verdict

# PROJECT CHECKS
# Each check's line gives its last line of output, or for a check that
# fails, its CHECK ... FAIL line with the reason (r44: a time-out had shown
# as the last phase's run time).
# Each check runs on its own, so that one failure leaves the rest to run,
# and up to SIGNOFF_CHECK_PARALLEL of them run side by side. Verdicts, logs
# and the summary go to CHECK_OUT, with the checks' own files.
SIGNOFF_CHECK_PARALLEL ?= 3

# signoff_check NAME
define signoff_check
$(CHECK_OUT)/logs/$(1).verdict: FORCE
	mkdir -p $(CHECK_OUT)/logs
	if $$(MAKE) --no-print-directory check-$(1) CHECK_JOBS=$(SIGNOFF_CHECK_JOBS) \
	        > $(CHECK_OUT)/logs/$(1).log 2>&1; then \
	    verdict=PASS; \
	else \
	    verdict=FAIL; \
	fi; \
	reason=$$$$(grep -v -e '^make' -e '^CHECK ' $(CHECK_OUT)/logs/$(1).log | tail -1 | cut -c1-160); \
	if [ $$$$verdict = FAIL ] && grep -q '^CHECK .* FAIL' $(CHECK_OUT)/logs/$(1).log; then \
	    reason=$$$$(grep '^CHECK .* FAIL' $(CHECK_OUT)/logs/$(1).log | tail -1 | sed 's/^CHECK [a-z-]* FAIL: *//' | cut -c1-160); \
	fi; \
	echo "check-$(1) $$$$verdict: $$$$reason" > $$@
	cat $$@
endef

$(foreach check,$(SIGNOFF_CHECKS),$(eval $(call signoff_check,$(check))))

signoff-checks:
	rm -f $(CHECK_OUT)/summary.txt
	$(MAKE) -j$(SIGNOFF_CHECK_PARALLEL) $(foreach check,$(SIGNOFF_CHECKS),$(CHECK_OUT)/logs/$(check).verdict)
	cat $(foreach check,$(SIGNOFF_CHECKS),$(CHECK_OUT)/logs/$(check).verdict) > $(CHECK_OUT)/summary.txt

# SUMMARY
# The summary names the commit and the state of the tree as the run starts,
# before --record rewrites runs/signoff.csv.
signoff:
	rm -f $(SIGNOFF_SUMMARY) build/signoff/*.verdict
	mkdir -p $(dir $(SIGNOFF_SUMMARY))
	echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes') at the start" \
	    > $(SIGNOFF_SUMMARY).head
	$(MAKE) rx_core-final rx_core-abstract
	$(MAKE) -j2 signoff-levels
	$(MAKE) signoff-checks
	cp $(SIGNOFF_SUMMARY).head $(SIGNOFF_SUMMARY)
	cat build/signoff/rx_core.verdict build/signoff/sindhu_tdoa.verdict $(CHECK_OUT)/summary.txt >> $(SIGNOFF_SUMMARY)
	@echo; cat $(SIGNOFF_SUMMARY)
	@! tail -n +2 $(SIGNOFF_SUMMARY) | grep -v -e '^[a-z_]* SIGNOFF PASS$$' -e '^check-[a-z-]* PASS: ' > /dev/null

# The strobe check writes its SDF from a flat timing run of its own, in the
# same folders as the flat timing check, so the two never run together
$(CHECK_OUT)/logs/strobe-latency.verdict: | $(CHECK_OUT)/logs/flat-timing.verdict
