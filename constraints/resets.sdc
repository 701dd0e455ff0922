# Reset ports

# rst_core_n is asynchronous and only reaches its synchronizer, so its wire is bounded to one clk_core period.
set_max_delay -ignore_clock_latency 938 -from [get_ports rst_core_n]
# The synchronizer resolves any arrival of rst_core_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_core_n]

# rst_nbr_n is asynchronous and only reaches its synchronizer, so its wire is bounded to one clk_nbr period.
set_max_delay -ignore_clock_latency 1876 -from [get_ports rst_nbr_n]
# The synchronizer resolves any arrival of rst_nbr_n, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_nbr_n]
