.. ===========================================================================
.. 009-release-1.1.rst : clean make signoff and release 1.1
.. ===========================================================================

===============================
009 Clean sign-off, release 1.1
===============================

The block was rebuilt from a clean clone of commit ``8998f65``, with
``build/`` a link to an empty folder under ``/var/cache`` and the thread
count pinned to 8, by one command::

    make signoff THREADS=8

It ran synthesis, every layout stage with the new ECO stage, the views, the
limits report, the whole sign-off, the project's own checks and the reports
in 29 minutes 49 seconds of wall time. Its verdict lines were::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=41499 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6872.2 wire_length_um=2.863e+05
      power_mw=73.719 period_ns=0.888 setup_slack_ns=0.034029
      hold_slack_ns=0.013124 timed_endpoints=51420 exceptions=16
      excepted_endpoints=5614 max_delays_ns=18.388
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults
    check_floorplan: 78 passed, 0 failed
    RESET-X PASS
    SCAN-SHIFT PASS
    vt_mix: PASS: SLVT share 6.7% is within 28.0%

The routed DEF and netlist are identical bit for bit to those of the layout
that ``signoff run --record`` judged before the commit (SHA-1 ``ac7c7b9b``
and ``bffdd31b``), so the record check compared every figure with
``runs/signoff.csv`` and passed. The committed views equal the ones just
built, the abstract among them equal to the one of release 1.0. Both goals
were met: 1,722 cycles for the symbol (at most 1,800) and a bounding box of
38,970.7 um2 (at most 38,971). The project's own checks passed: the
floorplan and scan check (78 items, utilization 55.3% of the notched core
after placement), the four-state reset simulation, the scan shift through
all eight chains of the hand-off netlist, whose chains the clock tree stage
ordered, the SLVT share (6.7%) and the clock skew of the clock tree stage
(33.0 ps against 80 ps). The reports followed (Sections 1 to 3).

Then ``signoff run signoff/ncm.toml --release`` judged the same layout in
the same clone, at commit ``c46a497``, which adds only the pending row of
Section 1, with its release bars, in 35 minutes at 6 jobs (beside a CI run).
Its report records the verdict ``PASS`` with ``release`` true and no check
left out::

    PASS  drc          3 of 3 items passed, 2069 s
    PASS  mutants      2 of 2 items passed, 2122 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults

The pending row is the project's own (its key has no colon), so sign-off
runs and prints it but does not judge it.

1 Release targets
=================

The targets of release 1.1 are measured on this layout, power as sign-off
measures it (workload run, TT), against release 1.0 (run 006). Hold
buffers and leakage by kind come from ``make reports``.

.. table:: Release 1.0 against release 1.1

   ===============================================  ===============  ===============  ============
   Figure                                           1.0, run 006     1.1, run 009     Target
   ===============================================  ===============  ===============  ============
   Hold buffers                                     4,842            1,816            <= 2,400
   Leakage, TT, sign-off (mW)                       1.08             1.06             <= 0.76
   Power without the SRAMs, workload, TT (mW)       28.04            23.37            <= 26.6
   Standard-cell area (um2)                         7,252            6,872            <= 7,252
   Setup slack, SS func (ps)                        +46.9            +34.0            >= +25
   Hold slack, FF (ps)                              +9.5             +13.1            >= +8
   Standard cells without taps                      50,345           46,453
   SLVT cells                                       7,788 (15.5%)    3,104 (6.7%)
   Power, all (mW)                                  78.63            73.72
   ===============================================  ===============  ===============  ============

Leakage is not met. The table below gives it by kind of cell, from the
project's own session of each corner (``scripts/leakage_report.tcl``).

.. table:: Leakage by kind of cell (uW)

   =========================  ===========  ===========  ===========  ===========
   Kind                       1.0, TT      1.1, TT      1.0, SS      1.1, SS
                                                        100 C        100 C
   =========================  ===========  ===========  ===========  ===========
   SRAMs (typical view)       1,031.2      1,031.2      1,031.2      1,031.2
   Standard cells, RVT        3.8          3.9          51.3         52.8
   Standard cells, LVT        7.3          4.6          72.2         45.8
   Standard cells, SLVT       39.1         19.0         239.8        116.9
   All                        1,081.4      1,058.7      1,394.5      1,246.7
   =========================  ===========  ===========  ===========  ===========

The SRAM view states 128.9 uW per macro at 25 C, and that figure stands at
every corner, since the view is typical only. It alone exceeds the target.
Three changes cut the standard cells' leakage, from 50.2 to 27.5 uW at TT
and from 363.3 to 215.5 uW at SS 100 C: the Vt recovery after routing, setup
repair on global routes only where a path misses, and 3,026 fewer hold
buffers. The target stays open as the row ``leakage_tt_mw`` of
``signoff/pending``.

2 Hold buffers
==============

.. table:: Hold buffers by padded path

   ========================  =======  =======  =======  =======
   Padded path               Run 006  Run 009  Earlier  Later
   ========================  =======  =======  =======  =======
   Scan hop, one clock net   45       86       17       69
   Scan hop, across nets     2,493    309      131      178
   SRAM input                782      158      24       134
   Other functional path     1,522    1,263    440      823
   All                       4,842    1,816    612      1,204
   ========================  =======  =======  =======  =======

Earlier and later give the buffers of run 009 inserted at the clock tree
and at the route stage. 1,809 of them are the kit's hold cells (1,502
HB1xp67, 130 HB2xp67, 51 HB3xp67, 126 HB4xp67), and the router reached the
pins of all of them: detailed routing ended with no violation, and
sign-off's routing and DRC checks found none. The route stage skipped
setup repair (``setup repair skipped: WNS 40.4 ps is over the margin of 25.0
ps``), and its hold repair then inserted 1,204 buffers with the 20 ps
margin. The hold lost from global routes to extraction was::

    kind     ends   mean ps  worst ps   best ps   data mean    req mean
    sram     1025       2.1      24.4      -7.8       -20.0       -17.9
    scan     9498       0.2      22.2      -9.5       -18.3       -18.1
    other    6795       0.0      22.9     -21.4       -18.4       -18.4

     loss ps    data ps     req ps   slack ps  endpoint
        24.4      -41.1      -16.7       17.1  u_fstate.g_macro[1].u_sram.u_macro/wd_in[20]
        22.9      -40.0      -17.1        8.6  u_capture.u_est_skid.u_skid.q[118]$_DFF_P_/D

On the extracted wires both the data and the capture clock arrive about
18 ps earlier, so the mean loss is near zero. The endpoints that lose most
are at the ends of long data nets, which the global-route estimate made
slower than extraction does: the data reach ``wd_in[20]`` of a filter-state
SRAM 41 ps earlier and its clock 17 ps earlier. ``est_tdata[115]`` into its
skid register, the worst hold path of sign-off, is of this kind. The
20 ps margin therefore stays. It costs about 1,200 buffers, and the worst
hold at FF after sign-off's extraction is +13.1 ps.

3 Clock gating and clock power
==============================

``scripts/clock_gating_report.py`` on the workload of this run::

    Registers: 9519, behind a clock gate 8761 (92.0%), on the tree alone 758
    Mean enable duty of the gated registers: 0.566 of the clock's edges

    Clock network power, mW:
      clock gates, internal                  0.719
      clock gates, gated nets                1.729
      tree buffers, internal                 1.138
      tree buffers, tree nets                1.433
      clock network                          5.019
      registers, all pins                   11.891

In release 1.0 the mean enable duty was 0.801, the clock network took
5.464 mW (gates 3.236, tree 2.228) and the registers 15.061 mW. The gates
and registers gained from the valid-based gating. The tree took 0.34 mW
more: it has 273 buffers against 222, since 130 gate copies (106 before)
are its sinks. The largest register group left at full duty is the
rotators' micro-rotation stages (1,440 registers, 4.1 mW with their gates),
whose data is valid in 83% of the cycles. The 647 cell-table registers on
the tree alone take 0.88 mW.

4 What was not run or not met
=============================

- Leakage at TT (Section 1), listed in ``signoff/pending``.
- The flow's own timer gives less margin than sign-off on this layout:
  setup +29.7 ps at SS and hold +11.4 ps at FF in the finish stage, and
  hold +8.6 ps at FF in the Vt recovery stage, whose floor is 8 ps. A later
  netlist may stop that stage before sign-off would fail.
- The Vt recovery spends setup slack on port paths as on any other path:
  the clock-to-output of ``sym_tready`` at SS rose from 492.6 to 606.2 ps
  (integration notes, Section 8), inside the port budget of the
  specification.
- The limits of release 1.0 that stay open are listed in the README.
