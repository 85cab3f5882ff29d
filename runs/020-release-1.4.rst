.. ===========================================================================
.. 020-release-1.4.rst : clean make signoff of both grades, release 1.4
.. ===========================================================================

===============================
020 Clean sign-off, release 1.4
===============================

Both grades were rebuilt from a clean clone of commit ``1dd5062``, with
``build/`` a link to an empty folder under ``/var/cache`` and the thread
count pinned to 8, by one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built grade 1125's layout, revision 2 on its spares and grade 1200's
layout, the last beside the first two, then ran the three sign-off
configurations side by side with 5 jobs each and the release bars judged,
and the project's own checks and reports on each, in 61 minutes 6 seconds
of wall time.
Grade 1125's routed DEF and netlist equalled ``eco/start.sha1``, so the
metal-only stage of revision 2 started from release 1.2's layout.

The verdict lines of the three runs were, for ``ncm``, ``ncm_rev2`` and
``ncm_1200``::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 432 s
    PASS  drc          3 of 3 items passed, 2641 s
    PASS  mutants      2 of 2 items passed, 2692 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=41531 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6951 wire_length_um=2.881e+05
      power_mw=72.461 period_ns=0.888 setup_slack_ns=0.032923
      hold_slack_ns=0.010594 timed_endpoints=51405 exceptions=16
      excepted_endpoints=5746 max_delays_ns=18.388
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  frozen       5 of 5 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 501 s
    PASS  drc          3 of 3 items passed, 2778 s
    PASS  mutants      2 of 2 items passed, 2790 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=41551 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6951 wire_length_um=2.8861e+05
      power_mw=72.465 period_ns=0.888 setup_slack_ns=0.032922
      hold_slack_ns=0.010564 timed_endpoints=51415 exceptions=16
      excepted_endpoints=5758 max_delays_ns=18.388
    SIGNOFF PASS ncm_rev2: 31 passed; not applicable: antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  drc          3 of 3 items passed, 2735 s
    PASS  mutants      2 of 2 items passed, 2788 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=41655 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6965.5 wire_length_um=2.8649e+05
      power_mw=75.223 period_ns=0.833 setup_slack_ns=0.034877
      hold_slack_ns=0.010702 timed_endpoints=51388 exceptions=18
      excepted_endpoints=5749 max_delays_ns=24.679
    SIGNOFF PASS ncm_1200: 30 passed; not applicable: frozen, antenna, levels, faults

Each report gives verdict PASS with ``release`` true and nothing left out
(``not_run`` empty). The record check of grade 1200 compares with the rows
that run 019 recorded.

The own checks printed, by configuration::

    ncm       check_floorplan: 78 passed, 0 failed
              RESET-X PASS
              SCAN-SHIFT PASS
              vt_mix: PASS: SLVT share 6.2% is within 28.0%
              SPARE-REACH PASS
    ncm_rev2  check_floorplan: 78 passed, 0 failed
              RESET-X PASS
              SCAN-SHIFT PASS
              vt_mix: PASS: SLVT share 6.2% is within 28.0%
              SPARE-REACH PASS
              skew: 75.8 ps, within 80.0 ps
    ncm_1200  check_floorplan: 78 passed, 0 failed
              RESET-X PASS
              SCAN-SHIFT PASS
              vt_mix: PASS: SLVT share 8.1% is within 28.0%
              SPARE-REACH PASS
              skew: 48.7 ps, within 80.0 ps
              CROSSING PASS core 13376 samples 11086 tight 0 violations (nearest change 1 ps before stage 1), fabric 13311 samples 11640 tight 0 violations (nearest change 1 ps before stage 1) 65 in reset, 13288 transfers 0 read errors 0 response errors

Grade 1200's figures equal those of run 019, whose layout the clean build
repeated bit for bit (routed DEF c6b95d9d, synthesized netlist df7ebcde).
The worst paths and the risk paths of the release are therefore the tables
of run 019, and the figures of the
README's table for grade 1200 are those of this run. The skew of grade
1125 was checked by the clock-tree stage (51.2 ps) and on revision 2's
routed DEF (75.8 ps), that of grade 1200 on its routed DEF (48.7 ps).

After the release run, ``make eco-trial`` on the same build rebuilt the
metal-only trial, whose configuration now includes the limits and names its
grade itself, and gave::

    SIGNOFF PASS ncm_eco_trial: 31 passed; not applicable: antenna, levels, faults
    SPARE-REACH PASS

Not run here: ``make mutant-proof-seq``, which ends undecided, and the own
equivalence script on the routed netlists, which does not decide. The proof
of each routed netlist rests on sign-off's ``equiv`` and ``rtl`` checks.
