.. ===========================================================================
.. 023-release-1.5.rst : clean make signoff of four levels, release 1.5
.. ===========================================================================

===============================
023 Clean sign-off, release 1.5
===============================

Every level was rebuilt from a clean clone of commit ``1a13fa5``, with
``build/`` a link to an empty folder under ``/var/cache`` and the thread
count pinned to 8, by one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built grade 1125 and revision 2 beside grade 1200's two footprints,
which placed the one synthesis of the grade one after the other, then ran
the four sign-off configurations side by side with 4 jobs each and the
release bars judged, and the project's own checks and reports on each, in
79 minutes 11 seconds of wall time. The layouts equalled those of earlier
runs, bit for bit::

    db901694...  build/pnr/5_finish.def         = eco/start.sha1 (release 1.2)
    410d32b0...  build/eco_rev2/5_finish.def    = run 020 (revision 2)
    c6b95d9d...  build/g1200/pnr/5_finish.def   = run 020 (notched grade 1200)
    5c416e79...  build/g1200_rect/pnr/5_finish.def = run 022, layout B (footprint R)

The verdict lines of the four runs were, for ``ncm``, ``ncm_rev2``,
``ncm_1200`` and ``ncm_1200_rect``::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 3556 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  frozen       5 of 5 items passed, 299 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_rev2: 31 passed; not applicable: antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_1200: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 330 s
    PASS  drc          3 of 3 items passed, 3443 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=41655 die_area_um2=34014
      core_area_um2=33173 cell_area_um2=6939.1 wire_length_um=2.8685e+05
      power_mw=75.572 period_ns=0.833 setup_slack_ns=0.0331
      hold_slack_ns=0.016454 timed_endpoints=51556 exceptions=18
      excepted_endpoints=5819 max_delays_ns=24.679
    SIGNOFF PASS ncm_1200_rect: 30 passed; not applicable: frozen, antenna, levels, faults

Each report gives verdict PASS with ``release`` true and nothing left out
(``not_run`` empty). The figures of ``ncm``, ``ncm_rev2`` and ``ncm_1200``
equal run 020's. The record check of ``ncm_1200_rect`` compares with the
rows recorded on layout B in run 022, and its goals hold the bounding box
of 34,014 um2 to 34,200 um2. Notched grade 1200's rebuilt check holds
``views/ncm.lef`` and ``views/g1200/`` as committed, and R's holds
``views/g1200_rect/``.

The own checks printed, by configuration::

    ncm            check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS
                   vt_mix: PASS: SLVT share 6.2% is within 28.0%
    ncm_rev2       check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS
                   vt_mix: PASS: SLVT share 6.2% is within 28.0%
                   skew: 75.8 ps, within 80.0 ps
    ncm_1200       check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS, CROSSING PASS
                   vt_mix: PASS: SLVT share 8.1% is within 28.0%
                   skew: 48.7 ps, within 80.0 ps
    ncm_1200_rect  check_floorplan: 77 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS, CROSSING PASS
                   vt_mix: PASS: SLVT share 7.7% is within 28.0%
                   skew: 53.4 ps, within 80.0 ps

The reports gave 1,879, 2,266 and 1,251 hold buffers and leakage at TT of
1.057, 1.063 and 1.062 mW for grade 1125, notched grade 1200 and R.

``make eco-trial`` on the same build then gave::

    SIGNOFF PASS ncm_eco_trial: 31 passed; not applicable: antenna, levels, faults

CI ran ``.ci/run`` on a clean clone of commit ``1a13fa5`` with an empty
``HOME``, on this machine with nothing else running, and printed the step
times below (16 passed, 0 failed, 12 minutes 3 seconds of wall time). The
steps joined by ``+`` ran side by side with 7 or 5 threads each.

.. table:: CI step times

   ========================================  ==========  ========
   Step                                      Result      Time (s)
   ========================================  ==========  ========
   signoff-sources+g1200-signoff-sources     passed      352
   place+g1200-place+g1200-rect-place        passed      44
   equiv+g1200-equiv+g1200-equiv-fault       passed      75
   early+g1200-early+g1200-rect-early        passed      188
   check                                     passed      2
   g1200-rect-check                          passed      3
   vt-mix                                    passed      1
   spare-reach                               passed      5
   reset-x                                   passed      8
   restart                                   passed      3
   scan-shift                                passed      3
   rev2-sim                                  passed      12
   mutant-proof                              passed      16
   g1200-crossing                            passed      3
   crossing-fault                            passed      1
   ========================================  ==========  ========

The tables below are R's, from ``make worst-paths`` on its routed layout
with the extracted SPEF, one corner a session. They equal layout B's of
run 022.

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
