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

Figures come from the closure run, `make signoff` on a clean checkout of commit `2de3152`:
sign-off run `closure` of the frozen design and `closure-eco` of the ECO on its routed
database, with the project's own checks of both levels. A row that names another source took
its figure there.

| target | limit | frozen design | after the ECO | source |
|---|---|---|---|---|
| core clock setup, both modes | 8.3166 ns, 0.25 ns uncertainty, 5% OCV, slow corner | +1.094 ns (func), +1.033 ns recovery (shift) | +0.958 ns (func), +0.945 ns (shift) | sign-off |
| hold, both modes | not negative, 0.05 ns uncertainty, every corner | +0.078 ns (fast) | +0.138 ns (fast) | sign-off |
| placed timing, slow corner (before the tree) | WNS within 0.42 ns | func WNS 0 (worst +0.367), TNS 0 (run placement, review 2, commit `16a823a`) | n/a | flow, placed database |
| cycles per crossing | 3.0 at most | 3.000 | same RTL | bench workload run |
| candidate latency | 18 cycles at most | 18 | same RTL | bench workload run |
| logic cells | about 31,000 (`KEYS` 24 to 40 nearest it) | 35,888 by sign-off's count (38,187 by its count of the synthesized netlist), `KEYS` = 29 | same netlist | sign-off |
| die area | 2,989,245.0 to 2,989,246.5 um2 (locked goal) | 2,989,245.8 um2, die 1,957.44 x 1,527.12 um | same outline | sign-off goal |
| starting utilization | 53% of the core less the keep-out, at RTL freeze | 53.00% at freeze (commit `b0f472a`); 55.6% for the second review's RTL in the frozen outline (commit `16a823a`) | frozen outline | layout check, floorplan |
| final utilization | none | 57.5% of the core with the SRAMs | 59.4% of the core with the SRAMs | sign-off |
| outline | 1.3:1, fixed at RTL freeze | core 1,917.12 x 1,481.76 um (1.294) | kept (frozen check) | layout check, sign-off |
| hold buffers | under 8% of cell area | 0.67% | 2.47% | layout check, ECO check |
| SRAM clock advance | about 0.9 ns slow, 0.4 ns fast | 0.96 to 1.12 ns slow, 0.40 to 0.43 ns fast, no hold buffer on SRAM inputs | unchanged tree, 22 hold buffers on SRAM inputs | clock-tree step, ECO check |
| static IR drop | 3% per rail | 0.053% VDD, 0.064% VSS | 0.060% VDD, 0.075% VSS | sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | met, worst SRAM read data 60.2 of 64 fF | met, worst SRAM read data 59.3 of 64 fF | sign-off |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS clean, 0 antenna violations | 0 markers, LVS clean, 0 antenna violations | sign-off |
| antennas in the drawn layout, by layer step | no marker | 0 markers (16 on SRAM gates without the SRAM diodes) | 0 markers | own antenna deck |
| chip layers in the abstract | no shape on TopVia2 or TopMetal2 | none (Metal1 to TopMetal1) | none | layout check, ECO hand-off |
| hand-off views | read alone with the kit's views | passed | passed | hand-off check |
| global-route overflow | none set | 2,780 tracks over the adjusted capacity, all in the SRAM pin channels and with free tracks; detailed routing 0 violations | n/a | flow log |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% / 100%; 100% and 95% | same RTL | sign-off |
| banned cells after the ECO | none | 15,295 before the ECO | 0 (15,295 replaced) | ECO check |
| macro area | at least 900,000 um2 | 900,614 um2 | same SRAMs | sign-off |

The five worst setup and hold paths of each mode, and what would change first at a 10%
shorter period, are in [runs/closure.rst](runs/closure.rst).

## Release 1.0

Release 1.0 is the frozen design at `KEYS` = 29 and its kit-update ECO, both from commit
`2de3152`. The figures above come from the closure run of that commit, and the release runs of
both levels (`make release`, runs `release` and `release-eco`, on the same build) ended
SIGNOFF PASS with 30 and 31 checks, nothing open and no finding beyond the closure run's
(runs/release.rst). The release notes are [doc/release_notes.rst](doc/release_notes.rst).
The commits after `2de3152` change documents, run records and two checks only (the
floorplan check of the placed layout, which now leaves TopMetal2 open over the keep-out, and
the pin table's header), none of the flow or the design.

| level | hand-off views | make target | sign-off runs |
|---|---|---|---|
| frozen design | `build/handoff` | `make handoff` | `closure`, `release` |
| ECO on the updated kit | `build/handoff_eco` | `make eco-handoff` | `closure-eco`, `release-eco` |

Each folder holds the GDS, LEF, netlist, SPEF, Liberty for the slow, typical and fast
corners, stand-alone constraints of both modes and the pin table as CSV; the integration
notes describe them. Not run for the release: the kit's extra DRC rules and its density
rules, and a flat timing run of the chip with the block. What stays open is listed under
Status below.

## Status

RTL freeze was declared at `KEYS` = 29, and the outline is frozen at a 1,957.44 x 1,527.12 um
die around a 1,917.12 x 1,481.76 um core, which the locked limits now hold as a goal. A second
review of the plan after freeze gave six cases (DR-11 to DR-16 in the review table). Four of
them changed the RTL, and the layout was built again inside the frozen outline.

Both levels are signed off by the closure run (`closure`, SIGNOFF PASS, 30 checks passed;
`closure-eco`, SIGNOFF PASS, 31 checks passed), and the project's own checks of both passed.

Closed:
- Specification, interface, review table (DR-1 to DR-16, each with its bench run or sign-off
  run), integration notes and reference model.
- The second review's cases (ghost filter look-ahead, bin in the candidate word, drop count
  in the header, ERROR after a fabric reset, and the readout schedule corrected in the
  specification).
- RTL of every unit at full size; twelve bench runs pass in the sign-off simulator and in the
  team's simulator (`make bench-sim`); coverage is 100% of lines and branches and both mutant
  bars are met.
- Layout from synthesis to GDS on a designed floorplan: SRAM stack, keep-out, pins by side,
  power grid on Metal1, Metal5 and TopMetal1, nine scan chains, a clock tree with the SRAMs
  tapped early, routing, an electrical repair on the extracted routed database, fill and the
  GDS merge.
- The keep-out blocks only the block's own layers, so the abstract leaves TopVia2 and
  TopMetal2 to the chip over the whole block; the layout check fails on an abstract that
  has a shape there.
- An antenna deck by layer step on the GDS of both levels, which stands in for what
  sign-off's check of the database can't see (a gate whose driver joins only through a higher
  metal). It fails on the frozen layout without its SRAM diodes.
- Hand-off views of both levels with stand-alone constraints per mode, a pin table CSV, and a
  check that reads each hand-off folder alone.
- The kit-update ECO, a scripted stage on the frozen routed database, with no banned instance
  left and the outline, pins and SRAM placements kept.
- Fill after the electrical repair: sign-off judges the final, filled database in both modes
  at all three corners, and fill adds no wire, so nothing is left unchecked there.

Open:
- The design holds 35,888 logic cells by sign-off's count against the requirements' "about
  31,000". The second review's ghost filter added about 5,100 of them, and `KEYS` stays at 29
  because the pins are frozen. The locked size, `cells = 62000`, is twice the requirements'
  figure; the size check allows the design either way.
- The starting utilization was 53.00% at freeze, as required. The second review's RTL fills
  the frozen outline to 55.6% at the same point, and the outline was kept.
- Global routing ends 2,780 tracks over the adjusted capacity in the SRAM pin channels. A
  wider channel removed it in a trial but needed 57 hold buffers on SRAM inputs, against the
  plan, and was not kept (runs/closure.rst).
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  `hit_valid` pin register, covered by the bars' allowance).
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The kit's extra DRC rules and the density rules were not run (sign-off leaves the extra
  rules out at this size, at a release too).
- The SRAM's fast timing view is characterized at -55 C against the cells' -40 C, and the kit
  has no SRAM view at -40 C.
- Sign-off's equivalence check rests 30 of 18,154 compare points (`u_builder.current[130]`
  and 29 more bits) on 20,000 random cycles rather than a proof, at both levels.
- The failing-case figures of review item DR-9 are planning estimates that no run made.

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
| `make signoff` | rebuilds both levels from a clean checkout and runs their full sign-off, the antenna deck by layer step and the project's own checks, with the worst-path tables |
| `make release` | the release runs of both levels on what `make signoff` built |
| `make handoff eco-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, stand-alone constraints and pin table of both levels, each read back by the hand-off check |
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make pins pictures` | the pin table and the layout pictures under doc/ |

`build/` holds every result and is not committed.
