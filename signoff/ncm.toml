# =============================================================================
# ncm.toml : sign-off configuration of the block ncm
# =============================================================================

include = ["signoff/ncm.limits.toml", "signoff/ncm_design.toml"]
design = "design.json"

[vars]
grade = "1125"

[files]
synth = "build/synth/ncm.v"
def = "build/pnr/5_finish.def"
gds = "build/pnr/5_finish.gds"

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/ncm.lef"
built = "build/pnr/views/ncm.lef"

[[rebuilt]]
committed = "views/ncm_*.lib"
built = "build/pnr/views/ncm_*.lib"

[[rebuilt]]
committed = "views/ncm_*.sdc"
built = "build/pnr/views/ncm_*.sdc"

[[rebuilt]]
committed = "views/ncm_scan_chains.txt"
built = "build/pnr/views/ncm_scan_chains.txt"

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
