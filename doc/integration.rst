.. ===========================================================================
.. integration.rst : Buckbean-NCM integration notes
.. ===========================================================================

=========================
Buckbean-NCM Integration
=========================

1 Design
========

Buckbean-NCM (top module ``ncm``) is one hard macro in ASAP7. Its outline is
a 279.180 x 139.590 um rectangle with the north-west corner notched out
(97.740 x 55.890 um) for the FFT output buffer. The symbol stream from the
FFT and the channel estimate from the estimator enter on the two inner edges
of the notch. Reports and the AHB-Lite slave leave on the east edge. Ports
and registers are specified in the interface document (*Buckbean-NCM
Interface*), and the floorplan in the block specification (*Buckbean-NCM
Neighbor-Cell Measurement Engine*, Section 10).

2 Pins
======

2.1 Symbol stream
-----------------

The ``sym_*`` pins lie along the south edge of the notch (y = 83.700 um) on
M5, from y = 83.000 to 83.600 um. Pin ``n`` of the order below is centered
at x = 95.724 - 0.336 n um, so the handshake pins are nearest the inner
corner of the notch and the lanes run westward in antenna order.

.. table:: Symbol stream pin order

   ==========  ===================================  ===================
   n           Pins                                 x (um)
   ==========  ===================================  ===================
   0 to 2      sym_tvalid, sym_tready, sym_tlast    95.724 to 95.052
   3 to 15     sym_tuser[0] to sym_tuser[12]        94.716 to 90.684
   16 to 47    sym_tdata[0] to [31], antenna 0      90.348 to 79.932
   48 to 79    sym_tdata[32] to [63], antenna 1     79.596 to 69.180
   80 to 111   sym_tdata[64] to [95], antenna 2     68.844 to 58.428
   112 to 143  sym_tdata[96] to [127], antenna 3    58.092 to 47.676
   ==========  ===================================  ===================

2.2 Estimate stream
-------------------

The ``est_*`` pins lie along the east edge of the notch (x = 97.740 um) on
M4, from x = 97.840 to 98.440 um. Pin ``n`` of the order below is centered
at y = 85.692 + 0.336 n um, so the lanes run northward from the inner corner
in antenna order.

.. table:: Estimate stream pin order

   ==========  ===================================  ===================
   n           Pins                                 y (um)
   ==========  ===================================  ===================
   0 to 2      est_tvalid, est_tready, est_tlast    85.692 to 86.364
   3 to 4      est_tuser[0], est_tuser[1]           86.700 to 87.036
   5 to 36     est_tdata[0] to [31], antenna 0      87.372 to 97.788
   37 to 68    est_tdata[32] to [63], antenna 1     98.124 to 108.540
   69 to 100   est_tdata[64] to [95], antenna 2     108.876 to 119.292
   101 to 132  est_tdata[96] to [127], antenna 3    119.628 to 130.044
   ==========  ===================================  ===================

Every pin is 0.024 um wide and 0.6 um long, and starts 0.1 um inside the
notch edge. A pin that meets the notch edge breaks the end-of-line spacing
of M4 and M5 against the notch, which the block's router counts as an
obstruction. The LEF abstract leaves the strip between each pin and the
notch edge free, one track pitch wider than the pin on each side, so the top
level reaches the pin straight from the notch on the pin's layer. Lane
``ant`` of each bus holds I in bits ``32 ant + 31`` to ``32 ant + 16`` and Q
in bits ``32 ant + 15`` to ``32 ant``.

The order above is the block's proposal to the FFT output buffer. If the
buffer places its own pins in the same order, the two buses cross the notch
edge without crossing each other.

2.3 Other pins
--------------

The remaining pins lie on the east and south edges of the block, as listed
below. The positions along the east edge are measured from the south edge
of the die, those along the south edge from its west edge. Pins that are
free within a range are placed by the pin placer and can move within it
from one layout to the next.

.. table:: Pins on the east and south edges

   ========================================  ======  =====  ========================
   Pins                                      Edge    Layer  Position (um)
   ========================================  ======  =====  ========================
   rpt_tready                                East    M4     y = 97.596
   rpt_tvalid, rpt_tlast, rpt_tdata[63:0]    East    M4     y within 97.6 to 137.6
   hclk, hresetn and the AHB-Lite pins       East    M4     y within 2.0 to 95.6
   scan_in[7:0], scan_en, test_mode          South   M5     x within 141.0 to 142.96
   clk, rst_n                                South   M5     x within 184.16 to 186.12
   scan_out[7:0]                             South   M5     x within 227.32 to 229.28
   ========================================  ======  =====  ========================

The south-edge ranges are the gaps between the macro pairs, less 0.1 um at
each end. The core clock and reset therefore enter between the symbol store
and the filter-state macros.

3 Clocks
========

The core clock ``clk`` enters on the south edge in the gap between the
symbol-store and the filter-state macro pairs, at x = 185.964 um. That point
is the middle of the macro row, so the root of the tree has about the same
distance to capture at the notch corner and to the report and filter-state
logic at the east edge, and its trunk reaches the register area north of the
row through the gap without crossing a macro. The south edge carries no data
pins. The top level must therefore route ``clk`` to the middle of the
block's south edge and reach the pin from the south on M5, since the block
is obstructed on every layer. The fabric clock ``hclk`` enters on the east
edge among the AHB-Lite pins (y = 89.580 um, M4).

The insertion delay from each clock pin to the registers and macros is listed
below, from the limits report of the final layout (``make limits``, run
014), with the 5% derate of the early and late paths. The port registers are
those that an input port reaches or that reach an output port.

.. table:: Clock insertion delay

   ======  ======  ===============================  =========  =========
   Clock   Corner  Pins                             Min (ps)   Max (ps)
   ======  ======  ===============================  =========  =========
   clk     SS      registers (9,429)                277.7      365.4
   clk     SS      SRAM clock pins (8)              266.9      316.7
   clk     FF      registers                        161.5      213.9
   clk     FF      SRAM clock pins                  155.4      185.3
   hclk    SS      registers (90)                   65.3       79.5
   hclk    FF      registers                        36.9       44.6
   ======  ======  ===============================  =========  =========

The skew at the port registers, as sign-off measures it (the largest
distance of a port register's clock arrival from the mean), is at most
19.9 ps over the clocks, corners and modes (run 014). Release 1.2 has 148
tree buffers on ``clk`` where release 1.1 had 255, because the cell table
no longer loads the tree, and its insertion delay at SS is about 38 ps
longer. The
SRAM clock pins are fed one tree level above the register leaves, so they
see slightly less insertion delay than the registers. The Liberty models
count the insertion delay into every arc, so the top level times the block
against the clock at its pin. The stream inputs need their data held 115 to
194 ps after the ``clk`` edge at the pin, over the first and last data pins
and the valid pin of each stream at the three corners (Section 8, run 014;
94 to 154 ps in release 1.1), which is about the insertion delay less the
path to the first register. The top level should therefore clock the
FFT buffer's and the estimator's launching registers about that much after
the block's pin, or add hold delay on the streams.

4 Supply and power
==================

The block's supply pins are its M9 straps, 1.6 um wide and vertical, 10.8 um
apart for each net with the nets alternating every 5.4 um. ``VSS`` straps
stand at x = 2.78 + 10.8 k um (27 straps) and ``VDD`` straps at
x = 8.18 + 10.8 k um (26 straps), left edges. East of the notch they run from
y = 1.071 to 138.519 um, and under the notch they end at y = 82.7 um. The
top level connects its own supply to these straps, and routes nothing over
the block: the abstract obstructs M1 to M8 over the whole outline and M9
between the straps. Only the notch is free on every layer.

Sign-off feeds each rail over the whole length of its M9 straps, and then
finds a static drop of at most 1.26% on the worse rail at the workload's
power (run 014). A top level that feeds the straps at fewer points
adds its own drop, and the two levels share the 3% of the specification.

The power of the workload run at TT, from sign-off (run 014), is listed
below. For each SRAM, sign-off adds the 3 mW that the specification assumes
for an active macro to the power of the macro's typical-only view (3.26 to
3.39 mW, nearly all of it the view's internal power). Each SRAM therefore
counts both, and the SRAM and total figures are estimates on the high side.

.. table:: Power of the workload run

   ====================================  ============
   Item                                  mW
   ====================================  ============
   Total                                 72.46
   Clock network (buffers and gates)     4.44
   Registers                             11.15
   Combinational logic                   6.44
   SRAMs, all eight                      50.43
   Each SRAM, view and assumed 3 mW      6.26 to 6.39
   Leakage (in the total)                1.06
   ====================================  ============

5 Estimator scaling
===================

The estimator must deliver its channel estimate already multiplied by
1/sqrt(2), in Q1.15. Capture regenerates the serving cell's reference signal
as ``e * (a + j b)`` with the chip signs ``a`` and ``b`` of +1 or -1, so an
unscaled estimate would subtract sqrt(2) times the true reference signal and
leave a residue in every serving-cell RE. The estimate beat of a subcarrier
without a serving-cell reference signal must still be sent, and its data is
ignored.

6 Reset sequencing
==================

Both resets are asserted asynchronously and released through two-stage
synchronizers, so each clock must run while its reset is released.
``hresetn`` is released after a rising ``hclk`` edge, as AHB-Lite releases
it, because the slave's transfer control also samples it directly. Every
reset, also of one domain alone, is held for at least four periods of each
clock. A clock may stand while its own reset is asserted. While ``hresetn``
is asserted, ``rst_n`` is released only after ``hclk`` has run for four
cycles in that reset, because the bridge request register is cleared only
on an ``hclk`` edge.

The sequence below is the normal one at power-up.

#. Assert ``rst_n`` and ``hresetn`` with ``test_mode`` and ``scan_en`` low.
#. Start ``clk`` and ``hclk`` and hold both resets as the rule above asks.
#. Release both resets. ``sym_tready`` and ``est_tready`` rise after the
   second ``clk`` edge after the release, so the first transfer completes at
   the third edge.
#. Program ``SERV_PCI`` and the cell table over AHB-Lite.
#. Start both streams at a symbol boundary. After a core reset each stream
   is discarded up to and including its next ``tlast``, so the first frame
   of each stream is dropped. The FFT and the estimator can open each stream
   with a one-beat frame (one beat with ``tlast``) so that no measured symbol
   is lost.

A reset of the core domain alone clears the cell table, so firmware must
program it again. AHB accesses during a core reset end with ERROR. A reset
of the fabric domain alone leaves the core running, and the first access
after it may wait until the core's acknowledge of the last request has
fallen.

7 Scan
======

Every flip-flop except the ten of the synchronizers is a scan flip-flop on
one of eight chains. The chains are listed below, from the chain list of
the views (``views/ncm_scan_chains.txt``), which gives every flip-flop in
shift order and the polarity of the data at its SI pin.

.. table:: Scan chains

   =====  ======  =======  ============  =============  ==========
   Chain  Clock   Length   Scan in       Scan out       Inverting
   =====  ======  =======  ============  =============  ==========
   0      clk     1,346    scan_in[0]    scan_out[0]    no
   1      clk     1,346    scan_in[1]    scan_out[1]    no
   2      clk     1,347    scan_in[2]    scan_out[2]    yes
   3      clk     1,346    scan_in[3]    scan_out[3]    no
   4      clk     1,347    scan_in[4]    scan_out[4]    yes
   5      clk     1,346    scan_in[5]    scan_out[5]    no
   6      clk     1,347    scan_in[6]    scan_out[6]    yes
   7      hclk    84       scan_in[7]    scan_out[7]    no
   =====  ======  =======  ============  =============  ==========

The ASAP7 scan flip-flops have only QN, so each flip-flop inverts the
shifted data, and a chain of odd length inverts from end to end. Within a
chain the flip-flops of one clock net (a clock gate's output or a tree
leaf) follow each other, so that only 590 shift hops in all cross from one
clock net to another and need hold padding against the skew between them.

``test_mode`` is held high during the whole test. It bypasses both reset
synchronizers, so that ``rst_n`` and ``hresetn`` act directly. ``scan_en``
high selects shift, in which both clocks run at 100 MHz (10 ns), and every
clock gate is enabled through its test enable. ``scan_en`` low selects
capture. The mode ``shift`` of the constraints times shift and capture at
the 10 ns period, with ``scan_en`` free. The clocks ``clk`` and ``hclk``
each pulse from its own pin. Paths between them are bounded to one shift
period and their hold is not checked. At-speed capture is not constrained.

The ten synchronizer flip-flops (``u_core_reset``, ``u_fabric_reset``,
``u_ahb.u_ack_sync``, ``u_ahb.u_core_sync`` and ``u_regs.u_req_sync``, two
stages each) are left off the chains, because they have asynchronous resets
and no ASAP7 scan flip-flop has one. The SRAM arrays are black boxes to scan
and carry no built-in self-test. The 96 spare flip-flops have their inputs
tied and are on no chain (Section 9).

8 Hand-off views
================

The views that are handed to chip integration are built by ``make views``
from the routed database. The text views are committed under ``views/`` and
sign-off holds them equal to the ones just built. The GDS, netlist and SPEF
stay in the build folder.

.. table:: Hand-off views

   ===========================  ==============================================  =============================================
   View                         Content                                         Checked by
   ===========================  ==============================================  =============================================
   ``5_finish.gds``             Routed layout with the SRAM and cell layouts    sign-off DRC and LVS
                                merged
   ``ncm.lef``                  Abstract: bounding box, notched outline by      outline check of the views script: no
                                obstructions, pins, M9 supply pins              obstruction in the notch or over a pin's way
                                                                                out, 454 pins
   ``ncm_SS.lib``,              Timing models, 0.63 V 100 C, 0.70 V 25 C,       the block's own timing at the same corner,
   ``ncm_TT.lib``,              0.77 V 0 C, each written in a session of its    48 figures each (below)
   ``ncm_FF.lib``               own
   ``ncm_func.sdc``,            Constraints of both modes, plain SDC that       read on the netlist with only the kit's
   ``ncm_shift.sdc``            needs no file of this project                   Liberty, in each mode at every corner
   ``ncm.v``                    Scan-inserted netlist of the routed block,      loaded by the SDC check and traced for the
                                without fill, decap and tap cells               chain list; sign-off proves the routed
                                                                                layout's netlist equal to the RTL
   ``ncm_scan_chains.txt``      Chain, length, ports, clock and flip-flops in   traced through the netlist, every scan
                                shift order                                     flip-flop on exactly one chain
   ``ncm.spef``                 Extracted parasitics of the routed block        sign-off parasitics
   ===========================  ==============================================  =============================================

The models were compared with the block's own timing at each corner (run
015). The largest difference over the 48 figures of a corner is 0.72 ps at
SS, 0.49 ps at TT and 0.43 ps at FF, and where the two differ the model is
the more pessimistic. Both the models and the comparison time the inputs of
a gate one by one, as sign-off does. The models of run 014 timed two inputs
that carry one signal as switching together, and asked up to 7.6 ps more
setup and 20.3 ps more hold at ``est_tvalid`` than the block needs. A few
figures of the SS comparison are listed below, block and model.

.. table:: Block timing against the SS model (ps, capacitance in fF)

   ==============  =====  ==================  ========  ========
   Pin             Clock  Figure              Block     Model
   ==============  =====  ==================  ========  ========
   sym_tdata[0]    clk    setup               -5.45     -5.45
   sym_tdata[0]    clk    hold                169.12    169.12
   est_tdata[0]    clk    setup               2.18      2.18
   est_tdata[0]    clk    hold                148.18    148.18
   rpt_tready      clk    setup               119.47    119.47
   haddr[0]        hclk   setup               107.47    107.47
   hwdata[0]       hclk   hold                -18.44    -18.44
   htrans[1]       hclk   setup               239.66    240.38
   sym_tready      clk    clock to out max    655.64    656.34
   est_tready      clk    clock to out min    459.13    458.91
   rpt_tvalid      clk    clock to out max    703.25    703.95
   rpt_tdata[0]    clk    clock to out min    438.72    438.69
   hrdata[0]       hclk   clock to out max    213.08    213.20
   hreadyout       hclk   clock to out min    228.96    228.92
   clk             clk    capacitance         6.06      6.06
   hclk            hclk   capacitance         3.98      3.98
   ==============  =====  ==================  ========  ========

Setup and hold are given at the pin with no input delay: setup is the delay
from the pin to the register plus its setup time, less the capture clock's
insertion delay, and hold is the time the data must stay after the clock
edge at the pin. Clock-to-output includes the insertion delay. The block's
figures are timed on the routed block with its SPEF and the corner's
Liberty, without clock uncertainty. The model's clock-to-output is read at
the external load plus the capacitance that the model puts on the output
pin, which is the block's own net to the port and which a timer adds to
the load.

The router times two inputs of a gate that carry one signal as switching
together by default. Timed so at SS, the block's clock-to-output is up to
4.5 ps later (``hreadyout`` and ``hresp``) and its setup and hold up to
1.6 ps larger (AHB inputs) than the models give. A top level that is timed
that way should leave this much margin on those pins.

The timing-model writer leaves out exceptions with ``-to`` or ``-through``.
The only one on a port is the bound of two ``hclk`` periods from ``hresetn``
to ``hreadyout`` and ``hresp``, so the models are tighter than the block
there. The SRAM views are typical only, and every arc through an SRAM rests
on them with a 10% derate at each corner, so those arcs are estimates. Of
the port arcs, only the setup and hold of ``rpt_tready`` reach an SRAM (its
read enables, through ``pipe_en``).

9 Spare cells and metal-only fixes
==================================

The block holds 720 spare cells in 48 clusters for a fix in metal and vias
alone. Each cluster holds two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an
AOI21x1, an OAI22x1, an XOR2x1, two SDFHx1 scan flip-flops, an ICGx2 clock
gate, a TIEHIx1 and a TIELOx1, all RVT (specification, Section 10.9). Every
placed cell lies within 30 um (Manhattan) of a complete cluster. The
cluster sites are listed below, as the points around which each cluster's
rows are filled.

.. table:: Spare cluster sites

   ========================  ========  ==================================================
   Region                    Clusters  Sites (um)
   ========================  ========  ==================================================
   West of the macro row     15        y = 9.08, 41.08, 73.08 at x = 9.08, 41.08, 73.08;
                                       y = 25.08, 57.08 at x = 25.08, 57.08, 89.08
   North strip               17        y = 94.18, 126.18 at x = 106.82 to 266.82, 32 apart;
                                       y = 110.18 at x = 122.82 to 250.82, 32 apart
   Macro pin channels        12        x = 120.40, 163.56, 206.72, 249.88 at y = 15.10,
                                       43.10, 71.10
   East of the macro row     3         x = 274.24 at y = 15.10, 43.10, 71.10
   Inner notch corner        1         x = 96.82, y = 81.12
   ========================  ========  ==================================================

The cells of cluster ``NN`` are named ``spare_cNN_KIND_M`` and their tie net
``spare_cNN_low``. Every input of a spare, clock pins included, is on that
net and every output is open, so the spares are neither on the clock tree
nor on the scan chains. The chain list of the views states the number of
spare flip-flops apart from the chains.

A fix is written as a change list ``eco/NAME.changes``, one line
``rebuild CELL`` for each cell whose function the spares take over, and is
made by ``make metal-eco ECO_NAME=NAME`` on the routed block. The stage
takes the nearest free spares of the kinds that rebuild the cell, moves
the cell's pins to them, ties the old cell's inputs and leaves its outputs
open, routes the changed nets again and writes the database, DEF, netlist,
SPEF, GDS and (``make metal-eco-views``) the abstract and timing views in
``build/eco_NAME``. A change of function starts from the netlist of the
new RTL, and its change list takes named spares under new names, makes nets,
connects and cuts pins, splices flip-flops into chains and ties off cells
(specification, Section 10.10). After a change, a used spare carries the
name of its new function, and the spare check finds spares by master and
place against the released layout. Each fix gets a sign-off
configuration like ``signoff/ncm_eco_trial.toml``, whose frozen table holds
the cells, their places, the pins and the outline to the routed block that
the fix began from. Only the metal and via masks then change.

10 Revisions
============

Two revisions of the block share one footprint, one pin order and one set
of constraints. Revision 2 is built in metal and vias on the spares of
release 1.2 (specification, Section 10.11), so its base layers equal
revision 1's and only the masks above them differ. Firmware tells the
revisions apart by the low byte of ``ID``.

Both revisions carry the mend of the AHB-Lite slave (specification,
Sections 7.2 and 10.14) in metal on the same base layers: seven gate inputs
of the slave's transfer control and of ``hresp`` move from the synchronized
fabric reset to ``hresetn``. Revision 1 is release 1.2's layout with that
change, and revision 2 makes it after its own.

.. table:: Registers that differ between the revisions

   ============  ====  ==================  ==============================================
   Register      Bits  Revision 1          Revision 2
   ============  ====  ==================  ==============================================
   ``ID``        31:0  0x4E434D01          0x4E434D02
   ``STATUS``    2     reads 0, writes     ``SAT``: set when beat 0 of a report with
                       have no effect      ``rssi_sat`` high is taken on the report
                                           stream, cleared by a write of 1; ``rst_n``
                                           clears it and ``hresetn`` alone leaves it
   ============  ====  ==================  ==============================================

Firmware that reads ``ID`` once after ``hresetn`` and uses ``STATUS.SAT``
only where the low byte is 2 or more runs on both revisions. A driver that
counts saturated reports from the stream itself, as revision 1 requires,
needs no change.

The views that belong to each revision are listed below. Views that the
revisions share are one file, and sign-off holds each revision's built view
equal to it.

.. table:: Views by revision

   ===========================  ===============================  ===============================
   View                         Revision 1                        Revision 2
   ===========================  ===============================  ===============================
   Abstract                     ``views/ncm.lef``                 ``views/ncm.lef``
   SDC, both modes              ``views/ncm_func.sdc``,           ``views/ncm_func.sdc``,
                                ``views/ncm_shift.sdc``           ``views/ncm_shift.sdc``
   Timing models                ``views/ncm_SS.lib``,             ``views/rev2/ncm_SS.lib``,
                                ``ncm_TT.lib``, ``ncm_FF.lib``    ``ncm_TT.lib``, ``ncm_FF.lib``
   Chain list                   ``views/ncm_scan_chains.txt``     ``views/rev2/ncm_scan_chains.txt``
   GDS, netlist, SPEF           ``build/eco_rev1``                ``build/eco_rev2``
                                (``make rev1``)                   (``make rev2``)
   ===========================  ===============================  ===============================

Chain 6 of revision 2 holds 1,349 flip-flops against 1,347, since the two
``SAT`` registers join it ahead of ``bridge_rdata[0]``. A tester's scan
patterns therefore differ between the revisions.

11 Speed grades
===============

The block comes in two speed grades with one footprint. Grade 1125 is
revision 1 (release 1.2) or revision 2 (release 1.3). Grade 1200 has
revision 2's function, built from its RTL on base layers of its own, and
its core clock may run at 1.2 GHz. Both grades of revision 2 read
0x4E434D02 at ``ID`` and behave alike at every port and register, cycle for
cycle. Firmware therefore cannot tell the grades apart, and the grade of a
part is known from the views that the top level was built with.

The clock limits of each part are listed below, at SS (0.63 V, 100 C).
These are upper limits. Either clock may run at any lower frequency, in any
ratio to the other.

.. table:: Clock limits by grade

   =====================  ===============  ===============  ==============
   Clock                  Grade 1125       Grade 1200       Mode
   =====================  ===============  ===============  ==============
   ``clk``                1.125 GHz        1.2 GHz          func
   ``hclk``               400 MHz          400 MHz          func
   ``clk``, ``hclk``      100 MHz          100 MHz          shift
   =====================  ===============  ===============  ==============

The port budgets of Section 2 hold for both grades in nanoseconds, so the
top level needs no new budget for the faster grade. Its own stream logic
must, however, meet the shorter core period. A symbol of 16 cells takes
1,722 cycles in either grade, 1.53 us at 1.125 GHz and 1.43 us at
1.2 GHz. The crossings inside the block are bounded differently
(specification, Section 7.4), which the top level does not see.

The views that belong to each grade are listed below. The abstract is one
file, and sign-off holds each grade's built abstract equal to it.

.. table:: Views by grade

   ===================  =====================================  ================================
   View                 Grade 1125, revision 2                 Grade 1200
   ===================  =====================================  ================================
   Abstract             ``views/ncm.lef``                      ``views/ncm.lef``
   SDC, both modes      ``views/ncm_func.sdc``,                ``views/g1200/ncm_func.sdc``,
                        ``views/ncm_shift.sdc``                ``views/g1200/ncm_shift.sdc``
   Timing models        ``views/rev2/ncm_SS.lib``,             ``views/g1200/ncm_SS.lib``,
                        ``ncm_TT.lib``, ``ncm_FF.lib``         ``ncm_TT.lib``, ``ncm_FF.lib``
   Chain list           ``views/rev2/ncm_scan_chains.txt``     ``views/g1200/ncm_scan_chains.txt``
   GDS, netlist, SPEF   ``build/eco_rev2`` (``make rev2``)     ``build/g1200/pnr`` (``make g1200``)
   ===================  =====================================  ================================

The clock tree of grade 1200 is shallower. Its insertion delay from ``clk``
to the registers is 234 to 315 ps at SS and 131 to 191 ps at FF (``make
limits``, run 024), against 278 to 365 ps and 162 to 214 ps in grade 1125
(run 017). The hold that the stream inputs ask after the ``clk`` edge at
the pin is therefore smaller: the largest entry of the hold tables of the
stream pins in the SS model is 196.6 ps, against 237.0 ps in grade 1125's
(run 024), so a top level that holds its streams for grade 1125 also
meets grade 1200. The chains of grade 1200 hold 1,346
or 1,347 flip-flops on each of the seven chains of ``clk`` and 84 on
``hclk``, and their order differs from grade 1125's, so a tester's scan
patterns differ between the grades as they do between the revisions.

Grade 1200 draws 75.50 mW at the workload (TT, run 024), 23.57 mW of it
outside the SRAMs, against 72.46 and 22.04 mW in grade 1125
revision 2 (run 024), and its static drop is 1.49% (grade 1125
1.26%), both estimates that rest on the SRAMs' typical-only views. The
supply and the M9 pins of Section 4 serve both grades.

12 Footprint R
==============

Footprint R is grade 1200 in a plain rectangle of 260.820 x 130.410 um,
for a chip whose FFT output buffer lies west of the block. It has notched
grade 1200's function, ``ID`` (0x4E434D02), clock limits and cycle counts
(Section 11), and the same synthesized netlist. Its abstract, pins and
layout are its own, so R and the notched footprint do not take each
other's place.

Both streams enter on the west edge on M4. Each pin is 0.024 um wide and
0.084 um long and meets the die edge. Pin ``n`` of the symbol stream is
centered at y = 66.204 + 0.336 n um and pin ``n`` of the estimate stream at
y = 64.188 - 0.336 n um, so the handshake pins of both streams lie at the
middle of the edge and the lanes run outward in antenna order. The orders
of Sections 2.1 and 2.2 hold, and the positions are listed below.

.. table:: Stream pins of R on the west edge

   ==========  ===================================  ===================
   n           Pins                                 y (um)
   ==========  ===================================  ===================
   0 to 2      sym_tvalid, sym_tready, sym_tlast    66.204 to 66.876
   3 to 15     sym_tuser[0] to sym_tuser[12]        67.212 to 71.244
   16 to 47    sym_tdata[0] to [31], antenna 0      71.580 to 81.996
   48 to 79    sym_tdata[32] to [63], antenna 1     82.332 to 92.748
   80 to 111   sym_tdata[64] to [95], antenna 2     93.084 to 103.500
   112 to 143  sym_tdata[96] to [127], antenna 3    103.836 to 114.252
   0 to 2      est_tvalid, est_tready, est_tlast    64.188 to 63.516
   3 to 4      est_tuser[0], est_tuser[1]           63.180 to 62.844
   5 to 36     est_tdata[0] to [31], antenna 0      62.508 to 52.092
   37 to 68    est_tdata[32] to [63], antenna 1     51.756 to 41.340
   69 to 100   est_tdata[64] to [95], antenna 2     41.004 to 30.588
   101 to 132  est_tdata[96] to [127], antenna 3    30.252 to 19.836
   ==========  ===================================  ===================

The other pins are listed below. Positions along the east edge are
measured from the south edge, those along the north and south edges from
the west edge. Pins that are free within a range can move within it from
one layout to the next, and ``views/g1200_rect/ncm.lef`` gives them as
built.

.. table:: Other pins of R

   ========================================  ======  =====  ==========================
   Pins                                      Edge    Layer  Position (um)
   ========================================  ======  =====  ==========================
   rpt_tready                                East    M4     y = 88.428
   rpt_tvalid, rpt_tlast, rpt_tdata[63:0]    East    M4     y within 88.41 to 128.41
   hclk, hresetn and the AHB-Lite pins       East    M4     y within 2.0 to 86.41
   rst_n                                     North   M5     x = 108.012
   scan_in[7:0], scan_en, test_mode          South   M5     x within 122.64 to 124.60
   clk                                       South   M5     x within 165.80 to 167.76
   scan_out[7:0]                             South   M5     x within 208.96 to 210.92
   ========================================  ======  =====  ==========================

The supply, the M9 pins and the SRAM supply budget of Section 4 hold for R.
Its clock tree has a root and sinks of its own, with an insertion delay
from ``clk`` to the registers of 207 to 284 ps at SS and 117 to 164 ps at
FF (``make limits``, run 024), 27 to 31 ps less than notched grade 1200's
at SS, so a top level takes the stream setup and hold of R from R's own
timing models. R draws 75.04 mW at the workload (TT, run 024), 23.27 mW of it
outside the SRAMs, and its static drop is 1.24%, both estimates that rest
on the SRAMs' typical-only views. The views that belong to R are listed
below.

.. table:: Views of footprint R

   ===================  ======================================================
   View                 File
   ===================  ======================================================
   Abstract             ``views/g1200_rect/ncm.lef``
   SDC, both modes      ``views/g1200_rect/ncm_func.sdc``, ``ncm_shift.sdc``
   Timing models        ``views/g1200_rect/ncm_SS.lib``, ``ncm_TT.lib``,
                        ``ncm_FF.lib``
   Chain list           ``views/g1200_rect/ncm_scan_chains.txt``
   GDS, netlist, SPEF   ``build/g1200_rect/pnr`` (``make g1200-rect``)
   ===================  ======================================================
