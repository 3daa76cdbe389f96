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
`runs/r35`: one `make signoff` (with `SIGNOFF_RECORD=1`) from an empty
build folder on commit 3b6599f, which rebuilt both levels from synthesis to
their sealed and filled GDS, ran a whole `signoff run` at each level and
every project check. Its summary (the only local change it names is the
figures file that `--record` writes):

| Level or check | Result |
| --- | --- |
| `rx_core` whole run | SIGNOFF OPEN: 27 checks pass, setup +0.197 ns and hold +0.020 ns among them; open: gatesim |
| `sindhu_tdoa` whole run | SIGNOFF OPEN: 28 checks pass (slack, electrical, drc, lvs, antenna, rtl, equiv, ir and goals among them; setup +0.011 ns at the worst register, 0.000 ns at the lockup latches; hold +0.044 ns); open: gatesim, levels |
| project checks | all seven pass: flat-timing (setup met, hold +0.020 ns), clock-tree (insertion 2.635 to 3.056 ns, skew 0.421 ns), ir-drop (2.25% VDD, 1.73% VSS), scan-shift, reset-xprop, pad-map and strobe-latency (worst 14.72 cycles, 107.5 ns) |

Closed in r34 to r36:

- `sindhu_tdoa:slack` and `flat-timing`: the chip's ECO now times its last
  round with the routed extraction, which is the same file as sign-off's,
  and gives a failing capture register useful skew on its clock pin. One
  buffer at a tracker multiplier register closed the 0.073 ns miss.
- The partition's mutant survivors 17, 24, 101 and 106: each is caught by
  a new check in an existing case (`rxreset`, `long`, `chipreset`), and
  the partition's draw now catches 30 of 30 and 20 of 20. Of its second
  draw, 105 and 111 (`timelost`) and 28 (`chipreset`) are caught as well
  (r36).

Open (every row of `signoff/pending`):

- `rx_core:gatesim` and `sindhu_tdoa:gatesim`: the bench's check that
  raises `scan_en` in function mode (`test=chipreset`) expects the
  configuration registers to load through the opened clock gates. That
  holds for the RTL and the synthesis netlist, but after scan insertion
  `scan_en` also selects every flop's scan input, so the check is wrong for
  the final netlist. It stays in as a listed miss.
- `sindhu_tdoa:levels`: until `rx_core` signs off.

Still open from before: mutant 104 of the chip's control draw (its
unit-level proof passes, the rule it rests on is unproved at `rx_core`,
`make formal-m104`), survivors 27 and 108 of the chip's second draw and
0, 3, 7 and 104 of the partition's second draw, whose bars pass
(`runs/r34_mutant_tests.rst`, `runs/r36_seed2_tests.rst`), and the cell
count, 16% over the planned 33,000. The flow, sign-off and flat timing read the flow
platform's standard-cell Liberty (revision 0.1.3); the kit also holds
revision 0.1.4, which times the chip's tracker paths about 1.5% slower
(`runs/r32`). Release 1.0 is not cut, because gate simulation stays open;
`signoff run --release` on commit 7d36a73 (with the new checks of r34)
fails at both levels on gate simulation alone (`rx_core`: 28 pass, failed
gatesim; chip: 29 pass, failed gatesim and levels), as `runs/r35` quotes.
`make handoff` on the r35 builds passes its own checks (HANDOFF PASS).

Figures below come from the whole runs and checks of r35 (commit 3b6599f),
except where the run column names an older record.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` sign-off +0.197 ns; chip (partition by its views) +0.011 ns at the worst register; flat over both levels met | r35 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met for both clocks in both modes at every corner | r35 |
| Hold at fast corner | met | `rx_core` +0.020 ns; chip +0.044 ns, both modes at every corner; flat +0.020 ns | r35 |
| Strobe latency | within 18 core cycles (131 ns) of the deciding sample | final netlist with the slow corner's SDF: worst 14.72 cycles (107.5 ns) over all eight ADC phases and five word positions; RTL bench 16.11 cycles (`test=queuefull`) | r35 |
| Frame cycles | under 12,000 | 8,251 (`bench_frame_cycles`) | r35 |
| Cells | about 33,000 | 27,731 (`rx_core`) and 15,830 (chip top) synthesized, 16% over | r35 |
| Die and starting utilization | 52%, die at most 6,333,200 um2 | 52.4% at the start (floorplan check, target 52% within 5); die 6,333,190 um2 (goal passes); routed chip with both levels 57.2%, `rx_core` 75.5% (r33) | r33, r35 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | 2.635 to 3.056 ns, skew 0.421 ns (own check); `clocks` passes at both levels | r35 |
| Static IR drop | 3% per rail, shared between the levels | sign-off `ir` passes at both levels; pads to a cell 2.25% VDD, 1.73% VSS | r35 |
| Fill and density | the kit's DRC | chip DRC passes (3 of 3 groups); `rx_core` DRC passes | r35 |
| Bench time | 40 s | 29.1 s at the chip, 29.2 s at `rx_core` (`rtl_simulation_s` of the release runs, with the checks of r34); the checks of r36 took the eleven runs from 31.6 s to 30.7 s run alone one after another, while the sign-off figure read 32 to 44 s on the loaded machine with old and new cases alike | r35, r36 |
| Sign-off | SIGNOFF PASS at both levels | not reached: SIGNOFF OPEN at both levels, on gate simulation (see above) | r35 |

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
