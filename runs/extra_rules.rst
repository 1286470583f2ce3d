The kit's extra DRC rules
=========================

Sign-off leaves the kit's extra rules out above 10,000 cells unless the configuration asks for
them, and release 1.0 never ran them. Release 1.1 set ``extra_rules = true`` and
``density = true`` in ``[decks]`` of both configurations, so every sign-off run read the main,
extra and density rules. Sign-off splits the extra rules into six parts, each a single KLayout process,
beside the main rules' front-end, back-end and well tables.

The first run, ``xr10``, read the release 1.0 layout (commit ``2de3152``, ``--only drc`` at
three jobs, 2,219 s). Run ``b1`` read the filled layouts of both levels (flow of commit
``58a2a63``, ``--only drc,lvs`` at five jobs each, the two levels side by side). Each part's
time in seconds and its markers:

=============  =============  ============  ==============
part           ``xr10``       ``b1``        ``b1-eco``
=============  =============  ============  ==============
extra 0        1,268, 0       1,189, 0      1,281, 0
extra 1        341, 0         308, 0        333, 0
extra 2        426, 0         670, 0        701, 0
extra 3        471, 0         659, 0        694, 0
extra 4        844, 0         490, 0        504, 0
extra 5        366, 0         499, 0        482, 0
front end      256            370           356
back end       255            413           412
wells          241            205           234
density        616            678           691
=============  =============  ============  ==============

The extra rules found no marker on any of the three layouts, so there was no marker to close.
The main rules were clean as well, and the database and GDS agreed (``gds/wires`` and
``gds/cells``). The only failing item of ``b1`` at both levels is the density rule TM2.c
(record "Fill and density"). The first part of the extra rules is the longest at about 21
minutes, so a sign-off run of one level now takes at least that long whatever its job count.
LVS passed on both levels of ``b1`` (10 of 10 items), with fill and decap cells in.

The fill shapes stand in the GDS in a cell of their own, ``iguana_acf_DEF_FILL``, as the
flow's GDS merge writes them, and sign-off's comparison of GDS and database accepted it.

Release 1.1.1 keeps ``extra_rules = true`` and takes ``density = true`` out of both
configurations, since the density rules include the chip's TopMetal2 (runs/release_1_1_1.rst).
A release run of a design over 10,000 cells leaves the extra rules out whatever the
configuration sets, and says so in a note of its DRC check ("the kit's extra rules were not
run: this is a release of over 10,000 cells", run ``release111``), so the extra rules of a
release are those of its closure runs (``c111`` and ``c111-eco``: no marker).
