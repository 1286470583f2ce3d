Power of release 1.1.1 and the fixes of release 1.2
===================================================

Release 1.1.1 takes 48.47 mW on the workload (``+test=workload +seed=1``) at the typical
corner in sign-off run ``c111`` and 49.68 mW after the ECO in ``c111-eco``. Release 1.2 must
take at most 43.6 and 44.7 mW, with the ports, the outline, the pins and the SRAM placements
unchanged. This record gives where the power goes and the fixes chosen from it.

The tables come from ``scripts/power_breakdown.py`` (``make power-breakdown``), which sums
sign-off's per-instance power table by kind of cell and by unit, and reads the workload's
activity of every register. The register power is split into clock pins and data by the
energy of one clock transition of each register cell, taken from the registers of that cell
whose Q never moves (for sg13g2_sdfrbpq_1, 24 fJ a transition, or 5.9 uW at 120.24 MHz).
Combinational cells and clock-tree buffers carry no unit in their names, so each is given the
unit that most of its loads belong to. The figures are the sign-off command's, and the split
is an estimate on top of them.

Where the power goes
--------------------

========================  ===========  ===========
part (mW)                 ``c111``     ``c111-eco``
========================  ===========  ===========
SRAMs                     21.109       21.111
register clock pins       13.402       13.410
register data             2.431        2.489
clock-tree buffers        7.069        7.312
clock gates               0.171        0.171
combinational logic       4.222        5.126
fill, tie and antenna     0.064        0.060
total                     48.467       49.679
========================  ===========  ===========

By unit, in ``c111``:

=======================  ======  =========  ========  =====  =====  =====  ======
unit (mW)                  SRAM  reg clock  reg data   tree  gates  logic   total
=======================  ======  =========  ========  =====  =====  =====  ======
u_readout                21.109      2.340     0.187  1.321  0.008  0.479  25.443
u_trigger.u_history       0.000      2.879     1.395  1.627  0.041  1.382   7.325
u_trigger.u_vote          0.000      3.114     0.018  1.450  0.013  0.553   5.148
u_input                   0.000      1.672     0.614  0.607  0.000  0.376   3.268
u_trigger.u_ghost         0.000      1.321     0.036  0.525  0.006  0.257   2.144
u_builder                 0.000      0.848     0.097  0.467  0.027  0.485   1.923
u_trigger.u_pattern       0.000      0.809     0.008  0.314  0.012  0.061   1.203
ports                     0.000      0.000     0.000  0.171  0.000  0.541   0.712
u_registers               0.000      0.020     0.039  0.275  0.051  0.014   0.399
u_trigger                 0.000      0.106     0.034  0.162  0.000  0.030   0.332
u_slave                   0.000      0.143     0.000  0.082  0.000  0.025   0.250
u_trigger.u_best_two      0.000      0.134     0.004  0.062  0.006  0.020   0.225
others                    0.000      0.019     0.000  0.013  0.006  0.000   0.102
=======================  ======  =========  ========  =====  =====  =====  ======

Register groups of more than 100 registers, in ``c111``. "Clocked" is the share of
``core_clk`` cycles with a clock edge at the register, "Q changes" the share of cycles in
which its output moves, and "clock gate" the gates that the clock passes on its way.

==================================================  ====  ========  =========  ========  =====
register group                                       reg  clocked   Q changes  gate       mW
==================================================  ====  ========  =========  ========  =====
u_trigger.u_history...g_channel.fine                 594  32.8 %    15.8 %     3 gates   2.526
u_trigger.u_history...g_channel.age                  396  55.1 %    1.1 %      3 gates   1.168
u_readout.capture_word                               384  13.6 %    1.8 %      1 gate    0.400
u_trigger.u_vote.layer_bin                           348  33.1 %    2.4 %      1 gate    0.667
u_input.data_pin                                     264  100.0 %   37.9 %     none      2.135
u_trigger.u_ghost.slot_bin                           232  33.1 %    5.1 %      1 gate    0.476
u_trigger.u_ghost.slot_quality                       232  33.1 %    0.8 %      1 gate    0.409
u_trigger.u_vote.votes                               232  99.2 %    3.9 %      1 gate    1.227
u_trigger.u_history...g_channel.valid                198  55.1 %    0.8 %      3 gates   0.580
u_registers.g_layer.mask_register                    192  0.0 %     0.0 %      6 gates   0.018
u_trigger.u_pattern.accelerator_hit                  174  33.1 %    1.0 %      1 gate    0.308
u_trigger.u_pattern.collision_hit                    174  33.1 %    1.7 %      1 gate    0.304
u_trigger.u_vote.layer_hit                           174  33.1 %    1.7 %      1 gate    0.305
u_trigger.u_vote.used                                174  99.2 %    5.2 %      1 gate    0.933
u_builder.g_pair.stage                               156  55.1 %    5.5 %      3 gates   0.536
u_builder.previous                                   156  33.1 %    4.7 %      1 gate    0.331
u_readout.u_skid.entry                               130  100.0 %   3.5 %      none      0.606
u_trigger.u_ghost.slot_accelerator                   116  33.1 %    0.0 %      1 gate    0.207
u_trigger.u_ghost.slot_valid                         116  33.1 %    0.9 %      1 gate    0.206
==================================================  ====  ========  =========  ========  =====

The SRAMs
---------

Each SRAM is written once a crossing, in 33.06% of the cycles (39.75 million writes a
second), and its typical Liberty gives 80.0 pJ for a write (``A_MEN & A_WEN & !A_REN``), so
the writes of the six take 19.1 mW. The table gives the six SRAMs 21.1 mW. The sign-off
command weighs each state of the clock pin's power by the product of the pins' duty cycles
(``A_MEN`` 47.4%, ``A_WEN`` 33.1%, ``A_REN`` 66.9%), as if they were independent, which gives
28.7 pJ a cycle and 3.45 mW for each SRAM's clock pin; the rest is the address and data pins.
Counted state by state, the reads (``A_MEN`` without ``A_WEN``, 14.3% of the cycles, 68.9 pJ
each) would add about 7 mW for the six to the 19.1 mW of writes. The write share of about
19 mW is confirmed, and the SRAMs stay as they are: their enable is already the write and read
issue, and their clock pins take nothing while the SRAM is disabled.

Decisions
---------

Of the other 27 mW, the register clock pins (13.4 mW) and the clock tree (7.1 mW) are 76%. The
register clock pins take 5.9 uW per register at full rate, so the fixes cut clock edges
at registers that seldom load, and the tree below each new gate stops with them.

- Time vote step registers (``used``, ``votes``, 406 registers, 2.16 mW): clocked in 99% of the
  cycles, changed in 5%. A gate per key, opened only while the key has a hit, a vote or a used
  layer. With none of these the step adds nothing and clears nothing, so the shut gate holds
  the value that the register would have loaded.
- Time vote window registers (``layer_bin``, ``layer_hit``, 522 registers, 0.97 mW): a gate per
  key, opened when the new or the held window has a hit. A window without hits gives every bin
  3, so the gate also opens while the bins are not all 3 (once after reset).
- History age and valid (594 registers, 1.75 mW): clocked in 55% of the cycles, changed in 1%.
  Each layer's 33 wire groups are cut into three slices with a gate each, opened only when a
  channel of the slice holds a record or starts one. A channel without a record has age 0.
- History fine time (594 registers, 2.53 mW, 1.4 mW of it data): loaded on every beat of its
  layer while the channel is not held, so it followed the random fine bits of empty channels.
  It is now loaded only when a record starts, under a gate per slice that opens only then. The
  fine time is read only while the record is valid, so the change does not reach the vote.
- Skid buffer entries (130 registers, 0.61 mW): clocked in every cycle. A gate for each entry,
  opened on a write to it.

Not changed, with the reason:

- Input pin registers (264 registers, 2.14 mW): they sample the hit bus in every cycle, as the
  port rule requires.
- Per-crossing stages of the pattern unit and the ghost filter (about 1,050 registers at 33%):
  they change in under 5% of the cycles, but each needs a gate per key, and the five fixes
  above are estimated at about 6 mW, which meets the target with margin. They stay as the next
  step if a later release needs more.
- Accept queue and lost mask (about 250 registers under the readout engine's gate, 71%): their
  own gates would stand behind the engine gate, a second gate level that the clock tree has not
  had. Left for the same reason.
- Clock tree: 1,177 buffers, 72 of them sg13g2_buf_16 (1.0 mW) and 381 sg13g2_buf_8 (2.8 mW).
  The tree below the new gates shrinks with them, so the tree's settings are kept and its
  share is judged again after the RTL change.

Attempt 1: the five fixes
-------------------------

The five fixes were built from synthesis to the ECO in the working tree (not committed). The
power check alone (run ``p12a``) gave 40.58 mW for the frozen design, 16% below ``c111``:

===========================  ========  ========
part (mW)                    ``c111``  ``p12a``
===========================  ========  ========
SRAMs                        21.109    21.115
register clock pins          13.402    8.973
register data                2.431     1.084
clock-tree buffers           7.069     5.289
clock gates                  0.171     0.399
combinational logic          4.222     3.659
fill, tie and antenna        0.064     0.064
total                        48.467    40.584
===========================  ========  ========

A sign-off run of the same layout without the decks, the routing check and the bench checks
(``p12b``) passed every check it ran, with setup +0.884 ns and hold +0.079 ns. The ECO and
the fill-effect bound then failed: ``make eco-fill-effect`` (run ``p12-eco-fill``) read setup
+0.091 ns at slow without fill and -0.488 ns with the fill joined to VSS, on the skid buffer
entries::

    u_readout.u_skid.g_entry[0].held[9]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    9.84   10.33   -0.49 (VIOLATED)

The same endpoint had 1.009 ns in the frozen layout and 1.497 ns in ``c111-eco``. Without its
load-enable multiplexer, synthesis ended the path from the capture registers in an
sg13g2_a22oi_1 and an sg13g2_nand3_1 with a buffer driving 0.17 pF to the entry, and the ECO
replaced the banned sg13g2_a22oi_1 with a slower cell on a path that had lost its margin. The
skid buffer fix saved 0.45 mW by its estimate, the least of the five, so it was withdrawn and
the entries keep their load enable and the free clock of 1.1.1.

The review of the change (design review, DR-21 to DR-28) found that the age gate of layers 2
to 5 also opened on the layer's own beat while the slice only held records, where nothing can
change. Its enable now opens at beat 0 for held records and at the layer's beat for starts.

Attempt 2: four fixes and the tighter age gate
----------------------------------------------

With the skid buffer as in 1.1.1 and the age gate of finding DR-25, the trial runs of the new
layout (same thread counts as the closure run) gave:

=============================  ==================  ====================
figure                         frozen (``p12c``)   ECO (``p12d-eco``)
=============================  ==================  ====================
power on the workload          41.194 mW           42.061 mW
setup, worst of both modes     +0.575 ns           +0.923 ns
hold, worst of both modes      +0.100 ns           +0.024 ns
setup at slow, fill to VSS     +0.338 ns           +0.265 ns
=============================  ==================  ====================

The first ECO of this layout (``p12c-eco``) failed sign-off's port-buffer rule at ``ro_ready``:
the frozen layout's only load on that port is a hold buffer, which the ECO replaced with a
plain buffer, and the ECO's setup repair, which ran because the replaced cells left -0.284 ns
at slow, then took out 1,107 buffers on the paths that it rebuilt, that one among them. The ECO
script now keeps the buffer behind each input port (eco/eco.tcl), and ``p12d-eco`` passed the
electrical and timing checks with it. With the fill joined to VSS its worst setup path at slow
kept +0.265 ns (+0.766 ns without the fill).

The closure build of release 1.2 repeated these layouts at the same thread counts: ``c12``
gave the figures of ``p12c`` exactly, and the release record gives both levels' final figures.
Two attempts reached the target, so no third was made. Not tried: gates for the per-crossing
stages of the pattern unit and the ghost filter, for the accept queue, and smaller clock-tree
buffers; they remain the next steps if a later release needs more.

