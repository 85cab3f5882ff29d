.. ===========================================================================
.. 025-clean-1.6.rst : clean make signoff of four levels, release 1.6
.. ===========================================================================

===============================
025 Clean sign-off, release 1.6
===============================

Every level was rebuilt from a clean clone of commit ``bf7e365``, with
``build/`` a link to an empty folder under ``/var/cache`` and the thread
count pinned to 8, by one command::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

It built grade 1125 with revisions 1 and 2 in metal beside grade 1200's
two footprints, which placed the one synthesis of the grade one after the
other, then ran the four sign-off configurations side by side with 4 jobs
each and the release bars judged, and the project's own checks and
reports on each, in 49 minutes 38 seconds of wall time. The layouts equalled those of run
024, bit for bit::

    db901694...  build/pnr/5_finish.def            = eco/start.sha1 (release 1.2)
    ab2a873e...  build/eco_rev1/5_finish.def       = run 024 (revision 1)
    2018672a...  build/eco_rev2/5_finish.def       = run 024 (revision 2)
    23e7bc5f...  build/g1200/pnr/5_finish.def      = run 024 (notched grade 1200)
    150124d6...  build/g1200_rect/pnr/5_finish.def = run 024 (footprint R)

The verdict lines of the four runs were, for ``ncm``, ``ncm_rev2``,
``ncm_1200`` and ``ncm_1200_rect``::

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 170 s
    PASS  drc          3 of 3 items passed, 2240 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm: 31 passed; not applicable: antenna, levels, faults

    PASS  rebuilt      8 of 8 items passed, 2 s
    PASS  frozen       5 of 5 items passed, 167 s
    PASS  drc          3 of 3 items passed, 2243 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_rev2: 31 passed; not applicable: antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2272 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_1200: 30 passed; not applicable: frozen, antenna, levels, faults

    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  drc          3 of 3 items passed, 2120 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=40253 die_area_um2=34014
      core_area_um2=33173 cell_area_um2=6868.6 wire_length_um=2.7795e+05
      power_mw=75.044 period_ns=0.833 setup_slack_ns=0.032511
      hold_slack_ns=0.016082 timed_endpoints=51532 exceptions=18
      excepted_endpoints=5803 max_delays_ns=24.679
    SIGNOFF PASS ncm_1200_rect: 30 passed; not applicable: frozen, antenna, levels, faults

Each report gives verdict PASS with ``release`` true and nothing left out
(``not_run`` empty). The figures of all four equal run 024's, and the
record check compares them with the rows that run 024 recorded. The goals
of ``ncm`` hold its change in metal to no cell added, removed, moved or
resized and 5 nets rerouted, and those of ``ncm_rev2`` to 27 spares taken
and 58 nets rerouted. The rebuilt checks hold ``views/``,
``views/rev2/``, ``views/g1200/`` and ``views/g1200_rect/`` as committed,
and release 1.2's start SHA-1s for both revisions.

The own checks printed, by configuration::

    ncm            check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS, CROSSING PASS
                   vt_mix: PASS: SLVT share 6.2% is within 28.0%
                   skew: 66.5 ps, within 80.0 ps
    ncm_rev2       check_floorplan: 78 passed, 0 failed
                   RESET-X PASS, SCAN-SHIFT PASS, SPARE-REACH PASS, CROSSING PASS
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

The reports (``make reports``) gave the hold buffers and leakage below.

.. table:: Hold buffers and leakage

   ====================  =============  ===================  ==============  ==============
   Layout                Hold buffers   Of them on local     Leakage, TT     Leakage, SS
                         (tree, route)  scan hops            (cells)         100 C (cells)
   ====================  =============  ===================  ==============  ==============
   grade 1125            1,879 (850,    69                   1.057 (0.025)   1.234 (0.202)
                         1,029)
   notched grade 1200    8,120 (607,    5,556                1.066 (0.034)   1.292 (0.261)
                         7,513)
   footprint R           994 (452,      211                  1.064 (0.033)   1.280 (0.249)
                         542)
   ====================  =============  ===================  ==============  ==============

Leakage is in mW. Grade 1125's report reads release 1.2's routed layout,
under revision 1's metal change. Release 1.5 held 2,266 hold buffers in
notched grade 1200 and 1,251 in R (run 023).
