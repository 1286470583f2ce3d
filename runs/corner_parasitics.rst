Parasitics for every corner
===========================

Release 1.0 handed off one SPEF per level, extracted once by the place-and-route tool with the
kit's nominal rules, and wrote all three Liberty models from it. Sign-off extracts once with the
same rules and scales the capacitance to its corners, by 1.12 at slow (max RC) and 0.88 at
fast (min RC), as its report notes::

    note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88

A chip that timed the block flat at slow with the hand-off SPEF therefore saw 12% less
capacitance than the block's own sign-off on the same paths.

Extractor
---------

Writing the one extraction as three files with the capacitance unit scaled was not enough. The
place-and-route tool's extraction is not the one that sign-off makes. On the release 1.0
layout (commit ``2de3152``), against sign-off's typical SPEF of run ``closure``:

======================  ===============  ==============
figure                  hand-off 1.0     sign-off
======================  ===============  ==============
program                 place and route  OpenROAD
signal nets             47,841           47,840
resistors               205,800          268,055
coupling capacitors     1,518,286        934,850
total capacitance, typ  519.2 pF         505.2 pF
======================  ===============  ==============

Per net the hand-off read 7% more on the median, 0% to 32% from the 5th to the 95th percentile.
The extra net is the input that nothing reads, ``ahb_htrans[0]``. The place-and-route tool
also reads the metal fill, which sign-off's extraction leaves out (record "Fill and density").

The hand-off parasitics are now extracted by OpenROAD from the layout's DEF, with the kit's
rules (the updated rules for the ECO) and the technology LEF's cut resistances, and written as
``iguana_acf_slow.spef``, ``iguana_acf_typ.spef`` and ``iguana_acf_fast.spef`` with the
capacitance unit of each corner (1.12, 1 and 0.88 PF). On the frozen layout of run ``b1`` they
equal sign-off's ``parasitics/slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef`` and
``fast_1p32V_m40C.spef`` of a partial run on the same layout line for line, apart from the date
line. Each corner's Liberty model is written in a session of its own from that corner's SPEF.

The hand-off check reads the three pairs, prints each capacitance unit and fails on a missing
corner. Its negative, a copy of the folder without the slow SPEF::

    FAIL: missing view iguana_acf_slow.spef
    FAIL: timing not run, without parasitics or constraints

OpenROAD's extraction has no net for an input that nothing reads, so the check lists such a
driver by name and fails on any other unannotated driver::

    read iguana_acf_slow.spef: every driver annotated, but the unread input ahb_htrans[0]

Insertion delays
----------------

The integration notes give the mean clock arrival at the port registers, from which the port
budgets count. With each corner timed on its own SPEF the slow figures grew and the fast ones
shrank. On the release 1.0 layouts (``closure``, one nominal SPEF, against the same layouts
with the place-and-route tool's extraction scaled per corner):

===========  ======  ====================  ==================
clock        corner  frozen, 1.0 / scaled  ECO, 1.0 / scaled
===========  ======  ====================  ==================
core_clk     slow    1.915 / 2.000 ns      2.008 / 2.104 ns
core_clk     fast    0.820 / 0.785 ns      0.859 / 0.821 ns
===========  ======  ====================  ==================

The figures of release 1.1, from sign-off's extraction on the layouts of run ``c11``, stand in
the integration notes.
