=======================
Iguana-ACF integration
=======================

Iguana-ACF is placed in the chip as one hard block, ``iguana_acf``, between
the TDC front-end and the serializers. Its ports and registers are specified
in "Iguana-ACF interface" and its floorplan and clocking in "Iguana-ACF
specification". The chip receives the views of the frozen design and of the
ECO on the updated kit. The two have the same outline, pins and SRAM
placements, so their abstracts are interchangeable in the chip floorplan.

Clocks
======

``core_clk`` (120.24 MHz) and ``fabric_clk`` (40 MHz) are asynchronous to each
other. Their only crossings inside the block are the register handshake and
the core reset status, both through synchronizers, so the chip needs no timing
between the two clocks at this boundary. The hit bus, ``l1a``, candidates and
readout are on ``core_clk``, and a crossing is three of its cycles aligned by
``hit_first``. The chip must deliver ``core_clk`` to the block undivided.

Every port is timed to the clock of its interface with the budgets of
"Iguana-ACF interface", section Ports. A budget counts from the mean arrival
of the clock at the block's port registers, not from the clock pin, so the
chip must launch and capture at the block's ports as if its clock reached
the block one insertion delay late. The insertion delay below runs from the
clock pin to the clock pins of the registers that have a path from or to a
port. It was measured by the hand-off checks (``make handoff`` and ``make
eco-handoff``) of the closure run of release 1.3.1 (runs ``c131`` and
``c131-eco``, commit 5e1bd22), with each corner timed on the SPEF of that
corner, as the mean arrival at the 377 core and 86 fabric port registers.

===========  ======  ===================  ==========
clock        corner  frozen design (ns)   ECO (ns)
===========  ======  ===================  ==========
core_clk     slow    1.994                2.080
core_clk     fast    0.830                0.863
fabric_clk   slow    0.446                0.457
fabric_clk   fast    0.191                0.195
===========  ======  ===================  ==========

These are mean values. The 377 ``core_clk`` port registers lie within
1.949 to 2.089 ns at slow and 0.786 to 0.856 ns at fast in the frozen design,
and the 86 ``fabric_clk`` port registers within 0.442 to 0.449 ns and 0.188
to 0.196 ns. The ECO's lie within 1.994 to 2.199 and 0.818 to 0.889 ns for
``core_clk`` and 0.454 to 0.461 and 0.192 to 0.201 ns for ``fabric_clk``, a
little longer with the updated kit's 12% higher wire capacitance. The hand-off constraints name one register
clock pin per clock (``-reference_pin``) whose arrival is nearest this mean,
chosen on the typical SPEF at every corner.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low, asserted asynchronously
and released through synchronizers inside the block. Each must be held low
for at least 100 ns. The two resets may be applied alone or together, with
the outcomes given in "Iguana-ACF interface", section Resets. Their release
is timed inside the block with a bound of 8.0 ns from the pin, so the chip
needs no reset timing at the boundary beyond a clean edge.

The block's logic leaves reset at the second rising edge of its clock after
the pin rises. A transfer to the block in those two cycles is not taken and
ends with ERROR, because the slave holds ``ahb_hreadyout`` low while it is
in reset. A master released together with the block can avoid the ERROR by
leaving the block alone for two ``fabric_clk`` cycles. An interconnect
that reads ``ahb_hreadyout`` while the block is not selected must allow for
the low level during the block's own fabric reset.

Scan test
=========

``test_mode`` is static, high for scan test, where it bypasses the reset
synchronizers, and low in the functional mode. In shift, ``scan_en`` is high,
both clocks run at 20 MHz (50 ns) and both resets are held inactive. The
block has nine chains: chains 0 to 7 on ``core_clk`` with 668 or 669
registers each, and chain 8 on ``fabric_clk`` with 92. Every scan port has a
budget of 10 ns in shift and is timed to the clock of its chain.

A scan load can leave the history in a state that functional operation never
reaches (a channel without a record at a nonzero age, behind a shut clock
gate), and the AHB-Lite slave in a state that only the fabric reset clears.
After scan test the chip must lower ``test_mode`` and then assert
``fabric_rst_n`` and ``core_rst_n`` for at least 100 ns each before the
block is used. The reason is given in "Iguana-ACF specification", section
Scan and clock gating.

Pins
====

================================ ==============================================
edge                             ports
================================ ==============================================
west                             hit bus (``hit_data``, ``hit_valid``,
                                 ``hit_first``) on Metal3, in wire-group order
                                 from south to north, above the keep-out
east                             candidates and readout on Metal3
north                            AHB-Lite, ``l1a``, clocks, resets and test
                                 ports on Metal2 and Metal4
================================ ==============================================

The pin table for the chip floorplan is ``doc/pins.rst``, generated by
``make pins`` from the final layout of the frozen design. Each hand-off
folder holds the same table as ``iguana_acf_pins.csv``, generated from that
level's layout by the same script. The hand-off check holds every LEF pin
to the edge and layer of that table.

Supply and layers
=================

The supply pins of the block are its TopMetal1 straps, VDD and VSS, 2.2 um
wide at a 75.6 um pitch across the core. The SRAM array supply is connected
to VDD inside the block. Signals route on Metal2 to Metal5, and the grid
uses Metal1, Metal5 and TopMetal1. The abstract therefore covers the block on
Metal1 to TopMetal1, except the keep-out and the route to it (section
Keep-out), and the chip must reach the supply pins from TopMetal2 through
TopVia2.

TopVia2 and TopMetal2 are left to the chip, which can route over the whole
block on them, the keep-out included. The abstract has no pin or obstruction
on either layer, and the layout check fails on an abstract that has one.
The static IR drop inside the block stays within 3% per rail, which is the
share of this level, and the chip grid must keep its own drop to the
TopMetal1 pins within the chip's share.

Keep-out
========

A 250 um square at the south-west corner of the core is reserved for the
process monitor of the chip. No cell of the block may be placed there and
no shape drawn on any layer, and the abstract leaves it open on every
layer. The chip reaches the monitor from TopMetal2 above, or across the
south and west margin on Metal1 to Metal4, below the supply ring's Metal5
and TopMetal1. The route box from the die corner to the far corner of the
keep-out is therefore open on these layers as well:

==========  ==================  ==================  ==========================
region      x (um)              y (um)              open to the chip
==========  ==================  ==================  ==========================
keep-out    20.16 to 270.16     22.68 to 272.68     every layer
route box   0 to 270.16         0 to 272.68         Cont, Metal1 to Metal4 and
                                                    Via1 to Via3
==========  ==================  ==================  ==========================

The coordinates are taken from the die origin. The ``Makefile`` derives
them from the core area of the frozen outline and the keep-out size of the
flow settings. The abstract has no obstruction in either region. The layout
check fails on an obstruction there, and on a wire, fill shape or pin of the
routed layout in the keep-out, or on the open layers in the route box. The
hand-off check fails on an obstruction or a GDS shape in the same regions,
where only the boundary marker (prBoundary) may cross the keep-out.

Fill and density
================

Both levels are delivered filled on the layers that the block owns. Metal1 to
TopMetal1 carry metal fill (datatype 22 of each layer, in the cell
``iguana_acf_DEF_FILL`` of the GDS), and the rows' gaps hold decap and fill
cells, whose Activ and GatPoly bring the block to the kit's density minimums.
The fill leaves out the keep-out, and on Cont to Metal4 the route box as well.

The kit's density rules are global rules over a die and include TopMetal2,
which belongs to the chip, so they are the chip's check and are run over the
merged chip. The block's sign-off does not run them. The block's own layers
are measured with the same rules on its filled layouts (``make density`` and
``make eco-density``), and every density rule of Activ, GatPoly and Metal1
to TopMetal1 passed there, globally and in every window. TopMetal2 reads 0%,
as the block leaves it empty. The figures of release 1.3.1 (runs
``density131`` and ``density131-eco``, on the layouts of ``c131`` and
``c131-eco``):

==========  ==========  ================  ================
layer       limits      frozen design     ECO
==========  ==========  ================  ================
Activ       35 to 55%   36.27%            36.34%
GatPoly     15%         23.80%            23.31%
Metal1      35 to 60%   38.73%            38.60%
Metal2      35 to 60%   37.06%            36.72%
Metal3      35 to 60%   37.52%            37.16%
Metal4      35 to 60%   42.52%            42.28%
Metal5      35 to 60%   48.98%            49.10%
TopMetal1   25 to 70%   34.88%            34.88%
TopMetal2   25 to 70%   0% (the chip's)   0% (the chip's)
==========  ==========  ================  ================

These figures are a record and not the block's verdict.

The chip's density run over the merged chip must supply the TopMetal2 fill
over the block, since the block draws nothing on TopVia2 or TopMetal2. The
chip must not fill inside the block on Metal1 to TopMetal1, which the
abstract covers, and may fill the keep-out and the route box for its own
wiring.

Sign-off's extraction, and the hand-off parasitics with it, does not read the
metal fill. Joined to VSS, the fill adds 11% of wire capacitance to the frozen
design, and its worst setup path at slow keeps +0.762 ns against +0.922 ns
without it (``make fill-effect``, run ``c131``). The ECO's keeps +0.485 ns
against +0.935 ns
(``make eco-fill-effect``, run ``c131-eco``). Sign-off's
figures leave this out. Floating fill adds less.

Timing views
============

Each hand-off folder holds a Liberty model of the block for each corner
(``iguana_acf_slow.lib``, ``iguana_acf_typ.lib``, ``iguana_acf_fast.lib``),
each written in a session with only that corner loaded, from the functional
constraints without the input driving cell. The corners are those of the
kit's standard cells: slow 1.08 V and 125 C, typical 1.20 V and 25 C, fast
1.32 V and -40 C. The kit characterizes the SRAM's fast view at -55 C, so
the block's fast model and every fast-corner figure of the block combine
SRAM arcs at -55 C with cell arcs at -40 C. The kit has no SRAM view at
-40 C, so the difference was not measured. A chip that times the block flat
uses the same pair of views.

The parasitics are extracted from the layout's DEF as sign-off extracts
them, by the same program with the kit's extraction rules (the updated rules
for the ECO), which hold a single model, and with the technology LEF's cut
resistances. The extraction is written as one SPEF per corner, and the three
files differ only in their capacitance unit. On the frozen layout they equal
sign-off's own files apart from the date line (runs/corner_parasitics.rst).
Neither reads the metal fill (section Fill and density).

======  ====================  ============
corner  SPEF                  ``*C_UNIT``
======  ====================  ============
slow    iguana_acf_slow.spef  1.12 PF
typ     iguana_acf_typ.spef   1 PF
fast    iguana_acf_fast.spef  0.88 PF
======  ====================  ============

These are the max, nominal and min RC corners of sign-off's extraction. Each
Liberty model is written from the SPEF of its corner. For flat timing the
chip reads the netlist, the SPEF of each corner and the constraints of each
mode.

The model's arcs start at an ideal clock edge on the block's pin, without
derates, and its clock pins carry the insertion to the registers as clock
tree paths (``core_clk`` 0.311 to 0.870 ns at fast in release 1.1, from its
earliest to its latest clock pin). ``make model-check`` (and ``make eco-model-check``) places each
corner's model in a top of its own and compares its clock-to-output arrival
at every output with flat timing of the same layout and corner. In run
``c131`` the 284 arrivals of each corner agreed within 4.7 ps at slow, 1.5 ps
at typical and 1.2 ps at fast (3.7 / 1.6 / 1.4 ps on the ECO, run ``c131-eco``),
so a chip that times the block with the model sees the same output timing as
flat timing does. The model's arcs come out a few ps late where a cell near
the port has a slow input ramp, so no output path of the block has a port
driver whose input ramps over 0.5 ns.

Scan outputs
------------

The scan outputs have the shortest clock-to-output paths of the block, so
they set the hold margin at the chip's capture registers. Each is driven by
the last register of its chain through one buffer. At fast, the earliest
change after the clock pin and the mean clock arrival at the block's
registers, both from an ideal edge and without derates (run ``c131``):

=================  ====================  =======================  ==========
port               clock-to-output (ns)  mean register arrival    difference
=================  ====================  =======================  ==========
``scan_out[3]``    1.053                 0.745 (``core_clk``)     0.308
``scan_out[6]``    1.114                 0.745                    0.369
``scan_out[2]``    1.139                 0.745                    0.394
``scan_out[0]``    1.166                 0.745                    0.421
``scan_out[7]``    1.169                 0.745                    0.424
``scan_out[1]``    1.280                 0.745                    0.535
``scan_out[4]``    1.294                 0.745                    0.549
``scan_out[5]``    1.352                 0.745                    0.607
``scan_out[8]``    0.373                 0.165 (``fabric_clk``)   0.208
=================  ====================  =======================  ==========

A chip register that captures ``scan_out[3]`` with its clock at the block's
mean register arrival therefore has 0.308 ns of hold margin at fast before
its own derates and uncertainty. With the 5% early and late derates and the
0.05 ns hold uncertainty of the block's constraints, the margin is
0.95 x 1.053 - 1.05 x 0.745 - 0.05 = +0.168 ns, and at ``scan_out[8]``
0.95 x 0.373 - 1.05 x 0.165 - 0.05 = +0.131 ns. The budgets of the port
table state the same requirement as a minimum output delay of 0 ns from the
mean arrival. Sign-off's timer checks hold at an output against the early
clock arrival of the reference register, where a chip register's clock
counts late, so its figures are higher. The hand-off check, whose timer takes
the late arrival and removes the part of the tree that the two registers
share, gives +0.142 ns at ``scan_out[8]`` and +0.190 ns at ``scan_out[3]`` on
the hand-off constraints (run ``c131``), and +0.073 ns at ``scan_out[7]`` and +0.133 ns at ``scan_out[8]`` on the ECO's
(run ``c131-eco``). A chip that clocks its capture registers later than the
block's mean arrival must add hold delay on its side.

Power
=====

Sign-off's power check gives the block's power on the bench's sustained
workload run (``test=workload``, seed 1, which measures the stated throughput)
in the functional mode at the typical corner (1.20 V, 25 C),
from the activity of that run on the routed netlist and sign-off's typical
extraction. The activity comes from a simulation without cell delays, so
glitch power is left out, and the metal fill is not extracted. The figures of
the closure run of release 1.3.1, with release 1.3's (runs ``c13`` and
``c13-eco``) for comparison:

=====================  ==========  ==========  ==========  ==========
part (mW)              1.3         1.3.1       1.3 ECO     1.3.1 ECO
=====================  ==========  ==========  ==========  ==========
clock network          6.289       6.525       6.524       6.772
registers              10.657      10.239      10.709      10.300
combinational logic    3.691       3.749       4.373       4.577
SRAMs                  21.102      21.251      21.103      21.252
total                  41.739      41.765      42.709      42.901
=====================  ==========  ==========  ==========  ==========

=====================  ===================  ==========
kind                   frozen design (mW)   ECO (mW)
=====================  ===================  ==========
internal               35.397               35.839
switching              6.293                6.991
leakage                0.074                0.071
total                  41.765               42.901
=====================  ===================  ==========

The SRAMs take about half of the total, and their writes, once per crossing,
about 19 mW of it. Release 1.2 gates the history and the vote by what they
hold, which took 7.3 mW off the frozen design. The spare flip-flops sit on
the clock tree and add about 1 mW (0.88 mW frozen, 0.91 mW after the ECO,
section Metal-only fixes). Leakage is small at the
typical corner, and the decap cells of the rows give most of it (0.011 mW in
release 1.0, without them).

Metal-only fixes
================

The block carries 780 spare cells in 78 clusters and a
revision field in its base layers ("Iguana-ACF specification", section
Metal-only fixes). A functional fix after the base layers are made changes
the block's metal and vias only, from Metal1 up, and raises the version in
``ID`` bits 7 to 0, which reads 8'h01 in this release. The outline, pins and
supply grid stay, but the block's views are delivered again with the fix, and
the chip's own timing and checks are run again on them. Software tells the
revisions apart by ``ID``.

The netlist and the SPEF of each level carry the spare cells and their tie
cells. 866 cell outputs drive no net: the 780 spares, the 78 high ties of the
clusters that no spare input uses yet, and the 8 unused ties of the revision
field. A chip's connectivity or lint check should expect them; the spare
cells must stay in the netlist that the chip signs off.

Hand-off views
==============

``make handoff`` writes the views of the frozen design to ``build/handoff``,
and ``make eco-handoff`` those of the ECO to ``build/handoff_eco``:

=======================  ====================================================
file                     content
=======================  ====================================================
``iguana_acf.gds``       final layout with fill
``iguana_acf.lef``       abstract, pins and obstructions by layer
``iguana_acf.v``         netlist with the antenna diodes, without fill
``iguana_acf_*.spef``    parasitics of every signal net, one file per corner
``iguana_acf_*.lib``     timing model per corner
``func.sdc``             functional constraints
``shift.sdc``            scan shift constraints
``iguana_acf_pins.csv``  pin table
=======================  ====================================================

The constraints of each mode stand alone. They are generated from the
project's constraints with the reference pins of that level's clock tree
written out, carry each exception under its reason, and read in a plain
timing session with only the hand-off folder and the kit's views. Each
target ends with a check that reads the folder that way and fails on a read
error, a missing view, an unconstrained endpoint, an unmatched constraint,
a port missing from the LEF, the Liberty or the pin table, or a shape in the
keep-out or the route box.
