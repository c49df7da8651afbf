# Partition clock without port delays
create_clock -name clk -period 909 [get_ports clk]
