Electrical repair on the routed database
========================================

Run ``full5`` left one capacitance miss at the slow corner, ``rebuffer4036/X`` at 310.5 fF
against 300 fF. Three earlier attempts had repaired on estimated wires and missed by 3 to
22% on a few nets each time. The same net was read inside the router in three ways, on the
final database of ``full5`` (commit ``8da3b8f``):

=====================================================  ============  ==============
reading of net4036                                     wire, fF      with load, fF
=====================================================  ============  ==============
sign-off's slow SPEF, read by the router               306.8         310.5
the flow's own SPEF (``6_final.spef``)                 279.0         282.6
router extraction with the kit's rules, times 1.12     312.5         316.1
=====================================================  ============  ==============

Sign-off extracts with the kit's nominal rules and multiplies every capacitance by 1.12 at
the slow corner and by 0.88 at the fast one. The flow never applied that spread, so any net
within 12% of its limit passed the flow and failed sign-off. On nets of 100 fF or more the
router's extraction read 0.975 to 1.092 of sign-off's (median 1.006). The routed wire of
net4036 was 2,107 um long for pins about 294 um apart, a detour that global routing made
after the flow's last repair had judged the net at about 50 fF.

Note also that the platform's SRAM Liberty gives the read-data limit as a quoted value in
farads, which the timer reads as 0, so every ``A_DOUT`` pin showed as over its limit there.
The repair reads the kit's own SRAM views.

The stage that followed (``flow/route_repair.tcl``) runs between detailed routing and fill.
It extracts as sign-off does, repairs every driver within 5% of a capacitance or slew limit
(twice the largest shortfall of the router's reading above), legalizes only changed cells,
reroutes only their nets and fails when a limit, a routing or antenna violation or negative
slack remains. On a copy of the ``full5`` database:

=======================================  ======================  ======================
item                                     before                  after
=======================================  ======================  ======================
capacitance, func, slow (sign-off)       1 pin over, 310.5 fF    met, worst 54.1 of 64
net4036 and net4003 (sign-off, slow)     310.5 and 294.0 fF      66.5 and 66.3 fF
cells changed                                                    2 buffers to drive 2
func setup / hold, slow (sign-off)       +1.232 / +0.213 ns      +1.232 / +0.213 ns
func setup / hold, fast (sign-off)       +2.785 / +0.067 ns      +2.785 / +0.067 ns
=======================================  ======================  ======================

Sign-off's electrical, slack and routing checks passed on the result (``--only``, so no
sign-off). The stage took 47 s on four threads. A copy in which the two buffers were marked
dont-touch made the stage stop with "limits within 5% are still broken" and no database.

Not covered: the stage times the functional mode only, at slow and fast. The scan-enable
tree, held constant by both sign-off modes and kept from the resizer after the tree, has four
buffers between 319 and 356 fF when ``scan_en`` is left free, which no check judges. Fill and
the final report run after the stage without a second electrical check.
