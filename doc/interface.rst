.. ===========================================================================
.. interface.rst : Buckbean-NCM ports, registers and reports
.. ===========================================================================

======================
Buckbean-NCM Interface
======================

1 Ports
=======

The block ``ncm`` has the ports listed below. Stream ports follow AMBA
AXI4-Stream and the register port follows AMBA AHB-Lite. Every stream input is
registered in a two-entry skid buffer at the pin, and every output leaves from
a register, except the gating of the ready and valid outputs and of
``hreadyout`` by the resets (Section 4) and the path from ``rpt_tready``
into ``pipe_en``.

.. table:: Port list

   ==================  =====  ======  =====  ==============================================
   Port                Dir    Width   Clock  Description
   ==================  =====  ======  =====  ==============================================
   clk                 in     1              Core clock, 1.125 GHz
   rst_n               in     1              Core reset, active low, asynchronous assert
   hclk                in     1              Fabric clock, 400 MHz
   hresetn             in     1              Fabric reset, active low, asynchronous assert,
                                             release after a rising ``hclk`` edge
   sym_tdata           in     128     clk    FFT output, one subcarrier of four antennas
   sym_tuser           in     13      clk    Symbol tag, carrier, slot, symbol
   sym_tlast           in     1       clk    Last subcarrier of a symbol
   sym_tvalid          in     1       clk    Symbol beat valid
   sym_tready          out    1       clk    Symbol beat accepted
   est_tdata           in     128     clk    Serving-cell channel estimate, four antennas
   est_tuser           in     2       clk    Symbol tag
   est_tlast           in     1       clk    Last subcarrier of a symbol
   est_tvalid          in     1       clk    Estimate beat valid
   est_tready          out    1       clk    Estimate beat accepted
   rpt_tdata           out    64      clk    Report beat
   rpt_tlast           out    1       clk    Second beat of a report
   rpt_tvalid          out    1       clk    Report beat valid
   rpt_tready          in     1       clk    Report beat accepted
   hsel                in     1       hclk   Slave select
   haddr               in     12      hclk   Byte address
   htrans              in     2       hclk   Transfer type
   hwrite              in     1       hclk   Write
   hsize               in     3       hclk   Transfer size
   hwdata              in     32      hclk   Write data
   hready              in     1       hclk   Bus ready
   hreadyout           out    1       hclk   Slave ready
   hresp               out    1       hclk   Response, 1 for ERROR
   hrdata              out    32      hclk   Read data
   scan_en             in     1       both   Scan shift enable
   test_mode           in     1       both   Test mode, bypasses reset synchronizers
   scan_in             in     8       both   Scan chain inputs
   scan_out            out    8       both   Scan chain outputs
   ==================  =====  ======  =====  ==============================================

2 Streams
=========

2.1 Symbol and estimate streams
-------------------------------

Each symbol is 300 beats, one per subcarrier ``k`` = 0 to 299, lowest first,
with ``tlast`` on beat 299. Lane ``ant`` (0 to 3) of ``sym_tdata`` and
``est_tdata`` is bits ``32 ant + 31`` to ``32 ant``, with I in the upper and Q
in the lower 16 bits, both Q1.15.

The fields of ``sym_tuser`` are listed below. Capture takes them from the
first beat of a symbol. ``est_tuser`` carries only the tag.

.. table:: Fields of sym_tuser

   =========  ========  ===================================================
   Bits       Name      Meaning
   =========  ========  ===================================================
   12:11      tag       Symbol count modulo 4, equal on both streams
   10:9       carrier   Component carrier, 0 to 3
   8:4        slot      Slot number n_s, 0 to 19
   3:0        symbol    Symbol l within the slot, 0 or 4
   =========  ========  ===================================================

The FFT and the estimator increment the tag by one for every symbol they
send. On beat ``k``, ``est_tdata`` carries the estimate of the serving cell's
channel for the port whose CRS occupies subcarrier ``k``, scaled by
1/sqrt(2). On subcarriers without a serving-cell CRS RE the estimate beat
must still be sent and its data is ignored. Framing and tag checks are
specified in the specification, Section 5.

2.2 Report stream
-----------------

Each processed cell produces one report of two beats. Beat 0 has
``rpt_tlast`` low and beat 1 has it high. Reserved bits are 0.

.. table:: Report beat 0

   =======  ==========  ====================================================
   Bits     Field       Meaning
   =======  ==========  ====================================================
   63:60    cell        Cell-table index
   59:58    carrier     Carrier of the symbol
   57:53    slot        Slot of the symbol
   52:49    symbol      Symbol of the symbol
   48       rssi_sat    RSSI accumulator saturated
   47       restart     The pass started from the cell's restart flag
   46:40    reserved
   39:0     rssi        RSSI accumulator of the symbol
   =======  ==========  ====================================================

.. table:: Report beat 1

   =======  ==========  ====================================================
   Bits     Field       Meaning
   =======  ==========  ====================================================
   63:56    reserved
   55:40    rsrq        RSRQ quotient Q
   39:0     rsrp        RSRP accumulator of the cell
   =======  ==========  ====================================================

3 Registers
===========

3.1 Access rules
----------------

Registers are 32 bits wide at word addresses. Only word transfers are
supported. An access with ``hsize`` other than 2 or with ``haddr[1:0]`` other
than 0 ends with an ERROR response and has no effect. An access to an
unlisted address completes with OKAY, reads 0, and a write has no effect.
Writes to read-only registers have no effect. Unused bits read 0.

Every transfer inserts wait states while it crosses to the core domain and
back, typically 4 to 6 ``hclk`` cycles. An ERROR response takes two cycles,
as AHB-Lite requires.

3.2 Register map
----------------

The register map is listed below. Addresses are byte addresses. Two
revisions of the block exist, and they differ only in ``ID`` and in
``STATUS`` bit 2 (Section 3.3). Entries marked "rev. 2" hold for revision 2
alone.

.. table:: Register map

   =============  ===============  ======  ==========================================
   Address        Name             Access  Reset
   =============  ===============  ======  ==========================================
   0x000          ID               RO      0x4E434D01, rev. 2: 0x4E434D02
   0x008          STATUS           W1C     0
   0x010 + 4 c    SERV_PCI[c]      RW      0, for carriers c = 0 to 3
   0x020          SYM_CYCLES       RO      0
   0x024          SYM_CYCLES_MAX   RC      0
   0x028          CONFLICTS        RC      0
   0x02C          SYMBOLS          RC      0
   0x100 + 8 e    CELL_CFG[e]      RW      0, for entries e = 0 to 15
   0x104 + 8 e    CELL_STEP[e]     RW      0
   =============  ===============  ======  ==========================================

RC registers are read-only, and any write clears them to 0.

.. table:: Register fields

   ==============  =======  ===========  ===========================================
   Register        Bits     Field        Meaning
   ==============  =======  ===========  ===========================================
   STATUS          0        FRAME        A symbol was discarded for a tlast
                                         mismatch or a length other than 300
   STATUS          1        ALIGN        A symbol was discarded for a tag mismatch
   STATUS          2        SAT          Rev. 2: a report with ``rssi_sat`` high was
                                         taken; reads 0 in revision 1
   SERV_PCI[c]     8:0      pci          Serving cell N_ID on carrier c
   SYM_CYCLES      15:0     cycles       Cycles of the most recent symbol, first RE
                                         read to last filter-state write, both
                                         included, saturating at 0xFFFF; a symbol
                                         without processed cells leaves it
   SYM_CYCLES_MAX  15:0     cycles       Largest SYM_CYCLES since the last clear
   CONFLICTS       31:0     count        Filter-state conflict cycles, wrapping
   SYMBOLS         31:0     count        Symbols started by the sequencer, with at
                                         least one processed cell, wrapping
   CELL_CFG[e]     0        enable       Entry is measured
   CELL_CFG[e]     2:1      carrier      Carrier of the cell
   CELL_CFG[e]     6:4      kf           IIR shift; 5 to 7 act as 4
   CELL_CFG[e]     24:16    pci          Physical cell identity N_ID, 0 to 503
   CELL_STEP[e]    15:0     step         Phase step per subcarrier, 2^-16 turn
   ==============  =======  ===========  ===========================================

A write to STATUS clears each bit written as 1. A write to either word of a
cell entry sets that cell's restart flag.

3.3 Revisions
-------------

The low byte of ``ID`` is the revision. Firmware reads ``ID`` once after
``hresetn`` and treats ``STATUS.SAT`` as present only when the low byte is 2
or more. In revision 1 the bit reads 0 and writes to it have no effect.

In revision 2, ``STATUS.SAT`` is set in the cycle after beat 0 of a report
with ``rssi_sat`` high is taken, that is, a clock edge at which
``rpt_tvalid`` and ``rpt_tready`` are high and ``rpt_tlast`` is low with
``rpt_tdata[48]`` high. Beat 1 never sets it, and neither does a beat that
waits with ``rpt_tready`` low. It follows the rules of ``FRAME`` and
``ALIGN``: a write of 1 clears it, a write of 0 leaves it, and a set in the
cycle of a clearing write wins (Section 5). A read returns the value at the
core-domain cycle in which the access is made there, so a report taken while
a read crosses may or may not be seen by that read.

4 Resets
========

The effect of each reset is listed below.

.. table:: Reset behaviour

   ==============  =====================================================================
   Reset           Effect
   ==============  =====================================================================
   rst_n low       ``sym_tready``, ``est_tready`` and ``rpt_tvalid`` fall at once.
                   Symbol store, report FIFO, pipeline valid bits, cell table and
                   registers are cleared (``STATUS.SAT`` of revision 2 too), and
                   every restart flag is set. AHB
                   accesses end with ERROR while the core is in reset, also one
                   that was waiting on the core when the reset came. After
                   release, each stream is discarded up to its next ``tlast``.
                   A report whose beat 0 was taken loses its beat 1, so the
                   next beat is beat 0 of a later report.
   hresetn low     ``hreadyout`` is high and ``hresp`` OKAY while ``hresetn`` is
                   low. In the two ``hclk`` cycles after ``hresetn`` rises
                   ``hreadyout`` is low. From the first ``hclk`` edge after the
                   release the slave takes every address phase that selects it,
                   whatever drives ``hready``, so a transfer started in the first
                   cycle after the reset is taken. Its data phase waits until the
                   bridge synchronizers have left their reset. A request
                   already passed to the core completes there with its own address
                   and data. The core keeps running. After release, no new request
                   starts until the core's acknowledge of the old one has fallen,
                   so the first access may wait longer. ``STATUS``, ``STATUS.SAT``
                   of revision 2 included, keeps its value.
   ==============  =====================================================================

5 Contention
============

The outcome of each case where two requests meet on one address or resource
is listed below.

.. table:: Outcome of contention

   ==============================================  ==================================================
   Case                                            Outcome
   ==============================================  ==================================================
   Firmware writes a cell entry in the cycle the   The preload copies the old content. The write
   sequencer preloads it                           lands, the restart flag stays set, and the next
                                                   symbol that preloads the entry uses the new
                                                   content and restarts the filter.
   Firmware writes a cell entry while that cell    The current pass finishes with its copy. The next
   is being processed                              pass uses the new content and restarts the filter.
   State read and pending write-back in one        The write retires, ``pipe_en`` is low for that
   filter-state bank                               cycle and the read follows one cycle later
                                                   (specification, Section 4.3).
   Report FIFO full with ``rpt_tready`` low        ``pipe_en`` is low and the whole pipeline holds.
                                                   No report is lost or repeated.
   AHB access during a core reset                  ERROR response, no effect. The release
                                                   reaches the fabric domain through a
                                                   synchronizer, so an access whose address
                                                   phase ends up to two ``clk`` cycles plus
                                                   three ``hclk`` cycles after ``rst_n``
                                                   rises may still end with ERROR.
   AHB write to STATUS in the cycle a new error    The new error bit is set, whatever was written.
   is detected
   Rev. 2: AHB write to STATUS in the cycle a      ``STATUS.SAT`` is set, whatever was written.
   saturated beat 0 is taken
   AHB write to an RC register in the cycle it     The clear wins and the count restarts from 0.
   counts
   A symbol starts with both buffers full          Capture holds the first beat, ``sym_tready`` and
                                                   ``est_tready`` stay low until a buffer is freed.
   The two streams disagree on ``tlast``           The symbol is discarded and STATUS.FRAME is set
                                                   (specification, Section 5).
   The two streams carry different tags            The stream that is behind discards whole symbols
                                                   and STATUS.ALIGN is set.
   ==============================================  ==================================================
