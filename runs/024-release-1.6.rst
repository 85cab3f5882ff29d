.. ===========================================================================
.. 024-release-1.6.rst : AHB-Lite first-transfer mend on every level, release 1.6
.. ===========================================================================

=============================================
024 AHB-Lite first-transfer mend, release 1.6
=============================================

On an AHB-Lite bus with more than one slave, ``hready`` is the bus
multiplexer's ready of the data phase in progress, not this slave's
``hreadyout``. In every released level, the slave's transfer control
(state, ready, response and bridge request registers) was reset by the
synchronized fabric reset, which stays asserted at the first two ``hclk``
edges after ``hresetn`` rises. An address phase to this slave that ended
at those edges while another slave's data phase held ``hready`` high was
ignored, and its data phase then ended OKAY: a write was lost, and a read
returned 0. This record covers the mend, its tests, the metal change on
release 1.2's layout for both revisions, the new layouts of grade 1200 and
footprint R, and the sign-off of all four levels.

1 Mend
======

``eco/ahb/rtl.patch`` (commit ``31a90f3``) changes ``ncm_ahb`` alone. The
transfer control and ``hresp`` take ``hresetn`` directly, so the slave
takes every address phase that ends at an edge with ``hresetn`` high,
whatever drives ``hready``. ``hreadyout`` stays gated low by the
synchronized reset for two cycles, and the bridge's acknowledge and
core-state synchronizers stay on it, so a transfer taken in those cycles
waits in its data phase until they show the core's state. ``hresp`` is
``resp_q`` masked by ``hresetn`` alone, so an ERROR taken at the first
edge shows its first cycle. An earlier form (commit ``e66ac76``) took
``hresetn`` throughout the fabric domain; it raised ``hreadyout`` in the
two cycles after the release, which the locked testbench checks against
interface Section 4, and all ten of its runs failed with it. Revision 2
and grade 1200 take the patch after their own patches.

2 Tests
=======

The crossing bench's first-cycle phase takes ``hready`` from a multiplexer
with a default slave. It presets a register, pulses ``hresetn`` low for
four cycles, and writes and reads this slave in each of cycles 1 to 3
after the release (also behind a default-slave wait state), and it makes
the first transfer a refused one (byte, halfword or unaligned word) in
cycles 0 to 2, cycle 0 being driven with the release, checking the
two-cycle ERROR response and a legal read after it: 101 transfers. The
runs below were made on this build with ``make crossing`` (the released
RTL), ``make rev1-crossing``, ``make rev2-crossing`` and the crossing step
of ``make g1200-checks``::

    released  clk 888 ps hclk 2500 ps first cycles after fabric resets, bus multiplexer:  101 transfers, 10 failed
              CROSSING FAIL first-cycle write in cycle 1: read back   12c 00000055 OKAY, expected 00001102
              CROSSING FAIL first-cycle read in cycle 1: read        14c 4e434d01 OKAY, expected 00009901
              (and the eight refused transfers of cycles 0 and 1, answered OKAY)
    rev1      101 transfers, 0 failed; CROSSING PASS
    rev2      101 transfers, 0 failed; CROSSING PASS
    g1200     101 transfers, 0 failed; CROSSING PASS

The locked testbench, which ties ``hready`` to ``hreadyout``, passes
unchanged on the mended RTL of every level in sign-off's bench check
(section 6). ``make rev1-crossing-fault`` plants the bench's early-sample
fault in a copy of the mended RTL, and the bench reports it.

CI now also proves the netlist of each placement it runs equal to its RTL
with ``scan_en`` held at 0 (steps ``place-equiv``, ``g1200-place-equiv``
and ``g1200-rect-place-equiv``). On a clean clone of commit ``12f7c46``
each proof ended ``EQUIVALENT (exit 0)``, with 5,288 instances dropped in
grade 1125's and grade 1200's candidate and 5,390 in R's, their tap and
end-cap cells, in 32 s for the three side by side. With one gate of grade
1125's placed netlist changed (``AND2x2`` to ``OR2``), the proof reported
one difference and exit 1 (commit ``b2280d1``).

3 Revisions 1 and 2 in metal
============================

``eco/ahb.changes`` moves seven gate inputs on five nets of release 1.2's
routed layout to ``hresetn`` after its input buffer or to its inverse,
and takes no spare. The metal-only stage first rebuilt release 1.2's
routed DEF and netlist to the committed SHA-1s (``db901694...``,
``aaa2b886...``). Revision 1 (``make rev1``, ``build/eco_rev1``) rerouted
the five nets and no other; revision 2 (``make rev2``) applies
``eco/rev2.changes`` and then the mend's list, and rerouted 53 nets (48
and 5), with 5 other nets moved beside them and 27 spares taken. Both
have 0 router violations, and the flow's timer read +29.0 ps of setup at
SS and +11.1 ps of hold at FF on each, as for release 1.3.

4 Grade 1200 and footprint R
============================

Grade 1200's sources take the patch, so both footprints were laid out
again from one new synthesis (40,253 cells by sign-off's count) with the committed settings.

.. table:: Layouts of notched grade 1200 with the mend

   ==========================  ============  ============  ============  =================================
   Route settings              Hold buffers  Setup, SS     Hold, FF      Result
                               (route)       (eco stage)   (eco stage)
   ==========================  ============  ============  ============  =================================
   margin 20 ps (as released)  not kept      not kept      +4.4 ps       stopped: hold under the floor 10
   margin 30 ps                7,507         +9.8 ps       +18.5 ps      stopped: setup under the floor 13
   margin 30 ps, setup 25 ps   7,513         +30.8 ps      +19.3 ps      finished
   ==========================  ============  ============  ============  =================================

The first layout, made with the released margin of 20 ps, is not kept:
its worst hold path, from ``est_tdata`` into ``u_capture.u_est_skid``,
lost about 15.6 ps from global routes to extraction and recovery. At a
margin of 30 ps, hold repair took setup on global routes from +35.2 to
+15.8 ps, and the eco stage read +9.8 ps on
``u_datapath.u_dirgen.u_angle`` to ``u_bits``. Hold repair now keeps the
setup margin of 25 ps (``route_hold_setup_margin_ps``, notched grade 1200
alone), and the third layout finished with +30.8 ps and +19.3 ps. Its
clock spread at the tree stage is 79.2 ps against the limit of 80 ps
(project script, placement wire estimate), and its routed layout has
7.3% SLVT cells.

Footprint R finished with its committed settings at +29.6 ps setup and
+15.7 ps hold (eco stage), 542 hold buffers on routes and a spread of
67.1 ps. Its floorplan check had re-derived the outline from the current
floorplan stage, 17,800.1 um2 with the mended netlist, which 482 rows
would hold at 53.88%, and failed. The outline is fixed since its
derivation from release 1.5's floorplan stage (17,876.3 um2, 483 rows), so
the check now holds the die to the rule on that area and the current stage
to 54% (53.66%). Its free pins moved within their ranges.

The views of grade 1200 and R were taken from these layouts (commit
``d43002d``); notched grade 1200's abstract equals ``views/ncm.lef``.

5 Recorded figures
==================

The figures in ``runs/signoff.csv`` were written by ``signoff run
--record`` with the checks bench, size, placement, routing, power, slack,
exceptions, constrained, corners and parasitics of each configuration.

.. table:: Recorded figures

   =======================  ============  ============  ============  ============
   Figure                   ``ncm``       ``ncm_rev2``  ``ncm_1200``  ``..._rect``
   =======================  ============  ============  ============  ============
   Synthesis cells          40,498        40,181        40,253        40,253
   Placed cells             46,844        46,844        52,001        44,989
   Cell area (um2)          6,951         6,951         7,275         6,869
   Wire length (um)         288,099       288,615       279,714       277,954
   Setup slack, SS (ps)     +32.9         +32.9         +30.5         +32.5
   Hold slack, FF (ps)      +10.6         +10.6         +19.8         +16.1
   Power, TT workload (mW)  72.46         72.47         75.50         75.04
   =======================  ============  ============  ============  ============

Revision 1's synthesis serves sign-off's equivalence only; its layout is
release 1.2's with the change in metal, so its placed cells, area and
timing are release 1.2's.

6 Sign-off
==========

The four configurations then ran side by side with 4 jobs each and the
release bars judged (``make -j 4 signoff-run-ncm signoff-run-rev2
signoff-run-g1200 signoff-run-g1200-rect SIGNOFF_FLAGS=--release``) on
commit ``1fdcee4``'s build. Their last lines were::

    PASS  frozen       5 of 5 items passed, 142 s
    PASS  drc          3 of 3 items passed, 1805 s
    PASS  mutants      2 of 2 items passed, 1849 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm: 31 passed; not applicable: antenna, levels, faults

    FAIL  goals        11 of 12 items passed, 0 s
    SIGNOFF FAIL ncm_rev2 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

    PASS  drc          3 of 3 items passed, 1888 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_1200: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  drc          3 of 3 items passed, 1799 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_1200_rect: 30 passed; not applicable: frozen, antenna, levels, faults

Revision 2's goal ``nets_rerouted`` read 58 against the 53 it was held
to: sign-off's frozen check also counts the 5 nets that the router moved
beside the changed ones. The goal now holds 58 (commit ``b6f64df``), and
the clean build of record 025 signs off all four levels. Every other
check of revision 2 passed.

Sign-off's figures of the four levels are those of section 5. Its skew
of the core domain is 38.8, 58.9, 39.2 and 36.3 ps, and its static drop
1.26, 1.26, 1.49 and 1.24%. Coverage is 99.3% of lines and 98.8% of
branches on every level. The mutants are caught 29 of 30 and 19 of 20,
except on revision 1, whose draw from the mended sources holds one more
survivor: 28 of 30. Survivor 28 holds ``write_cell`` at 1 where a preload
takes a cell's restart flag (``ncm_regs``). The restart bench catches it,
with 96 errors in each of ``+last=step`` and ``+last=cfg``, but sign-off
counts no extra bench at a release. ``make restart-mutant`` now shows
this in CI.

7 Own checks
============

``make rev1-checks``, ``rev2-checks``, ``g1200-checks`` and
``g1200-rect-checks`` printed::

    ncm            check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS, CROSSING PASS
                   vt_mix: PASS: SLVT share 6.2% is within 28.0%
                   skew: 66.5 ps, within 80.0 ps
    ncm_rev2       check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS
                   vt_mix: PASS: SLVT share 6.2% is within 28.0%
                   skew: 75.8 ps, within 80.0 ps
    ncm_1200       check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS, CROSSING PASS
                   vt_mix: PASS: SLVT share 7.3% is within 28.0%
                   skew: 79.2 ps, within 80.0 ps
    ncm_1200_rect  check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS, CROSSING PASS
                   vt_mix: PASS: SLVT share 8.1% is within 28.0%
                   skew: 67.1 ps, within 80.0 ps

The crossing bench on revision 2's RTL was added to ``rev2-checks``
afterwards (``make rev2-crossing``: 101 first-cycle transfers, 0 failed).

The worst paths of notched grade 1200's routed layout, from ``make
worst-paths`` with the extracted SPEF, one corner a session, are listed
below (ps).

.. table:: Worst setup paths, SS

   ==========================================  =================================================  =====  ==========  ==========  =====
   Endpoint                                    Startpoint                                         Slack  Cell delay  Wire delay  Skew
   ==========================================  =================================================  =====  ==========  ==========  =====
   ``u_capture.u_c2.q[30]$_DFF_P_/D``          ``u_capture.u_rsgen.u_window.q[31]$_DFFE_PP_/QN``  30.8   678.6       9.8         -51.1
   ``u_capture.u_r2.q[84]$_DFF_P_/D``          ``u_capture.u_c1.q[161]$_DFF_P_/QN``               31.0   711.3       3.9         -54.8
   ``u_seq.u_rsgen.u_c_init.q[24]$_DFF_P_/D``  ``u_seq.u_rsgen.u_factor.q[7]$_DFFE_PP_/QN``       31.3   729.3       5.7         -39.7
   ==========================================  =================================================  =====  ==========  ==========  =====

.. table:: Worst hold paths, FF

   ====================================================  ====================================================  =====  ==========  ==========  ====
   Endpoint                                              Startpoint                                            Slack  Cell delay  Wire delay  Skew
   ====================================================  ====================================================  =====  ==========  ==========  ====
   ``u_capture.u_est_skid.u_skid.q[105]$_DFF_P_/D``      ``est_tdata[102]``                                    19.2   62.3        5.2         32.2
   ``u_datapath.u_tfilter.u_previous.q[15]$_DFF_P_/SI``  ``u_datapath.u_tfilter.u_previous.q[16]$_DFF_P_/QN``  21.6   46.8        0.2         32.5
   ``u_fstate.g_macro[3].u_sram.u_macro/wd_in[82]``      ``u_fstate.u_buffer.q[82]$_DFF_P_/QN``                22.8   59.4        16.8        3.1
   ====================================================  ====================================================  =====  ==========  ==========  ====

Cell and wire delay add up to the data arrival less the launch clock
arrival, within 1 ps. Skew is the capture clock latency less the launch
clock latency at the register clock pins, without the reconvergence
credit.
