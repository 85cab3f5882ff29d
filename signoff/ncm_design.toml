# =============================================================================
# ncm_design.toml : modes, macros, crossings and scan of both grades
# =============================================================================

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The functional constraints take the period and crossing bounds of the
# configuration's speed grade
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req", "u_regs.bridge_ack_n", "u_core_reset.stage2"]
reason = "the bridge request and acknowledge and the core reset state each cross through a two-stage ncm_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_write", "u_ahb.bridge_wdata", "u_regs.bridge_rdata"]
reason = "held while the request or acknowledge is up, and read only after its synchronizer has risen"

# The scan flip-flops have no asynchronous reset, so control registers sample
# the core reset synchronizer's output on their data pins. Its clear asserts
# at once and its output then stays low for at least two clock edges, so a
# register that samples the falling edge late is still reset one cycle later.
# The stream ready and valid outputs take the assertion directly, as the
# specification requires (Section 7.2).
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion through the reset synchronizer's clear, synchronous release after two stages; registers sample it synchronously and the reset stays low for two edges after any assertion"

# The fabric reset reaches the bridge synchronizers and the gating of
# hreadyout through its own synchronizer, as the core reset does. It is
# released after a rising hclk edge, as AHB-Lite releases it, and the slave's
# transfer control samples it directly (specification, Section 7.2). At the
# edge before the release the masters are still in reset and drive IDLE, so a
# transfer control register that sees the release an edge early or late
# loads its reset value either way. It forces hreadyout and hresp while it is
# low.
[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous assertion through its synchronizer's clear and synchronous release after two stages, as for rst_n; the transfer control samples it directly, and releases after a rising hclk edge as AHB-Lite gives it, so its registers load their reset value at the release edge either way, since no transfer selects the slave there"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in shift, so both resets come straight from their pins"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are inserted in the floorplan and placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register field lies above bit 24, and htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which this slave treats alike (interface, Section 3)"
