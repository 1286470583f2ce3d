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

Figures of the frozen design come from sign-off run `full6` on commit `0414e8f`, and those of
the ECO from run `eco2` on the ECO of that layout (same commit), unless the row names another
source.

| target | limit | frozen design | after the ECO | source |
|---|---|---|---|---|
| core clock setup, both modes | 8.3166 ns, 0.25 ns uncertainty, 5% OCV, slow corner | +1.094 ns (func and shift), +1.033 ns recovery (shift) | +0.958 ns (func), +0.945 ns (shift) | sign-off |
| hold, both modes | not negative, 0.05 ns uncertainty, every corner | +0.078 ns (fast) | +0.138 ns (fast) | sign-off |
| placed timing, slow corner (before the tree) | WNS within 0.42 ns | func WNS 0 (worst +0.367), TNS 0 | n/a | flow, placed database |
| cycles per crossing | 3.0 at most | 3.000 | same RTL | bench workload run |
| candidate latency | 18 cycles at most | 18 | same RTL | bench workload run |
| logic cells | about 31,000 (`KEYS` 24 to 40 nearest it) | 35,888 by sign-off's count (38,187 at synthesis), `KEYS` = 29 | same netlist | sign-off |
| starting utilization | 53% of the core less the keep-out, at RTL freeze | 53.00% at freeze; 55.6% for the second review's RTL in the frozen outline | frozen outline | layout check, floorplan |
| final utilization | none | 57.5% of the core with the SRAMs (58.8% less the keep-out) | 59.4% of the core with the SRAMs | layout check, ECO check |
| outline | 1.3:1, fixed at RTL freeze | core 1,917.12 x 1,481.76 um (1.294), die 2,989,246 um2 | kept (frozen check) | frozen outline |
| hold buffers | under 8% of cell area | 0.67% | 2.47% | layout check, ECO check |
| SRAM clock advance | about 0.9 ns slow, 0.4 ns fast | 0.96 to 1.12 ns slow, 0.40 to 0.43 ns fast, no hold buffer on SRAM inputs | unchanged tree, 22 hold buffers on SRAM inputs | clock-tree step, ECO check |
| static IR drop | 3% per rail | 0.053% VDD, 0.064% VSS | 0.060% VDD, 0.075% VSS | sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | met, worst SRAM read data 60.2 of 64 fF | met, worst SRAM read data 59.3 of 64 fF | sign-off |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS clean, 0 antenna violations | 0 markers, LVS clean, 0 antenna violations | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% / 100%; 100% and 95% | same RTL | sign-off |
| banned cells after the ECO | none | 15,295 before the ECO | 0 (15,295 replaced) | ECO check |
| macro area | at least 900,000 um2 | 900,614 um2 | same SRAMs | sign-off |

## Status

RTL freeze was declared at `KEYS` = 29, and the outline is frozen at a 1,957.44 x 1,527.12 um
die (2,989,246 um2) around a 1,917.12 x 1,481.76 um core. A second review of the plan after
freeze gave six cases (DR-11 to DR-16 in the review table). Four of them changed the RTL, and
the layout was built again inside the frozen outline.

The frozen design is signed off (run `full6`, SIGNOFF PASS, 29 checks passed), and so is the
ECO on the updated kit (run `eco2`, SIGNOFF PASS, 30 checks passed).

Closed:
- Specification, interface, review table (DR-1 to DR-16, each with its bench run or sign-off
  run) and reference model.
- The second review's cases: a new track four crossings after an old one is kept, a track
  whose quality rises is sent once (the ghost filter looks three windows ahead, and the
  latency is now 18 cycles), the candidate names its crossing by the bin so that chips reset
  apart agree, the header counts accepts dropped on a full queue, and the slave ends a data
  phase met by a fabric reset with ERROR. The readout case held already; its test corrected
  the specification's read schedule by one cycle.
- RTL of every unit at full size; twelve bench runs pass in the sign-off simulator and in the
  team's simulator (`make bench-sim`); coverage
  is 100% of lines and branches and both mutant bars are met.
- Layout from synthesis to GDS on a designed floorplan: SRAM stack, keep-out, pins by side,
  power grid on Metal1, Metal5 and TopMetal1, nine scan chains, a clock tree with the SRAMs
  tapped early, routing, an electrical repair on the extracted routed database, fill and the
  GDS merge.
- The kit-update ECO, a scripted stage on the frozen routed database, with no banned instance
  left and the outline, pins and SRAM placements kept.

Open:
- The design holds 35,888 cells by sign-off's count against the requirements' "about
  31,000". The second review's ghost filter added about 5,300 of them, and `KEYS` stays at 29
  because the pins are frozen. The locked size, `cells = 62000`, is twice the requirements'
  figure; the size check allows the design either way.
- The starting utilization was 53.00% at freeze, as required. The second review's RTL fills
  the frozen outline to 55.6% at the same point, and the outline was kept.
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  `hit_valid` pin register, covered by the bars' allowance).
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The electrical repair after detailed routing judges the functional mode at slow and fast
  only, and fill runs after it without a second electrical check (runs/route_repair.rst).
- The kit's extra DRC rules and the density rules were not run (sign-off leaves the extra
  rules to a release at this size).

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
| `make signoff` | rebuilds both levels from a clean checkout and runs their full sign-off and the project's own checks |
| `make handoff eco-handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and constraints of both levels |
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make pins pictures` | the pin table and the layout pictures under doc/ |

`build/` holds every result and is not committed.
