.. ===========================================================================
.. 012-spare-cells.rst : spare clusters and cell-table gating
.. ===========================================================================

==================================
012 Spare cells, cell-table gating
==================================

This run built the layout of release 1.2 on the footprint of release 1.0.
It adds 48 clusters of spare cells at the floorplan stage (specification,
Section 10.9), the clock gates of the cell table (RTL commit ``cc1dcae``)
and the reading of both modes' constraints after extraction (run 010). The
whole flow ran from synthesis at 8 threads, and sign-off judged the routed
block in the working build. The clean rebuild of the release is run 014.

1 Spare clusters
================

The first placement of the clusters placed 13 of 76 sites. The tap cell
step cuts the rows at the macros, so one row level holds several row
pieces, and the stage had counted pieces where it meant levels. Counted by
level, a staggered lattice of 36 by 18 um over the whole core placed 44
clusters, two of them in a macro channel that had its own column already,
and a cell at the south edge of the north strip lay 31 um from the nearest
cluster, because the lattice rows were laid out from the core's edge, not
from the strip's. Each lattice is now fitted to its own region (west of the
macro row, north strip) with a pitch of 32 by 16 um, and the channels, the
strip east of the macros and the notch corner have sites of their own. All
48 sites were placed, and the spare check passed on the netlist of release
1.1 with a worst reach of 26.5 um.

On the new netlist the check gave, on the routed DEF::

    clusters                 48   complete 48
    spare cells             720   used 0
    spare area            100.8 um2  1.47% of 6850.3 um2
    cells checked         46124
    worst reach            28.9 um   u_symstore.g_macro\[0\].u_sram.u_hold.q\[8\]$_DFF_P_ to cluster c05
    SPARE-REACH PASS

The farthest cell is a read-data register beside the west edge of the first
symbol-store macro, between the lattice sites of the west region and the
first channel column. ``tests/cases/spare_reach_damage.sh`` shows the check
failing with the west clusters removed, with one kind missing from one
cluster and with an area bound below the spares' share.

The spares changed no stage's result by much. With the netlist of release
1.1, global placement ended with 122 tracks of overflow against 115, the
tightest area stayed at the inner notch corner (105% against 106% of what
detailed routing can fill), and the route was clean. Several checks of the
project counted the spares as functional cells and were brought to the
design's choice: the floorplan check (96 scan flip-flops off the chains),
the chain list of the views, the scan-shift setup, the SDC check of the
views (96 unclocked registers, their clock pins tied), the limits report
(672 open spare outputs without parasitics) and the clock-gating report.
Each accepts only cells whose pins lie on a spare tie net. Sign-off's
constrained check passed with the tied spare clocks and needed no entry.

2 Cell-table gating
===================

The 37 new clock gates take 548 registers of the register unit off the
free clock. The clock tree builder then made 148 buffers for ``clk``
against 255, because the table's registers no longer load the tree, and
the clock-gating report of the workload gave the figures below (TT, mW).

.. table:: Clock power, workload at TT

   ============================  ============  ==========
   Figure                        Run 009       Run 012
   ============================  ============  ==========
   Registers behind a gate       8,761         9,309
   Registers on the tree alone   758           210
   Mean enable duty              0.57          0.53
   Clock gates, internal         0.719         0.677
   Clock network                 5.019         4.439
   Registers, all pins           11.891        11.150
   Power without the SRAMs       23.37         22.03
   ============================  ============  ==========

Sign-off's record check failed on one figure::

    FAIL  record       15 of 16 items passed, 0 s
            fail excepted_endpoints: 5746, recorded as 5614 (within 0.02)

The 33 new clock-gate enables of the register unit lie behind the bridge
address, which crosses from ``hclk``. Each is covered in both modes by the
``set_max_delay`` and the ``set_false_path -hold`` from ``hclk`` to
``clk``, which adds 33 x 2 x 2 = 132 endpoints. No exception was added or
widened, so the figure was recorded again for run 014.

3 Sign-off of the working build
===============================

Every other check passed (29 of 30)::

    figures: bench_symbol_cycles=1722 synth_cells=41531 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=6951 wire_length_um=2.881e+05
      power_mw=72.461 period_ns=0.888 setup_slack_ns=0.032923
      hold_slack_ns=0.010594 timed_endpoints=51405 exceptions=16
      excepted_endpoints=5746 max_delays_ns=18.388

The worst hold slack at FF fell from +13.1 to +10.6 ps. Its path is a
scan hop into ``u_regs.serv_pci``, whose registers now sit on a gate of
their own, so the chain crosses from one clock net to another there. The
flow's own timer gave +11.1 ps at FF and +29.0 ps at SS in the finish
stage, which with the constraints read after extraction is 0.5 ps above
and 3.9 ps below sign-off.

.. table:: Run 009 against run 012

   =====================================  ===========  ===========
   Figure                                 Run 009      Run 012
   =====================================  ===========  ===========
   Setup slack, SS func (ps)              +34.0        +32.9
   Hold slack, FF (ps)                    +13.1        +10.6
   Cell area with spares (um2)            6,872        6,951
   Cells without taps                     46,453       46,844
   Hold buffers (``make reports``)        1,816        1,879
   SLVT share                             6.7%         6.2%
   Clock skew, sign-off (ps)              28.7         38.8
   Leakage, TT, standard cells (uW)       27           25.4
   Leakage, SS 100 C, standard cells      215          202
   (uW)
   =====================================  ===========  ===========

4 Not checked
=============

- The exceptions' endpoints were counted by reasoning on the netlist (33
  gates of the register unit against 6 before), not listed by a tool.
- The spares are RVT and unused, so their timing was not judged. Their
  leakage at TT is below 0.1 uW in sign-off's power report.
