# One copy's clock gate passes only falling edges, so the registers behind it see their clock but
# have no capture edge

set_case_analysis falling [get_pins u_pipe3/u_gate_p3.u_icg/GCLK]
