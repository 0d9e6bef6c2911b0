# Core clock tightened from 1200 ps to 1000 ps

create_clock -name clk -period 1000 [get_ports clk]
