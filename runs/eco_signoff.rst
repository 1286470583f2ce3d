Kit-update ECO and its sign-off
===============================

The ECO ran on the routed database of the frozen design of run ``full5`` (commit
``8da3b8f``; the ECO scripts as in commit ``877a6ae``), and its sign-off configuration was run
in full as run ``eco1``.

The update, derived from the installed kit, bars six cells, found by rule in the Liberty:
``sg13g2_inv_1``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1`` and
``sg13g2_a22oi_1``. The extraction rules and the wire estimates carry 12% more capacitance
on Metal1 to Metal5.

The ECO's own log:

::

    banned instances at start: 13891
    tie cells added: 1364
    banned instances after replacement: 0
    stage routed
    corner slow setup 1.156 hold 0.198
    corner fast setup 2.907 hold 0.075
    banned instances at end: 0

and its own checks:

::

    PASS banned instances: 0 of 146054 components
    PASS SRAM placements: 6 of 6 kept
    6_final.def: hold buffer share 0.77 % of cell area (below 8 %): met
    7_eco.def: hold buffer share 1.37 % of cell area (below 8 %): met

Run ``eco1`` passed every check, in both modes at all three corners with the raised
capacitance:

::

    PASS  frozen       4 of 4 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS iguana_acf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

==============================  ===============  ===============
figure                          frozen (full5)   ECO (eco1)
==============================  ===============  ===============
setup slack, func slow          +1.232           +0.875
hold slack, fast                +0.067           +0.074
cell area                       664,700 um2      705,876 um2
utilization with the SRAMs      55.1%            56.6%
power on the workload           48.7 mW          49.9 mW
static drop, VDD                0.060%           0.060%
capacitance misses              1 (pending)      0
==============================  ===============  ===============

The frozen check found no change of ports, pins, pin order or outline; sign-off counted 1,357
cells added, 13,928 resized, 8,053 moved and 25,035 nets rerouted. The ECO repairs with 11%
of each capacitance and slew limit in hand on extracted wires, which is why it closes the
capacitance item that the frozen design's estimate-based repair leaves open.

The scan-shift simulation through all nine chains and the four-state reset simulation pass on
the ECO's netlist (``make eco-sim``). Not run for the ECO: the kit's extra DRC rules.

ECO of the second review's layout (eco2)
----------------------------------------

After the second review the frozen layout was built again (run ``full6``, commit
``0414e8f``), and the same ECO scripts ran on it. The ECO's own log:

::

    banned instances at start: 15295
    tie cells added: 1560
    banned instances after replacement: 0
    stage final
    corner slow setup 1.216 hold 0.393
    corner fast setup 2.868 hold 0.131
    banned instances at end: 0

and its own checks:

::

    PASS banned instances: 0 of 150234 components
    PASS SRAM placements: 6 of 6 kept
    6_final.def: hold buffer share 0.67 % of cell area (below 8 %): met
    7_eco.def: hold buffer share 2.47 % of cell area (below 8 %): met

Run ``eco2`` ended ``SIGNOFF PASS iguana_acf_eco: 30 passed``, with the frozen check finding no
change of ports, pins, pin order or outline.

==============================  ===============  ===============
figure                          frozen (full6)   ECO (eco2)
==============================  ===============  ===============
setup slack, func slow          +1.094           +0.958
setup slack, shift slow         +1.033           +0.945
hold slack, fast                +0.078           +0.138
cell area                       732,260 um2      787,965 um2
utilization with the SRAMs      57.5%            59.4%
power on the workload           48.4 mW          49.9 mW
static drop, VSS                0.064%           0.075%
hold buffers on SRAM inputs     0                22
==============================  ===============  ===============

The hold repair at the raised capacitance put 22 buffers on SRAM input nets, which the frozen
tree had closed without any. The scan-shift and four-state reset simulations pass on the
ECO's netlist (``make eco-sim``). Not run for the ECO: the kit's extra DRC rules.

