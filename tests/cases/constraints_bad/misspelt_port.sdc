# func constraints of the 1.1 GHz grade with one more input delay, on a port name that the block does not have
source constraints/armavir_rte_1100mhz_func.sdc
set_input_delay -clock clk -max 364 [get_ports up_readyy]
