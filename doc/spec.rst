.. ===========================================================================
.. spec.rst : Buckbean-NCM block specification
.. ===========================================================================

==============================================
Buckbean-NCM Neighbor-Cell Measurement Engine
==============================================

1 Design
========

Buckbean-NCM (top module ``ncm``) measures RSRP and RSRQ of up to 16 LTE
neighbor cells for the handset modem. It takes the FFT output of four receive
antennas, removes the serving cell's reference signal, and measures each
enabled cell of the cell table over a 25-RB measurement bandwidth. One
instance is time-shared across up to four component carriers.

The block is one hard macro in ASAP7. The core clock ``clk`` runs at
1.125 GHz (0.888 ns) at the SS corner (0.63 V, 100 C), and at 1.2 GHz
(0.833 ns) in speed grade 1200 (Section 10.12). The register interface
runs on the fabric clock ``hclk`` at 400 MHz, asynchronous to ``clk``. The
block holds eight ``fakeram_256x128`` single-port SRAMs and about 50,000
standard cells.

Ports and registers are specified in the companion interface document
(*Buckbean-NCM Interface*). This document specifies function, arithmetic,
timing of the pipeline, clocking, test and the floorplan.

2 Units and data flow
=====================

Data moves in one direction through the units listed below. Every unit is a
module ``ncm_<unit>``.

.. table:: Units

   ============  ==============================================================
   Unit          Function
   ============  ==============================================================
   capture       Skid buffers, stream framing and alignment, RSSI, serving-cell
                 CRS subtraction, symbol store writes
   symstore      Four SRAMs (two buffers), buffer state and metadata, read path
   rsgen         Gold sequence generator with the 1,600-chip advance; one
                 instance for the serving cell, one for neighbor cells
   seq           Cell-table walk, RE addressing, descrambling chips
   regs          Cell table and control registers (core domain)
   ahb           AHB-Lite slave and request/acknowledge bridge (fabric domain)
   dirgen        Phase, quadrant and micro-rotation directions of each RE
   rotator       Descrambling, quadrant rotation and 18 micro-rotations on one
                 antenna; four instances
   tfilter       RE-pair average and first-order IIR per cell, RB and port
   fstate        Four filter-state SRAMs, bank select, write buffer, conflict
                 detection, restart flags
   power         Sum of squared magnitudes into the 40-bit RSRP accumulator
   divider       Shared radix-2 sequential divider for RSRQ
   report        Report formatting and the two-entry output FIFO
   enable        Global pipeline enable ``pipe_en``
   ============  ==============================================================

The sizing parameter ``ROTATORS`` sets the number of antenna rotators. The
built design uses 4, which processes one CRS resource element (RE) of all four
antennas per cycle. Section 11 records the trial synthesis that chose it.

3 Signal processing
===================

3.1 Symbols and resource elements
---------------------------------

The FFT delivers only the OFDM symbols that carry CRS of ports 0 and 1, which
are symbols ``l`` = 0 and 4 of each slot with normal cyclic prefix. Each
symbol arrives as 300 subcarriers ``k`` = 0 to 299 of the 25-RB measurement
bandwidth, lowest first.

The CRS facts below come from 3GPP TS 36.211, Section 6.10.1. The RE of port
``p`` with index ``m`` (0 to 49) lies on subcarrier

    k = 6 m + ((v + v_shift) mod 6),   v_shift = N_ID mod 6

where ``N_ID`` is the physical cell identity (0 to 503). For ``l`` = 0, ``v``
is 0 for port 0 and 3 for port 1. For ``l`` = 4, ``v`` is 3 for port 0 and 0
for port 1. The block uses the rule for ``l`` = 0 when the symbol field is 0
and the rule for ``l`` = 4 for every other value.

Resource block ``rb`` (0 to 24) holds the REs ``m`` = 2 rb and 2 rb + 1 of each
port. The engine processes the 100 CRS REs of one cell in the order RB, port,
RE: RE number ``n`` (0 to 99) has ``rb = n div 4``, ``port = (n div 2) mod 2``
and ``i = n mod 2``, with ``m = 2 rb + i``. The two REs of one port in one RB
form an RE pair. Pair ``j = 2 rb + port`` (0 to 49) holds REs ``2 j`` and
``2 j + 1``.

3.2 Gold sequence
-----------------

The pseudo-random sequence follows TS 36.211, Section 7.2, with
``N_C`` = 1600::

    x1(0) = 1, x1(1..30) = 0
    x2(0..30) = bits of c_init, LSB first
    x1(n+31) = x1(n+3) xor x1(n)
    x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)
    c(n) = x1(n + 1600) xor x2(n + 1600)

For the CRS (TS 36.211, Section 6.10.1.1) with normal cyclic prefix, with
``l`` taken from the symbol field of ``sym_tuser``::

    c_init = 2^10 * (7 * (n_s + 1) + l + 1) * (2 * N_ID + 1) + 2 * N_ID + 1

where ``n_s`` is the slot number (0 to 19). The sequence index of the 25-RB
band is offset by 110 - 25 = 85, so RE ``m`` uses the chips
``c(2 m + 170)`` and ``c(2 m + 171)``. Resource block ``rb`` uses the four
chips ``c(4 rb + 170)`` to ``c(4 rb + 173)``, and ports 0 and 1 use the same
chips. A generator therefore advances 1,770 chips from its start state, then
four chips per RB. The chips of one RE give the signs

    a = 1 - 2 c(2 m + 170),   b = 1 - 2 c(2 m + 171)

so the transmitted CRS value is (a + j b) / sqrt(2).

3.3 Capture
-----------

Every input sample is Q1.15 (16-bit two's complement, LSB 2^-15). For every
subcarrier ``k`` and antenna ``ant`` (0 to 3), capture forms the RSSI term on
the raw sample ``y``::

    rssi_term = y_I^2 + y_Q^2

and accumulates it over the symbol's 1,200 samples into a 40-bit unsigned
accumulator. A sum that would exceed 2^40 - 1 saturates there and sets the
symbol's RSSI saturation flag. Capture takes the carrier's ``SERV_PCI`` when
it starts the symbol, after the first beat of each stream is accepted and
before the third beat of either is. With every component at full scale,
1,200 terms reach
2.58 * 10^12, above 2^40; saturation starts where the RMS level of each
component exceeds about -3.7 dBFS.

On each subcarrier that holds a serving-cell CRS RE of port 0 or 1 (Section
3.1, with the serving cell's ``N_ID`` for the symbol's carrier), capture
subtracts the regenerated serving-cell signal. The estimator delivers its
channel estimate ``e`` already scaled by 1/sqrt(2), so the regenerated value
is ``e * (a + j b)`` with the serving cell's chips::

    r_I = a e_I - b e_Q
    r_Q = a e_Q + b e_I
    clean_I = sat16(y_I - r_I)
    clean_Q = sat16(y_Q - r_Q)

``sat16`` saturates to -32768 to 32767. No fraction bits are dropped, so no
rounding takes place. On every other subcarrier the sample is stored unchanged
and the estimate beat is not used. Capture writes the cleaned symbol into the
free buffer of the symbol store.

3.4 Descrambling and rotation
-----------------------------

For each CRS RE of a neighbor cell and each antenna, the rotator takes the
stored sample ``y`` (Q1.15) and the cell's chips ``a``, ``b``.

Descrambling multiplies by the conjugate chip value (a - j b). The factor
1/sqrt(2) is left out and folded into the report scale (Section 3.8)::

    x = a y_I + b y_Q
    y' = a y_Q - b y_I

The result has 18 bits and LSB 2^-15. Its magnitude is at most 65,536.

The phase of the RE is the product of its subcarrier index and the cell's
16-bit phase step, in units of 2^-16 turn::

    theta = (k * STEP) mod 2^16

The rotator multiplies by exp(+j 2 pi theta / 2^16), which removes the
timing-offset phase slope that firmware has measured for the cell. The angle
is reduced to the nearest quadrant and a signed residual::

    q = ((theta + 2^13) div 2^14) mod 4
    r = ((theta + 2^13) mod 2^14) - 2^13          (-8192 to 8191)

The quadrant is removed exactly: ``q`` = 1 maps (x, y) to (-y, x), ``q`` = 2
to (-x, -y) and ``q`` = 3 to (y, -x). The residual, within 1/8 turn, is
converted to radians with one multiplication by 2 pi and a single rounding::

    rho = (r * 51472 + 4096) >> 13

where ``>>`` is an arithmetic shift (floor) and 51472 = round(2 pi * 2^13).
``rho`` has 17 bits with LSB 2^-16 rad (-51,472 to 51,466).

3.5 Exact micro-rotation directions
-----------------------------------

The residual is applied by 18 CORDIC micro-rotations ``i`` = 0 to 17. The
directions ``s_i`` (+1 or -1) are computed once per RE and used by all four
rotators. They come from the angle bits as in the Para-CORDIC scheme of
"Algorithm and Design of a Fully Parallel Approximate Coordinate Rotation
Digital Computer (CORDIC)", Section 2.2, with exact recoding. The
error-tolerant recoding of Section 3.1 and the truncation of Section 3.2 of
that paper are not used.

The first five directions are found from the residual angle, with the
arctangent constants ``A_i = round(atan(2^-i) * 2^16)``:

.. table:: Arctangent constants

   ===  =======
   i    A_i
   ===  =======
   0    51472
   1    30386
   2    16055
   3    8150
   4    4091
   ===  =======

::

    z_0 = rho
    s_i = +1 if z_i >= 0, else -1              (i = 0 to 4)
    z_(i+1) = z_i - s_i A_i

For every residual, ``z_5`` lies within -4,091 to 4,090. The remaining
directions are the bits of one binary-to-bipolar conversion::

    B = z_5 + 4096                             (13 bits, 5 to 8,186)
    s_i = +1 if bit (17 - i) of B is 1, else -1  (i = 5 to 17)

This represents ``z_5`` as the sum of ``s_i * 2^-i`` for ``i`` = 5 to 17,
which is ``z_5 + 2^-17`` exactly. Each of these micro-rotations turns by
atan(2^-i) rather than 2^-i. The difference, summed over the 13 stages, is
below 1.2 * 10^-5 rad, which is under one LSB of ``rho``.

3.6 Micro-rotations
-------------------

The rotator paths are 18-bit two's complement. Micro-rotation ``i`` computes

    x_(i+1) = x_i - s_i * sh_i(y_i)
    y_(i+1) = y_i + s_i * sh_i(x_i)

where ``sh_0(v) = v`` and, for ``i`` >= 1, ``sh_i(v) = (v + 2^(i-1)) >> i``
(round half up), evaluated on integers without overflow. The CORDIC gain is not compensated::

    K = prod over i = 0..17 of sqrt(1 + 2^-2i) = 1.6467602581

The output ``u`` = (x_18, y_18) keeps LSB 2^-15. Its magnitude is at most
K * 65,536 = 107,923 plus a few LSB of rounding, inside the 18-bit range, so
no stage saturates and none is built.

3.7 Time filter
---------------

The time filter averages the two rotated REs of one pair, per antenna and
component, and narrows to 16 bits with one rounding::

    avg = (u_0 + u_1 + 4) >> 3

``avg`` has LSB 2^-13 and magnitude at most 26,981, so the narrowing cannot
saturate and no saturation stage is built.

Each cell, RB and port has a filter-state word that holds 16-bit I and Q for
each antenna. The first-order IIR with coefficient 2^-kf (``kf`` = 0 to 4,
from the cell entry) updates the state ``s`` to

    d = avg - s                                  (17 bits)
    s' = avg                                     if restart or kf = 0
    s' = s + ((d + 2^(kf-1)) >> kf)              otherwise

``s'`` always lies between ``s`` and ``avg``, so it fits 16 bits. A cell
entry's ``kf`` field of 5 to 7 acts as 4.

Each cell has a restart flag. It is set by a reset of the core domain and by
every write to either word of the cell's entry. When the sequencer loads a
cell for a symbol (its preload), it copies the flag with the entry and clears
the stored flag; a write in that same cycle leaves the stored flag set. When
the copy is set, every update of that pass loads ``avg`` directly and the
filter state read from memory is not used. A pass therefore always restarts
the filter with the entry that it uses, whenever the write arrived.

3.8 RSRP, RSSI and RSRQ
-----------------------

Each pair update adds the squared magnitudes of its new state over the four
antennas to the cell's 40-bit RSRP accumulator::

    rsrp = sum over the 50 pairs and 4 antennas of (s'_I^2 + s'_Q^2)

The sum is at most 50 * 4 * 2 * 26,981^2 = 2.9 * 10^11, below 2^40, so it
cannot saturate and no saturation stage is built.

RSRQ follows TS 36.214, Section 5.1. The shared divider forms the 16-bit
quotient

    Q = 65535                                    if RSSI = 0 or RSRP >= RSSI
    Q = min(65535, (floor(2^17 * RSRP / RSSI) + 1) >> 1)   otherwise

which is 2^16 * RSRP / RSSI rounded half up and saturated.

The report scales follow from the formats above. The descrambled RE carries
sqrt(2) times the channel ``h``, the rotator adds the gain ``K``, and the
average drops a factor 4, so one state LSB (2^-13) stands for
h * sqrt(2) * K / 4. The measured quantities, in units of full-scale power
per RE and antenna, are::

    RSRP_linear = rsrp * 8 / (200 * K^2) * 2^-30
    RSSI_linear = rssi / 4 * 2^-30          (summed over 300 subcarriers)
    RSRQ_linear = 25 * RSRP_linear / RSSI_linear
                = Q / (16384 * K^2) = Q / 44,430

so -3 dB reads about 22,200 and -19.5 dB about 500.

4 Symbol processing
===================

4.1 Symbol store
----------------

The symbol store has two buffers. Buffer 0 is macros S0 (even subcarriers) and
S1 (odd subcarriers), buffer 1 is S2 and S3. Subcarrier ``k`` lies in the
buffer's even or odd macro at address ``k div 2``. Each word holds the four
antennas, antenna ``ant`` in bits ``32 ant + 31`` to ``32 ant``, I in the upper
16 bits.

Capture writes a symbol into a free buffer. At the symbol's last beat the
buffer becomes full, with its metadata (carrier, slot, symbol, RSSI and the
saturation flag). The engine takes full buffers in the order they were filled,
and frees a buffer once its last RE has been read. Capture never writes the
buffer that the engine reads, so no macro sees a read and a write in one
cycle. When a symbol starts and no buffer is free, capture holds the first
beat and both input streams see ``tready`` low until a buffer is freed. At
every symbol start capture also holds the first beat for up to three cycles
while the serving cell's Gold start state is computed.

4.2 Cell-table walk
-------------------

When a full buffer is waiting and the previous symbol's last filter-state
write has retired, the sequencer starts the symbol. It walks the cell table
in index order and processes each entry that is enabled and whose carrier
equals the symbol's carrier. An entry is examined, and its content and
restart flag are copied, while the cell before it is processed, so a firmware
write to an entry takes effect from the next symbol that preloads it.

Timing is counted in ticks, which are the cycles in which ``pipe_en`` is high
(Section 6). The ``x``-th processed cell of a symbol (``x`` = 0, 1, ...) reads
RE ``n`` at tick ``104 x + n`` from the symbol's first RE read. There are four
ticks without an RE read between two cells, whatever entries lie between
them, which meets the limit of 8.

A symbol whose carrier matches no enabled entry is freed without reports.

4.3 Filter-state memory
-----------------------

The filter state uses macros F0 to F3. Pair ``j`` = (rb, port) of table entry
``c`` lives in bank and address

    bank    = (rb + 2 port) mod 4
    address = 13 c + (rb div 2)

Within one bank the RBs of each port are four apart and those of the two
ports are offset by two, so ``rb div 2`` is distinct for every pair of a
bank. The map uses at most 208 words of each macro. The state of a pair is read in
the tick of its first RE. Its update is written 18 ticks later: the update
enters a one-entry write buffer at the end of tick ``t + 17`` and is written
in the next cycle. The write buffer is not held by ``pipe_en``, so when that
cycle is a stall the write takes place in the stall.

A conflict is a cycle in which the write buffer holds an update and the
pending state read addresses the same bank, whether or not report
backpressure also stalls that cycle. In a conflict cycle the
write retires, ``pipe_en`` is low, and the read follows in the next cycle. A
stall never changes the distance in ticks between two pipeline stages, so the
write buffer is the only way a conflict clears.

With this bank function, an update written 18 ticks after its read never
meets a read of the same cell in its bank. At the boundary between two cells
of one symbol, the reads of the new cell's pairs 1, 3 and 5 each meet an
update of the previous cell (its pairs 44, 46 and 48) in their bank, so every
boundary costs exactly three
conflict cycles when no other stall intervenes. A stall cycle for report
backpressure that falls on a pending write lets that write retire early, so
with backpressure a boundary costs at most three conflicts. Symbols never
overlap in the pipeline, so no conflict crosses a symbol boundary.

4.4 Throughput
--------------

Without backpressure, a symbol with ``N`` processed cells takes

    cycles = 107 (N - 1) + 117

from the cycle of its first RE read to the cycle of its last filter-state
write, both included. The terms are 104 ticks per cell, three conflicts per
boundary, 98 ticks from the last cell's first RE to its last pair read, and 18
ticks to that pair's write. The table lists the budget for 16 cells.

.. table:: Cycle budget of one symbol with 16 cells

   ==================================================  ======
   Item                                                Cycles
   ==================================================  ======
   CRS REs, 16 cells x 100                             1,600
   Cell gaps, 15 x 4                                   60
   Filter-state conflicts, 15 x 3                      45
   Pipeline tail, last RE read to last state write     17
   Total, against the limit of 1,800                   1,722
   ==================================================  ======

The register ``SYM_CYCLES`` reports this figure for every symbol, and
``CONFLICTS`` counts the conflict cycles.

4.5 Reports
-----------

After the last pair of a cell, the divider forms RSRQ and the report unit
sends one report of two 64-bit beats for that cell, with ``rpt_tlast`` on the
second beat. Reports leave in table order within a symbol, and symbols in the
order they were captured. The beat layout is given in the interface document.
The report FIFO holds two beats, and the time from a cell's last pair to its
report is free.

5 Input framing and errors
==========================

Each input stream is framed on its own ``tlast``. Capture joins the two
streams beat by beat and checks each symbol as follows.

* At the first beat of a symbol on both streams, capture compares the symbol
  tags ``sym_tuser[12:11]`` and ``est_tuser[1:0]``. With
  ``d = (sym tag - est tag) mod 4``, a ``d`` of 1 or 2 means that the
  estimate stream is behind: its symbol is discarded up to and including its
  ``tlast``. A ``d`` of 3 means that the symbol stream is behind, and its
  symbol is discarded in the same way. Each discard sets ``STATUS.ALIGN``.
  The comparison repeats at the next symbol start until the tags match.
* When exactly one stream has ``tlast`` on a joined beat, when both have it
  before beat 299, or when neither has it on beat 299, the symbol is
  discarded, each stream is discarded up to and including its own ``tlast``,
  and ``STATUS.FRAME`` is set.
* After a reset of the core domain, each stream is discarded up to and
  including its next ``tlast``, and no STATUS bit is set.

A discarded symbol never becomes full in the symbol store and produces no
report. Carrying the tag fixes the case where a reset or a framing error
leaves the two streams one symbol apart: without it, both would pass as
well-formed symbols paired with the wrong estimates.

6 Global pipeline enable
========================

Every pipeline register from the outputs of capture's skid buffers to the
input of the report FIFO is enabled by one signal, ``pipe_en``::

    pipe_en = not conflict and (report FIFO not full or rpt_tready)

``conflict`` comes from registers only (the write buffer and the registered
state-read request), so ``rpt_tready`` is the only late input. The skid
buffers, the report FIFO, the SRAM read-hold registers and the filter-state
write buffer are handshake stages with their own enables and stay outside
``pipe_en``. Each SRAM wrapper captures the read data in a hold register in
the cycle after every read and passes the macro output through in that
cycle, so a stall never loses or repeats a read.

``pipe_en`` drives the enable pins of the pipeline's clock gates and the read
enables of the SRAMs. Each clock gate drives at most 32 registers, so no
clock buffer sits below it. A gate whose registers spread over more than
40 um (half perimeter) is split into copies on the same enable, and each
copy is sized by its register count: ICGx2 up to 10, ICGx3 up to 20, ICGx4
up to 26 and ICGx5 above. A full group of 32 on an ICGx4 gave up to 63 ps of
clock slew at TT, over the 60 ps limit. During a reset of the core
domain every clock-gate enable is forced on, so that gated control registers
see the reset. The path budget is derived below.

Register banks whose data a valid bit qualifies, and which hold data in
far fewer cycles than ``pipe_en`` is high, are gated by ``stage_en`` AND the
valid bit of the stage that feeds them. These are the capture beat and RSSI
stages (a beat in about one cycle in seven on the workload) and, in the time
filter, the filter-state delay line, the pair records from stage 2 on and
the pair operands (a pair at most every second cycle). Every consumer of
these registers reads them only with the same valid bit, so their contents
between valid beats are never used.

The cell table and the ``SERV_PCI`` registers load only from AHB writes,
yet took every clock edge: with the other control registers of the
register unit they were the 647 registers that release 1.1 left on the
clock tree alone, 0.88 mW at TT. Each ``CELL_CFG``, ``CELL_STEP`` and
``SERV_PCI`` word therefore has a clock gate of its own, enabled by the
word's write strobe, which the synchronized request and the held bridge
address form (Section 7.3). The 16 restart write bits share one gate, which
any cell-table write opens.

.. table:: Budget of the path from rpt_tready to the clock-gate enables

   ==================================================  ======
   Item                                                ps
   ==================================================  ======
   Period                                              888
   Input delay of rpt_tready                           -355
   Setup uncertainty                                   -27
   Clock-gate setup (enable, LVT, SS)                  -55
   Clock-gate clock ahead of the mean register clock   -40
   Derate, 5% of the data path                         -20
   Left for input buffer, logic and distribution       391
   ==================================================  ======

The enable tree uses LVT cells. Its root lies between the ``rpt_*`` pins
and the macro row, next to ``rpt_tready``, which is placed at the south end
of the report pins for that reason. The plan also gave the tree the layers
M6 and M7. The router chooses the layers of these nets like any other's,
because the path meets its budget without them (67.9 ps of slack at
placement with ideal clocks, and the routed block passes sign-off), so no
layer rule is set.

7 Clocks, resets and crossings
==============================

7.1 Clocks and modes
--------------------

The clocks of each mode are listed below. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on every clock in every mode.

.. table:: Clocks

   ======  ======  ====================  =================
   Clock   Port    Mode func             Mode shift
   ======  ======  ====================  =================
   Core    clk     0.888 ns              10 ns
   Fabric  hclk    2.5 ns, asynchronous  10 ns
   ======  ======  ====================  =================

7.2 Resets
----------

Each domain has its own active-low reset (``rst_n`` for the core,
``hresetn`` for the fabric), asserted asynchronously and released through a
two-stage synchronizer. Control registers (valid bits, counters, pointers,
the cell table, accumulators) take the synchronized reset synchronously,
because the ASAP7 scan flip-flops have no asynchronous reset. Datapath
registers have no reset. The AHB-Lite slave's transfer control is the one
exception: ``hresetn`` is released after a rising ``hclk`` edge, as AHB-Lite
releases it, and the transfer control samples it directly.

A reset of the core domain alone empties the symbol store, clears the cell
table, the control registers and the report FIFO, and sets every restart flag.
``sym_tready``, ``est_tready`` and ``rpt_tvalid`` fall in the cycle the reset
is asserted, so no stream transfer completes during it. AHB accesses during
the core reset end with an ERROR response. After the reset each stream is
discarded up to its next ``tlast`` (Section 5).

A reset of the fabric domain alone ends the AHB slave's current access and
leaves the core running. ``hreadyout`` is high and ``hresp`` OKAY while
``hresetn`` is low, as AHB-Lite requires, and ``hreadyout`` is low in the
two ``hclk`` cycles in which the synchronized fabric reset is still asserted
after ``hresetn`` rises. From the first ``hclk`` edge after the release, the
slave takes every address phase that selects it, whatever drives ``hready``,
so a transfer that starts in the first cycle after the reset is taken. Its
data phase waits with ``hreadyout`` low until the bridge synchronizers,
which leave reset with the synchronized fabric reset, show the core's
acknowledge and reset state. An access already passed to the core completes
there with the address and data it was given, because the bridge's address
and data registers are not reset and load only when no request is in flight.
After the fabric reset, the bridge starts no request until the core's
acknowledge of the old one has fallen.

7.3 Crossings
-------------

Each AHB access crosses to the core domain through a four-phase request and
acknowledge handshake with two-stage synchronizers. The address, write data
and read data are held stable while the request is up, and are sampled only
after the synchronized request or acknowledge has risen. ``hreadyout`` stays
low until the acknowledge returns. The core-domain reset state reaches the
fabric domain through its own synchronizer, and the bridge answers ERROR
while it is asserted.

7.4 Crossing bounds
-------------------

The bridge loads ``bridge_addr``, ``bridge_write`` and ``bridge_wdata`` on the
same ``hclk`` edge that raises ``bridge_req``. The first stage of the core's
request synchronizer cannot capture the request before that edge, so the
earliest first-stage edge k comes no earlier than the data change, even when
the data change in the cycle in which the request is first sampled. The
second stage rises at edge k+1, and ``access`` selects the held data for the
registers that capture them at edge k+2. The data therefore have two core
periods from their launch to the capture edge, less the skew between the
first stage and the capturing registers and the skew between the launching
registers and the request register. The read data follow the same rule on
the way back: ``bridge_rdata`` and the acknowledge change on one ``clk`` edge,
and ``hrdata`` loads two ``hclk`` edges after the first stage of the
acknowledge synchronizer can have seen it.

The bounds are listed below, with a depth of two stages and an allowance of
160 ps, the 80 ps skew limit of each domain. The synchronizer inputs keep one
period of their capturing clock, so that a request or acknowledge reaches the
first stage within the cycle it is sampled in.

.. table:: Crossing bounds

   ==============================================  =========================  ============  ==========
   Path                                            Bound                      Grade 1125    Grade 1200
   ==============================================  =========================  ============  ==========
   Held address and write data into ``clk``        2 core periods - 160 ps    0.888 ns (1)  1.506 ns
   Held read data into ``hclk``                    2 fabric periods - 160 ps  0.888 ns (1)  4.840 ns
   ``bridge_req`` into its synchronizer            1 core period              0.888 ns      0.833 ns
   Acknowledge and core reset state into ``hclk``  1 fabric period            0.888 ns (1)  2.500 ns
   ==============================================  =========================  ============  ==========

(1) Grade 1125 keeps its released constraints, which bound every crossing by
one core period.

The testbench ``tests/crossing`` checks the premise at every sample: the held
data have not changed since before the sampling clock's edge two edges ahead
of the sample, and the case where they change within one period of the first
stage's edge occurs in every run. A fabric reset that falls while a request
is up clears the acknowledge synchronizer at once, so ``hrdata`` can load
read data one or two edges after they changed. That value is never
returned, because ``hreadyout`` is high in the reset and the next read loads
``hrdata`` again, and the bench counts such loads without checking them.

8 Test
======

Full scan replaces every flip-flop outside the synchronizers with a scan
flip-flop. There are eight chains (``scan_in[7:0]``, ``scan_out[7:0]``),
seven in the core domain and one in the fabric domain, and no chain mixes
clocks. Clock gates have their test enable on ``scan_en``. ``test_mode``
bypasses the reset synchronizers so that the resets are controllable from the
pins.

9 Memories
==========

All eight macros are ``fakeram_256x128`` behind the wrapper ``ncm_sram``.
The kit's simulation model ORs each write into the old word and returns X on
a cycle without chip enable, so the project simulates the macro with its own
model, with plain overwrite. Its read data change on every cycle without
chip enable, as the real macro's are undefined then, so the design must take
them from its read-hold register.

.. table:: Memory allocation

   ========  =======================  ==========  ==================================
   Macros    Contents                 Words used  Mapping
   ========  =======================  ==========  ==================================
   S0, S1    Symbol buffer 0          150 each    even subcarriers in S0, odd in S1
   S2, S3    Symbol buffer 1          150 each    as buffer 0
   F0 to F3  Filter state             208 each    Section 4.3
   ========  =======================  ==========  ==================================

10 Floorplan
============

10.1 Outline
------------

The block is a 2:1 rectangle with its north-west corner notched out for the
FFT output buffer. The notch takes 35% of the width and 40% of the height, so
the notched die holds 86% of the rectangle. The die size follows from 54%
utilization of the notched core by cells and macros at the floorplan stage,
that is after the scan flip-flop swap and the tap cells. With a core margin
``m`` of 1.08 um on every edge and a die of ``2 H`` by ``H``, the notched core
area is

    core area = (2 H - 2 m) (H - 2 m) - 0.28 H^2 = 1.72 H^2 - 6.48 H + 4.67

The outline is derived below from the synthesized netlist. The die height is
rounded up to whole rows (0.27 um), and the notch to whole sites (0.054 um)
and rows.

.. table:: Derivation of the outline

   ==============================================  ==============
   Item                                            Value
   ==============================================  ==============
   Standard cells after synthesis (40,408 cells)   5,290 um2
   Growth by the scan flip-flop swap (9,151)       896 um2
   Tap and end-cap cells (5,288)                   154 um2
   Standard cells at the floorplan stage           6,340 um2
   Macros, 8 x 16.72 x 84 um                       11,236 um2
   Notched core needed at 54%                      32,547 um2
   Height H from the core area                     139.45 um
   Die height, rounded up to 517 rows              139.590 um
   Die width, 5,170 sites                          279.180 um
   Notch width, 1,810 sites (35.0%)                97.740 um
   Notch height, 207 rows (40.0%)                  55.890 um
   Core margin on every edge                       1.080 um
   Notched core area                               32,608 um2
   Utilization at the floorplan stage              53.9%
   ==============================================  ==============

The die and core are polygons, so the notch has no rows. A placement blockage
and routing blockages on M1 to M9 cover the notch as well, 0.2 um clear of
its edges.

10.2 Pins
---------

Data enter on the two inner edges of the notch and leave on the east edge.
The pin groups are listed below. Stream pins are 0.6 um deep, so that each
reaches past the first routing cell under the notch edge. They start 0.1 um
inside the notch edge, because the router counts the notch as an
obstruction, and a pin that meets it breaks the end-of-line spacing of M4
and M5.

.. table:: Pin placement

   ===========================================  ==================  =====  ============================
   Pins                                         Edge                Layer  Order and pitch
   ===========================================  ==================  =====  ============================
   sym_tvalid, sym_tready, sym_tlast,           Notch, south edge   M5     Westward from the inner
   sym_tuser[0:12], sym_tdata[0:127]                                       corner, 0.336 um
   est_tvalid, est_tready, est_tlast,           Notch, east edge    M4     Northward from the inner
   est_tuser[0:1], est_tdata[0:127]                                        corner, 0.336 um
   rpt_tready                                   East                M4     Fixed at y = 97.596 um
   rpt_tvalid, rpt_tlast, rpt_tdata[63:0]       East, north end     M4     Free within 97.6 to 137.6 um
   hclk, hresetn and the AHB-Lite pins          East                M4     Free within 2.0 to 95.6 um
   scan_in[7:0], scan_en, test_mode             South, gap 1        M5     Free within the gap
   clk, rst_n                                   South, gap 2        M5     Free within the gap
   scan_out[7:0]                                South, gap 3        M5     Free within the gap
   ===========================================  ==================  =====  ============================

Both streams are in antenna order, lane 0 nearest the inner corner and bit 0
first within a lane, with the handshake and user pins closest to the corner.
Capture sits at that corner. ``rpt_tready`` takes the southern end of the
report range, nearest the root of the ``pipe_en`` tree (Section 6). The gaps
are those between the macro pairs (Section 10.3), and their pins stand at
least 0.1 um clear of the macros. The exact positions are given in the
integration notes as the block's proposal to the FFT output buffer.

10.3 Macro placement
--------------------

The macros stand upright in one row along the south edge of the region east
of the notch, flush with the core edge. Their pins lie on one long edge
(west in R0), so each pair faces its pins into a shared channel, with the
west macro mirrored (MY). The symbol-store pairs are nearest capture and the
filter-state pairs nearest the east edge. The macros are found by their
master and ordered by instance name within each unit. Their positions are
listed below.

.. table:: Macro row

   =====  ===========  ========  ===========
   Macro  Orientation  x (um)    Right of it
   =====  ===========  ========  ===========
   S0     MY           99.900    channel
   S1     R0           124.180   gap 1
   S2     MY           143.060   channel
   S3     R0           167.340   gap 2
   F0     MY           186.220   channel
   F1     R0           210.500   gap 3
   F2     MY           229.380   channel
   F3     R0           253.660   core
   =====  ===========  ========  ===========

The row starts 2.16 um east of the notch and ends at 270.380 um, 7.72 um
short of the core edge. Each pin channel is 7.56 um wide and each gap
between pairs 2.16 um. A keep-out of 1.08 um around every macro is free of
rows, which leaves 5.4 um of rows in each channel for the read-data
registers and the hold buffers of the macro inputs. The gaps hold no rows.
The strip north of the row is 52.4 um high. Placement is not fenced, so the
units find their places by timing-driven placement.

10.4 Power grid
---------------

The grid is listed below. Straps on M8 and M9 carry no signals, and the block
supply pins are the M9 straps. Signals route on M2 to M7.

.. table:: Power grid

   =====  ===========  ==========  ==========================================
   Layer  Width (um)   Pitch (um)  Use
   =====  ===========  ==========  ==========================================
   M1     0.018        0.54        Followpin rails
   M2     0.018        0.54        Followpin rails
   M5     0.120        5.40        Straps over the cells
   M5     0.120        4.32        Macro grid over the SRAMs' M4 supply pins
   M6     0.288        10.80       Straps
   M7     0.544        21.60       Straps
   M8     1.600        10.80       Straps, no signals
   M9     1.600        10.80       Straps, no signals, block supply pins
   =====  ===========  ==========  ==========================================

The vias between M6 and M7 use a cut pitch of 0.078 um and those between M8
and M9 a cut pitch of 0.114 um, because the default via arrays break the
kit's cut spacing rules. Tap cells stand at most 25 um apart in every row,
and every row piece beside a macro or the notch ends in a tap cell, which
keeps every cell within the 30 um rule.

10.5 Utilization and placement
------------------------------

Utilization counts standard cells, tap cells and macros over the notched core
of 32,608 um2. The outline stays fixed as the netlist changes, so the
figures below, taken from the netlist of 41,539 cells with the 720 spare
cells (run 011), differ from those of the derivation.

.. table:: Utilization

   ===============================  =========  ===========  ===========
   Stage                            Cells      Area (um2)   Utilization
   ===============================  =========  ===========  ===========
   Floorplan, after the scan swap   47,539     17,870       54.8%
   Placement, after repair          49,890     18,135       55.6%
   Allowed after placement                                  50 to 64%
   ===============================  =========  ===========  ===========

Global placement is timing driven, with a target density of 0.62. After the
scan chains are stitched, design repair gives ``scan_en`` a buffer tree of at
most 64 loads a net. Setup repair then works on every failing endpoint with
ideal clocks and a margin of 40 ps, for the clock tree and the wires that
placement does not yet see. It may use SLVT cells, while the share of SLVT
must stay at or below 28% of the standard cells after placement. The cells
on the paths from ``rpt_tready`` to the clock-gate enables are returned to
LVT after the repair. Those paths must keep 40 ps of slack with ideal
clocks, which is the clock-gate clock lead of the budget in Section 6.

10.6 Test structures
--------------------

After the floorplan every flip-flop except those of the synchronizers
(ncm_sync, ncm_reset_sync, which have asynchronous resets) is replaced by the
scan flip-flop of the same drive (SDFHx1 to SDFHx3). These have only QN, so
the chains invert. After a first global placement the flip-flops of the core
clock are cut into seven vertical slices of equal count, one chain each,
and the fabric clock's flip-flops form chain 7. Within a chain the order
runs in bands of 10 um from the south edge, alternating direction. Each
chain starts at its scan_in pin and ends at scan_out through a buffer.
scan_en is freed from its case analysis for design repair, so that it gets a
buffer tree.

Once the clock tree stands, each chain is stitched again with the same
flip-flops and ports: the flip-flops of one clock net (a gate's output or a
tree leaf) in a row, nearest first, and the nets in the order in which the
placed chain met them. A hop between two clock nets pays their skew in hold,
so the chains keep about 590 such hops, one for each change of net, against
5,369 in placement order (run 012).

10.7 Outline at RTL freeze
--------------------------

The outline was fixed when the RTL was frozen: a die of 279.180 x 139.590 um
with a notch of 97.740 x 55.890 um at its north-west corner, from 54%
utilization of the notched core (32,608 um2) by the cells and macros of the
floorplan stage (Section 10.1). The routed block holds 46,844 cells without
taps, 720 of them spares (run 012). From release 1.0 on, the released abstract fixes the pins as well:
every pin that the pin placer places within its region (Section 10.2) takes
the position of its pin in the released abstract, since the placer's choice
follows the netlist.

10.8 Clock tree, hold and Vt
----------------------------

Each SRAM clock pin loads as much as 50 registers and gets an LVT BUFx8 of
its own beside the macro. The buffer is fed from the net one level above the
nearest register leaf, so that the SRAM is clocked close to the arrival of
the registers that write into it. Fed from the leaf's own input net, it
clocked the SRAM about 30 ps late, and the write data, whose setup slack is
over 300 ps at SS, needed 782 hold buffers.

Hold repair aims at 15 ps after the clock tree and at 20 ps on global
routes, and may use the kit's hold cells HB1xp67 to HB4xp67. From global
routes to extraction an endpoint's hold slack at FF lost up to 24 ps or
gained up to 21 ps. The mean change is near zero, because the clock and the
data both arrive about 20 ps earlier on the extracted wires, but a long data
net can speed up 20 ps more than its clock. The 20 ps margin covers that. Setup repair on
global routes runs only when a path is under its 25 ps margin, since a
repair with setup met resizes cells throughout the design.

After routing, a Vt recovery stage takes each SLVT and LVT cell, from the
most setup slack down, to RVT where the paths through it keep 32 ps at SS
on extracted wires, else from SLVT to LVT. The three Vt flavours share
footprint and pins, so no wire moves, and fill is laid again for the new
implants. Clock gates, clock buffers and the ``pipe_en`` tree keep LVT.

10.9 Spare cells
----------------

Spare cells are placed in 48 clusters at the floorplan stage, after the tap
cells and before global placement, and are fixed there, so that placement
and every later stage work around them. Each cluster holds the cells listed
below, all in RVT.

.. table:: Spare cluster

   =====  ===========  =====  =================================================
   Kind   Cell         Count  Use
   =====  ===========  =====  =================================================
   inv    INVx2        2      Inversions, and the second cell of an AND2, OR2
                              or XNOR2 rebuilt from a NAND2, NOR2 or XOR2
   buf    BUFx4        1      A repeater on a long changed net, or a buffer
   nand2  NAND2x1      2      General logic
   nor2   NOR2x1       2      General logic
   aoi21  AOI21x1      1      Compound logic, or a NAND2 with B tied low
   oai22  OAI22x1      1      The most frequent compound gate of the netlist
   xor2   XOR2x1       1      Parity and sums
   sdff   SDFHx1       2      A register with scan
   icg    ICGx2        1      A gated clock for up to 10 registers (Section 6)
   tiehi  TIEHIx1      1      A constant 1 for a change
   tielo  TIELOx1      1      Ties the cluster's inputs, and a constant 0
   =====  ===========  =====  =================================================

The drives sit between the xp33 and xp5 sizes that most of the netlist uses
and its strong cells, so that a spare can drive a changed net of 30 um. RVT
keeps the leakage of cells that may never be used low. A cluster holds 15
cells in rows 3 um wide, about three rows high (2.10 um2), so that it fits
the 5.4 um of rows in a macro pin channel. Every input of a cluster,
clock pins included, is tied to its TIELO (net ``spare_cNN_low``), and every
output is open. The spares take VDD and VSS from the rails like any cell.

The clusters stand at the following places:

* a staggered lattice of 32 by 16 um fitted to the region west of the macro
  row (15 clusters) and to the strip north of it (17 clusters). A point
  inside a region lies at most 16 um (Manhattan) from a lattice site, and at
  most 24 um at the region's edges, which leaves 6 um for half the cluster.
* three in each macro pin channel and in the strip east of the macro row,
  14, 42 and 70 um above the row's south edge (15 clusters). The channels
  hold the SRAM read-data registers, the macro input logic and their hold
  buffers.
* one at the inner corner of the notch, where capture meets the stream pins.

The 48 clusters hold 720 cells and 100.8 um2, which is 1.47% of the
6,850 um2 of the other cells without taps and fill (run 011). Every placed
cell lies within 30 um of a complete cluster, the farthest at 28.9 um.
Both figures are measured on the placed and on the routed DEF by
``scripts/spare_reach.py``, from the cell's centre to the nearest edge of
the cluster's bounding box, and the check is required to pass with spare
area between 1% and 3%.

Spare flip-flops and the spare clock gate are neither on the clock tree nor
on the scan chains. On the tree they would take clock power in every cycle
and load their leaf, and on a chain they would lengthen the shift. A change
that takes a spare flip-flop connects its clock pin to the leaf net of the
register it rebuilds or feeds, and puts it in a chain by reconnecting SI
and the next flip-flop's SI, which is a change in metal as well. The scan
check counts the spare flip-flops apart from the chains, and the chain list
of the hand-off views states their number.

The spare gates and tie cells are marked dont-touch. The spare flip-flops
and clock gate are not, because the clock tree builder stops on a
dont-touch register. No repair or resizing finds a timing path through a
spare, the Vt recovery takes only SLVT and LVT cells, and the tree and scan
stages skip cells whose name starts with ``spare_``. The spare check of the
routed block requires every spare to keep its cell and place and to stay
tied off.

10.10 Metal-only changes
------------------------

A change after tape-out uses the spares and the metal layers alone. The
stage ``flow/metal_eco.tcl`` reads the routed database, a change list and
the extracted parasitics of the routed block. Each line of the list names a
cell whose function the spares take over (``rebuild NAME``). The stage
takes the nearest free spares of the kinds that rebuild the cell's
function, as listed below, moves every pin of the cell to the spare pin of
the same name and joins a two-cell rebuild by a new net. The replaced cell
stays in place with its inputs tied to the cluster's TIELO and its outputs
open. A rebuilt register and its spare swap names, so that the register
keeps its name for the comparison with the RTL, and the replaced cell is
then fixed like the spare whose name it carries. The wires of every changed net are removed and the nets are routed
again by incremental global routing and detailed routing. The stage then
extracts the parasitics, times both modes at both corners and writes the
database, DEF, netlist, SPEF and GDS, and make writes the abstract and the
timing views. No cell is added, moved, resized or swapped in Vt.

.. table:: Rebuild of a function from spares

   ======================  ===========
   Function of the cell    Spares
   ======================  ===========
   INV                     inv
   BUF, HB (hold cells)    buf
   NAND2                   nand2
   NOR2                    nor2
   AND2                    nand2, inv
   OR2                     nor2, inv
   AOI21                   aoi21
   OAI22                   oai22
   XOR2                    xor2
   XNOR2                   xor2, inv
   SDFH                    sdff
   ICG                     icg
   ======================  ===========

A change of function takes named spares and rewires them, with the forms
listed below. Nets are made first, and the other lines apply in the order of
the list.

.. table:: Change-list forms

   =============================  ===================================================
   Form                           Effect
   =============================  ===================================================
   ``rebuild CELL``               Spares take over the function of CELL (above)
   ``take SPARE NAME``            The free spare SPARE is renamed NAME, and its
                                  inputs leave the tie net
   ``net NAME``                   A new net
   ``connect CELL PIN NET``       The pin joins NET, which exists or is declared
                                  by a net line. The pin must be open.
   ``cut CELL PIN``               The pin leaves its net
   ``splice FLOP CELL``           The scan flip-flop FLOP enters the chain ahead of
                                  CELL: FLOP's SI takes CELL's scan-in net, and
                                  CELL's SI moves to FLOP's output net
   ``tieoff CELL``                CELL stays in place with its inputs on the nearest
                                  tie net and its outputs open
   =============================  ===================================================

The stage stops on an input left open by a cut or a take, on a new net
without exactly one driver and a load, and on a taken spare that shares the
name of a net, since extraction names a net's nodes after the net. A net
left without pins is removed.

A change belongs on the released layout. Placement and routing results
follow the thread count, which no content stamp holds, so the stage first
compares the SHA-1 of the routed DEF and netlist that it starts from with
``eco/start.sha1`` (release 1.2) and stops when they differ. The
configuration holds the copy that the stage writes beside the change to the
same file.

The stage fails when the router leaves a violation, when setup slack at SS
falls below 25 ps or when hold slack at FF falls below 8 ps. A change of
function is written as a change list against the netlist of the new RTL,
with the RTL, model and testbench change as patches in ``eco/`` that make
applies to copies, so that the frozen RTL and scripts still rebuild the
released database. Each change has a sign-off configuration of its own,
whose frozen table starts from the routed DEF that the change began from and
keeps its cells and their places (fill included), the pins, their order, the
outline and the ports. The spare check then knows spares by master and
place, so that a renamed spare counts as a used spare of its cluster.

10.11 Revision 2
----------------

Revision 2 adds ``STATUS.SAT`` and reads 0x4E434D02 at ``ID`` (interface,
Section 3.3). The RTL patch builds ``SAT`` as ``FRAME`` and ``ALIGN`` are
built, from an event register and a clear register, both on the free clock
because the report FIFO runs outside ``pipe_en``. The change list
``eco/rev2.changes`` was written by hand from the netlist of the patched RTL
against the routed netlist of release 1.2. It takes 27 spares in the three
clusters next to the register unit and the report FIFO head, as listed
below.

.. table:: Spares of revision 2

   ========  ================================================================
   Cluster   Function
   ========  ================================================================
   c31       Saturated beat 0 taken, from the FIFO head registers and
             ``rpt_tready``; next state of ``sat_event`` with reset
   c25       Clear strobe of a STATUS write with bit 2; next state of
             ``sat_clear`` with reset; the STATUS read term
   c20       ``sat_event`` and ``sat_clear``, ``SAT``, the ID decode,
             bits 0 to 2 of the read data, and a buffer of ``~rpt_tready``
   ========  ================================================================

The two new registers take the patched RTL's register names, clock from the
nearest leaves of the free clock, share the scan enable of the read-data
registers and join chain 6 ahead of ``bridge_rdata[0]``, which grows from
1,347 to 1,349 flip-flops. Bit 2 of the read data keeps its late read term
on one gate: the read of ``SAT`` enters the early inputs of the existing
last gate, which is rewired, because a gate on its output cost the crossing
path 30 ps of its 35 ps slack. The inverted ``rpt_tready`` also feeds
``pipe_en``, so the 30 um wire to c31 hangs on a spare buffer beside its
inverter. The abstract and the SDC of revision 2 equal those of release
1.2.

10.12 Speed grade 1200
----------------------

Speed grade 1200 is revision 2's function built from its RTL at 1.2 GHz
(0.833 ns at SS, 0.63 V, 100 C) on base layers of its own, under the
released abstract. Grade 1125 (releases 1.0 to 1.3) stays as released. The
port budgets of Section 10.2 stay in nanoseconds, and the bench's cycle
counts are those of grade 1125, so a symbol of 16 cells takes 1,722 cycles,
1.43 us at the grade's clock.

Each grade has one settings file (``flow/settings_1125.tcl``,
``flow/settings_1200.tcl``) with the period, the crossing bounds of Section
7.4, the Vt flavours and SLVT cap, the repair margins and the clock-tree
targets. The constraints, synthesis and every layout stage read the file
that ``GRADE`` names. The settings taken from one layout's reports (the SRAM
clock feed, the route margins and the recovery floors) stand in the
footprint's settings (Section 10.13), by grade. The differences are listed
below.

.. table:: Settings that differ between the grades

   ==================================  ================================  =========================================================
   Setting                             Grade 1125                        Grade 1200
   ==================================  ================================  =========================================================
   Core period                         888 ps                            833 ps
   Crossing bounds                     one core period                   Section 7.4
   SRAM clock buffer feed              one level above the leaf          the same, but beside the leaf for ``u_fstate.g_macro[2]``
   After hold repair on global routes  nothing                           slew repair with a 20% margin, then hold repair again
   Vt recovery floors                  +25 ps setup, +8 ps hold          +13 ps setup, +10 ps hold
   Clock cells in Vt recovery          gates in generate blocks swapped  every clock gate and buffer kept in LVT
   ==================================  ================================  =========================================================

The sources of the grade are a copy of the released RTL, model and bench
with revision 2's patches and any patch of the grade's own (``g1200/``),
and a generated design description points sign-off at them. The floorplan,
pins, macro row and spare lattice are those of grade 1125. The grade's
first tree clocked ``u_fstate.g_macro[2]``, whose buffer hung one level
above its leaf on a net high in the tree, 36 ps ahead of every register,
and the core skew came to 86.3 ps, so that SRAM's buffer is fed beside its
leaf. Hold repair on global routes left two hold buffers on write-data nets
that reach two SRAMs at 357 ps of slew against 320, so slew is repaired
after hold with a margin and hold is repaired again. Vt recovery costs up
to 2 ps of hold on scan hops whose launching flip-flop drives swapped
loads, whose RVT input pins are smaller, and grade 1125's recovery swapped
clock gates in generate blocks to RVT, which gave grade 1200 61.9 ps of
clock slew at TT against 60 (run 019).

10.13 Footprint R
-----------------

Footprint R is grade 1200 in a plain 2:1 rectangle for a second chip of the
family, whose FFT output buffer lies west of the block. It places grade
1200's synthesized netlist unchanged, so its function, ``ID`` (0x4E434D02),
bench, coverage, mutants and cycle counts are grade 1200's, and every target
and margin of the grade applies. Everything that depends on the footprint
stands in one settings file per footprint (``flow/footprint_notched.tcl``,
``flow/footprint_rect.tcl``), which ``FOOTPRINT`` names: the outline, the
pin sides and order, the abstract that fixes the placer's pins, the macro
row and its keep-out, and the settings taken from the footprint's own
reports. The notched footprint keeps its values and its order of commands,
so both notched grades rebuild as released. R builds in ``build/g1200_rect``
from the one synthesis of the grade (``make g1200-rect``).

The outline follows the rule of Section 10.1 without the notch term. The
core of a ``2 H`` by ``H`` die with the margin ``m`` of 1.08 um is
``(2 H - 2 m) (H - 2 m)``, and the area at the floorplan stage counts the
tap cells and the spare clusters. The derivation from R's own floorplan
stage (``1_floorplan_area.rpt``) is listed below.

.. table:: Derivation of R's outline

   ==============================================  ==============
   Item                                            Value
   ==============================================  ==============
   Standard cells after synthesis (41,663 cells)   5,452.6 um2
   Growth by the scan flip-flop swap (9,511)       921.6 um2
   Tap and end-cap cells (5,390)                   157.2 um2
   Spare cells (52 clusters, 780 cells)            109.2 um2
   Standard cells at the floorplan stage           6,640.5 um2
   Macros, 8 x 16.72 x 84 um                       11,235.8 um2
   Core needed at 54%                              33,104 um2
   Height H from the core area                     130.28 um
   Die height, rounded up to 483 rows              130.410 um
   Die width, 4,830 sites                          260.820 um
   Die area (goal 34,200 um2)                      34,014 um2
   Core area                                       33,173 um2
   Utilization at the floorplan stage              53.89%
   ==============================================  ==============

With 482 rows and 4,820 sites the floorplan stage would fill 54.11% of the
core, so 483 is the least number of rows that the rule allows. The outline
is fixed since this derivation, and a later netlist must fit it within 54%
at the floorplan stage. The floorplan check holds R's die to whole rows and
sites, to 2:1 and to the rule on the derivation's area, which
``flow/footprint_rect.tcl`` holds, and the current floorplan stage to 54%.

Data flow from the west edge to the east edge, and the pins are placed
as listed below. The stream pins are 0.084 um long and 0.024 um wide and
meet the die edge.

.. table:: Pin placement of R

   ===========================================  ==================  =====  ===============================
   Pins                                         Edge                Layer  Order and pitch
   ===========================================  ==================  =====  ===============================
   sym_tvalid, sym_tready, sym_tlast,           West                M4     Northward from y = 66.204 um,
   sym_tuser[0:12], sym_tdata[0:127]                                       0.336 um
   est_tvalid, est_tready, est_tlast,           West                M4     Southward from y = 64.188 um,
   est_tuser[0:1], est_tdata[0:127]                                        0.336 um
   rpt_tready                                   East                M4     Fixed at y = 88.428 um
   rpt_tvalid, rpt_tlast, rpt_tdata[63:0]       East, north end     M4     Free within 88.41 to 128.41 um
   hclk, hresetn and the AHB-Lite pins          East                M4     Free within 2.0 to 86.41 um
   rst_n                                        North               M5     Fixed at x = 108.012 um
   scan_in[7:0], scan_en, test_mode             South, gap 1        M5     Free within the gap
   clk                                          South, gap 2        M5     Free within the gap
   scan_out[7:0]                                South, gap 3        M5     Free within the gap
   ===========================================  ==================  =====  ===============================

Both streams keep the antenna order of Section 10.2, with the handshake
pins at the middle of the west edge, where capture and its skid buffers
sit. The exact positions are given in the integration notes.

The die is 130 um high, too low for two rows of upright 84 um macros, so
the eight macros stand in one row of 170.48 um along the south edge, in the
facing pairs and order of Section 10.3, from x = 81.540 um to 252.020 um,
7.72 um short of the core edge as in the notched footprint. The
symbol-store pairs are nearest capture and the stream pins, and the
filter-state pairs nearest the time filter and the power unit. The region
west of the row (80.5 x 85.1 um) holds capture, and the place stage fails a
macro that reaches into it. The strip north of the row is 43.1 um high and
runs the whole width.

The positions of the row and of the clock, reset and enable pins follow
from the risk paths of Section 10.12 and the integration notes, Section 11.

* The ``rpt_*`` pins stay at the north end of the east edge, with
  ``rpt_tready`` at the south end of their range. The ``pipe_en`` root sits
  beside it and the tree runs west along the strip north of the macros,
  which is continuous over the whole width with the row on the south edge.
  The enable paths keep +47.2 ps at placement with ideal clocks, against
  +82.7 ps in the notched footprint (run 018), in a strip 9.3 um lower
  (run 021).
* ``rst_n`` feeds the reset gating of ``sym_tready`` and ``est_tready`` on
  the west edge and of ``rpt_tvalid`` on the east edge, about 260 um apart.
  On the north edge at x = 108 um it lies about 173 um (Manhattan) from
  either group, as far as ``rst_n`` lay from ``sym_tready`` in the notched
  footprint, where that path kept +35.2 ps at SS (run 019). The placer
  puts each output gate of the gating beside its pin and repair buffers
  the branches, and the paths keep +119.6, +122.1 and +136.7 ps at
  placement (run 021). The gating is not placed by hand.
* ``clk`` enters in the gap between the second and third macro pairs, near
  the middle of the row, so that the tree's root is central. The scan pins
  keep the gaps of Section 10.2.

The power grid keeps the layers, widths and pitches of Section 10.4, and
the spare clusters the kinds of Section 10.9. The lattice is fitted to the
region west of the row and to the north strip, with a column in each pin
channel and east of the row, which gives 52 clusters, every placed cell
within 30 um of a complete cluster.

The settings taken from R's own reports are listed below.

.. table:: Settings from R's reports

   ==================================  =================================  ==========================================================
   Setting                             Value                              Report (run 022)
   ==================================  =================================  ==========================================================
   SRAM clock buffer feed              one level above the leaf, for all  core skew 53.4 ps against 80 (``3_cts_skew.log``)
   Hold margin at the route stage      20 ps                              at most 15.8 ps lost to extraction (``4_route_hold_loss.rpt``)
   Vt recovery floors                  +13 ps setup, +10 ps hold          flow 2.0 ps under sign-off in setup, 1.0 ps over in hold
   ==================================  =================================  ==========================================================

The gate split of the clock tree stage adds the split copies' scan enables
to their gate's ``scan_en`` net. On R one net came to 68 loads against the
limit of 64, so a net over the limit hands the copies to a buffer of its
own. The notched layouts stay at 48 loads or fewer, and the stage does not
change them.

10.14 AHB-Lite slave mend
-------------------------

Every level carries the RTL patch ``eco/ahb/rtl.patch``, with which the
fabric side of the bridge takes ``hresetn`` directly (Section 7.2). Grade
1200 is built from RTL that includes it, in both footprints. Grade 1125
keeps the base layers of release 1.2 and makes the change in metal with
the change list ``eco/ahb.changes``, which takes no spare. Seven inputs of
the gates that form the next state of the transfer control registers
(``state``, ``ready_q``, ``resp_q``, ``bridge_req``) and ``hresp`` move from
the synchronized fabric reset or its inverse to ``hresetn`` after its input
buffer or to its inverse, as in the patched RTL. ``hreadyout`` and the
bridge synchronizers keep the synchronized reset. Revision 1 is the layout of release 1.2 with this change, and revision 2
makes it after its own change list. Each has a sign-off configuration whose
frozen table holds it to the routed layout of release 1.2.

11 Sizing
==========

The number of rotators was chosen from the first synthesis of the full RTL
with four rotators, counted by unit with the unit modules kept. The counts
are listed below (SS corner, 0.888 ns, before scan, clock tree and repair).

.. table:: Cells by unit at the trial synthesis

   ==================  ======
   Unit                Cells
   ==================  ======
   rotator, 4 of them  12,892
   capture             7,982
   tfilter             7,066
   regs                2,847
   power               2,330
   fstate              2,024
   symstore            2,003
   rsgen, 2 of them    1,489
   seq                 895
   dirgen              722
   report              590
   divider             468
   ahb                 307
   top and enable      282
   Total               41,897
   ==================  ======

With two rotators, each serving two antennas on alternate cycles, the count
would be about 41,897 - 2 x 3,223 + 400 = 35,900, where 400 cells stand for
the antenna multiplexers and the collecting registers. Scan, the clock tree
and repair add about 6,000 cells (the placed design holds 47,600), so four
rotators give about 48,000 cells against the planned 50,000 and two about
42,000. ``ROTATORS`` is therefore 4, and the RE rate stays at one per cycle
with the symbol limit of 1,800 cycles. The two-rotator variant is not built.

The tfilter count includes about 1,900 flip-flops that only delay data,
because the state is read in the tick of a pair's first RE and written 18
ticks later (Section 4.3). Reading the state later would save about 1,300 of
them but moves the conflicts, so the bank rule would have to be derived
again.
