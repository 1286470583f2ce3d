SRAM capture registers and scan port buffers
============================================

Sign-off run ``full1`` failed its electrical check on two counts: three SRAM read-data pins
over the SRAM's 64 fF limit, and five scan ports that met a flop with no port buffer. A
third failure, one NW.b1 marker in the DRC, was fixed in the same rebuild.

Read-data capacitance
---------------------

The placer had pulled the capture registers of read-data bits 16 to 31 towards the readout
logic, about 300 um west of their pins (``capture_word[0][21]`` at x = 1042 um against its pin
at x = 1359 um). Repair put a small buffer at the far end, so 285 to 375 um of wire stayed on
the pin, 73.7 and 76.2 fF after extraction. The antenna step then moved some of these cells
again while it legalized its diodes.

A step after global placement now follows each of the 384 read-data pins through any buffer
to its capture register and moves the register beside the pin in the pin channel, and the
antenna step holds those cells in place. The longest read-data net fell to 236 um.

The first rebuild left two new misses on the nets from the capture registers to the readout
logic (320 fF and 302 fF against 300 fF at the slow corner), which the flow's estimate had met.
Repair now keeps 10% of each capacitance limit in hand.

Scan port buffers
-----------------

The flow buffers the ports before the scan stitch, and the stitch then joined ``scan_in`` and
``scan_out`` straight to a chain's flop. The stitch now gives every scan port its own buffer.
The flow check then found those buffers' supply pins on no net in the placed database, so the
stitch runs ``global_connect`` after making them.

NW.b1
-----

The marker at (1504.88, 791.12) lay 0.94 um below the pin edge of ``u_readout.u_sram_3``, where
a cell row ran up to the SRAM and left a p-well sliver under 1.8 um between the n-wells. Rows
now stop 2 um short of every SRAM edge.

Results
-------

=============================  ===============  ===============
figure                         full1            after the fix
=============================  ===============  ===============
setup slack, func slow         +0.571           see ``full2``
hold slack, func fast          +0.040           see ``full2``
read-data pins over 64 fF      3                0
scan ports without buffer      5                0
NW.b1 markers                  1                see ``full2``
hold buffers on SRAM inputs    0                6
=============================  ===============  ===============

The six hold buffers on SRAM input nets appeared with the capture move. They are within the
8% bar by far, but the plan's aim of none is missed.
