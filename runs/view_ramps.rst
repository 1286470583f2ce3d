Timing views and slow ramps at the outputs
==========================================

Release 1.2's ECO view failed the model check at the slow corner at one output of 284::

    FAIL: slow max ro_data[17]: the model gives 3.8205 ns, flat timing 3.8146 ns
    model check slow: 284 clock-to-output arrivals compared, largest difference 0.0059 ns, allowed 0.005 ns

Cause
-----

The path in ``c12-eco`` at slow, from the view session's flat timing::

    0.1426  0.9013  0.9136  3.0928 ^ u_readout.u_skid.ro_data[17]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
            0.9047  0.0447  3.1375 ^ output3402/A (sg13g2_buf_2)
    0.1394  0.4510  0.6318  3.7693 ^ output3402/X (sg13g2_buf_2)
            0.4581  0.0453  3.8146 ^ ro_data[17] (out)

The ECO had swapped the source register to the single-drive cell, so it ramps 0.90 ns into
the port buffer, and the buffer sits 860 um from the pin (0.119 pF of wire, which the model
keeps as the pin's capacitance). The model's arc is a table over the clock pin's ramp and the
load. The first thought was its load index, since the written table keeps only 0.119, 0.36 and
0.6 pF for the rise arc. Flat timing at set loads of 0 to 0.48 pF in the same session showed
otherwise: its slope over that range (2.285 ns/pF) equals the model's, and the model stands
7.3 ps above flat timing at its own first index point (3.7748 against 3.7675 ns at no chip
load). The interpolation adds nothing. The table is offset.

Over all 142 outputs of ``c12-eco`` at slow, the offset follows the ramp at the input of the
last cell on the path (correlation 0.43) and not the port wire (-0.18). The outputs whose
driver input ramps 0.5 ns or less are all within 3.8 ps. The four over 4 ps (``ro_data[17]``,
``cand_first[4]``, ``scan_out[1]``, ``scan_out[4]``) ramp 0.72 to 1.04 ns. Upsizing the two
worst source registers in the session took ``ro_data[17]`` to 3.9 ps and ``cand_first[4]`` to
2.0 ps. The frozen view had the same kind of outliers (``cand_first[11]`` at 4.3 ps, ramp
0.98 ns) under the bar.

The view writer has no setting for its tables, and the flat timing is right, so the fix is in
the layout: no cell near an output may ramp slowly.

Fix
---

``flow/port_drivers.tcl`` runs in the clock-tree step and in the ECO. Where the buffer or
inverter that drives an output port has an input ramp over 0.5 ns (``PORT_DRIVER_SLEW``), a
``sg13g2_buf_4`` placed beside the source takes over the wire to it. If the source still ramps
over 0.5 ns because of its other loads, a ``sg13g2_buf_2`` beside it takes those. Both are
``dont_touch``, so later repair keeps them.

Attempts
--------

==========  ===============================================  ==============================================
trial       change                                           result
==========  ===============================================  ==============================================
``v121a``   one buffer beside each slow source               frozen slow view 5.2 ps at ``ro_data[21]``: the
                                                             register still drove 0.139 pF to its other
                                                             loads at 0.88 ns
``v121b``   a second buffer for the other loads, with the    route repair stopped on hold at ``l1a``
            tie cells of the channel change                  (-0.044 ns at fast, a moved clock buffer; see
                                                             "SRAM channel mouths")
``v121c``   as ``v121b``, the clock tree's cells held too    model check passed at every corner of both
                                                             levels
==========  ===============================================  ==============================================

The trials ran the flow and the ECO on 4 threads in one working tree (``make final``, ``make
model-check``, ``make eco``, ``make eco-model-check``). ``v121c`` is the flow and ECO of commit
``f885cfe`` with the channel change of ``edfa0fe`` and the RTL of release 1.2. Its clock-tree
step buffered 35 sources (26 of 142 outputs had slow driver inputs, among them seven of the
nine scan outputs). The ECO found none left to buffer.

==========================  =====================  =====================
largest model difference    ``c12`` / ``c12-eco``  ``v121c`` / ECO
==========================  =====================  =====================
slow                        4.3 / 5.9 ps           3.3 / 4.5 ps
typical                     2.7 / 2.4 ps           1.4 / 2.3 ps
fast                        1.2 / 1.2 ps           1.5 / 1.2 ps
==========================  =====================  =====================

The figures of release 1.2.1 are in the release record. Not checked: the cause inside the view
writer of the offset at slow ramps, which only the writer's source could show.
