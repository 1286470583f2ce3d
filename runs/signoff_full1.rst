First full sign-off
===================

The routed layout of commit ``1f2dd16`` (``KEYS`` = 29) went through every check of the
sign-off command, in both modes at the slow, typical and fast corners, as run ``full1``.
26 checks passed and three failed:

::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
    FAIL  electrical   14 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_readout.u_sram_2.u_macro/A_DOUT[26]
                 76.16 fF (at most 64), u_readout.u_sram_0.u_macro/A_DOUT[21] 73.66 fF (at most 64)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[4], scan_in[8],
                 scan_out[4], scan_out[5], scan_out[8]
    FAIL  drc          3 of 4 items passed
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net)
                 is 1.8 um' at (1504.88, 791.12) in iguana_acf

Timing passed everywhere. The worst setup path is the SRAM read into its capture register,
and the worst hold path runs from ``scan_in[4]`` straight into the first flop of its chain:

=========  ==============  ==============  ==============
mode       corner          setup slack     hold slack
=========  ==============  ==============  ==============
func       slow            +0.571          +0.234
func       typical         +2.108          +0.110
func       fast            +2.720          +0.040
shift      slow            +1.109          +0.234
shift      fast            +5.270          +0.040
=========  ==============  ==============  ==============

Other figures: 47.9 mW on the workload at the typical corner, static drop 0.061% on VDD and
0.047% on VSS (limit 3%), clock slew 61 ps, port-register skew 74 ps at slow, 30,753 logic
cells, 657,139 um2 of cells and 54.8% utilization with the SRAMs.

Causes and fixes:

- ``ahb_htrans[0]`` is unread by design, because SEQ and NONSEQ are served alike and BUSY
  like IDLE. It is now listed under the structure check's allowed unread inputs.
- The three SRAM read-data nets run from the SRAM pins to capture registers placed too far
  away. The capture registers belong in the SRAM pin channels.
- The scan stitch joined five scan ports straight to a chain's flop after the flow had
  buffered the ports, so those ports have no buffer of their own.
- The NW.b1 marker lies 0.94 um below the pin edge of the fourth SRAM, where a row of cells
  in the pin channel runs right up to the SRAM. Rows are to be cut back from every SRAM edge.

Not run in ``full1``: the kit's extra DRC rules (left to a release at this size) and the
density rules.
