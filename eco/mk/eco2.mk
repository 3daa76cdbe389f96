# ==========================================================================
# RELEASE 1.2 ECO
# ==========================================================================
# Release 1.2 is release 1.1's die timed on the kit's own standard-cell
# Liberty, revision 0.1.4, and mended where that misses. The partition is
# repaired on a copy of 1.0's final database, its views are written again
# on 0.1.4, and the chip is repaired on a copy of 1.1's final database
# with those views. The library choice lives in eco/lib014.tcl, so none of
# 1.0's or 1.1's inputs changes. Each stage is stamped on the content of
# its inputs, released databases and GDS among them.
ECO2_RX := build/rx_core_eco2
ECO2 := build/sindhu_tdoa_eco2
ECO2_THREADS ?= 8
ECO2_ROUNDS := 3
ECO2_SETTINGS := STDCELL_REVISION=0.1.4 SETUP_MARGIN=0.02 HOLD_MARGIN=0.01 SKEW_ROOM_NS=0.5 SKEW_BUFFERS=2 \
    SKEW_BUFFER=sg13g2_buf_2 SIZING_STEPS=6 SIZING_GAIN_NS=0.003 GAP_REACH_UM=20 ECO_TAG=eco2
ECO2_SCRIPTS := eco/lib014.tcl eco/extract014.tcl eco/setup_repair.tcl eco/rounds.sh eco/write_final.tcl
eco2_run = LEVEL=$(1) CONFIG=flow/$(1)/config.mk OPENROAD="$(OPENROAD)" THREADS=$(ECO2_THREADS) $(ECO2_SETTINGS)

# The partition's two failing paths hang on a drive-1 gate with 83 fF of
# wire, so sizing comes first there. The chip's run through Booth rows
# whose xnor2, xor2 and o21ai cells have no larger drive, and their
# captures are clocked up to 0.36 ns before their launches, so useful
# skew comes first there (sizing one cell gave 2 to 10 ps).
ECO2_RX_ORDER := REPAIR_ORDER="sizing skew"
ECO2_CHIP_ORDER := REPAIR_ORDER="skew sizing"

# PARTITION REPAIR
$(ECO2_RX)/repair.stamp: FORCE build/rx_core/12_gds.done
	@flow/stamp.sh $@ $(ECO2_SCRIPTS) $(FLOW_COMMON) flow/rx_core/config.mk constraints/rx_core/func.sdc \
	    build/rx_core/final.odb build/rx_core/final.lefs -- "$(TOOLS)" "$(ECO2_SETTINGS)" "$(ECO2_RX_ORDER)" "$(ECO2_THREADS)" "$(ECO2_ROUNDS)"

$(ECO2_RX)/final.odb: $(ECO2_RX)/repair.stamp
	rm -rf $(ECO2_RX)/round* $(ECO2_RX)/repaired* $(ECO2_RX)/reports
	mkdir -p $(ECO2_RX)/logs
	cp build/rx_core/final.odb $(ECO2_RX)/start.odb
	$(call eco2_run,rx_core) $(ECO2_RX_ORDER) eco/rounds.sh $(ECO2_RX) $(ECO2_ROUNDS)
	$(call eco2_run,rx_core) ECO_BUILD=$(ECO2_RX) LEFS=build/rx_core/final.lefs $(OPENROAD) eco/write_final.tcl \
	    > $(ECO2_RX)/logs/write_final.log 2>&1

# The partition's chains are 1.0's, since the ECO adds no scan stage
$(ECO2_RX)/reports/scan_chains.txt: $(ECO2_RX)/final.odb
	cp build/rx_core/reports/scan_chains.txt $@

# PARTITION VIEWS
# One corner a session, as the flow writes them, on 0.1.4
$(ECO2_RX)/views.stamp: FORCE $(ECO2_RX)/final.odb
	@flow/stamp.sh $@ eco/views.tcl eco/lib014.tcl flow/views.tcl $(FLOW_COMMON) flow/rx_core/config.mk \
	    constraints/rx_core/func.sdc $(ECO2_RX)/final.odb -- "$(TOOLS)"

$(ECO2_RX)/views.done: $(ECO2_RX)/views.stamp
	rm -rf $(ECO2_RX)/views $(ECO2_RX)/parasitics
	$(foreach corner,slow typ fast,$(call eco2_run,rx_core) ECO_BUILD=$(ECO2_RX) CORNER=$(corner) \
	    $(OPENROAD) eco/views.tcl > $(ECO2_RX)/logs/views_$(corner).log 2>&1 &&) true
	cp $< $@

# PARTITION GDS
# The partition is streamed again and its fill redone only in the tiles
# that the edit reaches, with the settings of its own fill step
# (flow/rx_core/level.mk)
ECO2_RX_FILL := seal=0 margin=2 tile=100 layers=Met1,Met2,Met3,Met4,Met5 open_layers=Met4,Met5 prefix=rx_core_ \
    activ_tile=5 keep_out=1.5
$(ECO2_RX)/gds.stamp: FORCE $(ECO2_RX)/final.odb build/rx_core/12_gds.done
	@flow/stamp.sh $@ eco/gds.py flow/stream.py flow/sindhu_tdoa/metal_fill.py flow/rx_core/level.mk $(ECO2_RX)/final.def \
	    build/rx_core/final.gds -- "$(TOOLS)" "$(ECO2_RX_FILL)"

$(ECO2_RX)/final.gds: $(ECO2_RX)/gds.stamp
	mkdir -p $(ECO2_RX)/gds
	rm -f $@
	klayout -zz -rd level=rx_core_eco2 -r flow/stream.py > $(ECO2_RX)/logs/stream.log 2>&1
	mv $@ $(ECO2_RX)/gds/streamed.gds
	CONFIG=flow/rx_core/config.mk klayout -zz $(addprefix -rd ,$(ECO2_RX_FILL)) -rd release=build/rx_core/final.gds \
	    -rd streamed=$(ECO2_RX)/gds/streamed.gds -rd max_zone_um2=20000 -rd output=$(ECO2_RX)/gds/filled.gds \
	    -r eco/gds.py 2>&1 | tee $(ECO2_RX)/logs/gds.log
	mv $(ECO2_RX)/gds/filled.gds $@

.PHONY: eco2-partition
eco2-partition: $(ECO2_RX)/final.gds $(ECO2_RX)/views.done $(ECO2_RX)/reports/scan_chains.txt

# CHIP REPAIR
# On a copy of 1.1's final database, with the partition's new views
$(ECO2)/repair.stamp: FORCE $(ECO)/final.odb $(ECO2_RX)/views.done
	@flow/stamp.sh $@ $(ECO2_SCRIPTS) $(FLOW_COMMON) flow/sindhu_tdoa/config.mk constraints/sindhu_tdoa/func.sdc \
	    $(ECO)/final.odb $(ECO)/final.lefs $(ECO2_RX)/views/rx_core.lef $(ECO2_RX)/views/rx_core_slow.lib \
	    $(ECO2_RX)/views/rx_core_fast.lib -- "$(TOOLS)" "$(ECO2_SETTINGS)" "$(ECO2_CHIP_ORDER)" "$(ECO2_THREADS)" "$(ECO2_ROUNDS)"

$(ECO2)/final.odb: $(ECO2)/repair.stamp
	rm -rf $(ECO2)/round* $(ECO2)/repaired* $(ECO2)/reports
	mkdir -p $(ECO2)/logs
	cp $(ECO)/final.odb $(ECO2)/start.odb
	$(call eco2_run,sindhu_tdoa) $(ECO2_CHIP_ORDER) PARTITION_VIEWS=$(ECO2_RX)/views eco/rounds.sh $(ECO2) $(ECO2_ROUNDS)
	$(call eco2_run,sindhu_tdoa) ECO_BUILD=$(ECO2) LEFS=$(ECO)/final.lefs $(OPENROAD) eco/write_final.tcl \
	    > $(ECO2)/logs/write_final.log 2>&1

$(ECO2)/reports/scan_chains.txt: $(ECO2)/final.odb
	cp $(ECO)/reports/scan_chains.txt $@

# CHIP GDS
# flow/stream.py takes each hardened block's GDS, and the chip's LEF list
# its abstract, from build/rx_core, so the chip is streamed from a folder
# whose build/rx_core is the repaired partition. The seal ring and fill are 1.1's, redone only where the edit
# reaches.
ECO2_STREAM := $(ECO2)/stream_root
$(ECO2)/gds.stamp: FORCE $(ECO2)/final.odb $(ECO2_RX)/final.gds $(ECO)/final.gds
	@flow/stamp.sh $@ eco/gds.py flow/stream.py flow/sindhu_tdoa/metal_fill.py flow/sindhu_tdoa/config.mk \
	    $(ECO2)/final.def $(ECO2_RX)/final.gds $(ECO)/final.gds -- "$(TOOLS)"

$(ECO2)/final.gds: $(ECO2)/gds.stamp
	rm -rf $(ECO2_STREAM) $@
	mkdir -p $(ECO2_STREAM)/build $(ECO2)/gds
	ln -s $(abspath $(ECO2)) $(ECO2_STREAM)/build/sindhu_tdoa_eco2
	ln -s $(abspath $(ECO2_RX)) $(ECO2_STREAM)/build/rx_core
	cd $(ECO2_STREAM) && klayout -zz -rd level=sindhu_tdoa_eco2 -r $(abspath flow/stream.py) > $(abspath $(ECO2))/logs/stream.log 2>&1
	grep -q "reading build/rx_core/final.gds" $(ECO2)/logs/stream.log
	mv $@ $(ECO2)/gds/streamed.gds
	CONFIG=flow/sindhu_tdoa/config.mk klayout -zz -rd release=$(ECO)/final.gds -rd streamed=$(ECO2)/gds/streamed.gds \
	    -rd max_zone_um2=50000 -rd output=$(ECO2)/gds/filled.gds -r eco/gds.py 2>&1 | tee $(ECO2)/logs/gds.log
	mv $(ECO2)/gds/filled.gds $@
	rm -rf $(ECO2_STREAM)

.PHONY: eco2
eco2: eco eco2-partition $(ECO2)/final.gds $(ECO2)/reports/scan_chains.txt

# STRICT ANTENNA CHECK
# The kit's antenna deck with drivers that only a higher metal joins left
# uncounted, as for 1.0 (flow/sindhu_tdoa/level.mk), on 1.2's GDS. The
# summary counts the items of each rule and fails on any ratio above the
# kit's limit of 200. The deck
# takes a relative report path from the input's folder, so the path is
# absolute.
$(ECO2)/antenna/antenna.lyrdb: $(ECO2)/final.gds
	mkdir -p $(ECO2)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ECO2)/antenna/strict.drc
	! cmp -s $(KIT_DECKS)/antenna.drc $(ECO2)/antenna/strict.drc
	klayout -b -r $(ECO2)/antenna/strict.drc -rd input=$(ECO2)/final.gds -rd topcell=sindhu_tdoa \
	    -rd report=$(abspath $@).partial > $(ECO2)/logs/antenna.log 2>&1
	mv $@.partial $@

.PHONY: eco2-antenna
eco2-antenna: $(ECO2)/antenna/antenna.lyrdb
	python3 eco/antenna_summary.py $< 200

# PICTURES
# One cluster of the chip's clock buffers (the multiplier's group[162] and
# its neighbours) and the partition's two resized gates, before and after
ECO2_CHIP_IMAGE_AREA := 610 1100 670 1145
ECO2_RX_IMAGE_AREA := 700 195 770 230
.PHONY: eco2-images
eco2-images: $(ECO2)/final.odb $(ECO2_RX)/final.odb
	$(foreach stage,start final,DATABASE=$(ECO2)/$(stage).odb AREA="$(ECO2_CHIP_IMAGE_AREA)" \
	    IMAGE=runs/sindhu_tdoa_eco2_$(if $(filter start,$(stage)),before,after).png WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/image.tcl &&) true
	$(foreach stage,start final,DATABASE=$(ECO2_RX)/$(stage).odb AREA="$(ECO2_RX_IMAGE_AREA)" \
	    IMAGE=runs/rx_core_eco2_$(if $(filter start,$(stage)),before,after).png WIDTH=900 QT_QPA_PLATFORM=offscreen $(OPENROAD) eco/image.tcl &&) true

# NETS THE ROUTER CHANGED UNTOUCHED
# For each net whose wiring the ECO's router changed though the repair did
# not take its wires off, its distance from the touched nets' new wiring
# (eco/reroute_neighbours.py). eco/null_route.tcl runs the rounds'
# incremental routing on each starting database with no edit at all, and
# the nets it changes are listed beside them: what the router redoes by
# itself. Four threads, as the probe of r44.
ECO2_REROUTE := build/eco2_reroute
.PHONY: eco2-reroute
eco2-reroute: $(ECO2_RX)/final.odb $(ECO2)/final.odb
	rm -rf $(ECO2_REROUTE)
	mkdir -p $(ECO2_REROUTE)
	python3 eco/reroute_neighbours.py build/rx_core/final.def $(ECO2_RX)/final.def $(ECO2_RX)/reports/round*.txt \
	    > $(ECO2_REROUTE)/rx_core_changed.txt
	python3 eco/reroute_neighbours.py $(ECO)/final.def $(ECO2)/final.def $(ECO2)/reports/round*.txt \
	    > $(ECO2_REROUTE)/sindhu_tdoa_changed.txt
	$(call eco2_run,rx_core) THREADS=4 IN_DB=build/rx_core/final.odb OUT_DEF=$(ECO2_REROUTE)/rx_core_null.def \
	    OUT_DRC=$(ECO2_REROUTE)/rx_core_null_drc.rpt $(OPENROAD) eco/null_route.tcl > $(ECO2_REROUTE)/rx_core_null.log 2>&1
	$(call eco2_run,sindhu_tdoa) THREADS=4 IN_DB=$(ECO)/final.odb OUT_DEF=$(ECO2_REROUTE)/sindhu_tdoa_null.def \
	    OUT_DRC=$(ECO2_REROUTE)/sindhu_tdoa_null_drc.rpt $(OPENROAD) eco/null_route.tcl > $(ECO2_REROUTE)/sindhu_tdoa_null.log 2>&1
	$(call eco2_run,sindhu_tdoa) THREADS=4 ROUTE_ITERATIONS=1 IN_DB=$(ECO)/final.odb OUT_DEF=$(ECO2_REROUTE)/sindhu_tdoa_iter0.def \
	    OUT_DRC=$(ECO2_REROUTE)/sindhu_tdoa_iter0_drc.rpt $(OPENROAD) eco/null_route.tcl > $(ECO2_REROUTE)/sindhu_tdoa_iter0.log 2>&1
	python3 eco/reroute_neighbours.py build/rx_core/final.def $(ECO2_REROUTE)/rx_core_null.def --changed-only \
	    > $(ECO2_REROUTE)/rx_core_null.txt
	python3 eco/reroute_neighbours.py $(ECO)/final.def $(ECO2_REROUTE)/sindhu_tdoa_null.def --changed-only \
	    > $(ECO2_REROUTE)/sindhu_tdoa_null.txt
	head -3 $(ECO2_REROUTE)/*_changed.txt $(ECO2_REROUTE)/*_null.txt
	grep -c "violation type" $(ECO2_REROUTE)/sindhu_tdoa_iter0_drc.rpt
