# func constraints of the 1.1 GHz grade with the output delays of the lanes taken off again
source constraints/armavir_rte_1100mhz_func.sdc
unset_output_delay -clock clk [get_ports {lane*_valid lane*_data[*]}]
