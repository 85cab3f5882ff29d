.. ===========================================================================
.. 010-timer-correlation.rst : flow timer against sign-off on release 1.1
.. ===========================================================================

=====================
010 Timer correlation
=====================

The flow's own timer gave less margin than sign-off on the layout of
release 1.1 (run 009, built from commit ``8998f65``): setup +29.7 ps at SS
and hold +11.4 ps at FF in the finish stage, hold +8.6 ps at FF in the Vt
recovery stage, against +34.0 ps and +13.1 ps from sign-off. This run
compares the two timers on that routed block and finds where each
picosecond comes from. No layout stage was run again.

``make timer-correlation`` loads ``build/pnr/5_finish.odb`` with
``5_finish.spef`` in one session of the router, as the finish stage does,
and writes ``build/pnr/reports/timer_correlation.rpt``. The 20 worst setup
endpoints at SS and the 20 worst hold endpoints at FF (mode func) are
listed with slack, arrival, required time and the clock latency at launch
and capture, beside sign-off's figures for the same endpoints. The target
stops with an error when sign-off's timing reports are missing, as it did
once on purpose (``timer-correlation: .../SS/setup.rpt is missing``).

1 Side by side
==============

Sign-off's reports hold five paths a path group: 20 setup paths (groups
``asynchronous``, ``path delay``, ``clk`` and ``hclk``) and 15 hold paths.
Only one of the flow's 20 worst setup endpoints and six of its 20 worst hold
endpoints appear in them, so the report lists every path of sign-off's
reports as well, each timed by the flow from the same startpoint. For the
flow's worst setup endpoints, the sign-off slack below is taken from
sign-off's slack list by endpoint of the same run.

The worst five endpoints of each side are listed below (ps).

.. table:: Worst endpoints, flow timer against sign-off

   =====  =======================================================  ====  ========  ==========
   Check  Endpoint                                                 Flow  Sign-off  Difference
   =====  =======================================================  ====  ========  ==========
   setup  ``u_capture.u_r2.q[187]$_DFF_P_/D``                      29.7  45.3      -15.6
   setup  ``u_capture.u_r2.q[50]$_DFF_P_/D``                       30.5  39.6      -9.1
   setup  ``u_capture.u_r2.q[138]$_DFF_P_/D``                      30.5  41.4      -11.0
   setup  ``u_capture.u_r2.q[139]$_DFF_P_/D``                      30.5  41.5      -11.0
   setup  ``u_datapath.u_power.u_partial.q[61]$_DFF_P_/D``         30.7  40.1      -9.4
   setup  ``est_tready`` (worst of sign-off)                       33.5  34.0      -0.5
   setup  ``u_datapath.u_dirgen.u_product.q[26]$_DFF_P_/D``        32.1  34.3      -2.2
   hold   ``u_capture.u_est_skid.u_skid.q[118]$_DFF_P_/D``         11.4  13.1      -1.7
   hold   ``u_fstate.g_macro[0].u_sram.u_macro/wd_in[20]``         15.0  13.6      +1.4
   hold   ``u_capture.u_est_skid.u_main.q[118]$_DFF_P_/D``         15.1  16.2      -1.1
   hold   ``u_fstate.u_buffer.q[43]$_DFF_P_/SI``                   15.5  15.0      +0.5
   hold   ``u_fstate.g_macro[1].u_sram.u_hold.q[127]$_DFF_P_/SI``  15.7  14.8      +0.9
   =====  =======================================================  ====  ========  ==========

Over all 20,717 setup endpoints the flow is 4.4 ps below sign-off on
average (median 2.8 ps, at most 42.9 ps). Over the 20,708 hold endpoints
it is 0.8 ps above sign-off on average, and up to 3.8 ps above among the
endpoints that sign-off puts under 30 ps. Two lines of the report show the
kind of difference::

    rank  slack arrival required launch capture | slack arrival required launch capture  flow-so
       1   11.4   205.3    193.9  153.4   178.6 |  13.1   207.9    194.8  155.0   179.5     -1.7  u_skid.q[118]/D
      so   40.7   822.6    863.3    0.0       - |  58.1   805.1    863.2    0.0       -    -17.4  u_regs.bridge_rdata[4]/D

2 Causes
========

Each cause was removed in turn in scratch sessions of the router on the
same layout, in the order of the table below, and the slack of the worst
endpoints was read after each step (ps).

.. table:: Slack after each step, flow timer

   ======================================  ================  ====================  ===============  ===============  ==================
   Step                                    Setup ``q[187]``  Setup ``est_tready``  Setup ``q[26]``  Hold ``q[118]``  Hold ``wd_in[20]``
   ======================================  ================  ====================  ===============  ===============  ==================
   Flow as run                             29.73             33.46                 32.07            11.44            15.01
   Sign-off's SPEF in place of the flow's  40.71             29.14                 34.16            12.63            13.41
   One corner a session                    40.71             29.14                 34.16            12.63            13.41
   SPEF read before the constraints        40.71             29.14                 34.16            13.15            13.41
   Inputs on one net timed one by one      45.21             33.99                 34.16            13.15            13.41
   Sign-off                                45.29             34.03                 34.30            13.12            13.60
   ======================================  ================  ====================  ===============  ===============  ==================

The causes and their share at the worst endpoints are these:

- Extraction, +11.0 ps at ``q[187]``, -4.3 ps at ``est_tready``, +2.1 ps at
  ``q[26]`` and +1.2 ps at ``q[118]``. The router's extraction gives
  46.0 pF of net capacitance where sign-off's gives 41.9 pF from the same
  rules file. Nets under 1 fF carry 17% more (median), nets over 10 fF 2%
  more, and resistance is 2% lower. The extraction options of OpenROAD
  (``-context_depth``, ``-cc_model``, ``-coupling_threshold``,
  ``-max_res``, ``-lef_res``) and a fresh read of the routed DEF were tried,
  and none reproduces sign-off's figures. A context depth of 1 brings the
  worst setup slack to 34.6 ps, but single endpoints then scatter by up to
  15 ps, so it is no fix. With sign-off's SPEF the mean setup difference
  falls from -4.4 to -0.4 ps.
- Port reference pin, +0.5 ps at ``q[118]``. The constraints give port
  delays from the register nearest the mean clock arrival
  (``at_mean_arrival``). The flow reads them before any parasitics and in a
  session of four scenes, while sign-off reads its SPEF first and times one
  corner a session. The flow took
  ``u_datapath.g_rotator[3]...q[0]$_DFF_P_/CLK`` (153.4 ps at FF), sign-off
  ``u_capture.u_r2.q[60]$_DFF_P_/CLK`` (155.0 ps).
- Gates with one net on two inputs, +4.5 ps at ``q[187]`` and +4.9 ps at
  ``est_tready``. By default the router times such inputs as switching
  together, sign-off one by one. On ``est_tready`` the OA222 cell
  ``_45017_`` takes 60.3 ps against 56.2 ps. The router's own setting for
  this belongs in ``tools/``.

After these steps the remaining difference is under 0.2 ps at every one of
the five endpoints, and the mean over all endpoints is -0.10 ps for setup
and -0.07 ps for hold. The checks below contribute nothing (0.0 ps):

- Derates. ``constraints/func.sdc`` sets the 5% early and late derates on
  cells and nets and 10% on the SRAM, and the flow applies them: removing
  all derates moves every setup endpoint by 3.6 to 55.5 ps, and removing the
  SRAM's extra 5% moves 1,024 endpoints by up to 10.9 ps.
- SRAM model. Both timers read the same typical view
  ``fakeram_256x128.lib`` with the same derate, and the SRAM write-data hold
  paths agree within 0.2 ps once the extraction is the same.
- Uncertainty and CRPR. Both reports show 27 ps setup and 8 ps hold
  uncertainty, and CRPR is applied by both, with equal figures on the
  paths compared.
- Libraries. Sign-off's copy of the SEQ libraries drops the ``when``
  condition of the falling CLK to GCLK arcs of the ICG cells. With it in
  place of the kit's, no slack of mode func or shift moves and the number
  of timed endpoints stays 20,717 in mode func (setup) and 30,616 in mode
  shift (hold).

Output ports with a reference pin (``rpt_tdata``, ``scan_out``) differ by a
constant -29.8 ps at SS and -16.6 ps at FF in every step. The router takes
the early arrival at the reference pin with a CRPR credit on the capture
side, sign-off the late arrival without one. These ports have more than
100 ps of slack and are not in either worst list.

3 Vt recovery stage
===================

The Vt recovery stage reports hold +8.6 ps where the finish stage reports
+11.4 ps on the same layout and the same SPEF. Replaying its 8,996 swaps on
``4_route.odb`` in a scratch session reproduces +8.6 ps at
``u_skid.q[118]``. The constraints were read on the routed layout before
recovery and without parasitics, and took
``u_datapath.u_tfilter.g_state[9].u_state.q[8]$_DFF_P_/CLK`` as the
reference pin, which arrives 2.9 ps earlier at FF (150.5 against 153.4 ps).
The stage's hold floor of 8 ps was thus judged 4.5 ps below sign-off.

4 Change
========

The only cause that lies in the flow's own scripts is the order of
constraints and parasitics. The change below reads both modes' constraints
again once the SPEF is in, so that every stage picks the reference pin on
extracted wires of its own layout. It was tested with the correlation
script and with the replay of Section 3 in a scratch copy of the
repository, and then taken into the flow (``flow/corners.tcl``, proc
``read_parasitics``)::

    --- flow/corners.tcl
    +# Port delays count from the register that the constraints find nearest the
    +# mean clock arrival. Read before any parasitics, they pick it on the bare
    +# tree, so they are read again once the extracted wires are in.
    +proc read_parasitics {spef} {
    +    global sdc_func sdc_shift
    +    read_spef $spef
    +    read_sdc -mode func $sdc_func
    +    read_sdc -mode shift $sdc_shift
    +}
    --- flow/eco.tcl (twice), flow/finish.tcl (once)
    -read_spef $build_dir/4_eco.spef
    +read_parasitics $build_dir/4_eco.spef

The worst slacks before and after the change are listed below (ps).

.. table:: Flow timer before and after the change

   ==========================================  ==========  ==========  ==========
   Figure                                      Sign-off    Before      After
   ==========================================  ==========  ==========  ==========
   Hold at FF, Vt recovery stage               +13.1       +8.6        +11.2
   Hold at FF, finish stage                    +13.1       +11.4       +11.2
   Setup at SS, finish stage                   +34.0       +29.7       +29.7
   ==========================================  ==========  ==========  ==========

With the change both stages report hold 1.9 ps below sign-off, within its
8 ps uncertainty, and the Vt floor no longer carries the 2.9 ps of Section 3.
The flow still picks one reference pin for all four scenes, where sign-off
picks one a corner. Setup stays 4.3 ps below sign-off, which is the
extraction and the joint-input timing of Section 2. Both lie in the router
and cannot be set by an OpenROAD command in ``flow/``. Timing inputs one
by one (the router's own setting, in ``tools/``) brings the worst setup to
+30.5 ps. The rest is margin on the safe side for setup, but hold can read
up to 3.8 ps optimistic on single endpoints under 30 ps.

On the layout of run 012, built with the change, the Vt recovery and the
finish stage both report hold +11.1 ps at FF against +10.6 ps from
sign-off, and the flow's setup at SS is +29.0 ps against sign-off's
+32.9 ps. On the netlist of release 1.1 with the spares, the Vt recovery made the same
swaps with the change as without it (2,738, 1,013 and 5,252).

5 Not checked
=============

- Hold in the flow's timer reads 0.5 ps above sign-off at the worst
  endpoint of run 012, so the Vt stage's 8 ps floor stands on a figure
  that can be optimistic by that much.
- Only mode func at SS and FF was compared path by path. Mode shift was
  checked only for the SEQ library change, and TT not at all.
- The router's extraction was not traced to a rule or layer, and no
  extraction by OpenROAD in the flow was tried.
- The constant difference at output ports with a reference pin was not
  traced further than the two reports' clock paths.
