Third full sign-off
===================

Run ``full3`` judged commit ``1344dbf``, with rows cut 3 um back from the SRAMs' long edges
and the pending list empty. 28 checks passed, among them DRC with no marker, LVS, routing,
antennas, gate-level simulation, equivalence and both RTL checks. One check failed:

::

    FAIL  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
                 u_readout.capture_word[2][32]$_DFF_PP0_/Q 327.3 fF (at most 300)

The capture registers now stand in the SRAM pin channels, so each drives its net from there
west to the readout logic. The flow's repair, with its 10% margin, took this net to be under
the limit, and extraction found it 9% over. The 384 capture registers now take the drive-2
flop, whose limit is 600 fF, in the same step that moves them into the channel.

=========  ==============  ==============  ==============
mode       corner          setup slack     hold slack
=========  ==============  ==============  ==============
func       slow            +0.546          +0.229
func       fast            +2.674          +0.089
shift      slow            +0.772          +0.229
shift      fast            +5.084          +0.089
=========  ==============  ==============  ==============

Other figures: 48.1 mW, static drop 0.063%, 665,888 um2 of cells, 55.1% utilization,
clock slew 85 ps, port-register skew 0.39 ns at most against its 0.5 ns bound.
