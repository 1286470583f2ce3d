Closure at the frozen outline
=============================

Both levels had passed sign-off on commit ``0414e8f`` (runs ``full6`` and ``eco2``). This
record covers the work that makes that closure hold up for hand-off, on the locked outline,
and the closure run: ``make signoff`` from a clean checkout of commit ``2de3152``, which
gave sign-off runs ``closure`` (frozen design) and ``closure-eco`` (ECO). A sign-off run of the
same layout before the closure commit, ``b0`` and ``b0-eco``, had the same figures.

Die-area goal
-------------

The locked limits now carry the frozen outline as a goal on ``die_area_um2``, 2,989,245.0 to
2,989,246.5 um2. The project's copy of the limits was replaced by the locked file unchanged,
and both configurations include it. The die of 1,957.44 x 1,527.12 um gives 2,989,245.77 um2.

Keep-out and TopMetal2
----------------------

The keep-out was obstructed on every routing and cut layer of the technology. An abstract
written with bloated occupied layers then covers every layer that holds any shape, and a
session that put the old obstruction back on the routed database showed it::

    LAYER TopMetal2 ;
     RECT  0 0 1957.44 1527.12 ;

So the chip router would have found no TopMetal2 track over the block, against the
integration notes. The obstruction now stops at the block's top supply layer, TopMetal1 (a
setting of the flow, ``BLOCK_TOP_LAYER``), and still closes Metal1 to TopMetal1 and their
cuts, which are all the layers that the block draws on. The abstracts of both levels hold
Metal1 to TopMetal1 only. The layout check reads the frozen abstract and the ECO's hand-off
rule reads the ECO's, and both fail on any pin or obstruction on TopVia2 or TopMetal2::

    chip layers TopVia2 TopMetal2: met

Its negative adds a TopMetal2 obstruction to a copy of the abstract::

    FAIL obstruction on TopMetal2, a layer of the chip
    chip layers TopVia2 TopMetal2: missed

SRAM input antennas
-------------------

The earlier records said that the SRAM abstracts carry no antenna values. That was wrong. The
kit's LEF of the SRAM gives an antenna gate area on each of its 284 inputs (0.20085 um2 on
Metal2 for ``A_DIN``) with its ratio limits, and check_antennas reads them: on net
``net10620``, which feeds ``A_DIN[5]`` and ``A_DIN[37]`` of ``u_sram_2``, it reports a
cumulative Metal2 ratio of 10.90 against 200. The diodes beside the SRAM pins stay, and the
flow's comment now gives their reason.

What sign-off's check can't see is the drawn layout. The kit's KLayout antenna deck counts a
net as protected when any diffusion joins it anywhere, so a gate whose driver joins only
through a higher metal passes at every lower step, while those metals charge with nothing
to drain them. The new step derives a copy of the deck at run time from the installed kit, in
which the protection is taken at each layer step from the diffusion joined up to that step,
with the kit's own threshold of 0.16 um2. It runs on the GDS of both levels in ``make
signoff``, beside the sign-off run, and fails on any marker, a missing or unread report, a
crash or a time-out. A run takes 16 to 20 minutes, on one thread as on four.

=====================================  ========  ===================  ===========
layout                                 markers   on gates in SRAMs    time
=====================================  ========  ===================  ===========
frozen (``b0``)                        0         0                    946 s
ECO (``b0-eco``)                       0         0                    1,057 s
frozen without its 2,088 SRAM diodes   16        16                   1,101 s
=====================================  ========  ===================  ===========

The diode-less copy is the step's negative in ``make signoff``, which requires a marker on
a gate inside the SRAMs (8 on Ant.b at Metal3, 8 at Metal4). So the diodes are needed at this
rule, although sign-off's check passes without them. Two other readings were tried by hand
and not kept. A copy that counts only recognized diodes and no driver diffusion marked 5,638
gates on the frozen layout and 4,937 on the ECO's, none in the SRAMs: it holds every long
driven net to the plain ratio, which the kit's deck and LEF do not. A Metal3 plate of
44,022 um2 drawn in the keep-out and joined to ``hit_data[0]`` was marked at every step from
Metal3 up (10 markers).

Global-route overflow
---------------------

The layout of run ``b0`` (the same as ``full6``) ended global routing with 1,060 gcell edges
over their adjusted capacity by 2,780 tracks, all with free tracks left (GRT-9010), and
detailed routing ended with no violation in 17 s. The congestion report of the main pass
(3,117 tracks) places it as follows:

=====================================================  =======
region                                                 tracks
=====================================================  =======
pin channel of SRAMs 0 and 1 (y 259 to 319 um)         735
pin channel of SRAMs 2 and 3 (y 732 to 792 um)         882
pin channel of SRAMs 4 and 5 (y 1,204 to 1,264 um)     915
west mouths of the channels (x 1,000 to 1,113 um)      355
east strip                                             230
trigger band (x below 1,000 um)                        0
=====================================================  =======

Nine tenths of it is horizontal, on Metal3 (2,323 tracks), whose capacity the flow lowers by
half to speed up detailed routing, and it sits in the first 200 um of each channel. Each
60 um channel carries the pin nets of two SRAMs (data in, read data from the capture
registers, address and controls) west to the logic, so its mouth is the tightest place of the
die (124% of what detailed routing can fill at 1,108.8, 1,209.6 um). The trigger band has
none, so no placement fix there (density, padding or a region) has a cause in the map.

Two trial floorplans widened the channels instead, judged at global route with the same
thread count:

=====================================  ===============  ===============  ===============
figure                                 60 um, 30 um     78 um, 30 um     84 um, 24 um
                                       (``b0``)         (trial 1)        (trial 2)
=====================================  ===============  ===============  ===============
tracks over adjusted capacity          2,780            2,029            74
setup at global route, slow            +1.16 ns         +1.43 ns         +1.37 ns
detailed route time                    17 s             n/a              4 s
wire length                            3,210,190 um     n/a              3,019,676 um
final slow setup, fast hold (flow)     +1.190, +0.061   n/a              +1.193, +0.053
hold buffers, on SRAM inputs           323, 0           n/a              399, 57
=====================================  ===============  ===============  ===============

Trial 2 removed the overflow, but was not kept. The floorplan of the architecture fixes
60 um channels and 30 um between pairs, and the SRAM clock advance is set so that the SRAM
inputs close hold without hold buffers, which trial 2 broke with 57. The overflow of the
frozen floorplan is against the adjusted capacity only and detailed routing is clean, so the
frozen floorplan stays. Trial 1 was run to global route only.

The layout of release 1.1 (rows from x 270.72 um, fill, decaps) ends its final global route
with 1,416 gcell edges over the adjusted capacity by 3,874 tracks, all with free tracks left
(closure run ``c11``, commit ``495bb7d``). ``make pictures`` now draws the flow's congestion
report of that route over the die (``doc/images/congestion.png``) and lists its clusters. The
report holds 979 gcells, 3,361 tracks horizontal and 513 vertical:

.. image:: ../doc/images/congestion.png
   :width: 480

=====================================================  =================  ======  ==========
region (um)                                            direction          tracks  nets
=====================================================  =================  ======  ==========
pin channel of SRAMs 2 and 3, x 1,073 to 1,289         horizontal          1,043  423
pin channel of SRAMs 0 and 1, x 1,080 to 1,289         horizontal          1,025  417
pin channel of SRAMs 4 and 5, x 1,094 to 1,282         horizontal          1,018  392
east strip, x 1,915 to 1,957, y 346 to 1,195           vertical              397  185
east ends of the three channels, x 1,764 to 1,908      horizontal            363  217 to 298
13 small clusters                                      both                   28
=====================================================  =================  ======  ==========

So it lies where release 1.0's did: 80% at the west mouths of the three 60 um SRAM pin
channels, from 40 um west of the SRAMs' edge to about 176 um inside, and the vertical part in
the strip between the SRAMs and the east edge, where the readout data runs to its pins. Each
mouth carries about 400 nets: about 300 nets of repair buffers, 60 to 69 capture-register
inputs and the SRAM pin nets west to the logic. Its gcells hold 30 to 32 wires
against an adjusted capacity of 19 to 22. The flow lowers the capacity of Metal2 by 65%,
Metal3 by 50% and Metal4 and Metal5 by 15% to speed up detailed routing, and every overflowing
edge still has free tracks at the full capacity. The tightest area, (1,108.8, 259.2) to
(1,137.6, 288.0) um, lies in the channel of SRAMs 0 and 1 at 128% of what detailed routing can
fill. After the repairs at global route, 4 and then 1 gcell edge held more wires than free
tracks.

Detailed routing closes there. It starts from 2,830 violations and ends with none, and its
marker snapshot with 19 left holds 13 of them in these channels on Metal5. The route repair on
the extracted database ends its second round with no routing or antenna violation. The growth
from 2,780 tracks in release 1.0 was not traced. The floorplan stays for the reasons above.

Worst paths
-----------

``make signoff`` now tabulates the five worst setup paths of each mode at the slow corner and
the five worst hold paths at the fast corner from sign-off's own timing reports, with what
limits each. The closure runs gave:

Run ``closure``, mode func, setup at slow_1p08V_125C (20 paths in 4 groups read):

====  ======================  =====================================  ===========================================  ==========  ===============================================
rank  path group              startpoint                             endpoint                                     slack (ns)  limited by (ns)
====  ======================  =====================================  ===========================================  ==========  ===============================================
1     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[3]$_DFF_PP0_``       1.094       max delay 8.00, 13 stages 6.25, setup 0.66
2     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[4]$_DFF_PP0_``       1.214       max delay 8.00, 12 stages 6.14, setup 0.65
3     core_clk (setup)        ``u_readout.u_sram_4.u_macro``         ``u_readout.capture_word[4][20]$_DFF_PP0_``  1.234       SRAM read 6.77, 3 stages 7.42, clock skew +0.90
4     core_clk (setup)        ``u_readout.u_sram_4.u_macro``         ``u_readout.capture_word[4][18]$_DFF_PP0_``  1.256       SRAM read 6.82, 3 stages 7.30, clock skew +0.81
5     core_clk (setup)        ``u_readout.u_sram_5.u_macro``         ``u_readout.capture_word[5][19]$_DFF_PP0_``  1.268       SRAM read 6.77, 3 stages 7.28, clock skew +0.82
====  ======================  =====================================  ===========================================  ==========  ===============================================

Run ``closure``, mode shift, setup at slow_1p08V_125C (15 paths in 3 groups read):

====  ======================  =====================================  ===========================================  ==========  ================================================
rank  path group              startpoint                             endpoint                                     slack (ns)  limited by (ns)
====  ======================  =====================================  ===========================================  ==========  ================================================
1     path delay (max delay)  ``core_rst_n``                         ``u_readout.capture_word[5][51]$_DFF_PP0_``  1.033       max delay 8.00, input delay 0.00, 48 stages 6.72
2     path delay (max delay)  ``core_rst_n``                         ``u_readout.capture_word[5][50]$_DFF_PP0_``  1.033       max delay 8.00, input delay 0.00, 48 stages 6.72
3     path delay (max delay)  ``core_rst_n``                         ``u_readout.capture_word[5][48]$_DFF_PP0_``  1.034       max delay 8.00, input delay 0.00, 48 stages 6.72
4     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[3]$_DFF_PP0_``       1.094       max delay 8.00, 13 stages 6.25, setup 0.66
5     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[4]$_DFF_PP0_``       1.214       max delay 8.00, 12 stages 6.14, setup 0.65
====  ======================  =====================================  ===========================================  ==========  ================================================

Run ``closure``, mode func, hold at fast_1p32V_m40C (15 paths in 3 groups read):

====  ===============  ==========================================  ===============================================  ==========  ===========================================
rank  path group       startpoint                                  endpoint                                         slack (ns)  limited by (ns)
====  ===============  ==========================================  ===============================================  ==========  ===========================================
1     core_clk (hold)  ``hit_data[54]``                            ``u_input.data_pin[54]$_DFF_PP0_``               0.078       input delay 0.00, 2 stages 0.12, hold -0.09
2     core_clk (hold)  ``l1a``                                     ``u_input.accept_pin$_DFF_PP0_``                 0.088       input delay 0.00, 1 stage 0.12, hold -0.10
3     core_clk (hold)  ``scan_in[4]``                              ``u_input.data_pin[121]$_DFF_PP0_``              0.092       input delay 0.00, 1 stage 0.12, hold -0.11
4     core_clk (hold)  ``u_trigger.u_vote.used[16][4]$_DFF_PP0_``  ``u_trigger.u_vote.layer_hit[16][1]$_DFF_PP0_``  0.095       1 stage 0.14, clock skew +0.09, hold -0.10
5     core_clk (hold)  ``u_trigger.u_vote.used[24][3]$_DFF_PP0_``  ``u_trigger.u_vote.layer_bin[25][7]$_DFF_PP0_``  0.100       1 stage 0.13, clock skew +0.07, hold -0.09
====  ===============  ==========================================  ===============================================  ==========  ===========================================

Run ``closure``, mode shift, hold at fast_1p32V_m40C (10 paths in 2 groups read):

====  ===============  ==========================================  ===============================================  ==========  ===========================================
rank  path group       startpoint                                  endpoint                                         slack (ns)  limited by (ns)
====  ===============  ==========================================  ===============================================  ==========  ===========================================
1     core_clk (hold)  ``hit_data[54]``                            ``u_input.data_pin[54]$_DFF_PP0_``               0.078       input delay 0.00, 2 stages 0.12, hold -0.09
2     core_clk (hold)  ``l1a``                                     ``u_input.accept_pin$_DFF_PP0_``                 0.088       input delay 0.00, 1 stage 0.12, hold -0.10
3     core_clk (hold)  ``scan_in[4]``                              ``u_input.data_pin[121]$_DFF_PP0_``              0.092       input delay 0.00, 1 stage 0.12, hold -0.11
4     core_clk (hold)  ``u_trigger.u_vote.used[16][4]$_DFF_PP0_``  ``u_trigger.u_vote.layer_hit[16][1]$_DFF_PP0_``  0.095       1 stage 0.14, clock skew +0.09, hold -0.10
5     core_clk (hold)  ``u_trigger.u_vote.used[24][3]$_DFF_PP0_``  ``u_trigger.u_vote.layer_bin[25][7]$_DFF_PP0_``  0.100       1 stage 0.13, clock skew +0.07, hold -0.09
====  ===============  ==========================================  ===============================================  ==========  ===========================================

Run ``closure-eco``, mode func, setup at slow_1p08V_125C (20 paths in 4 groups read):

====  =======================  ===========================================  =============================================  ==========  ===============================================
rank  path group               startpoint                                   endpoint                                       slack (ns)  limited by (ns)
====  =======================  ===========================================  =============================================  ==========  ===============================================
1     core_clk (setup)         ``u_readout.capture_word[4][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][16]$_DFFE_PP0P_``  0.958       16 stages 6.60, setup 0.33, uncertainty 0.25
2     core_clk (setup)         ``u_readout.capture_word[4][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[1][16]$_DFFE_PP0P_``  0.994       16 stages 6.56, setup 0.34, uncertainty 0.25
3     core_clk (setup)         ``u_readout.capture_word[4][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][51]$_DFFE_PP0P_``  1.003       16 stages 6.53, setup 0.35, uncertainty 0.25
4     core_clk (setup)         ``u_readout.capture_word[4][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[1][51]$_DFFE_PP0P_``  1.038       16 stages 6.52, setup 0.34, uncertainty 0.25
5     asynchronous (recovery)  ``u_core_reset.released$_DFF_PN0_``          ``u_readout.capture_word[5][51]$_DFF_PP0_``    1.216       45 stages 6.48, recovery 0.25, uncertainty 0.25
====  =======================  ===========================================  =============================================  ==========  ===============================================

Run ``closure-eco``, mode shift, setup at slow_1p08V_125C (15 paths in 3 groups read):

====  ======================  =====================================  ===========================================  ==========  ================================================
rank  path group              startpoint                             endpoint                                     slack (ns)  limited by (ns)
====  ======================  =====================================  ===========================================  ==========  ================================================
1     path delay (max delay)  ``core_rst_n``                         ``u_readout.capture_word[5][51]$_DFF_PP0_``  0.945       max delay 8.00, input delay 0.00, 48 stages 6.80
2     path delay (max delay)  ``core_rst_n``                         ``u_readout.capture_word[5][50]$_DFF_PP0_``  0.945       max delay 8.00, input delay 0.00, 48 stages 6.80
3     path delay (max delay)  ``core_rst_n``                         ``u_readout.capture_word[5][48]$_DFF_PP0_``  0.946       max delay 8.00, input delay 0.00, 48 stages 6.80
4     path delay (max delay)  ``u_slave.held_address[8]$_DFFE_PP_``  ``u_registers.read_data[4]$_DFF_PP0_``       1.435       max delay 8.00, 13 stages 5.94, setup 0.63
5     path delay (max delay)  ``core_rst_n``                         ``u_readout.capture_word[0][53]$_DFF_PP0_``  1.573       max delay 8.00, input delay 0.00, 37 stages 6.19
====  ======================  =====================================  ===========================================  ==========  ================================================

Run ``closure-eco``, mode func, hold at fast_1p32V_m40C (15 paths in 3 groups read):

====  =================  =================  ======================================  ==========  ===========================================
rank  path group         startpoint         endpoint                                slack (ns)  limited by (ns)
====  =================  =================  ======================================  ==========  ===========================================
1     fabric_clk (hold)  ``ahb_haddr[10]``  ``u_slave.held_address[10]$_DFFE_PP_``  0.138       input delay 0.00, 3 stages 0.11, hold -0.10
2     fabric_clk (hold)  ``ahb_haddr[9]``   ``u_slave.held_address[9]$_DFFE_PP_``   0.139       input delay 0.00, 3 stages 0.11, hold -0.10
3     fabric_clk (hold)  ``ahb_haddr[11]``  ``u_slave.held_address[11]$_DFFE_PP_``  0.141       input delay 0.00, 3 stages 0.11, hold -0.10
4     fabric_clk (hold)  ``ahb_haddr[6]``   ``u_slave.held_address[6]$_DFFE_PP_``   0.143       input delay 0.00, 3 stages 0.12, hold -0.10
5     fabric_clk (hold)  ``ahb_haddr[7]``   ``u_slave.held_address[7]$_DFFE_PP_``   0.143       input delay 0.00, 3 stages 0.12, hold -0.10
====  =================  =================  ======================================  ==========  ===========================================

Run ``closure-eco``, mode shift, hold at fast_1p32V_m40C (10 paths in 2 groups read):

====  =================  =================  ======================================  ==========  ===========================================
rank  path group         startpoint         endpoint                                slack (ns)  limited by (ns)
====  =================  =================  ======================================  ==========  ===========================================
1     fabric_clk (hold)  ``ahb_haddr[10]``  ``u_slave.held_address[10]$_DFFE_PP_``  0.138       input delay 0.00, 3 stages 0.11, hold -0.10
2     fabric_clk (hold)  ``ahb_haddr[9]``   ``u_slave.held_address[9]$_DFFE_PP_``   0.139       input delay 0.00, 3 stages 0.11, hold -0.10
3     fabric_clk (hold)  ``ahb_haddr[11]``  ``u_slave.held_address[11]$_DFFE_PP_``  0.141       input delay 0.00, 3 stages 0.11, hold -0.10
4     fabric_clk (hold)  ``ahb_haddr[6]``   ``u_slave.held_address[6]$_DFFE_PP_``   0.143       input delay 0.00, 3 stages 0.12, hold -0.10
5     fabric_clk (hold)  ``ahb_haddr[7]``   ``u_slave.held_address[7]$_DFFE_PP_``   0.143       input delay 0.00, 3 stages 0.12, hold -0.10
====  =================  =================  ======================================  ==========  ===========================================

With the period cut by 10% (7.485 ns), each setup slack above would shrink by about 0.83 ns,
and a crossing bound set to one period less its uncertainty would follow it. The first
change would be to the readout's word path, from the capture registers in the pin channels
to the skid buffer in the east strip. In the ECO it is the worst functional path (16 stages,
6.60 ns) and would keep about 0.13 ns. The same read data passes the SRAM's own 6.8 ns
clock-to-output first, so the capture registers cannot move closer to the skid buffer. A
register stage after the six-way word select would split the path, which is an RTL change
and was not tried.

Claims
------

The specification now gives the measured size, 35,888 logic cells by sign-off's count
(38,193 at synthesis), and its cause, the ghost filter's look-ahead of three windows added
after freeze. ``KEYS`` stays at 29, and no function was added or removed.

The README listed fill after the electrical repair as unchecked. The repair stage judges the
functional mode at slow and fast on the routed database before fill. Sign-off then judges
the final, filled database in both modes at all three corners (electrical, 19 of 19 items in
both closure runs), and fill cells have no signal pins and add no wire. Nothing went
unchecked, and the item is closed.

Closure run
-----------

``make signoff`` ran on a clean clone of commit ``2de3152`` with an empty build folder, at
eight threads for the flow (``CPUS=0-7 NUM_CORES=8 SYNTH_THREADS=8``), in 44 minutes from
synthesis to the last check of the ECO. Its last lines per level::

    antenna deck, frozen layout:
    total 0 markers in 31 categories, 0 of them in 6 RM_IHPSG13_1P_512x64_c2_bm_bist, 1062 s
    antenna deck, frozen layout without SRAM diodes (must fail):
    total 16 markers in 31 categories, 16 of them in 6 RM_IHPSG13_1P_512x64_c2_bm_bist, 1033 s
    sign-off verdict: SIGNOFF PASS iguana_acf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff passed: SIGNOFF PASS

    antenna deck, ECO layout:
    total 0 markers in 31 categories, 0 of them in 6 RM_IHPSG13_1P_512x64_c2_bm_bist, 1194 s
    ECO sign-off verdict: SIGNOFF PASS iguana_acf_eco: 31 passed; not applicable: rebuilt, levels, faults
    make eco-signoff passed: SIGNOFF PASS

The goals check of both runs held the die area of 2,989,245.77 um2 within its bounds, and
signoff/pending stays empty. The project's checks passed on both levels: scan shift (9
chains, 1,402 cycles) and reset simulation of both netlists, layout check and its negatives,
hand-off check of both folders and its negatives, the ECO's cell check and its negatives,
and the worst-path tables. Before and after:

====================================  ==============  ==============  ==============  ==============
figure                                ``full6``       ``closure``     ``eco2``        ``closure-eco``
====================================  ==============  ==============  ==============  ==============
commit                                ``0414e8f``     ``2de3152``     ``0414e8f``     ``2de3152``
verdict, checks passed                PASS, 29        PASS, 30        PASS, 30        PASS, 31
setup slack, func, slow               +1.094 ns       +1.094 ns       +0.958 ns       +0.958 ns
setup slack, shift, slow              +1.033 ns       +1.033 ns       +0.945 ns       +0.945 ns
hold slack, fast                      +0.078 ns       +0.078 ns       +0.138 ns       +0.138 ns
cell area                             732,256 um2     732,256 um2     787,965 um2     787,965 um2
die area goal                         not set         met             not set         met
abstract on TopMetal2                 whole block     none            whole block     none
antenna deck by layer step            not run         0 markers       not run         0 markers
static drop, VDD and VSS              0.053, 0.064%   0.053, 0.064%   0.060, 0.075%   0.060, 0.075%
power on the workload                 48.4 mW         48.4 mW         49.9 mW         49.9 mW
====================================  ==============  ==============  ==============  ==============

The layout is the same as ``full6``'s: the keep-out's obstruction changed only on TopVia2 and
TopMetal2, which no signal or supply uses. The goals check now holds five items, the die area
among them, and the record check found every main figure within its 2% of runs/signoff.csv.
The abstract rows of ``full6`` and ``eco2`` come from the obstruction
put back by hand on the frozen routed database, as above.

Not run: the kit's extra DRC rules and density rules, as before. The typical corner was
not read by the worst-path tables.
