# FUNCTIONAL CONSTRAINTS
source constraints/flow.sdc

# SCAN ENABLE
# scan_en is held at 0 in the functional mode and changes only between shift and capture, where the cycle
# is 10 ns and the tester takes 3 ns of it. Its setup is therefore checked over six core_clk cycles
# (6.4 ns), inside the 7 ns that the shift cycle leaves, and its hold on the usual edge, so that shift
# hold is still repaired. Timed at one core_clk cycle, it took repair's passes on the clock gates' test
# enables. Both sign-off modes hold scan_en by case analysis, so this budget is the flow's alone.
set_multicycle_path -setup 6 -from [get_ports scan_en]
set_multicycle_path -hold 5 -from [get_ports scan_en]
