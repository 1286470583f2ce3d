Hold buffers on SRAM inputs
===========================

The 1.2.1 review found six hold buffers on SRAM input nets in ``c121`` and one in ``c12``,
where the specification planned none. Every one of them sits on a write-data pin (A_DIN) and
every such path starts at a ``previous`` register of the record builder, directly or through
a buffer of setup repair.

Cause
-----

The SRAM clock advance was derived with the launching register at the mean arrival of the
tree and without the 5% OCV of the clock paths. In ``c121`` the builder's gated branch arrives
0.04 ns before the mean at fast (0.781 against 0.820 ns), the OCV takes a further 0.04 ns from
the launching clock and adds 0.02 ns to the SRAM tap, and the scan flip-flops give 0.16 to
0.18 ns from clock to output at their loads, not the 0.12 ns of the estimate. Hold at the
A_DIN pins at fast then lies between about +0.03 and +0.14 ns, under the 0.15 ns to which the
flow repairs hold, so the repair buffers the paths whose estimate falls under that margin.
The SRAM clock advance itself is as planned (0.425 to 0.460 ns at fast in ``c121``).

Without its buffers the closest path would keep +0.03 ns, less than the 0.05 ns by which
sign-off's extraction fell short of the flow's estimates on other hold paths. The same pins
keep more than 6.8 ns of setup at slow, so the buffers cost nothing that matters. A larger
advance would need a tap higher in the tree, because pair 0 already runs with no delay
buffer. The buffers are therefore planned, and the specification (section SRAM clock advance)
gives the derivation and the table of ``c121``:

===================== =================== ================= ============ ========= =============
SRAM pin              launching register  hold buffers      hold without hold with setup at slow
===================== =================== ================= ============ ========= =============
``u_sram_3`` A_DIN[1] ``previous[3][0]``  3 x ``buf_1``     +0.030 ns    +0.165 ns +6.905 ns
``u_sram_5`` A_DIN[7] ``previous[5][16]`` ``dlygate4sd2_1`` +0.053 ns    +0.198 ns +6.851 ns
``u_sram_5`` A_DIN[5] ``previous[5][4]``  ``buf_1``         +0.123 ns    +0.180 ns +6.917 ns
``u_sram_5`` A_DIN[4] ``previous[5][3]``  ``buf_1``         +0.098 ns    +0.159 ns +7.001 ns
===================== =================== ================= ============ ========= =============

The slack without the buffers is the slack with them less the delay of the buffer chain on
sign-off's parasitics. It was not measured on a layout without them.

Count by layout
---------------

The count follows the flow's estimate of a population of A_DIN paths near the margin, so it
changes from one layout to the next (the closest unbuffered path of ``c121``, ``u_sram_5``
A_DIN[12], kept +0.109 ns):

=============================  =================  ==========================================
layout                         hold buffers       pins
=============================  =================  ==========================================
``c12``                        1                  one A_DIN pin
``c121``                       6                  four A_DIN pins of ``u_sram_3`` and ``u_sram_5``
east strip trial               2                  A_DIN pins
``b13``                        8                  seven A_DIN pins of ``u_sram_2``, ``u_sram_3``
                                                  and ``u_sram_5``
``c121-eco``                   23                 16 A_DIN pins of ``u_sram_2`` to ``u_sram_5``
``c13``                        8                  seven A_DIN pins of ``u_sram_2``, ``u_sram_3``
                                                  and ``u_sram_5``
``c13-eco``                    10                 eight A_DIN pins of ``u_sram_2``, ``u_sram_3``
                                                  and ``u_sram_5``
=============================  =================  ==========================================

The counts are the layout check's cell report on each final DEF (the ECO's ``7_eco.def``), which
follows each SRAM input back through the hold buffers that drive it. The ``c121-eco`` count was
taken on that layout rebuilt for release 1.3's comparison (``make final`` and ``make eco`` on a
checkout of ``32ac964``, whose cell report gave ``c121``'s 641 hold buffers and 6 on SRAM inputs
again). The ECO repairs hold on the updated kit to the same margin, and in ``c13-eco`` keeps the
frozen layout's eight and adds two; every one is on an A_DIN pin, as the specification plans.

Not checked: hold at the A_DIN pins without the buffers on a layout, and whether a smaller
repair margin on these nets alone would hold at sign-off.
