.. ===========================================================================
.. 008-power-recovery.rst : clock gating, SRAM clock and Vt recovery
.. ===========================================================================

==================
008 Power recovery
==================

This run adds three changes to run 007, each at a cause found in sign-off's
power report of release 1.0 (run 006) or in run 007: registers clocked
while their stage held no data, an SRAM clock later than the registers that
write into the SRAM, and SLVT cells on paths with slack to spare. It was
built with ``make finish`` at 8 threads from the commits up to ``9a95817``
(less the port placement of Section 5) and judged with ``signoff run --only
equiv,gatesim,power,slack,clocks,electrical`` and ``--only
coverage,mutants``.

1 Clock gating of the workload
==============================

``scripts/clock_gating_report.py`` reads the routed netlist with the
workload's pin activity and power by instance from sign-off's power run.
In release 1.0, 8,761 of the 9,519 registers (92.0%) sat behind a clock
gate, yet the gates opened on 80% of the clock edges on average. Almost
every gate was enabled by ``stage_en`` alone, the global pipeline enable,
which is high in 97.7% of the cycles. The registers that hold data took
their valid bits far less often.

.. table:: Register banks gated by stage_en alone in run 006 (workload, TT)

   =====================================  =========  ============  ==========  =============
   Bank                                   Registers  Gate open     Data valid  Power (mW)
   =====================================  =========  ============  ==========  =============
   Capture beat and RSSI stages           781        97.7%         15.4%       1.49
   Filter-state delay line (13 stages)    1,664      97.7%         40.3%       3.31
   Pair records, stages 2 to 16           233        97.7%         40.3%       0.42
   Pair operands (first RE, lead,         568        97.7%         40.3%       1.49
   average, step)
   =====================================  =========  ============  ==========  =============

Power counts the registers and their gates. The RTL change (commit
``30ff021``) gives each of these banks the enable ``stage_en`` AND the
valid bit of the stage that feeds it. Every consumer of their data already
qualifies it with the same valid bit, so no output changes. The bench
passed all runs bit-exact on the RTL (1,722 cycles a symbol), and coverage
and mutants passed with the same two survivors as before (29 of 30, 19 of
20). The 647 cell-table registers of ``u_regs`` stay ungated (0.88 mW): their
write enable comes from the AHB bridge across the clock domains, and a gate
on it would put crossing data on a clock gate.

2 SRAM clock
============

In run 007, 687 hold buffers still padded SRAM inputs. Each SRAM clock
buffer is now fed from the net one tree level above the nearest register
leaf, so the SRAM is clocked about one buffer stage earlier. The write data
had 373 ps of setup slack at SS, and the read paths, which start at the SRAM
clock, start earlier. SRAM hold buffers fell from 687 to 153.

3 Vt recovery after routing
===========================

``flow/eco.tcl`` is a stage of its own between route and finish. On
extracted wires it takes each SLVT and LVT cell from the most setup slack
down and swaps it to RVT where the paths through it keep 32 ps at SS, else
from SLVT to LVT. R, L and SL cells differ only in their implant layers, so
no wire moves. Clock gates, clock buffers and the ``pipe_en`` tree keep LVT
(specification, Section 6). Fill is laid again, since it takes the implant
of its neighbours, and the block is extracted and timed again. In this run
it swapped 2,628 cells from SLVT to RVT, 1,055 from SLVT to LVT and 5,152
from LVT to RVT, and took SLVT from 6,778 to 3,094 cells (6.7%). The flow's
own timing after it: setup +30.0 ps at SS, hold +14.8 ps at FF. The stage
stops under 25 ps of setup at SS or 8 ps of hold at FF. With its setup floor
raised to 100 ps on a copy, it stopped on the layout of run 009 as
intended::

    ECO FAILED: setup WNS 29.7 ps at the slow corner is below 100.0 ps

4 Result
========

.. table:: Release 1.0 against run 008 (sign-off figures on the workload at TT unless stated)

   ===========================================  ==========  ==========
   Figure                                       Run 006     Run 008
   ===========================================  ==========  ==========
   Hold buffers                                 4,842       1,752
   Standard cells (without taps)                50,345      46,145
   Standard-cell area (um2)                     7,252       6,868
   SLVT cells                                   7,788       3,094
   Setup slack, SS func (ps)                    +46.9       +35.4
   Hold slack, FF (ps)                          +9.5        +13.7
   Power, all (mW)                              78.63       73.78
   Power without the SRAMs (mW)                 28.04       23.38
   Registers (mW)                               15.06       11.95
   Clock gates and tree (mW)                    5.47        5.07
   Other logic (mW)                             6.78        6.26
   Hold buffers (mW)                            0.73        0.10
   Leakage, all (mW)                            1.08        1.06
   ===========================================  ==========  ==========

The clock tree itself grew from 214 to 282 buffers (2.23 to 2.60 mW), with
130 split gate copies against 106, while the gates' own power fell from
3.24 to 2.47 mW. Equivalence of the routed netlist with the synthesized one,
the 20 gate-level runs, the electrical limits and the clock checks
passed.

Leakage hardly moved, because the eight SRAMs' typical view states
128.9 uW each, 1.031 mW of the 1.06 mW. Standard cells leak 0.05 mW at TT
in release 1.0; at SS and 100 C they leak 0.36 mW, which is where the Vt
mix counts (run 009).

5 Port placement
================

The abstract of this layout did not equal the released one: the pin placer
had put 140 report, AHB, clock and scan pins elsewhere along their edge
regions, because it follows the netlist. The floorplan now places every
such port on the layer and rectangle of its pin in ``views/ncm.lef`` and
stops on a port that the abstract lacks (commit ``e47efa3``). The next
layout's abstract equals the released one. With ``hsel`` deleted from a copy
of the abstract, the floorplan stops as intended::

    Error: floorplan.tcl, 229 port hsel has no pin in the released abstract views/ncm.lef
