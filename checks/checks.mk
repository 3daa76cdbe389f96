# ==========================================================================
# PROJECT CHECKS
# ==========================================================================
# Each check reads the final netlists and databases unless CHECK_STAGE
# names an earlier stage (1_synth, 6_chains, 7_cts). Netlists of a stage
# that has only a database are written from it into build/checks.
# CHECK_PARASITICS=none times and analyses without SPEF, for stages before
# routing. Each check-NAME-fails target feeds its check a broken input and
# succeeds only when the check then fails.

CHECK_STAGE ?= final
CHECK_PARASITICS ?= spef
CHECK_JOBS ?= 3

# Each level's build folder and the sign-off run whose parasitics and
# reports go with it, and the folder for what the checks write
CHECK_PARTITION ?= build/rx_core
CHECK_PARTITION_SIGNOFF ?= build/signoff/rx_core
CHECK_CHIP ?= build/sindhu_tdoa
CHECK_CHIP_SIGNOFF ?= build/signoff/sindhu_tdoa
CHECK_OUT ?= build/checks

# Folder of the standard-cell Liberty that the timing checks read, the
# kit's when empty. It must be the revision that the timed netlists
# were repaired and signed off with.
CHECK_STDCELL_LIB ?=

CHECK_SDF ?= $(if $(filter final,$(CHECK_STAGE)),$(CHECK_OUT)/sdf/sindhu_tdoa_func_slow.sdf)

CHECK_PYTHON := python3
CHECK_FOLDER_ARGS := --partition $(CHECK_PARTITION) --chip $(CHECK_CHIP) --out $(CHECK_OUT)
CHECK_STAGE_ARG := --stage $(CHECK_STAGE) $(CHECK_FOLDER_ARGS)
CHECK_SPEF_ARGS := --spef-rx $(CHECK_PARTITION_SIGNOFF)/parasitics --spef-chip $(CHECK_CHIP_SIGNOFF)/parasitics
CHECK_WIRES_ARG := $(if $(filter none,$(CHECK_PARASITICS)),--no-parasitics,$(CHECK_SPEF_ARGS))
CHECK_TIMING_ARGS := $(CHECK_STAGE_ARG) $(CHECK_WIRES_ARG) $(if $(CHECK_STDCELL_LIB),--stdcell-lib $(CHECK_STDCELL_LIB))

CHECKS := reset-xprop strobe-latency scan-shift flat-timing clock-tree ir-drop port-slack strict-antenna

.PHONY: checks checks-fail $(addprefix check-,$(CHECKS)) $(addsuffix -fails,$(addprefix check-,$(CHECKS)))

checks: $(addprefix check-,$(CHECKS))
checks-fail: $(addsuffix -fails,$(addprefix check-,$(CHECKS)))

# Runs the check with the given arguments and inverts its verdict
expect_failure = mkdir -p $(CHECK_OUT) && if $(1) > $(CHECK_OUT)/$(2)-fails.log 2>&1; then \
	    tail -5 $(CHECK_OUT)/$(2)-fails.log; echo "check-$(2) passed on its broken input"; exit 1; \
	else \
	    tail -3 $(CHECK_OUT)/$(2)-fails.log; echo "check-$(2) failed on its broken input, as it must"; \
	fi

# RESET X-PROPAGATION
# The RTL, then the stage's netlist if its simulation fits in a minute
check-reset-xprop:
	$(CHECK_PYTHON) checks/reset_xprop.py $(CHECK_STAGE_ARG)

check-reset-xprop-fails:
	$(call expect_failure,$(CHECK_PYTHON) checks/reset_xprop.py $(CHECK_FOLDER_ARGS) --broken,reset-xprop)

# STROBE LATENCY
# The final netlist runs with the SDF of the flat slow session, and earlier
# netlists with zero delay plus the strobe pad's delay from its Liberty.
$(CHECK_OUT)/sdf/sindhu_tdoa_func_slow.sdf: FORCE
	mkdir -p $(@D)
	$(CHECK_PYTHON) checks/flat_timing.py $(CHECK_TIMING_ARGS) --jobs $(CHECK_JOBS) --sdf $(abspath $@) > $(@D)/flat_timing.log 2>&1 || tail -3 $(@D)/flat_timing.log
	test -s $@

check-strobe-latency: $(CHECK_SDF)
	$(CHECK_PYTHON) checks/strobe_latency.py $(CHECK_STAGE_ARG) --jobs $(CHECK_JOBS) $(if $(CHECK_SDF),--sdf $(CHECK_SDF))

check-strobe-latency-fails: $(CHECK_SDF)
	$(call expect_failure,$(CHECK_PYTHON) checks/strobe_latency.py $(CHECK_STAGE_ARG) --jobs $(CHECK_JOBS) \
	    $(if $(CHECK_SDF),--sdf $(CHECK_SDF)) --phases 3 --limit 12,strobe-latency)
	$(if $(CHECK_SDF),$(call expect_failure,$(CHECK_PYTHON) checks/strobe_latency.py $(CHECK_STAGE_ARG) \
	    --jobs $(CHECK_JOBS) --sdf $(CHECK_SDF) --break-sdf,strobe-latency-sdf) && \
	    grep -q "SDF annotation faults" $(CHECK_OUT)/strobe-latency-sdf-fails.log)

# SCAN SHIFT
check-scan-shift:
	$(CHECK_PYTHON) checks/scan_shift.py $(CHECK_STAGE_ARG)

check-scan-shift-fails:
	$(call expect_failure,$(CHECK_PYTHON) checks/scan_shift.py $(CHECK_STAGE_ARG) --broken,scan-shift)

# FLAT TIMING
check-flat-timing:
	$(CHECK_PYTHON) checks/flat_timing.py $(CHECK_TIMING_ARGS) --jobs $(CHECK_JOBS)

check-flat-timing-fails:
	$(call expect_failure,$(CHECK_PYTHON) checks/flat_timing.py $(CHECK_TIMING_ARGS) \
	    --jobs $(CHECK_JOBS) --margin 5.0,flat-timing)

# CLOCK TREE AND UTILIZATION
# CHECK_SPEF_CHIP names a parasitics folder of the chip other than that of
# CHECK_CHIP_SIGNOFF
CLOCK_SPEF_ARG := $(if $(CHECK_SPEF_CHIP),--spef-chip $(CHECK_SPEF_CHIP))

check-clock-tree:
	$(CHECK_PYTHON) checks/clock_tree.py $(CHECK_TIMING_ARGS) $(CLOCK_SPEF_ARG)

check-clock-tree-fails:
	$(call expect_failure,$(CHECK_PYTHON) checks/clock_tree.py $(CHECK_TIMING_ARGS) $(CLOCK_SPEF_ARG) \
	    --skew-limit 0.0,clock-tree)

# IR DROP
# CHECK_IR_RUNS names LEVEL=FOLDER pairs of sign-off runs whose parasitics
# replace those of CHECK_PARTITION_SIGNOFF and CHECK_CHIP_SIGNOFF. The grid
# is solved with the kit's typical Liberty whatever CHECK_STDCELL_LIB says.
CHECK_IR_RUNS ?=
CHECK_IR_ARGS := $(CHECK_STAGE_ARG) $(if $(filter none,$(CHECK_PARASITICS)),--no-parasitics) \
    $(addprefix --signoff-run ,rx_core=$(CHECK_PARTITION_SIGNOFF) sindhu_tdoa=$(CHECK_CHIP_SIGNOFF) $(CHECK_IR_RUNS))

check-ir-drop:
	$(CHECK_PYTHON) checks/ir_drop.py $(CHECK_IR_ARGS)

check-ir-drop-fails:
	$(call expect_failure,$(CHECK_PYTHON) checks/ir_drop.py $(CHECK_IR_ARGS) --broken,ir-drop)

# PORT SLACK
# Worst output setup slack at the board outputs, from the timing table of
# the chip's sign-off run (func, slow corner). The floors are release 1.1's.
# The strobes keep their 1.0 figures of record r38. irq, whose register
# also drives the scan wire to the end of chain 3, had 0.652 ns in 1.0, so
# release 1.1 buffered that branch, and the flow's chain stage now does.
PORT_SLACK_TABLE := timing/func/slow_1p08V_125C/sta.tsv
PORT_SLACK_FLOORS := irq=1.5 strobe_pd=1.867 strobe_sfd=1.703
PORT_SLACK_CHECK := $(CHECK_PYTHON) checks/port_slack.py $(addprefix --floor ,$(PORT_SLACK_FLOORS)) --table
PORT_SLACK_BROKEN := $(CHECK_OUT)/port_slack

.PHONY: check-port-slack check-port-slack-fails
check-port-slack:
	$(PORT_SLACK_CHECK) $(CHECK_CHIP_SIGNOFF)/$(PORT_SLACK_TABLE)

# Five broken inputs: the 1.0 run, whose irq misses its floor, and copies of
# the checked run's table without the strobe_pd row, with a slack that does
# not parse, without its closing record, and missing
check-port-slack-fails:
	mkdir -p $(PORT_SLACK_BROKEN)
	$(call expect_failure,$(PORT_SLACK_CHECK) build/signoff/sindhu_tdoa/$(PORT_SLACK_TABLE),port-slack-release)
	grep -q "^FAIL  irq has .* below its floor" $(CHECK_OUT)/port-slack-release-fails.log
	grep -v -P '^slack\tmax\toutput setup\t\d+\t[^\t]*\tstrobe_pd\t' \
	    $(CHECK_CHIP_SIGNOFF)/$(PORT_SLACK_TABLE) > $(PORT_SLACK_BROKEN)/no_row.tsv
	! cmp -s $(CHECK_CHIP_SIGNOFF)/$(PORT_SLACK_TABLE) $(PORT_SLACK_BROKEN)/no_row.tsv
	sed -e 's/^\(slack\tmax\toutput setup\t[0-9]*\t\)[^\t]*\(\tstrobe_sfd\t\)/\1n.a.\2/' \
	    $(CHECK_CHIP_SIGNOFF)/$(PORT_SLACK_TABLE) > $(PORT_SLACK_BROKEN)/unparsed.tsv
	! cmp -s $(CHECK_CHIP_SIGNOFF)/$(PORT_SLACK_TABLE) $(PORT_SLACK_BROKEN)/unparsed.tsv
	sed -e '$$d' $(CHECK_CHIP_SIGNOFF)/$(PORT_SLACK_TABLE) > $(PORT_SLACK_BROKEN)/cut.tsv
	! cmp -s $(CHECK_CHIP_SIGNOFF)/$(PORT_SLACK_TABLE) $(PORT_SLACK_BROKEN)/cut.tsv
	$(call expect_failure,$(PORT_SLACK_CHECK) $(PORT_SLACK_BROKEN)/no_row.tsv,port-slack-row)
	grep -q "^FAIL  no output setup slack record for strobe_pd" $(CHECK_OUT)/port-slack-row-fails.log
	$(call expect_failure,$(PORT_SLACK_CHECK) $(PORT_SLACK_BROKEN)/unparsed.tsv,port-slack-unparsed)
	grep -q "^FAIL  .*:[0-9]*: cannot read the slack record" $(CHECK_OUT)/port-slack-unparsed-fails.log
	$(call expect_failure,$(PORT_SLACK_CHECK) $(PORT_SLACK_BROKEN)/cut.tsv,port-slack-cut)
	grep -q "^FAIL  .* does not end with 'end'" $(CHECK_OUT)/port-slack-cut-fails.log
	$(call expect_failure,$(PORT_SLACK_CHECK) $(PORT_SLACK_BROKEN)/missing.tsv,port-slack-missing)
	grep -q "^FAIL  .*missing.tsv is missing" $(CHECK_OUT)/port-slack-missing-fails.log

# STRICT ANTENNA
# The kit's antenna deck without the drivers that only a higher metal joins,
# on the chip's GDS (flow/sindhu_tdoa/level.mk), with the kit's limit of 200
.PHONY: check-strict-antenna
check-strict-antenna:
	$(MAKE) --no-print-directory sindhu_tdoa-antenna

check-strict-antenna-fails: $(CHIP)/antenna/antenna.lyrdb
	mkdir -p $(CHECK_OUT)/antenna
	sed -e 's|<categories>.*</categories>||' -e '/<categories>/,/<\/categories>/d' $< > $(CHECK_OUT)/antenna/no_rules.lyrdb
	$(call expect_failure,python3 eco/antenna_summary.py $(CHECK_OUT)/antenna/no_rules.lyrdb 200,strict-antenna)
	grep -q "holds no rule category" $(CHECK_OUT)/strict-antenna-fails.log
	sed -e 's|<trans>[^<]*</trans>|<trans>q0 0</trans>|' $< > $(CHECK_OUT)/antenna/bad_placement.lyrdb
	$(call expect_failure,python3 eco/antenna_summary.py $(CHECK_OUT)/antenna/bad_placement.lyrdb 200,strict-antenna-placement)
	grep -q "cannot read the cell placement" $(CHECK_OUT)/strict-antenna-placement-fails.log
