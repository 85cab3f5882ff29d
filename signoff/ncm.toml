# =============================================================================
# ncm.toml : sign-off configuration of the block ncm
# =============================================================================

include = "signoff/ncm_design.toml"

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
