.. ===========================================================================
.. 016-revision-2.rst : revision 2 in metal on the spares of release 1.2
.. ===========================================================================

========================================
016 Revision 2 in metal on the spares
========================================

Revision 2 adds ``STATUS.SAT`` and the ID 0x4E434D02 (interface, Section
3.3) as a change of function in metal and vias on the routed layout of
release 1.2 (run 014). This record covers the patches and their bench, the
change list and the stage that makes it, the start check, and the sign-off
runs up to the recorded one. The clean ``make signoff`` of both revisions
is record 017.

1 Patches and bench
===================

The released RTL, model and testbench are unchanged. ``eco/rev2/rtl.patch``
adds the event and clear registers of ``SAT`` on the free clock and the new
``ID_VALUE``, ``eco/rev2/model.patch`` follows it, and
``eco/rev2/tb.patch`` adds two runs to the bench and makes its report
monitor pass every taken beat to the model. The test patch was written
from the interface document by another author than the RTL patch, and
checks the bench at the ports only, since sign-off's design check bars a
bench from the design's inner signals. ``make rev2-sources`` applies the
three patches to copies with no fuzz, and stops when one no longer applies
(``tests/cases/rev2_patch_stale.sh``: 1 passed, 0 failed).

.. table:: New runs of the patched bench

   ====================  =======  ==========================================================
   Run                   Cycles   Cases
   ====================  =======  ==========================================================
   ``+test=saturation``  36,000   ID literal; reports below saturation and a beat 1 with
                                  bit 48 leave SAT clear; a saturated beat 0 held by
                                  ``rpt_tready`` for 400 cycles, then taken at a recorded
                                  edge; writes of 0 and 0xFFFFFFFB keep SAT and 4 clears
                                  it; writes swept over the edge of a take, before and
                                  after, with the same-edge trial counted (1 in each sweep)
   ``+test=satresets``   21,000   ``hresetn`` 0 to 5 edges into a STATUS read or write keeps
                                  SAT, with a read in the first cycle after; a take while
                                  ``hresetn`` is low sets it; ``rst_n`` in mid-traffic and
                                  with a saturated beat waiting clears it
   ====================  =======  ==========================================================

All 12 runs pass on the patched RTL in the simulator (10 s for all of
them, ``make rev2-sim``) and in sign-off's bench. Coverage is 99.3% of
lines and 98.8% of branches, every line of the new logic reached. The
mutants are caught 29 of 30 and 19 of 20. The two survivors are those of
release 1.2 (14, divider step count; 95, table search with no match), and
neither lies in the new logic. Each new check was seen to fail on a
scratch copy of the patched RTL with a fault, as listed below.

.. table:: Faults planted in a copy of the patched RTL

   =====================================  ==========  =========
   Fault                                  saturation  satresets
   =====================================  ==========  =========
   SAT also set by beat 1                 fail        fail
   SAT set by beat 1 only                 fail        fail
   SAT never set                          fail        fail
   Set without ``rpt_tready``             fail        pass
   Set from bit 47 (restart)              fail        fail
   Clear wins when SAT was set            fail        pass
   Clear always wins                      fail        pass
   Cleared by bit 1                       fail        fail
   Cleared by any STATUS write            fail        fail
   ``hresetn`` clears SAT                 pass        fail
   ``rst_n`` alone keeps SAT              pass        fail
   ID left at 0x4E434D01                  fail        fail
   SAT set one cycle late                 pass        pass
   =====================================  ==========  =========

A set one cycle late is not caught. The bridge latency is not specified, so
it looks at the ports exactly like accesses that reach the core a cycle
earlier, and a check of the exact cycle would need the inner signals that
the bench may not read.

2 Change list and stage
=======================

The stage ``flow/metal_eco.tcl`` gained the forms ``take``, ``net``,
``connect``, ``cut``, ``splice`` and ``tieoff`` (specification, Section
10.10). The change list ``eco/rev2.changes`` was written by hand from the
patched RTL's netlist against the routed netlist of release 1.2. The nets
it reads were found by evaluating the cones of the read-data registers
with random values: ``_11765_`` is ``~(bridge_addr == ID)`` and ``_11756_``
``~(bridge_addr == STATUS)``. The stage was run four times before it
passed its floors, and sign-off twice more, as listed below.

.. table:: Runs of the change

   ===  ==============================================  ==================================
   #    Change                                          Result
   ===  ==============================================  ==================================
   1    Read-data gates in clusters c25 and c31         setup -81.7 ps at
                                                        ``bridge_rdata[2]``, -15.7 and
                                                        -6.4 ps at bits 0 and 1
   2    Read-data gates in c20, beside the registers;   setup +4.4 ps at
        bit 2 through a NAND2 on its output             ``bridge_rdata[2]``
   3    Bit 2 through the early inputs of its last      stage passed, setup +29.0 ps,
        gate ``_45877_``, rewired                       hold +11.1 ps
   4    Sign-off of run 3                               parasitics failed on 24 nets
   5    Cells renamed ``u_rev2_*``                      29 passed, record not yet written
   6    Spare buffer on ``~rpt_tready``                 stage passed, see Section 4
   7    Sign-off of run 6 with ``--record``             30 passed, record written
   ===  ==============================================  ==================================

Run 1 put the read-data gates up to 23 um from the registers. The
``bridge_addr`` to ``bridge_rdata`` paths cross from ``hclk`` under a
maximum delay of one core period, and the last gates of the read mux
(``_45769_``, an OAI221xp5, and ``_45823_``, an OAI322xp33) then drove the
long wires with 214 ps of slew::

    Endpoint: u_regs.bridge_rdata[2]$_DFFE_PP_
      1    2.8   80.2   40.9  851.9 v _45877_/Y (OAI21xp33_ASAP7_75t_SL)
      1    4.6   56.3   45.6  897.5 ^ rev2_rdata2_n/Y (INVx2_ASAP7_75t_R)
      1    4.1   62.7   41.8  939.2 v rev2_rdata2_d/Y (NAND2x1_ASAP7_75t_R)
                                   -81.7   slack (VIOLATED)

Run 2 moved them into c20, 7 to 12 um away. Bits 0 and 1 had 147 and 155 ps
of slack at release and kept 64 and 50 ps, but bit 2 had 35 ps, and one
NAND2 on its output left 4.4 ps. Run 3 rewires instead the two early
inputs of ``_45877_`` (``~((A1 | A2) & B)``, with the late read term on
``B``) to ``(A1 | A2) & ~(access & STATUS & SAT)``, built from an OAI22 and a
NAND2, so that the late term still passes one gate.

Sign-off's extraction then left 24 new nets without parasitics (run 4)::

    fail SS: 24 of 49838 loaded nets have no or partial parasitics (unrouted or
      open?): rev2_head_saturated, rev2_head_saturated_n, rev2_id_access, ...

Each was named like the cell that drives it. The cells now carry the
prefix ``u_``, and the stage refuses a taken spare whose name is a net's.
Run 5 passed every check but the record, which had no row yet. Its frozen
figures were 26 cells added and 26 removed (the renamed spares), none moved
or resized, and 50 nets rerouted, 47 of them changed by the list and 3 that
the router moved beside them. The stage now lists those by comparing every
other net's wire step by step. Run 5 also showed the SS model asking 6.9 ps
more setup at ``rpt_tready`` (119.47 to 126.40 ps), because the inverted
``rpt_tready`` that also feeds ``pipe_en`` drove the 30 um wire to c31.
Run 6 hangs that wire on the spare buffer of c20, beside the inverter, and
the figure is 121.67 ps.

3 Start check
=============

The stage compares the SHA-1 of the routed DEF and netlist that it starts
from with ``eco/start.sha1`` (release 1.2), and the configuration holds the
copy beside the change to the same file. Clean builds of the layout at 2, 4
and 6 threads gave the same DEF and netlist as the release's build at 8
(``db901694`` and ``aaa2b886``), so the stage accepted each of them. The
review's failing case, a rebuild at another thread count, did not occur on
this machine. The check was seen to fail on a start that differs from the
release in the Vt of one decap cell::

    metal-eco: the start is not the released layout
    < db901694b6d935b0dddfccddd508b4f1f1ad83d0  start.def
    > 780ccb582931c428d3477ed98e94862fa679c878  start.def

and sign-off's rebuilt check on the same build::

    FAIL  rebuilt      0 of 2 items passed, 0 s
            fail eco/start.sha1: differs from build/eco_rev2/start.sha1

4 Change
========

The change takes 27 spares in three clusters and changes 48 nets, and the
router moves no other net. No cell is added, moved or resized. The spares
used are listed below by kind, with the farthest pin each one reaches and
the wire added on its nets (``build/eco_rev2/metal_eco.rpt``; a net shared
by two spares counts for both).

.. table:: Spares of revision 2

   ======  =====  =========================  ==============  ==============
   Kind    Count  Clusters                   Reach (um)      Wire (um)
   ======  =====  =========================  ==============  ==============
   NOR2    6      c20, c25, c31, two each    8.2 to 38.6     10.6 to 54.7
   NAND2   5      c31 and c25 two, c20 one   1.0 to 31.5     3.3 to 63.4
   INV     6      two each                   0.6 to 32.1     1.6 to 35.1
   AOI21   3      one each                   32.9 to 49.0    35.9 to 48.7
   OAI22   3      one each                   30.9 to 33.8    79.1 to 119.8
   XOR2    1      c20                        32.8            116.8
   BUF     1      c20                        35.4            39.8
   SDFH    2      c20                        33.8 to 34.0    94.2 to 125.3
   ======  =====  =========================  ==============  ==============

The two registers take the names ``u_regs.sat_event$_DFFE_PP_`` and
``u_regs.sat_clear$_DFFE_PP_`` of the patched RTL's netlist, clock from
the leaves ``clknet_leaf_41_clk`` and ``clknet_leaf_91_clk``, the nearest
to their spares, and join chain 6 ahead of ``bridge_rdata[0]``. The new
paths through the registers' outputs hold at FF with 28.9 and 44.9 ps, so no hold buffer was needed.
``sat_event`` clocks 6.7 ps before the earliest register of release 1.2
(the leaf is a BUFx8 near its root), which raises sign-off's clock skew
from 38.8 to 58.7 ps and the project script's, on the routed DEF, from 66.5
to 75.8 ps, both within 80 ps. The wire of the block grew by 514.1 um
(288,097.5 to 288,611.6 um).

The configuration holds each frozen figure to the count of the change
list: 27 cells added and 27 removed, none moved or resized, 48 nets
rerouted. A copy of the list with one more spare buffer, put ahead of an
inverter of the clear strobe, fails them (``--only frozen,goals``)::

    fail cells_added/max: 28 (at most 27)
    fail cells_removed/max: 28 (at most 27)
    fail nets_rerouted/max: 50 (at most 48)

Run 7, ``signoff run signoff/ncm_rev2.toml --record -j 8`` on the build of
run 6, wrote the configuration's rows in ``runs/signoff.csv``::

    PASS  frozen       5 of 5 items passed, 313 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  rtl          7 of 7 items passed, 1217 s
    PASS  mutants      2 of 2 items passed, 2095 s
    PASS  goals        12 of 12 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ncm_rev2: 30 passed; not applicable: antenna, levels, faults, record

The project's checks on the same build (``make rev2-checks``)::

    check_floorplan: 78 passed, 0 failed
    RESET-X PASS
    SCAN-SHIFT PASS
    vt_mix: PASS: SLVT share 6.2% is within 28.0%
    SPARE-REACH PASS
    skew: 75.8 ps, within 80.0 ps

5 Not checked or open
=====================

- The own equivalence script (``tools/equiv.sh``) on the changed routed
  netlist ended undecided (exit 2): it asks for the resets to be named,
  which the script does not do for a routed netlist. The proof of the
  change rests on sign-off's ``equiv`` (against the patched RTL's
  synthesis) and ``rtl`` (against the patched RTL) checks.
- With c20, c25 and c31 used, the cells at the east end of the north strip
  lie up to 49.0 um from a cluster that no change has used
  (``output3358`` to c30). The reach check counts a cluster with all its
  kinds in place, used or not, and passes at 28.9 um.
- A SAT set one cycle late is not caught by the bench (Section 1).
