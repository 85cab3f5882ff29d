.. ===========================================================================
.. design_review.rst : review findings and their cover
.. ===========================================================================

========================
Buckbean-NCM Plan Review
========================

1 Result
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. Every finding below was fixed in the
specification before the RTL was written. A second set of cases (R2) was
taken after the specification was written. Findings DR-14 to DR-16 were
taken on the plan for revision 2, a change of function in metal on the
spares of release 1.2, before its change list was written. Findings DR-17
to DR-21 were taken on the plan for speed grade 1200, which was first
written for 1.25 GHz with the stream budgets scaled to the period, and moved
it to 1.2 GHz with the budgets of the specification kept. Findings DR-22 to
DR-25 were taken on the plan for footprint R, grade 1200 in a plain
rectangle, before its floorplan was built. The cover column
names the testbench run (``+test=NAME``) or the layout run that shows the
case.

2 Findings
==========

The findings are listed below with the failing case, the severity, the fix
and the cover.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 7 8 35 30 20

   * - Item
     - Severity
     - Failing case
     - Fix
     - Cover
   * - DR-1
     - high
     - A report waits, ``rpt_tready`` rises and a conflict stall holds ``pipe_en`` low in the same cycle. The sink counts the beat, the register holds, and the beat is sent twice.
     - Two-entry report FIFO with its own handshake, outside ``pipe_en``.
     - ``stress``: every report matched exactly once.
   * - DR-2
     - high
     - An SRAM read is followed by a stall. With chip enable dropped the output goes X; with it held, the next address is read twice.
     - Read-hold register in ``ncm_sram``, loaded in the cycle after every read.
     - ``stress``: random stalls after every kind of read.
   * - DR-3
     - high
     - The kit's macro model ORs writes into the old word and starts as X, so rewritten buffers and filter state read wrong.
     - Own macro model with plain overwrite.
     - ``workload``, ``stress``: buffers and state rewritten over several symbols.
   * - DR-4
     - high
     - A global stall freezes both the state read and the write-back, so a conflict repeats forever.
     - One-entry write buffer outside ``pipe_en``. A conflict retires the write and stalls the read. The bank rule fixes where conflicts fall.
     - ``workload``: CONFLICTS equals the model (45 per symbol). ``stress``.
   * - DR-5
     - high
     - A core reset mid-symbol leaves the streams one beat apart for good, and a synchronous ready accepts a beat in the reset cycle.
     - Each stream framed on its own ``tlast``, discard to ``tlast`` after reset and on errors, readies gated by the reset.
     - ``resets``, ``errors``.
   * - DR-6
     - high
     - Filter state is never initialized, and a new cell in a slot inherits the old cell's channel.
     - Restart flag per cell, set by reset and by a write to the entry.
     - ``workload`` (first reports after reset), ``tablewrite``. Restart bench (``+last=step``, ``+last=cfg``, ``+last=other``): each entry preloaded while the bridge still holds its last write restarts on one pass only.
   * - DR-7
     - medium
     - A second carrier's capture overwrites the RSSI and labels of the symbol in work.
     - Metadata (carrier, slot, symbol, RSSI) kept per buffer.
     - ``carriers``.
   * - DR-8
     - medium
     - A phase in turns taken as radians rotates wrongly, and a residual near 90 degrees is outside the CORDIC range.
     - Nearest-quadrant reduction and one rounded multiplication by 2 pi.
     - ``phase``.
   * - DR-9
     - medium
     - ``pipe_en`` did not reach capture under the notch, 375 um from ``rpt_tready``.
     - ``pipe_en`` covers capture. Capture's registers stay at the notch corner.
     - Placement runs (records 002, 004): ``rpt_tready`` to the 353 clock-gate enables, 67.9 ps of slack at placement. Sign-off slack on the routed block.
   * - DR-10
     - medium
     - ICGx1 into 64 registers needs a buffer below the gate, leaving 30 ps for the enable path.
     - ICGx2 with at most 32 registers, LVT enable tree on M6 and M7.
     - Sign-off electrical and clocks checks on the routed block (record 004).
   * - DR-11
     - medium
     - A synchronous reset on every register costs 12% of the cells, and stalled gated registers miss the reset.
     - Only control registers are reset. Clock-gate enables are forced on during reset.
     - Four-state reset simulation (``make reset-x``). Gate-level runs from random starts in sign-off.
   * - DR-12
     - low
     - A generator stepping two chips per RE gives port 1 the wrong chips.
     - Four chips per RB, held for both ports.
     - ``phase`` (all six v_shift values).
   * - DR-13
     - low
     - 1,200 terms of up to 2^31 overflow 40 bits above -3.7 dBFS RMS.
     - Saturating accumulator with a report flag. Headroom stated in the specification.
     - ``fullscale``.
   * - R2-1
     - high
     - The symbol stream's last beat is in its skid buffer, the estimate stream's is not, and the core is reset. After the discard the streams stay one symbol apart with matching lengths.
     - Two-bit symbol tag on both streams. The stream that is behind discards whole symbols.
     - ``resets``, ``errors``.
   * - R2-2
     - high
     - A table write while the cell runs uses up the restart with the old entry, and the next pass mixes 15/16 of the old cell into the new one.
     - Restart flag copied with the entry at preload and cleared there. A same-cycle write keeps it set.
     - ``tablewrite``.
   * - R2-3
     - high
     - A fabric reset during a write reloads the bridge's address and data registers while the core still performs the write.
     - Bridge address and data registers have no reset and load only with no request in flight. No new request until the old acknowledge falls.
     - ``resets``.
   * - DR-14
     - high
     - The start of a metal-only change is copied from the build that the change is made on. A clean build at another thread count gives another layout, and the frozen base layers compare it with itself and pass, while its metal no longer fits the released base layers.
     - The SHA-1 of release 1.2's routed DEF and netlist is committed (``eco/start.sha1``). The stage stops when the start differs, and the configuration holds the start's SHA-1 to the committed one.
     - ``make signoff`` from a clean clone, whose ``make rev2`` starts from a rebuild (run 017). Rebuilds at 2, 4 and 6 threads equalled the release and passed; a start that differs in one cell stops the stage and fails the rebuilt check (run 016).
   * - DR-15
     - medium
     - The stage reads only ``rebuild NAME`` of a cell in the released database, so no line can add the SAT registers or connect ``rpt_tready``, ``bridge_wdata[2]``, a clock leaf or a chain's SI to a spare.
     - Change-list forms take a named spare under a new name, make nets, connect and cut pins, splice a flip-flop into a chain and tie off a cell (specification, Section 10.10), under the same slack floors.
     - Revision 2, with sign-off's equivalence and RTL checks of the changed netlist against the patched RTL (runs 016, 017). The trial of release 1.2 run again with the extended stage (run 017).
   * - DR-16
     - medium
     - The spare check finds spares by name, so a cluster whose flip-flop takes the name of a new register counts as incomplete, and the frozen figures may count a renamed spare as a cell removed and one added.
     - Spares are known by master and place against the start layout, and a renamed spare counts as a used spare of its cluster. The frozen goals bound each figure at the count that the change list predicts.
     - The spare check on the revision-2 DEF and its failing case in ``tests/cases`` (run 016). The goals of the revision-2 configuration, and a stray change that fails them (runs 016, 017).
   * - DR-17
     - high
     - The constraints bound every AHB-Lite crossing by one core period with clock latency ignored. Release 1.1 timed ``u_regs.bridge_rdata[4]`` at 805 ps arrival against 863 ps required, so at a faster clock the held-data paths miss, although they are sampled only after a two-stage synchronizer.
     - Grade 1200 bounds the held address, write data and read data by two periods of the sampling clock less 160 ps of skew, and the synchronizer inputs by one period of their capturing clock (specification, Section 7.4). Grade 1125 keeps its released bounds.
     - The grade's sign-off with the derived bounds (runs 019, 020). The crossing bench ``tests/crossing`` on the grade's RTL checks at every sample that the data changed at least three sampling edges before, covers the case where they change within one period of the first stage's edge, and fails on a one-stage synchronizer (``make crossing-fault``).
   * - DR-18
     - high
     - Stream budgets scaled with the period (45% and 40% of it) relax the requirements, because the neighbors' clock-to-output delays and the top-level wires do not shrink.
     - The grade keeps 400 ps (``sym_*``, ``est_*``) and 355 ps (``rpt_*``) in nanoseconds, and the ``pipe_en`` budget is derived from them (339 ps).
     - The locked limits of ``ncm_1200``, which sign-off's sdc check holds the grade's constraints to (runs 019, 020).
   * - DR-19
     - high
     - ``est_tready`` was sign-off's worst endpoint (+34.0 ps), and ``rpt_tready`` to the clock-gate enables took 336 ps at the first placement. Neither path can be pipelined.
     - Both are the grade's first risks, judged at placement and after routing. The enable tree stays in LVT, and the timing-driven placer puts the output gates of the reset gating within 11 um of the stream pins. The M6 and M7 rule and a hand placement of the gating were not applied, since the routed paths keep +80.3 ps and +35.2 ps at SS and no report of the grade shows them short.
     - The risk-path tables of the grade's placement (run 018), routed layout (run 019) and release (run 020).
   * - DR-20
     - high
     - An edit of ``rtl/`` reruns grade 1125's synthesis and breaks revision 2's start checksum, and sign-off elaborates the top with default parameters, so the grade's bench, coverage and mutants would judge grade 1125's logic.
     - ``rtl/`` stays as released. The grade's sources are a copy with revision 2's patches and any patch of the grade's own (``g1200/``), with a generated design description that sign-off reads.
     - ``make signoff`` from a clean clone rebuilds release 1.2's routed DEF and netlist to ``eco/start.sha1`` (run 020). The grade's bench, coverage and mutants run on the patched copy (runs 019, 020).
   * - DR-21
     - high
     - The bench compares the cycle counters exactly with the model, so a pipeline stage added for the grade fails it although the 1,800-cycle bound holds.
     - A change for the grade keeps every cycle count. The grade's first layout closed on revision 2's RTL unchanged, so no patch of its own exists.
     - The locked bench's workload on the grade's RTL and netlists gives 1,722 cycles for 16 cells (runs 019, 020).
   * - DR-22
     - high
     - The outline goal does not follow the outline rule. With about 17,870 um2 at the floorplan stage, 54% needs 483 rows, a die of 260.82 x 130.41 um and 34,014 um2, over the draft goal of 34,000, and the draft's 261 x 130 um is off the row grid and not 2:1.
     - R's die is derived in rows and sites from its own floorplan-stage area with taps and spares (specification, Section 10.13), and the goal is 34,200 um2.
     - The floorplan check holds R to whole rows and sites, 2:1 and the least number of rows within 54% (17,876.3 um2, 483 rows at 53.89%, 482 at 54.11%), and sign-off's goals on ``ncm_1200_rect`` (runs 021, 023).
   * - DR-23
     - high
     - Parts of the flow that depend on the footprint stay notched: pins without a place come from ``views/ncm.lef``, the place stage fails macros west of the notch's edge, and the floorplan check wants a 12-point die with a notch.
     - The pin abstract, the place stage's macro keep-out and the check's outline tests are footprint settings, with the notched values and command order unchanged.
     - R's placement and its floorplan check in CI, and ``make signoff`` rebuilding grade 1125 to ``eco/start.sha1`` (runs 021, 023).
   * - DR-24
     - high
     - No CI step proves the netlist that R places. CI proves grade 1125's netlist, while grade 1200's, placed by both footprints, is proved by sign-off alone.
     - CI proves grade 1200's synthesized netlist against the grade's patched sources through the tool steps, like grade 1125's.
     - ``make g1200-equiv`` in CI, and ``make g1200-equiv-fault``, which passes only when the proof finds the one gate changed in a copy of the netlist (run 023).
   * - DR-25
     - high
     - Settings tuned on the notched layout bind R, and an edit of the grade's settings reruns notched grade 1200 and breaks its committed views.
     - The SRAM clock feed, the route margins and the recovery floors move into each footprint's settings, with the notched values unchanged, and R sets its own from its own reports.
     - Notched grade 1200's views held by sign-off's rebuilt check, and R's clock-tree, hold-loss and correlation reports (runs 022, 023).
