# func constraints with a clock slew limit below what the tree delivers at the slow corner
source constraints/armavir_rte_func.sdc
set_max_transition 40 -clock_path [get_clocks clk]
