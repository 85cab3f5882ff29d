.. ===========================================================================
.. 018-g1200-placement.rst : first placement of speed grade 1200
.. ===========================================================================

==================================
018 Grade 1200, first placement
==================================

Speed grade 1200 was built from revision 2's RTL unchanged, with the
grade's settings (``flow/settings_1200.tcl``), which at this point differed
from grade 1125's only in the period (0.833 ns) and the crossing bounds of
the specification, Section 7.4. Synthesis gave 41,663 cells (16,688 um2)
and estimated the clock missed by 34 ps, on the reset gating into
``est_tready``::

    Path from u_core_reset.stage2$_DFF_PN0_/QN to est_tready: starts at 0.000, arrives at 183.429, is needed at 149.853, slack -33.576
        67.165    1.5626    31.559     1  DFFASRHQNx1_ASAP7_75t_SL (u_core_reset.stage2$_DFF_PN0_)
       132.341    5.9314   136.009     4  OAI222xp33_ASAP7_75t_SL (_45232_)
       183.429    5.5167    37.424     1  AND2x2_ASAP7_75t_SL (_45236_)

The next paths in its estimate were the rotators' micro-rotations (-8.2 ps)
and capture's ``u_r2`` (-6.4 ps). Its Vt mix was 16.3% LVT, 67.5% RVT and
16.2% SLVT.

The placement stage, with scan flip-flops, the clock gates, the 5% derates
and the uncertainty in and ideal clocks, met setup after repair at its
40 ps margin. Sizing and 15.3% SLVT closed every path, so the grade needs
no patch of its own. The timing-driven placer put the output gates of the
reset gating 8 um (``sym_tready``) and 11 um (``est_tready``) from their
pins, and repair buffered the branches to them. The shared term, the
OAI222xp33 that synthesis had found slow, stays at x = 224 um beside the
report unit, with the reset branch buffered north from the ``rst_n`` pin.
The gating was not placed by hand, since the path keeps +107 ps here and
no later report of the grade shows it short (run 019). Lines of the
stage's report::

    wns max 0.00
    tns max 0.00
    worst slack min 20.26
    rpt_tready to 438 clock-gate enables: slack 82.7 ps
    SLVT: 6880 of 44903 cells, 15.3%
    Design area 18134 um^2 48% utilization.

Placed timing is therefore within the 5% of the period that routing may
start from. The enable paths from ``rpt_tready`` keep 82.7 ps with ideal
clocks, or 42.7 ps once the 40 ps by which a clock gate's clock leads the
mean register clock (specification, Section 6) is counted, so their logic
and distribution take about 296 ps of the 339 ps budget, against 336 ps at
grade 1125's first placement (run 002). The enable tree stays in LVT, as in
grade 1125 (107 cells set back from SLVT), and its nets are left to the
router's layer choice: the M6 and M7 rule of the specification was not
applied, since no report of the grade shows a miss on these paths. The
placement estimate's global route overflowed on 75 tracks at the notch
corner, as in grade 1125, which the route stage clears by easing its
adjustment.

The tables below come from ``make worst-paths`` on ``2_place.odb`` with
the placement estimate (``WORST_PARASITICS=placement``), one corner a
session. Wire delays are the placement estimate's and the clocks are ideal,
so skew is zero.

The worst setup paths at SS are listed below, one per endpoint (ps).

.. table:: Worst setup paths, SS

   ===================================================================================  ===================================================================================  =====  ==========  ==========  ====
   Endpoint                                                                             Startpoint                                                                           Slack  Cell delay  Wire delay  Skew
   ===================================================================================  ===================================================================================  =====  ==========  ==========  ====
   ``u_datapath.u_dirgen.u_angle.q[15]$_DFF_P_/D``                                      ``u_datapath.u_dirgen.u_phase.q[0]$_DFF_P_/QN``                                      28.4   732.3       2.2         0.0
   ``u_capture.u_r2.q[84]$_DFF_P_/D``                                                   ``u_capture.u_c1.q[175]$_DFF_P_/QN``                                                 29.8   729.6       2.3         0.0
   ``u_capture.u_r2.q[85]$_DFF_P_/D``                                                   ``u_capture.u_c1.q[175]$_DFF_P_/QN``                                                 29.8   729.6       2.3         0.0
   ``u_datapath.u_dirgen.u_angle.q[13]$_DFF_P_/D``                                      ``u_datapath.u_dirgen.u_phase.q[0]$_DFF_P_/QN``                                      32.8   725.0       2.2         0.0
   ``u_datapath.g_rotator[3].u_rotator.g_micro[7].g_register.u_stage.q[26]$_DFF_P_/D``  ``u_datapath.g_rotator[3].u_rotator.g_micro[5].g_register.u_stage.q[0]$_DFF_P_/QN``  33.6   741.3       1.5         0.0
   ===================================================================================  ===================================================================================  =====  ==========  ==========  ====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

The risk paths at SS are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks.

.. table:: Risk paths, SS

   ===========================================  =====  =====================================  ==========================================================================  ======
   Path                                         Check  Startpoint                             Endpoint                                                                    Slack
   ===========================================  =====  =====================================  ==========================================================================  ======
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                         ``u_datapath.g_rotator[3].u_rotator.u_first.g_group[1].u_gate.u_cell/ENA``  82.7
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                              ``est_tready``                                                              107.1
   rst_n to est_tready                          setup  ``rst_n``                              ``est_tready``                                                              107.1
   rst_n to sym_tready                          setup  ``rst_n``                              ``sym_tready``                                                              110.3
   rst_n to rpt_tvalid                          setup  ``rst_n``                              ``rpt_tvalid``                                                              153.3
   hclk to clk                                  setup  ``u_ahb.bridge_addr[1]$_DFFE_PP_/QN``  ``u_regs.bridge_rdata[8]$_DFFE_PP_/D``                                      584.3
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                    2331.3
   synchronizer first stages                    setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``      ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                    612.2
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``      ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                    612.2
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``     ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                                     2332.6
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                    2331.3
   ===========================================  =====  =====================================  ==========================================================================  ======

The worst hold paths at FF are listed below, one per endpoint (ps).

.. table:: Worst hold paths, FF

   ================================================  ==================  =====  ==========  ==========  ====
   Endpoint                                          Startpoint          Slack  Cell delay  Wire delay  Skew
   ================================================  ==================  =====  ==========  ==========  ====
   ``u_capture.u_sym_skid.u_skid.q[121]$_DFF_P_/D``  ``sym_tdata[107]``  5.5    12.9        0.1         0.0
   ``u_capture.u_sym_skid.u_skid.q[119]$_DFF_P_/D``  ``sym_tdata[105]``  5.6    12.9        0.1         0.0
   ``u_capture.u_sym_skid.u_skid.q[123]$_DFF_P_/D``  ``sym_tdata[109]``  5.6    13.0        0.1         0.0
   ``u_capture.u_sym_skid.u_skid.q[124]$_DFF_P_/D``  ``sym_tdata[110]``  5.9    13.1        0.1         0.0
   ``u_capture.u_sym_skid.u_skid.q[137]$_DFF_P_/D``  ``sym_tdata[123]``  6.0    13.2        0.1         0.0
   ================================================  ==================  =====  ==========  ==========  ====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

Paths from ``sym_tdata[105]``, ``sym_tdata[107]``, ``sym_tdata[109]``,
``sym_tdata[110]``, ``sym_tdata[123]`` start at an input delay without a
reference pin, so their skew counts from the clock edge.

The risk paths at FF are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks, so hold is listed for the clock-gate enables alone.

.. table:: Risk paths, FF

   ===========================================  =====  ====================================  ===========================================================  ======
   Path                                         Check  Startpoint                            Endpoint                                                     Slack
   ===========================================  =====  ====================================  ===========================================================  ======
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                        ``u_symstore.u_select.g_group[0].u_gate.u_cell/ENA``         229.6
   rpt_tready to clock-gate ENA                 hold   ``rpt_tready``                        ``u_datapath.u_report.u_tail.g_group[1].u_gate.u_cell/ENA``  52.1
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                             ``est_tready``                                               221.1
   rst_n to est_tready                          setup  ``rst_n``                             ``est_tready``                                               221.1
   rst_n to sym_tready                          setup  ``rst_n``                             ``sym_tready``                                               222.9
   rst_n to rpt_tvalid                          setup  ``rst_n``                             ``rpt_tvalid``                                               281.5
   hclk to clk                                  setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                     737.5
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                     2404.0
   synchronizer first stages                    setup  ``rst_n``                             ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                     705.0
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                     737.5
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``    ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                      2426.9
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                     2404.0
   ===========================================  =====  ====================================  ===========================================================  ======

Not run at this stage: the clock tree, routing, extraction and sign-off
(run 019).
