.. ===========================================================================
.. releases.rst : Buckbean-NCM release notes
.. ===========================================================================

==========================
Buckbean-NCM Release Notes
==========================

Buckbean-NCM (top module ``ncm``) is delivered as one hard macro in ASAP7.
Every release stays at its commit, and ``git checkout COMMIT && make
signoff`` rebuilds it. The figures of a release are measured on its final
layout against the release before it, and each names the run and commit
that gave it.

1 Release 1.0
=============

Release 1.0 (commit ``9f8f20e``, run 006) delivered the RTL and its
testbench, the constraints of both modes, the flow from synthesis to GDS,
and the hand-off views of the routed block. The text views (LEF, SS/TT/FF
Liberty, the SDC of both modes and the scan chain list) are committed under
``views/``, and sign-off holds them equal to the ones that ``make views``
builds. GDS, the scan-inserted netlist and SPEF are built by ``make views``
and are not committed. The integration notes (*Buckbean-NCM Integration*)
give pins, clocks, supply, power, scan and the views. Release 1.1 keeps its
abstract and rebuilds the other views.

2 Release 1.1
=============

Release 1.1 (commit ``8998f65``, run 009) recovers power and area on the
footprint of release 1.0, and the block's function is unchanged. Its
targets are measured on the final layout, power as sign-off measures it
(workload run, TT), against release 1.0 (commit ``9f8f20e``, run 006),
which ``git checkout 9f8f20e && make signoff`` rebuilds.

2.1 Figures
-----------

The figures of release 1.1 are compared with those of release 1.0 below.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 30 18 26 14 6

   * - Figure
     - 1.0, run 006 (``9f8f20e``)
     - 1.1, run 009 (``8998f65``)
     - Target
     - Met
   * - Hold buffers (``make reports``)
     - 4,842
     - 1,816
     - <= 2,400
     - yes
   * - Leakage power, TT (sign-off)
     - 1.08 mW
     - 1.06 mW (standard cells 0.050 to 0.027 mW)
     - <= 0.76 mW
     - no
   * - Power without the SRAMs, workload, TT
     - 28.04 mW
     - 23.37 mW
     - <= 26.6 mW
     - yes
   * - Standard-cell area
     - 7,252 um2
     - 6,872 um2
     - <= 7,252 um2
     - yes
   * - Leakage, SS 100 C (``make reports``)
     - 1.39 mW (standard cells 0.36)
     - 1.25 mW (standard cells 0.22)
     - reported
     -
   * - Setup slack, SS func
     - +46.9 ps
     - +34.0 ps
     - >= +25 ps
     - yes
   * - Hold slack, FF
     - +9.5 ps
     - +13.1 ps
     - >= +8 ps
     - yes

2.2 Changes
-----------

The flow and the design changed as listed below.

- The capture beat and RSSI stages and the time filter's state delay line,
  pair records and pair operands load only with their stage's valid bit
  (RTL, ``rtl/ncm_capture.sv``, ``rtl/ncm_tfilter.sv``). Their gates were
  open in 97.7% of the cycles, their data valid in 15% and 40%. The mean
  enable duty of the gated registers fell from 0.80 to 0.57 (run 008).
- After the clock tree, each scan chain is stitched again in clock-net
  order, which cut the hops between clock nets from 5,477 to 665 and the
  scan hold buffers from 2,538 to 395 (run 007).
- Each SRAM clock buffer is fed one tree level above the register leaf, so
  the SRAMs are no longer clocked later than the registers that write them
  (SRAM hold buffers 782 to 158).
- Hold repair may use the kit's hold cells, and setup repair on global
  routes runs only when a path misses its margin.
- A Vt recovery stage after routing (``flow/eco.tcl``) swaps SLVT and LVT
  cells to RVT, or SLVT to LVT, where the paths keep 32 ps at SS (SLVT
  cells 7,788 to 3,104).
- The floorplan takes the pins from the released abstract, so the abstract
  stays equal to ``views/ncm.lef``.
- The route stage's violation count also reads the router's summary line,
  and the stage stops when neither can be read.

Release 1.1 left the cell table ungated and listed leakage at TT as not
met. The first is done in release 1.2, and the open items that still apply
are listed in Section 3.3.

3 Release 1.2
=============

Release 1.2 (commit ``441086a``, run 014) adds spare cells and a
metal-only change stage to the block on the footprint of release 1.0, and
gates the clock of the cell table. The function at the ports is unchanged.
Its figures are measured on the final layout against release 1.1 (commit
``8998f65``, run 009), which ``git checkout 8998f65 && make signoff``
rebuilds.

3.1 Figures
-----------

The figures of release 1.2 are compared with those of release 1.1 below.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1
   :widths: 24 18 30 18 6

   * - Figure
     - 1.1, run 009 (``8998f65``)
     - 1.2, run 014 (``441086a``)
     - Target
     - Met
   * - Spare clusters, cells, area
     - none
     - 48 clusters, 720 cells, 100.8 um2 (1.47% of the cell area)
     - 1% to 3%
     - yes
   * - Worst reach to a complete cluster (``make spare-reach``)
     - none
     - 28.9 um
     - <= 30 um
     - yes
   * - Cell-table registers gated
     - 0 of 647
     - 548 of 647, 37 gates (99 counters and status registers stay on the
       tree)
     - gated
     - yes
   * - Power without the SRAMs, workload, TT
     - 23.37 mW
     - 22.03 mW
     - <= 23.37 mW
     - yes
   * - Leakage, TT (sign-off)
     - 1.06 mW (standard cells 0.027)
     - 1.06 mW (standard cells 0.025)
     - <= 0.76 mW (release 1.1)
     - no
   * - Leakage, SS 100 C (``make reports``)
     - 1.25 mW (standard cells 0.215)
     - 1.23 mW (standard cells 0.202)
     - reported
     -
   * - Standard-cell area, with the spares
     - 6,872 um2
     - 6,951 um2
     - <= 7,252 um2
     - yes
   * - Hold buffers (``make reports``)
     - 1,816
     - 1,879
     - <= 2,400
     - yes
   * - Setup slack, SS func
     - +34.0 ps
     - +32.9 ps
     - >= +25 ps
     - yes
   * - Hold slack, FF
     - +13.1 ps
     - +10.6 ps
     - >= +8 ps
     - yes
   * - Trial of metal-only changes (``make eco-trial``)
     - none
     - 10 changes, 13 spares, 3.5 to 14.2 um to the spare, 3.0 to 35.5 um
       of wire added, ``SIGNOFF PASS ncm_eco_trial: 31 passed`` with frozen
       judged, setup +30.6 ps, hold +10.6 ps
     - SIGNOFF PASS, frozen judged
     - yes

The spare clusters are marked on the routed block below (``make
image-spares``).

.. figure:: spares.png
   :alt: Spare clusters

   Spare clusters on the routed block

3.2 Changes
-----------

The flow and the design changed as listed below.

- Spare clusters are placed and fixed at the floorplan stage before the
  functional cells: a staggered 32 x 16 um lattice west and north of the
  macro row, three in each macro pin channel and east of the row, one at
  the notch corner (specification, Section 10.9). Their inputs are tied to
  the cluster's TIELO and their outputs open. They are neither on the
  clock tree nor on the chains, and every stage and check of the project
  knows them by the prefix ``spare_`` (run 012).
- ``scripts/spare_reach.py`` measures on a DEF that every cluster is
  complete and fixed, the spare share of the cell area and the reach of
  every cell to a complete cluster. It runs in CI on the placed DEF and in
  ``make signoff`` on the routed one, where every spare must also be free.
- The metal-only stage ``flow/metal_eco.tcl`` makes a change list on the
  routed database with the nearest free spares, routes only the changed
  nets again, extracts, times and writes every view (``make metal-eco``,
  ``make metal-eco-views``). ``make eco-trial`` rebuilds a trial of ten
  function-preserving changes and runs its own sign-off configuration,
  ``signoff/ncm_eco_trial.toml``, whose frozen table starts from the routed
  DEF (run 013).
- The cell table, ``SERV_PCI`` and the restart write bits load through 37
  clock gates on their write strobes (RTL commit ``cc1dcae``, reason from
  the clock-gating report of run 009). The clock tree of ``clk`` fell from
  255 to 148 buffers and the clock network from 5.02 to 4.44 mW.
- The flow's timer reads both modes' constraints again after extraction,
  which brought its hold at FF within 2 ps of sign-off in both the Vt
  recovery and the finish stage. ``make timer-correlation`` puts the flow's
  and sign-off's worst endpoints side by side (run 010).
- A second bench of the block (``tests/restart``) catches a surviving
  mutant of the restart flags (run 011).

3.3 Open and estimated
----------------------

The items below were left open or estimated at release 1.2.

- Leakage at TT is 1.06 mW against the 0.76 mW of release 1.1's target.
  The typical-only view of the eight SRAMs alone states 1.031 mW. The row
  ``leakage_tt_mw`` in ``signoff/pending`` keeps it listed.
- The flow's timer still reads setup about 4 ps below sign-off, from the
  router's extraction and its timing of inputs on one net (run 010), and
  its hold can read up to 3.8 ps above sign-off on single endpoints.
- The hold margin at FF fell from +13.1 to +10.6 ps. The worst path is a
  scan hop into ``u_regs.serv_pci``, whose registers now sit on a clock
  gate of their own.
- The Liberty models differ from the block's own timing by up to 20.3 ps
  (SS) at ``est_tvalid``, whose paths end at clock-gate enables, and the
  models are the more pessimistic there. Release 1.1's largest difference
  was 0.95 ps. The cause was not traced.
- After a register is rebuilt from a spare, the replaced flip-flop carries
  the spare's name and counts as a free spare at the old register's place
  (the trial's check reports 12 spares used for 13 taken). A replaced
  register of another drive or Vt than the spare would be reported as a
  spare of the wrong cell. The metal-only stage has no recipe for cells
  such as OAI221 or AO32, and no change of function was tried.
- The 99 counters, status and read-data registers of the register unit
  stay on the free clock.
- SRAM timing and power rest on the kit's typical-only ``fakeram_256x128``
  views, with a 10% derate at each corner. Every path and Liberty arc
  through an SRAM, and the power and IR figures, are estimates. Sign-off
  adds the specification's 3 mW per SRAM to the view's own figure, so the
  power figure is high (integration notes, Section 4).
- ASAP7 has no antenna rules and no device-level LVS deck, so sign-off
  checks neither. Its DRC runs on 79 of the die's 392 windows.
- The Liberty models leave out the bound of two ``hclk`` periods from
  ``hresetn`` to ``hreadyout`` and ``hresp``, so they are tighter than the
  block there.
- Two mutants survive (divider step count, table search with no match).
  Both change no output under any input by reasoning on the RTL, which no
  tool has proved. The restart bench is an extra bench, which sign-off does
  not count at a release, and the design's bench alone catches 28 of 30.
- Four rotators are built. Two are allowed, but that build was not made.
- The plan's M6 and M7 layer rule for the ``pipe_en`` tree is not applied,
  since the path meets its budget without it (specification, Section 6).

4 Release 1.3
=============

Release 1.3 (commit ``e61b1ad``, run 017 on a clean build of commit
``16c0eff``) adds revision 2 of the block, a change of function that
firmware sees, made after tape-out in metal and vias on the spare cells of
release 1.2. The released RTL, testbench, model and scripts are unchanged,
and ``make signoff`` still rebuilds release 1.2's layout bit for bit. The
change is a set of patches in ``eco/rev2/`` that make applies to copies,
the change list ``eco/rev2.changes`` that the metal-only stage makes on the
routed layout, and the configuration ``signoff/ncm_rev2.toml`` (``make
rev2``, ``make rev2-signoff``). Its figures are measured against release
1.2 (commit ``441086a``, run 014).

4.1 Figures
-----------

The figures of revision 2 are compared with those of release 1.2 below.

.. list-table:: Revision 2 against release 1.2
   :header-rows: 1
   :widths: 20 24 30 16 6

   * - Figure
     - 1.2, run 014 (``441086a``)
     - Revision 2, run 017
     - Target
     - Met
   * - Function
     - ``ID`` 0x4E434D01, ``STATUS`` bits 1:0
     - ``ID`` 0x4E434D02, ``STATUS.SAT`` (bit 2)
     - interface, Section 3.3
     - yes
   * - Spares used, by kind
     - none
     - 27 in clusters c20, c25, c31: 6 NOR2, 5 NAND2, 6 INV, 3 AOI21,
       3 OAI22, 1 XOR2, 1 BUF, 2 SDFH
     - spares only
     - yes
   * - Distance from each spare to the pins it joins
     - none
     - 0.6 to 49.0 um
     -
     -
   * - Wire added
     - none
     - +514.1 um over the block
     -
     -
   * - Nets rerouted
     - none
     - 48, no other net moved by the router
     - held to 48 (goal)
     - yes
   * - Cells added, moved, resized
     - none
     - none (27 spares renamed)
     - none (goals)
     - yes
   * - Setup slack, SS func
     - +32.9 ps
     - +32.9 ps
     - >= +25 ps
     - yes
   * - Hold slack, FF
     - +10.6 ps
     - +10.6 ps
     - >= +8 ps
     - yes
   * - Core-domain skew, sign-off (project script)
     - 38.8 ps (66.5 ps on the routed DEF)
     - 58.7 ps (75.8 ps on the routed DEF)
     - <= 80 ps
     - yes
   * - Hold buffers
     - 1,879
     - 1,879 (none added)
     - <= 2,400
     - yes
   * - Power without the SRAMs, workload, TT
     - 22.03 mW
     - 22.04 mW
     - reported
     -
   * - Chain lengths
     - 1,346 to 1,347 (7 chains of ``clk``), 84 (``hclk``)
     - chain 6 1,349, the others unchanged
     - full scan
     - yes
   * - Liberty against block timing, largest difference SS / TT / FF
     - 20.3 / 12.7 / 9.0 ps (models of run 014), 0.72 / 0.49 / 0.43 ps
       (rebuilt, run 015)
     - 0.72 / 0.49 / 0.43 ps
     -
     -
   * - Setup figure of ``rpt_tready``, SS model
     - 119.47 ps
     - 121.67 ps
     -
     -
   * - Mutants caught, all / control
     - 29 of 30 (28 by the design's bench alone) / 19 of 20
     - 29 of 30 / 19 of 20 of its own draw, the same by the design's bench
       alone; mutant 14 proved invisible under a stated spacing of its
       starts (run 017)
     - 26 of 30 / 14 of 20
     - yes

Revision 2's spares (discs) and rerouted nets lie at the north-east of the
block, as drawn below (``make image-rev2``).

.. figure:: rev2.png
   :alt: Revision 2

   Spares and rerouted nets of revision 2

4.2 Changes
-----------

The flow and the design changed as listed below.

- The metal-only stage takes named spares under new names, makes nets,
  connects and cuts pins, splices a flip-flop into a chain and ties off a
  cell (specification, Section 10.10). The trial of release 1.2 still
  passes its sign-off with the extended stage.
- The stage starts only from the released layout. It compares the SHA-1 of
  the routed DEF and netlist with ``eco/start.sha1``, and both metal-only
  configurations hold the start's SHA-1 to that file. Rebuilds at 2, 4 and
  6 threads equalled the release's at 8.
- The spare check knows spares by master and place against the start
  layout, and counts a renamed spare as a used one of its cluster. The
  frozen figures of revision 2 are held by goals to the counts of its
  change list, which a stray change was seen to fail (run 016).
- The Liberty models now time the inputs of a gate one by one, as sign-off
  does. The models of release 1.2 had timed two branches of ``est_tvalid``
  that meet at one gate as switching together, and asked up to 20.3 ps
  more than the block (run 015). The views of release 1.2 were rebuilt
  with this, and its layout is unchanged.
- The floorplan check reads a routed layout too (it never ended on one
  before), and the scan-shift bench takes its chain lengths from the
  chain list of the views.

4.3 Open and estimated
----------------------

The items below were left open or estimated at release 1.3.

- A ``STATUS.SAT`` set one cycle late would not be caught by the bench,
  since the bridge latency is not specified and the bench reads only the
  ports (run 016).
- The own equivalence script does not decide on the routed netlist. The
  proof of revision 2 rests on sign-off's ``equiv`` and ``rtl`` checks.
- With clusters c20, c25 and c31 used, cells at the east end of the north
  strip lie up to 49.0 um from an unused cluster. The reach check, which
  counts used clusters, passes at 28.9 um.
- ``sat_event`` clocks from the leaf nearest its spare, which arrives early,
  and sign-off's skew rises from 38.8 to 58.7 ps.
- Mutant 14 (the divider compares its step count with 17) is proved to
  change no output by induction (``make mutant-proof``), under the
  assumption that two RSRP results reach the divider at least 18 ticks
  apart. The sequencer spaces cells by 104 ticks, which is reasoning on
  the RTL and not part of the proof.
- Mutant 95 (``found`` stuck at 1 in the sequencer's ``next_load``) still
  survives. After a search that finds no entry, it loads entry 0 into the
  next-cell register and starts the reference-signal generator on it, and
  the next successful search loads both again before the cell switches.
  By reasoning on the RTL, only a successful search two ticks after the
  miss would show it, which needs a symbol buffer of 300 beats refilled in
  about 20 ticks. A proof on the sequencer alone (``make
  mutant-proof-seq``) ends undecided at its time-out of 900 s, so that
  target fails. The satresets run of revision 2's bench now checks the
  restart flag across a search miss. It catches the same fault on the
  ``preload`` term (run 017).
- The items listed open for release 1.2 in Section 3.3 stand, except for
  the Liberty difference, which run 015 traced and fixed, and the spare
  check, which now counts a rebuilt register's spare as used.

5 Release 1.4
=============

Release 1.4 (commit ``42ad5fa``, run 020 on a clean build of commit
``1dd5062``) adds speed grade 1200 for the premium handset. It is revision
2's function (``ID`` 0x4E434D02, ``STATUS.SAT``) built from its RTL at
1.2 GHz, on base layers of its own and under the released abstract, so
that the modem's top level takes either grade into the same place. Grade
1125 (releases 1.0 to 1.3) stays as released. ``rtl/``, the bench, the
model and revision 2's patches are unchanged, and ``make signoff`` still
rebuilds release 1.2's routed DEF and netlist to ``eco/start.sha1``. Each
grade has one settings file, ``flow/settings_1125.tcl`` and
``flow/settings_1200.tcl``, which the constraints, synthesis and every
layout stage read, and grade 1200 builds in ``build/g1200`` (``make
g1200``, ``make g1200-signoff``) and signs off with
``signoff/ncm_1200.toml``. The grade closes on revision 2's RTL unchanged,
with Vt, sizing and clock-tree settings of its own, so it has no RTL patch
of its own.

One ``make signoff`` from a clean clone of commit ``1dd5062`` rebuilt all
three layouts and gave ``SIGNOFF PASS ncm``, ``SIGNOFF PASS ncm_rev2`` and
``SIGNOFF PASS ncm_1200``, with the release bars judged (``--release``),
and the project's own checks passed on each (run 020). The metal-only
trial passes its sign-off on the same build.

5.1 Figures
-----------

The table compares grade 1125, revision 2 (run 017, the layout of release
1.3, which run 020 rebuilt bit for bit), with grade 1200 (run 020, the
layout of run 019 rebuilt bit for bit).

.. list-table:: Grade 1125 against grade 1200
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Grade 1125, revision 2 (run 017)
     - Grade 1200 (run 020)
   * - Period, core clock, SS
     - 0.888 ns (1.125 GHz)
     - 0.833 ns (1.2 GHz)
   * - Setup slack, SS func, and worst path
     - +32.9 ps, filter-state bank select into the state registers
     - +34.9 ps, ``rst_n`` through the reset gating to ``sym_tready``
   * - Hold slack, FF, and worst path
     - +10.6 ps, a scan hop into ``u_regs.serv_pci``
     - +10.7 ps, filter-state write buffer into SRAM write data
   * - SLVT share of cells (routed)
     - 6.2%
     - 8.1%
   * - Cells at synthesis / routed
     - 41,551 / 46,844
     - 41,655 / 47,405
   * - Standard-cell area
     - 6,951 um2
     - 6,965 um2
   * - Hold buffers (``make reports``)
     - 1,879
     - 2,266
   * - Core skew, sign-off (project script, routed DEF)
     - 58.7 ps (75.8 ps)
     - 40.3 ps (48.7 ps)
   * - Clock insertion delay, SS (sign-off)
     - 322 ps
     - 250 ps
   * - Static IR drop, worst rail
     - 1.26%
     - 1.54%
   * - Power at the workload, TT (estimate)
     - 72.46 mW
     - 75.22 mW
   * - Power without the SRAMs
     - 22.04 mW
     - 23.17 mW
   * - Energy per symbol (workload power times symbol time)
     - 110.8 nJ
     - 107.9 nJ
   * - Leakage, TT (``make reports``)
     - 1.057 mW (standard cells 0.025)
     - 1.063 mW (standard cells 0.032)
   * - Leakage, SS 100 C (``make reports``)
     - 1.234 mW (standard cells 0.202)
     - 1.276 mW (standard cells 0.245)
   * - Utilization of the core (sign-off)
     - 48.2%
     - 48.2%
   * - Wire length
     - 288,612 um
     - 286,491 um
   * - Symbol time, 16 cells
     - 1,722 cycles, 1.529 us
     - 1,722 cycles, 1.434 us

The routed layout of grade 1200 is drawn below (``make image-g1200``).

.. figure:: g1200.png
   :alt: Grade 1200

   Routed layout of grade 1200

5.2 Changes
-----------

The flow changed as listed below.

- The functional constraints take the period and the crossing bounds from
  the grade's settings. Grade 1200 bounds the AHB-Lite held address, write
  data and read data by two periods of the sampling clock less 160 ps, and
  the synchronizer inputs by one period of their capturing clock
  (specification, Section 7.4). The crossing bench ``tests/crossing``
  checks the premise of that bound at every sample on the grade's RTL,
  covers data that change within a period of the first stage's edge, and
  fails on a one-stage synchronizer (``make crossing-fault``). Grade 1125
  keeps its bound of one core period.
- The grade's settings differ from grade 1125's in the period, the
  crossing bounds, the feed of one SRAM clock buffer, a slew repair and
  second hold pass after hold repair on global routes, and hold-aware Vt
  recovery with its own floors (specification, Section 10.12, runs 018 and
  019).
- The finish stage now fails on any pin over its slew or capacitance limit
  on extracted wires, which sign-off saw on grade 1200's first layout.
- ``make signoff`` builds the layouts of both grades, runs the three
  sign-off configurations side by side (5 jobs each), then the project's
  own checks and reports on each.
- ``make worst-paths`` writes the worst-path and risk-path tables of a
  layout, one corner a session.

5.3 Open and estimated
----------------------

The items below were left open or estimated at release 1.4.

- Grade 1200's own margins (+10 ps setup, +8 ps hold over sign-off) are
  met with +34.9 and +10.7 ps. Hold is the closer one. Vt recovery costs
  up to 2 ps of hold on paths that it does not touch, and its floor of
  10 ps rests on the 1.2 ps by which the flow's hold exceeded sign-off's on
  the grade's first layout (run 019).
- The M6 and M7 rule of the specification, Section 6, is not applied to
  the ``pipe_en`` tree in either grade. In grade 1200 the paths from
  ``rpt_tready`` to the clock-gate enables keep +80.3 ps at SS on the
  routed layout, so no report asked for it.
- The crossing bench checks the edge counts behind the bound at zero
  delay. Skew, the 160 ps allowance and metastability are not simulated,
  and ``hrdata`` loads during a fabric reset, whose value is never
  returned, are counted but not checked.
- For an output port the flow's timer and sign-off take different
  registers as the mean clock arrival, so the flow reads the clocked path
  from ``u_core_reset.stage2`` to ``sym_tready`` at +16.1 ps, at least
  19 ps under sign-off. This was not traced further (run 019).
- Grade 1125's Vt recovery swapped 88 clock gates in generate blocks to
  RVT, against the intent of its script, and keeps them, since its layout
  is released. Its clock slew passes sign-off.
- Mutants 14 and 95 survive on grade 1200's sources as on grade 1125's,
  with the same proof status (Section 4.3). Sign-off's ``rtl`` check rests
  on random simulation for 455 of 29,777 compare points.
- Leakage at TT stays pending (``leakage_tt_mw``) for both grades, and the
  SRAM figures remain estimates from the typical-only views.

6 Release 1.5
=============

Release 1.5 (commit ``3966008``, run 023 on a clean build of commit
``1a13fa5``) adds footprint R, grade 1200 in a plain 2:1 rectangle of
260.820 x 130.410 um for a second chip of the family, whose FFT output
buffer lies west of the block. R places grade 1200's synthesized netlist
unchanged, so its function (``ID`` 0x4E434D02), bench, coverage, mutants,
cycle counts and clock limits are grade 1200's. The streams enter on the
west edge, and the reports and AHB-Lite leave on the east edge. R builds
in ``build/g1200_rect`` (``make g1200-rect``), signs off with
``signoff/ncm_1200_rect.toml`` and hands off its own views under
``views/g1200_rect/``. Its outline, pins and macro row are derived in the
specification, Section 10.13, and its pins and views are given in the
integration notes, Section 12.

The settings that depend on the footprint moved into one file per
footprint, with the notched values and command order unchanged, and one
``make signoff`` from a clean clone of commit ``1a13fa5`` rebuilt release
1.2's routed DEF and netlist to ``eco/start.sha1``, revision 2 and notched
grade 1200 bit for bit, and R, and gave ``SIGNOFF PASS`` for ``ncm``,
``ncm_rev2``, ``ncm_1200`` and ``ncm_1200_rect`` with the release bars
judged (run 023). The metal-only trial passes its sign-off on the same
build.

6.1 Figures
-----------

The table compares notched grade 1200 (run 020, rebuilt bit for bit in run
023) with footprint R (run 023). Timing is sign-off's, the risk paths are
the flow's tables on the routed layouts (runs 019 and 022), and the
project's reports give the hold buffers and leakage.

.. list-table:: Notched grade 1200 against footprint R
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Grade 1200, notched (run 020)
     - Footprint R (run 023)
   * - Die, bounding box
     - 279.18 x 139.59 um, 38,971 um2, notch 97.74 x 55.89 um
     - 260.82 x 130.41 um, 34,014 um2 (goal 34,200)
   * - Core area
     - 32,608 um2 (sign-off's bounding box 38,071 um2)
     - 33,173 um2
   * - Utilization at the floorplan stage
     - 54.8% (17,865 um2)
     - 53.9% (17,876 um2)
   * - Utilization of the core's bounding box at sign-off
     - 48.2%
     - 55.3%
   * - Wire length
     - 286,491 um
     - 286,852 um
   * - Setup slack, SS func, and worst path
     - +34.9 ps, ``rst_n`` through the reset gating to ``sym_tready``
     - +33.1 ps, rotator output into the time filter's lead register
   * - Hold slack, FF, and worst path
     - +10.7 ps, filter-state write buffer into SRAM write data
     - +16.5 ps, a scan hop between symbol-store hold registers
   * - ``rpt_tready`` to the clock-gate enables, SS (flow)
     - +80.3 ps
     - +75.5 ps
   * - ``rst_n`` to ``sym_tready``, ``est_tready``, ``rpt_tvalid``, SS (flow)
     - +35.2, +50.8, +68.3 ps
     - +33.5, +44.7, +40.6 ps
   * - The same paths at SS (sign-off)
     - +34.9 ps at ``sym_tready`` (the worst path)
     - +37.1, +48.9, +42.8 ps
   * - Core skew, sign-off (project script, routed DEF)
     - 40.3 ps (48.7 ps)
     - 30.6 ps (53.4 ps)
   * - Mean clock insertion delay, SS (sign-off)
     - 250 ps
     - 278 ps
   * - Hold buffers (``make reports``)
     - 2,266
     - 1,251
   * - SLVT share of cells (routed)
     - 8.1%
     - 7.7%
   * - Static IR drop, worst rail
     - 1.54%
     - 1.17%
   * - Power at the workload, TT (estimate)
     - 75.22 mW
     - 75.57 mW
   * - Power without the SRAMs
     - 23.17 mW
     - 23.62 mW
   * - Leakage, TT (``make reports``)
     - 1.063 mW (standard cells 0.032)
     - 1.062 mW (standard cells 0.031)
   * - Leakage, SS 100 C (``make reports``)
     - 1.276 mW (standard cells 0.245)
     - 1.268 mW (standard cells 0.237)
   * - Symbol time, 16 cells
     - 1,722 cycles, 1.434 us
     - 1,722 cycles, 1.434 us

The routed layout of footprint R is drawn below (``make image-g1200-rect``).

.. figure:: g1200_rect.png
   :alt: Footprint R

   Routed layout of footprint R

6.2 Changes
-----------

The flow changed as listed below.

- Every setting that depends on the footprint stands in
  ``flow/footprint_notched.tcl`` or ``flow/footprint_rect.tcl``, which
  ``FOOTPRINT`` names: the outline, the pin sides, the abstract that fixes
  the placer's pins, the macro row and the place stage's macro keep-out,
  and the SRAM clock feed, route margins and recovery floors, which came
  from the grade settings. The floorplan check's outline tests follow the
  footprint and hold R to its outline rule (run 021).
- Both footprints place the one synthesis of grade 1200 (``make
  g1200-synth``), and ``make signoff`` builds the four layouts, runs the
  four sign-off configurations side by side (4 jobs each) and the
  project's own checks on each.
- The clock tree stage hands split clock-gate copies that take a
  ``scan_en`` net over 64 loads to a buffer of their own, the chain list
  counts ``CKINVDC`` cells as inverters, and the scan-shift bench takes
  each chain's polarity from the chain list (run 022). The notched layouts
  are unchanged by all three.
- CI proves grade 1200's synthesized netlist equal to its patched sources
  and shows the proof failing on a netlist with one gate changed, places
  all three layouts side by side, runs ``signoff run --early`` on each and
  the floorplan check on R, and prints each step's wall time (run 023).
- ``make port-reference`` reports the registers that the constraints and
  sign-off take as the port budgets' clock (run 022).

6.3 Open and estimated
----------------------

The items below were left open or estimated at release 1.5.

- The flow reads R's clocked output paths about 29 ps under sign-off. The
  register that the two timers take as the mean clock arrival differs, but
  it changes the flow's figure by 0.5 ps. The cause is how each timer
  counts that register's arrival: the flow's timer takes it early with the
  reconvergence credit of the shared tree, and OpenROAD's timer, which
  sign-off runs, takes it late without credit. Sign-off's pick moved with
  each of R's three layouts, so the flow cannot hold it, and the 3 ps that
  the flow's port paths were to come within is met for input budgets
  (1.3 ps) but not for output budgets. The paths from ``rst_n``, which take
  no clock, read 2.2 to 4.2 ps under sign-off (run 022).
- The M6 and M7 rule of the specification, Section 6, is not applied to
  the ``pipe_en`` tree of R, and the reset gating is placed by the placer.
  The enable paths keep +75.5 ps and the reset paths at least +33.5 ps at
  SS on the routed layout, so no report asked for either.
- The items of release 1.4 (Section 5.3) still stand for notched grade
  1200, and the crossing bench, mutants, ``rtl`` check, leakage and SRAM
  estimates hold for R as they hold for it.

7 Release 1.6
=============

Release 1.6 (runs 024 and 025) mends the AHB-Lite slave on every level. On a bus
with more than one slave, ``hready`` is the bus multiplexer's ready of the
data phase in progress, and the released slave ignored an address phase
that ended at the first two ``hclk`` edges after ``hresetn`` rose, while
its synchronized fabric reset was still asserted: the data phase then
ended OKAY, a write was lost and a read returned 0. The slave's transfer
control and ``hresp`` now take ``hresetn`` directly, so every address
phase that ends with ``hresetn`` high is taken or refused as the documents
say, whatever drives ``hready`` (specification, Section 7.2; interface,
Section 4). ``hreadyout`` stays low for those two cycles, as before.

The mend is the patch ``eco/ahb/rtl.patch`` on the released sources of
every level. Revisions 1 and 2 of grade 1125 carry it in metal on release
1.2's routed layout, which ``make signoff`` rebuilds to ``eco/start.sha1``:
``eco/ahb.changes`` moves seven gate inputs on five nets and takes no
spare, so the abstract, SDC and chain lists of both revisions are
unchanged and their Liberty models are rebuilt. ``ncm`` is now revision 1
with the change (``build/eco_rev1``), held frozen against release 1.2's
layout. Grade 1200 and footprint R were laid out again from the grade's
new synthesis under their abstracts, with R's free pins moved within
their ranges. IDs, registers, cycle counts and clock limits are as in
release 1.5.

One ``make signoff`` from a clean clone of commit ``bf7e365`` rebuilt
release 1.2's routed DEF and netlist to ``eco/start.sha1`` and the other
layouts as run 024 made them, and gave ``SIGNOFF PASS`` for ``ncm``,
``ncm_rev2``, ``ncm_1200`` and ``ncm_1200_rect`` with the release bars
judged (run 025). The project's own checks passed on each.

7.1 Figures
-----------

The table compares each level of release 1.6 with release 1.5 (run 023),
by sign-off's figures in run 024 and the project's checks and reports.

.. list-table:: Release 1.5 against release 1.6
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - ``ncm``
     - ``ncm_rev2``
     - ``ncm_1200``
     - ``ncm_1200_rect``
   * - Setup slack, SS
     - +32.9 ps, as before
     - +32.9 ps, as before
     - +30.5 ps (+34.9)
     - +32.5 ps (+33.1)
   * - Hold slack, FF
     - +10.6 ps, as before
     - +10.6 ps, as before
     - +19.8 ps (+10.7)
     - +16.1 ps (+16.5)
   * - Core skew, sign-off
     - 38.8 ps
     - 58.9 ps (58.7)
     - 39.2 ps (40.3)
     - 36.3 ps (30.6)
   * - Placed cells
     - 46,844, as before
     - 46,844, as before
     - 52,001
     - 44,989
   * - Cell area
     - 6,951 um2
     - 6,951 um2
     - 7,275 um2 (6,966)
     - 6,869 um2 (6,939)
   * - Wire length
     - 288,099 um
     - 288,615 um
     - 279,714 um (286,491)
     - 277,954 um (286,852)
   * - SLVT share of cells
     - 6.2%
     - 6.2%
     - 7.3% (8.1%)
     - 8.1% (7.7%)
   * - Static IR drop, worst rail
     - 1.26%
     - 1.26%
     - 1.49% (1.54%)
     - 1.24% (1.17%)
   * - Power at the workload, TT
     - 72.46 mW
     - 72.47 mW
     - 75.50 mW (75.22)
     - 75.04 mW (75.57)

Figures in brackets are release 1.5's where they changed. Revision 1's
and revision 2's layouts differ from release 1.3's in the five nets of
the mend alone.

The routed layout of notched grade 1200 is drawn below (``make
image-g1200``); R's picture in Section 6.1 is redrawn from its new layout.

.. figure:: g1200.png
   :alt: Notched grade 1200

   Routed layout of notched grade 1200, release 1.6

7.2 Changes
-----------

- The crossing bench takes ``hready`` from a bus multiplexer with a
  default slave in a first-cycle phase: a write and a read to this slave
  in each of the first three cycles after ``hresetn`` rises, with and
  without a default-slave wait state, and refused transfers in cycles 0
  to 2 with their two-cycle ERROR response. It fails on the released RTL
  (10 of 101 transfers) and passes on the RTL of both revisions and of
  grade 1200 (run 024). The locked testbench passes unchanged.
- CI proves the placed netlists of grade 1125, grade 1200 and footprint R
  equal to their RTL, with ``scan_en`` held at 0, and runs the crossing
  bench on the RTL of both revisions and of grade 1200.
- Hold repair on global routes of notched grade 1200 pads to 30 ps and
  keeps a setup margin of 25 ps (``flow/footprint_notched.tcl``); grade
  1125 and R are unchanged.
- R's floorplan check holds its fixed outline to the floorplan stage it
  was derived from, and the current floorplan stage to 54% (specification,
  Section 10.13).
- ``make signoff`` builds revision 1 and runs the project's checks on it,
  and the metal-only stage takes a list of change lists.
- The documents state the reset width and stopped clocks (integration
  notes, Section 6), the clock limits as upper limits in any ratio
  (Section 11), the ERROR window after a core reset and a report cut by a
  core reset (interface, Sections 5 and 4), the discard after a core reset
  (specification, Section 5), conflicts in a backpressure stall (4.3),
  when ``SERV_PCI`` is taken (3.3), and the report FIFO's depth (4.5).

7.3 Open and estimated
----------------------

The items below were left open or estimated at release 1.6.

- Notched grade 1200 pads hold on global routes to 30 ps, against 20 ps
  in release 1.5. The margin is set for its input paths from
  ``est_tdata`` into ``u_capture.u_est_skid``, which lost about 15.6 ps
  from global routes to extraction and recovery at 20 ps, but it pads
  every path: the layout holds 8,120 hold buffers, 7,513 of them from
  that stage and 5,556 on local scan hops, where release 1.5 held 2,266,
  and 4.4% more cell area (run 025). A margin for the port paths alone is
  not built.
- Notched grade 1200's clock spread at the tree stage is 79.2 ps against
  its limit of 80 ps (project script on placement wire estimates); the
  capture registers are clocked latest. Sign-off reads 39.2 ps.
- In revision 1's mutant draw, mutant 28 survives the testbench. The
  restart bench catches it (``make restart-mutant``, in CI), but sign-off
  does not count an extra bench at a release, and the locked testbench
  is not changed. Mutants 14 and 95 survive as before.
- The crossing bench's older phases pulse ``hresetn`` for 1.25 to 3
  ``hclk`` periods, under the four-period rule of the integration notes,
  and release it at any time; its first-cycle phase drives no legal
  transfer in cycle 0, together with the release.
- The metal-only trial was not signed off again in release 1.6.
- The items of release 1.5 (Section 6.3) still stand.
