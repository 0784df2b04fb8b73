# Metal-only change list for eco/drill.patch on the release 1.10 layout (flow/eco_drill.tcl reads it).
# Net and cell names are the routed netlist's (build/armavir_rte/final/final.v). SDFH flops have only QN, so a
# spare flop's QN is the complement of the register it holds.
#
# Nets the changes join, with their function in the released netlist:
#   net3728    reset, active high, beside cluster c30: a branch of the segment reset (reset-tree register rst[0]),
#              which u_ingress and u_expander take; branches of the completion reset (rst[1]) would not do
#   net8957    the same reset, another branch of rst[0], beside cluster c22
#   net2805    window timeout fires, active high (the INVx8 on the comparator's OR2 output)
#   _029024_   timeout_setting[12] next state before its output inverter: D12 = ~_029024_, 1 in reset
#   _029029_   timeout_setting[13] next state, 0 in reset
#   _023449_   status item 5 selected, active low (the select of timeout_setting[15:0] in the result mux)
#   _023571_   result bit 16 before the final NOR, active low; i5_result[16].D = NOR(net2416, _023571_)
# Each joined net is tapped where its own wiring runs on M1 to M3, so that the new wires stay on M2 and M3.

layers M2-M3

# (a) TIMEOUT after reset 8,192 (bit 13 set) in place of 4,096 (bit 12 set)
# bit 12: D = NOR(_029024_, reset), 0 in reset; the old output inverter is left without a load
use spare_c30_nor2_0
net drill_ts12_d
connect spare_c30_nor2_0 A _029024_
connect spare_c30_nor2_0 B net3728
connect spare_c30_nor2_0 Y drill_ts12_d
connect u_ingress.timeout_setting[12]$_SDFFE_PP1P_ D drill_ts12_d
# bit 13: D = ~NOR(_029029_, reset), 1 in reset
use spare_c30_nor2_1
use spare_c30_inv_0
net drill_ts13_n
net drill_ts13_d
connect spare_c30_nor2_1 A _029029_
connect spare_c30_nor2_1 B net3728
connect spare_c30_nor2_1 Y drill_ts13_n
connect spare_c30_inv_0 A drill_ts13_n
connect spare_c30_inv_0 Y drill_ts13_d
connect u_ingress.timeout_setting[13]$_SDFFE_PP0P_ D drill_ts13_d

# (b) timeout seen: a register set when the timeout fires and cleared by reset, read as status item 5 bit 16.
# The register is cluster c12's flop, one of the three whose leaf is on the ungated clock, as the new register's
# clock is (build/armavir_rte/cts/spare_clocks.txt). Its next state, (seen | fires) & ~reset =
# NOR(NOR(~QN, fires), reset), is made in cluster c22, beside the reset's M1 to M3 wiring and 38 um from the flop.
# The fires net is taken by cluster c35's buffer beside its own wiring, and the buffer drives it to c22.
use spare_c12_dff
use spare_c35_buf
use spare_c22_inv_0
use spare_c22_nor2_0
use spare_c22_nor2_1
net drill_seen_n
net drill_seen
net drill_fires
net drill_seen_or_n
net drill_seen_d
connect spare_c35_buf A net2805
connect spare_c35_buf Y drill_fires
connect spare_c12_dff QN drill_seen_n
connect spare_c22_inv_0 A drill_seen_n
connect spare_c22_inv_0 Y drill_seen
connect spare_c22_nor2_0 A drill_seen
connect spare_c22_nor2_0 B drill_fires
connect spare_c22_nor2_0 Y drill_seen_or_n
connect spare_c22_nor2_1 A drill_seen_or_n
connect spare_c22_nor2_1 B net8957
connect spare_c22_nor2_1 Y drill_seen_d
connect spare_c12_dff D drill_seen_d
# read path: the item 5 select is taken by cluster c20's buffer beside its M1 to M3 wiring, and the OA21 of
# cluster c22 stands beside bit 16's wiring: bit 16 before the final NOR, active low, becomes
# OA21(QN, item 5 select_n, old) = old & ~(seen & item 5)
use spare_c20_buf
use spare_c22_oa21
net drill_sel5_n
net drill_status16_n
connect spare_c20_buf A _023449_
connect spare_c20_buf Y drill_sel5_n
connect spare_c22_oa21 A1 drill_seen_n
connect spare_c22_oa21 A2 drill_sel5_n
connect spare_c22_oa21 B _023571_
connect spare_c22_oa21 Y drill_status16_n
connect _061099_ B drill_status16_n
