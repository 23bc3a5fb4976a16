# Hold in mode shift on the balanced layout: the endpoints that the ECO stage pads, with their paths' load pins

set both_corners 1
source [file join [file dirname [info script]] common.tcl]
load_stage 7_balance

set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
  read_spef -corner $corner [file join $results 7_balance_$corner.spef]
}

# The flow times mode func alone, where the crossings between the clocks have
# no hold check. In shift the apb_clk and fclk flops take core_clk through the
# test clock muxes, later than the core_clk flops that feed them.
# Sign-off's extraction found up to 0.09 ns less hold slack at ff than the
# flow's, and shift has room for setup.
set margin 0.2
set out [open [file join $results reports 7_shift_hold.txt] w]
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    puts $out [format "%s %.3f %s" [get_full_name $pin] [get_property $path slack] [lrange [path_load_pins $path] 1 end]]
  }
}
close $out
foreach line [corner_timing] {
  puts "shift hold: $line"
}
