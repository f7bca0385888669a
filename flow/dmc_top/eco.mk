# Settings of the routed repairs, eco.tcl and eco_signoff.tcl

# Routed repair (eco.tcl): margins on the router's own extraction. Its setup on the
# cube-memory inputs came within 1 ps of sign-off's, and its hold at the fast corner
# from 4 ps above to 9 ps below sign-off's
export ECO_SETUP_MARGIN = 30
export ECO_HOLD_MARGIN = 14
export ECO_WIDE_SLEW = 290

# Second routed repair (eco_signoff.tcl) on sign-off's own parasitics: what the first leaves
# on the crossing records and the cube-memory inputs' hold
export ECO_SIGNOFF_SETUP_MARGIN = 6
export ECO_SIGNOFF_HOLD_MARGIN = 4
export ECO_SIGNOFF_SETUP_GUARD = 3
# The closed top's second repair (not the ECO top's, whose frozen check counts removed and resized
# cells) also takes hold cells in excess out, down to ECO_SIGNOFF_RECOVER_MARGIN of hold slack,
# and repairs slew to ECO_SIGNOFF_SLEW_MARGIN percent under the limit
export ECO_SIGNOFF_CLOSED ?= 1
export ECO_SIGNOFF_SLEW_MARGIN = 20
export ECO_SIGNOFF_RECOVER_MARGIN = 8
