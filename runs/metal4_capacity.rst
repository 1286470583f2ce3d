Metal4 capacity of the global route
===================================

The final global-route tables of ``c12`` and ``c121`` read 509,458 and 429,590 Metal4 tracks of
capacity, with the same layer adjustments in ``flow/fastroute.tcl``. Both figures come from
the final congestion table of the first global route (``5_1_grt.log``). The incremental routes
after the route repair and in the ECO report their overflow only, not the capacity. The two
totals differ by 79,868 tracks, which is exactly the Metal4 difference.

Cause
-----

Both builds start from the same routing grid. The tracks (``flow/tracks.tcl``, 0.48 um across
on Metal4) and the TRACKS lines of the final DEFs are equal, both routes count 18,403
blockages and six macros, and the SRAMs stand at the same places and orientations.
``flow/tracks.tcl``, ``flow/fastroute.tcl``, ``flow/macros.tcl`` and ``flow/pdn.tcl`` are
unchanged between ``a42d814`` and ``32ac964``, and the place-and-route tool is the same
version. The first resource table of each route is the same::

    Layer     Direction    Resources     Resources    Reduction (%)
    Metal4     Vertical       535122        429590          19.72%

In ``c12`` the overflow rose for three extra iterations (3,207, 3,297, 3,465 and 3,683 tracks).
At the eighth the router gave up the flow's Metal4 tracks, as a last resort on a die that it
judges overfull, and started the route again with Metal4 at a closer pitch. Its warning is
quoted in the tools' "Log excerpts". The second table of the same log reads::

    Metal4     Vertical       617503        509458          17.50%

That is 15.4% more, close to the ratio of the 0.48 um track pitch to the 0.415 um
line-to-via pitch that the router reports for Metal4. Metal2, Metal3 and Metal5 keep their
capacity. The final table, and its 4,588 tracks of overflow, were counted on this closer grid.
The route of ``c121`` stayed at or below 1,364 tracks of overflow in its extra iterations and
never took that step, so its table reads the flow's tracks.

Detailed routing followed the closer grid. ``scripts/track_wires.py`` counts the routed
vertical Metal4 wires of a DEF that lie between the flow's tracks:

=================================  ========================  ========================
layout                             frozen design             after the ECO
=================================  ========================  ========================
``c111``                           30,178 of 31,383 (96.2%)  not counted
``c12``                            28,510 of 29,694 (96.0%)  32,909 of 34,761 (94.7%)
``c121``                           0 of 31,408               0 of 34,491
=================================  ========================  ========================

Release 1.1.1 took the same step (its final table totals 1,655,872 tracks, as in ``c12``), so
the comparison of ``c111`` with ``c12`` in "SRAM channel mouths" stands on one grid. The
comparison of ``c12`` with ``c121`` does not. Replayed on ``c12``'s clock-tree database and kept
to the flow's tracks, the same route ends with 2,407 tracks of overflow, so the tie cells held
in the pin channels took the overflow from 2,407 to 565 tracks on one grid, not from 4,588.
Sign-off's DRC passed on both kinds of layout.

Replay
------

``flow/grt_replay.tcl`` reads a build's ``4_cts.odb``, adds the SRAM diodes with the hook of the
commit that built it, applies the flow's layer settings and runs the global route with
``GLOBAL_ROUTE_ARGS``. It was run by the place-and-route tool on cores 12 and 13, with two
threads. Run ``m4a`` repeats the first route of ``c12`` line for line (4,588 tracks, 343,896
vias, 4,176,846 um), and ``m4c`` that of ``c121``. Runs ``m4b`` and ``m4d`` add the setting of the
fix, and ``m4d`` gives the route of ``m4c`` exactly.

Fix
---

The global route is kept on the flow's tracks, so an overfull die now ends with its overflow
counted on the grid that the flow sets. The setting is the tool's own and stands in the tools'
make include (commit ``74715f2``). It leaves the release 1.2.1 layout unchanged. Run ``m4e``
(``make final`` with the fix, on a tree whose flow otherwise equals that of ``32ac964``) gave the
route guide, the DEF of the global route, ``6_final.def`` and ``6_final.v`` of ``c121``
byte for byte, and a GDS whose geometry KLayout's layout comparison finds identical.

======================================  ==========  ==========  ==========  ==========
figure                                  ``c12``     ``m4b``     ``c121``    ``m4e``
======================================  ==========  ==========  ==========  ==========
router left the Metal4 tracks           yes         no          no          no
Metal4 capacity, final table (tracks)   509,458     429,590     429,590     429,590
total capacity (tracks)                 1,655,872   1,576,004   1,576,004   1,576,004
overflow, final table (tracks)          4,588       2,407       565         565
overflow on Metal3 (tracks)             3,441       1,890       475         475
total wirelength (um)                   4,176,846   4,293,343   4,025,039   4,025,039
vertical Metal4 wires off the tracks    96.0%       not routed  0           0
======================================  ==========  ==========  ==========  ==========

Not checked
-----------

``m4b`` was not routed in detail or signed off, and release 1.2 is not rebuilt. In ``m4b`` the
router dropped the non-default rules of eight clock nets to relieve congestion, which a layout
as crowded as ``c12`` would now carry into detailed routing. The incremental routes after the
route repair and in the ECO print no capacity table, so the logs cannot show which grid they
used. The setting is passed to the flow's first global route. The incremental calls that follow it,
and those of ``flow/route_repair.tcl`` and ``eco/eco.tcl``, do not name it, and whether they keep
it is not known. ``make eco`` and sign-off were not run on
``m4e``, whose frozen layout equals that of ``c121``. The global route's stamp does not read the
tools' make include, so a build folder that has already routed must be cleaned before the
change takes effect.
