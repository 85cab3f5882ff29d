.. ===========================================================================
.. 015-liberty-models.rst : Liberty models with gate inputs timed one by one
.. ===========================================================================

====================================================
015 Liberty models with gate inputs timed one by one
====================================================

The Liberty models of release 1.2 (run 014) differed from the block's own
timing by up to 20.25 ps at SS, 12.68 ps at TT and 8.97 ps at FF, all of it
at ``est_tvalid``, where the models asked for more setup and hold than the
block. In release 1.1 the largest difference was 0.95 ps. This run finds
the cause on the routed block of run 014 and changes the model sessions
and their comparison. No layout stage was run again, and the routed
database, DEF, netlist and SPEF kept their SHA-1 (DEF ``db901694``).

1 Paths of est_tvalid
=====================

``est_tvalid`` reaches ten clock-gate enables in the estimate skid buffer
(``u_capture.u_est_skid.u_main`` and ``u_skid``, ``g_group[0]`` to ``[4]``,
ICGx5 and ICGx2) and two flip-flops (``space`` and ``out_valid``). The
worst block figures end at clock-gate enables of ``u_main``, which are
timed as clock-gating checks with the cell's own setup and hold tables
against its ``CLK`` pin. The worst hold path at SS, timed from the port
with no input delay, shows the check (slack is the negative hold figure)::

    Endpoint: u_capture.u_est_skid.u_main.g_group[4].u_gate.u_cell
              (rising clock gating-check end-point clocked by clk)
      43.25    1.34   86.26 v u_capture.u_est_skid.u_main.g_group[4].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_L)
      36.89    2.13  281.63 ^ u_capture.u_est_skid.u_main.g_group[4].u_gate.u_cell/CLK (ICGx2_ASAP7_75t_L)
             -28.24  253.39   library hold time
                    -167.13   slack (VIOLATED)

To find which endpoints carry the difference, one model was written for
each of the twelve endpoints with the checks of the other eleven disabled.
The figures at SS are listed below (ps, the worse of the rising and falling
input). The enables of ``u_skid`` and both flip-flops agree exactly, on the
same cells, checks and clock tree as ``u_main``. The clock-gating check,
the clock latency to the gate and the writer's handling of either are
therefore not the cause.

.. table:: One endpoint a model, SS

   ==================  ============  ============  ===========  ===========
   Endpoint            Setup block   Setup model   Hold block   Hold model
   ==================  ============  ============  ===========  ===========
   u_main g_group[0]   -6.95         0.42          145.33       166.88
   u_main g_group[1]   -6.31         1.11          144.43       166.05
   u_main g_group[2]   -5.04         2.03          143.39       164.55
   u_main g_group[3]   -4.28         3.28          141.97       163.91
   u_main g_group[4]   -26.44        -22.10        167.13       187.38
   u_skid g_group[4]   -80.06        -80.06        165.79       165.79
   space               -38.48        -38.48        163.45       163.45
   ==================  ============  ============  ===========  ===========

2 Cause
=======

The enables of ``u_main`` are all driven by the OAI22 ``_45616_``. It is
the only gate on the way from ``est_tvalid`` to them that has two inputs
fed by the port: ``A1`` through the NAND2 ``_45609_`` and ``B1`` through the
hold buffer ``hold5224`` and the AOI21 ``_45613_``. The two branches reach
the gate at different times (SS, ps from the port)::

    est_tvalid rise -> _45616_/A1  min 54.48  max 68.56
    est_tvalid rise -> _45616_/B1  min 94.06  max 111.54
    est_tvalid fall -> _45616_/A1  min 60.50  max 76.15
    est_tvalid fall -> _45616_/B1  min 105.99 max 125.09

The router times two inputs of a gate that carry one signal as switching
together, by default. The model writer follows one input port at a time
with nothing else switching, so there ``A1`` and ``B1`` carry one signal,
and ``_45616_`` is timed with both inputs moving at once. That makes its
early edge faster and its late edge slower, although the two edges are at
least 25 ps apart. The block's own timing, with every start point live,
does not take the two inputs as one signal, and its figures are the same
under either setting. It times the gate one input at a time, as sign-off
times every gate. With the router set
to time such inputs one by one, the model gives the block's figures
exactly (setup -4.28 and -8.13 ps, hold 165.79 and 167.13 ps for the
rising and falling input at SS), while the block's own figures do not move.
In release 1.1 the enables of ``u_main`` came from an OA21 with the port
on two inputs as well, but there the block's own timing took them as one
signal too, so that model and block agreed under either setting (hold
131.46 ps with the inputs switching together, 131.24 ps one by one, SS).

3 Changes
=========

The router's setting that times inputs one by one is kept in
``tools/views.tcl``, which ``tools/tools.mk`` names as ``VIEWS_HOOK``. Each
corner's model session in ``flow/views.tcl`` and ``scripts/compare_views.tcl``
source it after the SPEF, and the views and trial views stages list it as
an input. The comparison must use the same setting as the models. The new
models against the block timed in the router's default way, compared as in
run 014, differ by up to -5.22 ps at SS, at the clock-to-output of
``hreadyout`` (376.08 against 381.30 ps), where the block has another gate
whose inputs carry one signal.

All input and output ports were then compared at each corner in the same
way as the 48 figures, 878 figures a corner. The ``scan_out`` clock-to-output
was up to 17.6 ps earlier in the models than in the block (``scan_out[5]``,
SS). The model puts the capacitance of the block's own net to each output
port on the output pin (5.12 fF on ``scan_out[5]``). On a small top that
holds the model and loads ``scan_out[5]`` with 4 fF, both the router and
OpenSTA add it to the load (``Total capacitance: 9.1231``), and the
model's early arc then reads 614.24 ps against the block's 614.68 ps. The
comparison had read the arcs at the external load alone. It now reads them at the external load plus the pin's capacitance,
which also moves the other outputs from up to 1 ps early to up to 0.7 ps
late.

4 Results
=========

The last lines of the three comparisons after both changes were::

    COMPARE SS: 48 figures, largest difference 0.72
    COMPARE TT: 48 figures, largest difference 0.49
    COMPARE FF: 48 figures, largest difference 0.43

The largest difference of the 48 figures at each step is listed below (ps).
The row of release 1.1 is from its own build, compared as in run 014.

.. table:: Largest difference, model against block

   ======================================  ======  ======  ======
   Models and comparison                   SS      TT      FF
   ======================================  ======  ======  ======
   Release 1.1                             0.95    0.79    0.60
   Release 1.2, run 014                    20.25   12.68   8.97
   Inputs one by one                       0.98    0.70    0.61
   Inputs one by one, output pin load      0.72    0.49    0.43
   ======================================  ======  ======  ======

The ``est_tvalid`` figures before and after are listed below (ps).

.. table:: est_tvalid, block and model

   ======  ======  ============  ============  ===========  ===========  ===========
   Corner  Figure  Block         Model before  Model after  Diff before  Diff after
   ======  ======  ============  ============  ===========  ===========  ===========
   SS      setup   -4.28         3.28          -4.28        7.56         0.00
   SS      hold    167.13        187.38        167.13       20.25        0.00
   TT      setup   -22.54        -16.42        -22.54       6.12         0.00
   TT      hold    135.13        147.81        135.13       12.68        0.00
   FF      setup   -31.15        -26.90        -31.15       4.25         0.00
   FF      hold    116.38        125.35        116.38       8.97         0.00
   ======  ======  ============  ============  ===========  ===========  ===========

Over all 878 port figures a corner the largest difference is now 1.09 ps
at SS (``scan_out[2]`` clock-to-output max, model later), 0.58 ps at TT and
0.59 ps at FF, and no figure of the 48 is optimistic. Before the change
``est_tvalid`` was the only input over 1 ps, with ``sym_tvalid`` setup at
FF (1.09 ps). The ``est_tvalid`` tables were also checked away from zero
slew, at input and clock slews of 40 and 20 ps, 160 and 80 ps and 10 and
160 ps. The new tables agree with the block within 0.02 ps at each point,
where the old ones were 7.1 to 10.5 ps over on setup and 19.9 to 21.6 ps
on hold.

The models changed on 101 pins at SS, 190 at TT and 88 at FF. No arc asks
for more than before. Beyond ``est_tvalid``, setup and hold fall by up to
1.6 ps (AHB inputs), the late clock-to-output of ``hreadyout`` and
``hresp`` by up to 4.5 ps, and the early arcs from ``rst_n`` and
``hresetn`` rise by up to 10 ps. A top level that is timed with inputs
switching together, as the router does by default, sees these pins up to
that much worse in a flat run than through the models.

5 Not checked
=============

- The figures of ``rst_n`` and ``hresetn``, which are bounded by
  ``set_max_delay`` and differ by up to 266 ps, because the comparison's
  setup figure does not apply to them.
- Sign-off's own timing of the ``est_tvalid`` paths, which its reports do
  not list. Sign-off was not run on the new views.
- How the router decides that two inputs carry one signal, beyond
  ``_45616_`` and the two settings tried here.
- Timers other than the router and OpenSTA reading the output pin's
  capacitance, and mode ``shift``, for which no model is written.
