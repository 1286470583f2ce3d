Release 1.3
===========

Release 1.3 is release 1.2.1 with spare cells and a metal-programmable revision field in the
base layers of both levels. The function, the ports, the outline, the pins, the SRAM
placements, the keep-out, the supply grid and the power goals are those of release 1.2.1. No
metal-only change is made in this release.

The closure run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``74d91ea`` (``CPUS=0-7 NUM_CORES=8 SYNTH_THREADS=8 ECO_CPUS=0-7 ECO_THREADS=8``), which gave
sign-off runs ``c13`` (frozen design) and ``c13-eco`` (ECO) and the project's own checks of
both levels, from 13:49 to 15:57 on 2026-12-21. It exited 0, with SIGNOFF PASS at both levels
and every own check passing. ``make release`` on the same build then gave ``release13`` and
``release13-eco``.

A first closure run on ``a0766aa`` passed sign-off of the frozen design (SIGNOFF PASS, 29 checks,
the same figures as ``c13``), but its hand-off check failed, because the spare cells' outputs
and the revision field's open tie outputs drive no net and so have no parasitics. The check
now counts them as open outputs (833: 750 spares, 75 open high ties of the clusters and 8 of
the revision field) and still fails on any other driver without parasitics (commit
``74d91ea``). ``make signoff`` therefore stopped before the ECO level. The hand-off check and its
negatives then passed on the same build with the fix, and the ECO level's sign-off, started by
hand on that build, was cut off when the machine was restarted, which also emptied the build
folder with its logs. ``c13`` is the full run on the fixed commit, from a clean checkout, with
nothing run by hand.

Changes
-------

Each change has a record of its own.

- Spare cells: 750 in 75 clusters with 300 tie cells, inserted after global placement at
  planned places and kept through repair, the tree, routing, fill and the ECO ("Spare cells
  and revision field"; specification, section Metal-only fixes; review items DR-29 to DR-38).
- The version field of ``ID`` from a revision field of eight tie-cell pairs, one module
  ``acf_revision`` beside the other wrappers, value 8'h01.
- A metal-only trial patch on a copy of the frozen layout ("Spare-cell trial of a metal-only
  fix").
- The readout's output registers and skid buffer are left to the placer, after a trial that
  held them in the east strip cost 1.2 ns inside ("East-edge output registers").
- The hold buffers on SRAM write-data inputs are planned ("Hold buffers on SRAM inputs").
- The global route is kept on the flow's tracks ("Metal4 capacity of the global route").
- The hand-off check counts the spares' open outputs, and scan simulation and the power
  breakdown treat the spare flip-flops as the plan does.

Before and after
----------------

Sign-off figures, setup at the slow corner and hold at the fast corner, in ns.

================================  ==================  ==================  ==================  ==================
figure                            ``c121``            ``c13``             ``c121-eco``        ``c13-eco``
================================  ==================  ==================  ==================  ==================
setup, func                       +1.362              +1.317              +1.073              +1.098
setup, shift                      +1.634              +1.958              +1.429              +1.900
hold                              +0.105              +0.109              +0.120              +0.098
latest gated branch at fast       +0.033              +0.024              +0.053              +0.031
model check slow / typ / fast     3.8 / 1.6 / 0.9 ps  3.4 / 1.4 / 1.1 ps  4.2 / 1.4 / 0.9 ps  3.6 / 1.6 / 1.3 ps
RTL check, points proved          18,154 of 18,154    18,154 of 18,154    18,154 of 18,154    18,154 of 18,154
global-route overflow             565 tracks          410 tracks          n/a                 n/a
hold buffers, share of cell area  1.00% (641 cells)   1.00% (630 cells)   2.16%               1.45% (1,231 cells)
hold buffers on SRAM inputs       6                   8                   23                  10
spare and tie cells               0                   1,050               0                   1,050
cell area                         745,210 um2         761,912 um2         794,760 um2         805,702 um2
utilization with the SRAMs        57.9%               58.5%               59.7%               60.1%
power on the workload, typ        40.80 mW            41.74 mW            41.99 mW            42.71 mW
setup, fill joined to VSS         +1.016              +0.833              +0.617              +0.637
setup, without the fill           +1.163              +1.149              +0.935              +0.935
static drop, VDD / VSS            0.105 / 0.044%      0.109 / 0.042%      0.071 / 0.047%      0.071 / 0.051%
================================  ==================  ==================  ==================  ==================

The ``c121`` and ``c121-eco`` columns are the run record "Release 1.2.1". The gated branch row
is ``make clock-branches`` on sign-off's fast parasitics. The overflow is the final table of
the global route. The model check row is the largest difference over the 284 arrivals of each
corner. The hold buffer rows come from the layout check's cell report on each final DEF, which
leaves the spares out of the cell area that the share divides; ``c121-eco``'s count on SRAM
inputs was taken on its rebuild (section Kept). The fill rows are the worst setup path at slow
from ``make fill-effect`` and ``make eco-fill-effect``.

The frozen design's worst setup path moved from the vote keys' offsets (+1.362 ns in ``c121``)
to the AHB-Lite read path, ``u_input.valid_pin`` to ``u_registers.read_data[2]`` (+1.317 ns),
which the trial layouts had already shown and which no spare lies on. Shift-mode setup rose by
0.32 ns on the same read path's crossing (``u_slave.held_address[8]`` to
``u_registers.read_data[2]``, +1.958 ns). Setup with the fill joined to VSS fell from +1.016 to
+0.833 ns and stays positive. After the ECO the worst path is the readout's capture registers
into the skid buffer, as in ``c121-eco``, with +1.098 ns against +1.073 ns, and hold keeps
+0.098 ns, above the release's +0.063 ns.

Verdicts
--------

The closure runs::

    SIGNOFF PASS iguana_acf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS iguana_acf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make signoff passed: SIGNOFF PASS
    make eco-signoff passed: SIGNOFF PASS

Every own check of the frozen level passed: the scan-shift (9 chains, 1,402 cycles) and X
simulations of the netlist, the layout check with the spare section and its negatives, the
pictures, the pin table, the hand-off views and check with their negatives (833 open outputs
counted), the model check and its negative, the worst-path, power and power breakdown tables
with their negatives, the antenna deck by layer step (0 markers on the layout, and 14 markers,
10 of them on SRAM gates, on the layout without its SRAM diodes, as the negative requires) and
the fill measurement. Every own check of the ECO level passed as well: the ECO check (0 banned
of 155,214 components, 6 of 6 SRAM placements and 1,050 of 1,050 spare cells kept) and its
negatives, which fail on the frozen layout (14,912 banned instances), on a copy with an SRAM
moved and on a copy with one spare's master changed, the scan-shift and X simulations, the
hand-off views and check with their negatives, the model check and its negative, the tables,
the antenna deck (0 markers) and the fill measurement. ``make signoff`` exited 0.

The release runs, ``make release`` on the same build::

    SIGNOFF PASS iguana_acf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iguana_acf_eco: 31 passed; not applicable: rebuilt, levels, faults

``make release`` ran from 15:57 to 17:15 and exited 0. Both release runs compared the 17
recorded figures with runs/signoff.csv and passed. A release of over 10,000 cells leaves the
kit's extra rules out, so they ran in the closure runs only.

Kept
----

Against release 1.2.1, with ``cmp`` and ``diff``: release 1.2.1's layouts were rebuilt for the
comparison with ``make final`` and ``make eco`` on a checkout of ``32ac964`` (8 threads, as
``c121``). Its pin table was written by the project's pin-table script from each level's final
DEF, as ``make handoff`` writes it.

============================================  ========================  ========================
compared with release 1.2.1                   frozen design             after the ECO
============================================  ========================  ========================
pin table CSV of the hand-off folder          byte for byte equal       byte for byte equal
six SRAMs, places and orientations            equal                     equal
DIEAREA and the 710 ROW lines (the core)      equal                     equal
SPECIALNETS (the supply grid, 55,995 lines)   equal                     equal
PINS section of the DEF                       equal but one net name    equal but one net name
============================================  ========================  ========================

The one difference in the DEF's PINS section is the name of the net on ``scan_out[7]``
(``scan_out[7]`` against ``scan_out_buffered_7``); the pin's shape and place are the same, and
the pin table does not carry net names. The keep-out and its route box hold no shape (layout
check, hand-off check), and the ECO passed sign-off's frozen check against the new frozen
database with no banned instance left.

Findings of the 1.2.1 review, on this layout
--------------------------------------------

- East-edge outputs (``scripts/east_outputs.py`` on each level's final DEF): of the 99 east-edge
  output ports, 65 have their port buffer and 71 their source register west of the SRAM stack
  on the frozen layout, and 65 and 71 after the ECO. The specification's floorplan now leaves
  the readout's output registers and skid buffer to the placer and places the candidate output
  registers beside the best two, because the trials that held them east cost 1.37 and 1.2 ns
  on the paths into them for no gain at the ports (run record "East-edge output registers").
  The ``ro_*`` outputs keep +2.211 ns (frozen) and +2.089 ns (ECO) of setup at slow.
- Metal4 capacity: the final global route of ``c13`` ran on the flow's tracks with the fix of
  release 1.3 (run record "Metal4 capacity of the global route"), with 410 tracks of overflow.
- Hold buffers on SRAM inputs: 8 on the frozen layout and 10 after the ECO, all on A_DIN
  pins, as the specification now plans (run record "Hold buffers on SRAM inputs").
- README: short, with the history in the release notes and the run records.

Power
-----

Sign-off's power check on the bench's workload run (``test=workload``, seed 1) in the
functional mode at the typical corner (1.20 V, 25 C). Glitch power and the metal fill are left
out, as before.

=====================  ==========  ==========  ==============  ==============
part (mW)              ``c121``    ``c13``     ``c121-eco``    ``c13-eco``
=====================  ==========  ==========  ==============  ==============
clock network          5.493       6.289       5.679           6.524
registers              10.316      10.657      10.373          10.709
combinational logic    3.876       3.691       4.819           4.373
SRAMs                  21.114      21.102      21.115          21.103
total                  40.799      41.739      41.986          42.709
internal               34.748      35.549      35.238          35.897
switching              5.976       6.115       6.675           6.740
leakage                0.075       0.075       0.072           0.072
=====================  ==========  ==========  ==============  ==============

The power breakdown of ``c13`` books 1.030 mW to the spare cells: 0.378 mW at the spare
flip-flops' clock pins and 0.651 mW in the clock tree's buffers that serve them. After the ECO
the breakdown books them 1.084 mW (0.378 and 0.706 mW). Against release 1.2.1 the frozen level
rises by 0.94 mW and the ECO level by 0.72 mW, less than the spares' share, because the
combinational logic came out lower. The spares' leakage is too small to show in the leakage
row. The goals of the two configurations, 43.6 and 44.7 mW, hold with 1.86 and 1.99 mW to
spare.

Layer densities and scan outputs
--------------------------------

The kit's density deck, run as ``make density`` runs it, on the closure build's GDS of each
level (runs ``density13`` and ``density13-eco``):

==========  ==========  ========  ========
layer       limits      frozen    ECO
==========  ==========  ========  ========
Activ       35 to 55%   36.28%    36.33%
GatPoly     15%         23.92%    23.44%
Metal1      35 to 60%   38.76%    38.62%
Metal2      35 to 60%   37.61%    37.20%
Metal3      35 to 60%   38.06%    37.72%
Metal4      35 to 60%   42.87%    42.65%
Metal5      35 to 60%   50.28%    50.18%
TopMetal1   25 to 70%   34.88%    34.88%
TopMetal2   25 to 70%   0.00%     0.00%
==========  ==========  ========  ========

Every rule of the block's layers is met at both levels; the deck names TM2.c alone, the chip's
TopMetal2.

Hold at the scan outputs at fast from the hand-off check of ``c13`` and ``c13-eco``, the same
in both modes (ns):

============  ======  ======
port          frozen  ECO
============  ======  ======
scan_out[0]   0.355   0.340
scan_out[1]   0.392   0.437
scan_out[2]   0.271   0.259
scan_out[3]   0.329   0.376
scan_out[4]   0.241   0.243
scan_out[5]   0.386   0.411
scan_out[6]   0.173   0.178
scan_out[7]   0.165   0.162
scan_out[8]   0.185   0.180
============  ======  ======

Not run or open
---------------

- No metal-only patch is signed off in full. The trial patch ran sign-off's slack check alone,
  used inverters only, and no spare flip-flop, multiplexer or reset connection.
- A patch gate at the full reach behind a drive-1 source costs about 1.2 ns at slow with the
  kit update's raised capacitance (specification, section Spare cell reach), more than the
  ECO's worst slack, so a patch on the worst paths needs a closer cluster or a stronger gate.
- The test-coverage cost of a patched register left out of the scan chains is an estimate,
  not a fault simulation.
- The spare flip-flops cost about 1 mW of clock power on the workload.
- The items that stay open from release 1.2.1 stay open (release notes, section What stays open
  in 1.3).
- Not run: a flat timing run of the chip with the block, and the density rules over the
  merged chip.

Worst paths
-----------

From ``make worst-paths`` on ``c13`` and ``c13-eco``.

Frozen design (``c13``)
~~~~~~~~~~~~~~~~~~~~~~~

Worst setup paths of mode func at slow_1p08V_125C, from
``build/signoff/iguana_acf/timing/func/slow_1p08V_125C/setup.rpt`` (20 paths in 4 groups):

====  ================  ===============================  ===========================================  ==========  ===============================================
rank  path group        startpoint                       endpoint                                     slack (ns)  limited by (ns)
====  ================  ===============================  ===========================================  ==========  ===============================================
1     core_clk (setup)  ``u_input.valid_pin$_DFF_PP0_``  ``u_registers.read_data[2]$_DFF_PP0_``       1.317       15 stages 6.26, setup 0.40, uncertainty 0.25
2     core_clk (setup)  ``u_readout.u_sram_4.u_macro``   ``u_readout.capture_word[4][47]$_DFF_PP0_``  1.661       SRAM read 6.77, 2 stages 6.89, clock skew +0.80
3     core_clk (setup)  ``u_readout.u_sram_5.u_macro``   ``u_readout.capture_word[5][47]$_DFF_PP0_``  1.663       SRAM read 6.77, 2 stages 6.89, clock skew +0.81
4     core_clk (setup)  ``u_readout.u_sram_4.u_macro``   ``u_readout.capture_word[4][28]$_DFF_PP0_``  1.666       SRAM read 6.78, 2 stages 6.91, clock skew +0.83
5     core_clk (setup)  ``u_readout.u_sram_3.u_macro``   ``u_readout.capture_word[3][29]$_DFF_PP0_``  1.667       SRAM read 6.77, 2 stages 6.90, clock skew +0.83
====  ================  ===============================  ===========================================  ==========  ===============================================

Worst setup paths of mode shift at slow_1p08V_125C, from
``build/signoff/iguana_acf/timing/shift/slow_1p08V_125C/setup.rpt`` (15 paths in 3 groups):

====  ======================  =====================================  =======================================  ==========  ==========================================
rank  path group              startpoint                             endpoint                                 slack (ns)  limited by (ns)
====  ======================  =====================================  =======================================  ==========  ==========================================
1     path delay (max delay)  ``u_slave.held_address[8]$_DFFE_PP_``  ``u_registers.read_data[2]$_DFF_PP0_``   1.958       max delay 8.00, 14 stages 5.64, setup 0.40
2     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[1]$_DFF_PP0_``   2.067       max delay 8.00, 11 stages 5.38, setup 0.55
3     path delay (max delay)  ``u_slave.held_address[5]$_DFFE_PP_``  ``u_registers.read_data[3]$_DFF_PP0_``   2.162       max delay 8.00, 12 stages 5.39, setup 0.45
4     path delay (max delay)  ``u_slave.held_address[4]$_DFFE_PP_``  ``u_registers.read_data[16]$_DFF_PP0_``  2.187       max delay 8.00, 14 stages 5.31, setup 0.50
5     path delay (max delay)  ``u_slave.held_address[8]$_DFFE_PP_``  ``u_registers.read_data[10]$_DFF_PP0_``  2.277       max delay 8.00, 12 stages 5.22, setup 0.50
====  ======================  =====================================  =======================================  ==========  ==========================================

Worst hold paths of mode func at fast_1p32V_m40C, from
``build/signoff/iguana_acf/timing/func/fast_1p32V_m40C/hold.rpt`` (15 paths in 3 groups):

====  ===============  ==============  ===================================  ==========  ===========================================
rank  path group       startpoint      endpoint                             slack (ns)  limited by (ns)
====  ===============  ==============  ===================================  ==========  ===========================================
1     core_clk (hold)  ``scan_in[3]``  ``u_input.data_pin[92]$_DFF_PP0_``   0.109       input delay 0.00, 1 stage 0.12, hold -0.11
2     core_clk (hold)  ``scan_in[6]``  ``u_input.data_pin[189]$_DFF_PP0_``  0.110       input delay 0.00, 1 stage 0.12, hold -0.11
3     core_clk (hold)  ``hit_valid``   ``u_input.valid_pin$_DFF_PP0_``      0.116       input delay 0.00, 1 stage 0.14, hold -0.12
4     core_clk (hold)  ``l1a``         ``u_input.accept_pin$_DFF_PP0_``     0.128       input delay 0.00, 1 stage 0.12, hold -0.10
5     core_clk (hold)  ``hit_first``   ``u_input.first_pin$_DFF_PP0_``      0.128       input delay 0.00, 2 stages 0.18, hold -0.09
====  ===============  ==============  ===================================  ==========  ===========================================

Worst hold paths of mode shift at fast_1p32V_m40C, from
``build/signoff/iguana_acf/timing/shift/fast_1p32V_m40C/hold.rpt`` (10 paths in 2 groups):

====  ===============  ==============  ===================================  ==========  ===========================================
rank  path group       startpoint      endpoint                             slack (ns)  limited by (ns)
====  ===============  ==============  ===================================  ==========  ===========================================
1     core_clk (hold)  ``scan_in[3]``  ``u_input.data_pin[92]$_DFF_PP0_``   0.109       input delay 0.00, 1 stage 0.12, hold -0.11
2     core_clk (hold)  ``scan_in[6]``  ``u_input.data_pin[189]$_DFF_PP0_``  0.110       input delay 0.00, 1 stage 0.12, hold -0.11
3     core_clk (hold)  ``hit_valid``   ``u_input.valid_pin$_DFF_PP0_``      0.116       input delay 0.00, 1 stage 0.14, hold -0.12
4     core_clk (hold)  ``l1a``         ``u_input.accept_pin$_DFF_PP0_``     0.128       input delay 0.00, 1 stage 0.12, hold -0.10
5     core_clk (hold)  ``hit_first``   ``u_input.first_pin$_DFF_PP0_``      0.128       input delay 0.00, 2 stages 0.18, hold -0.09
====  ===============  ==============  ===================================  ==========  ===========================================

After the ECO (``c13-eco``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup paths of mode func at slow_1p08V_125C, from
``build/signoff/iguana_acf_eco/timing/func/slow_1p08V_125C/setup.rpt`` (20 paths in 4 groups):

====  ================  =======================================================  ===================================================  ==========  ============================================
rank  path group        startpoint                                               endpoint                                             slack (ns)  limited by (ns)
====  ================  =======================================================  ===================================================  ==========  ============================================
1     core_clk (setup)  ``u_readout.capture_word[0][24]$_DFF_PP0_``              ``u_readout.u_skid.entry[0][36]$_DFFE_PP0P_``        1.099       20 stages 6.51, setup 0.33, uncertainty 0.25
2     core_clk (setup)  ``u_readout.capture_word[0][24]$_DFF_PP0_``              ``u_readout.u_skid.entry[1][36]$_DFFE_PP0P_``        1.100       20 stages 6.48, setup 0.34, uncertainty 0.25
3     core_clk (setup)  ``u_registers.g_layer[3].offset_register[1]$_DFF_PP0_``  ``u_trigger.u_vote.g_key[3].held_bin[6]$_DFF_PP0_``  1.102       18 stages 6.22, setup 0.50, uncertainty 0.25
4     core_clk (setup)  ``u_input.valid_pin$_DFF_PP0_``                          ``u_builder.g_pair[2].stage[0][5]$_DFF_PP0_``        1.304       31 stages 6.28, setup 0.34, uncertainty 0.25
5     core_clk (setup)  ``u_input.valid_pin$_DFF_PP0_``                          ``u_builder.g_pair[0].stage[0][5]$_DFF_PP0_``        1.304       31 stages 6.27, setup 0.33, uncertainty 0.25
====  ================  =======================================================  ===================================================  ==========  ============================================

Worst setup paths of mode shift at slow_1p08V_125C, from
``build/signoff/iguana_acf_eco/timing/shift/slow_1p08V_125C/setup.rpt`` (15 paths in 3 groups):

====  ======================  =====================================  ======================================  ==========  ==========================================
rank  path group              startpoint                             endpoint                                slack (ns)  limited by (ns)
====  ======================  =====================================  ======================================  ==========  ==========================================
1     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[1]$_DFF_PP0_``  1.900       max delay 8.00, 11 stages 5.57, setup 0.53
2     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[5]$_DFF_PP0_``  2.022       max delay 8.00, 12 stages 5.56, setup 0.42
3     path delay (max delay)  ``u_slave.held_address[8]$_DFFE_PP_``  ``u_registers.read_data[0]$_DFF_PP0_``  2.030       max delay 8.00, 13 stages 5.51, setup 0.46
4     path delay (max delay)  ``u_slave.held_address[5]$_DFFE_PP_``  ``u_registers.read_data[3]$_DFF_PP0_``  2.039       max delay 8.00, 12 stages 5.49, setup 0.47
5     path delay (max delay)  ``u_slave.held_address[8]$_DFFE_PP_``  ``u_registers.read_data[8]$_DFF_PP0_``  2.132       max delay 8.00, 11 stages 5.31, setup 0.56
====  ======================  =====================================  ======================================  ==========  ==========================================

Worst hold paths of mode func at fast_1p32V_m40C, from
``build/signoff/iguana_acf_eco/timing/func/fast_1p32V_m40C/hold.rpt`` (15 paths in 3 groups):

====  ===============  ================  ===================================  ==========  =================================================
rank  path group       startpoint        endpoint                             slack (ns)  limited by (ns)
====  ===============  ================  ===================================  ==========  =================================================
1     core_clk (hold)  ``scan_in[4]``    ``u_input.data_pin[127]$_DFF_PP0_``  0.098       input delay 0.00, 1 stage 0.12, hold -0.11
2     core_clk (hold)  ``scan_in[3]``    ``u_input.data_pin[92]$_DFF_PP0_``   0.104       input delay 0.00, 1 stage 0.13, hold -0.11
3     core_clk (hold)  ``scan_in[6]``    ``u_input.data_pin[189]$_DFF_PP0_``  0.107       input delay 0.00, 2 stages 0.15, hold -0.09
4     core_clk (hold)  ``hit_first``     ``u_input.first_pin$_DFF_PP0_``      0.109       input delay 0.00, 2 stages 0.17, clock skew +0.10
5     core_clk (hold)  ``hit_data[59]``  ``u_input.data_pin[59]$_DFF_PP0_``   0.110       input delay 0.00, 4 stages 0.18, clock skew +0.11
====  ===============  ================  ===================================  ==========  =================================================

Worst hold paths of mode shift at fast_1p32V_m40C, from
``build/signoff/iguana_acf_eco/timing/shift/fast_1p32V_m40C/hold.rpt`` (10 paths in 2 groups):

====  ===============  ================  ===================================  ==========  =================================================
rank  path group       startpoint        endpoint                             slack (ns)  limited by (ns)
====  ===============  ================  ===================================  ==========  =================================================
1     core_clk (hold)  ``scan_in[4]``    ``u_input.data_pin[127]$_DFF_PP0_``  0.098       input delay 0.00, 1 stage 0.12, hold -0.11
2     core_clk (hold)  ``scan_in[3]``    ``u_input.data_pin[92]$_DFF_PP0_``   0.104       input delay 0.00, 1 stage 0.13, hold -0.11
3     core_clk (hold)  ``scan_in[6]``    ``u_input.data_pin[189]$_DFF_PP0_``  0.107       input delay 0.00, 2 stages 0.15, hold -0.09
4     core_clk (hold)  ``hit_first``     ``u_input.first_pin$_DFF_PP0_``      0.109       input delay 0.00, 2 stages 0.17, clock skew +0.10
5     core_clk (hold)  ``hit_data[59]``  ``u_input.data_pin[59]$_DFF_PP0_``   0.110       input delay 0.00, 4 stages 0.18, clock skew +0.11
====  ===============  ================  ===================================  ==========  =================================================
