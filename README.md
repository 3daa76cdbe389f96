# Sindhu-TDOA

Sindhu-TDOA is the timestamping engine of a UWB locating anchor: a 72-pad
IHP SG13G2 die that takes 499.2 Msps complex baseband from the transceiver,
detects the preamble and SFD of each blink, estimates the channel, finds the
leading edge of the first path and timestamps it in 15.65 ps units. A
two-state tracker converts each timestamp to master time, and 128-bit reports
wait in a queue that the host reads over SPI. The receive datapath is a
hardened partition, `rx_core`, with eight two-port banks; the chip level holds
the pads, ADC capture, SPI, tracker and report queue with two more SRAMs.

![placed chip](runs/sindhu_tdoa_small.png)

The specification is in `doc/` (plan, interface, pad map, floorplan, port
budgets, design review, verification plan), run records in `runs/`.

## Status

The design is **not signed off**, and the first full pass (scan, clock
trees, routing, GDS and whole sign-off at both levels) is **open**: both
levels are routed with GDS, but neither whole `signoff run` had finished
its DRC, and four of the project's own checks had not finished on the
final netlists.

- Closed: `rx_core` routes (outline 1,222.08 x 1,493.10 um, 499.76 um
  spine, 80 um channels, fenced lanes, one mouth crossing a net;
  `runs/r13`). Global route has no overflow, detailed route and its antenna
  rounds end clean, and the GDS and views are written (`runs/r15`).
- Closed: the chip is routed on the routed partition's views, with 0
  router markers, its ECO, seal ring, metal and Activ fill and GDS
  (`runs/r16`). The kit's metal filler ran out of memory on the chip; the
  flow's own tiled metal fill replaces it.
- Closed: RTL freeze on the RTL of a7d38b8, outline derived at 52%
  (`runs/r14`): chip core 2,063.52 x 1,572.48 um, die 2,773.92 x
  2,283.12 um.
- Open: `rx_core` misses setup by 1.033 ns at the slow corner. Lane copies
  of `fold_set` and `fold_add` (RTL) gave -0.988 ns and are not adopted; a
  sizing ECO with extraction in a session of its own reached -0.30 ns, but
  its detailed route did not converge (`runs/r17`). The cause found is
  small cells driving long wires to the product and energy registers,
  which sit outside the lane fences; the next step is in the flow.
- Open: chip hold misses at the report SRAMs' data pins (-0.129 ns at
  slow, -0.087 ns at fast, `runs/r16`) and one SRAM pin's slew.
- Open: DRC at both levels (the partition's DRC decks were killed for
  want of memory, 18 to 32 GB each, with both levels' DRC running at once;
  the chip's had not finished), lvs at both levels (cells that
  the check finds only in the GDS), equiv and rtl at the chip (the
  partition's scan inputs; 137 undecided tracker registers).
- Open: strobe-latency, scan-shift, clock-tree and ir-drop on the final
  netlists had not finished; reset-xprop passes and flat-timing fails
  (func slow setup -1.204 ns, hold -0.158 ns) on them (`runs/r16`).

`rx_core`'s whole `signoff run` on its routed database (932e8a0) passes
lock, design, size, structure, placement, antenna, grid, crossings, macros,
equiv, bench, parasitics, corners, exceptions, clocks, constrained, sdc,
coverage, power, routing, ir, gatesim, mutants and rtl; slack, electrical
and lvs are open, and DRC had not finished. The chip's run passes lock,
design, size, placement, structure, grid, antenna, crossings, bench,
parasitics, corners, constrained, macros, sdc, exceptions, power, coverage,
ir, routing, gatesim, mutants and clocks (once its stale pending row is
removed); electrical, slack, lvs, equiv and rtl are open, DRC and levels
had not finished. Every miss stands in `signoff/pending`.

Figures below come from builds of commit 932e8a0 (the flow and RTL of this
commit; `runs/runs.rst`), unless a row names an earlier run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` routed, extracted: -1.033 ns; chip (partition by its views) setup met at all corners; flat over both levels -1.204 ns | r15, r16 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met in both modes at all corners | r16 |
| Hold at fast corner | met | `rx_core` +0.021 ns; chip -0.087 ns (report SRAM inputs); flat -0.107 ns | r15, r16 |
| Strobe latency | within 18 core cycles of the deciding sample | 15.1 cycles in the RTL bench, 14.31 cycles in the synthesized-netlist simulation over five word positions and eight clock phases; final netlist not finished | bench, checks |
| Frame cycles | under 12,000 | 8,252 (`FIGURE frame_cycles`, workload run) | bench |
| Cells | about 33,000 | 41,235 at L = 8 (38,158 without buffers and ties), 16% over | r01 |
| Starting utilization | 52% | 52.00% (core 2,063.52 x 1,572.48 um, die 2,773.92 x 2,283.12 um) | r14 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | signoff clocks passes at the chip; own check over both levels not finished (earlier: 3.359 ns, 0.784 ns on interim views) | r16, r25 |
| ADC clock insertion | near 1.1 ns at the pad registers | 1.42 to 1.99 ns (interim views); not measured again | r25 |
| Static IR drop | 3% per rail, 1.5% a level | `signoff` ir passes at both levels | r16 |
| Sign-off | SIGNOFF PASS at both levels | no verdict: both whole runs stopped in DRC; misses listed above | r16 |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS counts as signed off. It also uses Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy, and the
IHP SG13G2 kit under `$PDK_ROOT/ihp-sg13g2`.

## Commands

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model self-test (and its injected faults), `signoff run --only lock,design,bench` and mutants at both levels, the `rx_core` flow through placement with the CI checks and the floorplan check (with its failing inputs), `signoff run --early` at both levels |
| `make flow` | both levels through placement; `make rx_core-final sindhu_tdoa-final sindhu_tdoa-gds` go on to the routed, sealed and filled GDS |
| `make checks` | the project's own checks (`doc/checks.rst`) |
| `make images` | the routed pictures of both levels in `runs/` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the bench at both levels through `signoff` |

`build/` holds every result and is rebuilt from the committed files.

## Open

- `rx_core` setup (-1.033 ns) and its electrical misses, the LVS cell
  comparison (fill cells) and its DRC figure.
- The chip redone on the routed partition's views, its whole sign-off, and
  its clock skew over both levels and ADC clock insertion on that layout.
- The ECO stage extracts parasitics in the session that saves the
  database, which drops the router's patches; levels without ECO repair now
  save first, and the chip's ECO with repair still has the problem.
- The project's own checks on the final netlists of both levels.
- Mutation: mutant 104 survives and cannot change an output (reasoning,
  not a finished proof). A probe with another draw (`--seed 2`) catches
  27 of 30 and 18 of 20; its survivors 15, 27, 100 and 108 and `scan_en` in
  function mode have no test (`runs/r04_tests.rst`).
- The bench's eleven runs take 52 s inside `signoff` on a loaded machine,
  over the 40 s that keeps gate simulation and mutants quick.
- The design is 16% above the planned 33,000 cells.
