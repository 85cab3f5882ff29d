.. ===========================================================================
.. 021-rect-placement.rst : first placement of footprint R
.. ===========================================================================

================================
021 Footprint R, first placement
================================

Footprint R placed grade 1200's synthesized netlist (41,663 cells, the
netlist of run 020) in a 2:1 rectangle of 483 rows, 260.820 x 130.410 um,
with the floorplan of the specification, Section 10.13: streams on the west
edge, reports and AHB-Lite on the east edge, the macro row on the south
edge from x = 81.540 um, ``clk`` in the second gap of the row and ``rst_n``
on the north edge at x = 108 um. The first build took no pin abstract, so
the pin placer placed the report, AHB-Lite, clock and scan pins within
their regions. The floorplan stage reported::

    cells 6640.5 macros 11235.8 core 33173.1 utilization 53.89
    spare clusters: 52 of 52 sites

The outline was derived from this area (specification, Section 10.13):
482 rows would put the floorplan stage at 54.11% of the core, over the
54% of the rule, so 483 rows stand. The die holds 34,014 um2 against the
goal of 34,200 um2.

The place stage met its checks. Setup repair stopped at -17.6 ps on the
rotators' micro-rotation stages, whose paths are 772 to 792 ps of cells,
and the enable paths from ``rpt_tready`` kept +47.2 ps with ideal clocks
against +82.7 ps in the notched footprint (run 018). Placed timing is
within 5% of the period (41.7 ps), so routing started from it. Lines of
the stage's report::

    wns max -17.60
    tns max -55.12
    worst slack min 21.15
    rpt_tready to 442 clock-gate enables: slack 47.2 ps
    SLVT: 6567 of 44866 cells, 14.6%
    Design area 18126 um^2 55% utilization.

The placement estimate's global route overflowed on 4 tracks (75 in the
notched footprint, at its notch corner), and no edge was short of tracks
after the extra iterations. The floorplan check passed 77 items on the
placed layout, with the widest ``scan_en`` net at 64 loads.

The reset paths from ``rst_n`` kept +119.6 ps (``sym_tready``), +122.1 ps
(``est_tready``) and +136.7 ps (``rpt_tvalid``) at SS, against +110.3,
+107.1 and +153.3 ps in the notched footprint. The placer put each output
gate of the gating beside its pin, so no gate was placed by hand.

The tables below come from ``make worst-paths`` on ``2_place.odb`` with
the placement estimate (``WORST_PARASITICS=placement``), one corner a
session. The clocks are ideal, so skew is zero. The placement is the same,
bit for bit, in all three layouts of run 022.

The worst setup paths at SS are listed below, one per endpoint (ps).

.. table:: Worst setup paths, SS

   ===================================================================================  ====================================================================================  =====  ==========  ==========  ====
   Endpoint                                                                             Startpoint                                                                            Slack  Cell delay  Wire delay  Skew
   ===================================================================================  ====================================================================================  =====  ==========  ==========  ====
   ``u_datapath.g_rotator[1].u_rotator.g_micro[7].g_register.u_stage.q[30]$_DFF_P_/D``  ``u_datapath.g_rotator[1].u_rotator.g_micro[5].g_register.u_stage.q[24]$_DFF_P_/QN``  -17.6  792.0       1.7         0.0
   ``u_datapath.g_rotator[3].u_rotator.g_micro[5].g_register.u_stage.q[16]$_DFF_P_/D``  ``u_datapath.g_rotator[3].u_rotator.g_micro[4].g_register.u_stage.q[23]$_DFF_P_/QN``  -15.6  772.7       1.3         0.0
   ``u_datapath.g_rotator[3].u_rotator.g_micro[5].g_register.u_stage.q[17]$_DFF_P_/D``  ``u_datapath.g_rotator[3].u_rotator.g_micro[4].g_register.u_stage.q[23]$_DFF_P_/QN``  -13.3  774.2       1.4         0.0
   ``u_datapath.g_rotator[1].u_rotator.g_micro[7].g_register.u_stage.q[14]$_DFF_P_/D``  ``u_datapath.g_rotator[1].u_rotator.u_direction.q[4]$_DFF_P_/QN``                     -3.8   757.1       3.3         0.0
   ``u_datapath.g_rotator[1].u_rotator.g_micro[7].g_register.u_stage.q[9]$_DFF_P_/D``   ``u_datapath.g_rotator[1].u_rotator.u_direction.q[4]$_DFF_P_/QN``                     -3.7   772.7       3.3         0.0
   ===================================================================================  ====================================================================================  =====  ==========  ==========  ====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

The risk paths at SS are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks.

.. table:: Risk paths, SS

   ===========================================  =====  =====================================  ================================================================================================  ======
   Path                                         Check  Startpoint                             Endpoint                                                                                          Slack
   ===========================================  =====  =====================================  ================================================================================================  ======
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                         ``u_datapath.g_rotator[2].u_rotator.g_micro[7].g_register.u_stage.g_group[1].u_gate.u_cell/ENA``  47.2
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                              ``sym_tready``                                                                                    119.6
   rst_n to est_tready                          setup  ``rst_n``                              ``est_tready``                                                                                    122.1
   rst_n to sym_tready                          setup  ``rst_n``                              ``sym_tready``                                                                                    119.6
   rst_n to rpt_tvalid                          setup  ``rst_n``                              ``rpt_tvalid``                                                                                    136.7
   hclk to clk                                  setup  ``u_ahb.bridge_addr[2]$_DFFE_PP_/QN``  ``u_regs.bridge_rdata[8]$_DFFE_PP_/D``                                                            328.9
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          2284.3
   synchronizer first stages                    setup  ``rst_n``                              ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          595.1
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``      ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                                          619.5
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``     ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                                                           2300.7
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          2284.3
   ===========================================  =====  =====================================  ================================================================================================  ======

The worst hold paths at FF are listed below, one per endpoint (ps).

.. table:: Worst hold paths, FF

   ===================================================  ==================================  =====  ==========  ==========  ====
   Endpoint                                             Startpoint                          Slack  Cell delay  Wire delay  Skew
   ===================================================  ==================================  =====  ==========  ==========  ====
   ``u_symstore.g_macro[1].u_sram.u_macro/addr_in[5]``  ``u_capture.u_c2.q[7]$_DFF_P_/QN``  2.1    59.2        0.9         0.0
   ``u_symstore.g_macro[1].u_sram.u_macro/addr_in[6]``  ``u_capture.u_c2.q[8]$_DFF_P_/QN``  2.6    59.5        1.0         0.0
   ``u_symstore.g_macro[1].u_sram.u_macro/addr_in[4]``  ``u_capture.u_c2.q[6]$_DFF_P_/QN``  3.4    60.4        1.0         0.0
   ``u_symstore.g_macro[1].u_sram.u_macro/addr_in[7]``  ``u_capture.u_c2.q[9]$_DFF_P_/QN``  3.5    60.4        1.1         0.0
   ``u_symstore.g_macro[1].u_sram.u_macro/addr_in[3]``  ``u_capture.u_c2.q[5]$_DFF_P_/QN``  5.3    62.1        1.1         0.0
   ===================================================  ==================================  =====  ==========  ==========  ====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

The risk paths at FF are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks, so hold is listed for the clock-gate enables alone.

.. table:: Risk paths, FF

   ===========================================  =====  ====================================  ================================================================================================  ======
   Path                                         Check  Startpoint                            Endpoint                                                                                          Slack
   ===========================================  =====  ====================================  ================================================================================================  ======
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                        ``u_datapath.g_rotator[2].u_rotator.g_micro[7].g_register.u_stage.g_group[1].u_gate.u_cell/ENA``  222.4
   rpt_tready to clock-gate ENA                 hold   ``rpt_tready``                        ``u_datapath.u_report.u_tail.g_group[2].u_gate.u_cell/ENA``                                       76.0
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                             ``sym_tready``                                                                                    238.0
   rst_n to est_tready                          setup  ``rst_n``                             ``est_tready``                                                                                    241.0
   rst_n to sym_tready                          setup  ``rst_n``                             ``sym_tready``                                                                                    238.0
   rst_n to rpt_tvalid                          setup  ``rst_n``                             ``rpt_tvalid``                                                                                    274.8
   hclk to clk                                  setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                                          739.5
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          2373.9
   synchronizer first stages                    setup  ``rst_n``                             ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          695.3
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                                          739.5
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``    ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                                                           2411.7
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          2373.9
   ===========================================  =====  ====================================  ================================================================================================  ======
