.. ===========================================================================
.. 005-clean-route.rst : router-clean layout and what limits it
.. ===========================================================================

===============================
005 Clean route and its limits
===============================

Run 004 passed sign-off, but its detailed route ended with 554 violations of
the router's own, and the route stage went on regardless. Its hold margin at
FF (+5.4 ps) and its clock slew at TT (58.3 ps against 60 ps) were thin. This
run removes the violations at their cause, makes the route stage fail on
any violation, and widens both margins. The layout was built with
``make finish`` at 8 threads from commit ``b5a34f4`` and judged with
``signoff run signoff/ncm.toml --record``.

1 Router violations at the notch
================================

Every violation lay on a stream pin. The router counts the notch as an
obstruction, and each pin met the notch edge, so each gave one end-of-line
spacing marker and one short against the notch: 144 of each on M5 (the
``sym_*`` pins on the south edge of the notch) and 133 of each on M4 (the
``est_*`` pins on its east edge). Three entries of the router's report::

    violation type: Lef58SpacingEndOfLine
            srcs: net:sym_tdata[127] obstruction:
            bbox = (47.6240, 83.7000) - (47.7280, 83.7000) on Layer M5
    violation type: Lef58SpacingEndOfLine
            srcs: net:est_tdata[0] obstruction:
            bbox = (97.7400, 87.3200) - (97.7400, 87.4240) on Layer M4
    violation type: Short
            srcs: net:est_tdata[0] obstruction:
            bbox = (97.7390, 87.3600) - (97.7410, 87.3840) on Layer M4

The markers sit on the notch edge itself (y = 83.700 um, x = 97.740 um),
not on the project's routing blockage, which stands 0.2 um inside the
notch. No wire can mend them. Sign-off's routing check counted none of
them, so its pass did not show them. M4 and M5 need 0.04 um of
end-of-line spacing and have an end-of-line keep-out of 0.048 um, so the
stream pins now start 0.1 um inside the notch edge. Their order, layer and
pitch are unchanged. The floorplan check holds each stream pin between
0.048 and 0.2 um from its edge, and fails on a pin that meets the edge
(failure case ``pin_meets_notch`` in ``tests/cases``). The LEF abstract
leaves the strip between each pin and the notch edge free (integration
notes, Section 2).

The route stage now writes ``4_detailed_route.odb`` and stops when the
router's report lists any violation, as the place stage does on its checks.
Run on the clock-tree database of run 004, whose pins still met the notch,
it stopped as intended::

    detailed route: 554 violations
    ROUTE STOPPED: detailed routing leaves 554 violations, listed in .../4_route_drc.rpt

This run's detailed route ended with none.

2 Margins
=========

**Clock slew.** Gates with a full group of 32 registers spread over 35 to
40 um were ICGx4. With the same placement, a build that kept them so gave up
to 62.6 ps of clock slew at TT on the registers of such a gate, over the
60 ps limit. Groups of more than 26 registers now take an ICGx5, and the
worst clock pin at TT in sign-off is 49.9 ps.

**Hold at FF.** The margin was lost in steps between the clock tree and
sign-off, as listed below (worst hold slack of the fast corner, func mode,
in ps). Each stage's figure is its own timer's, on its own parasitics.

.. table:: Fast-corner hold slack by stage

   ============================================  =========  =========
   Stage                                         Run 004    Run 005
   ============================================  =========  =========
   Clock tree, after repair (margin 15 ps)       +15.0      +15.0
   Global route, before repair                   -10.9      -3.5
   Global route, after repair                    +10.6      +20.0
   Detailed route, the flow's extraction         +6.9       +12.6
   Sign-off                                      +5.4       +9.5
   ============================================  =========  =========

Global-route parasitics first cost 11 to 26 ps and are repaired to the
margin asked. Extraction after detailed routing then takes another 4 to
7 ps, and sign-off's extraction, with its own via resistances, 1.5 to 3 ps.
Hold repair at the route stage therefore now asks 20 ps instead of 10. It
inserted 2,356 hold buffers at that stage (1,135 before), and the cell area
grew by 2.9%. Of the 4,842 hold buffers in the layout, 2,539 lead to the SI
pin of a scan flip-flop and 782 to an SRAM pin.

The worst hold path in both runs runs from a register into an SRAM's write
data. In run 005 it is the filter-state write buffer
(``u_fstate.u_buffer.q[21]``) through one INVx4 to ``wd_in[21]`` of all four
filter-state macros (26 fF). The SRAM's typical-only view asks 50 ps of hold
at every corner, and the SRAM clock pin, on its own BUFx8 beside the macro,
is 30 ps later than the buffer's registers. The margin is left at +9.5 ps,
above the 8 ps hold uncertainty that the check already takes. Clocking the
SRAMs from an earlier level of the tree would add hold margin but move the
SRAM read paths by the same amount, and a post-route hold repair would
reroute a passing block. Both were left out.

**Setup at SS.** With the pins moved, placement changed, and the flow's
routed setup slack fell from 48.0 to 21.6 ps with a repair margin of 10 ps
after the clock tree and 5 ps at the route stage. Repair stops once every
path has its margin, so the margins are now 35 and 25 ps. A build with
them on the same placement gave 41.2 ps in the flow for 0.4% more cell
area, and sign-off gives +46.9 ps.

3 What limits the design
========================

The figures below are from ``make limits`` on the final layout
(``build/pnr/limits``), which times one corner and one mode in a session on
the flow's extracted parasitics. Sign-off's figures, on its own extraction,
are given where they differ.

.. table:: Worst setup paths, SS, func (flow +41.2 ps, sign-off +46.9 ps)

   ==========  ==========  =========  =========  ===========================================================
   Slack (ps)  Cells (ps)  Wire (ps)  Skew (ps)  Start and end
   ==========  ==========  =========  =========  ===========================================================
   +41.2       783.5       3.6        -47.9      ``u_dirgen.u_phase.q[0]`` to ``u_dirgen.u_angle.q[15]``
   +41.9       783.8       2.1        -43.4      rotator 1, micro-rotation 4 to 5
   +42.0       767.3       3.7        -47.9      ``u_dirgen.u_phase.q[0]`` to ``u_dirgen.u_angle.q[13]``
   +42.7       764.9       7.1        -47.1      ``u_dirgen.u_phase.q[13]`` to ``u_dirgen.u_angle.q[9]``
   +43.6       757.7       3.8        -41.0      rotator 3, first stage to micro-rotation 2
   ==========  ==========  =========  =========  ===========================================================

Logic dominates every one of them: the angle unit's multiply by 2 pi and the
rotators' add-and-shift stages fill the period. The skew column is the
capture clock less the launch clock. It is negative on these paths, since
the launching registers are clocked later than the capturing ones, and
reconvergence pessimism of 20 to 35 ps is credited back on each.

.. table:: Worst hold paths, FF, func (flow +12.6 ps, sign-off +9.5 ps)

   ==========  ==========  =========  =========  ===========================================================
   Slack (ps)  Cells (ps)  Wire (ps)  Skew (ps)  Start and end
   ==========  ==========  =========  =========  ===========================================================
   +12.6       68.7        19.9       +28.7      ``u_fstate.u_buffer.q[21]`` to F2 ``wd_in[21]``
   +13.4       67.4        17.1       +27.7      ``u_fstate.u_buffer.q[53]`` to F0 ``wd_in[53]``
   +14.1       64.3        23.5       +26.5      ``u_fstate.u_buffer.q[72]`` to F2 ``wd_in[72]``
   +14.1       67.4        24.0       +30.0      ``u_fstate.u_buffer.q[53]`` to F2 ``wd_in[53]``
   +14.6       67.4        19.3       +28.8      ``u_fstate.u_buffer.q[53]`` to F1 ``wd_in[53]``
   ==========  ==========  =========  =========  ===========================================================

These are set by the clock (the SRAM clock buffer) and by the SRAM's 50 ps
hold requirement, as described in Section 2. In mode ``shift`` the five
worst hold paths at FF are the same, since hold is timed at the same clock
edges. Its five worst setup paths at SS run from ``rst_n`` to ``rpt_tvalid``,
``est_tready`` and ``sym_tready`` and from ``hresetn`` to ``hresp`` and
``hreadyout`` (+1,539 to +1,584 ps against the 10 ns shift period), logic
through the reset gating of those outputs. The worst setup path of the fast
corner (+246.7 ps) runs from ``rpt_tready`` to a filter-state macro's read
enable, the ``pipe_en`` path of the specification's Section 6.

Electrical limits are far from binding. The nearest to its slew limit is the
hold buffer ``hold7062`` (227 ps of 320 ps at SS), the nearest to its
capacitance limit drives 11.3 fF of 23.04 fF, and neither the Liberty nor the
constraints limit fanout (the largest is 64, on a buffer inserted by
repair). The clock pins nearest the 60 ps clock-slew bar at TT are the
registers of one ICGx2 of rotator 2's direction register (52.4 ps in the
flow, 10 registers over 17.5 x 18.4 um), and in sign-off a register of the
RSSI metadata (49.9 ps). Gates with 10 registers or fewer stay ICGx2, since
the worst of them keeps 7.6 ps to the bar.

4 Before and after
==================

The figures of both routed runs are compared below. DRC is counted by the
router and by sign-off.

.. table:: Routed runs 004 and 005

   ==================================  ==========  ==========
   Figure                              Run 004     Run 005
   ==================================  ==========  ==========
   Router violations after routing     554         0
   Sign-off routing and DRC markers    0           0
   Setup slack, func SS (ps)           +52.2       +46.9
   Hold slack, func FF (ps)            +5.4        +9.5
   Hold slack, func TT (ps)            +19.7       +26.0
   Clock slew, worst pin at TT (ps)    58.3        49.9
   Clock skew, sign-off (ps)           38.6        34.3
   Port-register skew, SS (ps)         15.6        17.3
   IR drop, VDD (%)                    1.45        1.27
   Power, workload (mW, estimate)      77.8        78.6
   Placed cells                        48,440      50,345
   Cell area (um2)                     7,048       7,252
   SLVT share                          15.1%       15.5%
   ==================================  ==========  ==========

Sign-off gave ``SIGNOFF PASS ncm: 28 passed`` on this layout (not
applicable: frozen, antenna, rebuilt, levels, faults, record) and wrote its
figures to ``runs/signoff.csv``. Not judged on this kit, as in run 004:
antennas (ASAP7 has no antenna rules) and device-level LVS (no ASAP7 LVS
deck, so metal and vias were traced to the cells' pins). DRC ran on 79 of
the die's 392 windows. SRAM timing and power rest on the typical-only view
and are estimates.
