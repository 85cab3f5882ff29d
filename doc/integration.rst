.. ===========================================================================
.. integration.rst : Buckbean-NCM integration notes
.. ===========================================================================

=========================
Buckbean-NCM Integration
=========================

1 Design
========

Buckbean-NCM (top module ``ncm``) is one hard macro in ASAP7. Its outline is
a 272.160 x 136.080 um rectangle with the north-west corner notched out
(95.256 x 54.540 um) for the FFT output buffer. The symbol stream from the
FFT and the channel estimate from the estimator enter on the two inner edges
of the notch. Reports and the AHB-Lite slave leave on the east edge. Ports
and registers are specified in the interface document (*Buckbean-NCM
Interface*), and the floorplan in the block specification (*Buckbean-NCM
Neighbor-Cell Measurement Engine*, Section 10).

2 Input stream pins
===================

2.1 Symbol stream
-----------------

The ``sym_*`` pins lie on the south edge of the notch (y = 81.540 um) on M5.
Pin ``n`` of the order below is centered at x = 93.276 - 0.336 n um, so the
handshake pins are nearest the inner corner of the notch and the lanes run
westward in antenna order.

.. table:: Symbol stream pin order

   ========  ===================================  ===================
   n         Pins                                 x (um)
   ========  ===================================  ===================
   0 to 2    sym_tvalid, sym_tready, sym_tlast    93.276 to 92.604
   3 to 15   sym_tuser[0] to sym_tuser[12]        92.268 to 88.236
   16 to 47  sym_tdata[0] to [31], antenna 0      87.900 to 77.484
   48 to 79  sym_tdata[32] to [63], antenna 1     77.148 to 66.732
   80 to 111 sym_tdata[64] to [95], antenna 2     66.396 to 55.980
   112 to    sym_tdata[96] to [127], antenna 3    55.644 to 45.228
   143
   ========  ===================================  ===================

2.2 Estimate stream
-------------------

The ``est_*`` pins lie on the east edge of the notch (x = 95.256 um) on M4.
Pin ``n`` of the order below is centered at y = 83.532 + 0.336 n um, so the
lanes run northward from the inner corner in antenna order.

.. table:: Estimate stream pin order

   ========  ===================================  ===================
   n         Pins                                 y (um)
   ========  ===================================  ===================
   0 to 2    est_tvalid, est_tready, est_tlast    83.532 to 84.204
   3 to 4    est_tuser[0], est_tuser[1]           84.540 to 84.876
   5 to 36   est_tdata[0] to [31], antenna 0      85.212 to 95.628
   37 to 68  est_tdata[32] to [63], antenna 1     95.964 to 106.380
   69 to 100 est_tdata[64] to [95], antenna 2     106.716 to 117.132
   101 to    est_tdata[96] to [127], antenna 3    117.468 to 127.884
   132
   ========  ===================================  ===================

Every pin is 0.024 um wide and reaches 0.6 um into the block from the notch
edge. Lane ``ant`` of each bus holds I in bits ``32 ant + 31`` to
``32 ant + 16`` and Q in bits ``32 ant + 15`` to ``32 ant``. The FFT buffer
should place its own pins in the same order, so that the two buses cross
the notch edge without crossing each other.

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
#. Release both resets. ``sym_tready`` and ``est_tready`` can rise from the
   third ``clk`` edge after the release.
#. Program ``SERV_PCI`` and the cell table over AHB-Lite.
#. Start both streams at a symbol boundary. After a core reset each stream
   is discarded up to and including its next ``tlast``, so the first symbol
   after the release is dropped unless the stream starts exactly at the
   release.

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
