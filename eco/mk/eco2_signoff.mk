# ==========================================================================
# SIGN-OFF OF RELEASE 1.2
# ==========================================================================
# make eco2-signoff judges release 1.2's partition and chip, which make eco2
# writes into build/rx_core_eco2 and build/sindhu_tdoa_eco2. It runs a whole
# sign-off of each level on the kit's Liberty revision 0.1.4, the timing
# group of each on the flow platform's revision 0.1.3, and every project
# check with check-port-slack on 1.2's files, timed on 0.1.4. It ends with
# one line per run and check in build/signoff/eco2_summary.txt and fails
# unless every line says PASS. Neither run is recorded.
ECO2_SIGNOFF_RX := build/signoff/rx_core_eco2
ECO2_SIGNOFF := build/signoff/sindhu_tdoa_eco2
ECO2_CHECK_OUT := build/checks/sindhu_tdoa_eco2
ECO2_SUMMARY := build/signoff/eco2_summary.txt
ECO2_LIB013 := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
ECO2_LIB014 := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

.PHONY: eco2-signoff eco2-signoff-runs eco2-signoff-timing013 eco2-signoff-checks eco2-signoff-summary

# PARTITION VIEWS ON 0.1.3
# The chip's timing group on 0.1.3 reads the repaired partition through
# views written on 0.1.3
ECO2_RX_013 := $(ECO2_RX)/lib013
$(ECO2_RX_013)/views.stamp: FORCE $(ECO2_RX)/final.odb
	@flow/stamp.sh $@ eco/views.tcl eco/lib014.tcl flow/views.tcl $(FLOW_COMMON) flow/rx_core/config.mk \
	    constraints/rx_core/func.sdc $(ECO2_RX)/final.odb -- "$(TOOLS)"

$(ECO2_RX_013)/views.done: $(ECO2_RX_013)/views.stamp
	rm -rf $(ECO2_RX_013)/views $(ECO2_RX_013)/parasitics $(ECO2_RX_013)/final.odb
	ln -s $(abspath $(ECO2_RX))/final.odb $(ECO2_RX_013)/final.odb
	$(foreach corner,slow typ fast,$(call eco2_run,rx_core) STDCELL_LIB=$(ECO2_LIB013) STDCELL_REVISION=0.1.3 \
	    ECO_BUILD=$(ECO2_RX_013) CORNER=$(corner) $(OPENROAD) eco/views.tcl > $(ECO2_RX)/logs/views013_$(corner).log 2>&1 &&) true
	cp $< $@

# WHOLE RUNS ON 0.1.4
# The verdict file holds the run's last line, or the exit code of a run
# that ends without a verdict line
# eco2_whole NAME CONFIG OUT
define eco2_whole
	mkdir -p build/signoff/logs
	rm -f $(3).verdict
	$(SIGNOFF) $(2) -j $(SIGNOFF_THREADS) --out $(3) > build/signoff/logs/$(1).log 2>&1; status=$$?; \
	verdict=$$(tail -1 build/signoff/logs/$(1).log | grep -o 'SIGNOFF [A-Z]*'); \
	echo "$(1) $${verdict:-no verdict, exit $$status}" > $(3).verdict
	cat $(3).verdict
endef

# TIMING GROUP ON 0.1.3
# A run of one group ends SIGNOFF PARTIAL at best, so its line says PASS
# when every check of the group passed and at least one ran
# eco2_timing NAME CONFIG OUT ARGUMENTS
define eco2_timing
	mkdir -p build/signoff/logs
	rm -f $(3).verdict
	$(SIGNOFF) $(2) --only timing -j $(SIGNOFF_THREADS) -D stdcell=$(ECO2_LIB013) $(4) --out $(3) \
	    > build/signoff/logs/$(1)_lib013.log 2>&1; \
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
	    failed = [name for name, check in checks.items() if check.get("status") != "pass"]; \
	    print(f"{sys.argv[2]} timing on 0.1.3 " + (f"FAIL: {failed}" if failed or not checks else f"PASS: {len(checks)} checks"))' \
	    $(3)/report.json $(1) > $(3).verdict 2>&1 || echo "$(1) timing on 0.1.3 FAIL: no report" > $(3).verdict
	cat $(3).verdict
endef

eco2-signoff-runs:
	$(call eco2_whole,rx_core_eco2,signoff/rx_core_eco2.toml,$(ECO2_SIGNOFF_RX))
	$(call eco2_whole,sindhu_tdoa_eco2,signoff/sindhu_tdoa_eco2.toml,$(ECO2_SIGNOFF))

eco2-signoff-timing013: $(ECO2_RX_013)/views.done
	$(call eco2_timing,rx_core_eco2,signoff/rx_core_eco2.toml,$(ECO2_SIGNOFF_RX)_lib013)
	$(call eco2_timing,sindhu_tdoa_eco2,signoff/sindhu_tdoa_eco2.toml,$(ECO2_SIGNOFF)_lib013,-D views=$(ECO2_RX_013)/views)

# PROJECT CHECKS
# make signoff's check rules, pointed at 1.2's folders, with netlists timed
# on 0.1.4
eco2-signoff-checks:
	$(MAKE) signoff-checks CHECK_CHIP=$(ECO2) CHECK_CHIP_SIGNOFF=$(ECO2_SIGNOFF) CHECK_OUT=$(ECO2_CHECK_OUT) \
	    CHECK_PARTITION=$(ECO2_RX) CHECK_PARTITION_SIGNOFF=$(ECO2_SIGNOFF_RX) CHECK_STDCELL_LIB=$(ECO2_LIB014) \
	    SIGNOFF_CHECKS="$(SIGNOFF_CHECKS) port-slack"

# SUMMARY
eco2-signoff-summary:
	cp $(ECO2_SUMMARY).head $(ECO2_SUMMARY)
	cat $(ECO2_SIGNOFF_RX).verdict $(ECO2_SIGNOFF).verdict $(ECO2_SIGNOFF_RX)_lib013.verdict $(ECO2_SIGNOFF)_lib013.verdict \
	    $(ECO2_CHECK_OUT)/summary.txt >> $(ECO2_SUMMARY)
	@echo; cat $(ECO2_SUMMARY)
	@! tail -n +2 $(ECO2_SUMMARY) | grep -v -e '^[a-z0-9_]* SIGNOFF PASS$$' -e '^[a-z0-9_]* timing on 0.1.3 PASS: ' \
	    -e '^check-[a-z-]* PASS: ' > /dev/null

eco2-signoff: eco2
	rm -f $(ECO2_SUMMARY) $(ECO2_SIGNOFF_RX).verdict $(ECO2_SIGNOFF).verdict $(ECO2_SIGNOFF_RX)_lib013.verdict \
	    $(ECO2_SIGNOFF)_lib013.verdict $(ECO2_CHECK_OUT)/summary.txt
	mkdir -p $(dir $(ECO2_SUMMARY))
	echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes') at the start" \
	    > $(ECO2_SUMMARY).head
	$(MAKE) eco2-signoff-runs
	$(MAKE) eco2-signoff-timing013
	$(MAKE) eco2-signoff-checks
	$(MAKE) eco2-signoff-summary

# HAND-OFF
# make handoff with release 1.2's folders: the partition's views are those
# written on 0.1.4
ECO2_HANDOFF_VARIABLES := HANDOFF=build/handoff_eco2 HANDOFF_CHIP=$(ECO2) HANDOFF_CHIP_SIGNOFF=$(ECO2_SIGNOFF) \
    HANDOFF_PARTITION=$(ECO2_RX) HANDOFF_PARTITION_SIGNOFF=$(ECO2_SIGNOFF_RX)
.PHONY: eco2-handoff
eco2-handoff:
	$(MAKE) handoff $(ECO2_HANDOFF_VARIABLES)
	$(MAKE) handoff-fails $(ECO2_HANDOFF_VARIABLES)
