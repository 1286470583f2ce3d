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
[doc/interface.rst](doc/interface.rst), and the integration notes in
[doc/integration.rst](doc/integration.rst). The runs that decided something are recorded in
[runs/](runs/index.rst).

## Targets and results

Figures come from commit `1f2dd16` (layout and sign-off run `full1`) unless the row names
another run. Timing is at slow_1p08V_125C for setup and at slow and fast for hold.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup (func) | 8.3166 ns, 0.25 ns uncertainty, 5% OCV | see sign-off | `full1` |
| hold (func, shift) | not negative, 0.05 ns uncertainty | see sign-off | `full1` |
| cycles per crossing | 3.0 at most | 3.000 | bench, workload run |
| candidate latency | 18 cycles at most | 13 | bench, workload run |
| logic cells | about 31,000 | 30,938 (synthesis), 30,753 (sign-off count) | trial synthesis |
| starting utilization | 53% of the core less the keep-out | 53.0% | outline script |
| aspect ratio | 1.3:1 | 1919.52 x 1481.76 um core (1.295) | outline script |
| hold buffers | under 8% of cell area | 0.63% (295 cells, 4,088 um2) | final cell report |
| SRAM clock advance | about 0.9 ns slow, 0.4 ns fast | 0.95 to 1.13 ns slow, 0.41 to 0.44 ns fast | clock tree run |
| static IR drop | 3% per rail | see sign-off | `full1` |
| macro area | at least 900,000 um2 | 900,614 um2 | placement |

## Status

Closed:
- Specification, interface, review table and reference model.
- RTL of every unit at full size; the bench passes all runs in the sign-off simulator and in
  the team's simulator; coverage and mutant bars are met.
- Layout flow from synthesis to GDS: floorplan, power grid, scan, clock tree, routing, fill.

Open:
- The full sign-off run; each miss stands in `signoff/pending` with its figure.
- RTL freeze and the frozen outline.
- The kit-update ECO.

## Use

Tools the project needs: the `signoff` command (the project's sign-off), OpenROAD-flow-scripts
with the IHP SG13G2 kit, KLayout, Verilator, and the team's synthesis, place-and-route,
simulation and equivalence tools, which [tools/README.rst](tools/README.rst) names with
their versions and the step each one runs.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off of the bench, coverage and mutants; the flow through placement with its checks; equivalence of the placed netlist with the RTL; early sign-off of the placed layout; floorplan and scan checks |
| `make final` | synthesis to GDS, final DEF and netlist |
| `make signoff` | rebuilds every result from a clean checkout and runs the full sign-off and the project's own checks |
| `make pictures` | the layout pictures under doc/images |

`build/` holds every result and is not committed.
