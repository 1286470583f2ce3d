Release 1.1.1
=============

Release 1.1.1 is release 1.1 with one change of the sign-off configuration. The RTL, the
flow, the layout and the hand-off views are those of release 1.1; the hand-off session's
order, a model check of the Liberty views, a print of hold at the scan outputs and a
congestion map were added beside them, and none of them changes a layout.

The closure run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``132eea0`` (``CPUS=0-7 NUM_CORES=8 SYNTH_THREADS=8``), which gave sign-off runs ``c111``
(frozen design) and ``c111-eco`` (ECO) and the project's own checks of both levels. The
recorded figures came out as committed, so runs/signoff.csv did not change. ``make release``
on the same build then gave ``release111`` and ``release111-eco``.

Configuration change
--------------------

Release 1.1 set ``density = true`` in the ``[decks]`` table of both configurations, which runs
the kit's density rules over the block's GDS. Those rules are global rules over a die, and
they include TopMetal2, which the requirements give to the chip: the block's supply ends at
TopMetal1 and its abstract leaves TopMetal2 open. The global TopMetal2 minimum (TM2.c, 25%)
can only be met on the merged chip, where the chip fills TopMetal2 over the block, so the
density rules are the chip's check. Release 1.1 listed TM2.c as a fault of the sign-off
command; the fault was in the configuration, which asked the block for the chip's check.
Release 1.1.1 takes ``density = true`` out of both configurations with a comment that gives
this reason, keeps ``extra_rules = true``, and removes the TM2.c row from the pending list,
which is now empty.

The metal fill, the decap cells, the keep-out, its route and the chip-layer checks are as in
release 1.1. The block's own layers were measured with the kit's density rules on this same
layout in runs ``b1``, ``c11`` and ``c11-eco``, and every rule of Activ, GatPoly and Metal1
to TopMetal1 passed there (runs/fill_density.rst, integration notes, Fill and density).

Verdicts
--------

The closure runs::

    SIGNOFF PASS iguana_acf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS iguana_acf_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The release runs::

    SIGNOFF PASS iguana_acf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iguana_acf_eco: 31 passed; not applicable: rebuilt, levels, faults

Both levels are signed off. Against its closure run, each release run adds the ``record``
check, which held the main figures to runs/signoff.csv (17 of 17 items at the frozen level),
and its DRC check carries one more note: "the kit's extra rules were not run: this is a release
of over 10,000 cells". Sign-off leaves the extra rules out of a release at this size whatever
the configuration sets, so the extra rules of release 1.1.1 are those of ``c111`` and
``c111-eco``, where they found no marker. Every other line, figure and note is the same as in
the closure runs. ``make release`` took 74 minutes, the two levels one after the other at
twelve jobs.

Before and after
----------------

=============================  ====================  ====================  ====================  ====================
figure                         ``c11``               ``c111``              ``c11-eco``           ``c111-eco``
=============================  ====================  ====================  ====================  ====================
setup slack, func, slow        +1.313 ns             +1.313 ns             +0.677 ns             +0.677 ns
setup slack, shift, slow       +1.392 ns             +1.392 ns             +1.309 ns             +1.309 ns
hold slack, fast               +0.092 ns             +0.092 ns             +0.063 ns             +0.063 ns
cell area                      744,982 um2           744,982 um2           788,662 um2           788,662 um2
utilization with the SRAMs     57.9%                 57.9%                 59.5%                 59.5%
power on the workload, typ     48.47 mW              48.47 mW              49.68 mW              49.68 mW
static drop, worst rail        0.078% (VDD)          0.078% (VDD)          0.103% (VDD)          0.103% (VDD)
DRC, main and extra rules      0 markers             0 markers             0 markers             0 markers
density rules                  TM2.c missed          not run (chip's)      TM2.c missed          not run (chip's)
LVS                            10 of 10 items        10 of 10 items        10 of 10 items        10 of 10 items
antenna deck by layer step     0 markers             0 markers             0 markers             0 markers
closure verdict                OPEN, 28 passed       PASS, 29 passed       OPEN, 29 passed       PASS, 30 passed
release verdict                FAIL, 29 passed       PASS, 30 passed       FAIL, 30 passed       PASS, 31 passed
=============================  ====================  ====================  ====================  ====================

The release columns are ``release11`` and ``release11-eco`` against ``release111`` and
``release111-eco``. Every figure of the closure runs came out the same as in release 1.1, and
``--record`` wrote runs/signoff.csv unchanged. The closure runs pass one check fewer than the
release runs because ``record`` is N/A when it writes. The layout pictures and the congestion
map drawn by the run equal the committed ones byte for byte. The worst-path tables of ``make worst-paths``
gave the same rows as the tables of runs/release_1_1.rst.

The project's own checks of both levels passed (``make signoff passed: SIGNOFF PASS``,
``make eco-signoff passed: SIGNOFF PASS``). Those new in this release:

- Model check, each corner's Liberty model in a top of its own against flat timing of the same
  layout, 284 clock-to-output arrivals per corner: largest difference 3.7, 2.4 and 1.8 ps at
  slow, typical and fast on the frozen design, and 4.0, 2.0 and 2.9 ps on the ECO, against the
  5 ps allowed. The negative, the fast arrivals against the typical model, failed at all 284
  arrivals at both levels (largest difference 0.769 and 0.752 ns), as it must.
- The fast Liberty session, which now reads the SPEF before the constraints, prints a worst
  hold slack of +0.066 ns on the frozen layout (-0.043 ns in release 1.1, with the constraints
  read first) and +0.042 ns on the ECO.
- Hold at the scan outputs at fast from the hand-off check, frozen design and ECO (ns):

  ============  ======  ======
  port          frozen  ECO
  ============  ======  ======
  scan_out[0]   0.382   0.363
  scan_out[1]   0.557   0.593
  scan_out[2]   0.192   0.218
  scan_out[3]   0.298   0.260
  scan_out[4]   0.212   0.244
  scan_out[5]   0.436   0.483
  scan_out[6]   0.228   0.264
  scan_out[7]   0.075   0.093
  scan_out[8]   0.148   0.147
  ============  ======  ======

- The congestion map read the final global route: 979 entries, 3,874 tracks over the adjusted
  capacity (3,361 horizontal, 513 vertical) in 21 clusters, the three SRAM pin channels first
  (1,043, 1,025 and 1,018 tracks) and the east strip next (397 vertical), as runs/closure.rst
  describes.

The antenna deck by layer step found no marker on the frozen layout (1,995 s) or on the ECO's
(2,123 s), and 18 on the frozen copy without the SRAM diodes, all on SRAM gates, as its
negative requires. The fill measurement gave +56.96 pF with the fill joined to VSS on the
frozen layout and +62.08 pF on the ECO's, where the worst setup path at slow goes from +0.509 to
+0.077 ns, as in release 1.1.

Both levels carry one note of the check of the final netlist against the RTL: 30 of 18,154
compare points (``u_builder.current[130]`` and 29 more bits) rest on 20,000 random cycles
rather than a proof, as in release 1.0. The notes of release 1.1 said that every point was
proved in ``c11``; its logs were not kept to read again, and the same netlists give the 30
points here, so that statement is withdrawn. The check of the final netlist against the
synthesized one proved every point at both levels.

Not run: the kit's density rules over the merged chip, and flat timing of the chip with the
block. The extra rules ran in the closure runs only (see above).

Run times on this machine: ``make signoff`` 2 h 35 min in all; the flow from synthesis to GDS
about 5 minutes; the frozen sign-off 61 minutes, its DRC with the extra rules 3,686 s of it,
beside the antenna deck and its negative; the ECO's sign-off 63 minutes, its DRC 3,768 s.

