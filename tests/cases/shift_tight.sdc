# Mode shift with clock uncertainty beyond the shift period on both checks, so that every register path misses
# setup and hold; the route check must fail on it.
source constraints/shift.sdc
set_clock_uncertainty -setup 39.0 [get_clocks core_clk]
set_clock_uncertainty -hold 20.0 [get_clocks core_clk]
