Release 1.2
===========

Release 1.2 lowers the workload power of both levels by clock gates in the hit history and the
time vote, with the outline, pins, SRAM placements and port behaviour of release 1.1.1. The
cause, the decisions and the trial runs are in "Power of release 1.1.1 and the fixes of
release 1.2".

The closure run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``a42d814`` (``CPUS=0-7 NUM_CORES=8 SYNTH_THREADS=8``), which gave sign-off runs ``c12``
(frozen design) and ``c12-eco`` (ECO) and the project's own checks of both levels, and wrote
the new figures into runs/signoff.csv. ``make release`` on the same build then gave
``release12`` and ``release12-eco``.

Verdicts
--------

The closure runs::

    SIGNOFF PASS iguana_acf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS iguana_acf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs::

    SIGNOFF PASS iguana_acf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iguana_acf_eco: 31 passed; not applicable: rebuilt, levels, faults

Both levels are signed off by the sign-off command. Against its closure run, each release run
adds the ``record`` check, which held the main figures to runs/signoff.csv (17 of 17 items at
the frozen level, 17 of 17 at the ECO), and its DRC check carries the note "the kit's extra
rules were not run: this is a release of over 10,000 cells", so the extra rules of release 1.2
are those of ``c12`` and ``c12-eco``, where they found no marker. At a release the mutants are
drawn against the main bench alone, and the history's gated fine-time hold path stays a
survivor there (29 of 30, 96.7% against the 85% bar); the extra bench catches it outside a
release. ``make release`` took 81 minutes, the two levels one after the other at twelve
jobs. The closure's ``make signoff`` took 2 hours 42 minutes and ended with an error from the
ECO's model check (below), after both sign-off verdicts.

Before and after
----------------

=============================  ====================  ====================  ====================  ====================
figure                         ``c111``              ``c12``               ``c111-eco``          ``c12-eco``
=============================  ====================  ====================  ====================  ====================
power on the workload, typ     48.47 mW              41.19 mW (-15.0%)     49.68 mW              42.06 mW (-15.3%)
goal on power                  none                  43.6 mW, met          none                  44.7 mW, met
setup slack, func, slow        +1.313 ns             +0.745 ns             +0.677 ns             +0.923 ns
setup slack, shift, slow       +1.392 ns             +0.575 ns             +1.309 ns             +1.053 ns
hold slack, fast               +0.092 ns             +0.100 ns             +0.063 ns             +0.024 ns
setup at slow, fill to VSS     +0.912 ns             +0.338 ns             +0.077 ns             +0.265 ns
cell area                      744,982 um2           759,247 um2           788,662 um2           794,747 um2
hold buffers, share of area    1.57%                 2.47%                 1.72%                 1.90%
static drop, VDD and VSS       0.078%, 0.048%        0.100%, 0.048%        0.103%, 0.054%        0.129%, 0.053%
logic cells (sign-off)         35,888                37,116                35,888                37,116
DRC (main, extra), LVS         0 markers, clean      0 markers, clean      0 markers, clean      0 markers, clean
antenna deck by layer step     0 markers             0 markers             0 markers             0 markers
=============================  ====================  ====================  ====================  ====================

The fill row is the worst setup path at slow with every fill shape joined to VSS, from ``make
fill-effect`` and ``make eco-fill-effect``; without the fill the same measurement reads
+0.651 ns on the frozen design (+1.235 ns in release 1.1.1) and +0.766 ns on the ECO
(+0.509 ns). The frozen design has less setup margin than in 1.1.1: its worst path is now a
shift-mode reset path (``core_rst_n`` to ``u_trigger.cand_first[2]``, 8 ns maximum delay, 47
stages), which the gates did not touch, and whose slack fell from +1.392 ns for a cause that
was not traced. The ECO's worst setup path improved (+0.923 against +0.677 ns). The static
drop stays under a twentieth of the 3% budget. The same fill measurement prints hold at fast too, and reads
-0.046 ns on the ECO (+0.029 ns on the frozen design) on scan-input paths: its session reads the
functional constraints with ``scan_en`` free, where sign-off holds ``scan_en`` at 0 in the
functional mode and times those paths in the shift mode with the shift budgets, where they
pass. Its hold figures are not a sign-off result and no target names them.

Power by part, from sign-off's power check:

=====================  ========  ========  ============  ============
part (mW)              ``c111``  ``c12``   ``c111-eco``  ``c12-eco``
=====================  ========  ========  ============  ============
clock network          7.240     5.896     7.483         6.105
registers              15.833    10.325    15.899        10.371
combinational logic    4.286     3.863     5.186         4.474
SRAMs                  21.109    21.109    21.111        21.110
total                  48.467    41.194    49.679        42.061
=====================  ========  ========  ============  ============

By kind of cell and by unit, frozen design (``make power-breakdown``; the split of the
register power into clock pins and data is an estimate, as the run record of the decisions
explains):

===========================  ========  ========
part (mW)                    ``c111``  ``c12``
===========================  ========  ========
SRAMs                        21.109    21.109
register clock pins          13.402    9.273
register data                2.431     1.052
clock-tree buffers           7.069     5.490
clock gates                  0.171     0.406
combinational logic          4.222     3.800
fill, tie and antenna        0.064     0.063
total                        48.467    41.194
===========================  ========  ========

=======================  ========  ========
unit (mW)                ``c111``  ``c12``
=======================  ========  ========
u_readout                25.443    25.417
u_trigger.u_history      7.325     2.473
u_trigger.u_vote         5.148     2.919
u_input                  3.268     3.154
u_trigger.u_ghost        2.144     2.259
u_builder                1.923     1.766
u_trigger.u_pattern      1.203     1.237
ports                    0.712     0.772
others                   1.302     1.189
=======================  ========  ========

The history and the vote gave 7.1 mW of the 7.3 mW. The history's fine-time registers are
clocked in 4.0% of the cycles instead of 32.8%, its age and valid registers in 16.5% instead
of 55.1%, and the vote's window and step registers in 12 to 33% instead of 33 to 99%. The
clock-tree buffers below the new gates run at their rate. The other units moved by less than
0.15 mW with the new placement and tree.

Worst paths
-----------

The worst path of each table of ``make worst-paths``:

=============  ===========  ==============================================================  =======
level          mode         path                                                            slack
=============  ===========  ==============================================================  =======
frozen         func setup   ``u_slave.held_address[5]`` to ``u_registers.read_data[1]``,    +0.745
                            8 ns maximum delay of the register read
frozen         shift setup  ``core_rst_n`` to ``u_trigger.cand_first[2]``, 47 stages        +0.575
frozen         hold         ``scan_in[1]`` to ``u_builder.previous[1][24]``                 +0.100
ECO            func setup   ``u_readout.capture_word[1][22]`` to skid buffer entry          +0.923
ECO            shift setup  ``core_rst_n`` to ``u_readout.capture_word[1][50]``, 44 stages  +1.053
ECO            hold         ``u_trigger.token[4]`` to
                            ``u_trigger.u_vote.g_key[15].held_votes[2]``, clock skew +0.29  +0.024
=============  ===========  ==============================================================  =======

The ECO's hold margin is thinner than in 1.1.1 (+0.063 ns): the worst path ends at a register
behind one of the new vote gates, whose branch of the tree arrives 0.29 ns after the launching
register's. The ECO repairs hold to a 0.1 ns margin on estimated wires; after rerouting, its
own extraction reads +0.039 ns at fast, which is no miss, so its second round does not run.

What the chip sees
------------------

The die outline, the pins, the keep-out and its route, the SRAM placements and orientations
and the grid layers are those of 1.1.1:

- the pin table of each level's hand-off folder (``iguana_acf_pins.csv``) is byte for byte the
  one of ``c111`` (``cmp``), and so is the ECO's against ``c111-eco``;
- the six SRAMs stand at the same places and orientations in the final DEF of both levels,
  and the die area line is the same (``diff`` of the DEF lines against ``c111``);
- the supply grid's wires, counted by layer and width, are the same at both levels;
- the frozen check of the ECO, the layout check and the hand-off check passed at both levels.

The ports behave as in 1.1.1: the bench passed all twelve runs, and the comparison with
release 1.1.1 (``make compare-sim``, in the CI checks) found no difference on any output in
four runs of 30,000 to 40,000 crossings.

The project's own checks
------------------------

The frozen level passed every own check (``make signoff passed: SIGNOFF PASS`` for its half).
The ECO level passed all but one: its model check at the slow corner found the Liberty model
5.9 ps later than flat timing at ``ro_data[17]`` (3.8205 against 3.8146 ns), over the check's
5 ps bar, so ``make eco-signoff failed: own checks failed`` and ``make signoff`` ended with an
error after both sign-off verdicts. The other 283 slow arrivals, and every typical and fast
one, lie within the bar. The model is late, so a chip that times the ECO's view with it sees
that output 5.9 ps pessimistic for setup. This is a listed miss of release 1.2; the bar was
not changed. Among the checks:

- Model check, 284 clock-to-output arrivals per corner: largest difference 4.3, 2.7 and 1.2 ps
  at slow, typical and fast on the frozen design, and 5.9 (the miss above), 2.4 and 1.2 ps on
  the ECO, against the 5 ps allowed; the negative failed at all 284 arrivals at both levels.
- Hold at the scan outputs at fast from the hand-off check (ns):

  ============  ======  ======
  port          frozen  ECO
  ============  ======  ======
  scan_out[0]   0.456   0.400
  scan_out[1]   0.376   0.477
  scan_out[2]   0.179   0.206
  scan_out[3]   0.278   0.270
  scan_out[4]   0.431   0.564
  scan_out[5]   0.405   0.512
  scan_out[6]   0.111   0.134
  scan_out[7]   0.138   0.055
  scan_out[8]   0.164   0.167
  ============  ======  ======

- Hold buffers 2.47% of the cell area on the frozen design and 1.90% after the ECO,
  under the 8% bar; one hold buffer stands on an SRAM input of the frozen design.
- The antenna deck by layer step found no marker on either level, and 36 on the frozen copy
  without the SRAM diodes, all on SRAM gates, as its negative requires.
- The congestion map of the final global route: 4,697 tracks over the adjusted capacity
  (3,874 in 1.1.1), again at the west mouths of the three SRAM pin channels first; detailed
  routing ended with no violation, and sign-off's routing check passed.

Layer densities
---------------

``make density`` ran the kit's density deck on a copy of each level's GDS from the closure build
(run ``density12`` on the frozen layout of ``c12`` and ``density12-eco`` on the ECO's, 19
minutes each on four threads). The deck names TM2.c on the block alone, because TopMetal2 is
the chip's layer; every other rule, global and in every window, was met on both levels, and
the negative (a log without the Activ figure) failed:

==========  ==========  ========  ========
layer       limits      frozen    ECO
==========  ==========  ========  ========
Activ       35 to 55%   36.17%    36.29%
GatPoly     15%         23.89%    23.50%
Metal1      35 to 60%   38.69%    38.60%
Metal2      35 to 60%   37.24%    36.96%
Metal3      35 to 60%   37.43%    37.27%
Metal4      35 to 60%   42.96%    42.43%
Metal5      35 to 60%   50.97%    50.54%
TopMetal1   25 to 70%   34.88%    34.88%
TopMetal2   25 to 70%   0.00%     0.00%
==========  ==========  ========  ========

Not run: the kit's density rules over the merged chip, and flat timing of the chip with the
block. The kit's extra DRC rules ran in the closure runs only (a release run of a design over
10,000 cells leaves them out).
