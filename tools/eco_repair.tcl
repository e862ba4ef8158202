# Repair hook of the top's ECO stage (flow/corvus_ske/eco.tcl), for the
# place-and-route tool: its own repair on extracted parasitics, which routes
# the touched nets again and keeps a round only if it gains. Every net is
# extracted exactly, not only those near a limit.
repair_routed_timing -rounds 3 \
  -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -exact -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
