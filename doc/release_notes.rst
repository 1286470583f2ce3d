===========================
Iguana-ACF release 1.0
===========================

Release 1.0 of ``iguana_acf`` is the trigger core at ``KEYS`` = 29 in its frozen outline,
given to chip integration at two levels: the frozen design on the kit as installed, and the
kit-update ECO of its routed database on the updated kit. Both share the outline, the pins
and the SRAM placements, so the chip floorplan takes either abstract.

The release is commit ``2de3152``. Its figures come from ``make signoff`` on a clean
checkout of that commit (sign-off runs ``closure`` and ``closure-eco``) and from the release
runs of both levels on the same build (``release`` and ``release-eco``, ``make release``).

Contents
========

=======================  ===============================  ================================
level                    make target                      folder
=======================  ===============================  ================================
frozen design            ``make handoff``                 ``build/handoff``
ECO on the updated kit   ``make eco-handoff``             ``build/handoff_eco``
=======================  ===============================  ================================

Each folder holds the GDS, the LEF abstract, the netlist, the SPEF, a Liberty model for the
slow, typical and fast corners, stand-alone constraints of the functional and shift modes,
and the pin table as CSV. "Iguana-ACF integration" describes the views, the clock insertion
delays that the port budgets count from, the layers left to the chip and the reset, clock
and scan requirements.

Sign-off
========

=============================  ==================  ==================
figure                         frozen design       ECO
=============================  ==================  ==================
release run                    ``release``         ``release-eco``
verdict                        SIGNOFF PASS, 30    SIGNOFF PASS, 31
setup slack, slow              +1.033 ns (shift)   +0.945 ns (shift)
setup slack, func, slow        +1.094 ns           +0.958 ns
hold slack, fast               +0.078 ns           +0.138 ns
cell area                      732,256 um2         787,965 um2
power on the workload          48.4 mW             49.9 mW
static drop, worst rail        0.064%              0.075%
DRC markers, LVS               0, clean            0, clean
antenna deck by layer step     0 markers           0 markers
=============================  ==================  ==================

The antenna row comes from ``make signoff``, which runs a copy of the kit's antenna deck on
the GDS of both levels. It stands in for what sign-off's antenna check of the database can't
see, and fails on the frozen layout without its SRAM diodes.

Known limitations
=================

- The design holds 35,888 logic cells by sign-off's count, against the planned 31,000. The
  ghost filter's look-ahead of three windows, added after freeze by the second review, is
  the difference. ``KEYS`` stays at 29 because the pins are frozen.
- The second review's RTL fills the frozen outline to 55.6% starting utilization, against
  the 53% that set the outline at freeze.
- Global routing of the frozen design ends 2,780 tracks over the adjusted capacity, all in
  the SRAM pin channels and with free tracks left. Detailed routing is clean.
- The SRAM's fast timing view is characterized at -55 C and the cells' at -40 C, and the kit
  has no SRAM view at -40 C. Every fast-corner figure combines the two.
- The hand-off SPEF is extracted once with the kit's nominal rules and serves all three
  corners, while sign-off extracts with 12% more capacitance at slow and 12% less at fast.
- The reference pin of each port budget in the hand-off constraints is the register clock
  pin nearest the mean arrival over all three corners of the hand-off views. A timer that
  takes the mean of each corner alone picks other pins, and the named pin lies within 1.3 ps
  of that mean at every corner.

Listed misses
=============

- The kit's extra DRC rules and its density rules were not run. Sign-off leaves the extra
  rules out above 10,000 cells, at a release too.
- One mutant of the RTL survives the bench (a missing reset on the ``hit_valid`` pin
  register), which no port behaviour can show. Both mutant bars are met (100% and 95%).
- The bench reaches the slave's wait for an acknowledge left high by a fabric reset only with
  the core clock held still, because at the stated clocks the acknowledge always falls first.
- The failing-case figures of review item DR-9 (hold at -0.25 ns and -0.06 ns, about 438
  pins and 1,300 hold buffers) are planning estimates that no run made.
- Sign-off's equivalence check rests 30 of 18,154 compare points (``u_builder.current[130]``
  and 29 more bits) on 20,000 random cycles rather than a proof, at both levels.
- The locked size limit, 62,000 cells, is twice the requirements' figure, and no locked
  limits file carries the ECO's own name. Both are left as locked.
