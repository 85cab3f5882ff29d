# =============================================================================
# ncm_rev2.toml : sign-off of revision 2, a metal-only change
# =============================================================================

include = ["signoff/ncm.limits.toml", "signoff/ncm_design.toml"]
design = "build/rev2/design.json"

[vars]
grade = "1125"

[files]
synth = "build/rev2/synth/ncm.v"
def = "build/eco_rev2/5_finish.def"
gds = "build/eco_rev2/5_finish.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The start is the routed layout of release 1.2, which the metal-only stage
# holds to its committed SHA-1 before it copies it here.
[frozen]
start = "build/eco_rev2/start.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "revision 2 is built in metal on placed spare cells, and renamed spares keep master and place"

# The change lists of revision 2 and of the mend take 27 spares under new
# names, so 27 names are added and 27 removed, and no cell moves or changes
# size. They change 53 nets (48 and 5), and the router moved 5 other nets
# beside them (build/eco_rev2/metal_eco.rpt), which sign-off counts too: 58
# nets rerouted. Each figure is held to exactly that count, so that a stray
# change fails.
[[goal]]
figure = "cells_added"
min = 27
max = 27

[[goal]]
figure = "cells_removed"
min = 27
max = 27

[[goal]]
figure = "cells_moved"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "nets_rerouted"
min = 58
max = 58

# -----------------------------------------------------------------------------
# Extra benches
# -----------------------------------------------------------------------------

# The restart bench of revision 1 with the patched model
[[extra_bench]]
top = "ncm_restart_tb"
files = ["build/rev2/src/model/ncm_model_pkg.sv", "build/rev2/src/tests/restart/ncm_restart_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+last=step", "+last=cfg", "+last=other"]

# -----------------------------------------------------------------------------
# Start and hand-off views
# -----------------------------------------------------------------------------

# The start is release 1.2's routed DEF and netlist, whose SHA-1 the stage
# writes beside them
[[rebuilt]]
committed = "eco/start.sha1"
built = "build/eco_rev2/start.sha1"

# Footprint and constraints as released
[[rebuilt]]
committed = "views/ncm.lef"
built = "build/eco_rev2/views/ncm.lef"

[[rebuilt]]
committed = "views/ncm_*.sdc"
built = "build/eco_rev2/views/ncm_*.sdc"

# Timing models and chain list of revision 2
[[rebuilt]]
committed = "views/rev2/ncm_*.lib"
built = "build/eco_rev2/views/ncm_*.lib"

[[rebuilt]]
committed = "views/rev2/ncm_scan_chains.txt"
built = "build/eco_rev2/views/ncm_scan_chains.txt"
