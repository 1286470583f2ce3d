Fifth full sign-off
===================

Run ``full5`` judged commit ``8da3b8f``: capture registers at drive 2 and kept from the
resizer, 30% repair margins, rows cut 3 um back from the SRAMs. 28 checks passed and one stayed
open on its pending row, so the verdict is SIGNOFF OPEN:

::

    OPEN  electrical   17 of 19 items passed
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4036/X
                 310.5 fF (at most 300)
    SIGNOFF OPEN iguana_acf (not signed off): 28 passed; open: electrical

=========  ==============  ==============  ==============
mode       corner          setup slack     hold slack
=========  ==============  ==============  ==============
func       slow            +1.232          +0.213
func       typical         +2.222          +0.131
func       fast            +2.785          +0.067
shift      slow            +1.021          +0.213
shift      fast            +5.291          +0.067
=========  ==============  ==============  ==============

=============================  ===========================
figure                         value
=============================  ===========================
logic cells (sign-off count)   30,753
cell area                      664,700 um2
utilization with the SRAMs     55.1% of the core
power on the workload          48.7 mW (typical corner)
static drop                    0.060% VDD, 0.045% VSS
clock latency, skew, slew      1.92 ns, 0.18 ns, 83 ps
port-register skew             0.11 ns
DRC markers, router markers    0, 0
coverage                       100% lines, 99.6% branches
mutants caught                 100% general, 95% control
=============================  ===========================

The open item is a drive-1 buffer that timing repair placed on a net that the sign-off
extraction reads 3.5% over its limit at the slow corner. The record of the capture register
drive explains why the flow's repair, which works on estimated wires, leaves it.
