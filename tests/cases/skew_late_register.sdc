# One clk register of u_pipe5 clocked 300 ps late

set late_sink [get_pins u_pipe5/u_node.u_crossing.busy_reg/CLK]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_sink] -filter "direction == output"]
set_assigned_delay -net -from $late_driver -to $late_sink 300
