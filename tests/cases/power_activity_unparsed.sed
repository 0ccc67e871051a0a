# An activity line whose value list is not closed
/u_macro\.ce_in)/s/}$//
