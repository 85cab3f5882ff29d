# Buckbean-NCM

Buckbean-NCM (`ncm`) is the LTE neighbor-cell measurement engine of a handset
modem. It takes the FFT output of four receive antennas, removes the serving
cell's reference signal, and reports RSRP and RSRQ of up to 16 neighbor cells
over a 25-RB measurement bandwidth. It is one hard macro in ASAP7 with a core
clock of 1.125 GHz (1.2 GHz in speed grade 1200), an AHB-Lite register port
at 400 MHz, eight `fakeram_256x128` SRAMs and 41,539 standard cells at
synthesis (46,844 routed), in a 279.18 x 139.59 um outline with its
north-west corner notched (97.74 x 55.89 um) for the FFT's output buffer.
Footprint R places grade 1200 in a plain 260.82 x 130.41 um rectangle.

<img src="doc/layout.png" alt="Routed layout" width="480">

## Status

Revision 2 (`ID` 0x4E434D02, `STATUS.SAT`) is made in metal on revision
1's spares. Grade 1200 is revision 2's function on base layers of its own
under the same abstract, and footprint R places its netlist in the
rectangle with an abstract of its own. Each level is listed below.

| Level | Part | Release | Release commit | Layout commit | Views | Signed off |
|---|---|---|---|---|---|---|
| `ncm` | grade 1125, revision 1 | 1.2 | `441086a` | `441086a` | `views/` | yes, run 023 |
| `ncm_rev2` | grade 1125, revision 2 | 1.3 | `e61b1ad` | `16c0eff` | `views/rev2/` | yes, run 023 |
| `ncm_1200` | grade 1200 | 1.4 | `42ad5fa` | `1dd5062` | `views/g1200/` | yes, run 023 |
| `ncm_1200_rect` | grade 1200, footprint R | 1.5 | `3966008` | `1a13fa5` | `views/g1200_rect/` | yes, run 023 |

For release 1.5, one `make signoff` at `1a13fa5` rebuilt all four
layouts, the notched ones bit for bit, and each gave `SIGNOFF PASS` with
the release bars judged (run 023). Every target of the specification is
met on both grades and both footprints.

## Targets and results

Each part is compared below with the specification's targets.

| Target | Limit | Grade 1125, revision 1 | Revision 2 | Grade 1200 | Footprint R |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C | 0.888 ns (0.833 ns in grade 1200) | +32.9 ps, run 014 | +32.9 ps, run 017 | +34.9 ps, run 020 | +33.1 ps, run 023 |
| Hold, FF | >= 0 | +10.6 ps at FF, run 014 | +10.6 ps at FF, run 017 | +10.7 ps at FF, run 020 | +16.5 ps at FF, run 023 |
| Fabric clock | 2.5 ns, asynchronous | met, run 014 | met, run 017 | met, run 020 | met, run 023 |
| Symbol time, 16 cells | <= 1,800 cycles (goal) | 1,722 cycles, run 014 | 1,722 cycles, 1.529 us, run 017 | 1,722 cycles, 1.434 us, run 020 | 1,722 cycles, 1.434 us, run 023 |
| Outline, bounding box | <= 38,971 um2 (goal), R 34,200 | 38,970.7 um2 (279.18 x 139.59 um), run 014 | same outline | same outline | 34,013.5 um2 (260.82 x 130.41 um), run 023 |
| Notch | 35% x 40% of the die | 97.74 x 55.89 um (35.0%, 40.0%), run 014 | same outline | same outline | none, a 2:1 rectangle |
| Cell gap | <= 8 cycles | 4 cycles, bench at `ef468b0` | - | - | - |
| SLVT share of cells | <= 28% | 6.2%, run 014 | 6.2%, run 017 | 8.1%, run 020 | 7.7%, run 023 |
| Core-domain skew | <= 80 ps | 51.2 ps (project script), 38.8 ps (sign-off), run 014 | 58.7 ps (sign-off), 75.8 ps (routed DEF), run 017 | 40.3 ps (sign-off), 48.7 ps (routed DEF), run 020 | 30.6 ps (sign-off), 53.4 ps (routed DEF), run 023 |
| Starting utilization of the core | 54% | 54.8% at floorplan, run 014 | same floorplan | - | 53.9% at floorplan, run 021 |
| Static IR drop per rail | <= 3% | 1.26%, run 014 | 1.26%, run 017 | 1.54%, run 020 | 1.17%, run 023 |
| Signal layers | M1 to M7 | met, run 014 | met, run 017 | met, run 020 | met, run 023 |
| Port delays (400, 355, 1,250 ps) | locked limits | met, run 014 | met, run 017 | met, run 020 | met, run 023 |
| Router violations | 0 | 0, run 014 | met, run 017 | met, run 020 | met, run 023 |
| Coverage, mutants | 90% / 26 of 30, 14 of 20 | 99.3% lines / 29 of 30, 19 of 20, run 014 | 29 of 30 / 19 of 20 of its own draw, run 017 | met, run 020 | met, run 023 |
| Power at the workload (estimate) | none | 72.5 mW, run 014 | 72.46 mW, run 017 | 75.22 mW, run 020 | 75.57 mW, run 023 |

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

It runs sign-off's source checks of both grades, the three placements
with `signoff run --early`, both grades' equivalence, the floorplan checks
and the project's benches, and prints each step's wall time.

    make signoff     # all four levels, their sign-off and own checks
    make views       # grade 1125, revision 1, RTL to GDS and views
    make rev2        # revision 2 on release 1.2's layout, with its views
    make g1200       # grade 1200, with views and limits
    make g1200-rect  # footprint R from grade 1200's netlist
    make eco-trial   # trial of metal-only changes and its sign-off

`make finish` stops at the routed layout, and `make rev2-signoff`,
`g1200-signoff` and `g1200-rect-signoff` sign off one level.
`SIGNOFF_FLAGS=--release` judges the release bars, and the
`*views-update` targets copy text views into `views/`. Layouts repeat bit
for bit at the pinned 8 threads.

## Open items

These items are open at release 1.5. The [release notes](doc/releases.rst)
give their detail and the earlier items that still stand.

- Leakage at TT, 1.059 mW against 0.76 mW (`leakage_tt_mw`, `signoff/pending`).
- SRAM timing, power and IR are estimates from typical-only views.
- Grade 1200's hold slack is +10.7 ps against its margin of +8 ps.
- The M6 and M7 rule is not applied to the `pipe_en` tree.
- The crossing bench leaves out skew, the 160 ps allowance and metastability.
- The flow reads R's clocked output paths about 29 ps and its `rst_n` paths 2 to 4 ps under sign-off, over the 3 ps aimed at (run 022).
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
| `flow/` | layout stages, their settings, and the settings of each speed grade (`settings_*.tcl`) and footprint (`footprint_*.tcl`) |
| `tools/` | synthesis, equivalence and simulation commands, tool versions |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configurations of each level and of the metal-only trial, locked limits |
| `views/` | committed text views for integration, by level (see Status) |
| `doc/` | specification, interface, integration notes, release notes (`releases.rst`), review table, layout pictures |
| `runs/` | run table, records and recorded sign-off figures |
| `eco/` | change lists of metal-only changes (the trial, revision 2), revision 2's patches of the RTL, model and testbench, and the SHA-1 of the released layout |
