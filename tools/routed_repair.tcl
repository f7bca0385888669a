# Repair on the routed database with extracted parasitics, by the router's own command.
# It routes and extracts each round again and keeps a round only if it gains.
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
