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
flow reads the kit's own standard-cell Liberty (revision 0.1.4) and
carries release 1.1's fix, so a new layout of both levels replaces release
1.2's ECO.

Record r46 (`runs/r46_layout.rst`) laid that layout out and signed it off
on commit e6c3fb0: the whole `signoff run` of each level ends SIGNOFF PASS.
It is not a release: the items below stay open, and `signoff run
--release` admits none. Release 1.2 stays the one a board team builds
from, with the workarounds for the two faults that `doc/integration.rst`
gives.

| Release | Commit | What it is | Standard-cell Liberty | Signed off by | Record |
| --- | --- | --- | --- | --- | --- |
| 1.2 (current) | 7ecc28a | release 1.1's die repaired by an ECO to meet timing on 0.1.4 (`doc/release_1.2.rst`) | 0.1.4 | `make eco2-signoff` on commit f5cf239 (r43), `signoff run --release` (r44) | `runs/r43_eco2.rst`, `runs/r44_release_checks.rst` |
| 1.1 | bc9f4a1 | release 1.0's chip with the board outputs' scan branches buffered by an ECO (`doc/release_1.1.rst`) | the flow platform's copy, 0.1.3 | `make eco-signoff` on commit b01a2d8 (r41), repeated on 185c17c (r44) | `runs/r41_eco1.rst` |
| 1.0 | cc87095 | the design as built by `make signoff` (`doc/release_1.0.rst`) | 0.1.3 | `make signoff` on commit 28854ab (r38), repeated (r39, r44) | `runs/r38_read_channel_clock.rst`, `runs/r39_release_check.rst` |

Releases 1.0 to 1.2 carry both faults above. Their ECO scripts, make files
(`eco/`, `eco/mk/`) and sign-off configurations (`signoff/*_eco1.toml`,
`signoff/*_eco2.toml`) stay in the tree but outside the build and CI: they
run at commit b50435e, the last commit whose RTL and flow are 1.0's.

### The new layout (r46)

Record r46 built both levels with the mended RTL and the flow of commit
e6c3fb0: the chip's synthesis keeps its Kogge-Stone carries
(`generic_abc = 0`), the chip's global route keeps clock nets out of
detours round the partition, every report SRAM input has an antenna diode,
the partition's ECO stage buffers slow macro inputs and puts at most two
useful-skew buffers on a register, and the metal fill fills the strips
that its large squares miss. Record r45 holds the first layout from the
mended RTL, which missed setup at the chip.

| Run or check | Result |
| --- | --- |
| bench, coverage, mutants (both levels) | pass in both whole runs; the locked `test=chipreset` check of a frame begun in reset and `test=sfdalign` fail on the previous RTL (r45) |
| `rx_core` whole run | SIGNOFF PASS, 28 checks: setup +0.035 ns, hold +0.032 ns, 74.5 mW, IR drop 0.10%, drc and lvs among them |
| chip whole run | SIGNOFF PASS, 30 checks: setup 0.000 ns at the scan lockup latches, hold +0.054 ns, 97.1 mW, IR drop 1.37%, crossings with the narrowed SPI entries, drc (Metal2 density among it) and lvs among them |
| `check-clock-tree` | pass: `core_clk` insertion 2.876 to 3.360 ns over both levels, skew 0.484 ns (3.530 and 0.656 ns with three skew buffers a register, r46) |
| `check-flat-timing`, `check-ir-drop`, `check-scan-shift`, `check-reset-xprop`, `check-pad-map` | pass |
| `check-strobe-latency` | pass on the final netlists with the SDF of the flat slow session, eight ADC phases, five word positions, SFD ends 0 to 127 samples after window ends at the reset settings: `strobe_pd` at most 15.69 core cycles (114.6 ns), `strobe_sfd` at most 14.69 (107.3 ns) after the transmitted SFD's last sample, against 18; where the deciding window ends before the SFD end, `strobe_sfd` comes up to 21.3 cycles before that sample |
| `check-strict-antenna` | FAIL: 12 items at a ratio of 200.46 against 200, all at one gate inside the input pad of `adc_data[15]` (`g_pad_adc_data[15].u_pad`, x 518.6 um, y 178.3 um), on Metal4 to TopMetal2; the report SRAM items of r45 are gone |
| `check-port-slack` | FAIL: `strobe_pd` 1.684 ns and `strobe_sfd` 1.662 ns of output setup slack at 10 pF, under the floors of 1.867 and 1.703 ns that the check keeps from release 1.0; `irq` 1.668 ns against its 1.5 ns |
| hand-off, `signoff run --release` | not run: items are open |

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
- The strobes' output slack lies under the floors that `check-port-slack`
  keeps from release 1.0 (above), by 0.183 ns at `strobe_pd` and 0.041 ns
  at `strobe_sfd`. The requirement, the pin within 10 ns at 10 pF, holds
  with 1.66 ns to spare. The output registers' clocks arrive 3.06 to
  3.13 ns after the clock port at the slow corner (sign-off's timing of
  r46): the core clock's insertion over both levels is 2.876 to 3.360 ns,
  about 0.19 ns later than release 1.0's 2.690 to 3.167 ns, as the top's
  tree is balanced against the partition's on Liberty 0.1.4.
- The strict antenna deck finds 12 items at a ratio of 200.46, against
  the kit's 200, at one gate inside the input pad of `adc_data[15]`
  (above). The other 71 pads and the report SRAMs pass. The cause was not
  found: the 18 ADC data pads are the same cells with the same bond pads,
  and no fill lies inside that pad. Sign-off's antenna check, on the
  database, passes; the kit's own deck was not run on this GDS.

Weaknesses that no bar fails:

- Mutant 104 of the chip's control draw survives (its unit-level proof
  passes, the rule it rests on is unproved at `rx_core`,
  `make formal-m104`), and so do 27 and 108 of the chip's second draw and
  0, 3, 7 and 104 of the partition's (`runs/r34_mutant_tests.rst`,
  `runs/r36_seed2_tests.rst`; not drawn again on the new RTL).
- Sign-off's RTL comparison rests some compare points on random cycles
  (113 of the chip's and about 20 of the partition's in r38), as its notes
  say.
- The cell count is 49% over the plan's 33,000: 49,175 synthesized cells
  with buffers and ties (30,474 in `rx_core` and 18,701 in the chip top,
  record r46). Sign-off's size bars pass.
- The gate-level strobe latency simulation leaves wire delays out: Icarus
  places SDF wire delays only with `-ginterconnect`, and with it could not
  place about 58,000 of them (r44). Sign-off's timing and
  `check-flat-timing` include the wires.
- The flow's ECO stage is not bit-exact between rebuilds (its runs part
  inside the router, `runs/r40_eco_repeat.rst`).
- The chip's shift constraints (`constraints/sindhu_tdoa/shift.sdc`) are
  read by the tree, global route and ECO stages' hooks but are not among
  those stages' stamped inputs, so a change to them does not redo those
  stages. Their change in r46 (a hold cut and a maximum delay on
  `spi_cs_n`) repeats exceptions that the functional constraints, which
  those repairs read under them, already held.
- The partition's database in r46 was not rebuilt after the synthesis
  script changed, since its synthesized netlist is byte-identical under
  the new script (r46); a clean build rebuilds it.
- The bench's time against the plan's 40 s: 45 s for the chip's runs in
  its r46 whole run, 34 s at either level with the twelve runs side by
  side on a loaded machine (r45), 37 s for eleven runs one at a time on a
  quiet one (r39).
- The RTL comment on a zero `SFD_TIMEOUT` in `rtl/rx/rx_sequencer.sv` still
  says "for preambles longer than 255 symbols"; the specification gives
  the bound (247 symbols). It was left so as not to rebuild the partition.

### Targets

Figures come from the runs of record r46 on commit e6c3fb0.

| Target | Specification | r46 | Released (1.2, r43 and r44) |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` +0.035 ns, chip 0.000 ns at the scan lockup latches (sign-off) | `rx_core` +0.032 ns, chip +0.008 ns on 0.1.4 |
| Hold at fast corner | met | `rx_core` +0.032 ns, chip +0.054 ns | +0.016, +0.021 ns |
| Core clock insertion and skew | 3.5 ns from the pad, 0.6 ns over both levels | 2.876 to 3.360 ns, 0.484 ns (`check-clock-tree`) | 2.710 to 3.190 ns, 0.480 ns (r44) |
| Strobe latency | within 18 core cycles (131 ns) of the deciding symbol's last sample, for `strobe_sfd` the transmitted SFD's | RTL bench over the twelve runs: `strobe_pd` at most 16.11 cycles (`test=queuefull`), `strobe_sfd` at most 15.06 from the transmitted SFD end (`test=long`), 12.55 in `test=sfdalign` (r45); gate level with the SDF's cell delays: `strobe_pd` 15.69, `strobe_sfd` 14.69 cycles from the transmitted SFD end (r46) | 15.66 cycles from the deciding window, not from the SFD end (r44); 26 to 33 cycles from the SFD end at some alignments (the fault) |
| SPI frame in reset | no port accepts a transfer while its logic is in reset | `test=chipreset` passes at both levels | fails (the fault) |
| Board outputs at 10 pF | at the pin within 10 ns; `irq` 1.5 ns of slack | `irq` +1.668, strobes +1.684 and +1.662 ns (under the strobes' floors of 1.0, above) | `irq` +1.838, strobes +2.001 and +1.846 ns |
| Strict antenna deck | the kit's limit of 200 | FAIL: 12 items at 200.46, at one gate of the `adc_data[15]` input pad (above); the report SRAMs' items of r45 (201.6) are gone | 203.4 at one report SRAM input (a miss) |
| Frame cycles | under 12,000 | 8,251 | 8,251 |
| Cells | about 33,000 | 49,175 synthesized (`rx_core` 30,474, chip top 18,701), 49% over | 43,561 synthesized (r38) |
| Sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels | PASS at both levels |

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
