SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export RTL_ROOT ?= rtl

OPENROAD := openroad -no_init -no_splash -exit
PYROAD := openroad -no_init -no_splash -exit -python
YOSYS := yosys -q

all: flow

# ==========================================================================
# PHYSICAL FLOW
# ==========================================================================
# Each stage hashes its inputs' contents and settings into a stamp, and
# stamp.sh rewrites the stamp only when that hash changes. A stage is
# therefore redone when an input changes, never because of dates alone.

FLOW_COMMON := flow/config.tcl flow/setup.tcl flow/stamp.sh
TOOLS := $(shell yosys -V 2>/dev/null) $(shell openroad -version 2>/dev/null)

rtl_files = $(sort $(foreach folder,$(shell sed -n 's/^rtl *= *//p' flow/$(1)/config.mk),$(wildcard $(RTL_ROOT)/$(folder)/*.sv $(RTL_ROOT)/$(folder)/*.svh)))

# The settings of one stage, from its section of the level's config.mk
config_section = $(shell sed -n '/^\# $(2)$$/,/^$$/p' flow/$(1)/config.mk)

# A level's hook scripts for a generic stage are inputs of that stage
hooks = $(wildcard flow/$(1)/$(2)_*.tcl flow/$(1)/procs.tcl)

# flow_stage LEVEL STAGE PREVIOUS INPUTS SECTION
define flow_stage
build/$(1)/$(2).stamp: FORCE $(if $(3),build/$(1)/$(3).stamp)
	@flow/stamp.sh $$@ $(FLOW_COMMON) $(if $(3),build/$(1)/$(3).stamp) $(4) -- "$(TOOLS)" "$(RTL_ROOT)" "$(call config_section,$(1),$(5))"
endef

# flow_run LEVEL SCRIPT LOG [ENVIRONMENT]
flow_run = mkdir -p build/$(1)/logs && $(4) LEVEL=$(1) CONFIG=flow/$(1)/config.mk $(OPENROAD) $(2) 2>&1 | tee build/$(1)/logs/$(3).log

define flow_level
$(call flow_stage,$(1),1_synth,,flow/synth.tcl flow/abc_delay.script flow/link.tcl $(call rtl_files,$(1)) $(4),SYNTHESIS)
$(call flow_stage,$(1),2_floorplan,1_synth,flow/$(1)/floorplan.tcl flow/tracks.tcl constraints/$(1)/func.sdc $(2),FLOORPLAN)
$(call flow_stage,$(1),3_scan,2_floorplan,flow/scan.tcl $(call hooks,$(1),scan),SCAN)
$(call flow_stage,$(1),4_pdn,3_scan,flow/$(1)/pdn.tcl,POWER GRID)
$(call flow_stage,$(1),5_place,4_pdn,flow/place.tcl flow/port_budgets.tcl flow/image.py constraints/$(1)/func.sdc $(call hooks,$(1),place),PLACEMENT)
$(call flow_stage,$(1),6_chains,5_place,flow/scan_chains.tcl $(call hooks,$(1),chains),SCAN CHAINS)
$(call flow_stage,$(1),7_cts,6_chains,flow/cts.tcl constraints/$(1)/func.sdc $(call hooks,$(1),cts),CLOCK TREE)
$(call flow_stage,$(1),8_grt,7_cts,flow/global_route.tcl constraints/$(1)/func.sdc $(call hooks,$(1),grt),GLOBAL ROUTE)
$(call flow_stage,$(1),9_route,8_grt,flow/route.tcl $(call hooks,$(1),route),DETAILED ROUTE)
$(call flow_stage,$(1),10_eco,9_route,flow/eco.tcl constraints/$(1)/func.sdc $(call hooks,$(1),eco),ECO)
$(call flow_stage,$(1),11_finish,10_eco,flow/finish.tcl flow/stream.py $(call hooks,$(1),finish),FINISH)

build/$(1)/1_synth.odb: build/$(1)/1_synth.stamp
	mkdir -p build/$(1)/reports build/$(1)/logs
	CONFIG=flow/$(1)/config.mk OUT=build/$(1)/1_synth.v OUT_DIR=build/$(1) $(YOSYS) -l build/$(1)/logs/1_synth_yosys.log -c flow/synth.tcl
	$(call flow_run,$(1),flow/link.tcl,1_synth)

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp build/$(1)/1_synth.odb $(3)
	$(call flow_run,$(1),flow/$(1)/floorplan.tcl,2_floorplan)

build/$(1)/3_scan.odb: build/$(1)/3_scan.stamp build/$(1)/2_floorplan.odb
	$(call flow_run,$(1),flow/scan.tcl,3_scan)

build/$(1)/4_pdn.odb: build/$(1)/4_pdn.stamp build/$(1)/3_scan.odb
	$(call flow_run,$(1),flow/$(1)/pdn.tcl,4_pdn)

build/$(1)/5_place.odb: build/$(1)/5_place.stamp build/$(1)/4_pdn.odb
	$(call flow_run,$(1),flow/place.tcl,5_place)
	klayout -zz -rd level=$(1) -r flow/image.py

build/$(1)/6_chains.odb: build/$(1)/6_chains.stamp build/$(1)/5_place.odb
	$(call flow_run,$(1),flow/scan_chains.tcl,6_chains)

build/$(1)/7_cts.odb: build/$(1)/7_cts.stamp build/$(1)/6_chains.odb
	$(call flow_run,$(1),flow/cts.tcl,7_cts)

build/$(1)/8_grt.odb: build/$(1)/8_grt.stamp build/$(1)/7_cts.odb
	$(call flow_run,$(1),flow/global_route.tcl,8_grt)

build/$(1)/9_route.odb: build/$(1)/9_route.stamp build/$(1)/8_grt.odb
	$(call flow_run,$(1),flow/route.tcl,9_route)

build/$(1)/10_eco.odb: build/$(1)/10_eco.stamp build/$(1)/9_route.odb
	$(call flow_run,$(1),flow/eco.tcl,10_eco)

# final.odb, final.def and final.v come from the finishing stage, the GDS
# from its DEF
build/$(1)/final.odb: build/$(1)/11_finish.stamp build/$(1)/10_eco.odb
	$(call flow_run,$(1),flow/finish.tcl,11_finish)

build/$(1)/final.gds: build/$(1)/final.odb
	klayout -zz -rd level=$(1) -r flow/stream.py 2>&1 | tee build/$(1)/logs/11_stream.log

.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-place $(1)-check
.PHONY: $(1)-chains $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final
$(1)-synth: build/$(1)/1_synth.odb
$(1)-floorplan: build/$(1)/2_floorplan.odb
$(1)-scan: build/$(1)/3_scan.odb
$(1)-pdn: build/$(1)/4_pdn.odb
$(1)-place: build/$(1)/5_place.odb
$(1)-chains: build/$(1)/6_chains.odb
$(1)-cts: build/$(1)/7_cts.odb
$(1)-grt: build/$(1)/8_grt.odb
$(1)-route: build/$(1)/9_route.odb
$(1)-eco: build/$(1)/10_eco.odb
$(1)-final: build/$(1)/final.odb build/$(1)/final.gds
$(1)-check: build/$(1)/5_place.odb
	$(PYROAD) flow/check_floorplan.py --level $(1) --config flow/$(1)/config.mk
endef

# The top reads the partition's views. Their contents are inputs of the
# top's netlist database and floorplan, and they are built from the routed
# partition only when they are missing, so that the early views serve until
# the routed ones replace them.
RX_VIEWS := $(addprefix build/rx_core/views/rx_core,.lef _slow.lib _typ.lib _fast.lib)
$(eval $(call flow_level,rx_core,,))
$(eval $(call flow_level,sindhu_tdoa,flow/pad_map.tcl $(RX_VIEWS),,$(RX_VIEWS)))
build/sindhu_tdoa/1_synth.stamp: | $(RX_VIEWS)
$(RX_VIEWS):
	$(MAKE) rx_core-abstract

# PARTITION VIEWS
# LEF, Liberty and SPEF of the routed partition, each corner in a session
# of its own
$(eval $(call flow_stage,rx_core,12_views,11_finish,flow/views.tcl constraints/rx_core/func.sdc $(call hooks,rx_core,views),VIEWS))

VIEW_CORNERS := fast typ slow

build/rx_core/12_views.done: build/rx_core/12_views.stamp build/rx_core/final.odb
	$(foreach corner,$(VIEW_CORNERS),$(call flow_run,rx_core,flow/views.tcl,12_views_$(corner),CORNER=$(corner)) &&) true
	cp build/rx_core/12_views.stamp $@

# Early views from the clock tree stage, for the top's first passes while
# the partition is not routed. They go to the same folder, so that
# rx_core-abstract rewrites them from the routed partition.
.PHONY: rx_core-abstract-early
rx_core-abstract-early: build/rx_core/7_cts.odb
	$(foreach corner,$(VIEW_CORNERS),$(call flow_run,rx_core,flow/views.tcl,12_views_early_$(corner),CORNER=$(corner) STAGE=7_cts) &&) true

.PHONY: rx_core-abstract flow
rx_core-abstract: build/rx_core/12_views.done
flow: rx_core-place rx_core-abstract sindhu_tdoa-place

# Pictures of the routed levels for runs/
.PHONY: images
images: build/rx_core/final.odb build/sindhu_tdoa/final.odb
	$(foreach level,$(LEVELS),klayout -zz -rd level=$(level) -r flow/routed_image.py &&) true
	klayout -zz -rd level=sindhu_tdoa -rd width=360 -rd output=runs/sindhu_tdoa_small.png -r flow/routed_image.py

# FLOW CHECKS
# ci-flow runs the partition through placement and fails on unconstrained
# endpoints, unmatched constraints, illegal macros or open supply pins, then
# holds the placement to the floorplan. The top's floorplan check reads the
# partition's scan database for the chip's utilization.
.PHONY: ci-flow test-check-floorplan
ci-flow: rx_core-place
	$(call flow_run,rx_core,flow/ci_check.tcl,ci_check_func,MODE=func)
	$(call flow_run,rx_core,flow/ci_check.tcl,ci_check_shift,MODE=shift)
	$(MAKE) rx_core-check

sindhu_tdoa-check: rx_core-scan

test-check-floorplan: rx_core-place
	flow/test_check_floorplan.sh

# Stages of one level that only that level has
-include $(wildcard flow/*/level.mk)


# The project's own checks of what sign-off does not measure
include checks/checks.mk

# Hand-off, bus plan and other targets built on the signed-off databases
-include $(wildcard mk/*.mk)

# ==========================================================================
# MODEL, BENCH AND SIGN-OFF
# ==========================================================================
SIGNOFF := signoff run
SIGNOFF_THREADS ?= 8
LEVELS := rx_core sindhu_tdoa

.PHONY: cases model-test bench mutants early ci

# The cases in tests/cases are generated and committed; this rebuilds them.
cases:
	python3 -m model.make_cases

# The model's own checks, and each one seen to fail on an injected error
model-test:
	python3 -m model.selftest
	for fault in line shift timestamp peak; do \
	    if python3 -m model.selftest --inject $$fault > build/model_inject_$$fault.log 2>&1; then \
	        echo "model selftest passed with --inject $$fault"; exit 1; \
	    fi; \
	done

# One target for each level, so that make -j runs the levels side by side
BENCH_LEVELS := $(addprefix bench-,$(LEVELS))
MUTANT_LEVELS := $(addprefix mutants-,$(LEVELS))
.PHONY: $(BENCH_LEVELS) $(MUTANT_LEVELS)

bench: $(BENCH_LEVELS)
mutants: $(MUTANT_LEVELS)

$(BENCH_LEVELS): bench-%:
	$(SIGNOFF) signoff/$*.toml --only lock,design,bench,coverage -j $(SIGNOFF_THREADS) --out build/signoff/$*.bench

$(MUTANT_LEVELS): mutants-%:
	$(SIGNOFF) signoff/$*.toml --only mutants -j $(SIGNOFF_THREADS) --out build/signoff/$*.mutants

# FORMAL
# Mutant 104 of the default draw changes only previous_q, so the first-path
# unit is proved with the mutant's previous_q and before_q beside its own, on
# the rule that no tap reaches it in THRESHOLD. The same check without the
# rule on a frame cut to four taps must fail. formal-m104-rule tries to prove
# the rule on rx_core and has not finished within its 30 minutes.
.PHONY: formal-m104 formal-m104-rule

build/formal/rx_first_path_m104.sv: formal/make_m104.py rtl/rx/rx_first_path.sv
	python3 formal/make_m104.py $@

build/formal/control/rx_first_path_m104.sv: formal/make_m104.py rtl/rx/rx_first_path.sv
	python3 formal/make_m104.py $@ 4

formal-m104: build/formal/rx_first_path_m104.sv build/formal/control/rx_first_path_m104.sv
	sby -f -d build/formal/unit formal/m104.sby unit > build/formal/unit.log
	sby -f -d build/formal/unit_control formal/m104.sby unit_control > build/formal/unit_control.log; \
	status=$$?; \
	if [ $$status -ne 2 ]; then \
	    echo "formal-m104: the check without the tap rule returned $$status, not a failed assertion (2)"; exit 1; \
	fi
	@echo "formal-m104: the unit proof passes and fails as it must without the tap rule"

formal-m104-rule:
	mkdir -p build/formal
	sby -f -d build/formal/taps formal/m104.sby taps > build/formal/taps.log

# rx_core is judged on its placed database and the chip on its netlist,
# which CI synthesizes but does not place. That netlist has its own folder,
# since the flow's synthesis stage also links it against the partition's
# views, which only a routed rx_core gives.
EARLY_NETLIST := build/sindhu_tdoa/early/1_synth.v

$(eval $(call flow_stage,sindhu_tdoa,early/1_synth,,flow/synth.tcl flow/abc_delay.script $(call rtl_files,sindhu_tdoa),SYNTHESIS))
$(EARLY_NETLIST): build/sindhu_tdoa/early/1_synth.stamp
	mkdir -p $(dir $@)reports
	CONFIG=flow/sindhu_tdoa/config.mk OUT=$@ OUT_DIR=$(dir $@) $(YOSYS) -l $(dir $@)synth.log -c flow/synth.tcl

early: rx_core-place $(EARLY_NETLIST)
	$(SIGNOFF) signoff/rx_core.toml --early build/rx_core/5_place.odb -j $(SIGNOFF_THREADS) --out build/signoff/rx_core.early
	$(SIGNOFF) signoff/sindhu_tdoa.toml --early $(EARLY_NETLIST) -j $(SIGNOFF_THREADS) --out build/signoff/sindhu_tdoa.early

ci: model-test bench mutants ci-flow test-check-floorplan early
