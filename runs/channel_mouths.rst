SRAM channel mouths
===================

Release 1.2 reported 4,697 tracks of global-route overflow against 3,874 in release 1.1.1.
The two figures came from different lines of the global router's log. The final table of
``5_1_grt.log`` gives 3,874 (``c111``) and 4,588 (``c12``), while 4,697 was the last line of
the main pass in ``c12``, which stopped at its tenth iteration where ``c111``'s went on. Both
tables read the same capacity (1,655,872 tracks), and after the repairs that follow the
global route the two builds were within 83 tracks of each other (3,637 and 3,720 in each
build's post-repair congestion report).

Where the overflow lies
-----------------------

Most of it sits at the west mouths of the three SRAM pin channels, on Metal3 (2,732 tracks in
``c111``, 3,441 in ``c12``). The nets that cross the SRAM edge there are nearly the same in
both builds (396 and 401 nets on Metal3 in the route guides). In ``c12``, the wires on the
overflowing mouth edges belong to the readout (35%), the record builder (24%), the SRAM input
tie cells (17%), the core reset (13%), scan enable (7%) and gated clocks (2%). No vote or
history net reaches the mouths, so release 1.2's gates added none.

The tie cells are the part that need not be there. Placement leaves 5 of the 1,290 SRAM tie
cells west of the SRAM edge. In the final layouts of both releases about 186 are there, moved
by the legalization after ``flow/sram_antenna.tcl`` adds a diode at each SRAM input (up to
142 um of displacement in ``c111``), and 164 of their nets cross the SRAM edge on Metal3.

Fix
---

The tie cells of the SRAM inputs are held in place while the diodes are legalized, as the
capture registers already were. In the first trial (``v121b``) the diodes then moved a clock
buffer of the register tree, and after routing the ``l1a`` input register's clock came 0.246
ns after the port budgets' reference register at fast: hold -0.044 ns at ``l1a``, and the
route repair stopped. The clock tree's cells (every cell that drives a clock net) are held as
well since trial ``v121c``, so the tree that the clock-tree step's hold repair saw is the one
that is routed.

=================================  ==========  ==========  ==========
figure                             ``c111``    ``c12``     ``v121c``
=================================  ==========  ==========  ==========
overflow, final table (tracks)     3,874       4,588       899
largest cell move at the diodes    142.0 um    133.8 um    194.8 um
cells held at the diodes           n/a         n/a         3,244
=================================  ==========  ==========  ==========

``v121c`` is described in "Timing views and slow ramps at the outputs". In the closure run of
release 1.2.1 (``c121``, with the reset trees as well) the final table read 565 tracks, 475 of
them on Metal3 against 3,441 in ``c12``. Its Metal4 capacity came out at 429,590 tracks against
509,458 in ``c12``, with the same layer adjustments in the flow's script, so the totals of the
two tables do not compare exactly; the Metal3 capacity is the same (309,354 tracks). The larger move in ``v121c`` is a logic cell pushed aside by a
diode. Not tried: reset and scan-enable leaf buffers placed inside each channel, and a region
for the readout output registers in the east strip, which the floorplan gives them and which
would shorten 66 long output nets (they cross the SRAMs on Metal5, not the mouths).
