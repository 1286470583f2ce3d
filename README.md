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

Figures of release 1.3.1 come from `make signoff SIGNOFF_FLAGS=--record` on a clean checkout
of `5e1bd22`, which gave sign-off run `c131` of the frozen design and `c131-eco` of the ECO and
the project's own checks of both levels. A row that names another source took its figure there.
Power, worst paths, the faults of release 1.3 with their tests, and the comparison with release
1.3 are in the run record [Release 1.3.1](runs/release_1_3_1.rst).

| target | limit | frozen design | after the ECO | source |
|---|---|---|---|---|
| workload power, typical corner | 43.6 mW frozen, 44.7 mW after the ECO | 41.76 mW | 42.90 mW | sign-off goal |
| setup, core clock at slow | 8.3166 ns, 0.25 ns uncertainty, 5% OCV, shift mode at least +1.392 ns (release 1.1.1's) | +1.049 ns func, +1.596 ns shift | +1.031 ns func, +1.031 ns shift (shift goal missed) | sign-off |
| hold, every corner | not negative, 0.05 ns uncertainty, at least +0.063 ns (release 1.1.1's) | +0.078 ns at fast | +0.111 ns at fast | sign-off |
| setup at slow, fill joined to VSS | not negative | +0.762 ns | +0.485 ns | `make fill-effect`, `make eco-fill-effect` |
| placed timing at slow, before the tree | WNS within 0.42 ns | WNS 0, worst +0.367 ns, TNS 0 | n/a | run placement (review 2), `16a823a` |
| cycles per crossing, candidate latency | 3.0 and 18 cycles at most | 3.000, 18 (16 to 18 for the windows around a realignment) | same RTL | bench workload run, bench run `tracks` |
| faults of release 1.3's RTL | each mended at its cause, with a test that fails on 1.3 | 6 of 6 mended, every case failing on `74d91ea`, every one-line reversion of a mend caught by the bench | same RTL | bench, [Release 1.3.1](runs/release_1_3_1.rst) |
| logic cells | about 31,000 (`KEYS` from 24 to 40 nearest it) | 37,600 (39,848 synthesized) | same netlist | sign-off |
| spare cells | about 1 to 2% of the logic cells, within reach of every register | 780 and 312 ties (2.1%), every register within 178.1 um of a cluster and 181.9 um of a spare flip-flop of its clock (200 um) | the same 1,092 cells, masters and places kept | layout check, ECO check |
| die area | 2,989,245.0 to 2,989,246.5 um2 | 2,989,245.8 um2 (1,957.44 x 1,527.12 um) | same outline | sign-off goal |
| utilization | 53% of the core less the keep-out at RTL freeze, none at the end | 53.00% at freeze (`b0f472a`), 59.0% of the core with the SRAMs and spares at the end | 60.6% with the SRAMs and spares | floorplan, cell report |
| outline, pins, SRAM placements, grid | as in release 1.3 | equal to release 1.3's rebuilt layout | equal to its rebuilt ECO | `cmp` and `diff` against `rebuild13` |
| hold buffers | under 8% of cell area | 1.27% (846 cells) | 1.93% (1,685 cells) | layout check, ECO check |
| clock tree | SRAM clock advance about 0.9 ns slow and 0.4 ns fast, none set for the gated branches | advance 0.92 to 0.97 ns slow, 0.39 to 0.43 ns fast, gated branches within +0.031 ns of the mean at fast | the frozen tree (the ECO builds none), gated branches within +0.037 ns | clock-tree step, `make clock-branches` |
| static IR drop | 3% per rail | 0.078% VDD, 0.054% VSS | 0.067% VDD, 0.066% VSS | sign-off |
| slew, capacitance, fanout | Liberty and SDC limits | met | met | sign-off |
| DRC (main and extra rules), LVS, antennas | clean, no waiver, no marker of the deck by layer step | 0 markers, clean, 0 violations, 0 deck markers | the same | sign-off, own antenna deck |
| density rules of the block's layers | the kit's minimums and maximums | every rule met | every rule met | runs `density131`, `density131-eco` |
| keep-out, its route, TopVia2 and TopMetal2 | no shape of the block, open in the abstract | met | met | layout check, hand-off check |
| hand-off views | read alone, one SPEF per corner, Liberty models within 5 ps of flat timing | passed, models within 4.7, 1.5, 1.2 ps (slow, typ, fast), scan-output hold +0.142 ns or more | passed, 3.7, 1.6, 1.4 ps, +0.073 ns or more | hand-off check, model check |
| final netlist against the RTL | every compare point proved | 18,321 of 18,321 | 18,321 of 18,321 | sign-off's RTL check |
| ports against release 1.1.1 | the same behaviour | candidates, AHB-Lite responses and the read data of settings equal in four runs of 30,000 to 40,000 crossings; the stream, STATUS and ACCEPTS, realignments and transfers at resets, which the mends change, not compared | same RTL | `make compare-sim`, in CI |
| global-route overflow | none set | 510 tracks, all with free tracks ([map](doc/images/congestion.png)), detailed routing clean | n/a | flow log |
| coverage, mutants | 90% lines and branches, 85% and 70% of mutants | 100%, 100%, 100%, 95% | same RTL | sign-off |
| banned cells, macro area | none after the ECO, at least 900,000 um2 | 15,017 banned, 900,614 um2 | 0 banned | ECO check, sign-off |

## Releases

| release | design commit | closure runs | release runs | run record |
|---|---|---|---|---|
| 1.0 | `2de3152` | `closure`, `closure-eco` | `release`, `release-eco` | [Release runs](runs/release.rst) |
| 1.1 | `495bb7d` | `c11`, `c11-eco` | `release11`, `release11-eco` | [Release 1.1](runs/release_1_1.rst) |
| 1.1.1 | `132eea0` | `c111`, `c111-eco` | `release111`, `release111-eco` | [Release 1.1.1](runs/release_1_1_1.rst) |
| 1.2 | `a42d814` | `c12`, `c12-eco` | `release12`, `release12-eco` | [Release 1.2](runs/release_1_2.rst) |
| 1.2.1 | `32ac964` | `c121`, `c121-eco` | `release121`, `release121-eco` | [Release 1.2.1](runs/release_1_2_1.rst) |
| 1.3 | `74d91ea` | `c13`, `c13-eco` | `release13`, `release13-eco` | [Release 1.3](runs/release_1_3.rst) |
| 1.3.1 | `5e1bd22` | `c131`, `c131-eco` | none | [Release 1.3.1](runs/release_1_3_1.rst) |

An earlier release is rebuilt from its design commit: for 1.3, `git checkout 74d91ea` and
`make signoff` (or `make final eco` for the layouts alone). What each release gave the chip,
its hand-off views and its verdicts are in the [release notes](doc/release_notes.rst).

## Status

Release 1.3.1 is signed off at both levels with every own check passing (`make signoff` on a clean
checkout of `5e1bd22` exited 0, runs `c131` and `c131-eco`). No release run was made. Each item below is described in the release notes, sections
Release 1.3.1 and Release 1.3, and in the run records named there.

Closed:
- Specification, interface, integration notes, reference model and review items DR-1 to DR-44.
- RTL at full size, twelve bench runs in both simulators, coverage and mutant bars met.
- Six faults of release 1.3's RTL mended (realignment, core reset against the slave, the
  slave's release response, the read rate), each with bench cases that fail on release 1.3.
- Workload power at least 10% below release 1.1.1 at both levels, as goals of sign-off.
- Layout from synthesis to GDS on a designed floorplan, with planned reset trees.
- Spare cells and a metal-programmable revision field in the base layers of both levels.
- Every compare point of the final netlist proved against the RTL at both levels.
- Liberty models within 5 ps of flat timing, keep-out and chip layers left to the chip, fill,
  decaps, the antenna deck by layer step, hand-off views with one SPEF per corner, the
  kit-update ECO.

Open:
- Shift-mode setup after the ECO is +1.031 ns, below the +1.392 ns goal kept since 1.2.1 (crossing into `u_registers.read_data[9]`).
- The vote casts its three votes in one cycle, where the requirements fix one accumulate step a cycle; the departure awaits the owner's agreement.
- Naming candidates by the phase of `cand_valid` needs realignments at least four crossings apart.
- The comparison with release 1.1.1 leaves out what the mends change (stream, STATUS and ACCEPTS, realignments, transfers at resets).
- No release run of 1.3.1.
- No metal-only patch signed off in full; a patch gate at the full reach costs more than the ECO's slack.
- The spare flip-flops on the clock tree cost about 1 mW, and a patch's coverage cost is an estimate.
- The kit's density rules are the merged chip's check, which has not been run.
- Whether the incremental global routes keep the setting that holds the route on the flow's tracks is unknown.
- Sign-off's extraction leaves the metal fill out (+0.762 and +0.485 ns with it joined to VSS).
- 37,600 logic cells against the requirements' 31,000, with `KEYS` held at 29 by the pins.
- Starting utilization of 55.6% for the second review's RTL in the frozen outline.
- One mutant survivor, a fine-time bit caught by the extra bench only, a vote term unproved.
- A request left in the slave by a scan load and cleared by the core reset alone is not reached by the bench.
- The slave's wait for a held acknowledge is reached only with the core clock held.
- The SRAM's fast timing view is at -55 C against the cells' -40 C.
- Sign-off's hold at the outputs is optimistic, so the hand-off check's figures are the ones to use.
- Late arcs of the view writer at slow input ramps were not traced inside the writer.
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
| `make compare-sim` | the current RTL and release 1.1.1's side by side on every clock edge: candidates, AHB-Lite responses and the read data of settings, without the stream, realignments and transfers at resets, which the mends of 1.3.1 change |
| `make power-breakdown` | sign-off's power of a run by kind of cell and by unit, with the clock and load rates of the large register groups |
| `make spare-trial` | a metal-only patch of two spare inverters in series on one register's D net in each spare region, on a copy of the routed frozen layout, proved to keep every cell and the base layers, equivalent to the frozen netlist and timed by sign-off (`make spare-trial-negative` must fail on a copy with one cell moved) |
| `make east-outputs` | the east-edge output ports whose port buffer or source register stands west of the SRAM stack, on the final DEF or on `EAST_DEF` |
| `make density eco-density` | the block's layer densities by the kit's density deck, as a record |
| `make clock-branches` | after `make signoff`, each clock gate's registers against the clock's mean at fast on sign-off's parasitics, for both levels |
| `make pins pictures` | the pin table and the layout pictures under doc/, the congestion map of the final global route among them |
