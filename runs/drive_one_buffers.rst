Repair without drive-1 buffers (not kept)
=========================================

Run ``elec6`` left one capacitance miss, a drive-1 buffer added by timing repair
(``rebuffer4036``, 310.5 fF against 300 fF). A rebuild in a separate folder barred the
drive-1 buffer from repair (``DONT_USE_CELLS``), and its electrical check, run ``elec7``,
came out worse:

::

    fail capacitance/func/slow_1p08V_125C: 5 pins over; worst
         u_readout.u_sram_3.u_macro/A_DOUT[21] 68.25 fF (at most 64),
         u_readout.u_sram_1.u_macro/A_DOUT[16] 67.77 fF (at most 64)

The buffer's miss was gone, but five SRAM read-data pins went over their 64 fF limit, because
the placement of the capture registers and of the antenna diodes beside the pins moved with
the rebuild. Setup and hold still met (slow setup +1.162 ns, fast hold +0.051 ns in the flow's
report). The change was not kept. Both runs show that the flow's repair on estimated wires
leaves a few nets within 10% of a limit on either side, and that only a repair on the
extracted routed wires will close them for good.
