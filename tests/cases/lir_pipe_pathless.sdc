# Deliberately broken lir_pipe constraints: an exception between two registers that no path joins

source constraints/lir_pipe.sdc
set_false_path -hold -from [get_pins {u_node.request_reg/CLK}] -to [get_pins {res_valid_reg/D}]
