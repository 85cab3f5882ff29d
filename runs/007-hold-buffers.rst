.. ===========================================================================
.. 007-hold-buffers.rst : where the hold buffers come from, first repair
.. ===========================================================================

=========================
007 Hold buffers by cause
=========================

Release 1.0 (run 006) carries 4,842 hold buffers, 9.6% of its 50,345 cells.
This run first sorts them by the path that each one pads, then builds the
block with a change at each cause. It was built with ``make finish`` at 8
threads on the RTL with valid-based clock gating (commit ``30ff021``), and
judged with ``signoff run --only power,slack`` and
``--only equiv,rtl,gatesim``. It failed equivalence, and the cause is
given in Section 4.

1 Hold buffers of release 1.0
=============================

``scripts/hold_buffers.tcl`` traces each buffer that hold repair inserted
(named ``hold<N>``) down through further hold buffers to the pins it pads,
and up to the cell that launches the path. A scan hop is local when both
flip-flops hang on the same clock net, a gate output or a tree leaf. The
earlier column counts the buffers that already stood after the clock tree
stage, the later column those that the route stage added.

.. table:: Hold buffers of run 006 by padded path

   ========================  =======  =======  =======
   Padded path               Buffers  Earlier  Later
   ========================  =======  =======  =======
   Scan hop, one clock net   45       7        38
   Scan hop, across nets     2,493    1,040    1,453
   SRAM input                782      277      505
   Other functional path     1,522    919      603
   All                       4,842    2,243    2,599
   ========================  =======  =======  =======

The chains of run 006 made 4,146 hops within one clock net and 5,199
across nets. A local hop needed a buffer in 1% of the cases, a hop across
nets in 48%, because the skew between two gates or leaves is of the order
of the margin. The SRAM inputs are the write data of the filter-state and
symbol-store macros. Their clock buffer hung on the input net of the
nearest register leaf, so it clocked the SRAM about one buffer later than
the registers that drive its write data. The setup slack of those paths is
373 ps at SS, so the hold paid for a skew that setup did not need.

The route stage added 2,356 buffers in one call, and the log line before it
tells why. With setup met at its margin, the route stage's setup repair
still sized the whole design (8,256 cells, 4,716 to a faster Vt) and left
2,287 endpoints under the 20 ps hold margin (the log lines are in the
tools notes, Section 5). The clock tree stage did the same with 9,581 cells,
but there 170 paths missed setup by up to 72 ps.

2 Changes
=========

- The clock tree stage stitches each chain again once the tree stands:
  the flip-flops of one clock net in a row, nearest first, each SI pin
  straight on the QN net before it, and the nets in the order in which the
  placed chain met them. Each chain keeps its flip-flops and ports. Hops
  across clock nets fell from 5,477 to 665.
- Hold repair may use the kit's hold cells HB1xp67 to HB4xp67, in RVT. The
  other xp sizes stay out of every repair.
- The route stage calls setup repair only when a path is under the margin.
- The route stage writes the hold lost from global routes to extraction,
  by kind of endpoint (``4_route_hold_loss.rpt``).

A repair of few cells at a time was tried at the clock tree stage too. It
changed no cell, the slow corner stayed at -111.4 ps with 93 failing
endpoints, and the stage stopped on its floor of -20 ps. The clock tree
stage keeps the repair of all cells.

3 Result
========

.. table:: Hold buffers, run 006 against run 007

   ========================  =========  =========
   Padded path               Run 006    Run 007
   ========================  =========  =========
   Scan hop, one clock net   45         96
   Scan hop, across nets     2,493      319
   SRAM input                782        687
   Other functional path     1,522      1,307
   All                       4,842      2,409
   ========================  =========  =========

Sign-off's slack on this layout: setup +59.7 ps at SS (func), hold +9.1 ps
at FF. Of the 2,409 buffers, 1,686 are HB1xp67. The hold lost from global
routes to extraction was small on average and large at a few endpoints.

.. table:: Hold lost from global routes to extraction, run 007 (endpoints under 60 ps)

   ===========  =========  ===========  ============
   Endpoints    Count      Mean (ps)    Worst (ps)
   ===========  =========  ===========  ============
   SRAM pins    985        2.7          22.0
   Scan inputs  9,496      0.2          11.6
   Other        6,897      -0.2         18.9
   ===========  =========  ===========  ============

4 Equivalence failure
=====================

Sign-off's equivalence check found 30 registers whose next state differs
from the synthesized netlist, all in micro-rotation 7 of rotator 3::

    fail registers: 30 of 9519 registers' next states differ from the
    synthesised netlist: u_datapath.g_rotator[3].u_rotator.g_micro[7].
    g_register.u_stage.q[10], ... and 25 more

and every gate-level run of the routed netlist failed, the workload with 96
errors and RSRP about 4% low (``report beat 1 mismatch`` at cycle 1,152).
The placed netlist was proved equal to the RTL, so the fault came in at
the clock tree stage or later. A netlist written right after the new
stitching, compared pin by pin with the placed one, showed the cause: the
input of ``rebuffer4323`` (BUFx5) had moved from the QN net of
``g_micro[5]...q[31]`` to that of ``q[35]``. That buffer drove the path to
a scan output and five functional loads. The stitching moved the first pin
on the way from the chain's old last flip-flop to ``scan_out``, which here
was a shared buffer.

The chain end is now taken at the first buffer or inverter of the run that
serves the scan output alone, or at the port itself. The same comparison
then showed only SI pins and that run changed, and sign-off's equivalence
and gate-level checks passed on the next layout (run 008).
