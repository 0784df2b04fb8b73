# armavir_rte layout settings, by stage (microns unless noted)

# outline
set core_utilization 0.56
set aspect_ratio 1.3
set core_margin 2.16
# frozen at RTL freeze: (7,423 um2 of cells + 5,389 um2 of macros) / 0.56 at 1.3:1
set frozen_core_width 172.476
set frozen_core_height 132.570
set row_height 0.27
set site_width 0.054

# macros
set macro_orientations {R0 MY MX R180}
set macro_halo 1.0
set child_bank_scope u_tracker
set table_scope u_lookup
set count_bank_scope u_completion
set child_channel_min 12.0
set context_table_gap 4.0
set east_strip 12.0
set parent_table_gap 2.0
# the parent table below the context table, or beside it on its west side
set parent_table_side below
set count_lift 10.0
set count_channel_min 6.0
set count_guide_depth 6.0
# height that the guides reach above the count banks' top edge
set count_guide_rise 0.0
# region type of the guides (SUGGESTED, FENCE or none)
set count_guide_type SUGGESTED
# levels between a count bank's macro and its bank module, and that module's read-modify-write registers
set count_guide_levels 3
set count_guide_registers {a[0-9]_*}
# Box beside the context table's read-data pins that guides each read-data bit's only load, as four numbers: x
# from the pin edge outward, twice, and y from the lowest and from the highest read-data pin; empty for none. From
# the halo to the core's edge and 2 um beyond the lowest and highest pin: the bits then leave their pins eastward,
# and the table's pin edge, the block's tightest spot before, carries no overflow (runs r29, r31).
set table_read_guide {1.0 -2.0 14.0 2.0}
# The scan swap makes each flop anew. Before release 1.6 the new flop joined no group, so the guides above held
# none of their registers and only kept other cells out; the derivative's released layout was made so and keeps
# it. With 1 the new flop joins its old flop's group, and every read-modify-write register stands within 6.3 um
# of its bank's pin edge from global placement on (runs r29, r33).
set scan_swap_keep_groups 1
# macros whose pin edge gets an M5 keep-out this many um to either side, so that the router reaches their pins
# along M4 and drops no via onto them; none in the 1.0 GHz block
set pin_edge_keepout_masters {}
set pin_edge_keepout 0.06

# pins, by edge
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pins_west {in_valid in_ready in_data up_valid up_ready up_data}
set pins_east {lane0_valid lane0_ready lane0_data lane1_valid lane1_ready lane1_data lane2_valid lane2_ready lane2_data lane3_valid lane3_ready lane3_data}
set pins_south {ack0_valid ack0_ready ack0_data ack1_valid ack1_ready ack1_data ack2_valid ack2_ready ack2_data ack3_valid ack3_ready ack3_data}
set pins_north {clk rst_n scan_en test_mode scan_in scan_out}
# The lane pins stretch down from the context table's top at least this far, as in the 1.0 GHz block, since the
# east edge is the block's densest routing spot.
set lane_stretch_min 54.8

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_pitch 5.4
set m6_offset 0.513
set m7_width 0.544
set m7_pitch 21.6
set m7_offset 10.8
set m8_width 1.6
set m8_pitch 5.4
set m8_offset 5.4
set m9_width 1.6
set m9_pitch 10.8
set m9_offset 5.4
set macro_strap_width 0.12
set macro_strap_pitch 2.16
set macro_m7_pitch 4.32
set context_table_m7_pitch 8.64
set parent_table_strap_pitch 1.08
set parent_table_m6_pitch 2.16
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_pin_layer M9

# scan
set scan_chains 16
set scan_balance 1
set scan_flop_from {DFFHQNx1 DFFHQNx2 DFFHQNx3}
set scan_flop_to {SDFHx1 SDFHx2 SDFHx3}

# cells kept out of repair: DFFHQx4 has no scan twin, thin and x1p cells crowd the pins, and the DC clock gates
# draw about 2.5 times the internal energy of the plain ones at every clock edge, open or shut (run r12);
# the HB delay cells are freed again for hold repair
set dont_use_cells {*ICGx*DC_* *DFFHQx4* *DFFLQ* *x1p*_ASAP7* *xp*_ASAP7*}
set port_buffer BUFx2_ASAP7_75t_L
set scan_in_buffer HB4xp67_ASAP7_75t_L
# data transition limit of the SS Liberty at a scan flop's input, in ps
set scan_in_slew_limit 320
# slew and capacitance kept this many percent under the limits, for what extraction adds
set slew_margin 20
set cap_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# ports that the func constraints bound by set_max_delay in place of a port budget
set bounded_ports {rst_n scan_in scan_out}

# Spare cells (doc/spec.rst, Spare cells): per cluster, by kind, the master, the count, the row (1 the first of
# the cluster's two, 0 the second) and the tie that holds the inputs. NAND inputs sit high and all others low, so
# each tie cell has loads and both constants stay at hand for a fix. The flop is the design's own scan flop.
set spare_kinds {dff buf xor2 ao21 oa21 nand2 nor2 inv}
set spare_masters {SDFHx1_ASAP7_75t_L BUFx4_ASAP7_75t_L XOR2x1_ASAP7_75t_L AO21x1_ASAP7_75t_L OA21x2_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx1_ASAP7_75t_L}
set spare_counts {1 1 1 1 1 2 2 2}
set spare_rows {1 1 1 1 1 0 0 0}
set spare_ties {lo lo lo lo lo hi lo lo}
set spare_flop SDFHx1_ASAP7_75t_L
# the spare flops' clock pins: tree (on the clock net, so the tree builder gives them leaves) or tie (on the low tie)
set spare_flop_clock tree
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
# Every register within spare_reach (Manhattan, from its centre to a cluster's centre) of a cluster: clusters are
# placed so that every point of the standard-cell area lies within spare_cover of one, which leaves room for the
# cluster's and the register's own extent. Grid pitch (x y), sampling step and the clearance from the core edge,
# the macros' halos and the keep-out boxes.
set spare_reach 25.0
# share of the placed cells, in percent, that the spare cells must make up
set spare_share {1.0 1.5}
set spare_cover 22.5
set spare_pitch {21.5 22.0}
set spare_sample 1.08
set spare_edge 2.0
# Keep-out boxes, four numbers each (x0 y0 x1 y1), where global routing is tight: the band along the context
# table's east pin edge and the strip under count bank 4 beside the grid's M5 strap at x = 99.8 (runs r12, r13),
# and the middle of the channel between count banks 1 and 2, where a cluster stood among bank 1's
# read-modify-write loop and its gates and the global route ended one track over (run r31).
set spare_keepouts {161.6 55.0 166.6 103.8 96.0 2.16 104.0 11.2 40.0 24.0 61.1 36.0}
# Keep-out boxes that follow the placed context table, four numbers each: x from its pin edge, y from its bottom,
# x from its pin edge, y from its top
set spare_keepouts_context {}

# placement
# 0.70 since release 1.2: with the spare clusters fixed in the rows, placement at 0.60 spread the registers and
# the tree took 1,320 buffers (3.98 mW) against 1,130 in release 1.1; at 0.70 it took 1,078 (3.79 mW; run r14)
set place_density 0.70
# cell density in the channels in front of macro pin edges, in percent, during global placement. At 55% the
# child channels filled to 24 to 38% at the placer's aim while the band ran at 55 to 71%; at 70% they take cells
# out of the band (run r29).
set channel_density 70
# the same for the east strip beside the tables, empty to take channel_density; 55% since its pin edge is full
# (run r29)
set east_strip_density 55
# demand over capacity that routability-driven placement aims at
set routability_target 0.9
set signal_layers M2-M7
# the clock stays off M4, whose wires have the most capacitance per micron of M4 to M7 (run r12)
set clock_layers M5-M7
set top_signal_layer M7
set reset_sync_flops 2
set scan_band_height 5.4

# clock tree and repair
# Every size from BUFx2 to BUFx8, so that the tree builder sizes each cell by its load; BUFx12f only at the
# root, since the tree used it at fanouts of three to five, where it drew about 8 uW a cell (runs r11, r12).
set clock_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
# Bound on the skew that the tree builder balances to. At 45 ps it puts in fewer balancing buffers than at 30:
# the tree drew 3.74 mW in place of 3.93, with the flops' skew at 40.0 ps and the port registers 14.6 ps from
# their mean at SS, against the 50 ps limit (run r12).
set clock_max_skew 45
# sinks and span of the tree's lowest clusters; empty leaves the tree builder's own
set clock_cluster_size {}
set clock_cluster_diameter {}
# price of power in area for placement and repair (percent of area for 1% of power); empty keeps the default
# 2: placement lines registers up for their clock, and repair prices power (run r12). 3 with release 1.11's
# retire: 13.28 mW of standard-cell power against 13.36 at 2, and the global route clean at the stage (run r36)
set area_per_power 3
# price of period in area (percent of area for 1% of period); empty keeps the default
set area_per_period {}
# Hold margin from the layout's own extraction (make hold-margin): 4.6 ps on the placement of release 1.8's
# candidate (run r31); release 1.11's layout, built with it, derives 2.8 ps (run r36).
set hold_margin 4.6
set cts_hold_repair 1
# After global routing only the ends that miss the margin are repaired: the clock-tree stage has already given
# every end the margin on the placement's estimate (run r12).
set grt_hold_options -hold_missed_only
# levels of the clock tree that each macro clock gate moves up, to clock the macros early
set macro_clock_levels 2
# slew on the placement's estimate that a moved gate's clock pin may take: the tree builder's own aim at the
# registers, so that the routed tree keeps the 65 ps limit
set macro_clock_slew 50
# larger sizes that the driver of a moved gate's new net may take to keep that slew; 0 in the 1.0 GHz block,
# whose macro clock gates take a tree of their own in place of the moves (below)
set macro_clock_upsize 0
# skew of the registers (ps, latest arrival on the placement's estimate) that the moves may widen the tree to;
# empty for no bound, as in the derivative
set macro_clock_skew 40
# Lead (ps) of the macro pins' mean clock arrival over the registers' mean on the placement's estimate, for macro
# clock gates on a tree of their own (flow/macro_tree.tcl) in place of the moves above; empty for none, as in the
# grade, the derivative and the compact outline. With the 34 macro clock gates in the register tree's lowest
# clustering, the tree builder gave 146 clock gates a BUFx2 each (1,232 buffers); kept off it, the register tree
# takes 1,077, and the macros' inputs 356 hold cells (run r33).
set macro_clock_tree 60
# the cell that delays the register tree's root for that lead, and the most such cells
set macro_clock_delay_buffer BUFx12f_ASAP7_75t_L
set macro_clock_most_delays 4
# A clock gate at its largest size whose loads see more than this slew (ps) on the placement's estimate gets a
# clock buffer beside it for the group of loads farther away; 0 is off, as in the 1.0 GHz layout
set clock_gate_split_slew 0
# the cell that takes the far group: a clock buffer, or clone for a copy of the gate on its clock and enable
set clock_gate_split_buffer BUFx4_ASAP7_75t_L
set setup_margin 0
# The ECO upsizes the driver of any clock net whose loads see more than the clock-path transition limit of the
# constraints (set_max_transition -clock_path 65) less the margin, at SS on its extraction, to the next size.
set clock_slew_limit 65
set clock_slew_margin 3
# 1: the ECO reads the constraints after the extraction, so that the port delays hang on the register nearest
# the mean clock arrival of the extracted tree; 0 in the released layouts (run r19)
set eco_reference_extracted 0
set clock_buffer_sizes {2 3 4 6f 8 12f}
set clock_gate_sizes {1 2 3 4 5}
set clocked_stages {cts grt route fill}

# checks of the placed design
set max_placed_utilization 0.72

# routing
# Share of each layer's tracks held back from global routing. M2 and M3 keep more for the cells' pin access; the
# layers above carry no cell pins.
set routing_adjustments {M2 0.30 M3 0.30 M4 0.15 M5 0.15 M6 0.15 M7 0.15}
# fillers of both flavors, since SLVT cells need their own implant beside them
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}
