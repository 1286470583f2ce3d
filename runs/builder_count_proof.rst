Proof of the record builder's hit counts
=========================================

Since release 1.0, sign-off's check of the final netlist against the RTL has left 30 of its
18,154 compare points to 20,000 random cycles. In run ``c12`` it passed with this note:

::

    note: not a full proof: 30 of 18154 compare points rest on 20000 random cycles
    (u_builder.current[130], u_builder.current[131], u_builder.current[132] and 27 more)

The 30 points are the next states of bits 0 to 4 of the hit count in each of the six layer
records of ``u_builder.current``. The count is the number of unmasked hits of a lane (33 groups
at ``KEYS`` = 29), summed by a tree of six levels of pairwise additions. Synthesis builds sums
that feed each other as one compressor tree with a single carry network, and the check's own
reading of the RTL merges part of the tree into a multi-operand sum of another shape. The two
circuits then share almost no inner node, so the solver has nothing to match on the way, and
the low bits, which are long XOR functions of all 33 hits, stay undecided within the check's
conflict limit of 3,000 a node. The top count bit and every other register were proved.

The case was reproduced on the count of one lane alone: the count tree synthesized by the
project's settings, read as the check reads RTL, and a miter of the six count bits solved with
the check's commands (``&fraig -x -C 3000; &sat -a -z -C 3000``).

==============================  ==========  ======  ========================
count written as                cells       area    bits proved of 6
==============================  ==========  ======  ========================
sum operators (release 1.2)     157         1,571   1 (bits 0 to 4 undecided)
sums written bit by bit         198         1,862   6 (also at 100 conflicts)
==============================  ==========  ======  ========================

The fix writes each pairwise sum of the count tree as a ripple of full adders on bits. Logic
written out as gates is optimised as other logic and is not gathered into a sum tree, so the
netlist keeps the partial count of every pair and quad, which the check matches one level at a
time. The sum function was proved equal to a 6-bit addition for every pair of operands, so the
count and the ports behave as before.

Results on the RTL of the change, from ``make place`` and ``make final`` on a clean build:

==============================  ============================  ============================
figure                          ``c12``                       this change
==============================  ============================  ============================
rtl check, next states          5,409 of 5,439 proved         5,439 of 5,439 proved
rtl check, random cycles        30 points                     none needed
rtl check, time                 1,272 s                       117 s (final), 110 s (placed)
equiv check                     5,440 of 5,440                5,440 of 5,440
synthesized cells               39,425                        39,367
logic cells (size check)        37,116                        37,064
setup, func, slow               +0.745 ns                     +1.065 ns
worst setup or recovery, shift  +0.575 ns                     +1.049 ns
hold, fast                      +0.100 ns                     +0.072 ns
==============================  ============================  ============================

The timing rows come from a partial sign-off of the routed layout (``slack_gatesim``, which
also ran the bench on the synthesized and the final netlist, 24 of 24 items). The new
synthesis placed and routed the whole block anew, so the timing moved for reasons beyond the
builder, and the worst setup path is no longer the builder's.

The placed netlist was checked by a copy of the configuration's paths that names the placed
DEF as the final layout (``rtl_try``), and the routed netlist by the configuration as it stands
(``rtl_final``, with the equiv, size and structure checks). The ECO built on that routed
database (``make eco``) was checked as well (``rtl_eco``, with the equiv check): 5,439 of
5,439 next states proved in 133 s, against 5,409 in ``c12-eco``. The project's equivalence run
(``make equiv``), the comparison with release 1.1.1 (``make compare-sim``, 4 of 4 runs) and the
bench, coverage and mutant checks (``make function``) passed on the change.

Not run on this RTL: the whole sign-off of the frozen level (DRC, LVS, antennas, electrical,
power, the crossing and scan checks and the goals among them), the rest of the ECO's
sign-off, and the hand-off views. The check was timed once on each netlist.
