East-edge output registers
==========================

The floorplan of release 1.2.1 placed the readout's output registers and the candidate output
registers in the east strip, between the SRAM stack (x 1,112.64 to 1,897 um) and the east edge.
``make east-outputs`` counts, on any DEF, the east-edge output ports whose port buffer (the
cell that drives the port) or source register stands west of the stack's west edge. It gives 59
buffers and 66 registers of 99 on the final layout of ``c12``, as that release's review found,
and 23 and 23 on ``c121``. The 23 of ``c121`` are all live ``cand_*`` bits, whose registers
stand beside the best two at x 905 to 1,019 um. The 66 ``ro_*`` registers and the ten
``cand_*`` registers whose inputs are constant already stand in the strip.

Trial
-----

A placement region over the strip (x 1,901.12 to 1,937.28 um, the whole core height) held
the 99 registers, made at macro placement and so in force from the first global placement
on (commit ``0f30f4a``). ``make final`` and ``make eco`` ran in full, and sign-off's slack
check alone on both levels (``east strip trial`` in the run table). All 99 registers and
their port buffers ended east of the stack.

The wire across the stack moved from the output paths into the best-two paths, where it is
driven by a small cell. The worst of them at slow, from sign-off's parasitics:

.. code-block:: text

   1    0.055    0.640    7.332 ^ _54204_/Y (sg13g2_a21oi_1)
   1    0.204    1.191    8.523 ^ rebuffer8218/X (sg13g2_buf_1)
                 0.066    8.589 ^ u_trigger.cand_second[7]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                          0.885   slack (MET)

The ``ro_*`` registers needed no move. With the strip full of the 99 registers, they went to
its west side, and the skid buffer's load-enable multiplexer, which the region did not hold,
went to the middle pair's channel (``_39842_`` at x 1,422 um, against x 1,932 um beside its
register in ``c121``). The ``ro_ready`` paths into them lost 1.07 ns:

.. code-block:: text

   4    0.188    0.431    7.483 v _39895_/Y (sg13g2_inv_2)
   1    0.004    0.258    7.741 ^ _39842_/Y (sg13g2_a22oi_1)
   1    0.115    0.916    8.658 v remap12104/Y (sg13g2_nand2_1)
                 0.036    8.693 v u_readout.u_skid.ro_data[20]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)
                          0.654   slack (MET)

Slack in the functional mode, worst of each group, in ns:

===================================  ========  ==========  ============  ==============
figure                               ``c121``  trial       ``c121-eco``  trial, ECO
===================================  ========  ==========  ============  ==============
port buffers west of the stack       23        0           23            0
``cand_*`` outputs, setup slow       +2.801    +3.239      +2.923        +3.250
``cand_*`` outputs, setup fast       +3.938    +4.078      +3.959        +4.083
``cand_*`` outputs, hold fast        +0.206    +0.222      +0.243        +0.213
``ro_*`` outputs, setup slow         +2.702    +2.258      +2.660        +2.259
``ro_*`` outputs, setup fast         +3.435    +3.279      +3.411        +3.278
``ro_*`` outputs, hold fast          +0.190    +0.255      +0.250        +0.251
into ``cand_*`` registers, setup     +2.253    +0.885      +2.340        +1.281
into ``cand_*`` registers, hold      +0.245    +0.283      +0.218        +0.331
into ``ro_*`` registers, setup       +1.719    +0.654      +1.467        +0.516
into ``ro_*`` registers, hold        +0.201    +0.376      +0.186        +0.370
whole design, setup slow             +1.362    +0.609      +1.073        +0.516
whole design, hold fast              +0.105    +0.088      +0.120        +0.107
===================================  ========  ==========  ============  ==============

Setup into the registers is at slow and hold at fast. The outputs gained 0.44 ns where they
had 2.8 ns to spare, and the paths into the registers lost 1.37 ns (``cand_*``) and 1.07 ns
(``ro_*``). The global route's final table read 1,261 tracks over the capacity against 565,
with the tightest area at the strip's west side (x 1,872 to 1,901 um). The region was taken
out again, and the floorplan now places the candidate output registers beside the best two
(specification, section Floorplan).

The trial's worst path overall, into the register file's ``read_data[2]`` from the slave's
address (+0.609 ns against +1.634 ns on the same path in ``c121``), runs from the north-west
to the accept queue's status at x 900 um and back. It was sized differently by the repair and
does not pass near the strip, so the other placement, not the region itself, is the likely
cause. That was not checked with a second seed.

Not run: the full sign-off of the trial (DRC, LVS, power, electrical and the project's own
checks), a region that also held the skid buffer's multiplexer, and a region for the
``cand_*`` registers alone. The trial layout had two hold buffers on SRAM inputs against six
in ``c121``.

Skid buffer in the strip
------------------------

Release 1.3's trial layout (run ``b13``, commit ``ab5cb6b``) put 65 port buffers and 71
source registers of the 99 west of the stack: the 33 live ``cand_*`` bits as planned, and
now most of the ``ro_*`` registers too, at x 990 to 1,075 um. The placer had kept them in the
strip in ``c121`` with an almost equal netlist, so their side of the stack is not held by
anything. A second trial (``skid strip trial``, the working tree of ``21406a7`` with a
placement region in the strip for the skid buffer's 200 registers) held them east. The same
slack groups, from sign-off's slack check of each layout:

===================================  ========  ==========  =========  ============
figure                               ``b13``   skid strip  ``b13``,   skid strip,
                                               trial       ECO        ECO
===================================  ========  ==========  =========  ============
port buffers west of the stack       65        33          65         33
``ro_*`` outputs, setup slow         +2.211    +1.998      +2.089     +2.141
``ro_*`` outputs, hold fast          +0.182    +0.283      +0.176     +0.293
into ``ro_*`` registers, setup       +1.706    +0.801      +1.492     +0.500
into the skid buffer, setup          +1.706    +0.511      +1.098     +0.500
``cand_*`` outputs, setup slow       +3.210    +2.883      +3.092     +2.979
whole design, setup slow             +1.317    +0.511      +1.098     +0.500
whole design, hold fast              +0.109    +0.120      +0.098     +0.038
===================================  ========  ==========  =========  ============

Held in the strip, the ``ro_*`` registers gained nothing at their outputs and the paths from
the capture registers in the pin channels into the skid buffer lost 1.2 ns, because the
readout's multiplexers then drive the width of the stack with drive-1 cells:

.. code-block:: text

   1   81.1484   1.2324   1.0202   5.9726 ^ _39980_/Y (sg13g2_o21ai_1)
   1   88.5634   0.8541   0.9611   8.1626 v _39985_/Y (sg13g2_nand2_1)
   1   58.6012   0.9172   0.8018   8.9644 ^ _40773_/Y (sg13g2_o21ai_1)
                           0.0098   8.9742 ^ u_readout.u_skid.entry[1][11]$_DFFE_PP0P_/D
                                    0.5111   slack (MET)

The ECO's hold also fell to +0.038 ns, under the release's goal. The region was not kept,
and the specification (section Floorplan) now leaves the readout's output registers and skid
buffer to the placer. The count on the release's own layout is given in its run record.

On the release layout
---------------------

``make east-outputs`` on the final DEF of each level of release 1.3 (runs ``c13`` and
``c13-eco``, the layouts of commit ``74d91ea``):

=============================  ==============  ===============
layout                         port buffers    source registers
                               west            west
=============================  ==============  ===============
``c13``                        65 of 99        71 of 99
``c13-eco``                    65 of 99        71 of 99
=============================  ==============  ===============

These are the same counts as ``b13``'s, whose layout the release repeats with the spares as
reviewed. The ``ro_*`` outputs keep +2.211 ns of setup at slow in ``c13`` (sign-off's worst
output path, ``u_readout.u_skid.ro_data[10]`` to ``ro_data[10]``), and +2.089 ns in
``c13-eco``. The plan of the specification's floorplan stands as changed above, with the reason
that the two trials' timing reports gave.
