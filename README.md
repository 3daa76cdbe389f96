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

Both levels are **signed off by the `signoff` command** (SIGNOFF PASS), but
one project check, the clock tree over both levels, fails its 0.6 ns skew
limit, so the closure is not complete and release 1.0 is not cut. The latest
builds are those of record `runs/r37`: one `make signoff` (with
`SIGNOFF_RECORD=1`) on commit 4a21a1d, which rebuilt the chip from its
floorplan to its sealed and filled GDS on the partition built from
synthesis on commit c450324 (its flow files did not change between the two),
ran a whole `signoff run` at each level and every project check. Its
summary (the only local changes it names are the figures file that
`--record` writes and the record itself):

| Level or check | Result |
| --- | --- |
| `rx_core` whole run | SIGNOFF PASS: 28 checks pass (gatesim 22 of 22, setup +0.192 ns, hold +0.047 ns among them) |
| `sindhu_tdoa` whole run | SIGNOFF PASS: 30 checks pass (gatesim, levels, slack, electrical, drc, lvs, antenna, rtl, equiv, ir and goals among them; setup +0.024 ns at the worst register, an ADC pad register, +0.033 ns inside the core domain, 0.000 ns at the lockup latches; hold +0.044 ns) |
| project checks | six of seven pass: flat-timing (setup met, hold +0.044 ns), ir-drop (2.27% VDD, 1.74% VSS), scan-shift, reset-xprop, pad-map and strobe-latency (worst 14.72 cycles, 107.5 ns); **clock-tree fails**: insertion 2.686 to 3.365 ns, skew 0.678 ns against 0.6 ns |

Closed in r37:

- `rx_core:gatesim` and `sindhu_tdoa:gatesim` (and with them
  `sindhu_tdoa:levels`): every scan flop now shifts on `scan_en` AND
  `test_mode` (one gate at each level, added by the flow with the scan
  flops; `rx_core` gained a `test_mode` input), so in function mode
  `scan_en` only opens the clock gates, as in the RTL. The bench's check
  that raises `scan_en` in function mode (`test=chipreset`) passes on the
  final netlists of both levels, and `signoff/pending` is empty.
- A fanout miss that the rebuild showed at a chip clock leaf: the ECO's
  far-sink buffering took two antenna diodes for clock sinks; it now skips
  them.

Open:

- `check-clock-tree`: core clock insertion 2.686 to 3.365 ns over both
  levels, skew 0.678 ns against 0.6 ns (r35: 0.421 ns). The registers in the channel between
  the report SRAMs hang on two branch nets that the tree builder drove from
  below the low SRAM; the channel opens only at its east end, and the
  router took the nets round it (2,208 um of wire for a 393 um pin box), so
  the leaf at the far end takes 0.6 ns. One attempt, a repeater at the
  channel's east mouth, read 0.708 ns and was not landed; the fix belongs
  in the clock tree stage (`runs/r37`). This
  limit is the architecture's and only the project's check measures it;
  sign-off's `clocks` check passes at both levels.
- Mutant 104 of the chip's control draw (its unit-level proof passes, the
  rule it rests on is unproved at `rx_core`, `make formal-m104`), survivors
  27 and 108 of the chip's second draw and 0, 3, 7 and 104 of the
  partition's second draw, whose bars pass (`runs/r34_mutant_tests.rst`,
  `runs/r36_seed2_tests.rst`).
- Sign-off's RTL comparison passes at both levels, but not as a full
  proof: 106 of the chip's 6,575 compare points (tracker multiplier
  groups) and 20 of the partition's 14,194 (detector sums) rest on 20,000
  random cycles, as its notes say.
- The cell count, 16% over the planned 33,000. The flow, sign-off and flat
  timing read the flow platform's standard-cell Liberty (revision 0.1.3);
  the kit also holds revision 0.1.4, which times the chip's tracker paths
  about 1.5% slower (`runs/r32`).
- Release 1.0 is not cut while the clock check fails; no `signoff run
  --release` was run on the r37 builds. `make handoff` on the r37 builds
  (commit 9c1236a, clean tree) passes its own checks (HANDOFF PASS).

Figures below come from the whole runs and checks of r37 (commit 4a21a1d),
except where the run column names an older record.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` sign-off +0.192 ns; chip (partition by its views) +0.024 ns at the worst register (an ADC pad register), +0.033 ns in the core domain, 0.000 ns at the lockup latches; flat over both levels met | r37 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met for both clocks in both modes at every corner | r37 |
| Hold at fast corner | met | `rx_core` +0.047 ns; chip +0.044 ns, both modes at every corner; flat +0.044 ns | r37 |
| Strobe latency | within 18 core cycles (131 ns) of the deciding sample | final netlist with the slow corner's SDF: worst 14.72 cycles (107.5 ns) over all eight ADC phases and five word positions; RTL bench 16.11 cycles (`test=queuefull`) | r37 |
| Frame cycles | under 12,000 | 8,251 (`bench_frame_cycles`) | r37 |
| Cells | about 33,000 | 27,731 (`rx_core`) and 15,830 (chip top) synthesized, 16% over | r37 |
| Die and starting utilization | 52%, die at most 6,333,200 um2 | 52.4% at the start (floorplan check, target 52% within 5); die 6,333,190 um2 (goal passes); routed chip with both levels 57.1%, `rx_core` 75.2% (clock check of r37) | r33, r37 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | **missed**: 2.686 to 3.365 ns, skew 0.678 ns (own check; r35 had 2.635 to 3.056 ns, 0.421 ns); `clocks` passes at both levels | r37 |
| Static IR drop | 3% per rail, shared between the levels | sign-off `ir` passes at both levels; pads to a cell 2.27% VDD, 1.74% VSS | r37 |
| Fill and density | the kit's DRC | chip DRC passes (3 of 3 groups); `rx_core` DRC passes | r37 |
| Bench time | 40 s | 44.2 s at the chip and 44.2 s at `rx_core` in the r37 whole runs (`rtl_simulation_s`), while the chip's flow ran beside them; 29.1 s and 29.2 s in the release runs of r35 on a quieter machine. To be taken again on a quiet machine | r37, r35 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (`rx_core` 28 checks, chip 30) | r37 |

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
| `make flow` | both levels through placement; `make rx_core-final sindhu_tdoa-gds` go on to the routed, sealed and filled GDS |
| `make checks` | the project's own checks (`doc/checks.rst`); `make checks-fail` feeds each a broken input |
| `make handoff` | the hand-off in `build/handoff/` (chip GDS, LEF, partition Liberty, netlists with and without supplies, sign-off SPEF, SDC, `MANIFEST`) from the final databases and the last whole sign-off runs, never running the flow; `make handoff-fails` shows its checks failing on a broken copy |
| `make check-pad-map` | the routed chip's pads against the pin table of `doc/integration.rst` and `doc/pad_map.rst`; `make check-pad-map-fails` feeds it broken inputs |
| `make bus-plan` | regenerates `doc/bus_plan_tables.rst` from the routed databases and the sign-off runs; `make bus-plan-fails` shows it failing on a bad input |
| `make formal-m104` | the formal run on mutant 104 of the first-path unit (`formal/`) |
| `make images` | the routed pictures of both levels in `runs/` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the bench at both levels through `signoff` |

`build/` holds every result and is rebuilt from the committed files.
