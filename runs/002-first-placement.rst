.. ===========================================================================
.. 002-first-placement.rst : first placement of the real netlist
.. ===========================================================================

=====================
002 First placement
=====================

The first placement of the real netlist in the outline derived from it
(279.18 x 139.59 um, notch 97.74 x 55.89 um) missed the core clock by
48.5 ps with ideal clocks, against the target of -44 ps. The worst paths
were the rotators' paired micro-rotations and the path from ``rpt_tready``
to the clock-gate enables, whose pin stood at the north end of the report
range, far from the ``pipe_en`` root.

The fixes were setup repair in the place stage, ``rpt_tready`` fixed at the
south end of the report range next to the root, SLVT cells allowed in the
repair within the 28% cap, and a repair margin of 40 ps for the clock tree
that placement does not see. The cells of the ``pipe_en`` tree are then
returned to LVT. Rows A to C ran on an earlier netlist, D to G on the final
outline.

.. table:: Placement runs

   ===  ===============================================  ========  =========
   Row  Change                                           WNS (ps)  TNS (ps)
   ===  ===============================================  ========  =========
   A    place stage as first written                     -48.5     -1,556
   B    setup repair                                     -16.1     -254
   C    rpt_tready at the pipe_en root                   -1.3      -1
   D    same scripts, newer netlist                      -28.1     -739
   E    SLVT allowed in setup repair                     +2.6      0
   F    40 ps repair margin                              +45.2     0
   G    pipe_en tree back to LVT (final)                 +43.3     0
   ===  ===============================================  ========  =========

Lines of the final reports::

    wns max 0.00
    tns max 0.00
    worst slack min -3.30
    rpt_tready to 353 clock-gate enables: slack 108.3 ps
    SLVT: 5242 of 42353 cells, 12.4%
    notched core 32608.2 um2, cells 6730.3 um2, macros 11235.8 um2, utilization 55.1%
    check_floorplan: 78 passed, 0 failed

The ``rpt_tready`` paths take 336 ps of logic and distribution against the
391 ps of the budget. Hold misses (-3.3 ps) are only on the stream inputs
into the skid registers and are left to hold repair after the clock tree.
Global-route overflow is 114 tracks, at the inner corner of the notch where
the 277 stream pins meet capture. Not run: clock tree, routing, equivalence
of the placed netlist.
