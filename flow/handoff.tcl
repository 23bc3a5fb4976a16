# Hand-off views of the final layout, one kind of view in each session

set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $handoff

if {$view eq "layout"} {
  source [file join [file dirname [info script]] common.tcl]
  load_stage 9_close

  # abstract, each layer in use blocked over the whole block
  write_abstract_lef -bloat_occupied_layers [file join $handoff $design.lef]

  # netlist without the cells that have no signal pins (taps, fill, decaps)
  set physical {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [dict exists $physical [$master getName]]} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] [file join $handoff $design.v]

  # netlist with supply connections, every cell included
  write_verilog -include_pwr_gnd [file join $handoff ${design}_power.v]

} elseif {$view in {func shift}} {
  set both_corners 1
  source [file join [file dirname [info script]] common.tcl]
  load_stage 9_close
  foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner [file join $results final_$corner.spef]
  }

  # The port windows follow the registers' mean clock arrival, so the mode's
  # constraints are read on the final parasitics of both corners and written
  # out with the reference registers that they chose.
  set ::clock_tree_built 1
  read_sdc [expr {$view eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
  set sdc [file join $handoff ${design}_$view.sdc]
  write_sdc -digits 4 $sdc

  # write_sdc names the first corner's library in every set_driving_cell,
  # which stops the file at any other corner. Without the name the cell is
  # found in whichever library is loaded.
  set file [open $sdc]
  set text [read $file]
  close $file
  set file [open $sdc w]
  puts -nonewline $file [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
  close $file

} elseif {$view eq "extraction"} {
  source [file join [file dirname [info script]] common.tcl]
  load_stage 9_close

  # typical parasitics, which the flow does not extract
  extract_parasitics -ext_model_file $::env(RC_RULES_TYPICAL)
  write_spef [file join $handoff ${design}_tt_025C_1v80.spef]

} else {
  set corner $view
  set design honfleur_cte
  set libraries [dict create ss_100C_1v60 $::env(CELL_LIB_SLOW) ff_n40C_1v95 $::env(CELL_LIB_FAST) \
    tt_025C_1v80 $::env(CELL_LIB_TYPICAL)]

  # This corner's libraries alone. With several corners in one session the
  # fast model took the slow clock-to-output, which hides hold at the top.
  read_liberty [dict get $libraries $corner]
  foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
  }
  read_db [file join $::env(RESULTS_DIR) 9_close.odb]
  read_spef [file join $handoff ${design}_$corner.spef]

  # The model is written from the handed-off func constraints without their
  # driving cells, which would otherwise count into every arc of the model.
  set file [open [file join $handoff ${design}_func.sdc]]
  set text [read $file]
  close $file
  set model_sdc [file join $::env(RESULTS_DIR) handoff_model_$corner.sdc]
  set file [open $model_sdc w]
  puts -nonewline $file [regsub -all -line {^set_driving_cell .*\n} $text ""]
  close $file
  read_sdc $model_sdc

  write_timing_model -library_name ${design}_$corner [file join $handoff ${design}_$corner.lib]
}
