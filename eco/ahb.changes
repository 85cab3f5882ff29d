# =============================================================================
# ahb.changes : mend of the AHB-Lite slave in metal on the layout of release 1.2
# =============================================================================

# Written from the mended RTL against the routed netlist of release 1.2. The
# slave's transfer control and hresp take hresetn in place of the
# synchronized fabric reset, which stays on hreadyout and the bridge
# synchronizers. Nets of the released layout:
#   net3072   hresetn after its input buffer
#   _10941_   ~hresetn (_44936_)
#   net978, net979   the synchronized fabric reset, buffered
#   _10943_   its inverse (_44938_)
# No spare cell is taken.

# hresp = resp_q & hresetn: NOR2 of ~resp_q and the reset's inverse
cut _44939_ A
connect _44939_ A _10941_

# Next state of bridge_req
cut _76286_ C
connect _76286_ C _10941_

# Next state of resp_q
cut _76296_ B
connect _76296_ B _10941_
cut _76294_ C
connect _76294_ C net3072

# Next state of state[1:0]
cut _75801_ C
connect _75801_ C net3072
cut _75802_ B
connect _75802_ B net3072

# Next state of ready_q
cut _76299_ A1
connect _76299_ A1 net3072
