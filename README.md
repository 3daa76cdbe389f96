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
`runs/r31` (flow of commit be624b1); record `runs/r32` ran the project
checks on them (checks of commit 1e8c6dc). Their figures:

| Level or check | Result |
| --- | --- |
| `rx_core` whole run (`--record`, final build of r31) | SIGNOFF OPEN: 26 checks pass, setup +0.082 ns and hold +0.048 ns among them; open: gatesim and rtl |
| `sindhu_tdoa` whole run (`--record`, final build of r31, flow of be624b1) | SIGNOFF OPEN: 28 checks pass (lock, slack with hold +0.056 ns, electrical, antenna, drc, lvs, rtl, equiv, ir, goals among them); open: gatesim and levels |
| project checks (`make signoff-checks` on the r31 builds, r32) | reset-xprop, strobe-latency (worst 14.72 cycles of 18 over all eight phases), scan-shift, flat-timing (setup 0 at the lockup latches, hold +0.048 ns), ir-drop and pad-map PASS; clock-tree FAIL (insertion 3.693 ns, skew 0.819 ns) |

Closed in r31:

- `rx_core` hold: the partition's ECO repairs hold on the routed database
  (the ECO routes the nets on the banks' pins again before extracting).
- Chip shift hold: the ECO repairs hold a second time with `test_mode` set.
- Chip setup: the high report SRAM's read registers are fenced into the
  channel beside it, the rebuffer chains are removed on the routed
  database, and the ECO's last round buffers slow drive-1 cells on failing
  paths.
- Chip electrical: report SRAM inputs with slow edges get a buffer under
  the pin.

Open (every row of `signoff/pending`):

- `rx_core:gatesim` and `sindhu_tdoa:gatesim`: the bench's check that
  raises `scan_en` in function mode (`test=chipreset`) expects the
  configuration registers to load through the opened clock gates. That
  holds for the RTL and the synthesis netlist, but after scan insertion
  `scan_en` also selects every flop's scan input, so the check is wrong for
  the final netlist. It stays in as a listed miss.
- `rx_core:rtl`: 96 of 3,882 registers (the operands of lags 5 to 7) are
  reported to differ from the RTL; synthesis removes registers that hold a
  constant after reset (`runs/r31`). A `[[retimed]]` entry made it worse
  and was taken out. The same netlist passes every bench run in gate
  simulation, but no proof settles it.
- `sindhu_tdoa:levels`: until `rx_core` signs off.
- `clock-tree`: the far-sink rule measured a report SRAM's clock pin at the
  SRAM's origin and put a buffer 386 um from the pin, which made it the
  latest sink (3.693 ns against 3.5 ns, skew 0.819 ns against 0.6 ns).
  The fix (measure and place at the pins) and the RTL change that settles
  `rx_core:rtl` (the lag offsets written as the constants they are, which
  passes the comparison on the synthesized partition) need both levels
  rebuilt from synthesis (`runs/r32`).

Still open from before: mutant 104 (its unit-level proof passes, the rule
it rests on is unproved at `rx_core`, `make formal-m104`), survivors 15,
27, 100 and 108 of the second draw and 17, 24, 100 and 105 of the
partition's draw (`runs/r04_tests.rst`, `runs/r19_lane_pipeline.rst`), and
the cell count, 16% over the planned 33,000. Release 1.0 is not cut, since
the closure is not finished.

Figures below come from the whole runs and checks of r29, on builds of
commit 15ba2c6, except where the run column names r31 (the flow of commit
be624b1) or r32 (the checks of commit 1e8c6dc on the builds of r31).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` sign-off +0.082 ns; chip (partition by its views) met, slack 0 at the lockup latches; flat over both levels 0.000 ns at the lockup latches | r31, r32 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met for both clocks in both modes at every corner | r29 |
| Hold at fast corner | met | `rx_core` +0.048 ns; chip +0.056 ns, both modes at every corner; flat +0.048 ns | r31, r32 |
| Strobe latency | within 18 core cycles (131 ns) of the deciding sample | final netlist with the slow corner's SDF: worst 14.72 cycles (107.5 ns) over all eight ADC phases and five word positions; RTL bench 16.11 cycles with the lane pipeline | r32, r19 |
| Frame cycles | under 12,000 | 8,251 (`bench_frame_cycles`) | r29 |
| Cells | about 33,000 | 28,017 (`rx_core`) and 15,830 (chip top) synthesized, 16% over | r29 |
| Die and starting utilization | 52%, die at most 6,333,200 um2 | 52.00% at the start (r14); die 6,333,190 um2 (goal passes); routed chip 56.4%, `rx_core` 75.8% | r14, r29 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | 2.874 to 3.693 ns, skew 0.819 ns (own check, fails: see the open list); `clocks` passes at both levels | r32 |
| Static IR drop | 3% per rail, shared between the levels | sign-off `ir` passes at both levels; pads to a cell 2.32% VDD, 1.77% VSS | r31, r32 |
| Fill and density | the kit's DRC | chip DRC passes (3 of 3 groups); `rx_core` DRC passes | r29 |
| Bench time | 40 s | 38.6 s (`rtl_simulation_s`, loaded machine) | r29 |
| Sign-off | SIGNOFF PASS at both levels | not reached (see above) | r29 |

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
