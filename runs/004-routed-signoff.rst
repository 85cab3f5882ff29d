.. ===========================================================================
.. 004-routed-signoff.rst : routed block that passed sign-off
.. ===========================================================================

=====================
004 Routed sign-off
=====================

The layout from the frozen RTL (commit ``ef468b0``) was built with
``make finish`` at 8 threads and judged with ``signoff run signoff/ncm.toml
--record``. The first full run on it failed one item: the port buffer behind
``rpt_tready`` had been removed by setup repair, since it sat on the
``pipe_en`` path.

::

    FAIL  electrical   12 of 13 items passed
        fail port_buffers: 1 ports meet logic with no buffer or pad between: rpt_tready

The place stage now keeps that buffer, and the clock-tree and routing
stages hold every data port net as placement buffered it. The next run
passed.

::

    PASS  slack        48 of 48 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ncm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of the two runs are compared below.

.. table:: Routed runs

   ================================  ==========  ==========
   Figure                            First run   Final run
   ================================  ==========  ==========
   Setup slack, func SS (ps)         +31.4       +52.2
   Hold slack, func FF (ps)          +8.5        +5.4
   Clock skew, sign-off (ps)         28.4        38.6
   Electrical items failing          1           0
   IR drop (%)                       1.39        1.45
   Power (mW, estimate)              77.9        77.8
   Placed cells                      48,924      48,440
   ================================  ==========  ==========

The project's own checks on the final layout: floorplan and scan check 78
passed and 0 failed (utilization 55.4% of the notched core after placement),
SLVT share 15.1%, clock skew 49.3 ps against 80 ps, four-state reset and scan
shift through all eight chains passed. Not judged by sign-off on this kit:
antennas (ASAP7 has no antenna rules) and device-level LVS (ASAP7 has no LVS
deck, so metal and vias were traced to cell pins). SRAM timing and power use
the typical-only fakeram view and are estimates. DRC ran on 79 of the 392
windows of the die, as sign-off does for a die of this size.

A rebuild of the layout from a clean clone of the committed files, with
``make finish`` at the pinned 8 threads in an empty build folder, gave a
final DEF and netlist identical bit for bit to the signed-off ones, also
after the corner setup of the last three stages was moved into one shared
file.
