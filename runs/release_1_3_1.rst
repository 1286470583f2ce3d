Release 1.3.1
=============

Release 1.3.1 is release 1.3 with six faults of its RTL mended. The outline, the pins, the SRAM
placements, the keep-out and the supply grid are release 1.3's. The faults, their causes and
the mends are in the commit messages of ``de789fe`` and ``7c73ccb``, and the specification and
the interface describe the design as mended.

The closure run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``5e1bd22`` (``CPUS=0-7 NUM_CORES=8 SYNTH_THREADS=8 ECO_CPUS=0-7 ECO_THREADS=8``), which gave
sign-off runs ``c131`` (frozen design) and ``c131-eco`` (ECO) and the project's own checks of
both levels, from 03:23 to 05:43 on 2026-12-22. It exited 0, with SIGNOFF PASS at both levels and every own check passing.

Two earlier closure runs were stopped by hand. ``c131a`` (clean checkout of ``223c525``) was
stopped in the frozen level's sign-off when the review of the mends changed the RTL
(``7c73ccb``). ``c131b`` (``5aa5398``) was stopped after its layout, when the CI checks of the
same commit failed twice: the floorplan check found ``u_slave.held_write_data[0]`` 256.4 um
from the nearest spare flip-flop of ``fabric_clk`` (the limit is 200 um), and the flow check of
the shift constraints found the status synchronizer's first stage unconstrained, because in
shift mode its input came from ``core_rst_n`` through the test bypass. The spare plan now
takes all of the slave's registers in a grid of two columns of three (``e800e5d``), and the
status synchronizer takes the core reset synchronizer's register in every mode (``7f43f0d``).
Neither run's figures are used.

``c131c``, the closure run of ``ceb1841`` from a clean checkout, signed off the frozen level
(SIGNOFF PASS, 29 checks passed), but one own check failed: the X check's bench held
``ahb_hready`` high through every data phase, so the slave took the first cycle of an
unaligned read's ERROR as a ready cycle and ended the response with OKAY (``FAIL unaligned read
gave error 0``). On AHB-Lite the ready is low in that cycle. With the bench's ready following
``ahb_hreadyout`` (``5e1bd22``, a change of the bench alone) the X check passed on ``c131c``'s
final netlist and its negative still failed. ``make signoff`` had stopped before the ECO level,
so ``c131`` is a full run from a clean checkout of ``5e1bd22``. Its frozen layout came out byte for byte as ``c131c``'s (section Kept).

Faults and their tests
----------------------

Each fault has bench cases that fail on release 1.3's RTL (``74d91ea``) and pass on the mended
one. They run inside the twelve bench runs, since sign-off allows no more.

======================================  ===============  =============================================================
fault                                   bench run        release 1.3 against the mended RTL
======================================  ===============  =============================================================
realignment skips the hit-buffer write  ``tracks``       crossing 29 lost (mask 0x000000FC0000), or sent with the hits
of the crossing before the cut one                       of the run before a core reset, against every written word sent
cut crossing without a window           ``tracks``       0xC1C0 of window 61 in phase 2 of crossing 67 and windows 57 to
                                                         59 20 cycles late, against 0xE1C1 once, in window 60
transfer held over a core reset         ``core_reset``   COLL_THRESH reads 0x00001357 in 13 of 13 cases, against the
                                                         reset value 0x00006544
core reset into the slave without a     ``core_reset``   outputs after a completing edge differ for a reset 1 ps before
synchronizer                                             and 1 ps after it, against equal outputs
IDLE after the fabric reset             ``core_reset``   ERROR after one wait state, or without its first cycle,
                                                         against OKAY with no wait state
four cycles after a row of three words  ``occupancy``    trailer in L + 40 at latency 2, or 18 words lost at latency
or fewer                                                 511, against L + 29 and no loss
======================================  ===============  =============================================================

The review of the mends (design review rows DR-39 to DR-44) added two cases, which fail on the
RTL of ``de789fe`` and pass on the mended one: a readout
across a cut of crossing 0 with ``l1a`` on the aligning beat (trailer in x + 45 against
x + 46), and a cycle without ``ahb_hsel`` and with ``ahb_hready`` high at the third edge
after the fabric reset (ERROR against OKAY).

Each mend was reverted by one line in a scratch copy and the whole bench run against it:

=====================================================================  ================================  ======
reverted mend                                                          runs that fail                    killed
=====================================================================  ================================  ======
window taken at the realigning beat                                    tracks                            yes
word of the crossing before the cut one written from its register      tracks                            yes
request dropped and WAIT ended once the core reset is seen             core_reset                        yes
ready cycle ends the fabric release with OKAY                          core_reset, fabric_reset, review  yes
captured row counted in the cycle after its capture                    tracks, occupancy                 yes
no read on the realigning beat                                         tracks                            yes
status synchronizer cleared by the core reset again                    core_reset                        yes
=====================================================================  ================================  ======

The crossing declaration of the core reset into the fabric domain was narrowed to the status
synchronizer (scheme synchroniser, from ``u_core_reset.released``). Sign-off's crossing check
with that declaration fails on release 1.3's layout, rebuilt with ``make final`` on ``1b5d678``
(design commit ``74d91ea``), and passes on the mended one::

    FAIL  crossings    7 of 9 items passed, 50 s
            fail unlisted/func: 4 crossings with no [[crossing]] entry: u_core_reset.released (core_clk) to u_slave.u_acknowledge_sync.stage (fabric_clk). ...
            fail synchroniser/u_core_reset.released: u_core_reset.released: matches no crossing that an earlier entry has not taken ...
    PASS  crossings    9 of 9 items passed, 44 s

The comparison with release 1.1.1 (``make compare-sim``) keeps candidates, ``ahb_hreadyout``,
``ahb_hresp``, the read data of every register but STATUS and ACCEPTS, and ``scan_out`` on every
clock edge. It leaves out the stream, STATUS and ACCEPTS, which follow the read rate,
realignments, and transfers from just before each reset to eight fabric cycles after its
release, because the mends change all of these. Its four runs pass.

Before and after
----------------

Sign-off figures, setup at the slow corner and hold at the fast corner, in ns. The ``c13``
columns are the run record "Release 1.3".

================================  ===================  ===================  ===================  ===================
figure                            ``c13``              ``c131``             ``c13-eco``          ``c131-eco``
================================  ===================  ===================  ===================  ===================
setup, func                       +1.317               +1.049               +1.098               +1.031
setup, shift                      +1.958               +1.596               +1.900               +1.031
hold                              +0.109               +0.078               +0.098               +0.111
latest gated branch at fast       +0.024               +0.031               +0.031               +0.037
model check slow / typ / fast     3.4 / 1.4 / 1.1 ps   4.7 / 1.5 / 1.2 ps   3.6 / 1.6 / 1.3 ps   3.7 / 1.6 / 1.4 ps
RTL check, points proved          18,154 of 18,154     18,321 of 18,321     18,154 of 18,154     18,321 of 18,321
global-route overflow             410 tracks           510 tracks           n/a                  n/a
hold buffers, share of cell area  1.00% (630 cells)    1.27% (846 cells)    1.45% (1,231 cells)  1.93% (1,685 cells)
hold buffers on SRAM inputs       8                    2                    10                   2
spare and tie cells               1,050                1,092                1,050                1,092, kept
cell area                         761,912 um2          775,950 um2          805,702 um2          820,940 um2
utilization with the SRAMs        58.5%                59.0%                60.1%                60.6%
power on the workload, typ        41.74 mW             41.76 mW             42.71 mW             42.90 mW
setup, fill joined to VSS         +0.833               +0.762               +0.637               +0.485
setup, without the fill           +1.149               +0.922               +0.935               +0.935
static drop, VDD / VSS            0.109 / 0.042%       0.078 / 0.054%       0.071 / 0.051%       0.067 / 0.066%
================================  ===================  ===================  ===================  ===================

The gated branch row is ``make clock-branches`` on sign-off's fast parasitics. The overflow is
the global route's table, as the congestion map draws it. The model check row is the largest
difference over the 284 arrivals of each corner. The hold buffer rows come from the layout
check's cell report on each final DEF, which leaves the spares out of the cell area that the
share divides. The fill rows are the worst setup path at slow from ``make fill-effect`` and
``make eco-fill-effect``.

The frozen design's worst setup path is the vote keys' offsets again, as in release 1.2.1:
``u_registers.g_layer[4].offset_register[1]`` to ``u_trigger.u_vote.g_key[15].held_bin[8]``
(+1.049 ns, 11 stages 6.35 ns), a path that the mends did not change and whose registers the
placer moved. The AHB-Lite read path of release 1.3's worst (+1.317 ns) is no longer among the
first five. Shift-mode setup is set by the crossing from ``u_slave.held_address[10]`` to
``u_registers.read_data[4]`` (+1.596 ns against its 8.0 ns bound, 10 stages 5.92 ns), above
release 1.1.1's +1.392 ns. Hold is set by the scan inputs into the hit bus's pin registers
(+0.078 ns from ``scan_in[5]``). After the ECO the worst path in both modes is the same crossing into
``u_registers.read_data[9]`` (+1.031 ns, 14 stages 6.53 ns), 0.57 ns below its frozen slack,
which is below release 1.1.1's +1.392 ns in the shift mode (section Not run or open). The next
are the readout's capture registers into the skid buffer (+1.108 ns), as in ``c13-eco``. Hold
after the ECO is set by the candidates' second delay stage into the output registers
(+0.111 ns).

The mends cost 598 logic cells by sign-off's count (37,002 to 37,600) and 14,038 um2 of cell
area at the frozen level: the kept word (168 registers and its multiplexer), the two delay
stages of the candidates (66 registers), the slave's synchronizers, and 30 spares and 12 ties
more in the slave's region, against six step registers a key fewer in the vote.

Verdicts
--------

The closure runs::

    SIGNOFF PASS iguana_acf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS iguana_acf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff passed: SIGNOFF PASS
    make eco-signoff passed: SIGNOFF PASS

Every own check of the frozen level passed: the scan-shift (9 chains, 1,418 cycles) and X
simulations of the netlist, the layout check with the spare section and its negatives (780
spares and 312 ties in their regions, every register within 178.1 um of a cluster, every
``fabric_clk`` register within 175.8 um of a spare flip-flop of its clock), the pictures, the
pin table, the hand-off views and check with their negatives (866 open outputs counted), the
model check and its negative, the worst-path, power and power breakdown tables with their
negatives, the antenna deck by layer step (0 markers on the layout, and 12 markers, 10 of them
on SRAM gates, on the layout without its SRAM diodes, as the negative requires) and the fill
measurement. Every own check of the ECO level passed as well: the ECO check (0 banned of 155,595
components, 6 of 6 SRAM placements and 1,092 of 1,092 spare cells kept) and its negatives,
which fail on the frozen layout (15,017 banned instances), on a copy with an SRAM moved and on
a copy with one spare's master changed, the scan-shift and X simulations, the hand-off views and
check with their negatives, the model check and its negative, the tables, the antenna deck (0
markers) and the fill measurement. ``make signoff`` exited 0.

Kept
----

Against release 1.3, with ``cmp`` and the project's DEF comparison: release 1.3's layouts were
rebuilt with ``make final`` and ``make eco`` on a checkout of ``1b5d678`` (design commit
``74d91ea``, 4 threads; run ``rebuild13``). The pin tables were written by the project's
pin-table script from each level's final DEF, as ``make handoff`` writes them.

============================================  ========================  ========================
compared with release 1.3                     frozen design             after the ECO
============================================  ========================  ========================
pin table CSV                                 byte for byte equal       byte for byte equal
six SRAMs, places and orientations            equal                     equal
DIEAREA and the 710 ROW lines (the core)      equal                     equal
SPECIALNETS (the supply grid, 55,995 lines)   equal                     equal
PINS section of the DEF                       equal                     equal
============================================  ========================  ========================

``c131``'s final DEF and netlist are byte for byte those of ``c131c``, and its GDS differs only
in the date fields of the library and structure headers (1,368 bytes), so ``density131``, which
ran on ``c131c``'s GDS, holds for ``c131``.

Power
-----

Sign-off's power check on the bench's workload run (``test=workload``, seed 1) in the
functional mode at the typical corner (1.20 V, 25 C). Glitch power and the metal fill are left
out, as before.

=====================  ==========  ==========  ==============  ==============
part (mW)              ``c13``     ``c131``    ``c13-eco``     ``c131-eco``
=====================  ==========  ==========  ==============  ==============
clock network          6.289       6.525       6.524           6.772
registers              10.657      10.239      10.709          10.300
combinational logic    3.691       3.749       4.373           4.577
SRAMs                  21.102      21.251      21.103          21.252
total                  41.739      41.765      42.709          42.901
internal               35.549      35.397      35.897          35.839
switching              6.115       6.293       6.740           6.991
leakage                0.075       0.074       0.072           0.071
=====================  ==========  ==========  ==============  ==============

The power breakdown of ``c131`` books 0.883 mW to the spare cells (0.384 mW at the spare
flip-flops' clock pins and 0.498 mW in the clock tree's buffers that serve them), and
after the ECO 0.913 mW (0.383 and 0.529 mW). The frozen level's total is 0.03 mW above release 1.3's: the registers take
0.42 mW less, as the vote's step registers are gone, and the clock network and the SRAMs
0.24 and 0.15 mW more. The goals, 43.6 and 44.7 mW, hold.

Layer densities and scan outputs
--------------------------------

The kit's density deck, run as ``make density`` runs it, on the GDS of each level (runs
``density131`` and ``density131-eco``):

==========  ==========  ========  ========
layer       limits      frozen    ECO
==========  ==========  ========  ========
Activ       35 to 55%   36.27%    36.34%
GatPoly     15%         23.80%    23.31%
Metal1      35 to 60%   38.73%    38.60%
Metal2      35 to 60%   37.06%    36.72%
Metal3      35 to 60%   37.52%    37.16%
Metal4      35 to 60%   42.52%    42.28%
Metal5      35 to 60%   48.98%    49.10%
TopMetal1   25 to 70%   34.88%    34.88%
TopMetal2   25 to 70%   0.00%     0.00%
==========  ==========  ========  ========

Every rule of the block's layers is met at both levels; the deck names TM2.c alone, the chip's
TopMetal2.

Hold at the scan outputs at fast from the hand-off check of ``c131`` and ``c131-eco``, the
same in both modes (ns):

============  ======  ======
port          frozen  ECO
============  ======  ======
scan_out[0]   0.317   0.335
scan_out[1]   0.425   0.474
scan_out[2]   0.291   0.290
scan_out[3]   0.190   0.194
scan_out[4]   0.403   0.435
scan_out[5]   0.458   0.471
scan_out[6]   0.248   0.192
scan_out[7]   0.284   0.073
scan_out[8]   0.142   0.133
============  ======  ======

The frozen level's slow model agreed with flat timing within 4.7 ps, close to the check's
5 ps bar (3.4 ps in ``c13``). The check prints the largest difference but not the output that
gives it, so that output was not traced.

Not run or open
---------------

- No release run (``make release``) was made for 1.3.1.
- Setup in the shift mode after the ECO is +1.031 ns, below release 1.1.1's +1.392 ns, which
  releases 1.2.1 and 1.3 kept as a goal at both levels. The frozen level keeps +1.596 ns. The
  path, ``u_slave.held_address[10]`` to ``u_registers.read_data[9]``, is a crossing of the
  register handshake under sign-off's 8.0 ns bound, and the ECO's repair leaves it because its
  slack is positive. No fix was tried.
- The vote casts its three votes in one cycle, which departs from the requirements' statement
  of one accumulate step a cycle (review item DR-44). The departure stands for the owner's
  agreement.
- Naming candidates by the phase of ``cand_valid`` needs realignments at least four crossings
  apart (DR-39).
- The bench does not reach a request left in the slave by a scan load and then cleared by the
  core reset alone; the integration notes require both resets after scan.
- The items that stay open from release 1.3 stay open (release notes, section What stays open
  in 1.3.1).
