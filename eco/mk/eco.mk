# ==========================================================================
# RELEASE 1.1 ECO
# ==========================================================================
# The ECO runs on a copy of the 1.0 chip's final database and writes its
# own database, netlist, parasitics and sealed, filled GDS. Each of its
# stages is stamped on the content of its inputs, as the flow's are, with
# the released database and GDS among them.
ECO := build/sindhu_tdoa_eco1
ECO_THREADS ?= 8
ECO_PORTS := irq,strobe_pd,strobe_sfd
ECO_SETTINGS := PORTS=$(ECO_PORTS) LONG_BRANCH_UM=300 LONG_BUFFER=sg13g2_buf_2 SHORT_BUFFER=sg13g2_buf_1 GAP_REACH_UM=20 SCAN_NET_SPACING_UM=1.0
ECO_RUN = mkdir -p $(ECO)/logs && LEVEL=sindhu_tdoa CONFIG=flow/sindhu_tdoa/config.mk ECO_BUILD=$(ECO) $(1) \
    $(OPENROAD) $(2) 2>&1 | tee $(ECO)/logs/$(3).log

# EDIT AND ROUTE
$(ECO)/edit.stamp: FORCE $(CHIP)/12_gds.done
	@flow/stamp.sh $@ eco/scan_branches.tcl $(FLOW_COMMON) flow/sindhu_tdoa/config.mk $(CHIP)/final.odb \
	    -- "$(TOOLS)" "$(ECO_SETTINGS)" "$(ECO_THREADS)"

$(ECO)/final.odb: $(ECO)/edit.stamp
	mkdir -p $(ECO)/reports
	cp $(CHIP)/final.odb $(ECO)/start.odb
	$(call ECO_RUN,THREADS=$(ECO_THREADS) $(ECO_SETTINGS),eco/scan_branches.tcl,1_edit)

# SCAN CHAIN REPORT
# The ECO adds no scan stage and changes no chain's order, so its chains
# are 1.0's and their report is carried over. The scan shift check then
# shifts them through the new buffers.
$(ECO)/reports/scan_chains.txt: $(CHIP)/12_gds.done
	mkdir -p $(@D)
	cp $(CHIP)/reports/scan_chains.txt $@

# PARASITICS AND PATHS
# Each database is extracted in a session of its own, before and after
# the edit, and its board output and scan hop paths are reported
$(ECO)/timing.stamp: FORCE $(ECO)/final.odb
	@flow/stamp.sh $@ eco/extract.tcl eco/paths.tcl $(FLOW_COMMON) flow/sindhu_tdoa/config.mk \
	    constraints/sindhu_tdoa/func.sdc constraints/sindhu_tdoa/shift.sdc $(ECO)/final.odb $(CHIP)/final.odb \
	    -- "$(TOOLS)" "$(ECO_PORTS)"

ECO_STAGES := start final
$(ECO)/timing.done: $(ECO)/timing.stamp
	$(foreach stage,$(ECO_STAGES),$(call ECO_RUN,STAGE=$(stage) THREADS=4,eco/extract.tcl,2_extract_$(stage)) &&) true
	$(foreach stage,$(ECO_STAGES),$(foreach mode,func shift, \
	    $(call ECO_RUN,STAGE=$(stage) MODE=$(mode) PORTS=$(ECO_PORTS) THREADS=4,eco/paths.tcl,3_paths_$(stage)_$(mode)) &&)) true
	cp $< $@

# GDS
# The ECO's stream takes the released seal ring and fill, and redoes the
# fill only in the tiles that the edit reaches
$(ECO)/gds.stamp: FORCE $(ECO)/final.odb $(CHIP)/12_gds.done build/rx_core/12_gds.done
	@flow/stamp.sh $@ eco/gds.py flow/stream.py flow/sindhu_tdoa/config.mk $(ECO)/final.def \
	    $(CHIP)/final.gds build/rx_core/final.gds -- "$(TOOLS)"

$(ECO)/final.gds: $(ECO)/gds.stamp
	mkdir -p $(ECO)/gds $(ECO)/logs
	rm -f $@
	klayout -zz -rd level=sindhu_tdoa_eco1 -r flow/stream.py 2>&1 | tee $(ECO)/logs/4_stream.log
	mv $@ $(ECO)/gds/streamed.gds
	CONFIG=flow/sindhu_tdoa/config.mk klayout -zz -rd release=$(CHIP)/final.gds -rd streamed=$(ECO)/gds/streamed.gds \
	    -rd max_zone_um2=50000 -rd output=$(ECO)/gds/filled.gds -r eco/gds.py 2>&1 | tee $(ECO)/logs/5_gds.log
	mv $(ECO)/gds/filled.gds $@

.PHONY: eco
eco: $(ECO)/final.gds $(ECO)/timing.done $(ECO)/reports/scan_chains.txt

# PICTURES
# The edited row before and after, with the pad pins above it
ECO_IMAGE_AREA := 1300 1895 1600 1970
.PHONY: eco-images
eco-images: $(ECO)/final.odb
	DATABASE=$(ECO)/start.odb AREA="$(ECO_IMAGE_AREA)" IMAGE=runs/sindhu_tdoa_eco1_before.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/image.tcl
	DATABASE=$(ECO)/final.odb AREA="$(ECO_IMAGE_AREA)" IMAGE=runs/sindhu_tdoa_eco1_after.png \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/image.tcl

# FILL RULE CHECK
# eco/gds.py reads the metal fill rules from the flow's fill step and
# stops when they differ from those of the released fill. Here it is run
# with a copy of the rules whose Metal3 large square is changed, and must
# stop on that difference before it writes anything.
ECO_BAD_RULES := $(ECO)/fill_rules_changed.py
.PHONY: eco-fill-rules-fail
eco-fill-rules-fail: $(ECO)/final.gds
	sed 's/("Met3", 30, (1.0, 1.0), (4.0, 1.0), (2.4, 2.4)/("Met3", 30, (1.0, 1.0), (4.0, 1.0), (2.2, 2.2)/' \
	    flow/sindhu_tdoa/metal_fill.py > $(ECO_BAD_RULES)
	! cmp -s flow/sindhu_tdoa/metal_fill.py $(ECO_BAD_RULES)
	rm -f $(ECO)/gds/rules_test.gds
	if CONFIG=flow/sindhu_tdoa/config.mk FILL_RULES=$(ECO_BAD_RULES) klayout -zz -rd release=$(CHIP)/final.gds \
	        -rd streamed=$(ECO)/gds/streamed.gds -rd max_zone_um2=50000 -rd output=$(ECO)/gds/rules_test.gds \
	        -r eco/gds.py > $(ECO)/logs/fill_rules_fail.log 2>&1; then \
	    echo "eco/gds.py passed with a changed fill rule"; exit 1; \
	fi
	grep -A2 "metal fill rules differ" $(ECO)/logs/fill_rules_fail.log
	grep -q "Met3_M_FILL_CELL is 2.4 x 2.4 um in the released fill, 2.2 x 2.2 um by the rules" $(ECO)/logs/fill_rules_fail.log
	test ! -e $(ECO)/gds/rules_test.gds
	echo "eco-fill-rules-fail: eco/gds.py stopped on the changed Metal3 rule"
