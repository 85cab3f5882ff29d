# Buckbean-NCM

Buckbean-NCM (`ncm`) is the LTE neighbor-cell measurement engine of a handset
modem. It takes the FFT output of four receive antennas, removes the serving
cell's reference signal, and reports RSRP and RSRQ of up to 16 neighbor cells
over a 25-RB measurement bandwidth. It is one hard macro in ASAP7 with a core
clock of 1.125 GHz (1.2 GHz in speed grade 1200), an AHB-Lite register port
at 400 MHz, eight
`fakeram_256x128` SRAMs and 41,539 standard cells at synthesis (46,844
after scan, clock tree, repair and the Vt recovery, without taps, 720 of
them spare cells), in a 279.18 x 139.59 um outline with its north-west
corner notched (97.74 x 55.89 um) for the FFT's output buffer.

![Routed layout](doc/layout.png)

**Status: signed off, release 1.4.** The block has two speed grades on one
footprint. Grade 1125 has two revisions: revision 1 is the layout of
release 1.2, with the hand-off views under `views/`, and revision 2 (`ID`
0x4E434D02, `STATUS.SAT`) is built in metal and vias on its spares, with
its own timing models and chain list under `views/rev2/` (abstract and SDC
shared). Grade 1200 is revision 2's function built from RTL at 1.2 GHz on
base layers of its own, with its timing models, SDC and chain list under
`views/g1200/` and the shared abstract `views/ncm.lef`. One `make signoff`
from a clean clone of commit `1dd5062` rebuilt all three and gave `SIGNOFF
PASS ncm`, `SIGNOFF PASS ncm_rev2` and `SIGNOFF PASS ncm_1200`, with the
release bars judged (`--release`), and the project's own checks passed on
each (run 020, `runs/020-release-1.4.rst`). The metal-only trial passes
its sign-off on the same build. Releases 1.0 to 1.3 stay at
their commits (`9f8f20e`, `8998f65`, `441086a`, `e61b1ad`), and grade 1125
rebuilds release 1.2's layout bit for bit. Every target of the
specification is met on both grades. Leakage at TT, a target of release
1.1, is still not met and stands in `signoff/pending`. SRAM timing and
power rest on the kit's typical-only `fakeram_256x128` views, so the
figures that involve the macros are estimates.

## Targets and results

The table compares each target of the specification with the measured
figure of revision 1. Figures marked 014 come from the clean `make
signoff` of run 014 (commit `441086a`). The clean `make signoff` of run
017 rebuilt the same layout bit for bit and gave the same figures, and
revision 2's are in the next section.

| Target | Limit | Measured | Run, commit | From |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 0.888 ns | +32.9 ps slack (func), +1,485 ps (shift) | 014, `441086a` | sign-off slack |
| Hold, FF and SS (TT also reported) | >= 0 | +10.6 ps at FF, +33.5 ps at SS, +20.7 ps at TT | 014, `441086a` | sign-off slack |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | 014, `441086a` | sign-off slack, crossings |
| Symbol time, 16 cells, first RE read to last state write | <= 1,800 cycles (goal) | 1,722 cycles | 014, `441086a` | sign-off goals, bench `+test=workload` |
| Outline, bounding box | <= 38,971 um2 (goal) | 38,970.7 um2 (279.18 x 139.59 um) | 014, `441086a` | sign-off goals |
| Notch | 35% x 40% of the die | 97.74 x 55.89 um (35.0%, 40.0%) | 014, `441086a` | `make check` |
| Cell gap | <= 8 cycles | 4 cycles | bench, `ef468b0` | specification, Section 4.2 |
| SLVT share of cells | <= 28% | 6.2% (2,914 of 46,844) | 014, `441086a` | `make vt-mix` on the routed DEF |
| Core-domain skew | <= 80 ps | 51.2 ps (project script), 38.8 ps (sign-off) | 014, `441086a` | `scripts/clock_skew.tcl`, sign-off clocks |
| Starting utilization of the notched core | 54% | 54.8% at floorplan (17,870 of 32,608 um2), 55.6% placed | 014, `441086a` | floorplan stage, `make check` |
| Static IR drop per rail, 3 mW per SRAM | <= 3% | 1.26% (worst rail) | 014, `441086a` | sign-off ir |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | 014, `441086a` | sign-off routing |
| Port delays (400, 355, 1,250 ps) | locked limits | met in both modes | 014, `441086a` | sign-off sdc, slack |
| Router violations | 0 | 0 | 014, `441086a` | route stage |
| Coverage, mutants | 90% / 26 of 30, 14 of 20 | 99.3% lines, 98.8% branches / 29 of 30 (28 by the design's bench alone), 19 of 20 | 014, `441086a` | sign-off coverage, mutants |
| Power, workload run (estimate) | none | 72.5 mW | 014, `441086a` | sign-off power |

## Release 1.4

Release 1.4 adds speed grade 1200 for the premium handset: revision 2's
function (`ID` 0x4E434D02, `STATUS.SAT`) built from its RTL at 1.2 GHz, on
base layers of its own and under the released abstract, so that the
modem's top level takes either grade into the same place. Grade 1125
(releases 1.0 to 1.3) stays as released: `rtl/`, the bench, the model and
revision 2's patches are unchanged, and `make signoff` still rebuilds
release 1.2's routed DEF and netlist to `eco/start.sha1`. Each grade has
one settings file, `flow/settings_1125.tcl` and `flow/settings_1200.tcl`,
which the constraints, synthesis and every layout stage read, and grade
1200 builds in `build/g1200` (`make g1200`, `make g1200-signoff`) and signs
off with `signoff/ncm_1200.toml`. The grade closes on revision 2's RTL
unchanged, with Vt, sizing and clock-tree settings of its own, so it has
no RTL patch of its own.

The table compares grade 1125, revision 2 (run 017, the layout of release
1.3, which run 020 rebuilt bit for bit), with grade 1200 (run 020, the
layout of run 019 rebuilt bit for bit).

| Figure | Grade 1125, revision 2 (run 017) | Grade 1200 (run 020) |
|---|---|---|
| Period, core clock, SS | 0.888 ns (1.125 GHz) | 0.833 ns (1.2 GHz) |
| Setup slack, SS func, and worst path | +32.9 ps, filter-state bank select into the state registers | +34.9 ps, `rst_n` through the reset gating to `sym_tready` |
| Hold slack, FF, and worst path | +10.6 ps, a scan hop into `u_regs.serv_pci` | +10.7 ps, filter-state write buffer into SRAM write data |
| SLVT share of cells (routed) | 6.2% | 8.1% |
| Cells at synthesis / routed | 41,551 / 46,844 | 41,655 / 47,405 |
| Standard-cell area | 6,951 um2 | 6,965 um2 |
| Hold buffers (`make reports`) | 1,879 | 2,266 |
| Core skew, sign-off (project script, routed DEF) | 58.7 ps (75.8 ps) | 40.3 ps (48.7 ps) |
| Clock insertion delay, SS (sign-off) | 322 ps | 250 ps |
| Static IR drop, worst rail | 1.26% | 1.54% |
| Power at the workload, TT (estimate) | 72.46 mW | 75.22 mW |
| Power without the SRAMs | 22.04 mW | 23.17 mW |
| Energy per symbol (workload power times symbol time) | 110.8 nJ | 107.9 nJ |
| Leakage, TT (`make reports`) | 1.057 mW (standard cells 0.025) | 1.063 mW (standard cells 0.032) |
| Leakage, SS 100 C (`make reports`) | 1.234 mW (standard cells 0.202) | 1.276 mW (standard cells 0.245) |
| Utilization of the core (sign-off) | 48.2% | 48.2% |
| Wire length | 288,612 um | 286,491 um |
| Symbol time, 16 cells | 1,722 cycles, 1.529 us | 1,722 cycles, 1.434 us |

The routed layout of grade 1200 (`make image-g1200`):

![Grade 1200](doc/g1200.png)

What changed in the flow:

- The functional constraints take the period and the crossing bounds from
  the grade's settings. Grade 1200 bounds the AHB-Lite held address, write
  data and read data by two periods of the sampling clock less 160 ps, and
  the synchronizer inputs by one period of their capturing clock
  (specification, Section 7.4). The crossing bench `tests/crossing` checks
  the premise of that bound at every sample on the grade's RTL, covers
  data that change within a period of the first stage's edge, and fails on
  a one-stage synchronizer (`make crossing-fault`). Grade 1125 keeps its
  bound of one core period.
- The grade's settings differ from grade 1125's in the period, the crossing
  bounds, the feed of one SRAM clock buffer, a slew repair and second hold
  pass after hold repair on global routes, and hold-aware Vt recovery with
  its own floors (specification, Section 10.12, runs 018 and 019).
- The finish stage now fails on any pin over its slew or capacitance limit
  on extracted wires, which sign-off saw on grade 1200's first layout.
- `make signoff` builds the layouts of both grades, runs the three sign-off
  configurations side by side (5 jobs each), then the project's own checks
  and reports on each.
- `make worst-paths` writes the worst-path and risk-path tables of a
  layout, one corner a session.

Open or estimated:

- Grade 1200's own margins (+10 ps setup, +8 ps hold over sign-off) are
  met with +34.9 and +10.7 ps. Hold is the closer one: Vt recovery costs
  up to 2 ps of hold on paths that it does not touch, and its floor of
  10 ps rests on the 1.2 ps by which the flow's hold exceeded sign-off's on
  the grade's first layout (run 019).
- The M6 and M7 rule of the specification, Section 6, is not applied to
  the `pipe_en` tree in either grade. In grade 1200 the paths from
  `rpt_tready` to the clock-gate enables keep +80.3 ps at SS on the routed
  layout, so no report asked for it.
- The crossing bench checks the edge counts behind the bound at zero
  delay. Skew, the 160 ps allowance and metastability are not simulated,
  and `hrdata` loads during a fabric reset, whose value is never returned,
  are counted but not checked.
- For an output port the flow's timer and sign-off take different
  registers as the mean clock arrival, so the flow reads the clocked path
  from `u_core_reset.stage2` to `sym_tready` at +16.1 ps, at least 19 ps under
  sign-off. This was not traced further (run 019).
- Grade 1125's Vt recovery swapped 88 clock gates in generate blocks to
  RVT, against the intent of its script, and keeps them, since its layout
  is released. Its clock slew passes sign-off.
- Mutants 14 and 95 survive on grade 1200's sources as on grade 1125's,
  with the same proof status (below). Sign-off's `rtl` check rests on
  random simulation for 455 of 29,777 compare points.
- Leakage at TT stays pending (`leakage_tt_mw`) for both grades, and the
  SRAM figures remain estimates from the typical-only views.

## Release 1.3

Release 1.3 adds revision 2 of the block, a change of function that
firmware sees, made after tape-out in metal and vias on the spare cells of
release 1.2. The released RTL, testbench, model and scripts are unchanged,
and `make signoff` still rebuilds release 1.2's layout bit for bit. The
change is a set of patches in `eco/rev2/` that make applies to copies, the
change list `eco/rev2.changes` that the metal-only stage makes on the
routed layout, and the configuration `signoff/ncm_rev2.toml` (`make rev2`,
`make rev2-signoff`). Its figures are measured against release 1.2 (commit
`441086a`, run 014).

| Figure | 1.2, run 014 (`441086a`) | Revision 2, run 017 | Target | Met |
|---|---|---|---|---|
| Function | `ID` 0x4E434D01, `STATUS` bits 1:0 | `ID` 0x4E434D02, `STATUS.SAT` (bit 2) | interface, Section 3.3 | yes |
| Spares used, by kind | none | 27 in clusters c20, c25, c31: 6 NOR2, 5 NAND2, 6 INV, 3 AOI21, 3 OAI22, 1 XOR2, 1 BUF, 2 SDFH | spares only | yes |
| Distance from each spare to the pins it joins | none | 0.6 to 49.0 um | | |
| Wire added | none | +514.1 um over the block | | |
| Nets rerouted | none | 48, no other net moved by the router | held to 48 (goal) | yes |
| Cells added, moved, resized | none | none (27 spares renamed) | none (goals) | yes |
| Setup slack, SS func | +32.9 ps | +32.9 ps | >= +25 ps | yes |
| Hold slack, FF | +10.6 ps | +10.6 ps | >= +8 ps | yes |
| Core-domain skew, sign-off (project script) | 38.8 ps (66.5 ps on the routed DEF) | 58.7 ps (75.8 ps on the routed DEF) | <= 80 ps | yes |
| Hold buffers | 1,879 | 1,879 (none added) | <= 2,400 | yes |
| Power without the SRAMs, workload, TT | 22.03 mW | 22.04 mW | reported | |
| Chain lengths | 1,346 to 1,347 (7 chains of `clk`), 84 (`hclk`) | chain 6 1,349, the others unchanged | full scan | yes |
| Liberty against block timing, largest difference SS / TT / FF | 20.3 / 12.7 / 9.0 ps (models of run 014), 0.72 / 0.49 / 0.43 ps (rebuilt, run 015) | 0.72 / 0.49 / 0.43 ps | | |
| Setup figure of `rpt_tready`, SS model | 119.47 ps | 121.67 ps | | |
| Mutants caught, all / control | 29 of 30 (28 by the design's bench alone) / 19 of 20 | 29 of 30 / 19 of 20 of its own draw, the same by the design's bench alone; mutant 14 proved invisible under a stated spacing of its starts (run 017) | 26 of 30 / 14 of 20 | yes |

Revision 2's spares (discs) and rerouted nets, at the north-east of the
block (`make image-rev2`):

![Revision 2](doc/rev2.png)

What changed in the flow and the design:

- The metal-only stage takes named spares under new names, makes nets,
  connects and cuts pins, splices a flip-flop into a chain and ties off a
  cell (specification, Section 10.10). The trial of release 1.2 still
  passes its sign-off with the extended stage.
- The stage starts only from the released layout: it compares the SHA-1 of
  the routed DEF and netlist with `eco/start.sha1`, and both metal-only
  configurations hold the start's SHA-1 to that file. Rebuilds at 2, 4 and
  6 threads equalled the release's at 8.
- The spare check knows spares by master and place against the start
  layout, and counts a renamed spare as a used one of its cluster. The
  frozen figures of revision 2 are held by goals to the counts of its
  change list, which a stray change was seen to fail (run 016).
- The Liberty models now time the inputs of a gate one by one, as sign-off
  does. The models of release 1.2 had timed two branches of `est_tvalid`
  that meet at one gate as switching together, and asked up to 20.3 ps
  more than the block (run 015). The views of release 1.2 were rebuilt
  with this, and its layout is unchanged.
- The floorplan check reads a routed layout too (it never ended on one
  before), and the scan-shift bench takes its chain lengths from the
  chain list of the views.

Open or estimated:

- A `STATUS.SAT` set one cycle late would not be caught by the bench,
  since the bridge latency is not specified and the bench reads only the
  ports (run 016).
- The own equivalence script does not decide on the routed netlist; the
  proof of revision 2 rests on sign-off's `equiv` and `rtl` checks.
- With clusters c20, c25 and c31 used, cells at the east end of the north
  strip lie up to 49.0 um from an unused cluster; the reach check, which
  counts used clusters, passes at 28.9 um.
- `sat_event` clocks from the leaf nearest its spare, which arrives early,
  and sign-off's skew rises from 38.8 to 58.7 ps.
- Mutant 14 (the divider compares its step count with 17) is proved to
  change no output by induction (`make mutant-proof`), under the
  assumption that two RSRP results reach the divider at least 18 ticks
  apart. The sequencer spaces cells by 104 ticks, which is reasoning on
  the RTL and not part of the proof.
- Mutant 95 (`found` stuck at 1 in the sequencer's `next_load`) still
  survives. After a search that finds no entry, it loads entry 0 into the
  next-cell register and starts the reference-signal generator on it, and
  the next successful search loads both again before the cell switches.
  By reasoning on the RTL, only a successful search two ticks after the
  miss would show it, which needs a symbol buffer of 300 beats refilled in
  about 20 ticks. A proof on the sequencer alone (`make
  mutant-proof-seq`) ends undecided at its time-out of 900 s, so that
  target fails. The satresets run of revision 2's bench now
  checks the restart flag across a search miss. It catches the same fault
  on the `preload` term (run 017).
- The items listed open for release 1.2 below stand, except for the Liberty
  difference, which run 015 traced and fixed, and the spare check, which
  now counts a rebuilt register's spare as used.

## Release 1.2

Release 1.2 adds spare cells and a metal-only change stage to the block on
the footprint of release 1.0, and gates the clock of the cell table. The
function at the ports is unchanged. Its figures are measured on the final
layout against release 1.1 (commit `8998f65`, run 009), which `git
checkout 8998f65 && make signoff` rebuilds.

| Figure | 1.1, run 009 (`8998f65`) | 1.2, run 014 (`441086a`) | Target | Met |
|---|---|---|---|---|
| Spare clusters, cells, area | none | 48 clusters, 720 cells, 100.8 um2 (1.47% of the cell area) | 1% to 3% | yes |
| Worst reach to a complete cluster (`make spare-reach`) | none | 28.9 um | <= 30 um | yes |
| Cell-table registers gated | 0 of 647 | 548 of 647, 37 gates (99 counters and status registers stay on the tree) | gated | yes |
| Power without the SRAMs, workload, TT | 23.37 mW | 22.03 mW | <= 23.37 mW | yes |
| Leakage, TT (sign-off) | 1.06 mW (standard cells 0.027) | 1.06 mW (standard cells 0.025) | <= 0.76 mW (release 1.1) | no |
| Leakage, SS 100 C (`make reports`) | 1.25 mW (standard cells 0.215) | 1.23 mW (standard cells 0.202) | reported | |
| Standard-cell area, with the spares | 6,872 um2 | 6,951 um2 | <= 7,252 um2 | yes |
| Hold buffers (`make reports`) | 1,816 | 1,879 | <= 2,400 | yes |
| Setup slack, SS func | +34.0 ps | +32.9 ps | >= +25 ps | yes |
| Hold slack, FF | +13.1 ps | +10.6 ps | >= +8 ps | yes |
| Trial of metal-only changes (`make eco-trial`) | none | 10 changes, 13 spares, 3.5 to 14.2 um to the spare, 3.0 to 35.5 um of wire added, `SIGNOFF PASS ncm_eco_trial: 31 passed` with frozen judged, setup +30.6 ps, hold +10.6 ps | SIGNOFF PASS, frozen judged | yes |

The spare clusters are marked on the routed block below (`make
image-spares`).

![Spare clusters](doc/spares.png)

What changed in the flow and the design:

- Spare clusters are placed and fixed at the floorplan stage before the
  functional cells: a staggered 32 x 16 um lattice west and north of the
  macro row, three in each macro pin channel and east of the row, one at
  the notch corner (specification, Section 10.9). Their inputs are tied to
  the cluster's TIELO and their outputs open. They are neither on the
  clock tree nor on the chains, and every stage and check of the project
  knows them by the prefix `spare_` (run 012).
- `scripts/spare_reach.py` measures on a DEF that every cluster is complete
  and fixed, the spare share of the cell area and the reach of every cell
  to a complete cluster. It runs in CI on the placed DEF and in `make
  signoff` on the routed one, where every spare must also be free.
- The metal-only stage `flow/metal_eco.tcl` makes a change list on the
  routed database with the nearest free spares, routes only the changed
  nets again, extracts, times and writes every view (`make metal-eco`,
  `make metal-eco-views`). `make eco-trial` rebuilds a trial of ten
  function-preserving changes and runs its own sign-off configuration,
  `signoff/ncm_eco_trial.toml`, whose frozen table starts from the routed
  DEF (run 013).
- The cell table, `SERV_PCI` and the restart write bits load through 37
  clock gates on their write strobes (RTL commit `cc1dcae`, reason from the
  clock-gating report of run 009). The clock tree of `clk` fell from 255 to
  148 buffers and the clock network from 5.02 to 4.44 mW.
- The flow's timer reads both modes' constraints again after extraction,
  which brought its hold at FF within 2 ps of sign-off in both the Vt
  recovery and the finish stage. `make timer-correlation` puts the flow's
  and sign-off's worst endpoints side by side (run 010).
- A second bench of the block (`tests/restart`) catches a surviving mutant
  of the restart flags (run 011).

Open or estimated:

- Leakage at TT is 1.06 mW against the 0.76 mW of release 1.1's target. The
  typical-only view of the eight SRAMs alone states 1.031 mW. The row
  `leakage_tt_mw` in `signoff/pending` keeps it listed.
- The flow's timer still reads setup about 4 ps below sign-off, from the
  router's extraction and its timing of inputs on one net (run 010), and
  its hold can read up to 3.8 ps above sign-off on single endpoints.
- The hold margin at FF fell from +13.1 to +10.6 ps: the worst path is a
  scan hop into `u_regs.serv_pci`, whose registers now sit on a clock gate
  of their own.
- The Liberty models differ from the block's own timing by up to 20.3 ps
  (SS) at `est_tvalid`, whose paths end at clock-gate enables; the models
  are the more pessimistic there. Release 1.1's largest difference was
  0.95 ps. The cause was not traced.
- After a register is rebuilt from a spare, the replaced flip-flop carries
  the spare's name and counts as a free spare at the old register's place
  (the trial's check reports 12 spares used for 13 taken). A replaced
  register of another drive or Vt than the spare would be reported as a
  spare of the wrong cell. The metal-only stage has no recipe for cells
  such as OAI221 or AO32, and no change of function was tried.
- The 99 counters, status and read-data registers of the register unit
  stay on the free clock.
- SRAM timing and power rest on the kit's typical-only `fakeram_256x128`
  views, with a 10% derate at each corner. Every path and Liberty arc
  through an SRAM, and the power and IR figures, are estimates. Sign-off
  adds the specification's 3 mW per SRAM to the view's own figure, so the
  power figure is high (integration notes, Section 4).
- ASAP7 has no antenna rules and no device-level LVS deck, so sign-off
  checks neither. Its DRC runs on 79 of the die's 392 windows.
- The Liberty models leave out the bound of two `hclk` periods from
  `hresetn` to `hreadyout` and `hresp`, so they are tighter than the block
  there.
- Two mutants survive (divider step count, table search with no match).
  Both change no output under any input by reasoning on the RTL, which no
  tool has proved. The restart bench is an extra bench, which sign-off does
  not count at a release; the design's bench alone catches 28 of 30.
- Four rotators are built. Two are allowed, but that build was not made.
- The plan's M6 and M7 layer rule for the `pipe_en` tree is not applied,
  since the path meets its budget without it (specification, Section 6).

## Release 1.1

Release 1.1 recovers power and area on the footprint of release 1.0, and
the block's function is unchanged. Its targets are measured on the final
layout, power as sign-off measures it (workload run, TT), against release
1.0 (commit `9f8f20e`, run 006), which `git checkout 9f8f20e && make
signoff` rebuilds.

| Figure | 1.0, run 006 (`9f8f20e`) | 1.1, run 009 (`8998f65`) | Target | Met |
|---|---|---|---|---|
| Hold buffers (`make reports`) | 4,842 | 1,816 | <= 2,400 | yes |
| Leakage power, TT (sign-off) | 1.08 mW | 1.06 mW (standard cells 0.050 to 0.027 mW) | <= 0.76 mW | no |
| Power without the SRAMs, workload, TT | 28.04 mW | 23.37 mW | <= 26.6 mW | yes |
| Standard-cell area | 7,252 um2 | 6,872 um2 | <= 7,252 um2 | yes |
| Leakage, SS 100 C (`make reports`) | 1.39 mW (standard cells 0.36) | 1.25 mW (standard cells 0.22) | reported | |
| Setup slack, SS func | +46.9 ps | +34.0 ps | >= +25 ps | yes |
| Hold slack, FF | +9.5 ps | +13.1 ps | >= +8 ps | yes |

What changed in the flow and the design:

- The capture beat and RSSI stages and the time filter's state delay line,
  pair records and pair operands load only with their stage's valid bit
  (RTL, `rtl/ncm_capture.sv`, `rtl/ncm_tfilter.sv`). Their gates were open
  in 97.7% of the cycles, their data valid in 15% and 40%. The mean enable
  duty of the gated registers fell from 0.80 to 0.57 (run 008).
- After the clock tree, each scan chain is stitched again in clock-net
  order, which cut the hops between clock nets from 5,477 to 665 and the
  scan hold buffers from 2,538 to 395 (run 007).
- Each SRAM clock buffer is fed one tree level above the register leaf, so
  the SRAMs are no longer clocked later than the registers that write them
  (SRAM hold buffers 782 to 158).
- Hold repair may use the kit's hold cells, and setup repair on global
  routes runs only when a path misses its margin.
- A Vt recovery stage after routing (`flow/eco.tcl`) swaps SLVT and LVT
  cells to RVT, or SLVT to LVT, where the paths keep 32 ps at SS (SLVT cells
  7,788 to 3,104).
- The floorplan takes the pins from the released abstract, so the abstract
  stays equal to `views/ncm.lef`.
- The route stage's violation count also reads the router's summary line,
  and the stage stops when neither can be read.

Release 1.1 left the cell table ungated and listed leakage at TT as not
met. The first is done in release 1.2, and the open items that still apply
are listed there.

## Release 1.0

Release 1.0 (commit `9f8f20e`, run 006) delivered the RTL and its
testbench, the constraints of both modes, the flow from synthesis to GDS,
and the hand-off views of the routed block. The text views (LEF, SS/TT/FF
Liberty, the SDC of both modes and the scan chain list) are committed under
`views/`, and sign-off holds them equal to the ones that `make views`
builds. GDS, the scan-inserted netlist and SPEF are built by `make views`
and are not committed. The integration notes (`doc/integration.rst`) give
pins, clocks, supply, power, scan and the views. Release 1.1 keeps its
abstract and rebuilds the other views.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `tests/` | four-state reset, scan shift, restart flag and bridge crossing benches, the induction proof of a surviving mutant, failure cases of the checks |
| `constraints/` | SDC of the modes `func` and `shift`, which take the period and crossing bounds of the speed grade |
| `flow/` | layout stages (floorplan with spare clusters, place, cts, route, eco, finish, views, metal-only change), their settings, and the settings of each speed grade (`settings_1125.tcl`, `settings_1200.tcl`) |
| `tools/` | synthesis, equivalence and simulation commands, tool versions |
| `scripts/` | the project's own checks and reports (floorplan and scan, skew, Vt mix, spare reach, views, limits, worst paths, hold buffers, leakage, clock gating, timer correlation, pictures) |
| `signoff/` | sign-off configurations of the block, of revision 2, of the metal-only trial and of speed grade 1200, locked limits |
| `views/` | committed text views for integration, written by `make views`, revision 2's own under `views/rev2/` and grade 1200's under `views/g1200/` |
| `doc/` | specification, interface, integration notes, review table, layout pictures |
| `runs/` | run table, records and recorded sign-off figures |
| `eco/` | change lists of metal-only changes (the trial, revision 2), revision 2's patches of the RTL, model and testbench, and the SHA-1 of the released layout |

## Use

The required tools are the machine's EDA tools (listed with their versions
and the step each runs in `tools/README.rst`), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout for the GDS merge, and the
`signoff` command, which is the project's sign-off. `build/` is a link to a
folder under `/var/cache`, made by the first `make` if it is missing. The
test command, which CI runs, is

    make ci

It runs `signoff run signoff/ncm.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the
equivalence proof of the synthesized netlist against the RTL,
`signoff run --early` on the placed DEF, the floorplan and scan check, the
SLVT share, the spare reach, the four-state reset simulation, the restart
bench, the scan shift through all eight chains, revision 2's patched bench
on its patched RTL (which fails when a patch no longer applies), the
proof of mutant 14 (`make mutant-proof`), and for speed grade 1200 the
same sign-off groups on its sources, the flow through placement with
`signoff run --early`, the bridge crossing bench on its RTL, and the
crossing bench's failing case (`make crossing-fault`).

The hand-off commands are

    make views       # LEF, SS/TT/FF Liberty, SDC of both modes, netlist, scan chain list, SPEF
    make signoff     # RTL to GDS, views, limits report, sign-off, the project's own checks and reports
    make eco-trial   # the trial of metal-only changes on the routed block, and its sign-off
    make rev2        # revision 2 on the released layout, with its views
    make g1200       # speed grade 1200 from revision 2's sources, with its views and limits

`make views` writes into `build/pnr/views/` and checks each view.
`make views-update` copies the text views into `views/` after a layout
change. `make signoff` rebuilds every stage whose inputs changed, writes
the limits report (`make limits`: worst paths, electrical margins, clock
slew and insertion delay by corner and mode), runs the whole sign-off and
then the project's own checks and `make reports` (hold buffers by padded
path, leakage at TT and SS 100 C, clock-gate coverage and clock power).
It builds the layouts of grade 1125 (with revision 2) and of grade 1200
side by side, runs the sign-off of `ncm`, `ncm_rev2` and `ncm_1200` side by
side with 5 jobs each (`SIGNOFF_JOBS`), then the own checks of each.
`SIGNOFF_FLAGS=--release` judges the release bars in the same runs. The
thread count of the layouts is pinned to 8, with which they repeat bit for
bit. `make worst-paths` writes the worst setup and hold paths and the risk
paths of a layout as tables. The block is one level, so there is no flat
timing across a hierarchy. `make image-final` redraws the picture above
and `make image-spares` the picture of the spare clusters
(`doc/spares.png`).

A metal-only fix is a change list `eco/NAME.changes` made by `make
metal-eco ECO_NAME=NAME` in `build/eco_NAME`, with its views from `make
metal-eco-views ECO_NAME=NAME` and a sign-off configuration of its own like
`signoff/ncm_eco_trial.toml` (integration notes, Section 9).
