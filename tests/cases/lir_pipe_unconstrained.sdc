# Deliberately broken lir_pipe constraints: clocks only, so every output is an unconstrained endpoint

create_clock -name clk -period 1200 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
