# ==========================================================================
# RELEASE 1.1 ECO
# ==========================================================================
# The ECO runs on a copy of the 1.0 chip's final database and writes its
# own database, netlist, parasitics and sealed, filled GDS. Its stages are
# stamped on content like the flow's, with the released database and GDS
# among the inputs.
ECO := build/sindhu_tdoa_eco1
ECO_THREADS ?= 8
ECO_PORTS := irq,strobe_pd,strobe_sfd
ECO_SETTINGS := PORTS=$(ECO_PORTS) LONG_BRANCH_UM=300 LONG_BUFFER=sg13g2_buf_2 SHORT_BUFFER=sg13g2_buf_1 GAP_REACH_UM=20
ECO_RUN = mkdir -p $(ECO)/logs && LEVEL=sindhu_tdoa CONFIG=flow/sindhu_tdoa/config.mk ECO_BUILD=$(ECO) $(1) \
    $(OPENROAD) $(2) 2>&1 | tee $(ECO)/logs/$(3).log

$(ECO)/edit.stamp: FORCE $(CHIP)/12_gds.done
	@flow/stamp.sh $@ eco/scan_branches.tcl $(FLOW_COMMON) flow/sindhu_tdoa/config.mk $(CHIP)/final.odb \
	    -- "$(TOOLS)" "$(ECO_SETTINGS)" "$(ECO_THREADS)"

# EDIT AND ROUTE
$(ECO)/final.odb: $(ECO)/edit.stamp
	mkdir -p $(ECO)/reports
	cp $(CHIP)/final.odb $(ECO)/start.odb
	$(call ECO_RUN,THREADS=$(ECO_THREADS) $(ECO_SETTINGS),eco/scan_branches.tcl,1_edit)

# PARASITICS AND PATHS
# Each database is extracted in a session of its own, before and after
$(ECO)/%/parasitics/slow.spef: $(ECO)/final.odb eco/extract.tcl
	$(call ECO_RUN,STAGE=$* THREADS=4,eco/extract.tcl,2_extract_$*)

$(ECO)/%/func_paths.txt: $(ECO)/%/parasitics/slow.spef eco/paths.tcl
	$(call ECO_RUN,STAGE=$* MODE=func PORTS=$(ECO_PORTS) THREADS=2,eco/paths.tcl,3_paths_$*_func)

$(ECO)/%/shift_paths.txt: $(ECO)/%/parasitics/slow.spef eco/paths.tcl
	$(call ECO_RUN,STAGE=$* MODE=shift PORTS=$(ECO_PORTS) THREADS=2,eco/paths.tcl,3_paths_$*_shift)

ECO_PATHS := $(foreach stage,start final,$(foreach mode,func shift,$(ECO)/$(stage)/$(mode)_paths.txt))

# GDS
# The ECO's stream takes the released seal ring and fill, and redoes the
# fill only in the tiles that the edit reaches.
$(ECO)/final.gds: $(ECO)/final.odb $(CHIP)/12_gds.done build/rx_core/12_gds.done eco/gds.py flow/stream.py
	mkdir -p $(ECO)/gds $(ECO)/logs
	klayout -zz -rd level=sindhu_tdoa_eco1 -r flow/stream.py 2>&1 | tee $(ECO)/logs/4_stream.log
	mv $(ECO)/final.gds $(ECO)/gds/streamed.gds
	CONFIG=flow/sindhu_tdoa/config.mk klayout -zz -rd release=$(CHIP)/final.gds -rd streamed=$(ECO)/gds/streamed.gds \
	    -rd max_zone_um2=50000 -rd output=$(ECO)/gds/filled.gds -r eco/gds.py 2>&1 | tee $(ECO)/logs/5_gds.log
	mv $(ECO)/gds/filled.gds $@

.PHONY: eco
eco: $(ECO)/final.gds $(ECO_PATHS)
