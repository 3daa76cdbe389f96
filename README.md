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

The design is **not signed off**. The latest builds are those of record
`runs/r33`: both levels rebuilt from synthesis with the flow and RTL of
commit d12daf1. Their figures:

| Level or check | Result |
| --- | --- |
| `rx_core` whole run (`--record`, r33) | SIGNOFF OPEN: 27 checks pass, setup +0.197 ns, hold +0.020 ns and rtl among them; open: gatesim |
| `sindhu_tdoa` whole run (`--record`, r33) | SIGNOFF FAIL: 27 checks pass (lock, electrical, antenna, drc, lvs, rtl, equiv, ir and goals among them, hold +0.044 ns); failed: slack (setup -0.073 ns on one endpoint, which had no pending row when the run started); open: gatesim and levels |
| project checks (`make signoff-checks`, r33) | reset-xprop, scan-shift, clock-tree (insertion 2.635 to 3.056 ns, skew 0.421 ns), ir-drop (2.25% VDD, 1.73% VSS) and pad-map PASS; flat-timing FAIL on the same endpoint as the chip's slack (-0.073 ns; hold +0.020 ns); strobe-latency PASS (worst 14.72 cycles, 107.5 ns, of 18 over all eight phases) |

Closed in r32 and r33:

- `rx_core:rtl`: with `LAGS` a multiple of 4 the lag array's base offset
  and each lag's lane and delay are written as the constants that they
  are, so the RTL and the netlist have the same registers; the comparison
  passes.
- Clock insertion and skew over both levels: far clock sinks are measured
  and buffered at their pins, so the report SRAMs' clock pins no longer sit
  behind a buffer 386 um away (insertion 2.635 to 3.056 ns, skew 0.421 ns).
- Flat timing reads the standard cells' Liberty that the flow and sign-off
  read.
- The chip's global route stage routes again before its shift hold
  estimate (a stale estimate of -5 ns had strung 26 delay cells on an ADC
  input), and the ECO's last round buffers routed wires over the slew or
  load limit.

Open (every row of `signoff/pending`):

- `rx_core:gatesim` and `sindhu_tdoa:gatesim`: the bench's check that
  raises `scan_en` in function mode (`test=chipreset`) expects the
  configuration registers to load through the opened clock gates. That
  holds for the RTL and the synthesis netlist, but after scan insertion
  `scan_en` also selects every flop's scan input, so the check is wrong for
  the final netlist. It stays in as a listed miss.
- `sindhu_tdoa:slack` and `flat-timing`: one tracker multiplier endpoint,
  `u_host.u_tracker.u_multiplier.group[159]`, misses setup by 0.073 ns at
  the slow corner. The ECO mended its worst path (five endpoints missed
  before), but the sibling path through another xor2_1 that now fails was
  not within 0.1 ns of failing with the flow's extraction. The r31 build
  of the same top met it; the rebuild's placement differs.
- `sindhu_tdoa:levels`: until `rx_core` signs off.

Still open from before: mutant 104 (its unit-level proof passes, the rule
it rests on is unproved at `rx_core`, `make formal-m104`), survivors 15,
27, 100 and 108 of the second draw and 17, 24, 101 and 106 of the
partition's draw (the sites of 17, 24, 100 and 105 before the lag array
change) (`runs/r04_tests.rst`, `runs/r19_lane_pipeline.rst`), and
the cell count, 16% over the planned 33,000. The flow, sign-off and flat
timing read the flow platform's standard-cell Liberty (revision 0.1.3);
the kit also holds revision 0.1.4, which times the chip's tracker paths
about 1.5% slower (`runs/r32`). Release 1.0 is not cut, since the closure
is not finished, and `signoff run --release` was not run on these builds.

Figures below come from the whole runs and checks of r33 (flow and RTL of
commit d12daf1), except where the run column names an older record.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` sign-off +0.197 ns; chip (partition by its views) -0.073 ns on one tracker endpoint (open); flat over both levels -0.073 ns on the same endpoint | r33 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met for both clocks in both modes at every corner | r33 |
| Hold at fast corner | met | `rx_core` +0.020 ns; chip +0.044 ns, both modes at every corner; flat +0.020 ns | r33 |
| Strobe latency | within 18 core cycles (131 ns) of the deciding sample | final netlist with the slow corner's SDF: worst 14.72 cycles (107.5 ns) over all eight ADC phases and five word positions; RTL bench 16.11 cycles with the lane pipeline | r33, r19 |
| Frame cycles | under 12,000 | 8,251 (`bench_frame_cycles`) | r33 |
| Cells | about 33,000 | 27,731 (`rx_core`) and 15,830 (chip top) synthesized, 16% over | r33 |
| Die and starting utilization | 52%, die at most 6,333,200 um2 | 52.4% at the start (floorplan check, target 52% within 5); die 6,333,190 um2 (goal passes); routed chip with both levels 57.2%, `rx_core` 75.5% | r33 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | 2.635 to 3.056 ns, skew 0.421 ns (own check); `clocks` passes at both levels | r33 |
| Static IR drop | 3% per rail, shared between the levels | sign-off `ir` passes at both levels; pads to a cell 2.25% VDD, 1.73% VSS | r33 |
| Fill and density | the kit's DRC | chip DRC passes (3 of 3 groups); `rx_core` DRC passes | r33 |
| Bench time | 40 s | 38.6 s (`rtl_simulation_s`, loaded machine) | r29 |
| Sign-off | SIGNOFF PASS at both levels | not reached (see above) | r33 |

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
