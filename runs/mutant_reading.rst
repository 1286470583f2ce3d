Mutants on the RTL as read for analysis
=======================================

The first run of the mutant check stopped before any mutant, because the bench failed on
the RTL as the analysis reads it, with no mutant applied:

::

    error run: with no mutant on, run test=workload,seed=1 of iguana_acf_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL at 1131.0 ns: accept 1: word of crossing -38
    layer 0 not flagged lost (read no earlier than crossing 1)

The same bench passed on the RTL in the simulator, so the two readings of the RTL differed.
The read also warned of asynchronous load values missing for variables declared inside two
asynchronously reset blocks (the accept queue and the pattern grade). Rewriting those two
blocks with their next state computed outside the reset block removed the warnings but not
the failure.

The failure sat in the trailer's lost mask. Its row was written through a part-select with a
variable start inside the asynchronously reset block, and in the analysis reading that merge
never took place, so every word of a crossing before alignment went unflagged. The merge now
enables each of the eight rows by an explicit comparison.

==============================  ===========  ==========================
run                             bench        mutants
==============================  ===========  ==========================
before                          13 of 13     error: bench fails unmutated
after                           13 of 13     2 of 2 items, 7 survivors
==============================  ===========  ==========================

The survivors are listed in the bench's pending file with the tests that answer them.
