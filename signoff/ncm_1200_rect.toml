# =============================================================================
# ncm_1200_rect.toml : sign-off of footprint R
# =============================================================================

include = ["signoff/ncm_1200_rect.limits.toml", "signoff/ncm_design.toml"]
design = "build/g1200/design.json"

[vars]
grade = "1200"
layout = "build/g1200_rect/pnr"

[files]
synth = "build/g1200/synth/ncm.v"
def = "$layout/5_finish.def"
gds = "$layout/5_finish.gds"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/g1200_rect/ncm.lef"
built = "$layout/views/ncm.lef"

[[rebuilt]]
committed = "views/g1200_rect/ncm_*.lib"
built = "$layout/views/ncm_*.lib"

[[rebuilt]]
committed = "views/g1200_rect/ncm_*.sdc"
built = "$layout/views/ncm_*.sdc"

[[rebuilt]]
committed = "views/g1200_rect/ncm_scan_chains.txt"
built = "$layout/views/ncm_scan_chains.txt"

# -----------------------------------------------------------------------------
# Extra benches
# -----------------------------------------------------------------------------

# The restart bench with revision 2's model, on the grade's RTL
[[extra_bench]]
top = "ncm_restart_tb"
files = ["build/g1200/src/model/ncm_model_pkg.sv", "build/g1200/src/tests/restart/ncm_restart_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+last=step", "+last=cfg", "+last=other"]
