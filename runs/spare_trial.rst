Spare-cell trial of a metal-only fix
====================================

Run ``st1`` patched a copy of the routed frozen layout of release 1.3's trial build with the
spare cells of its 75 clusters, in the way that the specification (section Metal-only fixes,
ECO capacity and spare choice) lays down for a patch. In each of the six spare regions one
register's D net was routed through the two inverters of the nearest cluster in series. The
fix is neutral, so the design's function stays as signed off, while the layout shows what a
real patch of that size costs in metal, routing time and setup slack.

The layout was a copy of the trial build's ``6_final.odb``, ``.def`` and ``.gds``, written at
10:43 UTC on 21 December 2026 (sha256 of the database ``ada6286a83cced92...``). That build
changes as others work, so the figures below hold for this copy only. The plan of its clusters
(six regions with a slave region, 750 spares) is that of release 1.3, not yet the one in
``flow/spare_plan.tcl``.

Patch
-----

``eco/spare_trial.tcl`` reads the routed database, takes out the metal fill and extracts the
wires as sign-off does. A register is a candidate when its D pin lies within the reach (200 um)
of the cluster nearest the middle of its driver and its D pin, and that cluster has two free
inverters. The candidate with the least setup slack of all is patched, and every other region
takes its candidate nearest the cluster among those with 3 ns or more. No readout register
within reach had that much, so the readout took the one with the most slack. Each used
inverter's input is moved off its tie net, and the register's D pin is moved onto the second
inverter's output. The changed nets lose their wires and are routed again incrementally, the
fill is placed again, and DEF, netlist and database are written. ``make spare-trial`` streams
the GDS as the ECO does and runs the four checks below.

=========  ====================================================  ===============  ========
region     register (D pin)                                      cluster          distance
=========  ====================================================  ===============  ========
slave      ``u_registers.read_data[2]``, least slack             ``slave_0``      126.5 um
middle     ``u_trigger.u_pattern.accelerator_hit[27][3]``        ``middle_12``    7.3 um
readout    ``u_readout.u_skid.entry[0][62]``, most slack          ``readout_13``   118.7 um
registers  ``u_trigger.u_history...g_channel[22].valid``         ``registers_2``  12.5 um
trigger    ``u_trigger.u_ghost.slot_quality[1][24]``             ``trigger_9``    5.8 um
west       ``u_trigger.u_history...g_channel[24].fine[2]``       ``west_8``       5.5 um
=========  ====================================================  ===============  ========

The distance is from the D pin to the cluster's centre, in x plus y. The register of the
registers region belongs to the hit history and lies next to that region's easternmost
cluster.

Results
-------

Incremental global and detailed routing of the 24 changed nets (six signal nets, six tie nets
and twelve new nets) took 2.8 s, and 2.3 to 3.0 s over three runs, which wrote the same DEF.
Detailed routing ended with 0 violations, and the antenna check found no net or pin
violation. The slacks below come from the script's own timing (functional mode, the flow's
SDC, sign-off's extraction without fill) before and after the patch:

=========  ============  ============  ===========  ==========
region     setup before  setup after   hold before  hold after
=========  ============  ============  ===========  ==========
slave      +1.134        +1.050        +0.524       +0.551
middle     +4.873        +4.768        +0.341       +0.377
readout    +2.582        +2.029        +0.245       +0.379
registers  +4.378        +4.242        +0.323       +0.368
trigger    +7.126        +7.021        +0.192       +0.230
west       +3.682        +3.577        +0.266       +0.303
=========  ============  ============  ===========  ==========

The path to ``read_data[2]`` was the block's worst at slow before the patch and stays so after
it. Sign-off's slack check (``--only slack``) was run on a copy of the project's sign-off
configuration whose file keys name the frozen copy (run ``st1-frozen``) and the patched layout
(``st1``). It reads the same path as the worst. The two inverters take 0.204 ns, but the
``sg13g2_a21o_2`` before them now drives 73 fF instead of 92 fF (0.028 ns less), the long wire
to the register is driven by the second inverter (0.029 ns less), and the register's D pin
sees a slew of 0.09 ns instead of 0.27 ns, which lowers its setup time by 0.060 ns. The slack
therefore falls by only 0.086 ns::

    8.2478 v _39071_/X (sg13g2_a21o_2)
    8.3494 ^ spare_slave_0_inv_0/Y (sg13g2_inv_2)
    8.4521 v spare_slave_0_inv_1/Y (sg13g2_inv_2)
    1.2308   slack (MET)

======================  ==============  ==========
sign-off, slack check   ``st1-frozen``  ``st1``
======================  ==============  ==========
worst setup             +1.317 ns       +1.231 ns
worst hold              +0.109 ns       +0.109 ns
items passed            39 of 39        39 of 39
======================  ==============  ==========

Checks
------

=====================================  ==========================================  ===========
check                                  ``st1``                                     negative
=====================================  ==========================================  ===========
components against the frozen DEF      152,801 kept, none added, removed or moved  failed
base layers against the frozen GDS     0 shapes differ on all five layers          failed
netlist against the frozen netlist     equivalent, 31,912 points, 5,648 pairs      not equal
setup and hold by sign-off             39 of 39 passed                             not run
=====================================  ==========================================  ===========

The base layers are the kit's layers below Metal1, numbered from its layer properties. Of them
Activ, GatPoly, Cont, pSD and NWell hold shapes, and nSD, PWell, ThickGateOx, SalBlock, nBuLay
and EXTBlock hold none in either file. The equivalence is the project's own check of two
netlists, register by register, with the frozen netlist written from the copy before the
patch. The same check against the frozen
build's own netlist was also equivalent. Sign-off's RTL check was not used.

``make spare-trial-negative`` moves one spare inverter 4.8 um east in a copy of the patched
DEF and streams it again. The component check then names the moved cell, and the XOR finds
differing shapes on every base layer (``FAIL Cont 6/0: 32 shapes differ, 0.744 um2``). A move
leaves the netlist as it was, so the same target proves a patched netlist with one register
on the inverted net different (exit 1) instead.

Not checked
-----------

Only the slack group of sign-off was run. DRC, LVS, the antenna deck, the electrical limits
and power of the patched layout were not, and the moved copy was not timed. Sign-off's reports
list only the worst paths, so the cost on the five patches with ample slack rests on the
script's timing alone. The readout patch cost 0.553 ns over its 119 um, more than the
specification's estimate of 0.45 ns for one gate at the reach. No patch used a spare
flip-flop, a gate other than the inverter, or a reset net, and the fill was placed again
rather than kept.
