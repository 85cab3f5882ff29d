.. ===========================================================================
.. 019-g1200-route.rst : clock tree, routing and sign-off of grade 1200
.. ===========================================================================

=====================================
019 Grade 1200, first route
=====================================

The placement of run 018 was taken through the clock tree, routing, Vt
recovery and sign-off. The layouts below differ only in the grade's
settings after placement, and each change was made for the report named
in its row. Slacks are the flow's on extracted wires, after Vt recovery
where the stage was reached, at SS for setup and FF for hold.

.. table:: Layouts of grade 1200 after placement

   ===  ================================================  =====  =====  =======  ======  =============================================
   Row  Settings                                          Setup  Hold   Skew     Hold    Result
                                                          (ps)   (ps)   (ps)     buf.
   ===  ================================================  =====  =====  =======  ======  =============================================
   A    as grade 1125                                     n/a    n/a    86.3     n/a     the clock-tree stage stops on the skew limit
   B    every SRAM clock buffer beside its leaf           +24.5  +14.5  69.0     2,662   sign-off: 2 slew pins over 320 ps, workload
                                                                                         at 0.888 ns
   C    B, and slew repair after hold repair              n/a    -5.8   69.0     n/a     27 endpoints short of hold after routing
   D    C, and a second hold pass                         +24.0  +13.5  69.0     2,841   the finish stage passes
   E    D, with only u_fstate.g_macro[2] beside its leaf  +18.5  +10.3  48.7     2,266   Vt recovery stops at its hold floor of 11 ps
   F    E, hold floor 10 ps                               +18.5  +10.3  48.7     2,266   sign-off: 28 clock pins over 60 ps of slew
                                                                                         at TT
   G    F, every clock gate kept in LVT                   +30.2  +12.1  48.7     2,266   sign-off passes
   ===  ================================================  =====  =====  =======  ======  =============================================

Row A ran the stages with grade 1125's settings but the period. The tree
builder made a shallower tree than grade 1125's (264 to 302 ps of insertion
at SS against 348 to 371 ps), and the SRAM clock buffer of
``u_fstate.g_macro[2]``, fed one level above its nearest register leaf,
hung on a level-2 net (``clknet_2_2__f_clk``) and clocked the SRAM 36 ps
ahead of every register::

    slow  late    262.6 to   348.9 ps, spread   86.3 ps
    slow      262.6 ps u_fstate.g_macro[2].u_sram.u_macro/clk
    slow      298.9 ps u_capture.u_rsgen.u_window.q[51]$_DFFE_PP_/CLK
    SKEW FAILED: skew 86.3 ps is over the limit of 80.0 ps

Row B fed every SRAM clock buffer beside its leaf. Skew fell to 69.0 ps,
and the layout routed with 0 violations. Its sign-off (``--record`` run on
the build of row B) gave setup +34.7 ps and hold +13.3 ps and failed three
checks: ``electrical``, because two hold buffers on SRAM write-data nets
that reach two macros drove 357 and 356 ps of slew against the limit of
320 ps, ``power``, because the bench ran the workload at grade 1125's clock,
and ``ir``, which takes its power from the workload::

    fail slew/func/SS: 2 pins over; worst hold7049/Y 0.3574 ns (at most 0.32), hold7050/Y 0.3558 ns (at most 0.32)
    fail period/clk: the workload test=workload runs clk at 0.888 ns, and the mode func signs it off at 0.833 ns

The flow's own final report had listed both pins, but no stage checked
them, so the finish stage now fails on any slew or capacitance over its
limit. The grade's design description now sets the core clock to 0.833 ns
and passes that period to every run of the bench.

Row C repaired slew after hold repair on global routes with a 20% margin.
That resized 96 drivers and left 27 endpoints up to 5.8 ps short of hold on
extracted wires. Row D added a second hold pass after it, and passed the
finish stage, but with every SRAM clocked beside its leaf the write data
took 2,841 hold buffers (1,879 in grade 1125). Row E fed only
``u_fstate.g_macro[2]`` beside its leaf and the other seven one level up,
as in grade 1125. Skew fell to 48.7 ps and the hold buffers to 2,266, but
Vt recovery cost the scan hop into ``u_symstore.g_macro[0].u_sram.u_hold``
1.8 ps of hold, to 10.3 ps. Neither flip-flop of that hop changed: the
recovery swapped functional loads of the launching flip-flop to RVT, whose
input pins are smaller (NAND2xp5 pin A 0.460 fF in RVT, 0.477 in LVT, 0.494
in SLVT at SS), and the hop got faster. A check of each swap's own hold
slack changed no swap, since the loss is on a path that the swapped cell is
not on, and was taken out again. Row F sets the hold floor of the recovery
to 10 ps, the grade's margin of +8 ps over sign-off plus the 1.2 ps by
which the flow's hold exceeded sign-off's on row B.

Row F's sign-off (``--record``) passed electrical and slack, but failed the
clock slew at TT behind one clock gate::

    fail slew/func/TT: 61.888 ps (at most 60), u_symstore.g_macro[3].u_sram.u_hold.q[67]$_DFF_P_/CLK; 28 of 9521 pins over

The gate, ``u_symstore.g_macro[3].u_sram.u_hold.g_group[2].u_gate.u_cell``,
was an ICGx5 in RVT, although the clock-tree stage sizes every gate in LVT
and Vt recovery is meant to keep them. The recovery matched the cells it
keeps by their names in the database, which escape the brackets of
generate blocks, against the timer's names, which do not, so it swapped 84
of the grade's 465 clock gates to RVT. Grade 1125 has the same fault (88 of
474 gates) and passes its clock slew, and keeps it, since its layout is
released. Row G keeps every clock gate and clock buffer in LVT by the
timer's names.

The sign-off of row G (``--record``, which wrote the grade's rows of
``runs/signoff.csv``) passed every check::

    PASS  electrical   13 of 13 items passed, 253 s
    PASS  slack        48 of 48 items passed, 258 s
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed, 1198 s
    PASS  ir           2 of 2 items passed, 1442 s
    PASS  drc          3 of 3 items passed, 1615 s
    figures: bench_symbol_cycles=1722 synth_cells=41655 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6965.5 wire_length_um=2.8649e+05
      power_mw=75.223 period_ns=0.833 setup_slack_ns=0.034877
      hold_slack_ns=0.010702 timed_endpoints=51388 exceptions=18
      excepted_endpoints=5749 max_delays_ns=24.679
    SIGNOFF PASS ncm_1200: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup keeps +34.9 ps at SS and hold +10.7 ps at FF, over the grade's
margins of +10 and +8 ps. Sign-off's worst setup path is ``rst_n`` through
the reset gating to ``sym_tready`` (bounded to one core period), and its
worst hold path a scan hop. The mutants that survive are those of grade
1125 (14 and 95), and the grade's bench, coverage and gate-level runs pass
on its patched sources at 0.833 ns.

The flow's tables below count an output port's budget from the register
that the flow's timer takes as the mean clock arrival
(``u_regs.restart_taken[0]``), and sign-off from its own
(``u_datapath.u_dirgen.u_skew.q[21]``). The clocked path from
``u_core_reset.stage2`` to ``sym_tready`` reads +16.1 ps here and is not
among sign-off's five worst paths of ``clk`` (+35.4 ps and more). The two
reference registers are the likely cause, but the difference between the
timers on this path was not traced further.

The tables below come from ``make worst-paths`` on the routed layout of row
G with its extracted SPEF, one corner a session.

The worst setup paths at SS are listed below, one per endpoint (ps).

.. table:: Worst setup paths, SS

   ==================================================================================  ====================================================================================  =====  ==========  ==========  =====
   Endpoint                                                                            Startpoint                                                                            Slack  Cell delay  Wire delay  Skew
   ==================================================================================  ====================================================================================  =====  ==========  ==========  =====
   ``sym_tready``                                                                      ``u_core_reset.stage2$_DFF_PN0_/QN``                                                  16.1   350.6       14.9        -37.8
   ``u_capture.u_c2.q[119]$_DFF_P_/D``                                                 ``u_capture.u_rsgen.u_window.q[31]$_DFFE_PP_/QN``                                     30.2   685.1       10.4        -56.3
   ``u_datapath.g_rotator[3].u_rotator.g_micro[9].g_register.u_stage.q[6]$_DFF_P_/D``  ``u_datapath.g_rotator[3].u_rotator.g_micro[7].g_register.u_stage.q[17]$_DFF_P_/QN``  31.1   717.8       2.4         -48.8
   ``u_datapath.u_power.u_term.q[21]$_DFF_P_/D``                                       ``u_datapath.u_power.u_partial.q[23]$_DFF_P_/QN``                                     31.1   732.3       1.5         -45.5
   ``u_datapath.u_power.u_partial.q[45]$_DFF_P_/D``                                    ``u_datapath.u_tfilter.u_operand.q[15]$_DFF_P_/QN``                                   31.1   708.6       12.0        -36.8
   ==================================================================================  ====================================================================================  =====  ==========  ==========  =====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

The risk paths at SS are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks.

.. table:: Risk paths, SS

   ===========================================  =====  =====================================  ========================================================================  ======
   Path                                         Check  Startpoint                             Endpoint                                                                  Slack
   ===========================================  =====  =====================================  ========================================================================  ======
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                         ``u_datapath.u_tfilter.g_state[6].u_state.g_group[2].u_gate.u_cell/ENA``  80.3
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                              ``sym_tready``                                                            35.2
   rst_n to est_tready                          setup  ``rst_n``                              ``est_tready``                                                            50.8
   rst_n to sym_tready                          setup  ``rst_n``                              ``sym_tready``                                                            35.2
   rst_n to rpt_tvalid                          setup  ``rst_n``                              ``rpt_tvalid``                                                            68.3
   hclk to clk                                  setup  ``u_ahb.bridge_addr[1]$_DFFE_PP_/QN``  ``u_regs.conflicts[20]$_DFFE_PP_/D``                                      500.6
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                  2243.0
   synchronizer first stages                    setup  ``rst_n``                              ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                  533.8
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``      ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                  632.5
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``     ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                                   2339.1
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                  2243.0
   ===========================================  =====  =====================================  ========================================================================  ======

The worst hold paths at FF are listed below, one per endpoint (ps).

.. table:: Worst hold paths, FF

   ==================================================  ======================================  =====  ==========  ==========  ====
   Endpoint                                            Startpoint                              Slack  Cell delay  Wire delay  Skew
   ==================================================  ======================================  =====  ==========  ==========  ====
   ``u_fstate.g_macro[2].u_sram.u_macro/wd_in[26]``    ``u_fstate.u_buffer.q[26]$_DFF_P_/QN``  12.1   62.4        24.7        27.7
   ``u_fstate.g_macro[1].u_sram.u_macro/wd_in[77]``    ``u_fstate.u_buffer.q[77]$_DFF_P_/QN``  12.7   59.0        16.0        15.0
   ``u_symstore.g_macro[1].u_sram.u_macro/wd_in[59]``  ``u_capture.u_c2.q[69]$_DFF_P_/QN``     13.8   74.2        15.7        25.8
   ``u_fstate.g_macro[0].u_sram.u_macro/wd_in[52]``    ``u_fstate.u_buffer.q[52]$_DFF_P_/QN``  14.7   59.6        18.9        16.5
   ``u_fstate.g_macro[1].u_sram.u_macro/wd_in[52]``    ``u_fstate.u_buffer.q[52]$_DFF_P_/QN``  14.7   59.6        19.1        16.7
   ==================================================  ======================================  =====  ==========  ==========  ====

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
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                        ``u_datapath.g_rotator[0].u_rotator.g_micro[5].g_register.u_stage.g_group[0].u_gate.u_cell/ENA``  233.9
   rpt_tready to clock-gate ENA                 hold   ``rpt_tready``                        ``u_datapath.u_report.u_tail.g_group[2].u_gate.u_cell/ENA``                                       52.6
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                             ``sym_tready``                                                                                    224.5
   rst_n to est_tready                          setup  ``rst_n``                             ``est_tready``                                                                                    228.8
   rst_n to sym_tready                          setup  ``rst_n``                             ``sym_tready``                                                                                    224.5
   rst_n to rpt_tvalid                          setup  ``rst_n``                             ``rpt_tvalid``                                                                                    266.7
   hclk to clk                                  setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                                          747.8
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          2371.9
   synchronizer first stages                    setup  ``rst_n``                             ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          679.6
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``     ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                                                          747.8
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``    ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                                                           2428.5
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``  ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                                                          2371.9
   ===========================================  =====  ====================================  ================================================================================================  ======


Grade 1125's worst paths have not been listed since run 005. The same
tables for revision 2's routed layout of run 017 (grade 1125, 0.888 ns)
follow, with sign-off's extraction written by the metal-only stage.

The worst setup paths at SS are listed below, one per endpoint (ps).

.. table:: Worst setup paths, SS

   ================================================  ===================================================  =====  ==========  ==========  =====
   Endpoint                                          Startpoint                                           Slack  Cell delay  Wire delay  Skew
   ================================================  ===================================================  =====  ==========  ==========  =====
   ``u_datapath.u_power.u_term.q[51]$_DFF_P_/D``     ``u_datapath.u_power.u_partial.q[158]$_DFF_P_/QN``   29.0   770.3       1.6         -53.2
   ``u_datapath.u_power.u_partial.q[92]$_DFF_P_/D``  ``u_datapath.u_tfilter.u_operand.q[31]$_DFF_P_/QN``  30.1   764.2       7.7         -51.4
   ``u_seq.u_next.q[9]$_DFFE_PP_/D``                 ``u_symstore.read_buffer$_DFFE_PP_/QN``              31.0   756.5       14.9        -37.9
   ``u_capture.u_r2.q[103]$_DFF_P_/D``               ``u_capture.u_c1.q[185]$_DFF_P_/QN``                 31.2   769.2       3.3         -58.5
   ``u_capture.u_r2.q[102]$_DFF_P_/D``               ``u_capture.u_c1.q[185]$_DFF_P_/QN``                 31.2   769.2       3.3         -58.5
   ================================================  ===================================================  =====  ==========  ==========  =====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

The risk paths at SS are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks.

.. table:: Risk paths, SS

   ===========================================  =====  =====================================  ============================================================  =====
   Path                                         Check  Startpoint                             Endpoint                                                      Slack
   ===========================================  =====  =====================================  ============================================================  =====
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                         ``u_capture.u_sym_skid.u_skid.g_group[3].u_gate.u_cell/ENA``  109.2
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                              ``est_tready``                                                35.3
   rst_n to est_tready                          setup  ``rst_n``                              ``est_tready``                                                35.3
   rst_n to sym_tready                          setup  ``rst_n``                              ``sym_tready``                                                42.3
   rst_n to rpt_tvalid                          setup  ``rst_n``                              ``rpt_tvalid``                                                35.5
   hclk to clk                                  setup  ``u_ahb.bridge_addr[9]$_DFFE_PP_/QN``  ``u_regs.restart_taken[3]$_DFFE_PP_/D``                       32.3
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                      614.1
   synchronizer first stages                    setup  ``rst_n``                              ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                      543.3
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``      ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                      719.7
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``     ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                       734.1
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                      614.1
   ===========================================  =====  =====================================  ============================================================  =====

The worst hold paths at FF are listed below, one per endpoint (ps).

.. table:: Worst hold paths, FF

   =================================================  ==============================================================  =====  ==========  ==========  ====
   Endpoint                                           Startpoint                                                      Slack  Cell delay  Wire delay  Skew
   =================================================  ==============================================================  =====  ==========  ==========  ====
   ``u_regs.serv_pci[31]$_DFF_P_/SI``                 ``u_datapath.u_tfilter.g_record[3].u_record.q[12]$_DFF_P_/QN``  11.1   46.1        0.5         33.2
   ``u_fstate.g_macro[1].u_sram.u_macro/wd_in[108]``  ``u_fstate.u_buffer.q[108]$_DFF_P_/QN``                         13.3   59.6        17.4        13.1
   ``u_regs.cell_step[247]$_DFF_P_/SI``               ``u_regs.cell_step[167]$_DFF_P_/QN``                            15.1   42.9        0.1         24.1
   ``u_fstate.buffer_valid$_DFF_P_/SI``               ``u_datapath.u_tfilter.g_state[7].u_state.q[96]$_DFF_P_/QN``    15.4   39.3        0.2         21.6
   ``u_fstate.g_macro[1].u_sram.u_macro/wd_in[106]``  ``u_fstate.u_buffer.q[106]$_DFF_P_/QN``                         16.2   60.5        19.5        13.2
   =================================================  ==============================================================  =====  ==========  ==========  ====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence credit.

The risk paths at FF are listed below with their worst slack (ps). The row
of the synchronizer first stages takes every startpoint, the three rows
below it the other clock alone. The constraints set no hold check from rst_n
or between the clocks, so hold is listed for the clock-gate enables alone.

.. table:: Risk paths, FF

   ===========================================  =====  =====================================  ============================================================  =====
   Path                                         Check  Startpoint                             Endpoint                                                      Slack
   ===========================================  =====  =====================================  ============================================================  =====
   rpt_tready to clock-gate ENA                 setup  ``rpt_tready``                         ``u_capture.u_sym_skid.u_skid.g_group[4].u_gate.u_cell/ENA``  279.0
   rpt_tready to clock-gate ENA                 hold   ``rpt_tready``                         ``u_datapath.u_report.u_tail.g_group[2].u_gate.u_cell/ENA``   73.9
   rst_n to est_tready, sym_tready, rpt_tvalid  setup  ``rst_n``                              ``est_tready``                                                255.2
   rst_n to est_tready                          setup  ``rst_n``                              ``est_tready``                                                255.2
   rst_n to sym_tready                          setup  ``rst_n``                              ``sym_tready``                                                259.5
   rst_n to rpt_tvalid                          setup  ``rst_n``                              ``rpt_tvalid``                                                274.6
   hclk to clk                                  setup  ``u_ahb.bridge_addr[4]$_DFFE_PP_/QN``  ``u_regs.symbols[31]$_DFFE_PP_/D``                            468.1
   clk to hclk                                  setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                      750.0
   synchronizer first stages                    setup  ``rst_n``                              ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                      710.0
   hclk to u_regs.u_req_sync.stage1*/D          setup  ``u_ahb.bridge_req$_DFFE_PP_/QN``      ``u_regs.u_req_sync.stage1$_DFF_PP0_/D``                      813.5
   clk to u_ahb.u_ack_sync.stage1*/D            setup  ``u_regs.bridge_ack_n$_DFF_P_/QN``     ``u_ahb.u_ack_sync.stage1$_DFF_PP0_/D``                       818.2
   clk to u_ahb.u_core_sync.stage1*/D           setup  ``u_core_reset.stage2$_DFF_PN0_/QN``   ``u_ahb.u_core_sync.stage1$_DFF_PP0_/D``                      750.0
   ===========================================  =====  =====================================  ============================================================  =====

