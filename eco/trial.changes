# =============================================================================
# trial.changes : function-preserving trial of the metal-only stage
# =============================================================================

# West of the macro row
rebuild _73806_

# North strip, one of them a two-spare rebuild
rebuild _47869_
rebuild _52965_

# Macro pin channel between S2 and S3
rebuild _58553_

# Inner notch corner, capture
rebuild _76071_
rebuild _75890_

# Path within 50 ps of the worst setup slack
rebuild _46804_

# Flip-flop on scan chain 5
rebuild u_datapath.u_report.u_context.q\[20\]$_DFFE_PP_

# Clock gate of an SRAM read-data register
rebuild u_fstate.g_macro\[0\].u_sram.u_hold.g_group\[1\].u_gate.u_cell_split2

# East end of the north strip, AND2 from NAND2 and INV
rebuild _46660_
