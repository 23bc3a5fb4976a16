# Shift-mode constraints that name a port the block does not have, on which the hand-off timing check must fail
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_enable]
