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
trees, routing, GDS and whole sign-off at both levels) is **open**.

- Closed: `rx_core` routes. Its outline is 1,222.08 x 1,493.10 um with a
  499.76 um spine and 80 um channels; each lane is synthesized on its own
  and fenced into its channel, and every net crosses a channel's mouth once
  through a buffer (`runs/r13`). Global route has no overflow, detailed
  route and its antenna rounds end clean, and the GDS and views are written
  (`runs/r15`).
- Closed: RTL freeze is declared on the RTL of a7d38b8 with the outline
  derived at 52% (`runs/r14`): chip core 2,063.52 x 1,572.48 um, die
  2,773.92 x 2,283.12 um.
- Open: `rx_core` misses setup by 1.033 ns at the slow corner (paths from
  `fold_set` into the lanes). A registered copy of `fold_set` in each lane
  is the planned RTL change, with `runs/r15` as its reason. A sizing ECO
  reached -0.30 ns, but its route stopped on DRT-1010, so ECO repair is off
  at the partition.
- Open: the chip has not yet been redone on the routed partition. A run on
  the partition's clock-tree views reached detailed route and ECO, and its
  fill step was killed (exit 137). The chip's sign-off figures in
  `signoff/pending` are still those of the first partition's interim views
  (`runs/r30`).
- Open: the project's own checks (`doc/checks.rst`) have not been run on
  the final netlists of both levels.

`rx_core`'s whole `signoff run` on its routed database passes lock, design,
size, structure, bench, coverage, mutants, gatesim, crossings, equiv, rtl,
placement, macros, grid, routing, antenna, power, ir, corners, parasitics,
constrained, exceptions, sdc and clocks (routing, antenna, rtl and clocks
were reported as failing only because their old pending rows named them,
and those rows are now removed). It fails slack, electrical and lvs,
which stand in `signoff/pending`, and its DRC had not finished when the run
was stopped.

Figures below come from runs at commits f1e8e7b to 46492ad
(`runs/runs.rst`), unless a row names an earlier run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` routed, extracted: -1.033 ns (placed -0.072, tree +0.059); chip 0.000 ns on the first partition's interim views | r15, r25 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met in both modes at all corners (interim views) | r30 |
| Hold at fast corner | met | `rx_core` +0.021 ns routed; chip +0.035 ns functional, -0.004 ns shift (interim views) | r15, r30 |
| Strobe latency | within 18 core cycles of the deciding sample | 15.1 cycles in the RTL bench, 14.31 cycles in the synthesized-netlist simulation over five word positions and eight clock phases | bench, checks |
| Frame cycles | under 12,000 | 8,252 (`FIGURE frame_cycles`, workload run) | bench |
| Cells | about 33,000 | 41,235 at L = 8 (38,158 without buffers and ties), 16% over | r01 |
| Starting utilization | 52% | 52.00% (core 2,063.52 x 1,572.48 um, die 2,773.92 x 2,283.12 um) | r14 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | 3.359 ns, 0.784 ns (chip on interim views) | r25 |
| ADC clock insertion | near 1.1 ns at the pad registers | 1.42 to 1.99 ns (interim views) | r25 |
| Static IR drop | 3% per rail, 1.5% a level | `signoff` ir passes on the routed `rx_core`; chain check 1.09% VDD at placement | r15, checks |
| Sign-off | SIGNOFF PASS at both levels | `rx_core`: 24 checks pass, slack, electrical and lvs fail, DRC not finished; chip not yet run on the routed partition | r15, r30 |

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
