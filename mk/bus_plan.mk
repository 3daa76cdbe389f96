# BUS PLAN
BUS_PLAN := build/bus_plan
BUS_PLAN_THREADS ?= 4

bus_plan_level = LEVEL=$(1) CONFIG=flow/$(1)/config.mk THREADS=$(BUS_PLAN_THREADS) $(2) \
	$(PYROAD) flow/bus_plan.py 2>&1 | tee $(BUS_PLAN)/$(1)$(3).log

.PHONY: bus-plan bus-plan-fails
bus-plan:
	mkdir -p $(BUS_PLAN)
	$(call bus_plan_level,rx_core,BUS_PLAN_OUT=$(BUS_PLAN)/rx_core.json)
	$(call bus_plan_level,sindhu_tdoa,BUS_PLAN_OUT=$(BUS_PLAN)/sindhu_tdoa.json)
	python3 flow/bus_plan.py --tables doc/bus_plan_tables.rst $(BUS_PLAN)/rx_core.json $(BUS_PLAN)/sindhu_tdoa.json

# A leg whose pattern matches no port, and a missing SPEF, must each stop
# the script with its own message.
bus-plan-fails:
	mkdir -p $(BUS_PLAN)
	if $(call bus_plan_level,rx_core,BUS_PLAN_OUT=$(BUS_PLAN)/fails.json BUS_PLAN_OVERRIDE=beat.edge=^bead_data,_pattern); then \
	    echo "bus plan passed with a wrong net pattern"; exit 1; fi
	grep -q 'leg beat.edge: no pin or net matches' $(BUS_PLAN)/rx_core_pattern.log
	if $(call bus_plan_level,rx_core,BUS_PLAN_OUT=$(BUS_PLAN)/fails.json BUS_PLAN_SPEF=$(BUS_PLAN)/missing.spef,_spef); then \
	    echo "bus plan passed without its SPEF"; exit 1; fi
	grep -q 'missing.spef is missing' $(BUS_PLAN)/rx_core_spef.log
	@echo "bus plan fails on a wrong pattern and on a missing SPEF, as it must"
