# Buckbean-NCM

Buckbean-NCM (`ncm`) is the LTE neighbor-cell measurement engine of a handset
modem. It takes the FFT output of four receive antennas, removes the serving
cell's reference signal, and reports RSRP and RSRQ of up to 16 neighbor cells
over a 25-RB measurement bandwidth. It is one hard macro in ASAP7 with a core
clock of 1.125 GHz, an AHB-Lite register port at 400 MHz, eight
`fakeram_256x128` SRAMs and 41,499 standard cells at synthesis (46,453
after scan, clock tree, repair and the Vt recovery, without taps), in a
279.18 x 139.59 um outline with its north-west corner notched (97.74 x
55.89 um) for the FFT's output buffer.

![Routed layout](doc/layout.png)

**Status: signed off, release 1.1.** One `make signoff` from a clean clone
of commit `8998f65` rebuilt every stage and gave `SIGNOFF PASS ncm: 30
passed`, the project's own checks passed, and `signoff run --release`
passed on the same layout (run 009, `runs/009-release-1.1.rst`). Release 1.1 keeps the
footprint of release 1.0 and meets every target of the specification.
Of the release's own targets, leakage at TT is not met and stands in
`signoff/pending` (Release 1.1 below). SRAM timing and power rest on the
kit's typical-only `fakeram_256x128` views, so the figures that involve the
macros are estimates.

## Targets and results

The table compares each target of the specification with the measured
figure. Figures marked 009 come from the clean `make signoff` of run 009
(commit `8998f65`).

| Target | Limit | Measured | Run, commit | From |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 0.888 ns | +34.0 ps slack (func), +1,484 ps (shift) | 009, `8998f65` | sign-off slack |
| Hold, FF and SS (TT also reported) | >= 0 | +13.1 ps at FF, +35.3 ps at SS, +24.2 ps at TT | 009, `8998f65` | sign-off slack |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | 009, `8998f65` | sign-off slack, crossings |
| Symbol time, 16 cells, first RE read to last state write | <= 1,800 cycles (goal) | 1,722 cycles | 009, `8998f65` | sign-off goals, bench `+test=workload` |
| Outline, bounding box | <= 38,971 um2 (goal) | 38,970.7 um2 (279.18 x 139.59 um) | 009, `8998f65` | sign-off goals |
| Notch | 35% x 40% of the die | 97.74 x 55.89 um (35.0%, 40.0%) | 009, `8998f65` | `make check` |
| Cell gap | <= 8 cycles | 4 cycles | bench, `ef468b0` | specification, Section 4.2 |
| SLVT share of cells | <= 28% | 6.7% (3,104 of 46,453) | 009, `8998f65` | `make vt-mix` on the routed DEF |
| Core-domain skew | <= 80 ps | 33.0 ps (project script), 28.7 ps (sign-off) | 009, `8998f65` | `scripts/clock_skew.tcl`, sign-off clocks |
| Starting utilization of the notched core | 54% | 54.5% at floorplan (17,766 of 32,608 um2), 55.3% placed | 009, `8998f65` | floorplan stage, `make check` |
| Static IR drop per rail, 3 mW per SRAM | <= 3% | 1.18% (VDD), 1.26% (VSS) | 009, `8998f65` | sign-off ir |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | 009, `8998f65` | sign-off routing |
| Port delays (400, 355, 1,250 ps) | locked limits | met in both modes | 009, `8998f65` | sign-off sdc, slack |
| Router violations | 0 | 0 | 009, `8998f65` | route stage |
| Coverage, mutants | 90% / 26 of 30, 14 of 20 | 99.3% lines, 98.8% branches / 29 of 30, 19 of 20 | 009, `8998f65` | sign-off coverage, mutants |
| Power, workload run (estimate) | none | 73.7 mW | 009, `8998f65` | sign-off power |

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

Open or estimated:

- Leakage at TT is 1.06 mW against the 0.76 mW of the release target. The
  typical-only view of the eight SRAMs alone states 1.031 mW, so no change
  of the standard cells can meet it. Three changes cut the standard cells'
  leakage at TT from 0.050 to 0.027 mW (and at SS 100 C from 0.36 to
  0.22 mW): the Vt recovery after routing, setup repair on global routes
  only where a path misses, and 3,026 fewer hold buffers. The row
  `leakage_tt_mw` in `signoff/pending` keeps it listed.
- SRAM timing and power rest on the kit's typical-only `fakeram_256x128`
  views, with a 10% derate at each corner. Every path and Liberty arc
  through an SRAM, and the power and IR figures, are estimates. Sign-off
  adds the specification's 3 mW per SRAM to the view's own 3.2 to 3.4 mW,
  so the power figure is high (integration notes, Section 4).
- The 647 registers of the cell table stay ungated (0.88 mW), since their
  write enable crosses from the AHB clock domain.
- ASAP7 has no antenna rules and no device-level LVS deck, so sign-off
  checks neither. Its DRC runs on 79 of the die's 392 windows.
- The Liberty models leave out the bound of two `hclk` periods from
  `hresetn` to `hreadyout` and `hresp`, so they are tighter than the block
  there.
- Two mutants survive (divider step count, table search with no match).
  Both change no output under any input by reasoning on the RTL, which no
  tool has proved.
- Four rotators are built. Two are allowed, but that build was not made.
- The plan's M6 and M7 layer rule for the `pipe_en` tree is not applied,
  since the path meets its budget without it (specification, Section 6).
- The thinnest margins are setup at SS (+34.0 ps, from `rst_n` to
  `est_tready`, and +34.3 ps between registers in the angle unit) and hold
  at FF (+13.1 ps, `est_tdata` into its skid buffer).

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
| `tests/` | four-state reset, scan shift and restart flag benches, failure cases of the checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages (floorplan, place, cts, route, eco, finish, views) and their settings |
| `tools/` | synthesis, equivalence and simulation commands, tool versions |
| `scripts/` | the project's own checks and reports (floorplan and scan, skew, Vt mix, views, limits, hold buffers, leakage, clock gating, picture) |
| `signoff/` | sign-off configuration and locked limits |
| `views/` | committed text views for integration, written by `make views` |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, records and recorded sign-off figures |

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
SLVT share, the four-state reset simulation and the scan shift through all
eight chains.

The hand-off commands are

    make views       # LEF, SS/TT/FF Liberty, SDC of both modes, netlist, scan chain list, SPEF
    make signoff     # RTL to GDS, views, limits report, sign-off, the project's own checks and reports

`make views` writes into `build/pnr/views/` and checks each view.
`make views-update` copies the text views into `views/` after a layout
change. `make signoff` rebuilds every stage whose inputs changed, writes
the limits report (`make limits`: worst paths, electrical margins, clock
slew and insertion delay by corner and mode), runs the whole sign-off and
then the project's own checks and `make reports` (hold buffers by padded
path, leakage at TT and SS 100 C, clock-gate coverage and clock power). The thread count is pinned to 8, with which
the layout repeats bit for bit. The block is one level, so there is no flat
timing across a hierarchy. `make image-final` redraws the picture above.
