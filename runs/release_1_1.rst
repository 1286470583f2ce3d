Release 1.1
===========

Release 1.1 carries the keep-out opened to the chip, the filled layers, the parasitics per
corner and the power figures (records "Keep-out given to the chip", "Fill and density", "The
kit's extra DRC rules" and "Parasitics for every corner"). The closure run is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean checkout of commit ``495bb7d`` (``CPUS=0-7 NUM_CORES=8
SYNTH_THREADS=8``), which gave sign-off runs ``c11`` (frozen design) and ``c11-eco`` (ECO), the
project's own checks of both levels and the recorded figures, committed as ``f857a8b``.
``make release`` on the same build then gave ``release11`` and ``release11-eco``. The frozen
layout of ``c11`` equals that of run ``b1`` figure for figure.

Verdicts
--------

::

    SIGNOFF OPEN iguana_acf (not signed off): 28 passed; open: drc; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN iguana_acf_eco (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults, record

The open item of both levels is the density rule TM2.c, which stands in the pending list::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (978.72, 763.56) in iguana_acf [open: tool: ...]

Every other check passed, the kit's extra rules among them, and every own check of both levels
passed (``make signoff passed: SIGNOFF OPEN, items stand in signoff/pending``). The release runs
allow nothing open::

    SIGNOFF FAIL iguana_acf (not signed off): 29 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL iguana_acf_eco (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

Both fail on TM2.c alone, and ``record`` passed on the committed figures (17 of 17 items at the
frozen level). ``make release`` took 47 minutes.

Figures
-------

=============================  ===================  ===================
figure                         ``c11``              ``c11-eco``
=============================  ===================  ===================
setup slack, func, slow        +1.313 ns            +0.677 ns
setup slack, shift, slow       +1.392 ns            +1.309 ns
hold slack, fast               +0.092 ns            +0.063 ns
cell area                      744,982 um2          788,662 um2
utilization with the SRAMs     57.9%                59.5%
power on the workload, typ     48.47 mW             49.68 mW
static drop, worst rail        0.078% (VDD)         0.103% (VDD)
DRC markers                    TM2.c only           TM2.c only
LVS                            10 of 10 items       10 of 10 items
antenna deck by layer step     0 markers            0 markers
=============================  ===================  ===================

Against release 1.0 (``closure``), setup at slow went from +1.094 to +1.313 ns in the functional
mode and from +1.033 to +1.392 ns in shift, and hold at fast from +0.078 to +0.092 ns. The
obstructed route box and the rows moved east of the keep-out changed the placement, which
accounts for the difference. Cell area grew by 12,726 um2 with that placement and its repair;
decap and fill cells are not counted in it. The power grew by 0.06 mW, about all of it leakage
of the decap cells.

The ECO replaced 16,332 banned instances (15,295 in release 1.0) and added 1,607 tie cells, took
the fill out before its changes and filled again after them, and kept the outline, pins and
SRAM placements (sign-off's ``frozen`` check and the ECO's own check). Its setup at slow went
from +0.958 to +0.677 ns in the functional mode and from +0.945 to +1.309 ns in shift, and
its hold at fast from +0.138 to +0.063 ns; hold buffers are 1.72% of the cell area (1.57% in
the frozen design).

The antenna deck by layer step found no marker on the frozen layout and 18 on the copy without
the SRAM diodes, all on SRAM gates (16 in release 1.0), as its negative requires::

    total 0 markers in 31 categories, 0 of them in 6 RM_IHPSG13_1P_512x64_c2_bm_bist, 1170 s
    total 18 markers in 31 categories, 18 of them in 6 RM_IHPSG13_1P_512x64_c2_bm_bist, 1366 s

and none on the ECO's layout (1,248 s).

The fill measurement of the frozen layout (``make fill-effect``), and of the ECO's layout
(``make eco-fill-effect``, run after ``make release`` on the same build, with the target of a
later commit)::

    fill effect: 590936 shapes; as drawn +0.00 pF against no fill, grounded +56.96 pF
    fill effect: 586496 shapes; as drawn +0.00 pF against no fill, grounded +62.08 pF

The hand-off check of each level passed, with every driver annotated at every corner but the
unread input ``ahb_htrans[0]``, no shape in the keep-out or on the chip's layers, and these
insertion delays (mean over the port registers, ns):

==========  ======  ===============  ===============
clock       corner  frozen           ECO
==========  ======  ===============  ===============
core_clk    slow    2.061            2.129
core_clk    fast    0.850            0.870
fabric_clk  slow    0.553            0.576
fabric_clk  fast    0.234            0.242
==========  ======  ===============  ===============

Worst paths
-----------

From ``make worst-paths`` on ``c11``. The worst setup path at slow in the functional mode starts
at ``ro_ready``, whose 4.2 ns budget leaves 1.31 ns after eight stages, one of them a delay cell
of the hold repair (0.76 ns). The shift mode's worst is the 8 ns bound of the core reset to the
capture registers (1.39 ns left). The worst hold paths at fast are single stages between vote,
ghost and register-file registers at +0.09 to +0.10 ns in both modes.

The ECO's worst setup path at slow is the readout word path from the capture registers to the
skid buffer, 23 stages and +0.677 ns (+1.414 ns in the frozen design), with the capture
register clocked 0.28 ns late against the skid buffer. The ECO's replacement cells and the
updated kit's capacitance lengthen it, and it is the first path to fail at a shorter period.
Its worst hold path is the skid buffer back to a capture register at +0.063 ns.

The tables below are written by ``make worst-paths`` (``scripts/worst_paths.py``) from the
timing reports of ``c11`` and ``c11-eco``; the shift-mode tables of the frozen design repeat
the functional hold paths and are left out here.

Frozen design, worst setup paths of mode func at slow_1p08V_125C, from ``build/signoff/iguana_acf/timing/func/slow_1p08V_125C/setup.rpt`` (20 paths in 4 groups):

====  ================  ===========================================  =============================================  ==========  ========================================================================
rank  path group        startpoint                                   endpoint                                       slack (ns)  limited by (ns)
====  ================  ===========================================  =============================================  ==========  ========================================================================
1     core_clk (setup)  ``ro_ready``                                 ``u_readout.u_skid.read_pointer$_DFFE_PP0P_``  1.313       input delay 4.20, 8 stages 2.09, largest stage sg13g2_dlygate4sd3_1 0.76
2     core_clk (setup)  ``ro_ready``                                 ``u_readout.u_skid.count[1]$_DFF_PP0_``        1.316       input delay 4.20, 9 stages 2.18, largest stage sg13g2_dlygate4sd3_1 0.76
3     core_clk (setup)  ``ro_ready``                                 ``u_readout.u_skid.ro_valid$_DFFE_PP0P_``      1.367       input delay 4.20, 8 stages 2.02, largest stage sg13g2_dlygate4sd3_1 0.76
4     core_clk (setup)  ``ro_ready``                                 ``u_readout.u_skid.count[0]$_DFF_PP0_``        1.405       input delay 4.20, 9 stages 2.09, largest stage sg13g2_dlygate4sd3_1 0.76
5     core_clk (setup)  ``u_readout.capture_word[2][23]$_DFF_PP0_``  ``u_readout.u_skid.entry[1][52]$_DFFE_PP0P_``  1.414       23 stages 6.14, setup 0.33, uncertainty 0.25
====  ================  ===========================================  =============================================  ==========  ========================================================================

Frozen design, worst setup paths of mode shift at slow_1p08V_125C, from ``build/signoff/iguana_acf/timing/shift/slow_1p08V_125C/setup.rpt`` (15 paths in 3 groups):

====  ======================  ==============  ===========================================  ==========  ================================================
rank  path group              startpoint      endpoint                                     slack (ns)  limited by (ns)
====  ======================  ==============  ===========================================  ==========  ================================================
1     path delay (max delay)  ``core_rst_n``  ``u_readout.capture_word[5][58]$_DFF_PP0_``  1.392       max delay 8.00, input delay 0.00, 35 stages 6.30
2     path delay (max delay)  ``core_rst_n``  ``u_readout.capture_word[5][57]$_DFF_PP0_``  1.392       max delay 8.00, input delay 0.00, 35 stages 6.30
3     path delay (max delay)  ``core_rst_n``  ``u_readout.capture_word[5][56]$_DFF_PP0_``  1.393       max delay 8.00, input delay 0.00, 35 stages 6.30
4     path delay (max delay)  ``core_rst_n``  ``u_readout.capture_word[4][60]$_DFF_PP0_``  1.393       max delay 8.00, input delay 0.00, 35 stages 6.30
5     path delay (max delay)  ``core_rst_n``  ``u_readout.capture_word[5][59]$_DFF_PP0_``  1.393       max delay 8.00, input delay 0.00, 35 stages 6.30
====  ======================  ==============  ===========================================  ==========  ================================================

Frozen design, worst hold paths of mode func at fast_1p32V_m40C, from ``build/signoff/iguana_acf/timing/func/fast_1p32V_m40C/hold.rpt`` (15 paths in 3 groups):

====  ===============  ==========================================================================  =======================================================  ==========  ==========================================
rank  path group       startpoint                                                                  endpoint                                                 slack (ns)  limited by (ns)
====  ===============  ==========================================================================  =======================================================  ==========  ==========================================
1     core_clk (hold)  ``u_registers.g_layer[4].envelope_register[0]$_DFF_PP0_``                   ``u_trigger.u_vote.layer_bin[13][5]$_DFF_PP0_``          0.092       1 stage 0.14, clock skew +0.09, hold -0.09
2     core_clk (hold)  ``u_trigger.u_history.g_beat[2].g_layer[1].g_channel[28].valid$_DFF_PP0_``  ``u_trigger.u_vote.layer_bin[24][5]$_DFF_PP0_``          0.099       1 stage 0.14, clock skew +0.08, hold -0.09
3     core_clk (hold)  ``u_trigger.u_pattern.accelerator[20]$_DFF_PP0_``                           ``u_trigger.u_ghost.slot_accelerator[0][20]$_DFF_PP0_``  0.100       1 stage 0.13, clock skew +0.08, hold -0.09
4     core_clk (hold)  ``u_trigger.u_pattern.accelerator[19]$_DFF_PP0_``                           ``u_trigger.u_ghost.slot_accelerator[0][19]$_DFF_PP0_``  0.100       1 stage 0.13, clock skew +0.08, hold -0.09
5     core_clk (hold)  ``u_trigger.u_best_two.present$_DFF_PP0_``                                  ``u_trigger.u_ghost.slot_present[3]$_DFF_PP0_``          0.101       1 stage 0.14, clock skew +0.08, hold -0.09
====  ===============  ==========================================================================  =======================================================  ==========  ==========================================

ECO, worst setup paths of mode func at slow_1p08V_125C, from ``build/signoff/iguana_acf_eco/timing/func/slow_1p08V_125C/setup.rpt`` (20 paths in 4 groups):

====  ================  ===========================================  =============================================  ==========  ============================================
rank  path group        startpoint                                   endpoint                                       slack (ns)  limited by (ns)
====  ================  ===========================================  =============================================  ==========  ============================================
1     core_clk (setup)  ``u_readout.capture_word[2][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][52]$_DFFE_PP0P_``  0.677       23 stages 6.77, clock skew -0.28, setup 0.34
2     core_clk (setup)  ``u_readout.capture_word[2][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[1][52]$_DFFE_PP0P_``  0.694       23 stages 6.76, clock skew -0.28, setup 0.33
3     core_clk (setup)  ``u_readout.capture_word[0][22]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][59]$_DFFE_PP0P_``  0.741       18 stages 6.80, setup 0.34, uncertainty 0.25
4     core_clk (setup)  ``u_readout.capture_word[2][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[0][4]$_DFFE_PP0P_``   0.955       18 stages 6.49, clock skew -0.28, setup 0.34
5     core_clk (setup)  ``u_readout.capture_word[2][24]$_DFF_PP0_``  ``u_readout.u_skid.entry[1][51]$_DFFE_PP0P_``  0.964       18 stages 6.48, clock skew -0.28, setup 0.34
====  ================  ===========================================  =============================================  ==========  ============================================

ECO, worst hold paths of mode func at fast_1p32V_m40C, from ``build/signoff/iguana_acf_eco/timing/func/fast_1p32V_m40C/hold.rpt`` (15 paths in 3 groups):

====  ===============  ==========================================================================  ======================================================  ==========  ===========================================
rank  path group       startpoint                                                                  endpoint                                                slack (ns)  limited by (ns)
====  ===============  ==========================================================================  ======================================================  ==========  ===========================================
1     core_clk (hold)  ``u_readout.u_skid.ro_data[51]$_DFFE_PP0P_``                                ``u_readout.capture_word[3][63]$_DFF_PP0_``             0.063       2 stages 0.23, clock skew +0.21, hold -0.09
2     core_clk (hold)  ``u_registers.g_layer[4].envelope_register[0]$_DFF_PP0_``                   ``u_trigger.u_vote.layer_bin[13][5]$_DFF_PP0_``         0.081       1 stage 0.15, clock skew +0.11, hold -0.10
3     core_clk (hold)  ``u_trigger.u_history.g_beat[2].g_layer[1].g_channel[28].valid$_DFF_PP0_``  ``u_trigger.u_vote.layer_bin[24][5]$_DFF_PP0_``         0.099       1 stage 0.14, clock skew +0.09, hold -0.09
4     core_clk (hold)  ``u_trigger.u_pattern.collision_hit[12][1]$_DFF_PP0_``                      ``u_trigger.u_vote.layer_hit[12][2]$_DFF_PP0_``         0.099       1 stage 0.14, clock skew +0.09, hold -0.09
5     core_clk (hold)  ``u_input.current[6]$_DFF_PP0_``                                            ``u_trigger.u_ghost.slot_accelerator[3][4]$_DFF_PP0_``  0.103       1 stage 0.14, clock skew +0.08, hold -0.09
====  ===============  ==========================================================================  ======================================================  ==========  ===========================================

Findings
--------

- The Liberty session of the fast corner, which times the functional constraints without the
  input driving cell, prints a worst hold slack of -0.043 ns at ``scan_out[7]`` on the frozen
  layout (+0.029 ns in release 1.0, with the place-and-route tool's larger capacitance). The
  last register of chain 7 is clocked 0.17 ns ahead of the mean, and that session picks its
  own reference pin. Sign-off (+0.092 ns) and the hand-off check on the flat hand-off
  constraints (+0.066 ns) see no hold miss there; the figure is the session's own and is not
  a view of the block.
- Global routing of the frozen design ends 3,874 tracks over the adjusted capacity (2,780 in
  release 1.0), all with free tracks; detailed routing is clean.

Run times on this machine: the flow from synthesis to GDS about 5 minutes, the frozen
sign-off 29 minutes (its DRC alone 1,726 s, the first part of the extra rules about 20
minutes on one thread), the antenna deck and its negative 20 and 23 minutes beside it.
