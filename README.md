# Buckbean-NCM

Buckbean-NCM (`ncm`) is the LTE neighbor-cell measurement engine of a handset
modem. It takes the FFT output of four receive antennas, removes the serving
cell's reference signal, and reports RSRP and RSRQ of up to 16 neighbor cells
over a 25-RB measurement bandwidth. It is one hard macro in ASAP7 with a core
clock of 1.125 GHz, an AHB-Lite register port at 400 MHz, eight
`fakeram_256x128` SRAMs and 42,674 standard cells at synthesis (50,345 after
scan, clock tree and repair), in a 279.18 x 139.59 um outline with its
north-west corner notched (97.74 x 55.89 um) for the FFT's output buffer.

![Routed layout](doc/layout.png)

**Status: signed off, release 1.0.** One `make signoff` from a clean clone
of commit `5a09f7a` rebuilt every stage and gave `SIGNOFF PASS ncm: 30
passed`, the project's own checks passed, and `signoff run --release` passed
on the same layout (run 006, `runs/006-release.rst`). The router reports no
violation. SRAM timing and power rest on the kit's typical-only
`fakeram_256x128` views, so the figures that involve the macros are
estimates.

## Targets and results

The table compares each target of the specification with the measured
figure. Figures marked 006 come from the clean `make signoff` of run 006
(commit `5a09f7a`), which rebuilt the layout of run 005 bit for bit.

| Target | Limit | Measured | Run, commit | From |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 0.888 ns | +46.9 ps slack (func), +1,563 ps (shift) | 006, `5a09f7a` | sign-off slack |
| Hold, FF and SS (TT also reported) | >= 0 | +9.5 ps at FF, +35.7 ps at SS, +26.0 ps at TT | 006, `5a09f7a` | sign-off slack |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | 006, `5a09f7a` | sign-off slack, crossings |
| Symbol time, 16 cells, first RE read to last state write | <= 1,800 cycles (goal) | 1,722 cycles | 006, `5a09f7a` | sign-off goals, bench `+test=workload` |
| Outline, bounding box | <= 38,971 um2 (goal) | 38,970.7 um2 (279.18 x 139.59 um) | 006, `5a09f7a` | sign-off goals |
| Notch | 35% x 40% of the die | 97.74 x 55.89 um (35.0%, 40.0%) | 006, `5a09f7a` | `make check` |
| Cell gap | <= 8 cycles | 4 cycles | bench, `ef468b0` | specification, Section 4.2 |
| SLVT share of cells | <= 28% | 15.5% (7,788 of 50,345) | 006, `5a09f7a` | `make vt-mix` on the routed DEF |
| Core-domain skew | <= 80 ps | 40.0 ps (project script), 34.3 ps (sign-off) | 006, `5a09f7a` | `scripts/clock_skew.tcl`, sign-off clocks |
| Starting utilization of the notched core | 54% | 54.7% at floorplan (17,845 of 32,608 um2), 55.5% placed | 006, `5a09f7a` | floorplan stage, `make check` |
| Static IR drop per rail, 3 mW per SRAM | <= 3% | 1.27% (VDD), 1.08% (VSS) | 006, `5a09f7a` | sign-off ir |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | 006, `5a09f7a` | sign-off routing |
| Port delays (400, 355, 1,250 ps) | locked limits | met in both modes | 006, `5a09f7a` | sign-off sdc, slack |
| Router violations | 0 | 0 (554 in run 004) | 006, `5a09f7a` | route stage |
| Coverage, mutants | 90% / 26 of 30, 14 of 20 | 99.3% lines, 98.8% branches / 29 of 30, 19 of 20 | 006, `5a09f7a` | sign-off coverage, mutants |
| Power, workload run (estimate) | none | 78.6 mW | 006, `5a09f7a` | sign-off power |

## Release 1.0

Delivered: the RTL and its testbench, the constraints of both modes, the
flow from synthesis to GDS, and the hand-off views of the routed block. The
text views (LEF, SS/TT/FF Liberty, the SDC of both modes and the scan chain
list) are committed under `views/`, and sign-off holds them equal to the ones
that `make views` builds. GDS, the scan-inserted netlist and SPEF are built
by `make views` and are not committed. The integration notes
(`doc/integration.rst`) give pins, clocks, supply, power, scan and the
views.

Closed: every sign-off check on this kit, both goals, the project's own
checks (floorplan and scan, SLVT share, skew, four-state reset, scan
shift), a router-clean detailed route, and `signoff run --release`.

Open or estimated:

- SRAM timing and power rest on the kit's typical-only `fakeram_256x128`
  views, with a 10% derate at each corner. Every path and Liberty arc
  through an SRAM, and the power and IR figures, are estimates. Sign-off
  adds the specification's 3 mW per SRAM to the view's own 3.3 mW, so the
  power figure is high (integration notes, Section 4).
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
- The thinnest margins are hold at FF (+9.5 ps, SRAM write data) and setup
  at SS (+46.9 ps, logic in the angle unit and the rotators). Run 005 says
  where each comes from.

The signoff pending list is empty. Tool versions and the tool that runs
each step are listed in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `model/` | bit-exact reference model, used by the testbench |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `tests/` | four-state reset and scan shift benches, failure cases of the checks |
| `constraints/` | SDC of the modes `func` and `shift` |
| `flow/` | layout stages (floorplan, place, cts, route, finish, views) and their settings |
| `tools/` | synthesis, equivalence and simulation commands, tool versions |
| `scripts/` | the project's own checks and reports (floorplan and scan, skew, Vt mix, views, limits, picture) |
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
    make signoff     # RTL to GDS, views, limits report, sign-off, the project's own checks

`make views` writes into `build/pnr/views/` and checks each view.
`make views-update` copies the text views into `views/` after a layout
change. `make signoff` rebuilds every stage whose inputs changed, writes
the limits report (`make limits`: worst paths, electrical margins, clock
slew and insertion delay by corner and mode), runs the whole sign-off and
then the project's own checks. The thread count is pinned to 8, with which
the layout repeats bit for bit. The block is one level, so there is no flat
timing across a hierarchy. `make image-final` redraws the picture above.
