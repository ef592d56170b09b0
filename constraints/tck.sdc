create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.25 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# trst_n is asynchronous, clears the TAP at once and reaches clk through synchronizers, so only its delay is bounded
set_max_delay -ignore_clock_latency 8.0 -from [get_ports trst_n]
# trst_n has no hold relation to either clock
set_false_path -hold -from [get_ports trst_n]

# mode bits and the BIST start toggle enter clk through two-stage synchronizers, so one core period bounds their skew
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks tck] -to [get_clocks clk]
# tck and clk are asynchronous, so these synchronizer inputs have no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# done toggle and fail bits enter tck through two-stage synchronizers, and the bound keeps their skew far below the 48 ns by which done trails the fail bits
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_clocks tck]
# clk and tck are asynchronous, so these synchronizer inputs have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
