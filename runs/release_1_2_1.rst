Release 1.2.1
=============

Release 1.2.1 is release 1.2 with its margins traced and restored, and with every own check
passing. The outline, the pins, the SRAM placements, the supply grid and the port behaviour are
those of release 1.2, and so are the power goals.

The closure run is ``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
``32ac964`` (``CPUS=0-7 NUM_CORES=8 SYNTH_THREADS=8``), which gave sign-off runs ``c121``
(frozen design) and ``c121-eco`` (ECO) and the project's own checks of both levels, in
2 hours 33 minutes. ``make release`` on the same build then gave ``release121`` and
``release121-eco``.

Changes
-------

Each change has a record of its own, with its trials and the attempts that were not kept.

- The Liberty views of release 1.2's ECO missed the model check at one output by 0.9 ps. The
  views' arcs come out a few ps late where a cell near the port ramps slowly, so a buffer now
  stands beside the source of every output path whose port driver ramped over 0.5 ns, in the
  clock-tree step and in the ECO ("Timing views and slow ramps at the outputs").
- The SRAM diodes no longer push the SRAM input tie cells out of the pin channels, or move the
  clock tree's cells ("SRAM channel mouths").
- Each reset is distributed by a buffer tree planned from the placed loads, five levels deep
  for ``core_rst_n``, in place of the chains that repair had built, and hold is repaired to
  0.15 ns ("Reset trees"; the specification, section Reset distribution).
- The late gated branches of release 1.2 came from a tree wire out of a crowded channel mouth
  and are on time with the two changes above ("Gated clock branches").
- The record builder's hit counts are written as ripple sums, so sign-off's RTL check proves
  every compare point ("Proof of the record builder's hit counts").
- The specification and the integration notes require a core reset after a scan load before
  functional operation (review item DR-24).

Before and after
----------------

Sign-off figures, setup at the slow corner and hold at the fast corner, in ns.

================================  ==================  ==================  ==================  ==================
figure                            ``c12``             ``c121``            ``c12-eco``         ``c121-eco``
================================  ==================  ==================  ==================  ==================
setup, func                       +0.745              +1.362              +0.923              +1.073
setup, shift                      +0.575              +1.634              +1.053              +1.429
worst reset path, shift           +0.575, 47 cells    +4.630, 10 cells    +1.053, 44 cells    +4.627, 10 cells
hold                              +0.100              +0.105              +0.024              +0.120
latest gated branch at fast       +0.215              +0.033              +0.246              +0.053
model check slow / typ / fast     4.3 / 2.7 / 1.2 ps  3.8 / 1.6 / 0.9 ps  5.9 / 2.4 / 1.2 ps  4.2 / 1.4 / 0.9 ps
RTL check, points proved          18,124 of 18,154    18,154 of 18,154    18,124 of 18,154    18,154 of 18,154
global-route overflow             4,588 tracks        565 tracks          n/a                 n/a
hold buffers, share of cell area  2.47%               1.00% (641 cells)   1.90%               2.16%
cell area                         759,247 um2         745,210 um2         794,747 um2         794,760 um2
power on the workload, typ        41.19 mW            40.80 mW            42.06 mW            41.99 mW
setup, fill joined to VSS         +0.338              +1.016              +0.265              +0.617
setup, without the fill           +0.651              +1.163              +0.766              +0.935
================================  ==================  ==================  ==================  ==================

The reset path figures are a query of the worst path from ``core_rst_n`` on sign-off's slow
parasitics in shift mode (the same query gives +0.518 ns on ``c12`` and +1.007 ns on
``c12-eco``, where sign-off's own figures were +0.575 and +1.053 ns); sign-off's worst shift
path is now the AHB-Lite crossing into ``u_registers.read_data``. The gated branch row is ``make
clock-branches`` on sign-off's fast parasitics. The overflow is the final table of the global
route. The model check row is the largest difference over the 284 arrivals of each corner.
The two fill rows are the worst setup path at slow from ``make fill-effect`` and ``make
eco-fill-effect``, which extract each layout once with the fill left out, as sign-off does,
and once with every fill shape joined to VSS.

Verdicts
--------

The closure runs::

    SIGNOFF PASS iguana_acf: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS iguana_acf_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    make eco-signoff passed: SIGNOFF PASS
    make signoff exit 0

Every own check of both levels passed: the scan-shift and X simulations of the netlists, the
layout check and its negative, the pictures, the pin table, the hand-off views and checks with
their negatives, the model checks with their negative, the worst-path, power and power
breakdown tables with their negatives, the antenna deck by layer step (0 markers on both
layouts, and 18 markers, 16 of them on SRAM gates, on the frozen layout without its SRAM diodes,
as the negative requires), the ECO check and its negative, and the fill measurement of both
levels. The kit's density deck on both layouts (runs ``density121`` and ``density121-eco``,
``make density`` on the closure build's GDS) met every rule of the block's layers and named
TM2.c alone, the chip's TopMetal2.

The release runs, ``make release`` on the same build, which exited 0::

    SIGNOFF PASS iguana_acf: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS iguana_acf_eco: 31 passed; not applicable: rebuilt, levels, faults

Both compared the 17 recorded figures with runs/signoff.csv and passed. A release of over
10,000 cells leaves the kit's extra rules out, so they ran in the closure runs only.

Kept
----

Against ``c12``, with ``cmp`` and ``diff`` on the closure build: the pin table CSV of the
hand-off folder is byte for byte the same, the six SRAMs have the same places and orientations
in the final DEF, the die area is the same and the DEF's special nets (the supply grid) are
equal. The keep-out and its route box hold no shape (layout check, hand-off check), and the ECO
passed sign-off's frozen check against the new frozen database with no banned instance left.
Every target that release 1.2 met is met again at both levels, the power goals included, and
setup with the fill joined to VSS stays positive.

Power
-----

Sign-off's power check on the bench's workload run (``test=workload``, seed 1) in the
functional mode at the typical corner (1.20 V, 25 C). The activity comes from a run without
cell delays, so glitch power is left out, and the extraction leaves the metal fill out. The
split by unit and by kind of cell of release 1.2 is in the run record "Release 1.2".

=====================  =========  ==========  =============  ==============
part (mW)              ``c12``    ``c121``    ``c12-eco``    ``c121-eco``
=====================  =========  ==========  =============  ==============
clock network          5.896      5.493       6.105          5.679
registers              10.325     10.316      10.371         10.373
combinational logic    3.863      3.876       4.474          4.819
SRAMs                  21.109     21.114      21.110         21.115
total                  41.194     40.799      42.061         41.986
=====================  =========  ==========  =============  ==============

=====================  ==========  ==============
kind (mW)              ``c121``    ``c121-eco``
=====================  ==========  ==============
internal               34.748      35.238
switching              5.976       6.675
leakage                0.075       0.072
total                  40.799      41.986
=====================  ==========  ==============

Against release 1.1.1 (48.47 and 49.68 mW in ``c111`` and ``c111-eco``) the workload power is
15.8% lower at the frozen level and 15.5% lower after the ECO. The goals of the two sign-off
configurations, 43.6 and 44.7 mW, are 10% below those figures.

Layer densities and scan outputs
--------------------------------

The kit's density deck on the closure build's layouts (runs ``density121`` and
``density121-eco``):

==========  ==========  ========  ========
layer       limits      frozen    ECO
==========  ==========  ========  ========
Activ       35 to 55%   36.24%    36.31%
GatPoly     15%         24.03%    23.51%
Metal1      35 to 60%   38.76%    38.62%
Metal2      35 to 60%   37.51%    37.18%
Metal3      35 to 60%   37.73%    37.46%
Metal4      35 to 60%   42.65%    42.44%
Metal5      35 to 60%   49.18%    48.94%
TopMetal1   25 to 70%   34.88%    34.88%
TopMetal2   25 to 70%   0.00%     0.00%
==========  ==========  ========  ========

Hold at the scan outputs at fast from the hand-off check of ``c121`` and ``c121-eco``, the same
in both modes (ns):

============  ======  ======
port          frozen  ECO
============  ======  ======
scan_out[0]   0.327   0.390
scan_out[1]   0.449   0.520
scan_out[2]   0.229   0.243
scan_out[3]   0.380   0.335
scan_out[4]   0.198   0.227
scan_out[5]   0.478   0.534
scan_out[6]   0.208   0.183
scan_out[7]   0.172   0.140
scan_out[8]   0.166   0.173
============  ======  ======

The least margin is +0.166 ns at ``scan_out[8]`` on the frozen design and +0.140 ns at
``scan_out[7]`` on the ECO. The README first gave the frozen figure as +0.172 ns, which is
``scan_out[7]``'s.

Not run or open
---------------

- Six hold buffers stand on SRAM inputs (one in ``c12``), where the specification plans none.
  They come from the hold margin of 0.15 ns; the SRAM clock advance is as planned.
- The offset of the views' arcs at slow input ramps was traced to the ramps, not inside the
  view writer. The models stay within the bar because no port driver ramps over 0.5 ns.
- The clock-tree script is unchanged, and the tree builder still balances its branches by
  placement estimates. ``make clock-branches`` shows a branch that routing makes late.
- In ``c12``, 59 of the 99 east-edge outputs had their port buffer west of the SRAM stack, where
  the floorplan plans the readout's output registers in the east strip. Not counted again on
  ``c121``.
- The final global route of ``c121`` read 429,590 Metal4 tracks and that of ``c12`` 509,458, with
  the same layer adjustments in the flow's script. Metal3, where the overflow lies, reads
  309,354 in both (3,441 tracks over in ``c12``, 475 in ``c121``).
- The reset ports keep the 8.0 ns bound in shift mode, which is tighter than a tester needs.
- Not run: a flat timing run of the chip with the block, and the density rules over the merged
  chip.

Worst paths
-----------

From ``make worst-paths`` on ``c121`` and ``c121-eco``.

Frozen design (``c121``)
~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup paths of mode func at slow_1p08V_125C, from ``build/signoff/iguana_acf/timing/func/slow_1p08V_125C/setup.rpt`` (20 paths in 4 groups):

====  ================  =======================================================  =====================================================  ==========  ===============================================
rank  path group        startpoint                                               endpoint                                               slack (ns)  limited by (ns)
====  ================  =======================================================  =====================================================  ==========  ===============================================
1     core_clk (setup)  ``u_registers.g_layer[5].offset_register[3]$_DFF_PP0_``  ``u_trigger.u_vote.g_key[23].held_bin[10]$_DFF_PP0_``  1.362       15 stages 6.04, setup 0.49, uncertainty 0.25
2     core_clk (setup)  ``u_readout.u_sram_3.u_macro``                           ``u_readout.capture_word[3][18]$_DFF_PP0_``            1.506       SRAM read 6.81, 3 stages 7.14, clock skew +0.90
3     core_clk (setup)  ``u_readout.u_sram_1.u_macro``                           ``u_readout.capture_word[1][17]$_DFF_PP0_``            1.536       SRAM read 6.76, 3 stages 7.17, clock skew +0.97
4     core_clk (setup)  ``u_registers.g_layer[5].offset_register[1]$_DFF_PP0_``  ``u_trigger.u_vote.g_key[15].held_bin[10]$_DFF_PP0_``  1.539       16 stages 6.00, setup 0.47, uncertainty 0.25
5     core_clk (setup)  ``u_readout.u_sram_4.u_macro``                           ``u_readout.capture_word[4][48]$_DFF_PP0_``            1.556       SRAM read 6.83, 2 stages 6.98, clock skew +0.78
====  ================  =======================================================  =====================================================  ==========  ===============================================

Worst setup paths of mode shift at slow_1p08V_125C, from ``build/signoff/iguana_acf/timing/shift/slow_1p08V_125C/setup.rpt`` (15 paths in 3 groups):

====  ======================  =====================================  =======================================  ==========  ==========================================
rank  path group              startpoint                             endpoint                                 slack (ns)  limited by (ns)
====  ======================  =====================================  =======================================  ==========  ==========================================
1     path delay (max delay)  ``u_slave.held_address[3]$_DFFE_PP_``  ``u_registers.read_data[2]$_DFF_PP0_``   1.634       max delay 8.00, 11 stages 5.76, setup 0.61
2     path delay (max delay)  ``u_slave.held_address[3]$_DFFE_PP_``  ``u_registers.read_data[5]$_DFF_PP0_``   1.796       max delay 8.00, 11 stages 5.80, setup 0.40
3     path delay (max delay)  ``u_slave.held_address[3]$_DFFE_PP_``  ``u_registers.read_data[4]$_DFF_PP0_``   1.970       max delay 8.00, 13 stages 5.62, setup 0.41
4     path delay (max delay)  ``u_slave.held_address[3]$_DFFE_PP_``  ``u_registers.read_data[20]$_DFF_PP0_``  2.082       max delay 8.00, 11 stages 5.36, setup 0.56
5     path delay (max delay)  ``u_slave.held_address[3]$_DFFE_PP_``  ``u_registers.read_data[1]$_DFF_PP0_``   2.147       max delay 8.00, 14 stages 5.42, setup 0.43
====  ======================  =====================================  =======================================  ==========  ==========================================

Worst hold paths of mode func at fast_1p32V_m40C, from ``build/signoff/iguana_acf/timing/func/fast_1p32V_m40C/hold.rpt`` (15 paths in 3 groups):

====  ===============  ==================================================  =====================================================  ==========  ===============================================
rank  path group       startpoint                                          endpoint                                               slack (ns)  limited by (ns)
====  ===============  ==================================================  =====================================================  ==========  ===============================================
1     core_clk (hold)  ``scan_in[4]``                                      ``u_input.data_pin[121]$_DFF_PP0_``                    0.105       input delay 0.00, 1 stage 0.11, hold -0.11
2     core_clk (hold)  ``scan_in[2]``                                      ``u_input.data_pin[62]$_DFF_PP0_``                     0.106       input delay 0.00, 1 stage 0.14, hold -0.11
3     core_clk (hold)  ``hit_valid``                                       ``u_input.valid_pin$_DFF_PP0_``                        0.109       input delay 0.00, 2 stages 0.16, hold -0.09
4     core_clk (hold)  ``u_builder.previous[5][21]$_DFF_PP0_``             ``u_readout.u_sram_5.u_macro``                         0.109       2 stages 0.22, clock skew -0.31, SRAM hold 0.37
5     core_clk (hold)  ``u_trigger.u_pattern.pattern_valid[3]$_DFF_PP0_``  ``u_trigger.u_vote.g_key[10].held_used[1]$_DFF_PP0_``  0.114       1 stage 0.16, clock skew +0.09, hold -0.10
====  ===============  ==================================================  =====================================================  ==========  ===============================================

Worst hold paths of mode shift at fast_1p32V_m40C, from ``build/signoff/iguana_acf/timing/shift/fast_1p32V_m40C/hold.rpt`` (10 paths in 2 groups):

====  ===============  ==================================================  =====================================================  ==========  ===============================================
rank  path group       startpoint                                          endpoint                                               slack (ns)  limited by (ns)
====  ===============  ==================================================  =====================================================  ==========  ===============================================
1     core_clk (hold)  ``scan_in[4]``                                      ``u_input.data_pin[121]$_DFF_PP0_``                    0.105       input delay 0.00, 1 stage 0.11, hold -0.11
2     core_clk (hold)  ``scan_in[2]``                                      ``u_input.data_pin[62]$_DFF_PP0_``                     0.106       input delay 0.00, 1 stage 0.14, hold -0.11
3     core_clk (hold)  ``hit_valid``                                       ``u_input.valid_pin$_DFF_PP0_``                        0.109       input delay 0.00, 2 stages 0.16, hold -0.09
4     core_clk (hold)  ``u_builder.previous[5][21]$_DFF_PP0_``             ``u_readout.u_sram_5.u_macro``                         0.109       2 stages 0.22, clock skew -0.31, SRAM hold 0.37
5     core_clk (hold)  ``u_trigger.u_pattern.pattern_valid[3]$_DFF_PP0_``  ``u_trigger.u_vote.g_key[10].held_used[1]$_DFF_PP0_``  0.114       1 stage 0.16, clock skew +0.09, hold -0.10
====  ===============  ==================================================  =====================================================  ==========  ===============================================

After the ECO (``c121-eco``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Worst setup paths of mode func at slow_1p08V_125C, from ``build/signoff/iguana_acf_eco/timing/func/slow_1p08V_125C/setup.rpt`` (20 paths in 4 groups):

====  ================  ===========================================  =============================================  ==========  ============================================
rank  path group        startpoint                                   endpoint                                       slack (ns)  limited by (ns)
====  ================  ===========================================  =============================================  ==========  ============================================
1     core_clk (setup)  ``u_readout.capture_word[0][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[1][30]$_DFFE_PP0P_``  1.073       17 stages 6.44, setup 0.34, uncertainty 0.25
2     core_clk (setup)  ``u_readout.capture_word[0][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][30]$_DFFE_PP0P_``  1.074       17 stages 6.44, setup 0.34, uncertainty 0.25
3     core_clk (setup)  ``u_readout.capture_word[0][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][36]$_DFFE_PP0P_``  1.124       17 stages 6.41, setup 0.34, uncertainty 0.25
4     core_clk (setup)  ``u_readout.capture_word[0][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][6]$_DFFE_PP0P_``   1.199       20 stages 6.33, setup 0.34, uncertainty 0.25
5     core_clk (setup)  ``u_input.valid_pin$_DFF_PP0_``              ``u_builder.g_pair[2].stage[1][9]$_DFF_PP0_``  1.201       27 stages 6.33, setup 0.39, uncertainty 0.25
====  ================  ===========================================  =============================================  ==========  ============================================

Worst setup paths of mode shift at slow_1p08V_125C, from ``build/signoff/iguana_acf_eco/timing/shift/slow_1p08V_125C/setup.rpt`` (15 paths in 3 groups):

====  ======================  =====================================  ======================================  ==========  ==================================================================
rank  path group              startpoint                             endpoint                                slack (ns)  limited by (ns)
====  ======================  =====================================  ======================================  ==========  ==================================================================
1     path delay (max delay)  ``u_slave.held_address[5]$_DFFE_PP_``  ``u_registers.read_data[2]$_DFF_PP0_``  1.429       max delay 8.00, 13 stages 5.95, setup 0.62
2     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[4]$_DFF_PP0_``  1.975       max delay 8.00, 13 stages 5.61, setup 0.42
3     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[5]$_DFF_PP0_``  2.074       max delay 8.00, 11 stages 5.51, setup 0.41
4     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[3]$_DFF_PP0_``  2.081       max delay 8.00, 10 stages 5.52, largest stage sg13g2_a221oi_1 1.49
5     path delay (max delay)  ``u_slave.held_address[2]$_DFFE_PP_``  ``u_registers.read_data[1]$_DFF_PP0_``  2.200       max delay 8.00, 14 stages 5.36, setup 0.44
====  ======================  =====================================  ======================================  ==========  ==================================================================

Worst hold paths of mode func at fast_1p32V_m40C, from ``build/signoff/iguana_acf_eco/timing/func/fast_1p32V_m40C/hold.rpt`` (15 paths in 3 groups):

====  =================  =========================================================================================  =========================================================================================  ==========  ===========================================
rank  path group         startpoint                                                                                 endpoint                                                                                   slack (ns)  limited by (ns)
====  =================  =========================================================================================  =========================================================================================  ==========  ===========================================
1     core_clk (hold)    ``u_builder.previous[4][1]$_DFF_PP0_``                                                     ``u_trigger.cand_first[13]$_DFF_PP0_``                                                     0.120       1 stage 0.21, clock skew +0.15, hold -0.11
2     fabric_clk (hold)  ``ahb_haddr[6]``                                                                           ``u_slave.held_address[6]$_DFFE_PP_``                                                      0.148       input delay 0.00, 3 stages 0.12, hold -0.10
3     fabric_clk (hold)  ``ahb_hsize[2]``                                                                           ``u_slave.held_size[2]$_DFFE_PP_``                                                         0.148       input delay 0.00, 3 stages 0.12, hold -0.10
4     core_clk (hold)    ``u_input.data_pin[143]$_DFF_PP0_``                                                        ``u_input.data_pin[144]$_DFF_PP0_``                                                        0.149       1 stage 0.14, hold -0.09, uncertainty 0.05
5     core_clk (hold)    ``u_trigger.u_history.g_beat[1].g_layer[0].g_slice[2].g_channel[26].fine[0]$_DFFE_PP0P_``  ``u_trigger.u_history.g_beat[2].g_layer[0].g_slice[2].g_channel[27].fine[0]$_DFFE_PP0P_``  0.149       1 stage 0.14, hold -0.09, uncertainty 0.05
====  =================  =========================================================================================  =========================================================================================  ==========  ===========================================

Worst hold paths of mode shift at fast_1p32V_m40C, from ``build/signoff/iguana_acf_eco/timing/shift/fast_1p32V_m40C/hold.rpt`` (10 paths in 2 groups):

====  =================  ====================================================  =====================================================  ==========  ===========================================
rank  path group         startpoint                                            endpoint                                               slack (ns)  limited by (ns)
====  =================  ====================================================  =====================================================  ==========  ===========================================
1     core_clk (hold)    ``u_builder.previous[4][1]$_DFF_PP0_``                ``u_trigger.cand_first[13]$_DFF_PP0_``                 0.120       1 stage 0.21, clock skew +0.15, hold -0.11
2     fabric_clk (hold)  ``ahb_haddr[6]``                                      ``u_slave.held_address[6]$_DFFE_PP_``                  0.148       input delay 0.00, 3 stages 0.12, hold -0.10
3     fabric_clk (hold)  ``ahb_hsize[2]``                                      ``u_slave.held_size[2]$_DFFE_PP_``                     0.148       input delay 0.00, 3 stages 0.12, hold -0.10
4     core_clk (hold)    ``u_input.data_pin[143]$_DFF_PP0_``                   ``u_input.data_pin[144]$_DFF_PP0_``                    0.149       1 stage 0.14, hold -0.09, uncertainty 0.05
5     core_clk (hold)    ``u_trigger.u_vote.g_key[5].held_used[1]$_DFF_PP0_``  ``u_trigger.u_vote.g_key[2].held_votes[6]$_DFF_PP0_``  0.149       1 stage 0.16, clock skew +0.06, hold -0.10
====  =================  ====================================================  =====================================================  ==========  ===========================================

