Layout of the second review's RTL
=================================

A second review of the plan gave six cases (DR-11 to DR-16 in the review table). Four needed
RTL changes after freeze: the ghost filter's look-ahead of three windows with nearness of
named crossings, the bin in the candidate word, the count of dropped accepts in the header
and the ERROR response after a fabric reset. The layout was built again from synthesis
inside the frozen outline (commit ``6d0f099`` for the RTL, ``35dfead`` for the flow with the
electrical repair after detailed routing).

Synthesis grew by 5,622 cells, nearly all of them in the ghost filter, which now compares
each key with 24 neighbours over five windows instead of 14 over three:

=======================  ====================  ====================
item                     frozen RTL            second review's RTL
=======================  ====================  ====================
cells (synthesis)        32,571                38,193
registers                5,127                 5,440
logic cell area          497,157 um2           560,445 um2
starting utilization     53.00%                55.6%
=======================  ====================  ====================

The starting utilization is the floorplan's design area after the scan swap over the core
less the keep-out. The outline stays as frozen, so the new RTL fills it 2.6 points more than
the 53% that set it.

Timing on the flow's own views, in the functional mode:

=====================  ======================  ======================  =====================
stage                  slow setup / hold, ns   fast setup / hold, ns   cells, hold buffers
=====================  ======================  ======================  =====================
placement (ideal)      +0.367 / -0.525         +2.358 / -0.212         before the tree
clock tree             +1.382 / +0.294         +2.853 / +0.058         45,397, 277 (0.61%)
global route           +1.16 / n/a             n/a                     n/a
final                  +1.190 / +0.246         +2.919 / +0.061         47,122, 323 (0.67%)
=====================  ======================  ======================  =====================

Global routing ended with 1,060 gcell edges over their adjusted capacity by 2,780 tracks, all
with free tracks, and detailed routing ended with no violation. The electrical repair found
five capacitance pins over at the slow corner after detailed routing (the worst 11.6% over,
SRAM read-data pins and repair buffers), added eight buffers and resized two in two rounds,
and left every limit with at least 6% in hand and no routing violation. The SRAMs are tapped
0.96 to 1.12 ns early at slow and 0.40 to 0.43 ns at fast, with no hold buffer on an SRAM
input.

A partial sign-off of this layout (``new_t2``, ``--only`` with the layout, timing and deck
checks) passed every check it ran but electrical, which failed only because the pending row
of the old capacitance item no longer matched a miss: setup +1.033 ns, hold +0.078 ns, DRC,
LVS, routing and antennas clean. The earlier trial ``new_t1`` on a layout without the repair
stage had one SRAM read-data pin at 65.7 fF against 64 fF.

The SRAM abstracts carry no antenna values, so sign-off's antenna check cannot see a long wire
into an SRAM input. The GDS of run ``full6`` was therefore also run through a stricter copy of
the kit's antenna deck, made at run time, in which only a diode larger than 0.16 um2 exempts a
net and every other net is held to the plain ratio, whatever drives it (KLayout, 19 minutes on
one thread): it gave 0 markers in all 31 rule categories. That copy was not run on
a layout with a known violation, so its 0 rests on the deck alone.
