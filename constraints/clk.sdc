if {$timing_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# rst_n is asynchronous and its release is synchronized inside, so only its delay is bounded
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# rst_n has no hold relation to either clock
set_false_path -hold -from [get_ports rst_n]
