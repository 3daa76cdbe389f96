# ==========================================================================
# HAND-OFF
# ==========================================================================
# Built from the final databases and the outputs of the last whole sign-off
# runs. None of them is a prerequisite, because make would then redo the
# flow to renew them. A missing file stops the target instead.
# HANDOFF_PARTITION, HANDOFF_CHIP and their _SIGNOFF twins name another
# build and sign-off run of a level, such as an ECO's, HANDOFF_VIEWS the
# partition's abstract and timing models, and HANDOFF another folder for
# the output.
HANDOFF ?= build/handoff
HANDOFF_WORK := $(HANDOFF).partial
HANDOFF_LOGS := $(HANDOFF)_logs
HANDOFF_PARTITION ?= build/rx_core
HANDOFF_PARTITION_SIGNOFF ?= build/signoff/rx_core
HANDOFF_VIEWS ?= $(HANDOFF_PARTITION)/views
HANDOFF_CHIP ?= build/sindhu_tdoa
HANDOFF_CHIP_SIGNOFF ?= build/signoff/sindhu_tdoa
HANDOFF_LEVELS := rx_core sindhu_tdoa
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_CHECK_ARGS := --partition $(HANDOFF_PARTITION) --partition-signoff $(HANDOFF_PARTITION_SIGNOFF) \
    --views $(HANDOFF_VIEWS) --chip $(HANDOFF_CHIP) --chip-signoff $(HANDOFF_CHIP_SIGNOFF)

# Build and sign-off folders of a level
handoff_build = $(if $(filter sindhu_tdoa,$(1)),$(HANDOFF_CHIP),$(HANDOFF_PARTITION))
handoff_signoff = $(if $(filter sindhu_tdoa,$(1)),$(HANDOFF_CHIP_SIGNOFF),$(HANDOFF_PARTITION_SIGNOFF))
HANDOFF_VIEW_FILES := $(HANDOFF_VIEWS)/rx_core.lef $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/rx_core_$(corner).lib)

HANDOFF_INPUTS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_build,$(level))/final.odb \
    $(call handoff_build,$(level))/final.gds $(call handoff_signoff,$(level))/report.json \
    $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff,$(level))/parasitics/$(word 2,$(subst :, ,$(corner))).spef)) \
    $(HANDOFF_VIEW_FILES)

.PHONY: handoff
handoff:
	@for file in $(HANDOFF_INPUTS); do \
	    test -s $$file || { echo "handoff: $$file is missing; the hand-off needs the final files and a whole sign-off run of both levels"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(addprefix $(HANDOFF_WORK)/,gds lef lib verilog spef sdc) $(HANDOFF_LOGS)

# COPIES
	cp $(HANDOFF_CHIP)/final.gds $(HANDOFF_WORK)/gds/sindhu_tdoa.gds
	cp $(HANDOFF_VIEWS)/rx_core.lef $(HANDOFF_WORK)/lef/rx_core.lef
	cp $(foreach corner,slow typ fast,$(HANDOFF_VIEWS)/rx_core_$(corner).lib) $(HANDOFF_WORK)/lib/
	$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
	    cp $(call handoff_signoff,$(level))/parasitics/$(word 2,$(subst :, ,$(corner))).spef \
	        $(HANDOFF_WORK)/spef/$(level)_$(word 1,$(subst :, ,$(corner))).spef &&)) true
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
	    cp constraints/$(level)/$(mode).sdc $(HANDOFF_WORK)/sdc/$(level)_$(mode).sdc &&)) true

# NETLISTS AND CHIP ABSTRACT
	$(foreach level,$(HANDOFF_LEVELS), \
	    LEVEL=$(level) DATABASE=$(call handoff_build,$(level))/final.odb OUT=$(HANDOFF_WORK) $(OPENROAD) flow/handoff.tcl \
	        2>&1 | tee $(HANDOFF_LOGS)/$(level).log &&) true

# CHECKS AND MANIFEST
	klayout -zz -rd input=$(HANDOFF_WORK)/gds/sindhu_tdoa.gds -rd lef=$(HANDOFF_WORK)/lef/sindhu_tdoa.lef \
	    -r flow/handoff_gds.py 2>&1 | tee $(HANDOFF_LOGS)/gds.log
	$(PYROAD) flow/handoff.py --out $(HANDOFF_WORK) $(HANDOFF_CHECK_ARGS) 2>&1 | tee $(HANDOFF_LOGS)/check.log
	mv $(HANDOFF_WORK) $(HANDOFF)

# The checks above on a copy of the hand-off with the irq pin cut from the
# chip's abstract and VSS cut from the partition's powered netlist, and the
# GDS check on the partition's layout in place of the chip's. Each must fail.
HANDOFF_BROKEN := $(HANDOFF)_broken

.PHONY: handoff-fails
handoff-fails:
	test -s $(HANDOFF)/MANIFEST || { echo "handoff-fails: run make handoff first"; exit 1; }
	rm -rf $(HANDOFF_BROKEN) && cp -rl $(HANDOFF) $(HANDOFF_BROKEN) && rm $(HANDOFF_BROKEN)/MANIFEST
	sed -i '/^  PIN irq$$/,/^  END irq$$/d' $(HANDOFF_BROKEN)/lef/sindhu_tdoa.lef
	sed -i 's/\.VSS(VSS)/.VSS(VDD)/g' $(HANDOFF_BROKEN)/verilog/rx_core.pg.v
	if $(PYROAD) flow/handoff.py --out $(HANDOFF_BROKEN) $(HANDOFF_CHECK_ARGS) > $(HANDOFF_LOGS)/broken.log 2>&1; then \
	    echo "the hand-off check passed on a broken hand-off"; exit 1; \
	fi
	grep "^FAIL" $(HANDOFF_LOGS)/broken.log
	grep -q "^FAIL .*sindhu_tdoa.lef pins are the ports" $(HANDOFF_LOGS)/broken.log
	grep -q "^FAIL .*rx_core.pg.v connects VSS" $(HANDOFF_LOGS)/broken.log
	if klayout -zz -rd input=$(HANDOFF_PARTITION)/final.gds -rd lef=$(HANDOFF)/lef/sindhu_tdoa.lef \
	        -r flow/handoff_gds.py > $(HANDOFF_LOGS)/broken_gds.log 2>&1; then \
	    echo "the GDS check passed on the partition's layout"; exit 1; \
	fi
	grep "^FAIL" $(HANDOFF_LOGS)/broken_gds.log
	test ! -e $(HANDOFF_BROKEN)/MANIFEST
	rm -rf $(HANDOFF_BROKEN)
	@echo "the hand-off checks failed on every broken input, as they must"

# ==========================================================================
# PAD MAP
# ==========================================================================
# The pads of the routed chip against the pin table of the integration note
# and the pad map note
PAD_MAP_CHECK := $(PYROAD) checks/pad_map.py
PAD_MAP_ODB := $(CHECK_CHIP)/final.odb
PAD_MAP_BROKEN := $(CHECK_OUT)/pad_map

.PHONY: check-pad-map check-pad-map-fails
check-pad-map:
	$(PAD_MAP_CHECK) --odb $(PAD_MAP_ODB) --table doc/integration.rst --pad-map doc/pad_map.rst

# Three broken inputs: scan_in[0] and scan_in[1] swapped in the pin table,
# a pin row that does not parse, and a missing database
check-pad-map-fails:
	mkdir -p $(PAD_MAP_BROKEN)
	sed -e '/^[0-9]/{s/scan_in\[0\]/@@/g; s/scan_in\[1\]/scan_in[0]/g; s/@@/scan_in[1]/g}' \
	    doc/integration.rst > $(PAD_MAP_BROKEN)/swapped.rst
	! cmp -s doc/integration.rst $(PAD_MAP_BROKEN)/swapped.rst
	sed -e 's/^19 /l9 /' doc/integration.rst > $(PAD_MAP_BROKEN)/unparsed.rst
	! cmp -s doc/integration.rst $(PAD_MAP_BROKEN)/unparsed.rst
	$(call expect_failure,$(PAD_MAP_CHECK) --odb $(PAD_MAP_ODB) --table $(PAD_MAP_BROKEN)/swapped.rst,pad-map-swapped)
	grep -q "^FAIL  pin [0-9]*: g_pad_scan_in\[[01]\].u_pad stated" $(CHECK_OUT)/pad-map-swapped-fails.log
	$(call expect_failure,$(PAD_MAP_CHECK) --odb $(PAD_MAP_ODB) --table $(PAD_MAP_BROKEN)/unparsed.rst,pad-map-unparsed)
	grep -q "^FAIL  .*:[0-9]* parses as a pin row" $(CHECK_OUT)/pad-map-unparsed-fails.log
	$(call expect_failure,$(PAD_MAP_CHECK) --odb $(PAD_MAP_BROKEN)/missing.odb,pad-map-missing)
	grep -q "^FAIL  .*missing.odb exists" $(CHECK_OUT)/pad-map-missing-fails.log

# The pad map check runs with the project checks in make signoff
EXTRA_CHECKS += pad-map
