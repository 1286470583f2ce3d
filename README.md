# Iguana-ACF

Iguana-ACF is the trigger core of a chamber trigger ASIC on IHP SG13G2. For every bunch
crossing it takes the hit flags and fine times of six anode layers as three beats of a
264-bit bus, keeps each channel's earliest hit over a four-crossing window, finds track
candidates on every key wire group with a collision and an accelerator pattern, names each
candidate's crossing by a time vote, drops ghosts and returns the best two candidates 18
core cycles after the last beat of their window. Six 512x64 SRAMs keep every hit for the
12.5 us Level-1 accept latency and are read out on an accept as a 64-bit valid/ready
stream. Settings sit behind a 32-bit AHB-Lite port on the 40 MHz fabric clock. The block is
one flat level, `iguana_acf`, with `KEYS` = 29 keys, clocked at 120.24 MHz.

![routed layout](doc/images/routed.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the integration notes in
[doc/integration.rst](doc/integration.rst), the review table in
[doc/design_review.rst](doc/design_review.rst) and the pin positions in
[doc/pins.rst](doc/pins.rst). Every run that decided something is recorded in
[runs/](runs/index.rst).

## Targets and results

Figures come from the closure run of release 1.1.1, `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit `132eea0`: sign-off run `c111` of the frozen design and `c111-eco` of the
ECO on its routed database, with the project's own checks of both levels. The layout is that of
release 1.1 (runs `c11` and `c11-eco`), and every recorded figure came out the same. A row that
names another source took its figure there.

| target | limit | frozen design | after the ECO | source |
|---|---|---|---|---|
| core clock setup, both modes | 8.3166 ns, 0.25 ns uncertainty, 5% OCV, slow corner | +1.313 ns (func), +1.392 ns (shift) | +0.677 ns (func), +1.309 ns (shift) | sign-off |
| hold, both modes | not negative, 0.05 ns uncertainty, every corner | +0.092 ns (fast) | +0.063 ns (fast) | sign-off |
| setup lost to the metal fill, slow | none set | at most 0.32 ns (sign-off's extraction leaves the fill out; fill joined to VSS takes the worst path from +1.235 to +0.912 ns) | at most 0.43 ns (+0.509 to +0.077 ns) | `make fill-effect`, `make eco-fill-effect` on the layouts of `c11` |
| placed timing, slow corner (before the tree) | WNS within 0.42 ns | func WNS 0 (worst +0.367), TNS 0 (run placement, review 2, commit `16a823a`) | n/a | flow, placed database |
| cycles per crossing | 3.0 at most | 3.000 | same RTL | bench workload run |
| candidate latency | 18 cycles at most | 18 | same RTL | bench workload run |
| logic cells | about 31,000 (`KEYS` 24 to 40 nearest it) | 35,888 by sign-off's count (38,187 by its count of the synthesized netlist), `KEYS` = 29 | same netlist | sign-off |
| die area | 2,989,245.0 to 2,989,246.5 um2 (locked goal) | 2,989,245.8 um2, die 1,957.44 x 1,527.12 um | same outline | sign-off goal |
| starting utilization | 53% of the core less the keep-out, at RTL freeze | 53.00% at freeze (commit `b0f472a`); 55.6% for the second review's RTL in the frozen outline (commit `16a823a`) | frozen outline | layout check, floorplan |
| final utilization | none | 57.9% of the core with the SRAMs | 59.5% of the core with the SRAMs | sign-off |
| outline | 1.3:1, fixed at RTL freeze | core 1,917.12 x 1,481.76 um (1.294) | kept (frozen check) | layout check, sign-off |
| hold buffers | under 8% of cell area | 1.57% | 1.72% | layout check, ECO check |
| SRAM clock advance | about 0.9 ns slow, 0.4 ns fast | 0.91 to 0.97 ns slow, 0.41 to 0.43 ns fast, no hold buffer on SRAM inputs | the frozen tree (the ECO builds none) | clock-tree step |
| static IR drop | 3% per rail | 0.078% VDD, 0.048% VSS | 0.103% VDD, 0.054% VSS | sign-off |
| power on the workload, typical corner | none set | 48.47 mW | 49.68 mW | sign-off (table below) |
| slew, capacitance, fanout | Liberty and SDC limits | met, worst SRAM read data 48.5 of 64 fF | met, worst SRAM read data 51.5 of 64 fF | sign-off |
| DRC with the kit's main and extra rules, LVS, antennas | clean, no waiver | 0 markers, LVS clean, 0 antenna violations | 0 markers, LVS clean, 0 antenna violations | sign-off (the release runs leave the extra rules out) |
| the kit's density rules | every minimum and maximum; the chip's check, as they include TopMetal2 | not part of the block's sign-off; measured on the block's own layers, every rule met (Activ 36.19%, GatPoly 24.00%, Metal1 38.75%, Metal2 37.41%, TopMetal1 34.88%), TopMetal2 0% as the chip's layer | every rule of the block's layers met (Activ 36.29%, Metal1 38.63%, TopMetal1 34.88%) | sign-off's density rules in runs `b1`, `c11` and `b1-eco`, `c11-eco` (doc/integration.rst) |
| antennas in the drawn layout, by layer step | no marker | 0 markers (18 on SRAM gates without the SRAM diodes) | 0 markers | own antenna deck |
| keep-out and the chip's route to it | no shape of the block, open in the abstract | no shape in the GDS, no obstruction in the abstract | the same | layout check, hand-off check |
| chip layers | no shape on TopVia2 or TopMetal2 | none in the abstract or the GDS | none | layout check, hand-off check |
| hand-off views | read alone with the kit's views, one SPEF per corner | passed, SPEF equal to sign-off's; each corner's Liberty model within 3.7 ps of flat timing at every output; hold at `scan_out[7]` +0.075 ns at fast | passed; models within 4.0 ps; `scan_out[7]` +0.093 ns | hand-off check, model check |
| global-route overflow | none set | 3,874 tracks over the adjusted capacity, all with free tracks, 80% of it at the west mouths of the SRAM pin channels ([map](doc/images/congestion.png)); detailed routing 0 violations | n/a | flow log, congestion map |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% / 100%; 100% and 95% | same RTL | sign-off |
| banned cells after the ECO | none | 16,332 before the ECO | 0 | ECO check |
| macro area | at least 900,000 um2 | 900,614 um2 | same SRAMs | sign-off |

The tables below give the power on the bench's workload run (`test=workload`, seed 1) in the
functional mode at the typical corner (1.20 V, 25 C), from sign-off's power check. The activity
comes from a run without cell delays, so glitch power is left out, and sign-off's extraction
leaves the metal fill out.

| part | frozen design (mW) | after the ECO (mW) |
|---|---|---|
| clock network | 7.240 | 7.483 |
| registers | 15.833 | 15.899 |
| combinational logic | 4.286 | 5.186 |
| SRAMs | 21.109 | 21.111 |
| total | 48.467 | 49.679 |

| kind | frozen design (mW) | after the ECO (mW) |
|---|---|---|
| internal | 41.054 | 41.533 |
| switching | 7.338 | 8.073 |
| leakage | 0.075 | 0.073 |
| total | 48.467 | 49.679 |

The five worst setup and hold paths of each mode are in [runs/release_1_1.rst](runs/release_1_1.rst)
(run `c11`; `make worst-paths` on `c111` and `c111-eco` gave the same rows for every table there).

## Releases

| release | commit | what it gave the chip | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | `2de3152` (documents up to `1f7e4a5`) | both levels signed off, hand-off views with one nominal SPEF | `closure`, `release` | [runs/release.rst](runs/release.rst) |
| 1.1 | `495bb7d`, figures recorded in `f857a8b` | keep-out open to the chip, filled layers, one SPEF per corner, power; released with the density item open (both levels SIGNOFF FAIL at release on TM2.c) | `c11`, `release11` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.1.1 | `132eea0` | release 1.1's layout and views with both levels signed off: the density rules left to the merged chip, a model check of the Liberty views, the scan outputs' hold margin and the overflow map | `c111`, `release111` | [runs/release_1_1_1.rst](runs/release_1_1_1.rst) |

Release 1.0 is rebuilt as released by `make signoff` and `make release` on a checkout of
`2de3152`, whose configurations leave the extra and density rules out. Release 1.1's release
runs ended SIGNOFF FAIL at both levels on the density rule TM2.c alone (`release11`, 29 checks
passed; `release11-eco`, 30 passed), because its configurations asked for the kit's density
rules, which include TopMetal2, the chip's layer (runs/release_1_1.rst). Release 1.1.1 takes
them out of both configurations and changes nothing else of the design, the flow or the
layout; its closure and release runs end SIGNOFF PASS at both levels
(runs/release_1_1_1.rst). The commits after `132eea0` change documents and run records only.
The release notes are [doc/release_notes.rst](doc/release_notes.rst).

| level | hand-off views | make target | sign-off runs of 1.1.1 |
|---|---|---|---|
| frozen design | `build/handoff` | `make handoff` | `c111`, `release111` |
| ECO on the updated kit | `build/handoff_eco` | `make eco-handoff` | `c111-eco`, `release111-eco` |

Each folder holds the GDS, LEF, netlist, a SPEF and a Liberty model for each of the slow,
typical and fast corners, stand-alone constraints of both modes and the pin table as CSV; the
integration notes describe them. Not run for the release: a flat timing run of the chip with
the block, and the density rules over the merged chip.

## Status

RTL freeze was declared at `KEYS` = 29, and the outline is frozen at a 1,957.44 x 1,527.12 um
die around a 1,917.12 x 1,481.76 um core, which the locked limits hold as a goal. A second
review of the plan after freeze gave six cases (DR-11 to DR-16 in the review table). Release 1.1
adds three integration cases (DR-17 to DR-19), and release 1.1.1 one on the timing views (DR-20).

Both levels are signed off. The closure run of release 1.1.1 ended SIGNOFF PASS at both levels
(`c111`, 29 checks passed; `c111-eco`, 30 passed), with the kit's main and extra DRC rules,
nothing pending and every own check of both levels passed; its release runs ended SIGNOFF PASS
at both levels (`release111`, 30 passed; `release111-eco`, 31 passed). A release run of a
design over 10,000 cells leaves the kit's extra rules out, so the extra rules were run in `c111`
and `c111-eco`, not in the release runs. Release 1.1 was not signed off (SIGNOFF FAIL at release
on the density rule TM2.c alone), and release 1.0 was, without the extra and density rules.

Closed:
- Specification, interface, review table (DR-1 to DR-20, each with its bench run or sign-off
  run), integration notes and reference model.
- RTL of every unit at full size; twelve bench runs pass in the sign-off simulator and in the
  team's simulator (`make bench-sim`); coverage is 100% of lines and branches and both mutant
  bars are met.
- Layout from synthesis to GDS on a designed floorplan: SRAM stack, keep-out, pins by side,
  power grid on Metal1, Metal5 and TopMetal1, nine scan chains, a clock tree with the SRAMs
  tapped early, routing, an electrical repair on the extracted routed database, decap and fill
  cells, metal fill and the GDS merge.
- The keep-out and the chip's route to it across the ring margin are open in the abstract of
  both levels, and the block draws nothing there; TopVia2 and TopMetal2 are left to the chip.
  The layout check and the hand-off check fail on a shape or an obstruction there.
- Metal fill on Metal1 to TopMetal1 from rules written at build time from the platform's and
  the kit's, and decap cells for Activ. The kit's extra rules run at every sign-off but a
  release run, and pass. The kit's density rules, which include the chip's TopMetal2, are the
  merged chip's check; on the block's own layers every one of them passed in runs `c11` and
  `c11-eco`, with the same layout.
- Hand-off Liberty models that agree with flat timing at every output and corner
  (`make model-check`, within 3.7 ps in run `c111`), and the hold margin a chip sees at the
  scan outputs in the integration notes.
- The global-route overflow located on a congestion map (`make pictures`), at the mouths of
  the SRAM pin channels and in the east strip (runs/closure.rst).
- Hand-off views of both levels with one SPEF per corner, extracted as sign-off extracts
  (equal to sign-off's files apart from the date), stand-alone constraints per mode, a pin
  table CSV and a check that reads each hand-off folder alone.
- An antenna deck by layer step on the GDS of both levels, which stands in for what
  sign-off's check of the database can't see. It fails on the frozen layout without its SRAM
  diodes.
- Sign-off's equivalence check proved the final netlist of both levels equal to the
  synthesized netlist at every output, register and SRAM input (runs `c111` and `c111-eco`).
- The kit-update ECO, a scripted stage on the frozen routed database, which takes the fill
  out, makes its changes and fills again, with no banned instance left and the outline, pins
  and SRAM placements kept.

Open:
- The kit's density rules are not in the block's sign-off: they include TopMetal2, the
  chip's layer, and are the merged chip's check, which has not been run. The block's own
  layers met every one of them in runs `c11` and `c11-eco` (integration notes, Fill and
  density); TopMetal2 reads 0% on the block, and the chip must fill it over the block.
- Sign-off's extraction leaves the metal fill out, so its timing misses up to 0.32 ns of setup
  at slow on the frozen design and up to 0.43 ns on the ECO, where the worst path keeps
  +0.077 ns with every fill shape joined to VSS (`make fill-effect`, `make eco-fill-effect`).
  Floating fill takes less.
- The design holds 35,888 logic cells by sign-off's count against the requirements' "about
  31,000". The second review's ghost filter added about 5,100 of them, and `KEYS` stays at 29
  because the pins are frozen. The locked size, `cells = 62000`, is twice the requirements'
  figure; the size check allows the design either way.
- The starting utilization was 53.00% at freeze, as required. The second review's RTL fills
  the frozen outline to 55.6% at the same point, and the outline was kept.
- Global routing ends 3,874 tracks over the adjusted capacity, all with free tracks left, and
  detailed routing is clean. The congestion map puts 80% of it at the west mouths of the
  three SRAM pin channels and most of the rest in the east strip, where release 1.0's
  (2,780 tracks) lay; the growth between the two releases was not traced. A wider channel
  removed it in a trial but needed 57 hold buffers on SRAM inputs, against the plan, and was
  not kept (runs/closure.rst).
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  `hit_valid` pin register, covered by the bars' allowance).
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The SRAM's fast timing view is characterized at -55 C against the cells' -40 C, and the kit
  has no SRAM view at -40 C.
- Sign-off's timer checks hold at an output against the early clock arrival of the port
  budget's reference register, where a chip's capture register is clocked late, so its output
  hold figures are about 0.08 ns optimistic: +0.155 ns at `scan_out[7]` at fast, against
  +0.075 ns from the hand-off check, which takes the late arrival and removes the shared part
  of the tree (run `c111`). The hand-off check's figure is the one to use. A chip register
  clocked later than the block's mean register arrival needs hold delay on the chip's side
  (integration notes, Scan outputs).
- Sign-off's check of the final netlist against the RTL rests 30 of 18,154 compare points
  (`u_builder.current[130]` and 29 more bits) on 20,000 random cycles rather than a proof, at
  both levels in runs `c111` and `c111-eco`, as in release 1.0. Release 1.1's notes called
  every point proved in `c11`; its logs were not kept to read again, and the same netlists
  give the 30 points here, so that statement is withdrawn.
- The failing-case figures of review item DR-9 are planning estimates that no run made.
- No flat timing run of the chip with the block, and no density run over the merged chip.

## Use

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/README.rst](tools/README.rst)
names with their versions and the step each one runs.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off of the bench, coverage and mutants; the flow through placement and its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies; equivalence of the placed netlist with the RTL; early sign-off of the placed layout; floorplan and scan checks; scan-shift and reset simulations of the netlist |
| `make final` | synthesis to GDS, final DEF and netlist of the frozen design |
| `make eco` | the kit-update ECO on the frozen routed database |
| `make signoff` | rebuilds both levels from a clean checkout and runs their full sign-off, the antenna deck by layer step and the project's own checks, with the worst-path and power tables and the fill measurement; `SIGNOFF_FLAGS=--record` renews the recorded figures |
| `make release` | the release runs of both levels on what `make signoff` built |
| `make handoff eco-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, stand-alone constraints and pin table of both levels, each read back by the hand-off check |
| `make model-check eco-model-check` | each corner's Liberty model of a level against flat timing of the same layout at every output, within 5 ps; `make model-check-negative` must fail on the fast arrivals against the typical model |
| `make fill-effect eco-fill-effect` | what the metal fill adds to sign-off's extraction and to the worst paths of each level |
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make pins pictures` | the pin table and the layout pictures under doc/, the congestion map of the final global route among them |

`build/` holds every result and is not committed.
