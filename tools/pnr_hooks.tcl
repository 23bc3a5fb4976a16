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

# Slew and load repair that returns what it did: the nets ahead of set or
# reset pins that its analysis of switching neighbours found at risk and
# buffered (RSZ-9970), those that it left at risk (RSZ-9971), and the
# buffers that it inserted (RSZ-0038) and cells that it resized (RSZ-0039).
# The analysis prints nothing when it finds nothing, so the repair's own
# table is the sign that it ran.
proc repair_design_counted {args} {
  tee -variable ::repair_design_text [list repair_design {*}$args]
  set text $::repair_design_text
  if {![string match "*Iteration |*" $text]} {
    error "repair_design printed no table of repairs"
  }
  set counts [dict create found 0 left 0 worst "" inserted 0 resized 0]
  foreach line [split $text \n] {
    if {[regexp {RSZ-9970\] Found (\d+) net} $line -> count]} {
      dict set counts found $count
    } elseif {[regexp {RSZ-9971\] Switching neighbours could flip (\d+) net\(s\)[^:]*: (\S+) may move by ([0-9.]+)} $line \
        -> count net share]} {
      dict set counts left $count
      dict set counts worst "$net $share"
    } elseif {[regexp {RSZ-0038\] Inserted (\d+) buffers} $line -> count]} {
      dict set counts inserted $count
    } elseif {[regexp {RSZ-0039\] Resized (\d+) instances} $line -> count]} {
      dict set counts resized $count
    } elseif {[regexp {RSZ-99(70|71)} $line]} {
      error "unparsed line of repair_design: $line"
    }
  }
  return $counts
}
