Fill and density
================

Release 1.0 filled the rows with fill cells and left the metal unfilled, so the chip's density
check saw the block as drawn. Run ``xr10`` ran sign-off's decks with the kit's extra and
density rules on the release 1.0 layout (commit ``2de3152``, ``--only drc``, 37 minutes at
three jobs). Every global density minimum below TopMetal2 failed, and so did most of the
800 x 800 um windows:

=========  ===============  =======  ===========================
rule       layer            limit    release 1.0 (run ``xr10``)
=========  ===============  =======  ===========================
AFil.g     Activ            35%      31.50%
M1.j       Metal1           35%      26.11%
M2.j       Metal2           35%      15.93%
M3.j       Metal3           35%      19.59%
M4.j       Metal4           35%      20.49%
M5.j       Metal5           35%      15.00%
TM1.c      TopMetal1        25%      6.56%
TM2.c      TopMetal2        25%      0.00%
MnFil.h    Metal1 to 5      25%      3, 9, 8, 6 and 9 windows
=========  ===============  =======  ===========================

Metal fill
----------

The block now fills Metal1 to TopMetal1 in its database, after the fill cells and before the
final extraction, so that the DEF, the GDS, the hand-off views and sign-off all see one
layout. The fill rules are written at build time from the flow platform's fill file and the
kit's rule values, and none is copied into the project. The platform's own rules (5 x 2 um
shapes, 1.2 um between fills and 1.0 um to other shapes) were tried first on the new layout
and left Metal2 at 25.4%, Metal3 at 28.5% and Metal4 at 31.4% (measured with KLayout on the
GDS), because the lower metals have few gaps that wide. The rules now add 2 x 2 um squares and
squares of the extra rules' least fill width (1 um, MnFil.a1), keep the larger of the kit's two
fill spaces (0.6 um) and the main rules' space to other metal (0.42 um, MnFil.c). TopMetal1
keeps the platform's 10 x 5 um shapes. The fill leaves out the keep-out and, on Cont to Metal4,
the chip's route to it (record "Keep-out given to the chip").

Activ
-----

The fill cells of the rows carry 24 to 28% Activ, and the rows, SRAMs and empty margin gave
31.5%. Activ fill can go only outside every cell, and the rows cover the core, so the rows'
gaps now take decap cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``, 44% and 39% Activ of
their row area) before the fill cells of one and two sites. The design holds 84,453 decaps. They
are placed after the electrical repair, like the fill cells, so the repair keeps its free
sites, and they also add supply decoupling. The frozen design then reads 36.19% Activ and the
ECO 36.29%.

Extraction of the fill
----------------------

The flow's own extraction reads the fill, sign-off's does not. ``make fill-effect`` extracts the
frozen layout's DEF with sign-off's program and rules three times (the layout of run ``b1``, with
the script of commit ``f8a1b7a``; the closure run ``c11`` gave the same lines)::

    as_drawn: wire and pin capacitance 519.35 pF, worst setup slow 1.235 ns, worst hold fast 0.061 ns
    without_fill: wire and pin capacitance 519.35 pF, worst setup slow 1.235 ns, worst hold fast 0.061 ns
    grounded_fill: wire and pin capacitance 576.30 pF, worst setup slow 0.912 ns, worst hold fast 0.059 ns

So sign-off's extraction gives the same parasitics with and without the fill. With every fill
shape joined to VSS, which bounds what floating fill can couple, the wires gain 56.96 pF (11%),
the worst setup path at slow loses 0.32 ns and hold at fast 2 ps. ``make eco-fill-effect`` on
the ECO's layout of run ``c11-eco``, with the updated kit's rules::

    as_drawn: wire and pin capacitance 593.40 pF, worst setup slow 0.509 ns, worst hold fast 0.042 ns
    without_fill: wire and pin capacitance 593.40 pF, worst setup slow 0.509 ns, worst hold fast 0.042 ns
    grounded_fill: wire and pin capacitance 655.47 pF, worst setup slow 0.077 ns, worst hold fast 0.019 ns

The timing figures of sign-off therefore leave out up to 0.32 ns of setup at slow on the frozen
design and 0.43 ns on the ECO, whose worst path still keeps +0.077 ns with the fill grounded. The
measurement times without sign-off's derates, so its slacks are below sign-off's; the
differences are what it gives. The flow's own extraction sees the fill,
so the electrical repair after routing and the ECO's repairs extract with the final fill in
place, and take it out again before cells move or nets are rerouted.

Result
------

The kit's density rules ran in sign-off on both levels of ``b1`` and of the closure run ``c11``
(``c11`` and ``c11-eco``). Every density rule of the block's own layers passed in those runs,
the global minimums and maximums of Activ, GatPoly and Metal1 to TopMetal1 and the 800 x 800 um
window rules of Metal1 to Metal5. The only failing rule was TM2.c, the global TopMetal2 minimum,
at 0%. The deck's density table of each level (``drc/density.log`` of the run)::

    frozen design (b1 and c11)      ECO (b1-eco and c11-eco)
    Activ      36.19% [35 to 55%]   36.29%
    GatPoly    24.00% [min 15%]     23.55%
    Metal1     38.75% [35 to 60%]   38.63%
    Metal2     37.41% [35 to 60%]   37.00%
    Metal3     37.31% [35 to 60%]   37.08%
    Metal4     42.30% [35 to 60%]   42.16%
    Metal5     49.38% [35 to 60%]   48.94%
    TopMetal1  34.88% [25 to 70%]   34.88%
    TopMetal2   0.00% [25 to 70%]    0.00%

An earlier measurement of ``b1`` with a KLayout script of its own, outside sign-off, read
Metal1 at 46.02%, Metal5 at 51.79% and TopMetal1 at 35.92%. Its cause was not examined. The
deck's figures above are the ones that its rules judge.

The density rules are global rules over a die, and TopMetal2 belongs to the chip, so they are
the chip's check. Release 1.1 ran them in the block's sign-off and listed TM2.c as pending;
release 1.1.1 leaves them out of both configurations (run record "Release 1.1.1"). The layout
is unchanged, so the figures above stand. A release that changes the layout measures them again
with the same rules, TopMetal2 included as the chip's layer, as a record and not as the block's
verdict. The extra rules and the main rules found no marker on the filled layouts of both
levels of ``b1``, and LVS passed on both.

Not run: the density of the merged chip, which needs the chip's fill over the block.
