# net26 taken for a load that it does not reach: the claim register's NOR2 takes it on A, not B
expect_net net26 {_084353_ B}
spare_gate list_idle INVx1_ASAP7_75t_R {A {{u_window.list_idle$_SDFF_PP1_} QN}}
