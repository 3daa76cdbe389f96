# ==========================================================================
# PARTITION LEVEL
# ==========================================================================
RX := build/rx_core

# FILL
# The partition is filled in its own GDS, so that its sign-off checks the
# fill and the chip's densities count it. The chip's scripts draw it: Activ
# and GatPoly squares outside the cells, then metal squares on Metal1 to
# Metal5. The banks are kept out on Metal1 to Metal3, where their own
# metal is dense, and filled over on Metal4 and Metal5 clear of their
# supply pins. The stage leaves its result in final.gds, which the chip's
# stream-out and signoff/rx_core.toml read, so it streams the database
# again first.
$(eval $(call flow_stage,rx_core,12_gds,11_finish,flow/sindhu_tdoa/fill.py flow/sindhu_tdoa/metal_fill.py flow/rx_core/level.mk,GDS))

RX_EDGE := 2

$(RX)/12_gds.done: $(RX)/12_gds.stamp $(RX)/final.gds
	mkdir -p $(RX)/gds $(RX)/logs
	klayout -zz -rd level=rx_core -r flow/stream.py 2>&1 | tee $(RX)/logs/11_stream.log
	klayout -zz -rd input=$(RX)/final.gds -rd output=$(RX)/gds/front_fill.gds \
	    -rd margin=$(RX_EDGE) -rd keep_out=1.5 -rd tile=5 -rd square=3.4 \
	    -r flow/sindhu_tdoa/fill.py 2>&1 | tee $(RX)/logs/12_fill.log
	klayout -zz -rd input=$(RX)/gds/front_fill.gds -rd output=$(RX)/gds/filled.gds \
	    -rd margin=$(RX_EDGE) -rd tile=100 -rd layers=Met1,Met2,Met3,Met4,Met5 -rd open_layers=Met4,Met5 \
	    -rd prefix=rx_core_ -r flow/sindhu_tdoa/metal_fill.py 2>&1 | tee $(RX)/logs/12_metal_fill.log
	mv $(RX)/gds/filled.gds $(RX)/final.gds
	cp $(RX)/12_gds.stamp $@

.PHONY: rx_core-gds
rx_core-gds: $(RX)/12_gds.done
rx_core-final: $(RX)/12_gds.done
