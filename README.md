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

Three releases are cut. Each is **signed off by the `signoff` command**
(SIGNOFF PASS) with every project check passing, on the standard-cell
Liberty named in the table. The repository carries the branch `main`
alone, so a release is checked out by its commit (tag it again if
wanted).

| Release | Commit | What it is | Standard-cell Liberty | Signed off by | Record |
| --- | --- | --- | --- | --- | --- |
| 1.2 (current) | 7ecc28a | release 1.1's die repaired by an ECO to meet timing on the kit's current Liberty: two gates resized in `rx_core`, 32 useful-skew clock buffers and three sized cells in the chip's tracker (`eco/`, `doc/release_1.2.rst`) | the kit's own, revision 0.1.4; the timing group also passes on 0.1.3 | `make eco2-signoff` on commit f5cf239: SIGNOFF PASS at both levels (`rx_core-lib014` 30 checks, chip 32, `frozen` and `record` among them), timing on 0.1.3 PASS at both levels, every project check and `check-port-slack` PASS; `signoff run --release` SIGNOFF PASS at both levels (r44) | `runs/r42_lib014_measure.rst`, `runs/r43_eco2.rst`, `runs/r44_release_checks.rst` |
| 1.1 | bc9f4a1 | release 1.0's chip with the scan branches of the `irq`, `strobe_pd` and `strobe_sfd` registers buffered, by an ECO on 1.0's final database (`doc/release_1.1.rst`) | the flow platform's copy, revision 0.1.3 | `make eco-signoff` on commit b01a2d8 (r41), repeated on 185c17c (r44) | `runs/r41_eco1.rst` |
| 1.0 | cc87095 | the design as built by `make signoff` (`doc/release_1.0.rst`) | the flow platform's copy, revision 0.1.3 | `make signoff` on commit 28854ab (r38), repeated on 6bcf402 (r39) and 185c17c (r44) | `runs/r38_read_channel_clock.rst`, `runs/r39_release_check.rst` |

A board team builds from release 1.2. Its design files, stage inputs and
configurations are unchanged on `main` (no stage of 1.0 or 1.1 rebuilt in r44);
later commits add records, the ECO router analysis, 1.0's mended strict
antenna target and the corrected strobe latency check of r44, so a
checkout of `main` rebuilds and checks the same die. On 0.1.4, release 1.1 misses setup
by 0.193 ns in the chip and 0.049 ns in the partition (r42), so 1.0 and 1.1
stand only on the superseded 0.1.3. The ECOs leave 1.0's RTL, constraints
and flow as they are: `make signoff` still rebuilds and signs off 1.0,
`make eco` builds 1.1 from 1.0's final chip database in
`build/sindhu_tdoa_eco1/`, and `make eco2` builds 1.2 from 1.0's final
partition and 1.1's final chip in `build/rx_core_eco2/` and
`build/sindhu_tdoa_eco2/`.

### Release 1.2

Release 1.2 is record `runs/r43_eco2.rst`: `make eco2-signoff` on commit
f5cf239, clean tree at the start, on this machine's 1.0 and 1.1 builds.
Repair rounds time each level on 0.1.4 with parasitics extracted in a
session of their own. Only fillers are displaced, the nets on changed
cells are routed again (the router also took up 26 and 35 others, r44), the
partition's views are written again on 0.1.4, and fill is redone only in
the tiles that the changed shapes reach. Its summary:

| Run or check | Result |
| --- | --- |
| `rx_core` on 0.1.4 (`rx_core-lib014`) | SIGNOFF PASS: 30 checks (`frozen`: 2 cells resized, 32 nets rerouted; `record` against its own figures, written once in f5cf239; setup +0.032 ns, hold +0.016 ns) |
| chip on 0.1.4 | SIGNOFF PASS: 32 checks (`frozen`: 32 cells added, 3 resized, none moved, 86 nets rerouted, the clock tree's 52 changes excepted; `record` within tolerance of 1.0's figures; register setup +0.008 ns at an ADC pad register, hold +0.021 ns) |
| timing group on 0.1.3 | PASS at both levels (`rx_core` setup +0.268 ns, hold +0.047 ns; chip register setup +0.031 ns, hold +0.048 ns) |
| project checks on 1.2's files, timed on 0.1.4 | all pass: port-slack (`irq` +1.838 ns against 1.5, `strobe_pd` +2.001, `strobe_sfd` +1.846), clock-tree (2.710 to 3.190 ns, skew 0.480 ns), flat-timing (setup met, hold +0.020 ns), ir-drop (2.27% VDD, 1.74% VSS), scan-shift (all four chains exact), reset-xprop, pad-map, strobe-latency (worst 14.72 cycles, 107.5 ns, from a simulation that applied no delay, r44; with the SDF's cell delays applied (r44): worst 15.66 cycles (114.3 ns) on 1.2, 15.68 cycles (114.5 ns) on 1.0) |

The kit notes' strict antenna deck on 1.2's GDS (`make eco2-antenna`)
finds 8 items, all one input gate of the high report SRAM (x 538.4 um,
y 1,815 um) at a cumulative ratio of 203.4 against 200, which the kit's
notes let stand up to 220. The same 8 items appear on 1.1's GDS, so the
ECO did not make them. Sign-off's `antenna` check passes at both levels.

`make eco2-handoff` (the hand-off from 1.2's folders, the partition's
Liberty from its views on 0.1.4) ended HANDOFF PASS, and each of its checks
failed on its broken copy.

A clone with an empty build folder rebuilt 1.0 (1 h 53 min), then 1.1 and
1.2 (29 min). Its partition, in 1.0 and in 1.2, equals the signed-off one
(database, netlist, views, GDS content). Its 1.0 chip does not: the ECO
stage's closing rounds gave three more antenna diodes, so its 1.1 and 1.2
chips differ as well. `make eco2-signoff` on the clone's builds ended
SIGNOFF PASS at both levels, timing on 0.1.3 PASS and every project check
PASS except `strobe-latency`, which failed on its own time-out with the
machine loaded (r43); run again in r44, it passed.

Checked again in r44, on commit 185c17c (clean tree): `make signoff`
(1.0) and `make eco-signoff` (1.1) each ended with every line PASS, with
their releases' figures; `signoff run --release` on release 1.2 ended
SIGNOFF PASS at both levels (`rx_core-lib014` 30 checks, chip 32). r43's
strobe latency runs had failed only on the check's own time-out of
3,600 s a phase, which this machine's phases (2,900 to 3,660 s) reach
without any overload; it is now 7,200 s.

r44 also found that the strobe latency check's gate-level simulation had
applied no SDF delay at all, in every run since it was given an SDF:
OpenSTA writes the slow delays as (min::max) with the typical value empty,
and Icarus takes the typical value; besides, its reader stopped at the
first mux2 cell of a 0.1.3 SDF or the first SRAM of a 0.1.4 one, split
escaped instance names at their dots and placed no wire delay. So the
14.72 cycles of r38, r41 and r43 (and of r44's first runs) came from a
zero-delay simulation with the strobe pad's delay left out as well; with
sign-off holding each strobe to its pin within 10 ns of its launching
edge, the latency at the pin was at most 16.09 cycles against 18
(reasoning, not a measurement). The check now simulates copies that
Icarus annotates in full (every cell but the SRAMs, which keep their
models' delays; wire delays still left out), with each triple's maximum
as its typical value, and fails on any annotation fault. With the delays
applied (commit c4734be) it measured a worst of 15.66 cycles (114.3 ns)
on release 1.2 and 15.68 cycles (114.5 ns) on 1.0, against 18 and within
that bound.

The clean-clone rebuild's 1.2 passed every project check in r44 (its
strobe latency still from the zero-delay simulation, before the triples
were mended), so the clone's `make eco2-signoff` summary now ends every
line PASS. Details, and the untouched nets that 1.2's router changed, are
in `runs/r44_release_checks.rst`.

### Release 1.1

Release 1.1 is record `runs/r41_eco1.rst`: `make eco-signoff` on commit
b01a2d8, clean tree at the start, on 1.0's builds. The ECO puts a buffer on
the scan branch of each board output register, in filler sites beside it,
and routes only the six changed nets again; the released seal ring, grid,
partition and fill are kept, and fill is redone only in the tiles that the
new wires reach. Its summary:

| Run or check | Result |
| --- | --- |
| `rx_core` | SIGNOFF PASS (the r39 run, on the same partition) |
| ECO whole run | SIGNOFF PASS: 32 checks pass (`frozen`: 3 cells added, none moved or removed, 6 nets rerouted; `equiv` against 1.0's synthesized netlist; `record` within tolerance of 1.0's figures; drc, lvs, slack and gatesim among them) |
| project checks on the ECO's files | all pass: port-slack (`irq` +1.861 ns against 1.5, `strobe_pd` +2.022, `strobe_sfd` +1.867), clock-tree (2.690 to 3.166 ns, skew 0.476 ns), flat-timing (hold +0.047 ns), ir-drop (2.27% VDD, 1.74% VSS), scan-shift (all four chains exact), reset-xprop, pad-map, strobe-latency (worst 14.72 cycles, 107.5 ns) |

`make handoff` with the ECO's folders (`doc/integration.rst`, hand-off)
passed, and `make handoff-fails` failed each check on its broken copy.
`signoff run --release` on the ECO's configuration ended SIGNOFF PASS (32
checks). `make signoff` on release 1.0, repeated in a clone of commit 0586fc8
with a copy of the 1.0 builds, ended SIGNOFF PASS at
both levels (29 and 31 checks, lock and record compared), and its project
checks all passed when run again with eight jobs (r41).

### Release 1.0

Release 1.0's builds are those of record `runs/r38`: one
`make signoff` (with `SIGNOFF_RECORD=1`) on commit 28854ab, clean tree,
which rebuilt the chip to its sealed and filled GDS on the partition built
at commit c450324 (its inputs unchanged since), ran a whole `signoff run` at
each level and every project check. Its summary (its only local change is
the figures file that `--record` writes, committed in f46742d):

| Level or check | Result |
| --- | --- |
| `rx_core` whole run | SIGNOFF PASS: 28 checks pass (gatesim 22 of 22, setup +0.192 ns, hold +0.047 ns among them) |
| `sindhu_tdoa` whole run | SIGNOFF PASS: 30 checks pass (gatesim, levels, slack, electrical, drc, lvs, antenna, rtl, equiv, ir and goals among them; setup +0.031 ns at the worst register, an ADC pad register, +0.041 ns inside the core domain, 0.000 ns at the lockup latches; hold +0.048 ns) |
| project checks | all seven pass: clock-tree (insertion 2.690 to 3.167 ns, skew 0.476 ns), flat-timing (setup met, hold +0.047 ns), ir-drop (2.27% VDD, 1.74% VSS), scan-shift, reset-xprop, pad-map and strobe-latency (worst 14.72 cycles, 107.5 ns) |
| release check (`runs/r39_release_check.rst`) | on commit 6bcf402, clean tree, the same builds: `make signoff` every line PASS (`rx_core` 29 checks, chip 31, the `record` check finding all 27 recorded figures equal), `make handoff` HANDOFF PASS, `signoff run --release` SIGNOFF PASS at both levels (29 and 31 checks) |

A fresh clone of cc87095 with no build folder rebuilt both levels to the
sealed and filled GDS (1 h 50 min) and its whole runs ended SIGNOFF PASS at
both levels (lock not compared there); its netlists equal the signed-off
ones, but the ECO stage's routing is not bit-exact (`runs/r39_release_check.rst`).

The integration notes' pin figures, the design review table, the bus plan
(tables and prose), the checks status table and the routed pictures all
come from the r38 builds.

Closed in r38:

- `check-clock-tree`: the channel between the report SRAMs opens only at
  its east end, and the tree builder had driven its western leaves from
  below the low SRAM (skew 0.678 ns in r37). The chip's clock tree stage
  now gives the channel's leaves branch buffers inside the channel, fed
  from the tree net beside its mouth, and gives a late sink far from every
  leaf with room a copy of the nearest leaf; skew 0.476 ns.
- A fanout miss that the rebuild showed: removing a rebuffer chain in the
  ECO gave one buffer nine loads. A chain whose removal would break the
  fanout limit now keeps its last cell.

`signoff/pending` is empty. Open (weaknesses that no bar fails):

- Mutant 104 of the chip's control draw (its unit-level proof passes, the
  rule it rests on is unproved at `rx_core`, `make formal-m104`), survivors
  27 and 108 of the chip's second draw and 0, 3, 7 and 104 of the
  partition's second draw, whose bars pass (`runs/r34_mutant_tests.rst`,
  `runs/r36_seed2_tests.rst`).
- Sign-off's RTL comparison passes at both levels, but not as a full
  proof: 113 of the chip's 6,575 compare points (tracker multiplier
  groups, release run) and about 20 of the partition's rest on 20,000
  random cycles, as its notes say.
- The cell count: 43,561 synthesized cells in r38 (27,731 in `rx_core`,
  15,830 at the chip top, buffers and ties included), 32% over the plan's
  33,000. The 16% quoted before release 1.1 was r01's count without
  buffers and ties. Sign-off's size bars (34,000 and 32,000 a level) pass.
  The specification now states the measured count as the planned size.
- Releases 1.0 and 1.1 stand on the flow platform's standard-cell Liberty
  (revision 0.1.3) alone: on the kit's 0.1.4 they miss setup (r42).
  Release 1.2 meets both. The flow itself still reads 0.1.3, and only the
  ECO scripts and release 1.2's configurations read 0.1.4.
- Release 1.2 on 0.1.4 leaves the ADC bus 0.008 ns of setup slack at
  `adc_word[23]` (0.031 ns on 0.1.3); the ECO repaired only endpoints that
  missed, and the board note in `doc/integration.rst` gives the figure.
- The release 1.2 ECO's detailed router also routed again nets that its
  script did not touch: 26 in `rx_core` and 35 in the chip (r43 had
  miscounted them as 29 and 45). r44 (`make eco2-reroute`) shows why: 26
  at each level lie within 90 um of the new wires, where the router's
  repair passes rip up neighbours; the chip's other 9 surround release
  1.1's scan branch nets, where the router finds 8 places that miss 1.1's
  own 1.0 um scan-branch spacing near pins and mends them, as it does with
  no edit at all. Release 1.1 therefore misses that project rule (not a
  kit rule) at 8 places; 1.2 keeps it.
- The gate-level strobe latency simulation leaves wire delays out. Since
  r44 it annotates every cell but the SRAMs (which keep their models'
  delays); Icarus places SDF wire delays only with `-ginterconnect`, and
  with it could not place about 58,000 of them and the bench failed (one
  phase, run while no cell delay applied, not studied further). Sign-off's
  timing and `check-flat-timing` include the wires. The whole
  `make signoff` and `make eco-signoff` of r44 ran the earlier check,
  which applied no delay; 1.0's and 1.1's netlists were then measured
  with the delays (15.68 and 15.66 cycles).
- The strict antenna deck finds one input gate of the high report SRAM at
  a cumulative ratio of 203.4 against 200 in all three releases (within
  the 220 that the kit's notes let stand; `make sindhu_tdoa-antenna` for
  1.0, run in r44, `make eco2-antenna` for 1.2).
- Release 1.0 only: the `irq` output has 0.65 ns of setup slack at 10 pF
  in r38 (1.64 ns in r37), because its register, a size-1 scan flop, also
  drives 808 um of scan wire to the lockup latch at the end of chain 3.
  Release 1.1 buffers that branch (+1.861 ns, `runs/r41_eco1.rst`).
- The partition's ECO stage of the 1.0 flow is not bit-exact between
  rebuilds: its runs part inside the global or detailed router after the
  hold repair, not in the project's scripts (`runs/r40_eco_repeat.rst`).
  Four one-thread probes agreed, which does not yet show that one thread
  repeats. The 1.0 flow is left as it is.
- The bench's time against the plan's 40 s: 36.9 s at either level with
  the runs one at a time on a quiet machine, but sign-off sums the runs'
  times, and side by side they read 31 to 47 s (`runs/r39_release_check.rst`).

Figures below come from the whole runs and checks of r38 (commit 28854ab),
except where the run column names r39 (commit 6bcf402, the same builds).
`runs/runs.rst` gives each record's commit.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` sign-off +0.192 ns; chip (partition by its views) +0.031 ns at the worst register (an ADC pad register), +0.041 ns in the core domain, 0.000 ns at the lockup latches; flat over both levels met | r38 |
| ADC clock, SPI clock | 99.84 MHz, 20 MHz | chip setup met for both clocks in both modes at every corner | r38 |
| Hold at fast corner | met | `rx_core` +0.047 ns; chip +0.048 ns, both modes at every corner; flat +0.047 ns | r38 |
| Strobe latency | within 18 core cycles (131 ns) of the deciding sample | final netlist: worst 14.72 cycles (107.5 ns) over all eight ADC phases and five word positions in r38, from a simulation that applied none of the SDF's delays and no pad delay (found in r44; at most 16.09 cycles with sign-off's 10 ns output budget); with the SDF's cell delays applied (r44): worst 15.66 cycles (114.3 ns) on 1.2, 15.68 cycles (114.5 ns) on 1.0; RTL bench 16.11 cycles (`test=queuefull`) | r38, r44 |
| Board outputs at 10 pF | at the pin within 10 ns of the launching edge; release 1.1 also asks `irq` for 1.5 ns of setup slack and the strobes for their 1.0 slack | 1.0: `irq` +0.652 ns, `strobe_pd` +1.867 ns, `strobe_sfd` +1.703 ns; 1.1: +1.861, +2.022 and +1.867 ns (`check-port-slack` on its sign-off run) | r38, r41 |
| Frame cycles | under 12,000 | 8,251 (`bench_frame_cycles`) | r38 |
| Cells | about 33,000 | 43,561 synthesized: 27,731 (`rx_core`) and 15,830 (chip top), buffers and ties included, 32% over | r38 |
| Die and starting utilization | 52%, die at most 6,333,200 um2 | 52.4% at the start (floorplan check, target 52% within 5, run on the r38 placed database for r39); die 6,333,190 um2 (goal passes); routed chip with both levels 57.0%, `rx_core` 75.2% (clock check of r38) | r38, r39 |
| Clock insertion and skew | 3.5 ns, 0.6 ns over both levels | 2.690 to 3.167 ns, skew 0.476 ns (own check); `clocks` passes at both levels | r38 |
| Static IR drop | 3% per rail, shared between the levels | sign-off `ir` passes at both levels; pads to a cell 2.27% VDD, 1.74% VSS | r38 |
| Fill and density | the kit's DRC | chip DRC passes (3 of 3 groups); `rx_core` DRC passes | r38 |
| Bench time | 40 s | 36.9 s (chip) and 37.0 s (`rx_core`) with the runs one at a time on a quiet machine; 31 to 47 s with runs side by side (release runs 32.7 s and 41.6 s) | r39 |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels (`rx_core` 28 checks, chip 30, with `--record`); repeated on 6bcf402 (29 and 31, `record` passing); `--release` SIGNOFF PASS (29 and 31) | r38, r39 |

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
| `make eco-signoff` | release 1.1: after `make eco`, a whole `signoff run` of the ECO's chip (never recorded, the partition's last run reused unless its report is missing), every project check and `check-port-slack` on its files, and one line per run and per check in `build/signoff/eco1_summary.txt`; it fails unless every line says PASS |
| `make eco2-signoff` | release 1.2: after `make eco2`, a whole `signoff run` of each level on the kit's Liberty 0.1.4 (`signoff/rx_core_eco2.toml`, variant `rx_core-lib014`, and `signoff/sindhu_tdoa_eco2.toml`), the timing group of each on 0.1.3, every project check and `check-port-slack` on 1.2's files timed on 0.1.4, and one line per run and per check in `build/signoff/eco2_summary.txt`; it fails unless every line says PASS |
| `make eco2` | release 1.2: the repair rounds on copies of 1.0's final partition and 1.1's final chip, the partition's views on 0.1.4 (and on 0.1.3 for the timing runs), and both levels' GDS with fill redone where the edits reach, in `build/rx_core_eco2/` and `build/sindhu_tdoa_eco2/`; `make eco2-handoff` builds and checks its hand-off, `make eco2-antenna` runs the strict antenna deck on its GDS, `make eco2-images` redraws its pictures |
| `make eco-fill-rules-fail` | shows `eco/gds.py` stopping on a metal fill rule that differs from the released fill's |
| `make eco` | release 1.1: the ECO on a copy of 1.0's final chip database, its extraction and path reports before and after, and its sealed, filled GDS, in `build/sindhu_tdoa_eco1/`; `make eco-images` redraws the edited row's pictures in `runs/` |
| `make flow` | both levels through placement; `make rx_core-final sindhu_tdoa-gds` go on to the routed, sealed and filled GDS |
| `make checks` | the project's own checks (`doc/checks.rst`); `make checks-fail` feeds each a broken input |
| `make handoff` | the hand-off in `build/handoff/` (chip GDS, LEF, partition Liberty, netlists with and without supplies, sign-off SPEF, SDC, `MANIFEST`) from the final databases and the last whole sign-off runs, never running the flow; `make handoff-fails` shows its checks failing on a broken copy. `HANDOFF_CHIP`, `HANDOFF_CHIP_SIGNOFF` and `HANDOFF` take the chip from another build and run, such as the ECO's, into another folder, and `HANDOFF_PARTITION`, `HANDOFF_PARTITION_SIGNOFF` and `HANDOFF_VIEWS` the partition |
| `make check-pad-map` | the routed chip's pads against the pin table of `doc/integration.rst` and `doc/pad_map.rst`; `make check-pad-map-fails` feeds it broken inputs |
| `make bus-plan` | regenerates `doc/bus_plan_tables.rst` from the routed databases and the sign-off runs; `make bus-plan-fails` shows it failing on a bad input |
| `make formal-m104` | the formal run on mutant 104 of the first-path unit (`formal/`) |
| `make images` | the routed pictures of both levels in `runs/` |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench` | the bench at both levels through `signoff` |

`build/` holds every result and is rebuilt from the committed files.
