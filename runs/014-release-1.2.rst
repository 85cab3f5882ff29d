.. ===========================================================================
.. 014-release-1.2.rst : clean make signoff and release 1.2
.. ===========================================================================

===============================
014 Clean sign-off, release 1.2
===============================

The block was rebuilt from a clean clone of commit ``441086a``, with
``build/`` a link to an empty folder under ``/var/cache`` and the thread
count pinned to 8, by one command::

    make signoff THREADS=8

It ran synthesis, every layout stage, the views, the limits report, the
whole sign-off, the project's own checks and the reports in 52 minutes 19
seconds of wall time, beside the trial and the release run of this record. Its verdict lines were::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 2302 s
    PASS  mutants      2 of 2 items passed, 2333 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=41531 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6951 wire_length_um=2.881e+05
      power_mw=72.461 period_ns=0.888 setup_slack_ns=0.032923
      hold_slack_ns=0.010594 timed_endpoints=51405 exceptions=16
      excepted_endpoints=5746 max_delays_ns=18.388
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults
    check_floorplan: 78 passed, 0 failed
    RESET-X PASS
    SCAN-SHIFT PASS
    vt_mix: PASS: SLVT share 6.2% is within 28.0%
    SPARE-REACH PASS

The routed DEF and netlist are identical bit for bit to those of the
layout that ``signoff run --record`` judged before the commit (SHA-1
``db901694`` and ``aaa2b886``, run 012), so the record check compared every
figure with ``runs/signoff.csv``. The committed views equal the ones just
built, the abstract among them equal to the one of release 1.0. Both goals
were met: 1,722 cycles for the symbol (at most 1,800) and a bounding box of
38,970.7 um2 (at most 38,971).

Then ``signoff run signoff/ncm.toml --release`` judged the same layout in
the same clone::

    PASS  drc          3 of 3 items passed, 3850 s
    PASS  mutants      2 of 2 items passed, 3967 s
            note: survivor 28 (all): rtl/ncm_regs.sv:310: u_regs.write_cell stuck at 1 ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults

Its report records the verdict ``PASS`` with ``release`` true and nothing
left out. At a release the mutation check counts the design's bench alone,
so mutant 28, which only the restart bench catches (run 011), is listed as
a survivor there, and the bench still catches 28 of 30 and 19 of 20.

The trial of metal-only changes (run 013) was rebuilt from the same build
by ``make eco-trial THREADS=4``, which made the ten changes on the routed
block of this run, wrote the trial's views and ran its own sign-off
configuration. Every check passed but the record, since
``runs/signoff.csv`` had no row for the trial yet::

    PASS  frozen       5 of 5 items passed, 387 s
    PASS  equiv        6 of 6 items passed, 472 s
    PASS  rtl          7 of 7 items passed, 2521 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ncm_eco_trial: run once with --record, and commit it
    SIGNOFF FAIL ncm_eco_trial (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

``signoff run signoff/ncm_eco_trial.toml --record`` on the same trial
build then wrote its rows (``SIGNOFF PASS ncm_eco_trial: 30 passed; not
applicable: antenna, levels, faults, record``), which were committed, and
``make eco-trial THREADS=8`` in the same clone at that commit found the
stages up to date. Its sign-off passed (``SIGNOFF PASS ncm_eco_trial: 31
passed``, record 16 of 16), and the spare check that the target runs last
failed::

    FAIL spare spare_c30_sdff_1 is not fixed
    SPARE-REACH FAIL

The rebuilt register had swapped names with its spare (run 013), so the
replaced flip-flop carried a spare's name with the placement status of a
functional cell. The stage now fixes that cell in place (commit
``27c882f``), which changes neither a cell nor a place. ``make eco-trial
THREADS=8`` at that commit made the trial again and gave::

    PASS  frozen       5 of 5 items passed, 319 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  rtl          7 of 7 items passed, 913 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_eco_trial: 31 passed; not applicable: antenna, levels, faults
    SPARE-REACH PASS

1 Release targets
=================

The targets of release 1.2 are measured on this layout, power as sign-off
measures it (workload run, TT), against release 1.1 (run 009).

.. table:: Release 1.1 against release 1.2

   ==============================================  ================  =================  ==============
   Figure                                          1.1, run 009      1.2, run 014       Target
   ==============================================  ================  =================  ==============
   Spare clusters                                  none              48                 every kind
   Spare cells, area (um2)                         none              720, 100.8         1% to 3%
   Spare share of the cell area                    none              1.47%              1% to 3%
   Worst reach to a complete cluster (um)          none              28.9               <= 30
   Cell-table registers gated                      0 of 647          548 of 647
   Power without the SRAMs, workload, TT (mW)      23.37             22.03              <= 23.37
   Leakage, TT, sign-off (mW)                      1.06              1.06               reported
   Leakage, SS 100 C, ``make reports`` (mW)        1.25              1.23               reported
   Standard-cell area with the spares (um2)        6,872             6,951              <= 7,252
   Hold buffers                                    1,816             1,879              <= 2,400
   Setup slack, SS func (ps)                       +34.0             +32.9              >= +25
   Hold slack, FF (ps)                             +13.1             +10.6              >= +8
   Clock tree buffers of ``clk``                   255               148
   Power, all (mW)                                 73.72             72.46
   ==============================================  ================  =================  ==============

Leakage at TT stays over release 1.1's target of 0.76 mW, because the SRAM
view alone states 1.031 mW, and stays listed in ``signoff/pending``. The
standard cells leak 25.4 uW at TT and 202.4 uW at SS 100 C (27.5 and
215.5 uW in run 009).

2 Trial
=======

The stage made the same ten changes as in run 013 on a bit-identical
routed block, and its report was identical line for line, so the spare
distances (3.5 to 14.2 um), the wire added (3.0 to 35.5 um) and the slack
before and after each change are those of run 013, Section 1. Sign-off's
figures of the changed block are listed below.

.. table:: Routed block against the trial

   ==============================  ==============  ==============
   Figure                          Release 1.2     Trial
   ==============================  ==============  ==============
   Setup slack, SS func (ps)       +32.9           +30.6
   Hold slack, FF (ps)             +10.6           +10.6
   Power, workload, TT (mW)        72.461          72.468
   Wire length (um)                288,098         288,366
   Cells, cell area (um2)          6,951           6,951
   ==============================  ==============  ==============

The setup slack fell by 2.3 ps, which the flow's own timer put at 0.9 ps
(run 013). Both stay above the 25 ps that the stage requires.

3 Not checked
=============

- The restart bench counts for the mutation and coverage checks, but not at
  a release. Without it the design's bench catches 28 of 30 and 19 of 20.
- No change of function was made through the metal-only stage.
- The spare check of the trial counts 12 spares as used: the thirteenth, a
  flip-flop, took the rebuilt register's name, and the replaced register,
  now named as that spare, counts as free where it stands. Had the
  replaced register been of another drive or Vt than the spare, the check
  would have failed on its cell.
