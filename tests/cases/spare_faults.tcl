# Copy of a placed design (SPARE_INPUT) with one fault of each kind in its spare cells, written to SPARE_OUTPUT

read_db $::env(SPARE_INPUT)
set block [ord::get_db_block]

proc spare {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare cell $name"
  }
  $inst setDoNotTouch 0
  return $inst
}

# groups other than those of the west column, by name
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_(\d+)_\d+)_tie_0$} [$inst getName] -> group column] && $column != 0} {
    lappend groups $group
  }
}
lassign [lsort $groups] first second third fourth

# an input off its tie
set inst [spare ${first}_nand2_0]
set tie [[$inst findITerm A] getNet]
$tie setDoNotTouch 0
[$inst findITerm A] disconnect
$tie setDoNotTouch 1
$inst setDoNotTouch 1

# an output on a net
set inst [spare ${second}_nor2_0]
[$inst findITerm Y] connect [odb::dbNet_create $block spare_fault_net]
$inst setDoNotTouch 1

# a flop clock on the tie
set inst [spare ${first}_flop_0]
set clock_net [[$inst findITerm CLK] getNet]
$clock_net setDoNotTouch 0
$tie setDoNotTouch 0
[$inst findITerm CLK] disconnect
[$inst findITerm CLK] connect $tie
$tie setDoNotTouch 1
$clock_net setDoNotTouch 1
$inst setDoNotTouch 1

# a cell without dont_touch
spare ${third}_inv_0

# a cell left movable
set inst [spare ${fourth}_mux2_0]
$inst setPlacementStatus PLACED
$inst setDoNotTouch 1

# every group of the west column removed, which leaves the index's west channel far from any spare
foreach inst [$block getInsts] {
  if {[string match spare_0_* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_0_*_tie [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

write_db $::env(SPARE_OUTPUT)
