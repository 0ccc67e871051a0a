# Schio-FHS functional mode (ps, fF)

# Functional use holds scan_en low. It is set ahead of the port budgets, which measure the clock arrival
# behind the clock gates.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] schio_fhs_flow.sdc]
