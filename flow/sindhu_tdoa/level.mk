# ==========================================================================
# CHIP LEVEL
# ==========================================================================
CHIP := build/sindhu_tdoa
KIT_KLAYOUT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# PARTITION INPUTS
# The top segments of the chains are sized against the partition's, and
# the chip's GDS holds the partition's filled GDS, so both count as inputs
# here.
$(CHIP)/partition_chains.stamp: FORCE
	@flow/stamp.sh $@ build/rx_core/reports/scan_chains.txt

$(CHIP)/6_chains.odb: $(CHIP)/partition_chains.stamp
$(CHIP)/final.gds: build/rx_core/12_gds.done

# SEAL RING AND FILL
# The stream-out writes the top with the partition, pads and SRAMs. The
# seal ring, the metal fill and the Activ and GatPoly fill are then drawn
# in the top cell, each step into a file of its own. The seal ring's PCell
# lays its width along y, so the die's sides go to sealring.py swapped.
# The metal fill is our own, in tiles: the kit's filler ran out of memory
# on the whole chip (47 GB). The partition holds its own fill, and both
# steps keep out of its outline.
$(eval $(call flow_stage,sindhu_tdoa,12_gds,11_finish,flow/sindhu_tdoa/fill.py flow/sindhu_tdoa/metal_fill.py,GDS))

# The stage ends by putting the filled GDS in final.gds, so it first
# streams the database again: a second run would otherwise seal and fill
# its own output (seen in r18).
$(CHIP)/12_gds.done: $(CHIP)/12_gds.stamp $(CHIP)/final.gds
	mkdir -p $(CHIP)/gds $(CHIP)/logs
	klayout -zz -rd level=sindhu_tdoa -r flow/stream.py 2>&1 | tee $(CHIP)/logs/11_stream.log
	set -- $$(sed -n 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) \([0-9]*\) ) ;$$/\1 \2/p' $(CHIP)/final.def); \
	    test $$# -eq 2 && \
	    $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$(echo "$$2 / 1000" | bc -l) \
	        -rd height=$$(echo "$$1 / 1000" | bc -l) -rd input=$(CHIP)/final.gds \
	        -rd output=$(CHIP)/gds/sealed.gds 2>&1 | tee $(CHIP)/logs/12_seal.log
	CONFIG=flow/sindhu_tdoa/config.mk klayout -zz -rd input=$(CHIP)/gds/sealed.gds \
	    -rd output=$(CHIP)/gds/metal_fill.gds -r flow/sindhu_tdoa/metal_fill.py 2>&1 | tee $(CHIP)/logs/12_metal_fill.log
	CONFIG=flow/sindhu_tdoa/config.mk klayout -zz -rd input=$(CHIP)/gds/metal_fill.gds \
	    -rd output=$(CHIP)/gds/filled.gds -r flow/sindhu_tdoa/fill.py 2>&1 | tee $(CHIP)/logs/12_fill.log
	mv $(CHIP)/gds/filled.gds $(CHIP)/final.gds
	cp $(CHIP)/12_gds.stamp $@

.PHONY: sindhu_tdoa-gds sindhu_tdoa-antenna
sindhu_tdoa-gds: $(CHIP)/12_gds.done
sindhu_tdoa-final: $(CHIP)/12_gds.done

# CLOCK REPORT
# Insertion and skew of the routed chip's clocks at the slow corner, the
# partition's registers counted through its view
$(CHIP)/reports/clock_insertion.txt: $(CHIP)/final.odb flow/sindhu_tdoa/clock_report.tcl build/rx_core/views/rx_core_slow.lib
	$(call flow_run,sindhu_tdoa,flow/sindhu_tdoa/clock_report.tcl,12_clock_report)

.PHONY: sindhu_tdoa-clocks
sindhu_tdoa-clocks: $(CHIP)/reports/clock_insertion.txt

# STRICT ANTENNA CHECK
# The kit's antenna deck passes most nets into the partition, since it
# counts a driver that only a higher metal joins. This copy counts no such
# driver. eco/antenna_summary.py counts the items and fails on any ratio
# above the kit's limit of 200. The deck takes a relative report path from the
# input's folder, so the path is absolute, and the edited deck must differ
# from the kit's.
$(CHIP)/antenna/antenna.lyrdb: $(CHIP)/12_gds.done
	mkdir -p $(CHIP)/antenna
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(CHIP)/antenna/strict.drc
	! cmp -s $(KIT_DECKS)/antenna.drc $(CHIP)/antenna/strict.drc
	klayout -b -r $(CHIP)/antenna/strict.drc -rd input=$(CHIP)/final.gds -rd topcell=sindhu_tdoa \
	    -rd report=$(abspath $@).partial > $(CHIP)/logs/13_antenna.log 2>&1
	mv $@.partial $@

sindhu_tdoa-antenna: $(CHIP)/antenna/antenna.lyrdb
	python3 eco/antenna_summary.py $< 200
