.. ===========================================================================
.. 006-release.rst : clean make signoff, hand-off views and release 1.0
.. ===========================================================================

==============================
006 Clean sign-off and release
==============================

The block was rebuilt from a clean clone of commit ``5a09f7a``, with
``build/`` a link to an empty folder under ``/var/cache`` and the thread
count pinned to 8, by one command::

    make signoff THREADS=8

It ran synthesis, every layout stage, the views, the limits report, the
whole sign-off and the project's own checks in 33 minutes 22 seconds of
wall time. Its verdict lines were::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_symbol_cycles=1722 synth_cells=42674 die_area_um2=38971
      core_area_um2=38071 cell_area_um2=7252.1 wire_length_um=2.9971e+05
      power_mw=78.63 period_ns=0.888 setup_slack_ns=0.046917
      hold_slack_ns=0.009548 timed_endpoints=51360 exceptions=16
      excepted_endpoints=5532 max_delays_ns=18.388
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults
    check_floorplan: 78 passed, 0 failed
    RESET-X PASS
    SCAN-SHIFT PASS
    vt_mix: PASS: SLVT share 15.5% is within 28.0%

The routed DEF and netlist are identical bit for bit to those of run 005
(SHA-1 ``050c2576`` and ``945c241f``), and every committed view under
``views/`` equals the one just built, so sign-off's figures equal those of
run 005 and ``runs/signoff.csv``, and its record check passed without a new
recording. Both goals were met: 1,722 cycles for the symbol (at most 1,800)
and a bounding box of 38,970.7 um2 (at most 38,971). The project's own checks
passed: the floorplan and scan check (78 items, utilization 55.5% of the
notched core after placement), the SLVT share (15.5%), the clock skew of the
clock-tree stage (40.0 ps against 80 ps), the four-state reset simulation
and the scan shift through all eight chains.

Then ``signoff run signoff/ncm.toml --release`` judged the same layout in
the same clone, with its release bars and no pending row, in 37 minutes
(it ran beside the end of the first run, with 6 jobs). Its report records
the verdict ``PASS`` with ``release`` true and no check left out::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  drc          3 of 3 items passed, 2203 s
    PASS  mutants      2 of 2 items passed, 2232 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ncm: 30 passed; not applicable: frozen, antenna, levels, faults

1 Views
=======

``make views`` writes every view from the routed database and checks each.
The lines of the LEF abstract that integration relies on are shown below:
the bounding box, a stream pin on each notch edge (0.1 um inside it), and
the first obstructions, which leave the notch (x below 97.74 um, y above
83.70 um) free on every layer::

    SIZE 279.18 BY 139.59 ;
    PIN sym_tdata[127] ... LAYER M5 ; RECT  47.664 83 47.688 83.6 ;
    PIN est_tvalid ... LAYER M4 ; RECT  97.84 85.68 98.44 85.704 ;
    OBS
      LAYER M1 ;
        RECT 0 0 279.18 83.7 ;
        RECT 97.74 83.7 279.18 139.59 ;

The abstract's own check prints::

    abstract ncm.lef: SIZE 279.18 BY 139.59, 454 pins (452 signal, 2 supply)
    layer     rects obstructed um2   free um2   pins
    M4          295      33494.101     13.947    288
    M5          158      33494.837     13.211    164
    M9           56      22924.699  10583.348     51
    abstract ncm.lef: no obstruction in the notch (1 rectangles) or over a pin's way out

M1 to M3 and M6 to M8 are obstructed over the whole outline (two rectangles
each). Each SDC was read on the netlist with only the kit's Liberty, in each
mode at each corner (6 of 6 passed). In mode ``func`` the check accepts by
name the eight unread inputs and ``rst_n``, which a ``set_max_delay`` bounds
instead of an input delay::

    check_setup: 1 input port missing set_input_delay, 8 unconstrained
    endpoints, all of them unread inputs or resets under set_max_delay
    SDC CHECK PASS ncm_func.sdc with the SS Liberty

The chain list was traced through the netlist: 9,509 scan flip-flops on
eight chains, every one on exactly one chain, with lengths equal to those of
the place stage.

The Liberty models were compared with the block's own timing at each corner,
48 figures a corner, in ps (capacitance in fF). A few figures of each group
are listed below, block against model. The largest difference is 1.27 ps at
SS, 0.93 ps at TT and 0.69 ps at FF.

.. table:: Block against model

   ===============  =================  ========  ========  ========  ========  ========  ========
   Pin              Figure             SS block  SS model  TT block  TT model  FF block  FF model
   ===============  =================  ========  ========  ========  ========  ========  ========
   sym_tdata[0]     setup              6.93      6.93      -18.89    -18.89    -30.38    -30.38
   sym_tdata[0]     hold               111.51    111.51    100.60    100.60    92.35     92.35
   est_tdata[127]   setup              34.14     34.14     0.40      0.40      -17.94    -17.94
   est_tdata[127]   hold               99.20     99.20     90.51     90.51     81.87     81.87
   rpt_tready       setup              165.24    165.24    121.17    121.17    96.82     96.82
   rpt_tready       hold               160.49    160.49    125.98    125.98    106.51    106.51
   haddr[0]         setup              110.48    110.48    68.96     68.96     44.68     44.68
   hwdata[0]        hold               -18.21    -18.21    -4.75     -4.75     -0.77     -0.77
   hready           setup              253.70    254.33    162.62    163.02    116.31    116.66
   sym_tready       clock to out max   492.55    492.47    360.81    360.94    285.70    285.86
   est_tready       clock to out min   413.35    412.08    299.90    298.97    234.20    233.51
   rpt_tvalid       clock to out max   532.65    532.74    391.21    391.46    311.47    311.72
   rpt_tdata[0]     clock to out min   409.43    408.68    290.60    290.03    222.71    222.35
   hrdata[0]        clock to out max   214.21    213.69    144.91    144.71    105.75    105.60
   hreadyout        clock to out min   193.17    192.59    132.98    132.63    98.68     98.43
   clk              capacitance        6.30      6.30      6.48      6.48      6.75      6.75
   hclk             capacitance        3.21      3.21      3.39      3.39      3.67      3.67
   ===============  =================  ========  ========  ========  ========  ========  ========

The models of run 004 had been written without the extracted wires, and at
SS they were up to 167 ps early on clock-to-output and 87 ps short on hold
of the stream inputs. Each corner's session now reads the SPEF before the
model is written. The writer leaves out exceptions with ``-to`` or
``-through``, so the bound of two ``hclk`` periods from ``hresetn`` to
``hreadyout`` and ``hresp`` is not in the models, which are tighter than the
block there. Arcs through an SRAM rest on its typical-only view.

2 Not run or not judged
=======================

Antennas are not judged (ASAP7 has no antenna rules), device-level LVS is
not run (no ASAP7 LVS deck, so metal and vias were traced to the cells'
pins), and DRC ran on 79 of the die's 392 windows. SRAM timing and power
rest on the typical-only view and are estimates. The GDS, netlist and SPEF
views are built and used by sign-off but not committed.
