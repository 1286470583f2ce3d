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

Figures come from the closure run of release 1.2.1, `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit `32ac964`: sign-off run `c121` of the frozen design and `c121-eco` of
the ECO on its routed database, with the project's own checks of both levels. A row that names
another source took its figure there.

| target | limit | frozen design | after the ECO | source |
|---|---|---|---|---|
| power on the workload, typical corner | at most 43.6 mW frozen, 44.7 mW after the ECO (10% below release 1.1.1's 48.47 and 49.68 mW) | 40.80 mW (-15.8%) | 41.99 mW (-15.5%) | sign-off goal (tables below) |
| core clock setup, both modes | 8.3166 ns, 0.25 ns uncertainty, 5% OCV, slow corner | +1.362 ns (func), +1.634 ns (shift) | +1.073 ns (func), +1.429 ns (shift) | sign-off |
| shift-mode setup, release 1.2.1's goal | at least +1.392 ns (release 1.1.1's) at both levels | +1.634 ns; the worst reset path +4.630 ns through 10 cells (+0.575 ns and 47 cells in `c12`) | +1.429 ns; the worst reset path +4.627 ns through 10 cells (44 cells in `c12-eco`) | sign-off; reset path by a query on sign-off's slow parasitics |
| hold, both modes | not negative, 0.05 ns uncertainty, every corner; release 1.2.1's goal at least +0.063 ns at both levels | +0.105 ns (fast) | +0.120 ns (fast) | sign-off |
| setup with the metal fill joined to VSS, slow | not negative | +1.016 ns (+1.163 ns without the fill; sign-off's extraction leaves the fill out) | +0.617 ns (+0.935 ns without the fill) | `make fill-effect`, `make eco-fill-effect` |
| placed timing, slow corner (before the tree) | WNS within 0.42 ns | func WNS 0 (worst +0.367), TNS 0 (run placement, review 2, commit `16a823a`) | n/a | flow, placed database |
| cycles per crossing | 3.0 at most | 3.000 | same RTL | bench workload run |
| candidate latency | 18 cycles at most | 18 | same RTL | bench workload run |
| logic cells | about 31,000 (`KEYS` 24 to 40 nearest it) | 37,064 by sign-off's count (39,367 by its count of the synthesized netlist), `KEYS` = 29 | same netlist | sign-off |
| die area | 2,989,245.0 to 2,989,246.5 um2 (locked goal) | 2,989,245.8 um2, die 1,957.44 x 1,527.12 um | same outline | sign-off goal |
| starting utilization | 53% of the core less the keep-out, at RTL freeze | 53.00% at freeze (commit `b0f472a`); 55.6% for the second review's RTL in the frozen outline (commit `16a823a`); the release 1.2 gates added 1.06% of design area | frozen outline | layout check, floorplan |
| final utilization | none | 57.9% of the core with the SRAMs | 59.7% of the core with the SRAMs | sign-off, cell report |
| outline, pins, SRAM placements, grid | as in release 1.2 | same die, pin table CSV byte for byte that of `c12`, same SRAM places and orientations, same supply wires (the DEF's special nets equal) | the same, and the frozen check passed | `cmp` and `diff` against `c12`, frozen check |
| hold buffers | under 8% of cell area | 1.00% (641 cells) | 2.16% | layout check, ECO check |
| SRAM clock advance | about 0.9 ns slow, 0.4 ns fast | 0.96 to 1.02 ns slow, 0.43 to 0.46 ns fast; six hold buffers on SRAM inputs (one in `c12`) | the frozen tree (the ECO builds none) | clock-tree step |
| gated clock branches | none set; release 1.2.1 traces the late ones of 1.2 | every gate's registers within +0.033 ns of the clock's mean at fast (+0.215 ns in `c12`) | within +0.053 ns (+0.246 ns in `c12-eco`) | `make clock-branches` on sign-off's fast parasitics |
| static IR drop | 3% per rail | 0.105% VDD, 0.044% VSS | 0.071% VDD, 0.047% VSS | sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | met, worst SRAM read data 54.1 of 64 fF | met, worst SRAM read data 54.6 of 64 fF | sign-off |
| DRC with the kit's main and extra rules, LVS, antennas | clean, no waiver | 0 markers, LVS clean, 0 antenna violations | 0 markers, LVS clean, 0 antenna violations | sign-off (the release runs leave the extra rules out) |
| the kit's density rules | every minimum and maximum; the chip's check, as they include TopMetal2 | not part of the block's sign-off; measured on the block's own layers, every rule met (Activ 36.24%, GatPoly 24.03%, Metal1 38.76%, Metal5 49.18%, TopMetal1 34.88%), TopMetal2 0% as the chip's layer | every rule of the block's layers met (Activ 36.31%, GatPoly 23.51%, Metal1 38.62%, Metal5 48.94%, TopMetal1 34.88%) | `make density`, `make eco-density` on the layouts of `c121` (runs `density121`, `density121-eco`) |
| antennas in the drawn layout, by layer step | no marker | 0 markers (16 on SRAM gates without the SRAM diodes) | 0 markers | own antenna deck |
| keep-out and the chip's route to it | no shape of the block, open in the abstract | no shape in the GDS, no obstruction in the abstract | the same | layout check, hand-off check |
| chip layers | no shape on TopVia2 or TopMetal2 | none in the abstract or the GDS | none | layout check, hand-off check |
| hand-off views | read alone with the kit's views, one SPEF per corner; each corner's Liberty model within 5 ps of flat timing at every output | passed; models within 3.8, 1.6 and 0.9 ps at slow, typical and fast; hold at the scan outputs +0.172 ns or more at fast | passed; models within 4.2, 1.4 and 0.9 ps at slow, typical and fast; hold at the scan outputs +0.140 ns or more at fast | hand-off check, model check |
| proof of the final netlist against the RTL | every compare point | 18,154 of 18,154 proved (30 on random cycles in `c12`) | 18,154 of 18,154 proved | sign-off's RTL check |
| ports against release 1.1.1 | the same behaviour | no difference on any output in four runs of 30,000 to 40,000 crossings | same RTL | `make compare-sim` |
| global-route overflow | none set | 565 tracks over the adjusted capacity, all with free tracks (4,588 in `c12`; [map](doc/images/congestion.png)); detailed routing 0 violations | n/a | flow log, congestion map |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% / 100%; 100% and 95% with the extra bench (96.7% and 95% by the bench alone) | same RTL | sign-off |
| banned cells after the ECO | none | 15,078 before the ECO | 0 | ECO check |
| macro area | at least 900,000 um2 | 900,614 um2 | same SRAMs | sign-off |

The tables below give the power on the bench's workload run (`test=workload`, seed 1) in the
functional mode at the typical corner (1.20 V, 25 C), from sign-off's power check, against
release 1.2 (1.1.1's, on which the goals rest, are in the release notes). The activity comes
from a run without cell delays, so glitch power is left out, and sign-off's extraction leaves
the metal fill out. The split by unit and by kind of cell of release 1.2 is in
[runs/release_1_2.rst](runs/release_1_2.rst).

| part | 1.2 frozen (mW) | 1.2.1 frozen (mW) | 1.2 ECO (mW) | 1.2.1 ECO (mW) |
|---|---|---|---|---|
| clock network | 5.896 | 5.493 | 6.105 | 5.679 |
| registers | 10.325 | 10.316 | 10.371 | 10.373 |
| combinational logic | 3.863 | 3.876 | 4.474 | 4.819 |
| SRAMs | 21.109 | 21.114 | 21.110 | 21.115 |
| total | 41.194 | 40.799 | 42.061 | 41.986 |

| kind | 1.2.1 frozen (mW) | 1.2.1 ECO (mW) |
|---|---|---|
| internal | 34.748 | 35.238 |
| switching | 5.976 | 6.675 |
| leakage | 0.075 | 0.072 |
| total | 40.799 | 41.986 |

The worst setup and hold paths of each mode of both levels are in
[runs/release_1_2_1.rst](runs/release_1_2_1.rst) (`make worst-paths` on `c121` and `c121-eco`).

## Releases

| release | commit | what it gave the chip | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | `2de3152` (documents up to `1f7e4a5`) | both levels signed off, hand-off views with one nominal SPEF | `closure`, `release` | [runs/release.rst](runs/release.rst) |
| 1.1 | `495bb7d`, figures recorded in `f857a8b` | keep-out open to the chip, filled layers, one SPEF per corner, power; released with the density item open (both levels SIGNOFF FAIL at release on TM2.c) | `c11`, `release11` | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.1.1 | `132eea0` | release 1.1's layout and views with both levels signed off: the density rules left to the merged chip, a model check of the Liberty views, the scan outputs' hold margin and the overflow map | `c111`, `release111` | [runs/release_1_1_1.rst](runs/release_1_1_1.rst) |
| 1.2 | `a42d814` | workload power 15.0% lower at the frozen level and 15.3% after the ECO, by clock gates in the history and the vote, with the same outline, pins, SRAM placements and port behaviour | `c12`, `release12` | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.2.1 | `32ac964` | release 1.2 with every own check passing: planned reset trees (shift setup back above 1.1.1's), output paths that keep the Liberty views within 5 ps, SRAM tie cells kept in the pin channels (overflow 4,588 to 565 tracks), gated branches on time, every compare point of the RTL check proved | `c121`, `release121` | [runs/release_1_2_1.rst](runs/release_1_2_1.rst) |

Release 1.0 is rebuilt as released by `make signoff` and `make release` on a checkout of
`2de3152`, whose configurations leave the extra and density rules out. Release 1.1's release
runs ended SIGNOFF FAIL at both levels on the density rule TM2.c alone (`release11`, 29 checks
passed; `release11-eco`, 30 passed), because its configurations asked for the kit's density
rules, which include TopMetal2, the chip's layer (runs/release_1_1.rst). Release 1.1.1 took
them out and is rebuilt as released by `make signoff` and `make release` on a checkout of
`132eea0`. Release 1.2 is rebuilt as released by `make signoff` and `make release` on a
checkout of `a42d814`; there `make signoff` ends with the ECO's slow model check failed after
both SIGNOFF PASS verdicts (runs/release_1_2.rst). Release 1.2.1 is commit `32ac964`; the commits
after it change documents and run records only. The release notes are [doc/release_notes.rst](doc/release_notes.rst).

| level | hand-off views | make target | sign-off runs of 1.2.1 |
|---|---|---|---|
| frozen design | `build/handoff` | `make handoff` | `c121`, `release121` |
| ECO on the updated kit | `build/handoff_eco` | `make eco-handoff` | `c121-eco`, `release121-eco` |

Each folder holds the GDS, LEF, netlist, a SPEF and a Liberty model for each of the slow,
typical and fast corners, stand-alone constraints of both modes and the pin table as CSV; the
integration notes describe them. Not run for the release: a flat timing run of the chip with
the block, and the density rules over the merged chip.

## Status

RTL freeze was declared at `KEYS` = 29, and the outline is frozen at a 1,957.44 x 1,527.12 um
die around a 1,917.12 x 1,481.76 um core, which the locked limits hold as a goal. A second
review of the plan after freeze gave six cases (DR-11 to DR-16 in the review table). Release 1.1
adds three integration cases (DR-17 to DR-19), release 1.1.1 one on the timing views (DR-20),
and release 1.2 eight from the review of its clock gates (DR-21 to DR-28).

Both levels are signed off by the project's rule. The closure run of release 1.2.1, `make
signoff SIGNOFF_FLAGS=--record` on a clean checkout of `32ac964`, exited 0: SIGNOFF PASS at both
levels (`c121`, 29 checks passed; `c121-eco`, 30 passed), with the kit's main and extra DRC
rules, the power goals in and nothing pending, and every own check of both levels passing.
`make release` on the same build then ended SIGNOFF PASS at both levels (`release121`, 30 checks passed; `release121-eco`, 31 passed). A release run of a design over 10,000 cells leaves the kit's extra rules
out, so the extra rules were run in `c121` and `c121-eco`, not in the release runs. Release 1.2
met its verdicts but its `make signoff` ended with a failed own check (the ECO's slow model);
release 1.1.1 was signed off at both levels, release 1.1 was not (SIGNOFF FAIL at release on the
density rule TM2.c alone), and release 1.0 was, without the extra and density rules.

Closed:
- Specification, interface, review table (DR-1 to DR-28, each with its bench run or sign-off
  run), integration notes and reference model.
- Workload power 10% or more below release 1.1.1 at both levels, as goals of each level's
  sign-off configuration: clock gates per history slice and per vote key, and the fine time
  loaded only when a record starts (runs/power_1_2.rst, runs/release_1_2.rst). The ports
  behave as in 1.1.1, by the bench and by a side-by-side simulation against 1.1.1's RTL.
- RTL of every unit at full size; twelve bench runs pass in the sign-off simulator and in the
  team's simulator (`make bench-sim`), and an extra bench holds records in the history while
  their slice neighbours start; coverage is 100% of lines and branches and both mutant bars are
  met.
- Sign-off's check of the final netlist against the RTL proves every one of its 18,154 compare
  points at both levels (runs `c121` and `c121-eco`), since the record builder's hit counts are
  written as ripple sums (runs/builder_count_proof.rst). Until release 1.2 it rested 30 of them
  on random cycles.
- Layout from synthesis to GDS on a designed floorplan: SRAM stack, keep-out, pins by side,
  power grid on Metal1, Metal5 and TopMetal1, nine scan chains, planned reset trees, a clock tree
  with the SRAMs tapped early, routing, an electrical repair on the extracted routed database,
  decap and fill cells, metal fill and the GDS merge.
- Reset distribution planned from the placed loads (specification, section Reset
  distribution): every reset pin five buffers from its bypass mux, the worst reset path 10 cells
  with +4.630 ns in shift mode (47 cells and +0.575 ns in `c12`; runs/reset_tree.rst).
- The gated clock branches that came out of routing 0.17 to 0.25 ns late in release 1.2 lie
  within +0.053 ns of the clock's mean at fast on both levels (`make clock-branches`,
  runs/clock_branches.rst).
- Hand-off Liberty models of both levels that agree with flat timing at every output and
  corner within the 5 ps bar (`make model-check`, `make eco-model-check`: 3.8, 1.6 and 0.9 ps frozen and
  4.2 / 1.4 / 0.9 ps after the ECO at slow, typical and fast), since every output path whose driver
  ramped over 0.5 ns has a buffer beside its source (runs/view_ramps.rst).
- Global-route overflow down to 565 tracks (4,588 in `c12`): the SRAM tie cells stay in
  the pin channels (runs/channel_mouths.rst), and the congestion map is drawn by `make pictures`.
- The keep-out and the chip's route to it across the ring margin are open in the abstract of
  both levels, and the block draws nothing there; TopVia2 and TopMetal2 are left to the chip.
  The layout check and the hand-off check fail on a shape or an obstruction there.
- Metal fill on Metal1 to TopMetal1 from rules written at build time from the platform's and
  the kit's, and decap cells for Activ. The kit's extra rules run at every sign-off but a
  release run, and pass. The kit's density rules, which include the chip's TopMetal2, are the
  merged chip's check; on the block's own layers every one of them passed on the layouts of
  `c121` and `c121-eco` (runs `density121` and `density121-eco`).
- Hand-off views of both levels with one SPEF per corner, extracted as sign-off extracts,
  stand-alone constraints per mode, a pin table CSV and a check that reads each hand-off folder
  alone.
- An antenna deck by layer step on the GDS of both levels, which stands in for what
  sign-off's check of the database can't see. It fails on the frozen layout without its SRAM
  diodes.
- The kit-update ECO, a scripted stage on the frozen routed database, which takes the fill
  out, makes its changes and fills again, with no banned instance left, the buffer behind each
  input port kept, and the outline, pins and SRAM placements kept.
- Functional operation after a scan load begins with a core reset, as the specification and
  the integration notes now require (DR-24).

Open:
- The kit's density rules are not in the block's sign-off: they include TopMetal2, the
  chip's layer, and are the merged chip's check, which has not been run. The block's own
  layers met every one of them on the layouts of `c121` and `c121-eco`; TopMetal2 reads 0% on
  the block, and the chip must fill it over the block.
- Sign-off's extraction leaves the metal fill out. With every fill shape joined to VSS the worst
  setup paths at slow keep +1.016 ns (frozen) and +0.617 ns (ECO) (`make fill-effect`,
  `make eco-fill-effect`). Floating fill takes less.
- The design holds 37,064 logic cells by sign-off's count against the requirements' "about
  31,000". The second review's ghost filter added about 5,100 of them and the release 1.2
  gates about 1,200, and `KEYS` stays at 29 because the pins are frozen. The locked size,
  `cells = 62000`, is twice the requirements' figure; the size check allows the design either
  way.
- The starting utilization was 53.00% at freeze, as required. The second review's RTL fills
  the frozen outline to 55.6% at the same point, the release 1.2 gates add 1.06% of design
  area, and the outline was kept.
- The flow repairs hold to 0.15 ns since release 1.2.1, and six hold buffers now stand on SRAM
  inputs (one in `c12`), where the specification plans none. The SRAM clock advance is as
  planned (0.96 to 1.02 ns at slow and 0.43 to 0.46 ns at fast).
- In `c12`, 59 of the 99 east-edge output ports had their port buffer west of the SRAM stack,
  and 66 of their source registers stood west of it too, where the floorplan plans the readout's
  output registers in the east strip. Their long port nets run over the SRAMs on Metal5 and take
  no channel mouth. No region holds those registers, and the count was not repeated on `c121`,
  whose placement of them follows the same rules.
- The router's Metal4 capacity differed between the final global routes of `c12` (509,458
  tracks) and `c121` (429,590) with the same layer adjustments in the flow's script; the Metal3
  figures, where the overflow lies, compare like for like (3,441 and 475 tracks over
  309,354).
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  `hit_valid` pin register, covered by the bars' allowance). With the main bench alone, the
  draw also keeps a fine-time bit of the history's gated hold path; the extra bench catches it,
  but sign-off counts extra benches only outside a release, where the main bench's 96.7% still
  meets the 85% bar. The term of the vote's window gate for the bins' reset value seems to reach
  no output: a copy without it passed the comparison with 1.1.1. That was not proved.
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The SRAM's fast timing view is characterized at -55 C against the cells' -40 C, and the kit
  has no SRAM view at -40 C.
- Sign-off's timer checks hold at an output against the early clock arrival of the port
  budget's reference register, where a chip's capture register is clocked late, so its output
  hold figures are optimistic. The hand-off check takes the late arrival and removes the shared
  part of the tree; its figures are the ones to use, +0.166 ns at `scan_out[8]` at fast in run `c121` and
  +0.140 ns in run `c121-eco`. A chip register clocked later than the block's mean register
  arrival needs hold delay on the chip's side (integration notes, Scan outputs).
- The view writer's late arcs at slow input ramps were traced to the ramps but not inside the
  writer; the models stay within the bar because the layout keeps those ramps short.
- The change from 1.1.1 is not proved register by register: the fine time of a channel without
  a record now differs, and a shut age gate relies on such a channel having age 0 (DR-24). The
  ports are compared by simulation, and a core reset after a scan load is now a stated
  requirement.
- The failing-case figures of review item DR-9 are planning estimates that no run made.
- No flat timing run of the chip with the block, and no density run over the merged chip.

## Use

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator, and the team's synthesis,
place-and-route, simulation and equivalence tools, which [tools/README.rst](tools/README.rst)
names with their versions and the step each one runs.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off of the bench, coverage and mutants; the flow through placement and its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies; equivalence of the placed netlist with the RTL; early sign-off of the placed layout; floorplan and scan checks; scan-shift and reset simulations of the netlist; the comparison with release 1.1.1 |
| `make final` | synthesis to GDS, final DEF and netlist of the frozen design |
| `make eco` | the kit-update ECO on the frozen routed database |
| `make signoff` | rebuilds both levels from a clean checkout and runs their full sign-off, the antenna deck by layer step and the project's own checks, with the worst-path and power tables and the fill measurement; `SIGNOFF_FLAGS=--record` renews the recorded figures |
| `make release` | the release runs of both levels on what `make signoff` built |
| `make handoff eco-handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, stand-alone constraints and pin table of both levels, each read back by the hand-off check |
| `make model-check eco-model-check` | each corner's Liberty model of a level against flat timing of the same layout at every output, within 5 ps; `make model-check-negative` must fail on the fast arrivals against the typical model |
| `make fill-effect eco-fill-effect` | what the metal fill adds to sign-off's extraction and to the worst paths of each level |
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make compare-sim` | the current RTL and release 1.1.1's side by side in the simulator, every output compared on every clock edge |
| `make power-breakdown` | sign-off's power of a run by kind of cell and by unit, and the clock and load rates of the large register groups |
| `make density eco-density` | the block's layer densities by the kit's density deck, as a record |
| `make clock-branches` | after `make signoff`, each clock gate's registers against the clock's mean at fast on sign-off's parasitics, for both levels |
| `make pins pictures` | the pin table and the layout pictures under doc/, the congestion map of the final global route among them |

`build/` holds every result and is not committed.
