Gated clock branches
====================

After release 1.2's ECO the worst hold path at fast was +0.024 ns (``c12-eco``), from
``u_trigger.token[4]`` to ``u_trigger.u_vote.g_key[15].held_votes[2]``. The capture clock
reached the register at 1.217 ns against 0.897 ns at the launching register.

``make clock-branches`` gives the mean clock arrival of the registers behind each of the 133
clock gates against the mean arrival of every ``core_clk`` register, at the fast corner on
sign-off's parasitics, with no derate. In ``c12`` nine gates stood apart from the rest:

==========================================  ================  ================  ================
gate (registers)                            ``c12``           ``c12-eco``       ``t121b-eco``
==========================================  ================  ================  ================
``u_trigger.u_output_gate`` (32)            +0.215            +0.246            +0.048
step gates of keys 14 to 17 (14 each)       +0.166 to +0.176  +0.176 to +0.189  +0.012 to +0.020
builder pair gates (52 each)                +0.162 to +0.175  +0.172 to +0.185  -0.026 to -0.004
``u_trigger.u_best_two.u_group_gate`` (73)  +0.166            +0.175            -0.030
latest of the other 124 gates               +0.031            +0.029            +0.036
==========================================  ================  ================  ================

Cause
-----

The gates of the vote and the history stand within 31 um of the centre of their registers,
and one level of buffers lies below the step gate of key 15, as below the other keys, so
neither the gates' places nor the trees below them explain the delay. The tree above them
does. The branch that feeds these gates starts at ``clkbuf_4_3__f_core_clk``, which stood in the
pin channel between SRAMs 2 and 3, and its wire to ``clkbuf_leaf_5_core_clk`` left the channel
through the congested west mouth, 510 um long. It took 0.245 ns at fast after routing against
0.130 ns in the placement estimate. At the clock-tree step the estimates had the branch on the
mean (+0.004 ns at fast for key 15 in ``4_cts.odb``), so the tree builder had nothing to
correct. In the frozen layout three ``sg13g2_dlygate4sd3_1`` hold cells covered the path. The
kit update bans them, and the ECO's ``sg13g2_buf_2`` in their place left +0.024 ns.

The same trial showed the mechanism from the other side. Holding the SRAM tie cells in the
channels (see "SRAM channel mouths") let the SRAM diodes push a tree buffer instead, and the
``l1a`` register's branch then came 0.246 ns late after routing through one stage of 0.221 ns.

Fix
---

The tree step's estimates had the branches on time, and they came late after routing, through
a wire out of a crowded mouth and, in trial ``v121b``, through a tree buffer that the diodes had
moved. Since release 1.2.1 every cell that drives a
clock net keeps its place while the SRAM diodes are legalized, and the SRAM tie cells no longer
crowd the mouths (overflow 4,588 to 599 tracks in ``t121b``). The clock-tree script is
unchanged. The gates above now lie within +0.048 ns of the mean after the ECO (``t121b-eco``),
and hold at fast is +0.098 ns frozen and +0.126 ns after the ECO.

Attempt not kept
----------------

A first fix in the clock-tree script fed every tree cell outside the SRAMs whose driver stood
inside them from a tree net outside them, with delay buffers back to its estimated arrival,
and moved or delayed any gated branch more than 0.05 ns off the mean. Built on the placement of
``c12`` with release 1.2's RTL and measured by sign-off's slack check, it met hold (+0.067 ns
frozen, +0.088 ns after the ECO, hold buffers 1.16% and 1.62% of the cell area), but setup
after the ECO fell to +0.669 ns (func) and +0.553 ns (shift) against +0.923 and +1.053 in
``c12-eco``, on data paths whose clocks had not moved. It added 283 lines to the clock-tree
script and still left the late branches +0.10 ns behind at slow. It was not kept, because
the cause lay after the tree.

The figures of release 1.2.1 are in the release record.
