# Iguana-ACF

Iguana-ACF is the trigger core of a chamber trigger ASIC on IHP SG13G2. For every bunch
crossing it takes the hit flags and fine times of six anode layers as three beats of a
264-bit bus, keeps each channel's earliest hit over a four-crossing window, finds track
candidates on every key wire group with a collision and an accelerator pattern, names each
candidate's crossing by a time vote, drops ghosts and returns the best two candidates 13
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

Figures of the frozen design come from sign-off run `full5` on commit `8da3b8f`, and those of
the ECO from run `eco1` on the ECO of that layout (commit `877a6ae`, whose frozen design is
the same), unless the row names another source.

| target | limit | frozen design | after the ECO | source |
|---|---|---|---|---|
| core clock setup, both modes | 8.3166 ns, 0.25 ns uncertainty, 5% OCV, slow corner | +1.021 ns (shift), +1.232 ns (func) | +0.875 ns (func) | sign-off |
| hold, both modes | not negative, 0.05 ns uncertainty, every corner | +0.067 ns (fast) | +0.074 ns (fast) | sign-off |
| placed timing, slow corner (before the tree) | WNS within 0.42 ns | func WNS 0 (worst +0.529), TNS 0; shift WNS 0 (worst +1.093), TNS 0 | n/a | flow, placed database |
| cycles per crossing | 3.0 at most | 3.000 | same RTL | bench workload run |
| candidate latency | 18 cycles at most | 13 | same RTL | bench workload run |
| logic cells | about 31,000 (`KEYS` 24 to 40 nearest it) | 30,938 at synthesis, 30,753 by sign-off's count, `KEYS` = 29 | same netlist | trial synthesis, sign-off |
| starting utilization | 53% of the core less the keep-out | 53.00% | frozen outline | layout check |
| final utilization | none | 55.1% of the core with the SRAMs (sign-off), 56.3% of the core less the keep-out | 56.6% of the core with the SRAMs | sign-off, layout check |
| outline | 1.3:1, fixed at RTL freeze | core 1,917.12 x 1,481.76 um (1.294), die 2,989,246 um2 | kept (frozen check) | frozen outline |
| hold buffers | under 8% of cell area | 0.77% | 1.37% | layout check, ECO check |
| SRAM clock advance | about 0.9 ns slow, 0.4 ns fast | 0.91 to 1.03 ns slow, 0.42 to 0.45 ns fast, no hold buffer on SRAM inputs | unchanged tree | clock-tree step of the `full5` layout |
| static IR drop | 3% per rail | 0.060% VDD, 0.045% VSS | 0.060% VDD, 0.047% VSS | sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | 1 pin 3.5% over (pending) | met | sign-off |
| DRC, LVS, antennas | clean, no waiver | 0 markers, LVS clean, 0 antenna violations | 0 markers, LVS clean, 0 antenna violations | sign-off |
| coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100% / 99.6%; 100% and 95% | same RTL | sign-off |
| banned cells after the ECO | none | 13,891 before the ECO | 0 (13,891 replaced) | ECO check |
| macro area | at least 900,000 um2 | 900,614 um2 | same SRAMs | sign-off |

## Status

RTL freeze has been declared at `KEYS` = 29, and the outline is frozen at a 1,957.44 x
1,527.12 um die (2,989,246 um2) around a 1,917.12 x 1,481.76 um core.

The ECO on the updated kit is signed off (run `eco1`, SIGNOFF PASS). The frozen design is
**not signed off**: its last full run, `full5`, ended SIGNOFF OPEN, with 28 checks passed and
one capacitance item in `signoff/pending`.

Closed:
- Specification, interface, review table (DR-1 to DR-10, each with its bench run or
  sign-off run) and reference model.
- RTL of every unit at full size; twelve bench runs pass in the sign-off simulator and in the
  team's simulator; coverage and both mutant bars are met.
- Layout from synthesis to GDS on a designed floorplan: SRAM stack, keep-out, pins by side,
  power grid on Metal1, Metal5 and TopMetal1, nine scan chains, a clock tree with the SRAMs
  tapped early, routing, fill and the GDS merge. Timing, DRC, LVS, antennas, IR drop,
  crossings, equivalence and gate-level simulation pass in sign-off.
- RTL freeze and the frozen outline.
- The kit-update ECO, a scripted stage on the frozen routed database: run `eco1` on the
  updated kit ended SIGNOFF PASS (30 checks passed), with no banned instance, the outline,
  pins and SRAM placements kept, and 1.37% hold buffers. It was made on the frozen layout of
  run `full5`.

Open:
- `iguana_acf:electrical:capacitance/*`: one drive-1 repair buffer at 310.5 fF against
  300 fF at the slow corner. The flow repairs on estimated wires only; a repair on the
  extracted routed database is the next work (runs/capture_drive.rst,
  runs/drive_one_buffers.rst).
- The locked size, `cells = 62000`, is twice the requirements' "about 31,000 cells"; the
  design follows the requirements (30,753 cells), which the size check allows.
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  `hit_valid` pin register, covered by the bars' allowance).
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
