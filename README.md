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

The RTL on `main` mends three faults of releases 1.0 to 1.2: a SPI write
frame begun while `rst_n` was low was parsed from its middle once the reset
ended, `strobe_sfd` came late (or the SFD was lost at low `SFD_THRESHOLD`)
when the SFD ended 64 to 127 samples after an accumulator's window end, and
the PD age wrapped at 256, so a nonzero `SFD_TIMEOUT` written after PD had
been held 256 symbols or more applied up to 255 symbols late. The flow
reads the kit's own standard-cell Liberty (revision 0.1.4) and carries
release 1.1's fix, so a new layout of both levels replaces release 1.2's
ECO.

Record r47 (`runs/r47_pd_age.rst`) laid that layout out from synthesis
and signed it off: the whole `signoff run` of each level ends SIGNOFF
PASS, on commit ebdd9d9 for `rx_core` and 2fe1d45 for the chip. It is not
a release: the items below stay open, and `signoff run --release` admits
none. Release 1.2 stays the one a board team builds from, with the
workarounds for the three faults that `doc/integration.rst` gives.

| Release | Commit | What it is | Standard-cell Liberty | Signed off by | Record |
| --- | --- | --- | --- | --- | --- |
| 1.2 (current) | 7ecc28a | release 1.1's die repaired by an ECO to meet timing on 0.1.4 (`doc/release_1.2.rst`) | 0.1.4 | `make eco2-signoff` on commit f5cf239 (r43), `signoff run --release` (r44) | `runs/r43_eco2.rst`, `runs/r44_release_checks.rst` |
| 1.1 | bc9f4a1 | release 1.0's chip with the board outputs' scan branches buffered by an ECO (`doc/release_1.1.rst`) | the flow platform's copy, 0.1.3 | `make eco-signoff` on commit b01a2d8 (r41), repeated on 185c17c (r44) | `runs/r41_eco1.rst` |
| 1.0 | cc87095 | the design as built by `make signoff` (`doc/release_1.0.rst`) | 0.1.3 | `make signoff` on commit 28854ab (r38), repeated (r39, r44) | `runs/r38_read_channel_clock.rst`, `runs/r39_release_check.rst` |

Releases 1.0 to 1.2 carry the three faults above. Their ECO scripts, make files
(`eco/`, `eco/mk/`) and sign-off configurations (`signoff/*_eco1.toml`,
`signoff/*_eco2.toml`) stay in the tree but outside the build and CI: they
run at commit b50435e, the last commit whose RTL and flow are 1.0's.

### The new layout (r47)

Record r47 built both levels from synthesis with the mended RTL. Beside
the flow of r46 (the chip's synthesis keeps its Kogge-Stone carries,
its global route keeps clock nets out of detours round the partition,
every report SRAM input has an antenna diode, the partition's ECO stage
buffers slow macro inputs and puts at most two useful-skew buffers on a
register, the metal fill fills the strips that its large squares miss), the
finishing stage gives every gate within 10% of an antenna limit a diode,
the chip's tree hangs the board outputs' registers on a buffer of their
own, and the chip's ECO closing rounds go on until hold in both modes
keeps its margin. Records r45 and r46 hold the earlier layouts from the
mended RTL.

| Run or check | Result |
| --- | --- |
| bench, coverage, mutants (both levels) | pass in both whole runs; `test=nosfd` fails on the previous sequencer at both levels (r47), the locked `test=chipreset` and `test=sfdalign` on the RTL before r45 |
| `rx_core` whole run | SIGNOFF PASS, 28 checks: setup +0.078 ns, hold +0.018 ns, 73.4 mW, IR drop 0.08%, drc and lvs among them |
| chip whole run | SIGNOFF PASS, 30 checks: setup 0.000 ns at the scan lockup latches, hold +0.031 ns, 96.4 mW, IR drop 1.36%, crossings, drc and lvs among them |
| `check-clock-tree` | pass: `core_clk` insertion 2.712 to 3.286 ns over both levels, skew 0.574 ns (limits 3.5 and 0.6 ns) |
| `check-port-slack` | pass: `strobe_pd` 2.041, `strobe_sfd` 2.026, `irq` 2.055 ns of output setup slack at 10 pF (floors 1.867, 1.703 and 1.5 ns) |
| `check-strict-antenna` | pass: no item over 200 on the chip's GDS (r46: 12 items at 200.46 at one partition gate) |
| `check-flat-timing`, `check-ir-drop` (2.36% on the VDD chain), `check-scan-shift`, `check-reset-xprop`, `check-pad-map` | pass |
| `check-strobe-latency` | pass on the final netlists with the SDF of the flat slow session, eight ADC phases, five word positions, SFD ends 0 to 127 samples after window ends at the reset settings: `strobe_pd` at most 15.53 core cycles (113.4 ns) after the PD window's last sample, `strobe_sfd` at most 14.53 (106.0 ns) after the transmitted SFD's last sample, against 18; where the deciding window ends before the SFD end, `strobe_sfd` comes up to 21.4 cycles before that sample |
| `make handoff`, `make handoff-fails` | HANDOFF PASS on the r47 builds (commit 8f9aaf5, clean tree); each hand-off check fails on its broken copy |
| `signoff run --release` | not run: two items are open (below) |

### Open items

Record r47 closed the two items that r46 had left open beside these, the
strict antenna deck and the strobes' output slack against release 1.0's
floors. `signoff/pending` lists what is not met:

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

Weaknesses that no bar fails:

- Mutant 104 of the chip's control draw survives (its unit-level proof
  passes, the rule it rests on is unproved at `rx_core`,
  `make formal-m104`; sign-off's r47 run names it again), and so do 27 and
  108 of the chip's second draw and 0, 3, 7 and 104 of the partition's
  (`runs/r34_mutant_tests.rst`, `runs/r36_seed2_tests.rst`; the second draw
  was not made again on the new RTL).
- Sign-off's RTL comparison rests some compare points on random cycles
  (113 of the chip's and about 20 of the partition's in r38), as its notes
  say.
- The cell count is 49% over the plan's 33,000: 49,201 synthesized cells
  with buffers and ties (30,500 in `rx_core` and 18,701 in the chip top,
  record r47). Sign-off's size bars pass.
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
- The bench's time against the plan's 40 s: 54 s (`rx_core`) and 43 s
  (chip) in the whole runs of r47 on a loaded machine, 34 s at either
  level with the twelve runs side by side (r45), 37 s for eleven runs one
  at a time on a quiet machine (r39).
- The core clock's skew over both levels, 0.574 ns, is within 0.026 ns of
  its 0.6 ns limit (r47: the board outputs' registers now come 0.3 ns
  earlier than before, the top's earliest).
- `test=nosfd` checks the PD timeout after a late `SFD_TIMEOUT` write to
  within the three ticks that the write may reach, and cannot tell an age
  that holds at 255 from a wider one (both meet the specification).

### Targets

Figures come from the runs of record r47: `rx_core` on commit ebdd9d9,
the chip and the project's checks on commit 2fe1d45.

| Target | Specification | r47 | Released (1.2, r43 and r44) |
| --- | --- | --- | --- |
| Core clock | 137 MHz (7.3 ns) at slow, 1.08 V, 125 C with OCV | `rx_core` +0.078 ns, chip 0.000 ns at the scan lockup latches (sign-off) | `rx_core` +0.032 ns, chip +0.008 ns on 0.1.4 |
| Hold at fast corner | met | `rx_core` +0.018 ns, chip +0.031 ns | +0.016, +0.021 ns |
| Core clock insertion and skew | 3.5 ns from the pad, 0.6 ns over both levels | 2.712 to 3.286 ns, 0.574 ns (`check-clock-tree`) | 2.710 to 3.190 ns, 0.480 ns (r44) |
| Strobe latency | within 18 core cycles (131 ns) of the deciding sample: for `strobe_pd` the PD window's last, for `strobe_sfd` the later of the transmitted SFD's last and the deciding window's last | RTL bench over the twelve runs: `strobe_pd` at most 16.11 cycles (`test=queuefull`), `strobe_sfd` at most 15.06 from the transmitted SFD end (`test=long`), 12.55 in `test=sfdalign` (r45); gate level with the SDF's cell delays: `strobe_pd` 15.53, `strobe_sfd` 14.53 cycles (`check-strobe-latency`) | 15.66 cycles from the deciding window, not from the SFD end (r44); 26 to 33 cycles from the SFD end at some alignments (the fault) |
| SPI frame in reset | no port accepts a transfer while its logic is in reset | `test=chipreset` passes at both levels | fails (the fault) |
| PD timeout | at the first tick at which the age since the PD raise is at least `SFD_TIMEOUT` | `test=nosfd` passes at both levels, with `SFD_TIMEOUT` written after 300 held symbols | up to 255 symbols late after a hold of 256 symbols or more (the fault) |
| Board outputs at 10 pF | at the pin within 10 ns; `irq` 1.5 ns of slack | `irq` +2.055, strobes +2.041 and +2.026 ns (`check-port-slack`, above release 1.0's floors) | `irq` +1.838, strobes +2.001 and +1.846 ns |
| Strict antenna deck | the kit's limit of 200 | pass, no item | 203.4 at one report SRAM input (a miss) |
| Frame cycles | under 12,000 | 8,251 | 8,251 |
| Cells | about 33,000 | 49,201 synthesized (`rx_core` 30,500, chip top 18,701), 49% over | 43,561 synthesized (r38) |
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
