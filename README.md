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

<img src="doc/layout.png" alt="Routed layout" width="480">

## Status

The block has two speed grades on one footprint and one abstract.
Revision 2 (`ID` 0x4E434D02, `STATUS.SAT`) is made in metal on revision 1's
spares, and grade 1200 is revision 2's function on base layers of its own.
Each level is listed below with the release of its layout.

| Level | Part | Release | Release commit | Layout commit | Views | Signed off |
|---|---|---|---|---|---|---|
| `ncm` | grade 1125, revision 1 | 1.2 | `441086a` | `441086a` | `views/` | yes, run 020 |
| `ncm_rev2` | grade 1125, revision 2 | 1.3 | `e61b1ad` | `16c0eff` | `views/rev2/` | yes, run 020 |
| `ncm_1200` | grade 1200 | 1.4 | `42ad5fa` | `1dd5062` | `views/g1200/` | yes, run 020 |

For release 1.4, one `make signoff` at `1dd5062` rebuilt all three
layouts, those of grade 1125 bit for bit, and each gave `SIGNOFF PASS` with
the release bars judged (run 020). Every target of the specification is
met on both grades.

## Targets and results

Each part is compared below with the specification's targets.

| Target | Limit | Grade 1125, revision 1 | Revision 2 | Grade 1200 |
|---|---|---|---|---|
| Core clock setup, SS 0.63 V 100 C | 0.888 ns (0.833 ns in grade 1200) | +32.9 ps slack (func), +1,485 ps (shift), run 014 | +32.9 ps, run 017 | +34.9 ps, run 020 |
| Hold, FF and SS (TT also reported) | >= 0 | +10.6 ps at FF, +33.5 ps at SS, +20.7 ps at TT, run 014 | +10.6 ps at FF, run 017 | +10.7 ps at FF, run 020 |
| Fabric clock | 2.5 ns, asynchronous | met, crossings bounded and listed, run 014 | met, run 017 | met, run 020 |
| Symbol time, 16 cells | <= 1,800 cycles (goal) | 1,722 cycles, run 014 | 1,722 cycles, 1.529 us, run 017 | 1,722 cycles, 1.434 us, run 020 |
| Outline, bounding box | <= 38,971 um2 (goal) | 38,970.7 um2 (279.18 x 139.59 um), run 014 | same outline | same outline |
| Notch | 35% x 40% of the die | 97.74 x 55.89 um (35.0%, 40.0%), run 014 | same outline | same outline |
| Cell gap | <= 8 cycles | 4 cycles, bench at `ef468b0` | - | - |
| SLVT share of cells | <= 28% | 6.2% (2,914 of 46,844), run 014 | 6.2%, run 017 | 8.1%, run 020 |
| Core-domain skew | <= 80 ps | 51.2 ps (project script), 38.8 ps (sign-off), run 014 | 58.7 ps (sign-off), 75.8 ps (routed DEF), run 017 | 40.3 ps (sign-off), 48.7 ps (routed DEF), run 020 |
| Starting utilization of the notched core | 54% | 54.8% at floorplan (17,870 of 32,608 um2), 55.6% placed, run 014 | same floorplan | - |
| Static IR drop per rail, 3 mW per SRAM | <= 3% | 1.26%, run 014 | 1.26%, run 017 | 1.54%, run 020 |
| Signal layers | M1 to M7 | M2 to M7 used, nothing on M8 or M9, run 014 | met, run 017 | met, run 020 |
| Port delays (400, 355, 1,250 ps) | locked limits | met in both modes, run 014 | met, run 017 | met, run 020 |
| Router violations | 0 | 0, run 014 | met, run 017 | met, run 020 |
| Coverage, mutants | 90% / 26 of 30, 14 of 20 | 99.3% lines, 98.8% branches / 29 of 30 (28 by the design's bench alone), 19 of 20, run 014 | 29 of 30 / 19 of 20 of its own draw, run 017 | met, run 020 |
| Power, workload run (estimate) | none | 72.5 mW, run 014 | 72.46 mW, run 017 | 75.22 mW, run 020 |

A dash marks a figure not recorded.

## Tools

The machine's synthesis, layout, simulation and equivalence tools are
listed with their versions and steps in [Tools](tools/README.rst), under
`tools/`. The project also needs the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, KLayout for the GDS merge, OpenROAD and ImageMagick for the
pictures, make, Python 3, patch and the `signoff` command. That command is
the project's sign-off, and only a level with `SIGNOFF PASS` is signed off.

## Build and test

The first `make` links `build/` into `/var/cache`. CI runs `.ci/run`,
which empties a build cache of its own and calls the test command

    make ci

On both grades it runs sign-off's checks of the sources and the flow
through placement with `signoff run --early`. Grade 1125 adds equivalence,
the floorplan check, SLVT share, spare reach, the reset, restart and
scan-shift benches, revision 2's patched bench and the proof of mutant 14,
grade 1200 the crossing bench and its failing case.

    make signoff     # all three levels, their sign-off and own checks
    make views       # grade 1125, revision 1, RTL to GDS and views
    make rev2        # revision 2 on release 1.2's layout, with its views
    make g1200       # grade 1200, with views and limits
    make eco-trial   # trial of metal-only changes and its sign-off

`make finish` stops at the routed layout, `make rev2-signoff` and `make
g1200-signoff` sign off one level, and `SIGNOFF_FLAGS=--release` judges the
release bars. The `*views-update` targets copy text views into `views/`.
Layouts repeat bit for bit at the pinned 8 threads.

## Open items

These items are open at release 1.4. The [release notes](doc/releases.rst)
give their detail and the earlier items that still stand.

- Leakage at TT, 1.059 mW against 0.76 mW (`leakage_tt_mw`, `signoff/pending`).
- SRAM timing, power and IR are estimates from typical-only views.
- Grade 1200's hold slack is +10.7 ps against its margin of +8 ps.
- The M6 and M7 rule is not applied to the `pipe_en` tree.
- The crossing bench leaves out skew, the 160 ps allowance and metastability.
- The flow's timer reads `sym_tready` at least 19 ps under sign-off, not traced.
- Grade 1125 keeps 88 clock gates in RVT against its recovery script.
- Mutants 14 and 95 survive, and mutant 95's proof ends undecided.
- Sign-off's `rtl` check simulates 455 of 29,777 compare points at random.
- The own equivalence script does not decide on routed netlists.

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
| `doc/` | specification, interface, integration notes, release notes (`releases.rst`), review table, layout pictures |
| `runs/` | run table, records and recorded sign-off figures |
| `eco/` | change lists of metal-only changes (the trial, revision 2), revision 2's patches of the RTL, model and testbench, and the SHA-1 of the released layout |
