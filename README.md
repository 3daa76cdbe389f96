# Sindhu-TDOA

Sindhu-TDOA is the timestamping engine of a UWB locating anchor: a 72-pad
IHP SG13G2 die that takes 499.2 Msps complex baseband from the transceiver,
detects the preamble and SFD of each blink, estimates the channel, finds the
leading edge of the first path and timestamps it in 15.65 ps units. A
two-state tracker converts each timestamp to master time, and 128-bit reports
wait in a queue that the host reads over SPI. The receive datapath is a
hardened partition, `rx_core`, with eight two-port banks; the chip level holds
the pads, ADC capture, SPI, tracker and report queue with two more SRAMs.

![routed chip](runs/sindhu_tdoa_small.png)

The specification is in `doc/` (plan, interface, pad map, floorplan, port
budgets, bus plan, design review, verification plan, chip integration), run
records in `runs/`.

## Status

The RTL on `main` mends two faults of releases 1.0 to 1.2: a SPI write frame begun
while `rst_n` was low was parsed from its middle once the reset ended, and
`strobe_sfd` came late (or the SFD was lost at low `SFD_THRESHOLD`) when
the SFD ended 64 to 127 samples after an accumulator's window end. The
flow now reads the kit's own standard-cell Liberty (revision 0.1.4) and
carries release 1.1's fix (and its own useful skew at the ECO stage), so a
new layout replaces release 1.2's ECO.

No release carries these mends yet. Record r45 laid both levels out
again from them, and its sign-off runs are not all PASS (below), so release
1.2 stays the one a board team builds from, with the workarounds for the
two faults that `doc/integration.rst` gives.

| Release | Commit | What it is | Standard-cell Liberty | Signed off by | Record |
| --- | --- | --- | --- | --- | --- |
| 1.2 (current) | 7ecc28a | release 1.1's die repaired by an ECO to meet timing on 0.1.4 (`doc/release_1.2.rst`) | 0.1.4 | `make eco2-signoff` on commit f5cf239 (r43), `signoff run --release` (r44) | `runs/r43_eco2.rst`, `runs/r44_release_checks.rst` |
| 1.1 | bc9f4a1 | release 1.0's chip with the board outputs' scan branches buffered by an ECO (`doc/release_1.1.rst`) | the flow platform's copy, 0.1.3 | `make eco-signoff` on commit b01a2d8 (r41), repeated on 185c17c (r44) | `runs/r41_eco1.rst` |
| 1.0 | cc87095 | the design as built by `make signoff` (`doc/release_1.0.rst`) | 0.1.3 | `make signoff` on commit 28854ab (r38), repeated (r39, r44) | `runs/r38_read_channel_clock.rst`, `runs/r39_release_check.rst` |

Releases 1.0 to 1.2 carry both faults above. Their ECO scripts, make files
(`eco/`, `eco/mk/`) and sign-off configurations (`signoff/*_eco1.toml`,
`signoff/*_eco2.toml`) stay in the tree but outside the build and CI: they
run at commit b50435e, the last commit whose RTL and flow are 1.0's.

### The new layout (r45)

Record r45 (`runs/r45_new_layout.rst`) rebuilt both levels on commit
bb46ea7 with the mended RTL, the kit's Liberty and the flow changes above
(the chain stage's scan-branch buffers, a diode below each long report
SRAM input, useful skew at the ECO stage).

| Run or check | Result |
| --- | --- |
| bench, coverage, mutants (both levels, `make bench`, `make mutants`) | pass; twelve runs with the new `test=sfdalign`, which fails on the previous RTL; the locked `test=chipreset` check of a frame begun in reset, which failed six times on the previous RTL, passes |
| `signoff run --early` (both levels) | pass |
| `rx_core` whole run | SIGNOFF FAIL on one electrical item: `u_bank_b1.u_macro/A_ADDR[5]` slew 0.596 ns against 0.5952 ns (an `o21ai_1` over 51 um); the other 27 checks pass (setup +0.036 ns, hold +0.013 ns, drc, lvs, ir, gatesim, equiv, rtl, crossings among them) |
| chip flow | placement -0.398 ns, tree -0.527 ns, global route -0.940 ns, routed -0.592 ns, -0.557 ns after the ECO stage's sizing and -0.537 ns after its three closing rounds of useful skew (139 clock buffers), which took hold to -0.062 ns, all at the tracker's divider and multiplier; the chain stage's scan-branch buffers and the report SRAM diodes are in place |
| chip whole run, project checks | not run: besides the missed setup, the chain stage had named the scan-branch buffers and their nets alike, which Yosys and Icarus reject in the final netlist (mended in bc6cfbd; the chip's rebuild from that stage had not finished when r45 ended) |


### Open items

`signoff/pending` lists what is not met:

- Release 1.2's `[frozen]` exception covers far more than its reason (all
  164 multiplier `group` bits, all 31 divider `remainder` bits and any skew
  buffer, for 20 registers and 32 buffers). The names are not listed:
  release 1.2's databases are not on this machine, and a rebuild of 1.0 is
  not bit-exact (r43), so names read from a rebuild would not be 1.2's.
  The new layout's configurations carry no `[frozen]` table.
- At the reset settings, short weak blinks can still lose their SFD: in
  the reference model (`python3 -m model.sfd_statistics`, 200 m-sequence
  blinks of 2.0 to 2.4 LSB at 0.5 LSB of noise, random alignment and fold
  phase), 8 of 51 with 6 or 7 preamble symbols and 2 of 39 with 8 or 9
  raised PD and lost the SFD, none of 110 with 10 to 13. Their SFD symbols
  read 16 S / E of 16 to 20 against the reset threshold of 16 once the fold
  holds few preamble passes. The previous detector lost 39 of the 200 and
  decided 73 late. The specification (Decision) states these figures.
- `rx_core` misses the slew limit of one bank address pin by 0.8 ps (above).
  Commit 909d7e9 gives the shared ECO stage the chip's buffer under slow
  macro inputs (0.5 ns for the partition): a side build from r45's routed
  partition put six buffers in and read a worst bank input edge of
  0.494 ns, setup +0.037 ns and hold +0.014 ns at the flow's extraction.
  Sign-off has not run on it, and `main`'s partition build is still r45's.
- The chip misses setup on 0.1.4 at the tracker's divider and multiplier
  (-0.537 ns of setup and -0.062 ns of hold after its ECO stage, flow extraction, r45). Attempts and their results are in
  r45; the divider's own remainder loop, with three 34-bit trial
  subtractions a cycle, is the path to make faster next.
- So sign-off of the new layout, its project checks (among them the
  restored strobe latency check and the strict antenna check at the kit's
  200), the hand-off and a release are still to come. The strobe latency
  check now counts from the transmitted SFD's last sample over SFD ends 0
  to 127 samples after window ends at the reset settings; it has not run
  on a gate-level netlist of the new layout yet. The strict antenna deck on
  r45's chip GDS found 10 items at a ratio of 201.6 at the low report
  SRAM, beside its clock and BIST enable pins: the flow's diodes go only
  on data inputs whose nets span over 50 um, and the clock input is left
  out.

Weaknesses that no bar fails:

- Mutant 104 of the chip's control draw survives (its unit-level proof
  passes, the rule it rests on is unproved at `rx_core`,
  `make formal-m104`), and so do 27 and 108 of the chip's second draw and
  0, 3, 7 and 104 of the partition's (`runs/r34_mutant_tests.rst`,
  `runs/r36_seed2_tests.rst`; not drawn again on the new RTL).
- Sign-off's RTL comparison rests some compare points on random cycles
  (113 of the chip's and about 20 of the partition's in r38), as its notes
  say.
- The cell count is about a third over the plan's 33,000 (43,561
  synthesized in r38, 28,469 in `rx_core` and 15,709 synthesized at the chip top in r45); sign-off's size bars pass.
- The gate-level strobe latency simulation leaves wire delays out: Icarus
  places SDF wire delays only with `-ginterconnect`, and with it could not
  place about 58,000 of them (r44). Sign-off's timing and
  `check-flat-timing` include the wires.
- The flow's ECO stage is not bit-exact between rebuilds (its runs part
  inside the router, `runs/r40_eco_repeat.rst`).
- The bench's time against the plan's 40 s: 34 s at either level with the
  twelve runs side by side on a loaded machine (r45), 37 s for eleven runs
  one at a time on a quiet one (r39).
- The RTL comment on a zero `SFD_TIMEOUT` in `rtl/rx/rx_sequencer.sv` still
  says "for preambles longer than 255 symbols"; the specification gives
  the bound (247 symbols). It was left so as not to rebuild the partition.

### Targets

Figures come from the runs of record r45 on commit bb46ea7.

| Target | Specification | r45 | Released (1.2, r43 and r44) |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` +0.036 ns (sign-off); chip -0.537 ns (flow extraction, tracker) | `rx_core` +0.032 ns, chip +0.008 ns on 0.1.4 |
| Hold at fast corner | met | `rx_core` +0.013 ns; chip -0.062 ns (flow extraction) | +0.016, +0.021 ns |
| Strobe latency | within 18 core cycles (131 ns) of the deciding symbol's last sample, for `strobe_sfd` the transmitted SFD's | RTL bench over the twelve runs: `strobe_pd` at most 16.11 cycles (`test=queuefull`), `strobe_sfd` at most 15.06 from the transmitted SFD end (`test=long`), 12.55 in `test=sfdalign`; gate level not run | 15.66 cycles from the deciding window, not from the SFD end (r44); 26 to 33 cycles from the SFD end at some alignments (the fault) |
| SPI frame in reset | no port accepts a transfer while its logic is in reset | `test=chipreset` passes | fails (the fault) |
| Board outputs at 10 pF | at the pin within 10 ns; `irq` 1.5 ns of slack | not run | `irq` +1.838, strobes +2.001 and +1.846 ns |
| Strict antenna deck | the kit's limit of 200 | FAIL: 10 items at a ratio of 201.6, all at one spot of the low report SRAM (x 741.7 um, y 1,657 um) beside its `A_CLK` and `A_BIST_MEN` pins, which got no diode; the 203.4 item is gone | 203.4 at one report SRAM input (a miss) |
| Frame cycles | under 12,000 | 8,251 | 8,251 |
| Cells | about 33,000 | `rx_core` 28,469, chip top 15,709 synthesized | 43,561 synthesized (r38) |
| Sign-off | SIGNOFF PASS at both levels | `rx_core` FAIL (one slew item), chip not run | PASS at both levels |


## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test (and its injected faults), `signoff run --only lock,design,bench,coverage` and mutants at both levels, the `rx_core` flow through placement with the CI checks and the floorplan check (with its failing inputs), `signoff run --early` at both levels |
| `make signoff` | both levels to their sealed and filled GDS, a whole `signoff run` at each level with the lock compared (`SIGNOFF_RECORD=1` adds `--record`), every project check on the final files, and one line per level and per check in `build/signoff/summary.txt`; it fails unless every line says PASS |
| `make eco`, `make eco2`, `make eco-signoff`, `make eco2-signoff` | releases 1.1 and 1.2, at commit b50435e only (their make files are in `eco/mk/` now, outside the build) |
| `make flow` | both levels through placement; `make rx_core-final sindhu_tdoa-gds` go on to the routed, sealed and filled GDS |
| `make checks` | the project's own checks (`doc/checks.rst`); `make checks-fail` feeds each a broken input |
| `make handoff` | the hand-off in `build/handoff/` (chip GDS, LEF, partition Liberty, netlists with and without supplies, sign-off SPEF, SDC, `MANIFEST`) from the final databases and the last whole sign-off runs, never running the flow; `make handoff-fails` shows its checks failing on a broken copy. `HANDOFF_CHIP`, `HANDOFF_CHIP_SIGNOFF` and `HANDOFF` take the chip from another build and run into another folder, and `HANDOFF_PARTITION`, `HANDOFF_PARTITION_SIGNOFF` and `HANDOFF_VIEWS` the partition |
| `make check-pad-map` | the routed chip's pads against the pin table of `doc/integration.rst` and `doc/pad_map.rst`; `make check-pad-map-fails` feeds it broken inputs |
| `make bus-plan` | regenerates `doc/bus_plan_tables.rst` from the routed databases and the sign-off runs; `make bus-plan-fails` shows it failing on a bad input |
| `make formal-m104` | the formal run on mutant 104 of the first-path unit (`formal/`) |
| `make images` | the routed pictures of both levels in `runs/` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the bench at both levels through `signoff` |

`build/` holds every result and is rebuilt from the committed files.
