# Mode func with slew and load limits that thousands of pins break at ss; the route check must fail on them where the
# pending rows name fewer pins or a better figure.
source constraints/func.sdc
set_max_transition 0.5 [current_design]
set_max_capacitance 0.05 [current_design]
