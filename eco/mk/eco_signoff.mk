# ==========================================================================
# SIGN-OFF OF THE ECO
# ==========================================================================
# make eco-signoff judges release 1.1's chip, which make eco writes into
# build/sindhu_tdoa_eco1 from 1.0's final database. It runs a whole sign-off
# of it, every project check and check-port-slack on its files, and ends with
# one line per run and per check in build/signoff/eco1_summary.txt. It fails
# unless every line says PASS. The ECO's run is never recorded, so
# runs/signoff.csv keeps the figures of 1.0.
ECO1_PARTITION := build/rx_core
ECO1_PARTITION_SIGNOFF := build/signoff/rx_core
ECO1_CHIP := build/sindhu_tdoa_eco1
ECO1_SIGNOFF := build/signoff/sindhu_tdoa_eco1
ECO1_CHECK_OUT := build/checks/sindhu_tdoa_eco1
ECO1_SUMMARY := build/signoff/eco1_summary.txt
ECO1_PARTITION_VERDICT := build/signoff/eco1_rx_core.verdict

.PHONY: eco-signoff eco-signoff-partition eco-signoff-run eco-signoff-checks eco-signoff-summary

# PARTITION
# rx_core is not changed by the ECO, and the chip's levels check reads the
# partition's last whole run, which must be on the same GDS and RTL. That
# run is made, by make signoff's rule, only when its report is missing.
build/signoff/rx_core/report.json:
	$(MAKE) build/signoff/rx_core.verdict

eco-signoff-partition: build/signoff/rx_core/report.json
	verdict=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $< 2>/dev/null); \
	echo "rx_core $${verdict:+SIGNOFF }$${verdict:-no verdict in $<}" > $(ECO1_PARTITION_VERDICT)
	cat $(ECO1_PARTITION_VERDICT)

# WHOLE RUN OF THE ECO
# The verdict file holds the run's last line, or the exit code of a run
# that ends without a verdict line
$(ECO1_SIGNOFF).verdict: FORCE build/signoff/rx_core/report.json
	mkdir -p build/signoff/logs
	rm -f $@
	$(SIGNOFF) signoff/sindhu_tdoa_eco1.toml -j $(SIGNOFF_THREADS) --out $(ECO1_SIGNOFF) \
	    > build/signoff/logs/sindhu_tdoa_eco1.log 2>&1; status=$$?; \
	verdict=$$(tail -1 build/signoff/logs/sindhu_tdoa_eco1.log | grep -o 'SIGNOFF [A-Z]*'); \
	echo "sindhu_tdoa_eco1 $${verdict:-no verdict, exit $$status}" > $@
	cat $@

eco-signoff-run: $(ECO1_SIGNOFF).verdict

# PROJECT CHECKS
# make signoff's check rules, pointed at the ECO's folders. Release 1.1 was
# repaired and signed off on the flow platform's standard-cell Liberty, so
# its checks read that one whatever CHECK_STDCELL_LIB says.
ECO1_STDCELL_LIB :=

eco-signoff-checks:
	$(MAKE) signoff-checks CHECK_PARTITION=$(ECO1_PARTITION) CHECK_PARTITION_SIGNOFF=$(ECO1_PARTITION_SIGNOFF) \
	    CHECK_CHIP=$(ECO1_CHIP) CHECK_CHIP_SIGNOFF=$(ECO1_SIGNOFF) CHECK_STDCELL_LIB=$(ECO1_STDCELL_LIB) \
	    CHECK_OUT=$(ECO1_CHECK_OUT) SIGNOFF_CHECKS="$(SIGNOFF_CHECKS) port-slack"

# SUMMARY
eco-signoff-summary:
	cp $(ECO1_SUMMARY).head $(ECO1_SUMMARY)
	cat $(ECO1_PARTITION_VERDICT) $(ECO1_SIGNOFF).verdict $(ECO1_CHECK_OUT)/summary.txt >> $(ECO1_SUMMARY)
	@echo; cat $(ECO1_SUMMARY)
	@! tail -n +2 $(ECO1_SUMMARY) | grep -v -e '^[a-z0-9_]* SIGNOFF PASS$$' -e '^check-[a-z-]* PASS: ' > /dev/null

eco-signoff: eco
	rm -f $(ECO1_SUMMARY) $(ECO1_PARTITION_VERDICT) $(ECO1_SIGNOFF).verdict $(ECO1_CHECK_OUT)/summary.txt
	mkdir -p $(dir $(ECO1_SUMMARY))
	echo "commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!build' || echo ' with local changes') at the start" \
	    > $(ECO1_SUMMARY).head
	$(MAKE) eco-signoff-partition
	$(MAKE) eco-signoff-run
	$(MAKE) eco-signoff-checks
	$(MAKE) eco-signoff-summary
