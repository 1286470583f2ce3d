Capture register drive and repair margins
=========================================

Run ``full3`` left one capture register 9% over its 300 fF limit. The capture step then gave
all 384 capture registers the drive-2 flop, and the next full run, ``full4`` on commit
``436cf27``, failed its electrical check on more items than before:

::

    fail capacitance/func/slow_1p08V_125C: 12 pins over; worst
         u_readout.capture_word[5][15]$_DFF_PP0_/Q 366.2 fF (at most 300)
    fail slew/func/slow_1p08V_125C: 4 pins over; worst
         u_readout.u_sram_0.u_macro/A_DIN[22] 0.7272 ns (at most 0.5952)

The final layout held 322 capture registers at drive 1 again, and the placed one 382: the
resizer sizes each driver to its estimated load and had taken the drive-2 flops back. The
slew misses are crossing-number bits of the hit records, which one register drives into all
six SRAMs, through a single repair buffer in this run.

Three changes followed, each judged by the electrical check alone (``--only electrical``):

============================================  ==========================  =================
layout                                        capacitance misses, slow    slew misses, slow
============================================  ==========================  =================
``full4``: drive 2 at the capture step        12 (366 fF worst)           4 (0.73 ns)
``elec5``: and 30% repair margins             4 (367 fF worst)            0
``elec6``: and capture registers kept         1 (310.5 fF)                0
============================================  ==========================  =================

The capture registers are now kept from the resizer once the chains are stitched, since
keeping them earlier stops the stitch from joining their scan inputs (ODB-0369). The miss
left in ``elec6`` is a timing-repair buffer (``rebuffer4036``) whose routed net extracts 3.5%
over its limit. The flow repairs on estimated wires only, and an electrical repair on the
extracted routed database is not written yet, so the item stands in the pending list.
