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

The design is **not signed off**. The first full pass is complete: both
levels are routed with GDS, a whole `signoff run` has been made at both
levels in both modes with every miss listed in `signoff/pending`, the
project's own checks have run on the final netlists, and RTL freeze is
declared. What stays open is below and in `signoff/pending`.

- Closed: `rx_core` routes (outline 1,222.08 x 1,493.10 um, 499.76 um
  spine, 80 um channels, fenced lanes, one mouth crossing a net;
  `runs/r13`), with no global-route overflow, 0 router markers, GDS and
  views (`runs/r15`). Its repair now works to a 0.6 ns slew at global
  route, which took routed setup from -1.033 to -0.893 ns (`runs/r18`).
- Closed: the chip is routed on the routed partition's views with 0 router
  markers, ECO, seal ring, metal and Activ fill and GDS (`runs/r16`). Far
  clock sinks are buffered after the tree, so hold repair sees them, and
  the chip's setup, hold and electrical checks now pass (`runs/r18`).
- Closed: RTL freeze on the RTL of a7d38b8, outline derived at 52%
  (`runs/r14`): chip core 2,063.52 x 1,572.48 um, die 2,773.92 x
  2,283.12 um.
- Closed: whole sign-off at both levels (commit 988b7d4 builds).
  `rx_core`: SIGNOFF OPEN, 26 checks pass (lock, drc and lvs among them),
  slack and electrical open. Chip: SIGNOFF OPEN, 28 checks pass (lock,
  slack, electrical, lvs, equiv and rtl among them), drc and levels open.
- Open: `rx_core` setup -0.893 ns at slow (lanes' fold registers into
  their energy and product registers). Four attempts have missed it
  (lane copies and a sizing ECO, `runs/r17`; slew repair, adopted, and
  wire capacitance scaled to the extraction, `runs/r18`). What limits it
  is one 7.3 ns cycle for the lane sums across the channels; a pipeline
  stage or a wider floorplan is what is left.
- Open: `rx_core` electrical: three lag clock-gate roots drive 16 sinks
  (limit 8), and `scan_in[0]` and `scan_in[1]` reach their first scan
  flop with no buffer.
- Open: chip DRC, 10 rules of fill and density: global GatPoly (12.25%
  against 15%), Metal1 (34.11% against 35%) and Metal2 (29.21%)
  density, Metal1 to Metal5 coverage in 800 um windows (the partition
  has no fill of its own), and 20 and 6 filler spacing markers on Metal2
  and Metal3 from the tiled metal fill. No GatPoly fill is drawn yet.
- Open: the chip's `levels` check, until `rx_core` signs off.
- Open, project checks on the final netlists (`runs/r18`): flat timing
  over both levels (func slow setup -1.130 ns, hold -0.023 ns at fast),
  clock tree (core insertion up to 3.570 ns against 3.5 ns, skew
  1.012 ns against 0.6 ns, ADC registers 1.481 to 1.957 ns against near
  1.1 ns) and IR drop at the chip top (1.59% VDD, 1.94% VSS against the
  1.5% share). Scan shift (all four chains exact), reset x-propagation
  (0 unknown values) and strobe latency (13.72 cycles against 18, with
  the SDF of the slow corner) pass.

Figures below come from builds of commit 988b7d4 (the flow and RTL of this
commit, whose stages up to the ECO are those of 1885e4a; `runs/runs.rst`),
unless a row names an earlier run.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` sign-off -0.893 ns; chip (partition by its views) met at all corners; flat over both levels -1.130 ns | r18 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met in both modes at all corners | r18 |
| Hold at fast corner | met | `rx_core` +0.002 ns; chip +0.011 ns; flat -0.023 ns | r18 |
| Strobe latency | within 18 core cycles of the deciding sample | final netlist with the SDF of the slow corner: 13.72 cycles (100.2 ns) over five word positions and eight ADC phases; at zero delay plus the pad's 4.207 ns: 14.31 cycles; RTL bench 15.1 cycles | r18, bench |
| Frame cycles | under 12,000 | 8,252 (`FIGURE frame_cycles`, workload run) | bench |
| Cells | about 33,000 | 41,235 at L = 8 (38,158 without buffers and ties), 16% over; synthesized netlists of 1885e4a: 27,873 (`rx_core`) and 15,830 (chip top) | r01, r18 |
| Starting utilization | 52% | 52.00% (core 2,063.52 x 1,572.48 um, die 2,773.92 x 2,283.12 um); routed chip 55.9%, `rx_core` 74.7% | r14, r18 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | 2.558 to 3.570 ns, skew 1.012 ns (own check); signoff clocks passes at both levels | r18 |
| ADC clock insertion | near 1.1 ns at the pad registers | 1.481 to 1.957 ns at the 30 ADC registers | r18 |
| Static IR drop | 3% per rail, 1.5% a level | `signoff` ir passes at both levels; own check: `rx_core` 0.29% / 0.23%, chip top 1.59% / 1.94% (VDD / VSS), 1.85% / 1.94% from the pads | r18 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF OPEN at both levels | r18 |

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

- `rx_core` setup (-0.893 ns) and its electrical misses; the chip's fill
  and density rules; the clock-tree, IR-drop and flat-timing misses above.
- The partition's ECO stays off (`eco_repair = 0`): a sizing ECO's
  detailed route did not converge (`runs/r17`).
- Mutation: mutant 104 survives and cannot change an output (reasoning,
  not a finished proof). A probe with another draw (`--seed 2`) catches
  27 of 30 and 18 of 20; its survivors 15, 27, 100 and 108 and `scan_en` in
  function mode have no test (`runs/r04_tests.rst`).
- The bench's eleven runs take 52 s inside `signoff` on a loaded machine,
  over the 40 s that keeps gate simulation and mutants quick.
- The design is 16% above the planned 33,000 cells.
- `rtl` at the chip rests on 20,000 random cycles, not a proof, for 113 of
  6,574 compare points (the tracker multiplier).
