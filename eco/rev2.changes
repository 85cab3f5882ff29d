# =============================================================================
# rev2.changes : revision 2 in metal on the spare cells of release 1.2
# =============================================================================

# Written from the netlist of the patched RTL against the routed netlist of
# release 1.2. Nets of the released layout that the change reads:
#   net981    ~access, core side of the bridge
#   _11756_   ~(bridge_addr == STATUS)
#   _11765_   ~(bridge_addr == ID)
#   _09415_   ~bridge_write, _00705_ ~bridge_wdata[2]
#   _11770_, _11824_            next state of bridge_rdata[0], [1]
#   _45877_   last gate of bridge_rdata[2]'s next state, ~((A1 | A2) & B),
#             with A1 ~bridge_rdata[2] (_00035_), A2 access (_11713_) and B
#             the late read term (_11877_)
#   net4168   ~rst_sync_n
#   _09496_   ~head_valid, _00786_ ~head rssi_sat (bit 48), _09519_ ~head tlast
#   _11034_   ~rpt_tready
# Every flip-flop has only an inverted output, so the new registers are read
# as ~sat_event and ~sat_clear.

# -----------------------------------------------------------------------------
# Cluster c31, beside the report FIFO head: a saturated beat 0 is taken
# -----------------------------------------------------------------------------

take spare_c31_nor2_0  u_rev2_head_saturated
take spare_c31_inv_0   u_rev2_head_saturated_n
take spare_c31_nor2_1  u_rev2_taken_saturated
take spare_c31_nand2_0 u_rev2_report_saturated_n
take spare_c31_inv_1   u_rev2_report_saturated
take spare_c31_oai22_0 u_rev2_sat_event_next
take spare_c31_nand2_1 u_rev2_sat_event_next_n
take spare_c31_aoi21_0 u_rev2_sat_event_d

net rev2_head_saturated
net rev2_head_saturated_n
net rev2_taken_saturated
net rev2_report_saturated_n
net rev2_report_saturated
net rev2_sat_event_next
net rev2_sat_event_next_n
net rev2_sat_event_d

# head_valid & rssi_sat & rpt_tready & ~tlast
connect u_rev2_head_saturated A _09496_
connect u_rev2_head_saturated B _00786_
connect u_rev2_head_saturated Y rev2_head_saturated
connect u_rev2_head_saturated_n A rev2_head_saturated
connect u_rev2_head_saturated_n Y rev2_head_saturated_n
connect u_rev2_taken_saturated A rev2_head_saturated_n
connect u_rev2_taken_saturated B rev2_ready_n
connect u_rev2_taken_saturated Y rev2_taken_saturated
connect u_rev2_report_saturated_n A rev2_taken_saturated
connect u_rev2_report_saturated_n B _09519_
connect u_rev2_report_saturated_n Y rev2_report_saturated_n
connect u_rev2_report_saturated A rev2_report_saturated_n
connect u_rev2_report_saturated Y rev2_report_saturated

# report_saturated ? ~(next sat_clear) : sat_event
connect u_rev2_sat_event_next A1 rev2_report_saturated_n
connect u_rev2_sat_event_next A2 rev2_sat_clear_next
connect u_rev2_sat_event_next B1 rev2_report_saturated
connect u_rev2_sat_event_next B2 rev2_sat_event_n
connect u_rev2_sat_event_next Y rev2_sat_event_next

# rst_sync_n & next state, a NAND2 as inverter and an AOI21 with its AND
# inputs joined
connect u_rev2_sat_event_next_n A rev2_sat_event_next
connect u_rev2_sat_event_next_n B rev2_sat_event_next
connect u_rev2_sat_event_next_n Y rev2_sat_event_next_n
connect u_rev2_sat_event_d A1 rev2_sat_event_next_n
connect u_rev2_sat_event_d A2 rev2_sat_event_next_n
connect u_rev2_sat_event_d B net4168
connect u_rev2_sat_event_d Y rev2_sat_event_d

# ~rpt_tready feeds pipe_en, so the long wire to c31 hangs on a spare
# buffer next to its inverter rather than on the inverter itself
take spare_c20_buf_0 u_rev2_ready_n
net rev2_ready_n
connect u_rev2_ready_n A _11034_
connect u_rev2_ready_n Y rev2_ready_n

# -----------------------------------------------------------------------------
# Cluster c25, north-west of the register unit: clear strobe and sat_clear
# -----------------------------------------------------------------------------

take spare_c25_nor2_0  u_rev2_status_access
take spare_c25_nor2_1  u_rev2_write_bit2
take spare_c25_nand2_0 u_rev2_sat_wipe_n
take spare_c25_inv_0   u_rev2_sat_wipe
take spare_c25_oai22_0 u_rev2_sat_clear_next
take spare_c25_nand2_1 u_rev2_read_sat_n
take spare_c25_inv_1   u_rev2_sat_clear_next_n
take spare_c25_aoi21_0 u_rev2_sat_clear_d

net rev2_status_access
net rev2_write_bit2
net rev2_sat_wipe_n
net rev2_sat_wipe
net rev2_sat_clear_next
net rev2_read_sat_n
net rev2_sat_clear_next_n
net rev2_sat_clear_d

# access & (bridge_addr == STATUS)
connect u_rev2_status_access A net981
connect u_rev2_status_access B _11756_
connect u_rev2_status_access Y rev2_status_access

# bridge_write & bridge_wdata[2]
connect u_rev2_write_bit2 A _09415_
connect u_rev2_write_bit2 B _00705_
connect u_rev2_write_bit2 Y rev2_write_bit2

# sat_wipe and its complement
connect u_rev2_sat_wipe_n A rev2_status_access
connect u_rev2_sat_wipe_n B rev2_write_bit2
connect u_rev2_sat_wipe_n Y rev2_sat_wipe_n
connect u_rev2_sat_wipe A rev2_sat_wipe_n
connect u_rev2_sat_wipe Y rev2_sat_wipe

# sat_wipe ? sat_event : sat_clear
connect u_rev2_sat_clear_next A1 rev2_sat_wipe_n
connect u_rev2_sat_clear_next A2 rev2_sat_event_n
connect u_rev2_sat_clear_next B1 rev2_sat_wipe
connect u_rev2_sat_clear_next B2 rev2_sat_clear_n
connect u_rev2_sat_clear_next Y rev2_sat_clear_next

# ~(access & (bridge_addr == STATUS) & STATUS.SAT)
connect u_rev2_read_sat_n A rev2_status_access
connect u_rev2_read_sat_n B rev2_status_sat
connect u_rev2_read_sat_n Y rev2_read_sat_n

# rst_sync_n & next state
connect u_rev2_sat_clear_next_n A rev2_sat_clear_next
connect u_rev2_sat_clear_next_n Y rev2_sat_clear_next_n
connect u_rev2_sat_clear_d A1 rev2_sat_clear_next_n
connect u_rev2_sat_clear_d A2 rev2_sat_clear_next_n
connect u_rev2_sat_clear_d B net4168
connect u_rev2_sat_clear_d Y rev2_sat_clear_d

# -----------------------------------------------------------------------------
# Cluster c20, beside the read data registers: registers and read data
# -----------------------------------------------------------------------------

take spare_c20_xor2_0  u_rev2_status_sat
take spare_c20_aoi21_0 u_rev2_id_access
take spare_c20_inv_0   u_rev2_rdata0_n
take spare_c20_nor2_0  u_rev2_rdata0_d
take spare_c20_nor2_1  u_rev2_rdata1_n
take spare_c20_inv_1   u_rev2_rdata1_d
take spare_c20_oai22_0 u_rev2_rdata2_early_n
take spare_c20_nand2_0 u_rev2_rdata2_early
take spare_c20_sdff_1  u_regs.sat_event$_DFFE_PP_
take spare_c20_sdff_0  u_regs.sat_clear$_DFFE_PP_

net rev2_status_sat
net rev2_id_access
net rev2_rdata0_n
net rev2_rdata0_d
net rev2_rdata1_n
net rev2_rdata1_d
net rev2_rdata2_early_n
net rev2_rdata2_early
net rev2_sat_event_n
net rev2_sat_clear_n

# Registers on the nearest leaves of the free clock, spliced into the chain
# ahead of bridge_rdata[0]
connect u_regs.sat_event$_DFFE_PP_ D rev2_sat_event_d
connect u_regs.sat_event$_DFFE_PP_ CLK clknet_leaf_41_clk
connect u_regs.sat_event$_DFFE_PP_ SE net415
connect u_regs.sat_event$_DFFE_PP_ QN rev2_sat_event_n
connect u_regs.sat_clear$_DFFE_PP_ D rev2_sat_clear_d
connect u_regs.sat_clear$_DFFE_PP_ CLK clknet_leaf_91_clk
connect u_regs.sat_clear$_DFFE_PP_ SE net415
connect u_regs.sat_clear$_DFFE_PP_ QN rev2_sat_clear_n
splice u_regs.sat_clear$_DFFE_PP_ u_regs.bridge_rdata[0]$_DFFE_PP_
splice u_regs.sat_event$_DFFE_PP_ u_regs.sat_clear$_DFFE_PP_

# STATUS.SAT
connect u_rev2_status_sat A rev2_sat_event_n
connect u_rev2_status_sat B rev2_sat_clear_n
connect u_rev2_status_sat Y rev2_status_sat

# access & (bridge_addr == ID), an AOI21 with its AND inputs joined
connect u_rev2_id_access A1 _11765_
connect u_rev2_id_access A2 _11765_
connect u_rev2_id_access B net981
connect u_rev2_id_access Y rev2_id_access

# ID bit 0 falls to 0
cut u_regs.bridge_rdata[0]$_DFFE_PP_ D
connect u_rev2_rdata0_n A _11770_
connect u_rev2_rdata0_n Y rev2_rdata0_n
connect u_rev2_rdata0_d A rev2_rdata0_n
connect u_rev2_rdata0_d B rev2_id_access
connect u_rev2_rdata0_d Y rev2_rdata0_d
connect u_regs.bridge_rdata[0]$_DFFE_PP_ D rev2_rdata0_d

# ID bit 1 rises to 1
cut u_regs.bridge_rdata[1]$_DFFE_PP_ D
connect u_rev2_rdata1_n A _11824_
connect u_rev2_rdata1_n B rev2_id_access
connect u_rev2_rdata1_n Y rev2_rdata1_n
connect u_rev2_rdata1_d A rev2_rdata1_n
connect u_rev2_rdata1_d Y rev2_rdata1_d
connect u_regs.bridge_rdata[1]$_DFFE_PP_ D rev2_rdata1_d

# STATUS bit 2 reads SAT. The late read term on _45877_/B keeps its path
# (35 ps of slack at release), and the OR of the read term goes into the
# early inputs: _45877_ becomes ~(B & (A1 | A2) & read_sat_n), with both of
# its A inputs on the early product, an OAI22 with its second pair joined
# and a NAND2 as inverter.
connect u_rev2_rdata2_early_n A1 _00035_
connect u_rev2_rdata2_early_n A2 _11713_
connect u_rev2_rdata2_early_n B1 rev2_read_sat_n
connect u_rev2_rdata2_early_n B2 rev2_read_sat_n
connect u_rev2_rdata2_early_n Y rev2_rdata2_early_n
connect u_rev2_rdata2_early A rev2_rdata2_early_n
connect u_rev2_rdata2_early B rev2_rdata2_early_n
connect u_rev2_rdata2_early Y rev2_rdata2_early
cut _45877_ A1
cut _45877_ A2
connect _45877_ A1 rev2_rdata2_early
connect _45877_ A2 rev2_rdata2_early
