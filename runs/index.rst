Runs
====

One row for each run that decided something. Timing is setup at slow_1p08V_125C and hold at
the worse of slow and fast, in ns, in the functional mode unless the row says otherwise.
Placement timing uses estimated wires and ideal clocks; later stages use the flow's
extraction, and sign-off rows its own extraction.

======================  =======  ============  ========  ======  ========  ========  =====  ===========  ==============================
run                     commit   stage         WNS       TNS     hold      overflow  DRC    cell area    record
======================  =======  ============  ========  ======  ========  ========  =====  ===========  ==============================
trial synthesis         c984e4d  synthesis     n/a       n/a     n/a       n/a       n/a    n/a          `trial_synthesis.rst`
first placement (K=32)  c72b84a  placement     +0.235    0       -0.458    n/a       n/a    835,161 um2  `first_placement.rst`
placement (K=29)        935da77  placement     +0.230    0       -0.500    n/a       n/a    613,317 um2  this table
placement, shift mode   935da77  placement     +0.960    0       -0.493    n/a       n/a    613,317 um2  this table
mutant reading          bb78293  sign-off      n/a       n/a     n/a       n/a       n/a    n/a          `mutant_reading.rst`
route (K=29)            935da77  GDS           +0.605    0       +0.015    0         0      645,714 um2  `clock_tree_and_route.rst`
full sign-off 1         1f2dd16  sign-off      +0.571    0       +0.040    n/a       1      657,139 um2  `signoff_full1.rst`
capture and scan ports  6228493  GDS           +1.306    0       +0.078    n/a       n/a    n/a          `capture_and_scan_ports.rst`
full sign-off 2         b0f472a  sign-off      +0.613    0       +0.071    n/a       1      656,194 um2  `signoff_full2.rst`
full sign-off 3         1344dbf  sign-off      +0.546    0       +0.089    n/a       0      665,888 um2  `signoff_full3.rst`
full sign-off 4         436cf27  sign-off      n/a       n/a     n/a       n/a       n/a    n/a          `capture_drive.rst`
electrical (elec6)      8da3b8f  sign-off      n/a       n/a     n/a       137       n/a    n/a          `capture_drive.rst`
full sign-off 5         8da3b8f  sign-off      +1.021    0       +0.067    137       0      664,700 um2  `signoff_full5.rst`
electrical (elec7)      8da3b8f  sign-off      n/a       n/a     n/a       n/a       n/a    655,432 um2  `drive_one_buffers.rst`
placement (frozen)      8da3b8f  placement     +0.529    0       -0.481    n/a       n/a    614,262 um2  this table
placement, shift mode   8da3b8f  placement     +1.093    0       -0.481    n/a       n/a    614,262 um2  this table
ECO sign-off (eco1)     877a6ae  ECO sign-off  +0.875    0       +0.074    n/a       0      705,876 um2  `eco_signoff.rst`
route repair (full5)    35dfead  sign-off      +1.232    0       +0.067    n/a       0      n/a          `route_repair.rst`
synthesis (review 2)    6d0f099  synthesis     n/a       n/a     n/a       n/a       n/a    560,445 um2  `second_review.rst`
placement (review 2)    16a823a  placement     +0.367    0       -0.525    n/a       n/a    685,640 um2  `second_review.rst`
partial sign-off t2     16a823a  sign-off      +1.033    0       +0.078    2,780     0      732,260 um2  `second_review.rst`
full sign-off 6         0414e8f  sign-off      +1.033    0       +0.078    2,780     0      732,260 um2  `second_review.rst`
ECO sign-off (eco2)     0414e8f  ECO sign-off  +0.945    0       +0.138    n/a       0      787,965 um2  `eco_signoff.rst`
strict antenna deck     0414e8f  GDS           n/a       n/a     n/a       n/a       0      n/a          `second_review.rst`
full sign-off b0        e7d7bdb  sign-off      +1.033    0       +0.078    2,780     0      732,256 um2  `closure.rst`
ECO sign-off b0-eco     e7d7bdb  ECO sign-off  +0.945    0       +0.138    n/a       0      787,965 um2  `closure.rst`
channel trial 1         e7d7bdb  global route  +1.43     0       n/a       2,029     n/a    n/a          `closure.rst`
channel trial 2         e7d7bdb  GDS           +1.193    0       +0.053    74        n/a    n/a          `closure.rst`
antenna deck by step    27505c5  GDS           n/a       n/a     n/a       n/a       0      n/a          `closure.rst`
closure                 2de3152  sign-off      +1.033    0       +0.078    2,780     0      732,256 um2  `closure.rst`
closure-eco             2de3152  ECO sign-off  +0.945    0       +0.138    n/a       0      787,965 um2  `closure.rst`
release                 2de3152  release       +1.033    0       +0.078    n/a       0      732,256 um2  `release.rst`
release-eco             2de3152  release       +0.945    0       +0.138    n/a       0      787,965 um2  `release.rst`
density xr10            2de3152  DRC           n/a       n/a     n/a       n/a       13     n/a          `fill_density.rst`
decks b1                58a2a63  DRC, LVS      n/a       n/a     n/a       3,874     1      n/a          `extra_rules.rst`
decks b1-eco            58a2a63  DRC, LVS      n/a       n/a     n/a       n/a       1      n/a          `extra_rules.rst`
partial b1              58a2a63  sign-off      +1.313    0       +0.092    3,874     n/a    744,982 um2  `fill_density.rst`
partial b1-eco          58a2a63  ECO sign-off  +0.677    0       +0.063    n/a       n/a    788,662 um2  `fill_density.rst`
c11                     495bb7d  sign-off      +1.313    0       +0.092    3,874     1      744,982 um2  `release_1_1.rst`
c11-eco                 495bb7d  ECO sign-off  +0.677    0       +0.063    n/a       1      788,662 um2  `release_1_1.rst`
release11               f857a8b  release       +1.313    0       +0.092    n/a       1      744,982 um2  `release_1_1.rst`
release11-eco           f857a8b  release       +0.677    0       +0.063    n/a       1      788,662 um2  `release_1_1.rst`
c111                    132eea0  sign-off      +1.313    0       +0.092    3,874     0      744,982 um2  `release_1_1_1.rst`
c111-eco                132eea0  ECO sign-off  +0.677    0       +0.063    n/a       0      788,662 um2  `release_1_1_1.rst`
release111              132eea0  release       +1.313    0       +0.092    n/a       0      744,982 um2  `release_1_1_1.rst`
release111-eco          132eea0  release       +0.677    0       +0.063    n/a       0      788,662 um2  `release_1_1_1.rst`
power trial p12a        5b24277  power         n/a       n/a     n/a       n/a       n/a    n/a          `power_1_2.rst`
partial p12b            5b24277  sign-off      +0.884    0       +0.079    2,388     n/a    743,924 um2  `power_1_2.rst`
p12-eco-fill            5b24277  fill effect   -0.488    -1.850  n/a       n/a       n/a    n/a          `power_1_2.rst`
partial p12c            e3320f1  sign-off      +0.745    0       +0.100    4,697     n/a    n/a          `power_1_2.rst`
partial p12c-eco        e3320f1  ECO sign-off  +0.672    0       +0.027    n/a       n/a    n/a          `power_1_2.rst`
partial p12d-eco        1376d64  ECO sign-off  +0.923    0       +0.024    n/a       n/a    n/a          `power_1_2.rst`
c12                     a42d814  sign-off      +0.745    0       +0.100    4,697     0      759,247 um2  `release_1_2.rst`
c12-eco                 a42d814  ECO sign-off  +0.923    0       +0.024    n/a       0      794,747 um2  `release_1_2.rst`
release12               a42d814  release       +0.745    0       +0.100    n/a       0      759,247 um2  `release_1_2.rst`
release12-eco           a42d814  release       +0.923    0       +0.024    n/a       0      794,747 um2  `release_1_2.rst`
density12               a42d814  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_2.rst`
density12-eco           a42d814  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_2.rst`
reset tree              b295893  sign-off      +1.340    0       +0.054    n/a       n/a    n/a          `reset_tree.rst`
reset tree, ECO         b295893  ECO sign-off  +1.116    0       +0.081    n/a       n/a    n/a          `reset_tree.rst`
reset tree, hold 0.15   f36c214  sign-off      +1.493    0       +0.085    n/a       n/a    n/a          `reset_tree.rst`
reset tree, hold 0.15   f36c214  ECO sign-off  +1.029    0       +0.094    n/a       n/a    n/a          `reset_tree.rst`
clock re-feed attempt   a42d814  sign-off      +0.686    0       +0.067    n/a       n/a    n/a          `clock_branches.rst`
clock re-feed, ECO      a42d814  ECO sign-off  +0.553    0       +0.088    n/a       n/a    n/a          `clock_branches.rst`
builder count proof     a893833  sign-off      +1.065    0       +0.072    n/a       n/a    n/a          `builder_count_proof.rst`
v121a                   f885cfe  model check   n/a       n/a     n/a       n/a       n/a    n/a          `view_ramps.rst`
v121b                   edfa0fe  GDS           n/a       n/a     -0.044    n/a       n/a    n/a          `channel_mouths.rst`
v121c                   edfa0fe  GDS           n/a       n/a     +0.027    899       0      n/a          `view_ramps.rst`
t121a                   ed7320a  sign-off      +1.476    0       +0.060    n/a       n/a    n/a          `release_1_2_1.rst`
t121a-eco               ed7320a  ECO sign-off  +0.915    0       +0.075    n/a       n/a    n/a          `release_1_2_1.rst`
t121b                   bd74790  sign-off      +1.289    0       +0.098    599       n/a    n/a          `release_1_2_1.rst`
t121b-eco               bd74790  ECO sign-off  +1.136    0       +0.126    n/a       n/a    n/a          `release_1_2_1.rst`
c121                    32ac964  sign-off      +1.362    0       +0.105    565       0      745,210 um2  `release_1_2_1.rst`
c121-eco                32ac964  ECO sign-off  +1.073    0       +0.120    n/a       0      794,760 um2  `release_1_2_1.rst`
release121              32ac964  release       +1.362    0       +0.105    n/a       0      745,210 um2  `release_1_2_1.rst`
release121-eco          32ac964  release       +1.073    0       +0.120    n/a       0      794,760 um2  `release_1_2_1.rst`
east strip trial        0f30f4a  sign-off      +0.609    0       +0.088    1,261     n/a    n/a          `east_outputs.rst`
east strip trial, ECO   0f30f4a  ECO sign-off  +0.516    0       +0.107    n/a       n/a    n/a          `east_outputs.rst`
density121              32ac964  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_2_1.rst`
density121-eco          32ac964  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_2_1.rst`
m4e                     74715f2  GDS           n/a       n/a     n/a       565       0      n/a          `metal4_capacity.rst`
st1-frozen              8cf4ebc  sign-off      +1.317    0       +0.109    n/a       n/a    n/a          `spare_trial.rst`
st1                     8cf4ebc  sign-off      +1.231    0       +0.109    n/a       n/a    n/a          `spare_trial.rst`
b13                     ab5cb6b  sign-off      +1.317    0       +0.109    410       n/a    n/a          `east_outputs.rst`
b13-eco                 ab5cb6b  ECO sign-off  +1.098    0       +0.098    n/a       n/a    n/a          `east_outputs.rst`
skid strip trial        21406a7  sign-off      +0.511    0       +0.120    n/a       n/a    n/a          `east_outputs.rst`
skid strip trial, ECO   21406a7  ECO sign-off  +0.500    0       +0.038    n/a       n/a    n/a          `east_outputs.rst`
c13a                    a0766aa  sign-off      +1.317    0       +0.109    410       0      761,912 um2  `release_1_3.rst`
rebuild121              32ac964  GDS           n/a       n/a     n/a       565       n/a    n/a          `release_1_3.rst`
c13                     74d91ea  sign-off      +1.317    0       +0.109    410       0      761,912 um2  `release_1_3.rst`
c13-eco                 74d91ea  ECO sign-off  +1.098    0       +0.098    n/a       0      805,702 um2  `release_1_3.rst`
release13               74d91ea  release       +1.317    0       +0.109    n/a       0      761,912 um2  `release_1_3.rst`
release13-eco           74d91ea  release       +1.098    0       +0.098    n/a       0      805,702 um2  `release_1_3.rst`
density13               74d91ea  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_3.rst`
density13-eco           74d91ea  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_3.rst`
rebuild13               1b5d678  GDS           n/a       n/a     n/a       n/a       n/a    n/a          `release_1_3_1.rst`
c131c                   ceb1841  sign-off      +1.049    0       +0.078    510       0      775,950 um2  `release_1_3_1.rst`
c131                    5e1bd22  sign-off      +1.049    0       +0.078    510       0      775,950 um2  `release_1_3_1.rst`
c131-eco                5e1bd22  ECO sign-off  +1.031    0       +0.111    n/a       0      820,940 um2  `release_1_3_1.rst`
density131              ceb1841  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_3_1.rst`
density131-eco          5e1bd22  density       n/a       n/a     n/a       n/a       1      n/a          `release_1_3_1.rst`
======================  =======  ============  ========  ======  ========  ========  =====  ===========  ==============================

Overflow is the global router's count of tracks over capacity after its last incremental
pass, where the run's log was read (GRT-1288, or GRT-9010 for tracks over the adjusted
capacity with free tracks left); detailed routing then ended with no violation in every
routed run. "n/a" marks a figure that was not read for that run. The synthesis row of the
second review gives the logic cell area without the SRAMs. The route repair row is a partial
sign-off (electrical, slack, routing) of the ``full5`` layout after the repair stage.
Runs ``b0`` and ``b0-eco`` signed off the closure's layout before the closure commit. The channel trials moved the SRAMs apart (78 um channels, and
84 um channels with 24 um between pairs), and trial 2's timing is the flow's own at GDS. The
antenna row counts the markers of the deck by layer step on the ``b0`` GDS.

Run ``xr10`` read the release 1.0 layout with the kit's extra and density rules; its DRC
column counts the failing density rules (the extra rules found no marker). The DRC column of
``b1`` to ``release11-eco`` counts TM2.c alone, the density rule of the chip's TopMetal2; from
``c111`` on, the configurations leave the density rules to the merged chip. The
partial ``b1`` runs left out the bench, coverage, mutants, DRC and LVS, which the ``decks``
rows of the same layouts give.

The placement row's cell area is the placed design area less the six SRAMs
(1,513,931 - 900,614 um2). Hold at placement is before the clock tree and its repair.

The reset tree rows and the builder count proof ran on release 1.2's design (``a42d814``) with
that one change applied, as the commit named carries it. The clock re-feed rows ran on the
placement of ``c12`` with a clock-tree script that was not kept (runs/clock_branches.rst). The ``v121`` trials ran the flow and
the ECO in one working tree with the changes of the commit named and the RTL of release 1.2,
and ``t121a`` and ``t121b`` are partial sign-offs (slack, with power on ``t121b``) of the
commits named. Their setup figure is the worse of the two modes.

The trials ``p12a``, ``p12b`` and ``p12-eco-fill`` ran on the working tree ahead of
``5b24277``, with the RTL of attempt 1 (the gates of release 1.2 and a skid buffer gate);
``p12c``, ``p12c-eco`` and ``p12d-eco`` had exactly the RTL, flow and ECO script of the
commit they name. The partial runs left out the decks, the routing
check and the bench checks, and ``p12a`` ran the power check alone. The ``p12-eco-fill`` row is
``make eco-fill-effect`` with the fill joined to VSS. The density rows count the rules that the
kit's deck named as violated, TM2.c alone, which is the chip's TopMetal2. The rows
``st1-frozen`` and ``st1`` are sign-off's slack check alone, on a copy of release 1.3's trial
layout before and after the spare-cell patch. ``b13`` is release 1.3's trial layout with the
spares as reviewed, and the skid strip trial the same working tree with a placement region for
the skid buffer that was not kept. Both are sign-off's slack check alone.

Run ``c13a`` is the first closure run of release 1.3, on a clean checkout of ``a0766aa``: the
frozen design's sign-off passed and the hand-off check failed on the spares' open outputs, so
``make signoff`` stopped before the ECO level; a machine restart later emptied its build folder
with the logs.
``rebuild121`` is ``make final`` and ``make eco`` on a checkout of ``32ac964`` with 8 threads,
which gave ``c121``'s layouts again for the comparison of release 1.3 (the cell report read
``c121``'s 641 hold buffers and 57.9% utilization). The density rows of release 1.3 ran the
kit's deck as ``make density`` runs it, on the closure build's GDS of each level.

Run ``c131c`` is the closure run of ``ceb1841`` from a clean checkout: the frozen design's
sign-off passed and the X check failed on its own bench, which held the bus ready high through
the slave's ERROR response, so ``make signoff`` stopped before the ECO level. ``rebuild13`` is
``make final`` and ``make eco`` on a checkout of ``1b5d678`` (design commit ``74d91ea``) with 4
threads, release 1.3's layouts for the comparison of release 1.3.1 and for the crossing check
of the narrowed declaration. ``density131`` ran the kit's deck on ``c131c``'s frozen GDS,
whose layout ``c131`` reproduced byte for byte, and ``density131-eco`` on ``c131``'s ECO GDS.
