# =============================================================================
# ncm_eco_trial.toml : sign-off of the metal-only change trial
# =============================================================================

include = ["signoff/ncm.limits.toml", "signoff/ncm_design.toml"]
design = "design.json"

[vars]
grade = "1125"

[files]
synth = "build/synth/ncm.v"
def = "build/eco_trial/5_finish.def"
gds = "build/eco_trial/5_finish.gds"

# -----------------------------------------------------------------------------
# Frozen layout
# -----------------------------------------------------------------------------

# The change uses spare cells only: every cell keeps its master and place,
# fill included, and the footprint stays as released. The placement item is
# left out, because it follows cells by name, and a rebuilt register swaps
# names with its spare so that the comparison with the RTL finds it.
[frozen]
start = "build/eco_trial/start.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
reason = "a metal-only change rewires placed spare cells and reroutes the changed nets"

# -----------------------------------------------------------------------------
# Footprint
# -----------------------------------------------------------------------------

[[rebuilt]]
committed = "eco/start.sha1"
built = "build/eco_trial/start.sha1"

[[rebuilt]]
committed = "views/ncm.lef"
built = "build/eco_trial/views/ncm.lef"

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
