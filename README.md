# Iguana-ACF

Iguana-ACF is the trigger core of a chamber trigger ASIC on IHP SG13G2. For every bunch
crossing it takes the hit flags and fine times of six anode layers as three beats of a
264-bit bus, keeps each channel's earliest hit over a four-crossing window, finds track
candidates on every key wire group with a collision and an accelerator pattern, names each
candidate's crossing by a time vote, drops ghosts and returns the best two candidates 18
core cycles after the last beat of their window. Six 512x64 SRAMs keep every hit for the
12.5 us Level-1 accept latency and are read out on an accept as a 64-bit valid/ready
stream. Settings sit behind a 32-bit AHB-Lite port on the 40 MHz fabric clock. The block is
one flat level, `iguana_acf`, with `KEYS` = 29 keys, clocked at 120.24 MHz. The
[specification](doc/spec.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst),
[design review](doc/design_review.rst) and [pin table](doc/pins.rst) describe it in full, and
every run that decided something has a record under [Runs](runs/index.rst).

![routed layout](doc/images/routed.png)

## Targets

Figures of release 1.3 come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of `74d91ea`, which gave sign-off run `c13` of the frozen design and `c13-eco` of the ECO and
the project's own checks of both levels. A row that names another source took its figure there. Power,
worst paths, the spare cells' cost and the comparison with release 1.2.1 are in the run record
[Release 1.3](runs/release_1_3.rst).

| target | limit | frozen design | after the ECO | source |
|---|---|---|---|---|
| workload power, typical corner | 43.6 mW frozen, 44.7 mW after the ECO | 41.74 mW | 42.71 mW | sign-off goal |
| setup, core clock at slow | 8.3166 ns, 0.25 ns uncertainty, 5% OCV, shift mode at least +1.392 ns (release 1.1.1's) | +1.317 ns func, +1.958 ns shift | +1.098 ns func, +1.900 ns shift | sign-off |
| hold, every corner | not negative, 0.05 ns uncertainty, at least +0.063 ns (release 1.1.1's) | +0.109 ns at fast | +0.098 ns at fast | sign-off |
| setup at slow, fill joined to VSS | not negative | +0.833 ns | +0.637 ns | `make fill-effect`, `make eco-fill-effect` |
| placed timing at slow, before the tree | WNS within 0.42 ns | WNS 0, worst +0.367 ns, TNS 0 | n/a | run placement (review 2), `16a823a` |
| cycles per crossing, candidate latency | 3.0 and 18 cycles at most | 3.000, 18 | same RTL | bench workload run |
| logic cells | about 31,000 (`KEYS` from 24 to 40 nearest it) | 37,002 (39,280 synthesized) | same netlist | sign-off |
| spare cells | about 1 to 2% of the logic cells, within reach of every register | 750 and 300 ties (2.0%), every register within 178.1 um of a cluster (200 um) | the same 1,050 cells, masters and places kept | layout check, ECO check |
| die area | 2,989,245.0 to 2,989,246.5 um2 | 2,989,245.8 um2 (1,957.44 x 1,527.12 um) | same outline | sign-off goal |
| utilization | 53% of the core less the keep-out at RTL freeze, none at the end | 53.00% at freeze (`b0f472a`), 58.5% of the core with the SRAMs and spares at the end | 60.1% with the SRAMs and spares | floorplan, cell report |
| outline, pins, SRAM placements, grid | as in release 1.2.1 | equal to `c121` | equal to `c121-eco` | `cmp` and `diff` against `c121` |
| hold buffers | under 8% of cell area | 1.00% (630 cells) | 1.45% (1,231 cells) | layout check, ECO check |
| clock tree | SRAM clock advance about 0.9 ns slow and 0.4 ns fast, none set for the gated branches | advance 0.96 to 1.02 ns slow, 0.42 to 0.44 ns fast, gated branches within +0.024 ns of the mean at fast | the frozen tree (the ECO builds none), gated branches within +0.031 ns | clock-tree step, `make clock-branches` |
| static IR drop | 3% per rail | 0.109% VDD, 0.042% VSS | 0.071% VDD, 0.051% VSS | sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off |
| DRC (main and extra rules), LVS, antennas | clean, no waiver, no marker of the deck by layer step | 0 markers, clean, 0 violations, 0 deck markers | the same | sign-off, own antenna deck |
| density rules of the block's layers | the kit's minimums and maximums | every rule met | every rule met | runs `density13`, `density13-eco` |
| keep-out, its route, TopVia2 and TopMetal2 | no shape of the block, open in the abstract | met | met | layout check, hand-off check |
| hand-off views | read alone, one SPEF per corner, Liberty models within 5 ps of flat timing | passed, models within 3.4, 1.4, 1.1 ps (slow, typ, fast), scan-output hold +0.165 ns or more | passed, 3.6, 1.6, 1.3 ps, +0.162 ns or more | hand-off check, model check |
| final netlist against the RTL | every compare point proved | 18,154 of 18,154 | 18,154 of 18,154 | sign-off's RTL check |
| ports against release 1.1.1 | the same behaviour | no output differs in four runs of 30,000 to 40,000 crossings | same RTL | `make compare-sim`, in CI |
| global-route overflow | none set | 410 tracks, all with free tracks ([map](doc/images/congestion.png)), detailed routing clean | n/a | flow log |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100%, 95% | same RTL | sign-off |
| banned cells, macro area | none after the ECO, at least 900,000 um2 | 14,912 banned, 900,614 um2 | 0 banned | ECO check, sign-off |

## Releases

| release | design commit | closure runs | release runs | run record |
|---|---|---|---|---|
| 1.0 | `2de3152` | `closure`, `closure-eco` | `release`, `release-eco` | [Release runs](runs/release.rst) |
| 1.1 | `495bb7d` | `c11`, `c11-eco` | `release11`, `release11-eco` | [Release 1.1](runs/release_1_1.rst) |
| 1.1.1 | `132eea0` | `c111`, `c111-eco` | `release111`, `release111-eco` | [Release 1.1.1](runs/release_1_1_1.rst) |
| 1.2 | `a42d814` | `c12`, `c12-eco` | `release12`, `release12-eco` | [Release 1.2](runs/release_1_2.rst) |
| 1.2.1 | `32ac964` | `c121`, `c121-eco` | `release121`, `release121-eco` | [Release 1.2.1](runs/release_1_2_1.rst) |
| 1.3 | `74d91ea` | `c13`, `c13-eco` | `release13`, `release13-eco` | [Release 1.3](runs/release_1_3.rst) |

An earlier release is rebuilt from its design commit: for 1.2.1, `git checkout 32ac964` and
`make signoff` (or `make final eco` for the layouts alone). What each release gave the chip,
its hand-off views and its verdicts are in the [release notes](doc/release_notes.rst).

## Status

Release 1.3 is signed off at both levels with every own check passing (`make signoff` exited
0); its release runs are SIGNOFF PASS at both levels (`make release` exited 0). Each item below
is described in the release notes, section Release 1.3, and in the run records named there.

Closed:
- Specification, interface, integration notes, reference model and review items DR-1 to DR-38.
- RTL at full size, twelve bench runs in both simulators, full coverage, mutant bars met.
- Workload power at least 10% below release 1.1.1 at both levels, as goals of sign-off.
- Layout from synthesis to GDS on a designed floorplan, with planned reset trees.
- Spare cells and a metal-programmable revision field in the base layers of both levels.
- Every compare point of the final netlist proved against the RTL at both levels.
- Liberty models within 5 ps of flat timing, gated branches on time, overflow at 410 tracks.
- Keep-out and chip layers left to the chip, fill, decaps and the antenna deck by layer step.
- Hand-off views with one SPEF per corner, the kit-update ECO and a core reset after scan load.
- East-edge outputs counted on the release layout, Metal4 capacity traced and fixed, SRAM-input
  hold buffers planned.

Open:
- No metal-only patch signed off in full; a patch gate at the full reach costs more than the ECO's slack.
- The spare flip-flops on the clock tree cost about 1 mW, and a patch's coverage cost is an estimate.
- The kit's density rules are the merged chip's check, which has not been run.
- Whether the incremental global routes keep the setting that holds the route on the flow's tracks is unknown.
- Sign-off's extraction leaves the metal fill out (+0.833 and +0.637 ns with it joined to VSS).
- 37,002 logic cells against the requirements' 31,000, with `KEYS` held at 29 by the pins.
- Starting utilization of 55.6% for the second review's RTL in the frozen outline.
- One mutant survivor, a fine-time bit caught by the extra bench only, a vote term unproved.
- The slave's wait for a held acknowledge is reached only with the core clock held.
- The SRAM's fast timing view is at -55 C against the cells' -40 C.
- Sign-off's hold at the outputs is optimistic, so the hand-off check's figures are the ones to use.
- Late arcs of the view writer at slow input ramps were not traced inside the writer.
- The change from release 1.1.1 is compared by simulation, not proved register by register.
- The failing-case figures of review item DR-9 are planning estimates.
- The locked size limit (62,000 cells) is twice the requirements' figure.
- No flat timing run of the chip with the block.

## Use

Tools the project needs: the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the IHP SG13G2 kit, OpenROAD, KLayout, Verilator and the team's
synthesis, place-and-route, simulation and equivalence tools, whose versions and steps are
listed in [tools/README.rst](tools/README.rst). Results go to `build/`, which is not committed.

| command | what it does |
|---|---|
| `make test` | the CI checks: sign-off of the bench, coverage and mutants, the flow through placement with its checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, equivalence of the placed netlist with the RTL, early sign-off of the placed layout, floorplan and scan checks, scan-shift and reset simulations of the netlist and the comparison with release 1.1.1 |
| `make final` | synthesis to GDS, final DEF and netlist of the frozen design |
| `make eco` | the kit-update ECO on the frozen routed database |
| `make signoff` | both levels rebuilt from a clean checkout, with their full sign-off, the antenna deck by layer step, the project's own checks, the worst-path and power tables and the fill measurement (`SIGNOFF_FLAGS=--record` renews the recorded figures) |
| `make release` | the release runs of both levels on what `make signoff` built |
| `make handoff eco-handoff` | GDS, LEF, netlist, Liberty and SPEF per corner, stand-alone constraints and pin table of each level, read back by the hand-off check |
| `make model-check eco-model-check` | each corner's Liberty model of a level against flat timing of the same layout at every output, within 5 ps (`make model-check-negative` must fail on the fast arrivals against the typical model) |
| `make fill-effect eco-fill-effect` | what the metal fill adds to sign-off's extraction and to the worst paths |
| `make worst-paths` | tables of the worst setup paths at slow and hold paths at fast of a sign-off run |
| `make bench-sim` | every bench run in the team's four-state simulator |
| `make compare-sim` | the current RTL and release 1.1.1's side by side, every output compared on every clock edge |
| `make power-breakdown` | sign-off's power of a run by kind of cell and by unit, with the clock and load rates of the large register groups |
| `make spare-trial` | a metal-only patch of two spare inverters in series on one register's D net in each spare region, on a copy of the routed frozen layout, proved to keep every cell and the base layers, equivalent to the frozen netlist and timed by sign-off (`make spare-trial-negative` must fail on a copy with one cell moved) |
| `make east-outputs` | the east-edge output ports whose port buffer or source register stands west of the SRAM stack, on the final DEF or on `EAST_DEF` |
| `make density eco-density` | the block's layer densities by the kit's density deck, as a record |
| `make clock-branches` | after `make signoff`, each clock gate's registers against the clock's mean at fast on sign-off's parasitics, for both levels |
| `make pins pictures` | the pin table and the layout pictures under doc/, the congestion map of the final global route among them |
