.. ===========================================================================
.. 013-metal-eco-trial.rst : trial of metal-only changes on spares
.. ===========================================================================

=========================
013 Metal-only ECO trial
=========================

The metal-only stage (specification, Section 10.10) was tried on the routed
block of run 012 with ten function-preserving changes, each of which
rebuilds an existing cell from spares (``eco/trial.changes``). The changes
were chosen from the routed block by region, kind and slack: one west of
the macro row, two in the north strip, one in the pin channel between S2
and S3, two at the inner notch corner, one on a path within 50 ps of the
worst setup slack, one flip-flop, one clock gate and one AND2 at the east
end of the north strip. Three of them take two spares (two XNOR2 from XOR2
and INV, the AND2 from NAND2 and INV).

1 Changes
=========

``make metal-eco`` took 44 nets to route again. Detailed routing needed
four passes (14, 6, 7 and 0 violations) and 4 seconds, and the whole stage
with extraction, timing and the GDS merge about half a minute. The stage's
report is listed below (distance from the cell to its farthest spare, wire
added on the changed nets, and the worst setup slack at SS and hold slack
at FF through the cell before and after, in ps, in the flow's timer).

.. table:: Changes of the trial

   =  ===================================  ========  =============  =========  ============  ===========  ===========  ==========
   #  Cell (function)                      Spares    Distance (um)  Wire (um)  Setup before  Setup after  Hold before  Hold after
   =  ===================================  ========  =============  =========  ============  ===========  ===========  ==========
   0  ``_73806_`` (NAND2), west            c14       8.2            25.2       122.5         101.8        93.8         97.2
   1  ``_47869_`` (XNOR2), north           c24, two  8.3            23.0       178.7         139.7        71.1         77.6
   2  ``_52965_`` (NOR2), north            c23       14.2           35.5       157.1         65.5         82.2         78.8
   3  ``_58553_`` (INV), channel           c37       13.0           16.5       374.1         354.4        53.3         56.3
   4  ``_76071_`` (INV), notch corner      c47       4.6            3.0        125.0         123.6        95.5         93.1
   5  ``_75890_`` (XNOR2), notch corner    c47, two  3.5            4.3        162.4         158.1        111.2        111.4
   6  ``_46804_`` (OAI22), near-critical   c30       9.6            23.4       60.6          58.7         38.0         39.8
   7  ``u_report.u_context.q[20]`` (SDFH)  c30       10.7           12.9       228.6         221.1        42.4         43.4
   8  ``u_fstate...split2`` (ICG)          c39       6.6            13.7       461.3         452.7        26.9         26.9
   9  ``_46660_`` (AND2), north-east       c20, two  10.9           26.3       1854.4        1806.4       64.0         78.4
   =  ===================================  ========  =============  =========  ============  ===========  ===========  ==========

The worst setup slack of the block in the flow's timer was +29.0 ps before
the change, so change 6 lay 31.6 ps from it. After the change the flow
gave +28.1 ps at SS and +11.1 ps at FF for the block. The worst path after
the change runs from ``u_capture.u_rsgen.u_window.q[0]`` to
``u_capture.u_c2.q[118]``, which was not among the three worst before
(the third was +31.2 ps), and no slack through a changed cell is that low.
The 44 rerouted nets include the input nets of the replaced cells, which
lost a load and took a new route, and the cause of that path's loss was
not traced further. The largest loss of a
changed cell is change 2 (92 ps), a NOR2 from the smallest size whose
spare stands 14 um away.

2 Sign-off of the trial
=======================

The first full sign-off of the trial passed every check that it reached
but one. The frozen check passed (6 of 6 items), and so did equivalence
with the synthesized netlist. The comparison with the RTL failed::

    FAIL  rtl          4 of 6 items passed, 1630 s
            fail registers: 45 of 9519 registers' next states differ from the RTL:
              u_datapath.u_report.u_context.q[20], u_datapath.u_divider.u_step.q[0], ...
            note: 1 registers of the final netlist have no partner: spare_c30_sdff_1

That check follows registers by name, and the rebuilt register kept its
name on the tied-off cell while the spare that took its function kept the
spare's. The stage now swaps the two names. With the swap the RTL
comparison passed (7 of 7), and the frozen check's placement item failed,
because it follows cells by name too::

    fail placement: 2 changes: spare_c30_sdff_1 (was 233.334 125.82 R0, is 225.288 123.12 R0),
      u_datapath.u_report.u_context.q[20]$_DFFE_PP_ (was 225.288 123.12 R0, is 233.334 125.82 R0)

Its base-layers item, which compares every cell's master and place and the
fill, passed. The trial's frozen table therefore keeps base layers, pins,
pin order, outline and ports, as a metal-only change requires, without the
placement item. The run was stopped after these two checks had been
judged, and the full sign-off of the trial is part of run 014.

3 Not checked
=============

- No change of function was made, so the path from an RTL patch to a
  change list was not exercised.
- The trial takes spares only for cells of the kinds in its recipes.
  Cells of other functions (for example the OAI221 or AO32 of the netlist)
  would need a recipe of several spares, which the stage does not have.
- A spare flip-flop that joins a chain takes the rebuilt register's place;
  a new register added to a chain by a change was not tried.
