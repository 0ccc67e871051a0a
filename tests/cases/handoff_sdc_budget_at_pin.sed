# Hand-off SDC whose desc_tvalid budget counts from the clock edge at the pin, not from the mean arrival at the
# registers
$ a\
set_input_delay -clock core_clk -max 560 [get_ports desc_tvalid]
