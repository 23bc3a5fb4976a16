# laypnr's own repair steps, which the layout scripts call by these procedures

# Timing and limits repaired on extracted parasitics, with rerouting and
# extraction in each round. The slew margin leaves room for the diodes and
# load gates that later antenna repair puts on the nets.
proc repair_after_routing {setup_margin hold_margin route_args} {
  repair_routed_timing -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args {-slew_margin 15} -hold_args {-hold_missed_only} -route_args $route_args
}

# Hold repaired to a margin at the ends that miss it. Left to itself the
# repair also pads ends that meet the margin, out of their setup slack.
proc repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
}

# Setup repair by resizing the cells of failing paths alone, to a margin
proc repair_setup_in_place {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -few_cells -skip_buffering
}

# Layer range that the routers and repairs keep a net to, buffers behind it included
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers {*}$nets
}
