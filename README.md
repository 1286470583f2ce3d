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

Figures come from the closure run of release 1.1, `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit `495bb7d`: sign-off run `c11` of the frozen design and `c11-eco` of the
ECO on its routed database, with the project's own checks of both levels. A row that names
another source took its figure there.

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
| DRC with the kit's main and extra rules, LVS, antennas | clean, no waiver | 0 markers, LVS clean, 0 antenna violations | 0 markers, LVS clean, 0 antenna violations | sign-off |
| the kit's density rules | every minimum and maximum | met on Activ, GatPoly and Metal1 to TopMetal1 (Activ 36.2%, Metal2 37.8%, TopMetal1 35.9%); TM2.c missed, 0% TopMetal2, which belongs to the chip | the same; TM2.c missed | sign-off (pending row) |
| antennas in the drawn layout, by layer step | no marker | 0 markers (18 on SRAM gates without the SRAM diodes) | 0 markers | own antenna deck |
| keep-out and the chip's route to it | no shape of the block, open in the abstract | no shape in the GDS, no obstruction in the abstract | the same | layout check, hand-off check |
| chip layers | no shape on TopVia2 or TopMetal2 | none in the abstract or the GDS | none | layout check, hand-off check |
| hand-off views | read alone with the kit's views, one SPEF per corner | passed, SPEF equal to sign-off's | passed | hand-off check |
| global-route overflow | none set | 3,874 tracks over the adjusted capacity, all with free tracks; detailed routing 0 violations | n/a | flow log |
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

The five worst setup and hold paths of each mode are in [runs/release_1_1.rst](runs/release_1_1.rst).

## Releases

| release | commit | what it gave the chip | sign-off runs | record |
|---|---|---|---|---|
| 1.0 | `2de3152` (documents up to `1f7e4a5`) | both levels signed off, hand-off views with one nominal SPEF | `closure`, `release` | [runs/release.rst](runs/release.rst) |
| 1.1 | `495bb7d`, figures recorded in `f857a8b` | keep-out open to the chip, filled layers, one SPEF per corner, power | `c11`, `release11` | [runs/release_1_1.rst](runs/release_1_1.rst) |

The commits after `f857a8b` change documents and run records, and add the ECO's fill
measurement (`make eco-fill-effect`, which `make eco-signoff` now runs), none of the flow or the
design. Release 1.0 is rebuilt as released by `make signoff` and `make release` on a checkout of
`2de3152`, whose configurations leave the extra and density rules out. Release 1.1's release runs (`make release` on the closure build at commit `f857a8b`) ended SIGNOFF FAIL at both levels on the density rule TM2.c alone (`release11`, 29 checks passed; `release11-eco`, 30 passed), because a release run allows nothing open (runs/release_1_1.rst). The release
notes are [doc/release_notes.rst](doc/release_notes.rst).

| level | hand-off views | make target | sign-off runs of 1.1 |
|---|---|---|---|
| frozen design | `build/handoff` | `make handoff` | `c11`, `release11` |
| ECO on the updated kit | `build/handoff_eco` | `make eco-handoff` | `c11-eco`, `release11-eco` |

Each folder holds the GDS, LEF, netlist, a SPEF and a Liberty model for each of the slow,
typical and fast corners, stand-alone constraints of both modes and the pin table as CSV; the
integration notes describe them. Not run for the release: a flat timing run of the chip with
the block, and the density rules over the merged chip.

## Status

RTL freeze was declared at `KEYS` = 29, and the outline is frozen at a 1,957.44 x 1,527.12 um
die around a 1,917.12 x 1,481.76 um core, which the locked limits hold as a goal. A second
review of the plan after freeze gave six cases (DR-11 to DR-16 in the review table). Release 1.1
adds three integration cases (DR-17 to DR-19).

Neither level is signed off. The closure run of release 1.1 ended SIGNOFF OPEN at both levels
(`c11`, 28 checks passed; `c11-eco`, 29 checks passed), with the kit's density rule TM2.c as the
only open item, listed in signoff/pending as a fault of the sign-off command, and every own
check of both levels passed. The release runs allow nothing open and ended SIGNOFF FAIL on TM2.c alone (`release11`, 29 checks passed; `release11-eco`, 30 passed). Release 1.0 was signed off at both levels
(`closure` and `release`, SIGNOFF PASS), without the extra and density rules.

Closed:
- Specification, interface, review table (DR-1 to DR-19, each with its bench run or sign-off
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
  the kit's, and decap cells for Activ. The kit's density and extra rules run at every sign-off
  and pass except TM2.c.
- Hand-off views of both levels with one SPEF per corner, extracted as sign-off extracts
  (equal to sign-off's files apart from the date), stand-alone constraints per mode, a pin
  table CSV and a check that reads each hand-off folder alone.
- An antenna deck by layer step on the GDS of both levels, which stands in for what
  sign-off's check of the database can't see. It fails on the frozen layout without its SRAM
  diodes.
- Sign-off's equivalence check proved every output, register and SRAM input of both levels
  equal to the synthesized netlist in runs `c11` and `c11-eco` (in release 1.0, 30 of 18,154
  compare points rested on random cycles).
- The kit-update ECO, a scripted stage on the frozen routed database, which takes the fill
  out, makes its changes and fills again, with no banned instance left and the outline, pins
  and SRAM placements kept.

Open:
- The kit's density rule TM2.c (global TopMetal2 minimum 25%) fails on the block's own GDS at
  both levels, because TopMetal2 belongs to the chip and the block draws nothing on it. It
  stands in signoff/pending as a fault of the sign-off command ("tool:"), with the layout and
  hand-off checks of the chip's layers in its place, so the sign-off runs end SIGNOFF OPEN and
  the release runs, which allow nothing open, end SIGNOFF FAIL on that item alone.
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
  detailed routing is clean. In release 1.0 (2,780 tracks) all of it lay in the SRAM pin
  channels and the east strip; release 1.1's was not located. A wider channel removed it in a
  trial but needed 57 hold buffers on SRAM inputs, against the plan, and was not kept
  (runs/closure.rst).
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  `hit_valid` pin register, covered by the bars' allowance).
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The SRAM's fast timing view is characterized at -55 C against the cells' -40 C, and the kit
  has no SRAM view at -40 C.
- The fast Liberty session of the hand-off, which times the functional constraints without
  the input driving cell and picks its own reference pin, prints -0.043 ns of hold at
  `scan_out[7]` on the frozen layout; sign-off (+0.092 ns) and the hand-off check on the flat
  constraints (+0.066 ns) see no miss there.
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
| `make fill-effect eco-fill-effect` | what the metal fill adds to sign-off's extraction and to the worst paths of each level |
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make pins pictures` | the pin table and the layout pictures under doc/ |

`build/` holds every result and is not committed.
