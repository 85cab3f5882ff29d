.. ===========================================================================
.. 011-restart-bench.rst : restart bench for a surviving mutant
.. ===========================================================================

=================
011 Restart bench
=================

Sign-off's mutation check left mutant 28 alive on the RTL of commit
``8419752``. It holds ``write_cell`` at 1 in the preload condition of
``restart_taken`` in the register unit, for the compare of the held bridge
address with entry 9 only. Under it, a cell 9 that is preloaded while the
bridge still holds the address of its entry, with no AHB write in progress,
keeps its restart flag, so every later pass restarts the filter again. The
specification (Section 3.7) clears the stored flag at the preload unless a
write lands in that same cycle. No run of the design's bench preloads
entry 9 while the bridge holds that entry's address, so the reports never
showed the difference. The RTL was not changed.

1 Bench
=======

``tests/restart/ncm_restart_tb.sv`` (top ``ncm_restart_tb``) is written
from the specification (Sections 3.7 and 4.2) and the interface document
(register map and contention table). It reuses the reference model and
the stream and symbol generation of the design's bench. A run is 16
rounds, one for each target entry. In each round the entries of the
previous round are disabled, and three cells on one carrier (the target,
the target plus 1 and the target plus 9, modulo 16) are written, the
target last. Three symbols then follow with ``rpt_tready`` high and no AHB
access until the last report is in. Every report beat is compared with the
model, and the restart bit of each report must be set on the first pass of
the round and clear on the second and third. A run ends with the cell table
and the ``SYMBOLS`` and ``CONFLICTS`` counters read back against the model.

The runs are listed below.

.. table:: Runs of the restart bench

   ===============  ==========================================================
   Plusargs         Last AHB access before the symbols
   ===============  ==========================================================
   ``+last=step``   ``CELL_STEP`` of the target, after its ``CELL_CFG``
   ``+last=cfg``    ``CELL_CFG`` of the target, after its ``CELL_STEP``
   ``+last=other``  ``CELL_STEP`` of a disabled entry, after the target's words
   ===============  ==========================================================

The bench is an ``[[extra_bench]]`` of ``signoff/ncm_design.toml``. Sign-off
runs it in the coverage and mutation checks, where every run must also
pass with no mutant on. The bench check runs the bench of ``design.json``
alone, and a release counts only that bench. ``make restart`` runs the
same three runs in the simulator, and CI runs that target.

2 Result
========

The mutation check was run as
``signoff run signoff/ncm.toml --only bench,mutants --out build/signoff/mut -j 4``
before and after the bench (the run before it into ``build/signoff/mut0``),
on the same draw.

.. table:: Mutation check before and after the restart bench

   =====================  ======================  ====================================
   Item                   Before (``8419752``)    After (``d9d9923``)
   =====================  ======================  ====================================
   All modules            28 of 30 (93.3%)        29 of 30 (96.7%)
   Control logic          19 of 20 (95.0%)        19 of 20 (95.0%)
   Mutant 14              survived                survived
   Mutant 28              survived                caught by ``ncm_restart_tb.last=step``
   Mutant 95              survived                survived
   Check time             315 s                   389 s
   =====================  ======================  ====================================

The lines of ``mutants/mutants.csv`` after the bench::

    14,all,survived,,"rtl/ncm_divider.sv:48: bit 0 of a constant inverted in 'count == STEPS', ..."
    28,all,caught,ncm_restart_tb.last=step,"rtl/ncm_regs.sv:310: u_regs.write_cell stuck at 1 in 'write_cell && entry == 4'(e)', ..."
    95,control,survived,,"rtl/ncm_seq.sv:101: u_seq.found stuck at 1 in 'searching & found', ..."

The check time rose partly from the new runs and partly from other work
on the machine, whose load average was about 9 during the second run.

The six runs of the new bench without a mutant (each run twice) passed, in
1.1 to 1.7 s each in Verilator, against 7.8 s for the ten runs of the
design's bench together. ``--only design,bench,coverage`` passed (design
14 of 14, bench 14 of 14, coverage 3 of 3). Coverage stays at 99.3% of
lines and 98.8% of branches, the same as with the design's bench alone. In the simulator each run takes under 1 s,
and ``make restart`` takes about 3 s with the cell models built.

3 Failure on the mutated RTL
============================

The bench was run once by hand on a copy of the RTL under ``build/`` with
mutant 28 written into it, built with the cell models that sign-off writes
for the bench::

    mkdir -p build/mut28 && cp -r rtl build/mut28/
    sed -i "s/!(write_cell \&\& entry == 4'(e))/!((write_cell || e == 9) \&\& entry == 4'(e))/" \
        build/mut28/rtl/ncm_regs.sv
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
        -Mdir build/mut28/obj --top-module ncm_restart_tb build/signoff/bench/bench/models.sv \
        $(python3 -c 'import json; print(" ".join("build/mut28/" + f for f in json.load(open("design.json"))["files"]))') \
        model/ncm_model_pkg.sv tests/restart/ncm_restart_tb.sv
    build/mut28/obj/Vncm_restart_tb +last=step +period_ns=0.888

The runs ``+last=step`` and ``+last=cfg`` failed in the round of entry 9
and exited with status 1, and ``+last=other`` passed, as it should, since
the held address there selects a disabled entry::

    ERROR [14447316 ps, cycle 16270] cell 9 pass 1 of the round has restart 1, expected 0
    ERROR [14447316 ps, cycle 16270] report beat 170: expected 95680004ec3fbcd9 last 0, got 95688004ec3fbcd9 last 0
    ERROR [14448204 ps, cycle 16271] report beat 171: expected 00019b0007e5812a last 1, got 000392001194f9e7 last 1
    ERROR [14746572 ps, cycle 16607] cell 9 pass 2 of the round has restart 1, expected 0
    BENCH FAIL 6 errors

``make restart RESTART_RTL="..." RESTART_DIR=build/mut28/restart``, with the
same file list, gave the same lines in the simulator.

4 What was not run or not met
=============================

- Mutants 14 and 95 still survive. This bench does not address them.
- Gate-level runs of sign-off take the design's bench only, so the restart
  bench has not run on a netlist.
- Every run uses seed 1. Report backpressure and a write in the preload
  cycle itself are left to the ``tablewrite`` and ``stress`` runs of the
  design's bench.
- Another draw (``--seed`` of the mutation check) can put the same fault
  on the compare of another entry. The bench covers all 16 entries for
  that reason, but only the draw of seed 1 was run.
