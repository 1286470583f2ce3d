Clock tree, routing and final layout
====================================

These runs take the placed design (``KEYS=29``) through the clock tree, global and detailed
routing, fill, the final report and the GDS merge, with ``make cts final route-image``
in ``build/flow_route``. Each stage takes under a minute.

SRAM clock branch
-----------------

The tree is built with the SRAM clock pins taken off the clock net, and the pins are then
given a branch of their own. Three forms of that branch were tried before one held the
advance at both corners.

A tap on the root net of the tree loaded that net with the wire to three pin channels, and
every register moved 0.3 ns later, so the advance came out at 1.04 to 1.38 ns where 0.9 was
aimed. A single strong buffer at the clock pin, driving all three channels, kept the tree
as it was but left the delay in the wire, which does not scale with the corner:

::

    sram clock: slow u_readout.u_sram_0.u_macro/A_CLK advance 0.535 ns
    sram clock: fast u_readout.u_sram_0.u_macro/A_CLK advance 0.056 ns

Repeaters every 250 um then put the delay into cells, but nine stages to the southern pair
came 0.18 ns after the registers and broke the SRAM read path by 0.51 ns. With repeaters
about every 800 um, running down the trigger band and then east into each channel rather
than over the SRAMs, the southern pair reached 0.93 ns. Delay buffers ahead of each tap
set the slow-corner advance. A buffer that leaves less than 0.4 ns at the fast corner is
taken back, because the branch slows less than the tree there.

=================================  ===============  ===============  ================
Branch                             slow advance     fast advance     SRAM hold buffers
=================================  ===============  ===============  ================
tap on the root net                1.04 to 1.38     0.46 to 0.74     not counted
one buffer at the clock pin        0.54 to 0.78     0.06 to 0.27     not counted
repeaters every 800 um, 0.9 aim    0.86 to 0.93     0.40 to 0.43     2
slow aim 0.95, fast at least 0.4   0.95 to 1.13     0.41 to 0.44     0
=================================  ===============  ===============  ================

The RTL changed between the last two runs, so the rows compare the branches, not the
designs. The SRAM read path binds setup, so the larger advance also serves it. The advance takes from
the SRAM input setup, which has over 6 ns to spare.

Global routing
--------------

Global routing ends with no edge over its real capacity. With the layer adjustments of
0.65 on Metal2, 0.5 on Metal3 and 0.15 above, some edges exceed the adjusted capacity:

::

    666 gcell edges exceed the adjusted capacity by 1711 tracks; all have free tracks.
    Tightest area (1108.8, 763.2) (1137.6, 792.0) um: 118% of what detailed routing can fill;
    0.4% of the die is above 100%.

These edges lie at the west mouths of the SRAM pin channels and inside them, on Metal3. The
detailed route closed in 16 s with no violation, so no blockage was placed at the mouths.

Results
-------

The last run, from the final report in one session a corner on the flow's own extraction
and the functional constraints:

==========================  ===========  ===========
Figure                      slow         fast
==========================  ===========  ===========
setup WNS after the tree    0 (+0.712)   0 (+2.810)
hold after the tree         +0.252       +0.071
setup WNS, final            0 (+0.605)   0 (+2.632)
setup TNS, final            0            0
hold, final                 +0.168       +0.015
==========================  ===========  ===========

==============================  ===================================
Figure                          final
==============================  ===================================
cells (fill, diodes aside)      41,153 (645,714 um2)
buffers                         5,072
clock buffers                   913
hold buffers                    295 (4,088 um2, 0.63 % of cells)
hold buffers on SRAM inputs     0
antenna diodes                  2,099
utilization                     54.8 %
detailed route violations       0
==============================  ===================================

The fast-corner hold slack of 0.015 ns lies on a scan path into an SCD pin. It was repaired
to 0.1 ns on global-route estimates and lost most of that in extraction. The extraction is
the flow's single nominal one, not the sign-off corners, so hold at the fast corner with
minimum wire capacitance is unchecked here, as are DRC, LVS and the antenna deck on the GDS.
