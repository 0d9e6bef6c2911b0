# Deliberately broken lir_pipe constraints: one exception names a register that does not exist

source constraints/lir_pipe.sdc
set_false_path -hold -to [get_pins {u_node.no_such_stage_reg/D}]
