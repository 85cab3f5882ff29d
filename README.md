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

Every level carries the mend of the AHB-Lite slave of release 1.6, which
takes a transfer in the first cycles after `hresetn` rises on a bus with
more than one slave. Revision 1 (`ID` 0x4E434D01) and revision 2 (`ID`
0x4E434D02, `STATUS.SAT`) are made in metal on release 1.2's routed
layout, revision 2 on its spare cells, and both carry the mend in metal.
Grade 1200 is revision 2's function on base layers of its own under the
same abstract, and footprint R places its netlist in the rectangle with an
abstract of its own; both were laid out again with the mend. Each level is
listed below.

| Level | Part | Release | Layout commit | Views | Signed off |
|---|---|---|---|---|---|
| `ncm` | grade 1125, revision 1 | 1.6 | `e429e34` (metal on `441086a`) | `views/` | yes, run 025 |
| `ncm_rev2` | grade 1125, revision 2 | 1.6 | `e429e34` (metal on `441086a`) | `views/rev2/` | yes, run 025 |
| `ncm_1200` | grade 1200 | 1.6 | `6e6df8c` | `views/g1200/` | yes, run 025 |
| `ncm_1200_rect` | grade 1200, footprint R | 1.6 | `6e6df8c` | `views/g1200_rect/` | yes, run 025 |

For release 1.6, one `make signoff` on a clean clone of `bf7e365`
rebuilt all four layouts as run 024 made them, and each level gave
`SIGNOFF PASS` with the release bars judged (run 025). The project's own
checks passed on each. Every target of the specification is met on both
grades and both footprints.

## Targets and results

Each part is compared below with the specification's targets. Figures are
sign-off's in run 024 unless the row names another source.

| Target | Limit | Grade 1125, revision 1 | Revision 2 | Grade 1200 | Footprint R |
|---|---|---|---|---|---|
| Setup, SS 0.63 V 100 C | 0.888 ns (0.833 ns in grade 1200) | +32.9 ps | +32.9 ps | +30.5 ps | +32.5 ps |
| Hold, FF | >= 0 | +10.6 ps | +10.6 ps | +19.8 ps | +16.1 ps |
| Fabric clock | 2.5 ns, asynchronous | met | met | met | met |
| Symbol time, 16 cells | <= 1,800 cycles (goal) | 1,722 cycles, 1.529 us | 1,722 cycles, 1.529 us | 1,722 cycles, 1.434 us | 1,722 cycles, 1.434 us |
| Outline, bounding box | <= 38,971 um2 (goal), R 34,200 | 38,970.7 um2 (279.18 x 139.59 um) | same outline | same outline | 34,013.5 um2 (260.82 x 130.41 um) |
| Notch | 35% x 40% of the die | 97.74 x 55.89 um (35.0%, 40.0%) | same outline | same outline | none, a 2:1 rectangle |
| Cell gap | <= 8 cycles | 4 cycles, bench at `ef468b0` | - | - | - |
| SLVT share of cells | <= 28% | 6.2% | 6.2% | 7.3% | 8.1% |
| Core-domain skew | <= 80 ps | 38.8 ps (sign-off), 66.5 ps (routed DEF) | 58.9 ps (sign-off), 75.8 ps (routed DEF) | 39.2 ps (sign-off), 79.2 ps (routed DEF) | 36.3 ps (sign-off), 67.1 ps (routed DEF) |
| Starting utilization of the core | 54% | 54.8% at floorplan, run 014 | same floorplan | - | 53.7% at floorplan (outline derived at 53.9%, run 021) |
| Static IR drop per rail | <= 3% | 1.26% | 1.26% | 1.49% | 1.24% |
| Signal layers | M1 to M7 | met | met | met | met |
| Port delays (400, 355, 1,250 ps) | locked limits | met | met | met | met |
| Router violations | 0 | 0 | 0 | 0 | 0 |
| Coverage, mutants | 90% / 26 of 30, 14 of 20 | 99.3% lines / 29 of 30, 19 of 20 | 29 of 30 / 19 of 20 of its own draw | met | met |
| Power at the workload (estimate) | none | 72.46 mW | 72.46 mW | 75.50 mW | 75.04 mW |

A dash marks a figure not recorded. The routed-DEF skew is the project's
script with placement wire estimates on the routed layout.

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

It runs sign-off's source checks of both grades and places grade 1125,
grade 1200 and footprint R. It proves both grades' synthesized netlists
and the three placed netlists equal to their RTL, the placed ones with
`scan_en` held at 0 and the scan outputs left out, and shows the proof
failing on a copy of grade 1200's synthesized netlist with one gate
changed. It then runs `signoff run --early` on the three placements, the
floorplan checks and the project's benches, among them the crossing bench
on the RTL of both revisions and of grade 1200, and prints each step's
wall time.

    make signoff     # all four levels, their sign-off and own checks
    make views       # grade 1125 as released in 1.2, RTL to GDS and views
    make rev1        # revision 1: the AHB-Lite mend in metal on that layout
    make rev2        # revision 2 and the mend on that layout, with views
    make g1200       # grade 1200, with views and limits
    make g1200-rect  # footprint R from grade 1200's netlist
    make eco-trial   # trial of metal-only changes and its sign-off

`make finish` stops at the routed layout, and `make rev1-signoff`, `rev2-signoff`,
`g1200-signoff` and `g1200-rect-signoff` sign off one level.
`SIGNOFF_FLAGS=--release` judges the release bars, and the
`*views-update` targets copy text views into `views/`. Layouts repeat bit
for bit at the pinned 8 threads.

## Open items

These items are open at release 1.6. The [release notes](doc/releases.rst)
give their detail and the earlier items that still stand.

- Leakage at TT, 1.057 to 1.066 mW by level against 0.76 mW (`leakage_tt_mw`, `signoff/pending`, run 025).
- SRAM timing, power and IR are estimates from typical-only views.
- Notched grade 1200 pads hold on global routes to 30 ps for its port
  paths into capture, and holds 8,120 hold buffers, 5,556 of them on
  local scan hops, where release 1.5 held 2,266 (run 025); a margin for
  those paths alone is not built.
  Its clock spread at the tree stage is 79.2 ps against 80 ps (project
  script), and sign-off reads 39.2 ps.
- The M6 and M7 rule is not applied to the `pipe_en` tree.
- The crossing bench leaves out skew, the 160 ps allowance and
  metastability. Its older phases pulse `hresetn` for 1.25 to 3 `hclk`
  periods, under the four-period rule of the integration notes, and
  release it at any time, and its first-cycle phase drives no legal
  transfer in cycle 0, together with the release.
- The flow reads R's clocked output paths about 29 ps and its `rst_n` paths 2 to 4 ps under sign-off, over the 3 ps aimed at (run 022).
- Grade 1125 keeps 88 clock gates in RVT against its recovery script.
- Mutants 14 and 95 survive, and mutant 95's proof ends undecided. In
  revision 1's draw mutant 28 also survives the testbench; the restart
  bench catches it (`make restart-mutant`), which sign-off does not count
  at a release.
- Sign-off's `rtl` check rests on random simulation for 445 to 452 of about 29,775 compare points, by level (run 024).
- The own equivalence script does not decide on routed netlists.
- The metal-only trial (`make eco-trial`) was not signed off again in
  release 1.6.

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
| `eco/` | change lists of metal-only changes (the trial, revision 2, the AHB-Lite mend), the patches of revision 2 and of the mend, and the SHA-1 of the released layout |
