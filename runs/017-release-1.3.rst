.. ===========================================================================
.. 017-release-1.3.rst : clean make signoff of both revisions, release 1.3
.. ===========================================================================

===============================
017 Clean sign-off, release 1.3
===============================

The block and its revision 2 were rebuilt from a clean clone of commit
``16c0eff``, with ``build/`` a link to an empty folder under
``/var/cache`` and the thread count pinned to 8, by one command::

    make signoff THREADS=8

It ran synthesis, every layout stage, the views, the limits report and the
sign-off of revision 1, the project's own checks and reports, then the
patched RTL's synthesis, the metal-only stage of revision 2 on the routed
layout, its views, its sign-off and the own checks on it, in 77 minutes
22 seconds of wall time, beside the trial, CI and the release run of
revision 1. The verdict lines of revision 1 were::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 1771 s
    PASS  mutants      2 of 2 items passed, 1796 s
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

and those of revision 2::

    PASS  rebuilt      8 of 8 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 344 s
    PASS  frozen       5 of 5 items passed, 348 s
    PASS  rtl          7 of 7 items passed, 821 s
            note: not a full proof: 447 of 29777 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1766 s
    PASS  mutants      2 of 2 items passed, 1822 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=41551 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6951 wire_length_um=2.8861e+05
      power_mw=72.465 period_ns=0.888 setup_slack_ns=0.032922
      hold_slack_ns=0.010564 timed_endpoints=51415 exceptions=16
      excepted_endpoints=5758 max_delays_ns=18.388
    SIGNOFF PASS ncm_rev2: 31 passed; not applicable: antenna, levels, faults
    check_floorplan: 78 passed, 0 failed
    RESET-X PASS
    SCAN-SHIFT PASS
    vt_mix: PASS: SLVT share 6.2% is within 28.0%
    SPARE-REACH PASS
    skew: 75.8 ps, within 80.0 ps

The rtl check of both revisions leaves about 446 of some 29,770 register
compare points to random simulation (447 for revision 2, none of them in
the register unit, where the change lies). The equiv check proves every
compare point of the changed netlist against the patched RTL's synthesis,
with ``scan_en`` held at 0 and the scan outputs left out.

The routed DEF and netlist of revision 1 equal those of release 1.2 bit for
bit (SHA-1 ``db901694`` and ``aaa2b886``), so the stage of revision 2
started, and the views that this build wrote equal the committed ones of
both revisions. The frozen check compared revision 2 with that start, and
the goals held its figures to the counts of the change list: 27 cells added
and 27 removed (the renamed spares), none moved or resized, 48 nets
rerouted.

Then ``signoff run --release`` judged both layouts in the same clone::

    signoff run signoff/ncm.toml --release -j 3
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 4441 s
    PASS  mutants      2 of 2 items passed, 4543 s
            note: survivor 14 (all): rtl/ncm_divider.sv:48: bit 0 of a constant inverted ...
            note: survivor 28 (all): rtl/ncm_regs.sv:310: u_regs.write_cell stuck at 1 ...
            note: survivor 95 (control): rtl/ncm_seq.sv:101: u_seq.found stuck at 1 ...
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults

    signoff run signoff/ncm_rev2.toml --release -j 8
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  frozen       5 of 5 items passed, 447 s
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  drc          3 of 3 items passed, 1972 s
    PASS  mutants      2 of 2 items passed, 1997 s
            note: survivor 14 (all): .../rev2/src/rtl/ncm_divider.sv:48: bit 0 of a constant inverted ...
            note: survivor 95 (control): .../rev2/src/rtl/ncm_seq.sv:101: u_seq.found stuck at 1 ...
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_rev2: 31 passed; not applicable: antenna, levels, faults

Both reports record the verdict ``PASS`` with ``release`` true and nothing
left out. At a release the mutation check counts the design's bench alone.
For revision 1, mutant 28, which only the restart bench catches (run 011),
is then listed as a survivor beside 14 and 95, and the bench catches 28 of
30 and 19 of 20. Revision 2's draw is not the same as revision 1's,
since the patch moves lines of the register unit and adds new ones. It
holds no counterpart of revision 1's mutant 28, and the design's bench
alone catches 29 of its 30 and 19 of 20, leaving 14 and 95.

The trial of function-preserving changes (run 013) was rebuilt in the same
clone by ``make eco-trial THREADS=4``, with the metal-only stage that now
reads the forms of revision 2::

    PASS  rebuilt      2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 310 s
    PASS  equiv        6 of 6 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 2225 s
    PASS  drc          3 of 3 items passed, 3220 s
    PASS  mutants      2 of 2 items passed, 3269 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm_eco_trial: 31 passed; not applicable: antenna, levels, faults
    SPARE-REACH PASS

CI (``.ci/run``) on another clean clone of the same commit, with an empty
home folder and 4 threads, passed 13 of 13 steps in 852 s, among them the
patched bench on the patched RTL and the proof of mutant 14.

1 Surviving mutants
===================

The mutation check of revision 2 leaves the survivors of release 1.2,
mutants 14 and 95, and neither lies in the new logic. Both were examined
on the RTL.

Mutant 14 compares the divider's step count with 17 in place of 16. The
divider then runs one more step after ``done``, which changes ``quotient``
only from the second tick after report beat 1, and a start exactly 17
ticks after the previous one would begin from the old remainder. Every
register involved is clocked under ``pipe_en``, so stalls only pause it.
``tests/mutants/run_divider.sh`` (``make mutant-proof``, 20 s, in CI)
proves by k-induction at depth 4 that ``done`` and, in beat 1, the
quotient of the divider and of its mutant agree, when the first cycle is a
reset and two starts are at least 18 ticks apart. Its cover task reaches
beat 1 and a later start with the two copies' bits apart. With the spacing
loosened to 17 ticks, the induction step fails and the script exits
non-zero. The sequencer starts the divider once a cell from that cell's
last RE pair, and cells lie at least 104 ticks apart, which is reasoning on
the RTL and not part of the proof.

Mutant 95 holds ``found`` at 1 in ``next_load`` of the sequencer. After a
search that finds no entry, entry 0 is loaded into the next-cell register
and the reference-signal generator starts on its PCI. The next successful
search loads both again before the cell switches. Only a successful search
two ticks after the miss would use the wrong state, and that needs the
other symbol buffer refilled, which takes 300 beats, within the drain of
about 20 ticks. A miter of the sequencer against the mutant, with the
buffer assumed not full in the tick after a miss and about 25 invariants
(``tests/mutants/run_seq.sh``, ``make mutant-proof-seq``), stayed
undecided. PDR was still in frame 3 at its time-out of 900 s, and
k-induction at depth 4 passed its base case in seconds and timed out in
the induction step, so the target fails and is not part of CI. The same fault on
the ``preload`` term, which the RTL computes alike, clears entry 0's
restart flag before its own pass and changes report beat 0 and the filter.
No run of the released bench reaches it, since entry 0 is always preloaded
on carrier 0 before any miss that follows a write to it. The satresets run
of revision 2 now ends with a search miss at the end of a walk and one at
the first search of a symbol, each followed by a pass of entry 0 whose
restart flag is checked. It passes on the patched RTL and fails with the
fault on ``preload`` (6 errors). It passes with sign-off's mutant 95, which
therefore still survives.

.. table:: Mutation check of revision 2

   ======================  ==============================  ==============================
   Item                    Run 016 R                       This run
   ======================  ==============================  ==============================
   All modules             29 of 30                        29 of 30
   Control logic           19 of 20                        19 of 20
   Mutant 14               survived, unproved              survived, proved invisible
                                                           under the spacing assumption
   Mutant 95               survived                        survived
   Bench runs              12                              12 (satresets 24,093 cycles)
   ======================  ==============================  ==============================

2 Release targets
=================

The figures of revision 2 are measured on its layout against release 1.2
(run 014), power as sign-off measures it (workload run, TT).

.. table:: Release 1.2 against revision 2

   ==============================================  ======================  ======================  ==========
   Figure                                          1.2, run 014            Revision 2, this run    Target
   ==============================================  ======================  ======================  ==========
   Spares used                                     none                    27 in c20, c25, c31     spares
   Spares by kind                                  none                    NOR2 6, NAND2 5,
                                                                           INV 6, AOI21 3,
                                                                           OAI22 3, XOR2 1,
                                                                           BUF 1, SDFH 2
   Reach of a spare to its pins (um)               none                    0.6 to 49.0
   Wire of the block (um)                          288,097.5               288,611.6 (+514.1)
   Nets rerouted, other nets moved                 none                    48, 0                   48 (goal)
   Cells added, removed, moved, resized            none                    27, 27, 0, 0            27, 27, 0, 0
   Setup slack, SS func (ps)                       +32.9                   +32.9                   >= +25
   Hold slack, FF (ps)                             +10.6                   +10.6                   >= +8
   Clock skew, sign-off (ps)                       38.8                    58.7                    <= 80
   Clock skew, project script, routed (ps)         66.5                    75.8                    <= 80
   Hold buffers                                    1,879                   1,879
   Power without the SRAMs, workload, TT (mW)      22.03                   22.04
   Chain 6 / other chains of ``clk`` / ``hclk``    1,347 / 1,346-1,347     1,349 / unchanged       full scan
                                                   / 84
   Liberty against block timing, SS/TT/FF (ps)     0.72 / 0.49 / 0.43      0.72 / 0.49 / 0.43
   SLVT share                                      6.2%                    6.2%                    <= 28%
   Mutants caught, all / control                   29 of 30 / 19 of 20     29 of 30 / 19 of 20     26 / 14
   ==============================================  ======================  ======================  ==========

The Liberty figures of release 1.2 are those of its models as rebuilt in
run 015. The models committed with run 014 differed by up to 20.3, 12.7
and 9.0 ps.

3 Not checked or open
=====================

- Mutant 95 survives, and its proof attempt (``make mutant-proof-seq``)
  fails undecided. The proof of mutant 14 rests on a spacing of the
  divider's starts that is argued, not proved.
- A ``STATUS.SAT`` set one cycle late is not caught by the bench (run 016).
- The own equivalence script does not decide on the routed netlist, so the
  proof of revision 2 rests on sign-off's ``equiv`` and ``rtl`` checks.
- With clusters c20, c25 and c31 used, cells at the east end of the north
  strip lie up to 49.0 um from an unused cluster.
- Leakage at TT stays above the target of release 1.1 (``signoff/pending``).
