Spare cells and revision field
==============================

Release 1.3 lays out both levels again with 750 spare cells in 75 clusters and a revision
field of sixteen tie cells in the base layers, so that a later functional fix can be made in
metal alone and raise the version in ``ID``. The plan and its derivation are in the
specification, section Metal-only fixes; this record gives how it was built and what it cost.

Plan and review
---------------

The first plan had five regions, one of them a strip along the north edge for the register
file and the slave, 70 clusters and spare flip-flops with their reset pins tied low. A
reviewer who had no part in it broke it with concrete cases on the first trial layout (review
items DR-29 to DR-38). The register file's registers are spread among the history and the
keys, so the north strip served 34 of its 390 registers, a patched flip-flop could not get its
reset because the reset tree's leaves were full, and the kit-update ECO stopped on the
revision field's dont_touch nets. The plan as built:

- bands west, middle, trigger and readout with 14, 18, 21 and 15 clusters, and regions over
  the placed registers of the register file (4 clusters, ``core_clk``) and of the slave (3,
  ``fabric_clk``), found by query when the spares are inserted;
- clusters of two NAND2, two NOR2, two inverters, a multiplexer, an AND-OR-invert, an AND-OR
  and a scan flip-flop with reset, all at drive 2, with three low ties and one open high tie;
- spare flip-flops on the ungated tree of their clock, their reset pins loads of their
  domain's reset tree, data and scan pins tied low;
- a reach of 200 um from every register to a cluster and to a spare flip-flop of its clock.

Insertion
---------

``flow/spares.tcl`` runs after global placement, ahead of the reset trees and the repair of
the placement. It finds the regions, computes the cluster centres, and places each cluster in
two abutting rows at the free slot nearest its centre, clear of the SRAMs with their halos and
of hard blockages. The soft blockages over the stack are ignored there, because they keep only
the global placer out of the pin channels. Every spare is FIRM and dont_touch from then on, the
flip-flops dont_touch once the clock tree is built. The router's repair and the ECO lock the
spares while they legalize. ``flow/revision.tcl`` holds the revision field's cells and nets
from the floorplan on, before dead-logic removal, and the spare script places the field as one
block.

Results
-------

The floorplan check of the routed frozen layout of ``c13`` (the same lines on the placed
layout and on the ECO's, whose spares the ECO check finds unchanged):

.. code-block:: text

   spares in west: 14 of 14 clusters, flop 14 of 14, inv 28 of 28, nand2 28 of 28, ...: met
   spares in slave: 3 of 3 clusters, flop 3 of 3, inv 6 of 6, nand2 6 of 6, ...: met
   spare placement 1050 cells in their regions, worst 22.3 um from the planned centre
     (spare_slave_0_nand2_0, 40 um): met
   spare connections 1650 inputs on low ties of their cluster, 75 clocks, 75 resets
     on their domain's tree, outputs open: met
   spare reach 5440 registers, worst u_trigger.u_ghost.slot_quality\[1\]\[50\] at 178.1 um
     from a cluster centre (200 um): met
   spare flip-flop reach on core_clk: 5348 registers, worst ... at 182.4 um (200 um): met
   spare flip-flop reach on fabric_clk: 92 registers, worst u_slave.held_write_data\[1\]
     at 197.0 um (200 um): met
   spare clusters within 200 um of a register: fewest 1, median 3.0 (reported, no limit)
   revision field 8 of 8 bits with both tie cells abutting, one driving: met

The ECO check of ``c13-eco``: ``PASS spare cells: 1050 of 1050 kept, 0 missing, 0 added, 0
changed``, with no banned instance. ``make check-negative`` fails a placed layout with
``spare_middle_0_inv_1`` removed (``is missing``), one with it moved to x 1,500 um (``lies
outside the spare region middle``) and one with revision bit 1's low tie moved away, and
``make eco-check-negative`` fails an ECO layout with that spare's master changed.

What the spares cost, against release 1.2.1 (sign-off runs, setup at slow and hold at fast in
the functional mode, power on the workload at the typical corner):

==============================  ============  ============  ============  ============
figure                          ``c121``      ``c13``       ``c121-eco``  ``c13-eco``
==============================  ============  ============  ============  ============
spare and tie cells             0             1,050         0             1,050
their area                      0             15,105 um2    0             15,105 um2
cell area (sign-off)            745,210 um2   761,912 um2   794,760 um2   805,702 um2
utilization with the SRAMs      57.9%         58.5%         59.7%         60.1%
setup                           +1.362        +1.317        +1.073        +1.098
hold                            +0.105        +0.109        +0.120        +0.098
power                           40.80 mW      41.74 mW      41.99 mW      42.71 mW
leakage                         0.075 mW      0.075 mW      0.072 mW      0.072 mW
==============================  ============  ============  ============  ============

The spares' share of the power is 1.03 mW in ``c13`` by the power breakdown: 0.38 mW at the
spare flip-flops' clock pins and 0.65 mW in the clock tree's leaves that serve them (1.08 mW
after the ECO). Their
gates hold still and their leakage is 0.2 uW by the typical Liberty. The setup figures are
the worst paths of each layout, which the spares do not lie on: the worst frozen path runs
from ``u_input.valid_pin`` to ``u_registers.read_data[2]``, as in the trial layouts.

Trial of a patch
----------------

Run ``st1`` (run record "Spare-cell trial of a metal-only fix") routed one register's D net in
each region through two spare inverters of its nearest cluster on a copy of the frozen layout
of ``b13``, which the first closure run ``c13a`` repeated byte for byte (the same database, DEF
and netlist); ``c13`` gives the same sign-off figures but was not compared byte for byte. The 24
changed nets routed in 2.8 s with 0 violations, every cell kept its master and place, the base layers were
equal by XOR, the patched netlist was proved equal to the frozen one, and sign-off's slack
check read +1.231 ns against +1.317 ns on the tightest patched path.

Not run
-------

No spare flip-flop, multiplexer or reset connection was used in a trial patch, and no patch
was signed off in full (DRC, LVS, power). The test coverage cost of a patched register out of
the scan chains is an estimate, not a fault simulation. The cost of a patch gate at the reach
comes from static timing with lumped wire loads.
