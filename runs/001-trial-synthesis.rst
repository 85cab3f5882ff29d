.. ===========================================================================
.. 001-trial-synthesis.rst : first synthesis of the full RTL
.. ===========================================================================

=====================
001 Trial synthesis
=====================

The first synthesis of the full RTL with four rotators, at SS and 0.888 ns,
gave 40,906 cells (8,770 registers) and 5,438 um2 of standard cells. The
count by unit is in the specification, Section 11. With LVT and RVT alone,
the layout estimate of synthesis missed the core clock by 97 to 164 ps,
mostly on the rotators' micro-rotation adders and the filter. With SLVT
added, the estimate reached -63 ps with ideal clocks, at 16% SLVT cells
against the limit of 28%.

.. table:: Trial synthesis

   ======================  ============  ==========
   Figure                  LVT, RVT      + SLVT
   ======================  ============  ==========
   WNS estimate (ps)       -97 to -164   -63
   SLVT share of cells     0%            16.0%
   Cells                   n/a           40,906
   ======================  ============  ==========

Four rotators give about 48,000 cells once scan, clock tree and repair are
added, two rotators about 42,000, so ``ROTATORS`` stays at 4 (specification,
Section 11). The synthesis script stops when SLVT exceeds 28% of the cells.
The rotator first stage and the paired micro-rotations were the deepest
paths and were left to placement and to later RTL work.
