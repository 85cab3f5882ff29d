# =============================================================================
# ncm.toml : sign-off of revision 1, the released layout with the mend of the
# AHB-Lite slave in metal
# =============================================================================

include = ["signoff/ncm.limits.toml", "signoff/ncm_design.toml"]
design = "build/rev1/design.json"

[vars]
grade = "1125"

[files]
synth = "build/rev1/synth/ncm.v"
def = "build/eco_rev1/5_finish.def"
gds = "build/eco_rev1/5_finish.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The start is the routed layout of release 1.2, which the metal-only stage
# holds to its committed SHA-1 before it copies it here.
[frozen]
start = "build/eco_rev1/start.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "the mend moves seven inputs of placed gates to other nets, in metal alone"

# The change list moves seven gate inputs and adds, removes, moves and
# resizes no cell. It changes five nets, and the router moves none beside
# them (build/eco_rev1/metal_eco.rpt). Each figure is held to exactly that
# count, so that a stray change fails.
[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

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
min = 5
max = 5

# -----------------------------------------------------------------------------
# Start and hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "eco/start.sha1"
built = "build/eco_rev1/start.sha1"

[[rebuilt]]
committed = "views/ncm.lef"
built = "build/eco_rev1/views/ncm.lef"

[[rebuilt]]
committed = "views/ncm_*.lib"
built = "build/eco_rev1/views/ncm_*.lib"

[[rebuilt]]
committed = "views/ncm_*.sdc"
built = "build/eco_rev1/views/ncm_*.sdc"

[[rebuilt]]
committed = "views/ncm_scan_chains.txt"
built = "build/eco_rev1/views/ncm_scan_chains.txt"

# -----------------------------------------------------------------------------
# Extra benches
# -----------------------------------------------------------------------------

# Each run walks all 16 entries as the last one written before three symbols.
# The model stands in the bench's files because the extra bench gets only the
# design's RTL and the macro model.
[[extra_bench]]
top = "ncm_restart_tb"
files = ["model/ncm_model_pkg.sv", "tests/restart/ncm_restart_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+last=step", "+last=cfg", "+last=other"]
