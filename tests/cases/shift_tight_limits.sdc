# The tight shift constraints with a slew limit that thousands of pins break at ss, so that a pending row with a
# loose figure leaves that item open.
source tests/cases/shift_tight.sdc
set_max_transition 0.5 [current_design]
