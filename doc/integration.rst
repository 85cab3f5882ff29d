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

The ``sym_*`` pins lie on the south edge of the notch (y = 83.700 um) on M5.
Pin ``n`` of the order below is centered at x = 95.724 - 0.336 n um, so the
handshake pins are nearest the inner corner of the notch and the lanes run
westward in antenna order.

.. table:: Symbol stream pin order

   ========  ===================================  ===================
   n         Pins                                 x (um)
   ========  ===================================  ===================
   0 to 2    sym_tvalid, sym_tready, sym_tlast    95.724 to 95.052
   3 to 15   sym_tuser[0] to sym_tuser[12]        94.716 to 90.684
   16 to 47  sym_tdata[0] to [31], antenna 0      90.348 to 79.932
   48 to 79  sym_tdata[32] to [63], antenna 1     79.596 to 69.180
   80 to 111 sym_tdata[64] to [95], antenna 2     68.844 to 58.428
   112 to    sym_tdata[96] to [127], antenna 3    58.092 to 47.676
   143
   ========  ===================================  ===================

2.2 Estimate stream
-------------------

The ``est_*`` pins lie on the east edge of the notch (x = 97.740 um) on M4.
Pin ``n`` of the order below is centered at y = 85.692 + 0.336 n um, so the
lanes run northward from the inner corner in antenna order.

.. table:: Estimate stream pin order

   ========  ===================================  ===================
   n         Pins                                 y (um)
   ========  ===================================  ===================
   0 to 2    est_tvalid, est_tready, est_tlast    85.692 to 86.364
   3 to 4    est_tuser[0], est_tuser[1]           86.700 to 87.036
   5 to 36   est_tdata[0] to [31], antenna 0      87.372 to 97.788
   37 to 68  est_tdata[32] to [63], antenna 1     98.124 to 108.540
   69 to 100 est_tdata[64] to [95], antenna 2     108.876 to 119.292
   101 to    est_tdata[96] to [127], antenna 3    119.628 to 130.044
   132
   ========  ===================================  ===================

Every pin is 0.024 um wide and reaches 0.6 um into the block from the notch
edge. Lane ``ant`` of each bus holds I in bits ``32 ant + 31`` to
``32 ant + 16`` and Q in bits ``32 ant + 15`` to ``32 ant``. The FFT buffer
should place its own pins in the same order, so that the two buses cross
the notch edge without crossing each other.

2.3 Other pins
--------------

The remaining pins lie on the east and south edges of the block, as listed
below. The positions along the east edge are measured from the south edge
of the die, those along the south edge from its west edge. Pins that are
free within a range are placed by the pin placer and can move within it
from one layout to the next.

.. table:: Pins on the east and south edges

   =====================================  ======  =====  ========================
   Pins                                   Edge    Layer  Position (um)
   =====================================  ======  =====  ========================
   rpt_tready                             East    M4     y = 97.596
   rpt_tvalid, rpt_tlast, rpt_tdata[63:0] East    M4     y within 97.6 to 137.6
   hclk, hresetn and the AHB-Lite pins    East    M4     y within 2.0 to 95.6
   scan_in[7:0], scan_en, test_mode       South   M5     x within 141.0 to 142.96
   clk, rst_n                             South   M5     x within 184.16 to 186.12
   scan_out[7:0]                          South   M5     x within 227.32 to 229.28
   =====================================  ======  =====  ========================

The south-edge ranges are the gaps between the macro pairs, less 0.1 um at
each end. The core clock and reset therefore enter between the symbol store
and the filter-state macros.

3 Estimator scaling
===================

The estimator must deliver its channel estimate already multiplied by
1/sqrt(2), in Q1.15. Capture regenerates the serving cell's reference signal
as ``e * (a + j b)`` with the chip signs ``a`` and ``b`` of +1 or -1, so an
unscaled estimate would subtract sqrt(2) times the true reference signal and
leave a residue in every serving-cell RE. The estimate beat of a subcarrier
without a serving-cell reference signal must still be sent, and its data is
ignored.

4 Reset sequencing
==================

Both resets are asserted asynchronously and released through two-stage
synchronizers, so each clock must run while its reset is released. The
sequence below is the normal one at power-up.

#. Assert ``rst_n`` and ``hresetn`` with ``test_mode`` and ``scan_en`` low.
#. Start ``clk`` and ``hclk`` and hold both resets for at least four cycles
   of each clock.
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

5 Hand-off views
================

The views that are handed to chip integration are listed below. Timing views
are written in one session per corner, from the functional constraints
without the driving cells of the slow library.

.. table:: Hand-off views

   ========================  ==================================================
   View                      Content
   ========================  ==================================================
   GDS                       Routed layout with the SRAM and cell layouts merged
   LEF                       Abstract with the notched outline, pins and the
                             M9 supply pins
   Liberty, SS               0.63 V, 100 C
   Liberty, TT               0.70 V, 25 C
   Liberty, FF               0.77 V, 0 C
   Netlist                   Scan-inserted gate-level netlist of the routed
                             block, with scan_in[7:0] and scan_out[7:0]
   SPEF                      Extracted parasitics of the routed block
   SDC                       Constraints of mode func and mode shift
   ========================  ==================================================

The scan chains invert, because the ASAP7 scan flip-flops have only QN.
Chains 0 to 6 are clocked by ``clk`` and chain 7 by ``hclk``.
