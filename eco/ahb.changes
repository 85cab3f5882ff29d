# =============================================================================
# ahb.changes : mend of the AHB-Lite slave in metal on the layout of release 1.2
# =============================================================================

# Written from the mended RTL against the routed netlist of release 1.2. The
# fabric reset that the slave's transfer control, the bridge synchronizers,
# hreadyout and hresp take (net _10942_) is the output of _44937_, an AOI222
# that gives hresetn in test mode and the fabric reset synchronizer's second
# stage otherwise:
#   _10942_ = ~(test_mode & ~hresetn | ~test_mode & ~stage2 | ~hresetn & ~stage2)
# with A1 test_mode (net3396), A2 and C1 ~hresetn (_10941_), B1 ~test_mode
# (net3854), and B2 and C2 ~stage2 (net627). Moving B2 and C2 to ~hresetn
# makes _10942_ equal to hresetn in every mode, as in the mended RTL, and
# leaves the synchronizer unread. No spare cell is taken.

cut _44937_ B2
cut _44937_ C2
connect _44937_ B2 _10941_
connect _44937_ C2 _10941_
