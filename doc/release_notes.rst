=====================
Iguana-ACF releases
=====================

Each release of ``iguana_acf`` gives chip integration both levels together: the frozen design on
the kit as installed, and the kit-update ECO of its routed database on the updated kit. Both
share the outline, the pins and the SRAM placements, so the chip floorplan takes either
abstract.

Release 1.3.1
=============

Release 1.3.1 gives the chip release 1.3's function with six faults of its RTL mended: around a
realignment of the hit bus, at a core reset that meets an AHB-Lite transfer, after the fabric
reset, and in the read rate of the readout. The outline, the pins, the SRAM placements, the
keep-out and the supply grid are release 1.3's, so the chip takes the new views without a
floorplan change. The ports behave as in release 1.3 except in the cases below, which the
interface now specifies. The release is commit ``5e1bd22``, whose design is that of ``ceb1841``, and the commits after
it change documents, run records, the recorded figures and the layout pictures only. Its
figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of that commit
(sign-off runs ``c131`` and ``c131-eco``), which exited 0 with SIGNOFF PASS at both levels and every own check passing. The run record "Release 1.3.1" gives the verdicts,
the faults and their tests, the review of the mends, and the comparison with release 1.3.

What changed
------------

- A crossing cut by a realignment now has a window. It is taken in the cycle in which the
  realigning beat is registered, and every stage of the window pipeline takes a window in one
  cycle: the time vote counts the three earliest layers per bin at once, with the result of
  the three accumulate steps, and two delay registers keep the candidates in phase 2 of
  crossing n + 6. Windows n - 3 to n - 1 of a cut crossing n leave 16 or 17 cycles after
  their last beat, and the interface gives how a receiver names them.
- The hit-buffer word of the crossing before a cut crossing is kept in a register of its own
  and written in the cycle after the realigning beat is registered, in place of a read. No
  read takes place in the cycle of a realigning beat.
- Once the core reset status reads low in the fabric domain, the slave drops its request in
  every state and ends a waiting transfer with ERROR, so no request from before a core reset
  reaches the core after it. The status and the acknowledge reach the slave through
  two-register synchronizers that no reset clears, and the register file's read data is not
  cleared by the core reset.
- Any cycle with ``ahb_hready`` high and no address phase after the fabric reset gets OKAY with
  no wait state.
- The readout reads the next address three cycles after one with three words or fewer, as the
  read schedule gives.
- The spare plan gives the slave six clusters over all its registers, so every ``fabric_clk``
  register keeps a spare flip-flop within reach. The block carries 780 spare cells in 78
  clusters.
- Ten sentences of the interface, the specification and the integration notes are corrected.
- The comparison with release 1.1.1 leaves out what the mends change.

Contents of 1.3.1
-----------------

=======================  ======================  =======================  ==================================
level                    make target             folder                   sign-off runs
=======================  ======================  =======================  ==================================
frozen design            ``make handoff``        ``build/handoff``        ``c131``
ECO on the updated kit   ``make eco-handoff``    ``build/handoff_eco``    ``c131-eco``
=======================  ======================  =======================  ==================================

The folders hold the same kinds of view as release 1.3's. No release run (``make release``) was
made for 1.3.1.

Sign-off of 1.3.1
-----------------

===========================  ============================  ============================
figure                       frozen design                 ECO
===========================  ============================  ============================
closure run                  ``c131``                      ``c131-eco``
verdict, checks passed       SIGNOFF PASS, 29              SIGNOFF PASS, 30
setup slack, func, slow      +1.049 ns (+1.317)            +1.031 ns (+1.098)
setup slack, shift, slow     +1.596 ns (+1.958)            +1.031 ns (+1.900)
hold slack, fast             +0.078 ns (+0.109)            +0.111 ns (+0.098)
setup at slow, fill to VSS   +0.762 ns (+0.833)            +0.485 ns (+0.637)
power on the workload, typ   41.76 mW (41.74)              42.90 mW (42.71)
cell area                    775,950 um2 (761,912)         820,940 um2 (805,702)
spare and tie cells          1,092 (1,050)                 1,092, kept (1,050)
hold buffers, share          1.27% (1.00%)                 1.93% (1.45%)
static drop, worst rail      0.078% (0.109%)               0.067% (0.071%)
model check slow, typ, fast  4.7, 1.5, 1.2 ps              3.7, 1.6, 1.4 ps
RTL check, points proved     18,321 of 18,321              18,321 of 18,321
global-route overflow        510 tracks (410)              n/a
DRC (main, extra), LVS       0 markers, clean              0 markers, clean
antenna deck by layer step   0 markers                     0 markers
banned cells                 15,017                        0
===========================  ============================  ============================

The figures in brackets are release 1.3's (``c13`` and ``c13-eco``). The closure runs ran the
kit's main and extra DRC rules, with the power goals in and nothing pending. Every own check of
both levels passed. The workload power is 13.8% below release 1.1.1's at the frozen level and
13.6% after the ECO, against the goals' 10%.

Of the two goals that releases 1.2.1 and 1.3 kept at both levels, hold at least release
1.1.1's +0.063 ns is met at both. Setup in the shift mode at least its +1.392 ns is met at the
frozen level (+1.596 ns) and missed after the ECO (+1.031 ns), on the register handshake's
crossing from ``u_slave.held_address[10]`` to ``u_registers.read_data[9]``, which sign-off
bounds by 8.0 ns in both modes.

State of the design
-------------------

Everything that release 1.3 closed stays closed at 1.3.1 (section State of the design of release
1.3), with the figures of runs ``c131`` and ``c131-eco`` in the README. Release 1.3.1 closes in
addition the six faults of release 1.3's RTL, each with bench cases that fail on release 1.3
and pass on 1.3.1, the review of the mends (DR-39 to DR-44) and the ten corrected sentences of
the documents.

What stays open in 1.3.1
------------------------

- Setup in the shift mode after the ECO is +1.031 ns, below release 1.1.1's +1.392 ns that
  releases 1.2.1 and 1.3 kept as a goal. The path is the crossing from
  ``u_slave.held_address[10]`` into ``u_registers.read_data[9]``, 0.57 ns slower after the kit
  update than at the frozen level. The ECO does not repair it, since its slack is positive.
- The time vote casts its three votes in one cycle, while the requirements fix it at one
  accumulate step per cycle (known risks). The result is the same (specification, section
  Time vote; review item DR-44), and the departure stands for the owner's agreement.
- The naming of candidates by the phase of ``cand_valid`` holds for realignments at least four
  crossings apart. Closer ones still send every window once and in order (DR-39).
- The comparison with release 1.1.1 leaves out the stream, STATUS and ACCEPTS reads,
  realignments and transfers around resets, which the mends change.
- Not reached by the bench: a request left in the slave by a scan load and then cleared by the
  core reset alone (the integration notes require both resets after scan).
- No release run was made, so the release bars (extra DRC rules aside, which the closure runs
  ran) were judged by the closure runs alone.
- Everything that stays open in 1.3 stays open (section What stays open in 1.3), with the
  figures of the new runs: the metal-only patch, the spares' clock power, density over the
  merged chip, fill in sign-off's extraction, the cell count against the requirements' figure,
  the starting utilization, the mutant survivor, the slave branch reached with the core clock
  held, the SRAM's fast view at -55 C, optimistic output hold, the view writer's arcs, DR-9's
  estimates and flat chip timing.

Release 1.3
===========

Release 1.3 gives the chip release 1.2.1's function, ports and pins with spare cells and a
metal-programmable revision field in the base layers of both levels, so that a late functional
fix can be made in metal alone and raise the version in ``ID``. No metal-only change is made in
this release, and the version still reads 8'h01. The outline, the pins (the pin table is byte
for byte release 1.2.1's), the SRAM placements, the keep-out and the supply grid are unchanged,
so the chip takes the new views without a floorplan change. The release is commit ``74d91ea``,
and the commits after it change documents, run records, the recorded figures and the layout
pictures only. Its figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of that commit (sign-off runs ``c13`` and ``c13-eco``), which exited 0 with SIGNOFF
PASS at both levels and every own check passing, and from the release runs of both levels on
the same build (``release13`` and ``release13-eco``, ``make release``), which exited 0 with SIGNOFF PASS at both levels. The
run record "Release 1.3" gives the verdicts, the power by part, the comparison with release
1.2.1 and the worst paths of each mode.

What changed
------------

- 750 spare cells in 75 clusters, each of two NAND2, two NOR2, two inverters, a multiplexer,
  an AND-OR-invert, an AND-OR and a scan flip-flop with reset, all at drive 2, with four tie
  cells of its own. Clusters stand in six regions planned from the units' registers, within
  200 um of every register and of every register's clock. The spare flip-flops are on the
  ungated tree of their clock and on their domain's reset tree. Every spare keeps its master
  and place through repair, the tree, routing, fill and the kit-update ECO (specification,
  section Metal-only fixes; run record "Spare cells and revision field").
- The version field of ``ID`` (bits 7:0) comes from a revision field of eight tie-cell pairs,
  one high and one low tie abutting at each bit, so that a change in metal alone sets any
  value. The RTL gains the wrapper ``acf_revision``; sign-off's RTL check proves every compare
  point.
- A metal-only patch was tried on a copy of the frozen layout: two spare inverters in series
  on one register's D net in each region, routed with 0 violations, every cell and the base
  layers kept, the patched netlist proved equal to the frozen one, and slack kept (run record
  "Spare-cell trial of a metal-only fix", ``make spare-trial``).
- The floorplan and scan check counts the spares by region and type, checks their ties, open
  outputs, resets and reach, and the revision field's pairs, and fails on a layout with a spare
  removed or moved or a revision tie moved. The ECO check confirms each spare's master and
  place against the frozen database.
- The readout's output registers and skid buffer are left to the placer, and the candidate
  output registers stand beside the best two, both with the reason a timing report gave (run
  record "East-edge output registers"). The east-edge outputs are counted on the release's
  layout.
- The hold buffers on SRAM write-data inputs are planned in the specification, with their
  derivation (section SRAM clock advance; run record "Hold buffers on SRAM inputs").
- The Metal4 capacity that differed between releases 1.2 and 1.2.1 was the router leaving the
  flow's tracks on an overfull die. The global route is now kept on the flow's tracks (run
  record "Metal4 capacity of the global route").
- The README is short; this document and the run records hold the history and the open items.

Contents of 1.3
---------------

=======================  ======================  =======================  ==================================
level                    make target             folder                   sign-off runs
=======================  ======================  =======================  ==================================
frozen design            ``make handoff``        ``build/handoff``        ``c13``, ``release13``
ECO on the updated kit   ``make eco-handoff``    ``build/handoff_eco``    ``c13-eco``, ``release13-eco``
=======================  ======================  =======================  ==================================

The folders hold the same kinds of view as release 1.2.1's. The abstract now shows the spare
cells and the revision field as cells of the block; their outputs drive no net, and the hand-off
check counts them as open outputs.

Sign-off of 1.3
---------------

===========================  ============================  ============================
figure                       frozen design                 ECO
===========================  ============================  ============================
closure run                  ``c13``                       ``c13-eco``
verdict, checks passed       SIGNOFF PASS, 29              SIGNOFF PASS, 30
release run                  ``release13``                 ``release13-eco``
release verdict, passed      SIGNOFF PASS, 30                      SIGNOFF PASS, 31
setup slack, func, slow      +1.317 ns (+1.362)            +1.098 ns (+1.073)
setup slack, shift, slow     +1.958 ns (+1.634)            +1.900 ns (+1.429)
hold slack, fast             +0.109 ns (+0.105)            +0.098 ns (+0.120)
setup at slow, fill to VSS   +0.833 ns (+1.016)            +0.637 ns (+0.617)
power on the workload, typ   41.74 mW (40.80)              42.71 mW (41.99)
cell area                    761,912 um2 (745,210)         805,702 um2 (794,760)
spare and tie cells          1,050 (0)                     1,050, kept (0)
hold buffers, share          1.00% (1.00%)                 1.45% (2.16%)
static drop, worst rail      0.109% (0.105%)               0.071% (0.071%)
model check slow, typ, fast  3.4, 1.4, 1.1 ps              3.6, 1.6, 1.3 ps
RTL check, points proved     18,154 of 18,154              18,154 of 18,154
global-route overflow        410 tracks (565)              n/a
DRC (main, extra), LVS       0 markers, clean              0 markers, clean
antenna deck by layer step   0 markers                     0 markers
banned cells                 14,912                        0
===========================  ============================  ============================

The figures in brackets are release 1.2.1's (``c121`` and ``c121-eco``). The closure runs ran
the kit's main and extra DRC rules, with the power goals in and nothing pending. A release run
of a design over 10,000 cells leaves the extra rules out. Every own check of both levels passed. The
workload power is 13.9% below release 1.1.1's at the frozen level and 14.0% after the ECO,
against the goals' 10%; the spare flip-flops' clock takes about 1 mW of it.

Release 1.3 kept release 1.2.1's two goals at both levels: setup in the shift mode at least
release 1.1.1's +1.392 ns, and hold at least its +0.063 ns.

State of the design
-------------------

Everything that release 1.2.1 closed stays closed at 1.3 (section State of the design of
release 1.2.1), with the figures of runs ``c13`` and ``c13-eco`` in the README. Release 1.3
closes in addition:

- The spare-cell plan and its review (DR-29 to DR-38), the spares and the revision field in the
  base layers of both levels, their checks with negatives, and a trial patch in metal alone.
- The east-edge output registers, counted on the release's layout with the plan changed by
  a timing report.
- The Metal4 capacity of the global route, traced to the router's fallback grid and fixed.
- The hold buffers on SRAM write-data inputs, planned with their derivation.

What stays open in 1.3
----------------------

- No metal-only patch is signed off in full. The trial patch (two spare inverters on one D net
  in each region) ran sign-off's slack check alone, and no spare flip-flop, multiplexer or reset
  connection has been used in a trial.
- A patch gate at the full reach of 200 um behind a drive-1 source costs about 1.2 ns at slow
  with the kit update's raised capacitance (specification, section Spare cell reach), more than
  the ECO's worst setup slack of +1.098 ns. A patch on a path with less than about 1.3 ns of
  slack must take the nearest cluster or a stronger driver.
- The spare flip-flops sit on the clock tree and cost about 1 mW of clock power on the workload
  (1.03 mW frozen, 1.08 mW after the ECO). A patched register out of the scan chains costs test
  coverage by an estimate, not by a fault simulation.
- The kit's density rules are not in the block's sign-off. They include TopMetal2, the chip's
  layer, and are the merged chip's check, which has not been run. The block's own layers met
  every one of them on the layouts of ``c13`` and ``c13-eco`` (runs ``density13`` and
  ``density13-eco``). TopMetal2 reads 0% on the block, and the chip must fill it over the block.
- Sign-off's extraction, and so the hand-off SPEF, leaves the metal fill out. With every fill
  shape joined to VSS the worst setup paths at slow keep +0.833 ns (frozen) and +0.637 ns
  (ECO), against +1.149 and +0.935 ns without the fill (``make fill-effect`` and ``make
  eco-fill-effect``).
- The design holds 37,002 logic cells by sign-off's count (39,280 in the synthesized netlist)
  against the requirements' "about 31,000", with ``KEYS`` at 29 because the pins are frozen.
  The locked size, ``cells = 62000``, is twice the requirements' figure, and the size check
  allows the design either way.
- The starting utilization was 53.00% at freeze, as required (commit ``b0f472a``). The second
  review's RTL fills the frozen outline to 55.6% at the same point (commit ``16a823a``), and
  the outline was kept. The spares add about 0.5% of the core.
- The global route's setting that keeps it on the flow's tracks is passed to the flow's first
  global route. Whether the incremental routes of the route repair and the ECO keep it is not
  known, since they print no capacity table.
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  ``hit_valid`` pin register). With the main bench alone, the draw also keeps a fine-time bit
  of the history's gated hold path, which the extra bench catches. The vote's window gate term
  for the bins' reset value seems to reach no output; that was not proved.
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still.
- The SRAM's fast timing view is characterized at -55 C against the cells' -40 C.
- Sign-off's hold at an output is optimistic (early reference clock). The hand-off check's
  figures are the ones to use: +0.165 ns at ``scan_out[7]`` at fast in ``c13`` and +0.162 ns at
  ``scan_out[7]`` in ``c13-eco`` ("Iguana-ACF integration", section Scan outputs).
- The view writer's late arcs at slow input ramps were traced to the ramps but not inside the
  writer.
- The change from 1.1.1 is not proved register by register; the ports are compared by
  simulation.
- The failing-case figures of review item DR-9 are planning estimates that no run made.
- No flat timing run of the chip with the block, and no density run over the merged chip.

Release 1.2.1
=============

Release 1.2.1 gives the chip release 1.2's function and power with its margins restored and
every check of the project passing. The outline, the pins (the pin table is byte for byte
release 1.2's), the SRAM placements, the supply grid and the port behaviour are unchanged, so
the chip takes the new views without a floorplan change. The release is commit ``32ac964``,
and the commits after it change documents, run records, the recorded figures and the layout
pictures only. Its figures come from ``make signoff SIGNOFF_FLAGS=--record`` on a clean
checkout of that commit (sign-off runs ``c121`` and ``c121-eco``), which exited 0, and from the
release runs of both levels on the same build (``release121`` and ``release121-eco``, ``make
release``). The run record "Release 1.2.1" gives the verdicts, the power by part, the
comparison with release 1.2 and the worst paths of each mode.

What changed
------------

- Each reset is distributed by a buffer tree planned from the placed loads, every reset pin
  five buffers from its bypass mux. The worst reset path in shift mode runs through 10 cells
  instead of 47, and shift-mode setup is back above release 1.1.1's.
- Every output path whose port driver ramped over 0.5 ns has a buffer beside its source. The
  Liberty views then agree with flat timing within the model check's 5 ps bar at every output
  and corner of both levels. Release 1.2's ECO view missed it by 0.9 ps at one output. The
  scan outputs' hold margin at a chip register grew as well.
- The SRAM input tie cells stay in the pin channels and the clock tree's cells keep their
  places while the SRAM diodes are legalized. Global-route overflow fell from 4,588 to 565
  tracks (from 2,407 on the same Metal4 tracks, run record "Metal4 capacity of the global
  route"), and the gated clock branches that a crowded channel mouth made late in release 1.2
  are on time, so hold after the ECO no longer rests on a thin margin.
- The record builder's hit counts are written as ripple sums, so sign-off's check of the final
  netlist against the RTL proves every compare point instead of resting 30 on random cycles.
- The flow repairs hold to 0.15 ns, since sign-off's extraction took up to 0.05 ns from input
  port hold paths that the flow had left at 0.1 ns.
- The specification and the integration notes require a core reset after a scan load before
  functional operation (review item DR-24).
- ``make clock-branches`` gives each clock gate's registers against the clock's mean.

Contents of 1.2.1
-----------------

=======================  ======================  =======================  ==================================
level                    make target             folder                   sign-off runs
=======================  ======================  =======================  ==================================
frozen design            ``make handoff``        ``build/handoff``        ``c121``, ``release121``
ECO on the updated kit   ``make eco-handoff``    ``build/handoff_eco``    ``c121-eco``, ``release121-eco``
=======================  ======================  =======================  ==================================

Each folder holds the GDS, the LEF abstract, the netlist, a SPEF and a Liberty model for each
of the slow, typical and fast corners, stand-alone constraints of the functional and shift
modes, and the pin table as CSV. "Iguana-ACF integration", section Hand-off views, describes
them.

Sign-off of 1.2.1
-----------------

===========================  ============================  ============================
figure                       frozen design                 ECO
===========================  ============================  ============================
closure run                  ``c121``                      ``c121-eco``
verdict, checks passed       SIGNOFF PASS, 29              SIGNOFF PASS, 30
release run                  ``release121``                ``release121-eco``
release verdict, passed      SIGNOFF PASS, 30              SIGNOFF PASS, 31
setup slack, func, slow      +1.362 ns (+0.745)            +1.073 ns (+0.923)
setup slack, shift, slow     +1.634 ns (+0.575)            +1.429 ns (+1.053)
worst reset path, shift      +4.630 ns, 10 cells (47)      +4.627 ns, 10 cells (44)
hold slack, fast             +0.105 ns (+0.100)            +0.120 ns (+0.024)
setup at slow, fill to VSS   +1.016 ns (+0.338)            +0.617 ns (+0.265)
power on the workload, typ   40.80 mW (41.19)              41.99 mW (42.06)
cell area                    745,210 um2                   794,760 um2
static drop, worst rail      0.105%                        0.071%
model check slow, typ, fast  3.8, 1.6, 0.9 ps              4.2, 1.4, 0.9 ps
RTL check, points proved     18,154 of 18,154 (18,124)     18,154 of 18,154 (18,124)
global-route overflow        565 tracks (4,588)            n/a
DRC (main, extra), LVS       0 markers, clean              0 markers, clean
antenna deck by layer step   0 markers                     0 markers
===========================  ============================  ============================

The figures in brackets are release 1.2's (``c12`` and ``c12-eco``). The closure runs ran the
kit's main and extra DRC rules, with the power goals in and nothing pending, and every own check
of both levels passed. A release run of a design over 10,000 cells leaves the extra rules out.
The worst reset path is a query of sign-off's slow parasitics. The workload power is 15.8%
below release 1.1.1's at the frozen level and 15.5% after the ECO, against the goals' 10%.

Release 1.2.1 set two goals of its own at both levels, and met both: setup in the shift mode
at least release 1.1.1's +1.392 ns, and hold at least its +0.063 ns.

State of the design
-------------------

These items are closed at release 1.2.1.

- The specification, the interface, the review table (DR-1 to DR-28, each with its bench run
  or sign-off run), the integration notes and the reference model.
- Workload power 10% or more below release 1.1.1 at both levels, as goals of each level's
  sign-off configuration. Clock gates per history slice and per vote key, and a fine time
  loaded only when a record starts, give it (run records "Power of release 1.1.1 and the fixes
  of release 1.2" and "Release 1.2"). The ports behave as in 1.1.1, by the bench and by a
  side-by-side simulation against 1.1.1's RTL.
- The RTL of every unit at full size. Twelve bench runs pass in the sign-off simulator and in
  the team's simulator (``make bench-sim``), and an extra bench holds records in the history
  while their slice neighbours start. Coverage is 100% of lines and branches, and both mutant
  bars are met.
- Sign-off's check of the final netlist against the RTL proves every one of its 18,154 compare
  points at both levels (runs ``c121`` and ``c121-eco``), since the record builder's hit counts
  are written as ripple sums (run record "Proof of the record builder's hit counts"). Until
  release 1.2 it rested 30 of them on random cycles.
- The layout from synthesis to GDS on a designed floorplan: SRAM stack, keep-out, pins by side,
  power grid on Metal1, Metal5 and TopMetal1, nine scan chains, planned reset trees, a clock
  tree with the SRAMs tapped early, routing, an electrical repair on the extracted routed
  database, decap and fill cells, metal fill and the GDS merge.
- Reset distribution planned from the placed loads (specification, section Reset
  distribution). Every reset pin is five buffers from its bypass mux, and the worst reset path
  in shift mode has 10 cells and +4.630 ns (47 cells and +0.575 ns in ``c12``, run record
  "Reset trees").
- The gated clock branches that came out of routing 0.17 to 0.25 ns late in release 1.2 lie
  within +0.053 ns of the clock's mean at fast on both levels (``make clock-branches``, run
  record "Gated clock branches").
- Hand-off Liberty models of both levels agree with flat timing at every output and corner
  within the 5 ps bar (``make model-check`` and ``make eco-model-check``, 3.8, 1.6 and 0.9 ps
  frozen and 4.2, 1.4 and 0.9 ps after the ECO at slow, typical and fast). Every output path
  whose driver ramped over 0.5 ns has a buffer beside its source (run record "Timing views and
  slow ramps at the outputs").
- Global-route overflow is down to 565 tracks (4,588 in ``c12``, 2,407 on the same Metal4
  tracks), because the SRAM tie cells
  stay in the pin channels (run record "SRAM channel mouths"). ``make pictures`` draws the
  congestion map.
- The keep-out and the chip's route to it across the ring margin are open in the abstract of
  both levels, and the block draws nothing there. TopVia2 and TopMetal2 are left to the chip.
  The layout check and the hand-off check fail on a shape or an obstruction there.
- Metal fill on Metal1 to TopMetal1, from rules written at build time from the platform's and
  the kit's, and decap cells for Activ. The kit's extra rules run at every sign-off but a
  release run, and pass. The kit's density rules, which include the chip's TopMetal2, are the
  merged chip's check. On the block's own layers every one of them passed on the layouts of
  ``c121`` and ``c121-eco`` (runs ``density121`` and ``density121-eco``).
- Hand-off views of both levels with one SPEF per corner, extracted as sign-off extracts,
  stand-alone constraints per mode, a pin table CSV and a check that reads each hand-off folder
  alone.
- An antenna deck by layer step on the GDS of both levels, which stands in for what sign-off's
  check of the database can't see. It fails on the frozen layout without its SRAM diodes.
- The kit-update ECO, a scripted stage on the frozen routed database. It takes the fill out,
  makes its changes and fills again, with no banned instance left, the buffer behind each
  input port kept, and the outline, pins and SRAM placements kept.
- Functional operation after a scan load begins with a core reset, as the specification and
  the integration notes now require (DR-24).

What stays open in 1.2.1
------------------------

- The kit's density rules are not in the block's sign-off. They include TopMetal2, the chip's
  layer, and are the merged chip's check, which has not been run. The block's own layers met
  every one of them on the layouts of ``c121`` and ``c121-eco``. TopMetal2 reads 0% on the
  block, and the chip must fill it over the block.
- Sign-off's extraction, and so the hand-off SPEF, leaves the metal fill out. With every fill
  shape joined to VSS the worst setup paths at slow keep +1.016 ns (frozen) and +0.617 ns
  (ECO), against +1.163 and +0.935 ns without the fill (``make fill-effect`` and ``make
  eco-fill-effect``). Floating fill takes less.
- The design holds 37,064 logic cells by sign-off's count (39,367 in the synthesized netlist)
  against the requirements' "about 31,000". The second review's ghost filter added about
  5,100 of them and the release 1.2 gates about 1,200, and ``KEYS`` stays at 29 because the
  pins are frozen. The locked size, ``cells = 62000``, is twice the requirements' figure, and
  the size check allows the design either way.
- The starting utilization was 53.00% at freeze, as required (commit ``b0f472a``). The second
  review's RTL fills the frozen outline to 55.6% at the same point (commit ``16a823a``), the
  release 1.2 gates add 1.06% of design area, and the outline was kept.
- The flow repairs hold to 0.15 ns since release 1.2.1, and six hold buffers now stand on SRAM
  inputs (one in ``c12``), where the specification plans none. The SRAM clock advance is as
  planned (0.96 to 1.02 ns at slow and 0.43 to 0.46 ns at fast).
- In ``c12``, 59 of the 99 east-edge output ports had their port buffer west of the SRAM stack,
  and 66 of their source registers stood west of it too, where the floorplan plans the
  readout's output registers in the east strip. Their long port nets run over the SRAMs on
  Metal5 and take no channel mouth. No region holds those registers, and the count was not
  repeated on ``c121``, whose placement of them follows the same rules.
- The router's Metal4 capacity differed between the final global routes of ``c12`` (509,458
  tracks) and ``c121`` (429,590) with the same layer adjustments in the flow's script. The
  Metal3 figures, where the overflow lies, compare like for like (3,441 and 475 tracks over
  309,354).
- The mutant check keeps one survivor that no port behaviour can show (a missing reset on the
  ``hit_valid`` pin register, covered by the bars' allowance). With the main bench alone, the
  draw also keeps a fine-time bit of the history's gated hold path. The extra bench catches
  it, but sign-off counts extra benches only outside a release, where the main bench's 96.7%
  still meets the 85% bar. The term of the vote's window gate for the bins' reset value seems
  to reach no output, because a copy without it passed the comparison with 1.1.1. That was not
  proved.
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The SRAM's fast timing view is characterized at -55 C against the cells' -40 C, and the kit
  has no SRAM view at -40 C.
- Sign-off's timer checks hold at an output against the early clock arrival of the port
  budget's reference register, where a chip's capture register is clocked late, so its output
  hold figures are optimistic. The hand-off check takes the late arrival and removes the shared
  part of the tree. Its figures are the ones to use, +0.166 ns at ``scan_out[8]`` at fast in
  run ``c121`` and +0.140 ns at ``scan_out[7]`` in run ``c121-eco``. A chip register clocked
  later than the block's mean register arrival needs hold delay on the chip's side
  ("Iguana-ACF integration", section Scan outputs).
- The view writer's late arcs at slow input ramps were traced to the ramps but not inside the
  writer. The models stay within the bar because the layout keeps those ramps short.
- The change from 1.1.1 is not proved register by register. The fine time of a channel without
  a record now differs, and a shut age gate relies on such a channel having age 0 (DR-24). The
  ports are compared by simulation, and a core reset after a scan load is now a stated
  requirement.
- The failing-case figures of review item DR-9 are planning estimates that no run made.
- No flat timing run of the chip with the block, and no density run over the merged chip.

Release 1.2
===========

Release 1.2 lowers the block's power on the sustained workload by 15% at the frozen level and
15.3% after the ECO, with the outline, pins, SRAM placements and port behaviour of release
1.1.1, so the chip takes the new views without a floorplan change. The release is commit
``a42d814``. Its figures come from ``make signoff`` on a clean checkout of that commit
(sign-off runs ``c12`` and ``c12-eco``) and from the release runs of both levels on the same
build (``release12`` and ``release12-eco``, ``make release``). The review of its clock gates
added eight cases to the review table (DR-21 to DR-28).

What changed
------------

- Each vote key has its own window and step gates, which open only while the key has a hit,
  a vote or a used layer. Each layer's wire groups in the hit history are cut into three
  slices with their own age and fine-time gates, which open only for a slice that holds or
  starts a record. A shut gate changes no register that a port can show.
- The fine time of a history channel is loaded only when a record starts. It used to follow
  the random fine bits of empty channels, which only the valid bit kept from the vote.
- The ECO keeps the buffer behind each input port, which its setup repair had taken from
  ``ro_ready`` in a trial.
- Each level's sign-off configuration holds a goal on its workload power: 43.6 mW frozen and
  44.7 mW after the ECO, 10% below 1.1.1.
- New checks: a side-by-side simulation against 1.1.1's RTL in the CI checks, an extra bench of
  the gated history, a power breakdown by unit and kind of cell, and the layer densities by the
  kit's density deck as a record.

What the chip gains
-------------------

=============================  ===================  ===================
figure                         frozen design        ECO
=============================  ===================  ===================
power on the workload, typ     41.19 mW (48.47)     42.06 mW (49.68)
clock network                  5.90 mW (7.24)       6.11 mW (7.48)
registers                      10.33 mW (15.83)     10.37 mW (15.90)
SRAMs                          21.11 mW (21.11)     21.11 mW (21.11)
=============================  ===================  ===================

The figures in brackets are release 1.1.1's. The SRAM writes, once per crossing as the
specification requires, are about 19 mW of what is left.

Sign-off of 1.2
---------------

=============================  ===================  ===================
figure                         frozen design        ECO
=============================  ===================  ===================
closure run                    ``c12``              ``c12-eco``
verdict, checks passed         SIGNOFF PASS, 29     SIGNOFF PASS, 30
release run                    ``release12``        ``release12-eco``
release verdict, passed        SIGNOFF PASS, 30     SIGNOFF PASS, 31
setup slack, func, slow        +0.745 ns            +0.923 ns
setup slack, shift, slow       +0.575 ns            +1.053 ns
hold slack, fast               +0.100 ns            +0.024 ns
setup at slow, fill to VSS     +0.338 ns            +0.265 ns
cell area                      759,247 um2          794,747 um2
static drop, worst rail        0.100%               0.129%
DRC (main, extra), LVS         0 markers, clean     0 markers, LVS clean, 0 antenna violations
antenna deck by layer step     0 markers            0 markers
=============================  ===================  ===================

The kit's extra rules ran in the closure runs; a release run of a design over 10,000 cells
leaves them out.

What stays open in 1.2
----------------------

- The ECO's Liberty model at the slow corner lies 5.9 ps later than flat timing at
  ``ro_data[17]``, over the model check's 5 ps bar (run ``c12-eco``), so ``make signoff`` ends
  with its own check of that level failed. The error is pessimistic for the chip's setup at that
  output; the cause was not traced.
- Setup margin is lower than in 1.1.1 (+0.575 ns frozen, on a shift-mode reset path), and
  hold after the ECO is +0.024 ns at fast.
- The density rules over the merged chip, which only the chip can run; the block's own layers
  met every one of them on both levels (run record "Release 1.2").
- Sign-off's extraction, and so the hand-off SPEF, leaves the metal fill out: up to 0.31 ns of
  setup at slow on the frozen design and up to 0.50 ns on the ECO with the fill joined to VSS.
- Sign-off checks hold at an output against the reference register's early clock arrival; the
  hand-off check's figures (+0.111 ns at ``scan_out[6]`` at fast) are the ones to use.
- The change from 1.1.1 is compared by simulation, not proved register by register (DR-24).
- Still open from 1.1.1: 37,116 logic cells against the planned 31,000; 55.6% starting
  utilization of the second review's RTL in the frozen outline; global-route overflow against
  the adjusted capacity (now 4,697 tracks, all with free tracks); the SRAM's fast view at
  -55 C against the cells' -40 C; the mutant survivor and the slave branch reached only with
  the core clock held; the DR-9 planning figures; sign-off's check of the final netlist against
  the RTL resting 30 compare points on random cycles; and no flat timing run of the chip with
  the block.

Release 1.1.1
=============

Release 1.1.1 gives the chip the design, layout and hand-off views of release 1.1 with both
levels signed off. The release is commit ``132eea0``. Its figures come from ``make signoff`` on
a clean checkout of that commit (sign-off runs ``c111`` and ``c111-eco``) and from the release
runs of both levels on the same build (``release111`` and ``release111-eco``, ``make release``).
It adds one case on the timing views to the review table (DR-20).

What changed
------------

- The sign-off configurations of both levels no longer ask for the kit's density rules. Those
  rules are global rules over a die and include TopMetal2, which belongs to the chip, so they
  are the merged chip's check; release 1.1 asked the block for them and failed on the global
  TopMetal2 minimum (TM2.c) alone. The kit's extra rules stay in, and the pending list is
  empty. This is the only change that reaches a verdict.
- The RTL, the flow and the layout are those of 1.1; every recorded figure came out the same.
  The session that writes the Liberty models now reads each corner's SPEF before the
  constraints, as sign-off does; on this layout the models came out byte for byte the same.
- ``make model-check`` compares each corner's Liberty model with flat timing of the same
  layout at every output; in ``c111`` all 284 clock-to-output arrivals of each corner agreed
  within 3.7 ps. The integration notes give the hold margin that a chip register sees at each
  scan output (0.200 ns at ``scan_out[7]`` at fast against the block's mean register arrival,
  before the chip's derates).
- The congestion map of the final global route is drawn with the layout pictures.

Sign-off of 1.1.1
-----------------

=============================  ===================  ===================
figure                         frozen design        ECO
=============================  ===================  ===================
closure run                    ``c111``             ``c111-eco``
verdict, checks passed         SIGNOFF PASS, 29     SIGNOFF PASS, 30
release run                    ``release111``       ``release111-eco``
release verdict, passed        SIGNOFF PASS, 30     SIGNOFF PASS, 31
setup slack, func, slow        +1.313 ns            +0.677 ns
setup slack, shift, slow       +1.392 ns            +1.309 ns
hold slack, fast               +0.092 ns            +0.063 ns
cell area                      744,982 um2          788,662 um2
power on the workload, typ     48.47 mW             49.68 mW
static drop, worst rail        0.078%               0.103%
DRC (main, extra), LVS         0 markers, clean     0 markers, clean
antenna deck by layer step     0 markers            0 markers
=============================  ===================  ===================

The kit's extra rules ran in the closure runs; a release run of a design over 10,000 cells
leaves them out.

What the chip must do for density
---------------------------------

The chip runs the kit's density rules over the merged chip. The block's own layers met every
one of them in runs ``c11`` and ``c11-eco`` on this layout (Activ 36.19%, GatPoly 24.00%,
Metal1 to Metal5 37.31 to 49.38%, TopMetal1 34.88% on the frozen design; the integration notes
list both levels). The block draws nothing on TopVia2 or TopMetal2, so the chip must fill
TopMetal2 over the block to meet its global minimum of 25%. The chip must not fill inside the
block on Metal1 to TopMetal1, which the abstract covers.

What stays open in 1.1.1
------------------------

- The density rules over the merged chip, which only the chip can run.
- Sign-off's extraction, and so the hand-off SPEF, leaves the metal fill out: up to 0.32 ns of
  setup at slow on the frozen design and up to 0.43 ns on the ECO with the fill joined to VSS.
- Sign-off checks hold at an output against the reference register's early clock arrival, so
  its output hold figures are about 0.08 ns optimistic; the hand-off check's +0.075 ns at
  ``scan_out[7]`` is the figure to use.
- Still open from 1.1: 35,888 logic cells against the planned 31,000; 55.6% starting
  utilization of the second review's RTL in the frozen outline; global-route overflow against
  the adjusted capacity (3,874 tracks, all with free tracks, now located at the SRAM pin
  channels and the east strip); the SRAM's fast view at -55 C against the cells' -40 C; the
  mutant survivor and the slave branch reached only with the core clock held; the DR-9
  planning figures; and no flat timing run of the chip with the block.
- Sign-off's check of the final netlist against the RTL rests 30 of 18,154 compare points
  (``u_builder.current[130]`` and 29 more bits) on 20,000 random cycles at both levels, as in
  1.0. The 1.1 notes said every point was proved in ``c11``; those logs were not kept to read
  again, and the same netlists give the 30 points here, so that statement is withdrawn. The
  check of the final netlist against the synthesized one proves every point.

Release 1.1
===========

Release 1.1 answers what chip integration found in the views of release 1.0. The RTL, outline,
pins and SRAM placements are unchanged. The release is commit ``495bb7d`` with the recorded
figures of commit ``f857a8b``. Its figures come from ``make signoff`` on a clean checkout of
``495bb7d`` (sign-off runs ``c11`` and ``c11-eco``) and from the release runs of both levels on
the same build (``release11`` and ``release11-eco``, ``make release``). It adds three
integration cases to the review table (DR-17 to DR-19).

Changes for the chip
--------------------

- The abstract of both levels leaves the keep-out open on every layer, and the margin from the
  die corner to the keep-out open on Cont to Metal4, under the supply ring. The chip places its
  process monitor in the keep-out and reaches it from there or from TopMetal2. The block draws
  nothing in the keep-out, and the rows start 0.24 um further east than in 1.0.
- Both levels are delivered filled: metal fill on Metal1 to TopMetal1, decap cells in the rows'
  gaps. The kit's density rules pass on the block for every layer it owns. The chip must not
  fill inside the block below TopMetal2 and fills TopMetal2 over it.
- Each hand-off folder holds one SPEF per corner (``iguana_acf_slow.spef``,
  ``iguana_acf_typ.spef``, ``iguana_acf_fast.spef``) in place of the single nominal SPEF,
  extracted as sign-off extracts, and each Liberty model is written from the SPEF of its corner.
  The clock insertion delays of the integration notes come from these views.
- The power of the workload at the typical corner is given for both levels, split by group and
  by kind.
- Sign-off now runs the kit's extra DRC rules and its density rules at both levels.

Sign-off of 1.1
---------------

=============================  ===================  ===================
figure                         frozen design        ECO
=============================  ===================  ===================
closure run                    ``c11``              ``c11-eco``
verdict, checks passed         SIGNOFF OPEN, 28     SIGNOFF OPEN, 29
release run                    ``release11``        ``release11-eco``
release verdict, passed        SIGNOFF FAIL, 29     SIGNOFF FAIL, 30
setup slack, func, slow        +1.313 ns            +0.677 ns
setup slack, shift, slow       +1.392 ns            +1.309 ns
hold slack, fast               +0.092 ns            +0.063 ns
cell area                      744,982 um2          788,662 um2
power on the workload, typ     48.47 mW             49.68 mW
static drop, worst rail        0.078%               0.103%
DRC (main, extra), LVS         0 markers, clean     0 markers, clean
density                        TM2.c missed         TM2.c missed
antenna deck by layer step     0 markers            0 markers
=============================  ===================  ===================

The open item of both levels is the kit's global TopMetal2 minimum (TM2.c, 25%), which the
block's own GDS can't meet because TopMetal2 belongs to the chip. It stands in
signoff/pending as a fault of the sign-off command, and the layout and hand-off checks of the
chip's layers stand in for it. The release runs allow nothing open and end on that item
alone.

What stays open in 1.1
----------------------

- TM2.c, as above. The chip's own fill of TopMetal2 over the block meets it in the merged
  chip, which was not run.
- Sign-off's extraction, and so the hand-off SPEF, leaves the metal fill out. Joined to VSS
  the fill takes up to 0.32 ns of setup at slow from the frozen design's worst path and up to
  0.43 ns from the ECO's, which then keeps +0.077 ns; the sign-off figures don't show this, and
  floating fill takes less.
- The hold slack that the fast Liberty session prints on the functional constraints without
  the input driving cell is -0.043 ns at ``scan_out[7]`` on the frozen layout, with the
  session's own reference pin; sign-off and the hand-off check see no miss there.
- Still open from 1.0: 35,888 logic cells against the planned 31,000; 55.6% starting
  utilization of the second review's RTL in the frozen outline; global-route overflow against
  the adjusted capacity (3,874 tracks, all with free tracks); the
  SRAM's fast view at -55 C against the cells' -40 C; the mutant survivor and the slave branch
  reached only with the core clock held; the DR-9 planning figures; and no flat timing run
  of the chip with the block. Sign-off's check of the final netlist against the RTL rests 30
  compare points on random cycles, as in 1.0 (corrected in 1.1.1; these notes first said that
  every point was proved).

Release 1.0
===========

Release 1.0 of ``iguana_acf`` is the trigger core at ``KEYS`` = 29 in its frozen outline,
given to chip integration at two levels: the frozen design on the kit as installed, and the
kit-update ECO of its routed database on the updated kit. Both share the outline, the pins
and the SRAM placements, so the chip floorplan takes either abstract.

RTL freeze was declared at ``KEYS`` = 29, and the outline is frozen at a 1,957.44 x
1,527.12 um die around a 1,917.12 x 1,481.76 um core, which the locked limits hold as a goal.
A second review of the plan after freeze gave six cases (DR-11 to DR-16 in the review table),
whose fixes are in this release.

The release is commit ``2de3152``, and its documents were completed up to commit
``1f7e4a5``. Its figures come from ``make signoff`` on a clean checkout of that commit
(sign-off runs ``closure`` and ``closure-eco``) and from the release runs of both levels on the
same build (``release`` and ``release-eco``, ``make release``). The configurations of that
commit leave the kit's extra and density rules out, so a rebuild gives the release as it was.

Contents of 1.0
---------------

=======================  ===============================  ================================
level                    make target                      folder
=======================  ===============================  ================================
frozen design            ``make handoff``                 ``build/handoff``
ECO on the updated kit   ``make eco-handoff``             ``build/handoff_eco``
=======================  ===============================  ================================

Each folder holds the GDS, the LEF abstract, the netlist, the SPEF, a Liberty model for the
slow, typical and fast corners, stand-alone constraints of the functional and shift modes,
and the pin table as CSV. "Iguana-ACF integration" describes the views, the clock insertion
delays that the port budgets count from, the layers left to the chip and the reset, clock
and scan requirements.

Sign-off of 1.0
---------------

=============================  ==================  ==================
figure                         frozen design       ECO
=============================  ==================  ==================
release run                    ``release``         ``release-eco``
verdict                        SIGNOFF PASS, 30    SIGNOFF PASS, 31
setup slack, slow              +1.033 ns (shift)   +0.945 ns (shift)
setup slack, func, slow        +1.094 ns           +0.958 ns
hold slack, fast               +0.078 ns           +0.138 ns
cell area                      732,256 um2         787,965 um2
power on the workload          48.4 mW             49.9 mW
static drop, worst rail        0.064%              0.075%
DRC markers, LVS               0, clean            0, clean
antenna deck by layer step     0 markers           0 markers
=============================  ==================  ==================

The antenna row comes from ``make signoff``, which runs a copy of the kit's antenna deck on
the GDS of both levels. It stands in for what sign-off's antenna check of the database can't
see, and fails on the frozen layout without its SRAM diodes.

Known limitations of 1.0
------------------------

- The design holds 35,888 logic cells by sign-off's count, against the planned 31,000. The
  ghost filter's look-ahead of three windows, added after freeze by the second review, is
  the difference. ``KEYS`` stays at 29 because the pins are frozen.
- The second review's RTL fills the frozen outline to 55.6% starting utilization, against
  the 53% that set the outline at freeze.
- Global routing of the frozen design ends 2,780 tracks over the adjusted capacity, all in
  the SRAM pin channels and with free tracks left. Detailed routing is clean.
- The SRAM's fast timing view is characterized at -55 C and the cells' at -40 C, and the kit
  has no SRAM view at -40 C. Every fast-corner figure combines the two.
- The hand-off SPEF is extracted once with the kit's nominal rules and serves all three
  corners, while sign-off extracts with 12% more capacitance at slow and 12% less at fast.
- The reference pin of each port budget in the hand-off constraints is the register clock
  pin nearest the mean arrival over all three corners of the hand-off views. A timer that
  takes the mean of each corner alone picks other pins, and the named pin lies within 1.3 ps
  of that mean at every corner.

Listed misses of 1.0
--------------------

- The kit's extra DRC rules and its density rules were not run. Sign-off leaves the extra
  rules out above 10,000 cells, at a release too.
- One mutant of the RTL survives the bench (a missing reset on the ``hit_valid`` pin
  register), which no port behaviour can show. Both mutant bars are met (100% and 95%).
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The failing-case figures of review item DR-9 (hold at -0.25 ns and -0.06 ns, about 438
  pins and 1,300 hold buffers) are planning estimates that no run made.
- Sign-off's equivalence check rests 30 of 18,154 compare points (``u_builder.current[130]``
  and 29 more bits) on 20,000 random cycles rather than a proof, at both levels.
- The locked size limit, 62,000 cells, is twice the requirements' figure, and no locked
  limits file carries the ECO's own name. Both are left as locked.
