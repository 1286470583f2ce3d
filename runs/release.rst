Release runs
============

The release runs of both levels ran with ``make release`` on the build that ``make signoff``
had made from a clean checkout of commit ``2de3152`` (runs ``closure`` and ``closure-eco``),
one after the other at twelve jobs, in 23 minutes together. A release allows nothing open and
runs the same checks, with the kit's extra DRC rules left out at this size::

    SIGNOFF PASS iguana_acf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iguana_acf_eco: 31 passed; not applicable: rebuilt, levels, faults

Against the closure runs, each release run's lines differ in one note only, which gives the
reason for leaving the extra rules out (a release of over 10,000 cells, where the plain run
names the configuration's setting). Every figure, slack and item count is the same, and the
record check held the main figures within 2% of runs/signoff.csv. The release bars found
nothing that the plain runs did not.

Both runs carry a note of the equivalence check that stands in the plain runs too: 30 of
18,154 compare points (``u_builder.current[130]`` and 29 more bits) rest on 20,000 random
cycles rather than a proof. Not run: the kit's extra DRC and density rules, and flat timing
of the chip with the block.
