Second full sign-off
====================

Run ``full2`` judged the layout of commit ``b0f472a``, rebuilt with the capture registers in
the SRAM pin channels, the scan port buffers, rows cut 2 um back from the SRAMs and a 10%
capacitance margin in repair. 27 checks passed. Electrical failed only on its two pending
rows, which no longer covered a miss, and the DRC stayed open on the listed marker:

::

    FAIL  electrical   19 of 21 items passed
            fail pending/capacitance/*: nothing fails under the pending row ...: remove the row
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row
    OPEN  drc          3 of 4 items passed
            fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions
                 (different net) is 1.8 um' at (1504.88, 791.12) in iguana_acf

The NW.b1 marker had not moved. Its polygon in the DRC report runs along the whole pin edge
of the fourth SRAM, from y = 790.41 to 791.835 um, so it lies between the SRAM's own n-well,
which reaches 0.23 um below the SRAM, and the n-well of the row below, which reaches 0.39 um
above that row. That row ended 2.04 um below the SRAM and so escaped the 2 um cut. The other
SRAM edges lie at other offsets from the row grid. Rows now stop 3 um short of the long edges.

=========  ==============  ==============  ==============
mode       corner          setup slack     hold slack
=========  ==============  ==============  ==============
func       slow            +1.380          +0.214
func       fast            +3.031          +0.071
shift      slow            +0.613          +0.214
shift      fast            +5.084          +0.071
=========  ==============  ==============  ==============

Coverage reached 100% of lines and 99.6% of branches, the mutant check caught 100% of the
general draw and 95% of the control draw, and gate-level simulation passed 24 of 24 runs.
Power was 48.4 mW, static drop 0.067% on VDD, and the router left no violation.
