.. ===========================================================================
.. 022-rect-route.rst : first routes of footprint R
.. ===========================================================================

============================
022 Footprint R, first route
============================

Footprint R was routed three times from the placement of run 021, as
layouts A, B and C below. B is the layout that R keeps. Each row of the
table is from the flow's timer on extracted wires after the eco stage,
sign-off's timing at SS and FF, and the project's own checks.

.. table:: R's first three routes

   ======  ===============================================  ==============  ================  =====  ====================================
   Layout  Change                                           Flow setup,     Sign-off setup,   Skew   Own checks
                                                            hold (ps)       hold (ps)         (ps)
   ======  ===============================================  ==============  ================  =====  ====================================
   A       first route                                      +29.9, +14.4    +31.9, +14.5      53.4   floorplan check failed (scan_en)
   B       ``scan_en`` fanout after the clock-gate split    +31.4, +16.4    +33.1, +16.5      53.4   all passed
   C       B with sign-off's port reference register of B   +29.4, +14.1    +33.3, +11.5      53.4   all passed
   ======  ===============================================  ==============  ================  =====  ====================================

Sign-off's figures of A are from a full run, of B from an ``--only
slack`` run, and of C from a full run that was stopped after its timing,
for the reason given below. B's full sign-off is recorded in run 023.

Layout A
========

The route stage ended with no router violation and no overflow, and the
flow read setup +29.9 ps at SS and hold +14.4 ps at FF after the eco stage
(SLVT 8.1%). The clock tree gave a core skew of 53.4 ps with every SRAM
fed one level above its nearest leaf, so no SRAM needed the feed beside its
leaf that the notched footprint takes for ``u_fstate.g_macro[2]``. Hold
lost at most 15.8 ps from global routes to extraction
(``4_route_hold_loss.rpt``), within the route margin of 20 ps. The timer
correlation against A's sign-off run::

    worst setup: flow 29.9 ps, sign-off 31.9 ps, flow - sign-off -2.0 ps
    worst hold: flow 15.5 ps, sign-off 14.5 ps, flow - sign-off +1.0 ps

These three reports set R's own settings (specification, Section 10.13),
which are the notched grade 1200's values without its SRAM exception.

A's sign-off run failed two checks. ``record`` had no rows of
``ncm_1200_rect`` yet. ``exceptions`` read three exceptions without a
reason at line numbers that belonged to the constraints before an edit that
was made while the run was going, so the failure was the edit's and not the
constraints'. The floorplan check failed on the routed layout::

    scan_en: 10032 loads, widest net 68
    FAIL: scan_en has a net of 68 loads

The clock tree stage splits a clock gate whose registers spread over
40 um into copies, and each copy's ``SE`` joins the original gate's
``scan_en`` net. On R four copies took one net of the placed tree from 64
to 68 loads. A net over the limit now hands its copies to a buffer of its
own (``scan_enable_split_buffer_N``). The notched layouts never exceed
48 loads, so the stage leaves them as they were. The check's outline test
failed too, because it expected a rectangle's DEF to list four corners
where the DEF gives two. That was the check's fault and was mended.

Layout B
========

B's views stage stopped on the chain list::

    FAIL: chain 0 passes through rebuffer703 (CKINVDCx20_ASAP7_75t_R), neither a buffer nor an inverter

Repair had put a clock inverter cell on a scan path. The chain list and the
floorplan check now count ``CKINVDC`` cells as inverters. The scan-shift
bench then failed on chain 7 of layout C (and of B)::

    chain 7, bit 0 of 84 flip-flops: scan_out 0, expected 1
    SCAN-SHIFT FAIL: 256 mismatches at scan_out

The bench took a chain's polarity from its length alone, but on R the
synthesized inverter ahead of ``scan_out[7]`` stays on the chain when the
clock tree stage stitches it again, so the chain inverts with an even
length. The chain list states ``inverting yes`` for it. The bench now takes
each chain's polarity from the chain list and falls back to the length
only for the place stage's report. B then passed every own check:
floorplan (77 items), four-state reset, scan shift, SLVT 7.7%, spare
reach 24.6 um, skew 53.4 ps and the crossing bench.

Port reference register
=======================

In run 019 the flow read the clocked path from ``u_core_reset.stage2`` to
``sym_tready`` at +16.1 ps on the notched layout and sign-off at +35.4 ps
or more. The constraints take as the port budgets' clock the register that
lies nearest the mean clock arrival, and the two timers pick different
registers. ``make port-reference`` reports the registers and the paths.
On R the picks were these.

.. table:: Reference registers at SS

   ======  ====================================================  =========================================================
   Layout  Flow's constraints (all scenes)                       Sign-off
   ======  ====================================================  =========================================================
   A       ``u_datapath.u_report.u_head.q[11]``                  ``u_datapath.g_rotator[3].u_rotator.g_micro[3]...q[26]``
   B       ``u_datapath.u_tfilter.u_operand.q[40]``              ``u_datapath.u_tfilter.g_state[5].u_state.q[97]``
   C       sign-off's register of B, set in the footprint        ``u_datapath.u_tfilter.u_filtered.q[81]``
   ======  ====================================================  =========================================================

Every one of these registers is clocked within 1 ps of the mean, and on B
the flow read the path at +32.4 ps with its own register and at +31.9 ps
with sign-off's. The register is therefore not the cause. Read on B's own
DEF and SPEF, OpenROAD's timer, which sign-off runs, gives +60.1 ps, and
sign-off's own inputs give +61.6 ps. The timers count the reference
register's clock arrival differently. The flow's timer takes its early
arrival and credits the reconvergence of the tree that it shares with the
launching register (14.9 ps). OpenROAD's timer takes its late arrival and
credits nothing. The lines below are from the two reports of B's path::

    flow      1084.8 ^ u_datapath.u_tfilter.g_state[5].u_state.q[97]$_DFF_P_/CLK
    flow        14.9   clock reconvergence pessimism
    flow        31.9   slack (MET)
    sign-off  1132.4 ^ u_datapath.u_tfilter.g_state[5].u_state.q[97]$_DFF_P_/CLK
    sign-off     0.0   clock reconvergence pessimism
    sign-off    61.6   slack (MET)

On the notched layout of run 020 the flow reads +18.5 ps with its own
register and +16.7 ps with sign-off's (``u_datapath.u_dirgen.u_skew.q[21]``),
so the same cause stands there. Layout C set sign-off's register of B in
R's settings, so that the flow took it, but sign-off took yet another
register on C, because the pick moves with any change of the tree. The
setting could not stay equal to sign-off's pick, and it changed nothing
that mattered, so R keeps B, built without it. The flow's reading of the
clocked output paths stays about 29 ps under sign-off's, the safe side,
and the flow's figure is the one that meets the +10 ps margin. The paths
from ``rst_n`` to the ready outputs are bounded by a maximum delay, take no
clock, and read 2.2 to 4.2 ps under sign-off on B, from extraction (1.5 ps
on ``sym_tready``) and cell delays. The 3 ps that the flow's port paths
were to come within is therefore met for the input budgets (1.3 ps on
``rpt_tready`` to a symbol-store SRAM) but not for the output budgets.

Tables of layout B
==================

The tables below come from ``make worst-paths`` on B's routed layout with
its extracted SPEF, one corner a session.

The worst setup paths at SS are listed below, one per endpoint (ps).

.. table:: Worst setup paths, SS

   ===============================================  =================================================  =====  ==========  ==========  =====
   Endpoint                                         Startpoint                                         Slack  Cell delay  Wire delay  Skew
   ===============================================  =================================================  =====  ==========  ==========  =====
   ``u_capture.u_r2.q[187]$_DFF_P_/D``              ``u_capture.u_c1.q[241]$_DFF_P_/QN``               31.4   727.5       3.5         -44.4
   ``u_capture.u_c2.q[136]$_DFF_P_/D``              ``u_capture.u_rsgen.u_window.q[33]$_DFFE_PP_/QN``  31.4   693.4       12.7        -52.1
   ``u_capture.u_r2.q[50]$_DFF_P_/D``               ``u_capture.u_c1.q[218]$_DFF_P_/QN``               31.6   716.7       4.5         -51.2
   ``u_capture.u_r4.q[23]$_DFF_P_/D``               ``u_capture.u_r3.q[50]$_DFF_P_/QN``                31.6   719.9       2.4         -53.0
   ``u_datapath.u_power.u_rsrp.q[29]$_DFFE_PP_/D``  ``u_datapath.u_power.u_term.q[37]$_DFF_P_/QN``     31.7   714.8       2.5         -47.1
   ===============================================  =================================================  =====  ==========  ==========  =====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

The risk paths at SS are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks.

.. table:: Risk paths, SS

   ===========================================  =====  =====================================  ===========================================================  ======
   Path                                         Check  Startpoint                             Endpoint                                                     Slack
   ===========================================  =====  =====================================  ===========================================================  ======
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                         ``u_datapath.u_report.u_head.g_group[1].u_gate.u_cell/ENA``  75.5
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                              ``sym_tready``                                               33.5
   rst_n to est_tready                          setup  ``rst_n``                              ``est_tready``                                               44.7
   rst_n to sym_tready                          setup  ``rst_n``                              ``sym_tready``                                               33.5
   rst_n to rpt_tvalid                          setup  ``rst_n``                              ``rpt_tvalid``                                               40.6
   hclk to clk                                  setup  ``u_ahb.bridge_addr[2]$_DFFE_PP_/QN``  ``u_regs.conflicts[28]$_DFFE_PP_/D``                         304.1
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                     2202.3
   synchronizer first stages                    setup  ``rst_n``                              ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                     491.5
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``      ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                     633.3
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``     ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                      2291.3
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                     2202.3
   ===========================================  =====  =====================================  ===========================================================  ======

The worst hold paths at FF are listed below, one per endpoint (ps).

.. table:: Worst hold paths, FF

   ========================================================  ========================================================  =====  ==========  ==========  ====
   Endpoint                                                  Startpoint                                                Slack  Cell delay  Wire delay  Skew
   ========================================================  ========================================================  =====  ==========  ==========  ====
   ``u_fstate.u_state.q[88]$_DFF_P_/SI``                     ``u_datapath.u_tfilter.u_state_mouth.q[15]$_DFF_P_/QN``   16.4   39.8        0.1         15.8
   ``u_symstore.g_macro[2].u_sram.u_hold.q[18]$_DFF_P_/SI``  ``scan_in[3]``                                            17.0   54.3        3.9         23.4
   ``u_symstore.g_macro[0].u_sram.u_hold.q[58]$_DFF_P_/SI``  ``u_symstore.g_macro[1].u_sram.u_hold.q[58]$_DFF_P_/QN``  17.3   38.6        0.1         20.1
   ``u_ahb.bridge_wdata[15]$_DFFE_PP_/D``                    ``hwdata[15]``                                            17.3   34.4        1.0         8.0
   ``u_capture.u_sym_skid.u_skid.q[84]$_DFF_P_/D``           ``sym_tdata[70]``                                         17.5   57.3        0.5         27.5
   ========================================================  ========================================================  =====  ==========  ==========  ====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

Paths from ``scan_in[3]``, ``sym_tdata[70]`` take their skew against
``u_fstate.g_macro[1].u_sram.u_hold.q[117]$_DFF_P_/CLK``, the reference pin
of the input delay.

Paths from ``hwdata[15]`` take their skew against
``u_ahb.bridge_wdata[12]$_DFFE_PP_/CLK``, the reference pin of the input
delay.

The risk paths at FF are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks, so hold is listed for the clock-gate enables alone.

.. table:: Risk paths, FF

   ===========================================  =====  ====================================  =========================================================================  ======
   Path                                         Check  Startpoint                            Endpoint                                                                   Slack
   ===========================================  =====  ====================================  =========================================================================  ======
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                        ``u_datapath.u_tfilter.g_state[14].u_state.g_group[0].u_gate.u_cell/ENA``  234.6
   rpt_tready to clock-gate ENA                 hold   ``rpt_tready``                        ``u_datapath.u_report.u_tail.g_group[2].u_gate.u_cell/ENA``                66.4
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                             ``sym_tready``                                                             226.8
   rst_n to est_tready                          setup  ``rst_n``                             ``est_tready``                                                             230.7
   rst_n to sym_tready                          setup  ``rst_n``                             ``sym_tready``                                                             226.8
   rst_n to rpt_tvalid                          setup  ``rst_n``                             ``rpt_tvalid``                                                             255.6
   hclk to clk                                  setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                   746.2
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                   2347.4
   synchronizer first stages                    setup  ``rst_n``                             ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                   661.4
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                   746.2
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``    ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                                    2409.8
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                   2347.4
   ===========================================  =====  ====================================  =========================================================================  ======
