# Buckbean-NCM

Buckbean-NCM (`ncm`) is the LTE neighbor-cell measurement engine of a handset
modem. It takes the FFT output of four receive antennas, removes the serving
cell's reference signal, and reports RSRP and RSRQ of up to 16 neighbor cells
over a 25-RB measurement bandwidth. It is one hard macro in ASAP7 with a core
clock of 1.125 GHz, an AHB-Lite register port at 400 MHz, eight
`fakeram_256x128` SRAMs and 42,674 standard cells at synthesis (48,440 after
scan, clock tree and repair), in a 279.18 x 139.59 um outline with its
north-west corner notched (97.74 x 55.89 um) for the FFT's output buffer.

![Routed layout](doc/layout.png)

**Status: signed off.** `signoff run signoff/ncm.toml` on the routed block
gave `SIGNOFF PASS ncm: 28 passed` (record `runs/004-routed-signoff.rst`,
figures in `runs/signoff.csv`), and the project's own checks pass. The RTL
is frozen at commit `ef468b0`. SRAM timing and power rest on the kit's
typical-only `fakeram_256x128` views, so the figures that involve the
macros are estimates.

## Targets and results

The table compares each target of the specification with the measured
figure of the signed-off run (`runs/004-routed-signoff.rst`) or of the
project check named.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 0.888 ns | +52.2 ps slack (func), +1,554 ps (shift) | sign-off slack |
| Hold at FF (and SS, TT) | >= 0 | +5.4 ps at FF, +24.6 ps at SS | sign-off slack |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed | sign-off slack, crossings |
| Symbol time, 16 cells, first RE read to last state write | <= 1,800 cycles | 1,722 cycles | bench `+test=workload` |
| Cell gap | <= 8 cycles | 4 cycles | bench (specification, Section 4.2) |
| SLVT share of cells | <= 28% | 15.1% (7,317 of 48,440) | `make vt-mix` on the routed DEF |
| Core-domain skew | <= 80 ps | 49.3 ps (project script), 38.6 ps (sign-off) | `scripts/clock_skew.tcl`, sign-off clocks |
| Starting utilization of the notched core | 54% | 54.3% at floorplan, 55.4% placed | `make check` |
| Static IR drop per rail, 3 mW per SRAM | <= 3% | 1.45% | sign-off ir |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9 | sign-off routing |
| Port delays (400, 355, 1,250 ps) | locked limits | met in both modes | sign-off sdc, slack |
| Coverage, mutants | 90% / 26 of 30, 14 of 20 | 99.3% lines, 98.8% branches / 29 of 30, 19 of 20 | sign-off coverage, mutants |
| Power, workload run (estimate) | none | 77.8 mW | sign-off power |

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
| `scripts/` | the project's own checks (floorplan and scan, skew, Vt mix, picture) |
| `signoff/` | sign-off configuration and locked limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | run table, records and recorded sign-off figures |

## Use

The required tools are the machine's EDA tools (listed with their versions
and the step each runs in `tools/README.rst`), the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout for the GDS merge, and the
`signoff` command, which is the project's sign-off. The test command, which
CI runs, is

    make ci

It runs `signoff run signoff/ncm.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with its checks for unconstrained endpoints,
unmatched constraints, illegal macros and unconnected supplies, the
equivalence proof of the synthesized netlist against the RTL,
`signoff run --early` on the placed DEF, the floorplan and scan check, the
SLVT share, the four-state reset simulation and the scan shift through all
eight chains.

`make signoff` builds the block from the RTL to GDS and the hand-off views
(`make views`: LEF, SS/TT/FF Liberty, SPEF, SDC, and the scan-inserted
netlist `build/pnr/5_finish.v`), runs the full sign-off and then the
project's own checks. The block is one level, so there is no flat timing
across a hierarchy. `make image-final` redraws the picture above.
