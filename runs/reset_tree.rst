Reset trees
===========

In ``c12`` the worst shift-mode setup was the path from ``core_rst_n`` to the reset pin of
``u_trigger.cand_first[2]``, +0.575 ns at the slow corner through 47 cells, 45 of them buffers
and delay cells in series around the bypass mux of the core reset synchronizer. The core reset
net has 5,350 reset pins in both release 1.1.1 and release 1.2. The clock gates of release 1.2
regroup the history and vote registers but add no reset load, and the fabric net has 38 pins.

The buffering comes from the floorplan stage. Its setup repair runs on the netlist before
placement, where all 5,350 reset pins fail recovery behind one unbuffered net, and it splits
the net into a tree of drive-1 buffers without knowing where the loads will stand. Placement
repair, the repair after the clock tree and the route repair then add buffers for slew and
capacitance along the scattered branches. The flow repairs in the functional mode only, where
``test_mode`` is low and the reset pins reach the synchronizers alone, so no repair ever saw the
shift-mode path through the mux.

================================  =====================  =====================  ==========
core reset net                    ``c111``               ``c12``                this tree
================================  =====================  =====================  ==========
buffers after global placement    896                    949                    771
deepest pin after placement       17 buffers             22 buffers             5 buffers
buffers at GDS                    1,440                  1,524                  771
deepest pin at GDS                29 buffers             40 buffers             5 buffers
buffer area at GDS                13,389 um2             14,132 um2             14,308 um2
================================  =====================  =====================  ==========

The trials below ran on the design of release 1.2 with the tree alone, ahead of the other
changes of release 1.2.1. The fix replaces those buffers after global placement with the tree planned in the
specification, section Reset distribution, and keeps the tree from later repair. The frozen
netlist from synthesis is unchanged. Runs are ``--only slack`` sign-offs of the frozen design
and the ECO on the build of each configuration, against ``c12`` and ``c12-eco``. Setup is the
worst setup, recovery or output check at the slow corner and hold the worst hold or removal
check at the fast corner, in ns.

===================  ================  ========  ========  ========  ================
run                  hold repair (ns)  func      shift     hold      reset, shift
===================  ================  ========  ========  ========  ================
``c12``              0.10              +0.745    +0.575    +0.100    +0.575
``c12-eco``          0.10              +0.923    +1.053    +0.024    +1.053
``frozen_slack``     0.10              +1.340    +1.340    +0.054    +5.382
``eco_slack``        0.10              +1.116    +1.311    +0.081    +5.289
``frozen_slack2``    0.15              +1.493    +1.688    +0.085    +5.230
``eco_slack2``       0.15              +1.029    +1.533    +0.094    +5.158
``frozen_slack3``    0.20              +1.426    +1.481    +0.098    +5.279
``eco_slack3``       0.20              +1.112    +1.380    +0.073    +5.223
===================  ================  ========  ========  ========  ================

A rebuild of the committed configuration (``frozen_slack4``, ``eco_slack4``) gave the figures
of ``frozen_slack2`` and ``eco_slack2`` to the last digit. With the tree alone, the shift-mode worst moved to the AHB-Lite crossing into
``u_registers.read_data``, which is timed the same in both modes, and the frozen design's fast
hold at ``hit_first`` fell to +0.054 ns. The hold repair margin of 0.15 ns is kept. It meets
every setup figure of ``c12`` at both levels. The flow's final cell report gives 732,898 um2 of
cells against 747,849 um2 in ``c12`` (686 hold buffers, 1.04% of the cell area, against 1,371
and 2.47%). A margin of 0.2 ns took 3.96% and lost shift setup after the ECO.

Not met: the frozen design's fast hold, +0.085 ns at ``scan_in[2]`` against +0.100 ns in
``c12``. The flow's own timing gives that port +0.117 ns or more, so the gap lies between its
estimates and sign-off's extraction on the port paths.

The equivalence checker proved the placed netlist equal to the RTL (``make equiv``). The flow's
route repair ended with no limit broken and at least 32% of the slew and 36.8% of the
capacitance limits in hand, against 11% and 20.8% in ``c12``. Not run: the full sign-off of
either level, so power, sign-off's electrical, equivalence and bench checks, DRC and LVS were
not run on the new layouts.
