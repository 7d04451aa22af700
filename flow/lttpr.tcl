set top lttpr
set partition lttpr_lane
set top_files [lsearch -all -inline -not [lsort [glob rtl/lttpr_*.v]] rtl/$partition.v]
set rtl_files [concat rtl/lttpr.v [lsearch -all -inline -not $top_files rtl/lttpr.v]]
lappend rtl_files {*}[lsort [glob rtl/cdc_*.v]] rtl/clock_gate.v rtl/reset_sync.v
set macros {}
set flow_sdc constraints/lttpr_flow.sdc
set func_sdc constraints/lttpr_func.sdc

# synthesis
# The partition is read as a port-only stub written from its RTL, so that the top netlist holds it as a black box.
lappend rtl_files build/lttpr/synth/${partition}_blackbox.v
set kept_modules {lttpr_* *cdc_* reset_sync clock_gate}
set clock_period 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9

# floorplan
# The core margin and the partition grid are 2.16 um, eight rows and a whole number of M4 and M5 tracks. The RX
# column is 3.024 um from the core edge to the partitions, of which the halo takes 1.08 um.
set aspect 2.4
set core_margin 2.16
set grid_rows 8
set channel_target 6.0
set channel_limit 12.0
set rx_column 3.024
set lane_halo_x 1.08
set lane_halo_y 0.54
set strip_target 30.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer_east M4
set pin_layer_north M5
set pin_edges {rx_* west tx_data* east core_* east * north}
set pin_layers {west M4 east M4 north M5}
set link_units {u_link_control u_remap u_train_gen u_train_check}
set apb_units {u_apb_regs/* u_apb_reset_sync/* u_core_reset_pclk/u_hold_sync/* u_core_reset_pclk/applied*
  u_apb_reset_core/hold* u_apb_reset_core/u_applied_sync/*}
set gate_units {u_clock_control/* u_core_reset_sync/* u_core_reset_pclk/*}
set region_density 0.45
set region_minimum 8.0

# power grid
# Straps come in VDD and VSS pairs at each pitch. 0.544 um is the widest M7 in the kit's width table. The offset
# keeps the last VSS strap inside the core, since a strap cut by the core edge got narrower via stacks whose M5
# shapes broke M5.W.3.
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 10.8
set m7_offset 1.8
set m7_edge_offset 173.556
set m7_edge_pitch 200.0
set m7_west_offset 144.288
set mesh_width 2.0
set mesh_spacing 0.7
set mesh_pitch 5.4
set mesh_offset 2.0
set v6_cut_pitch 0.078
set v8_cut_pitch 0.114
set bump_pitch 50.0
set bump_pad 16.0

# placement
# The top's free scan ports (32 to 34) give two core_clk chains and one pclk chain.
set place_density 0.6
set place_overflow 0.2
set scan_chains {core_clk 2 pclk 1}

# spare cells
# Eighteen groups along the strip and eight in the RX column keep every cell within about 29 um of a group, inside the
# 31 um reach. The RX column has no register, and a flop there could not be clocked within the slew limit, so its
# groups hold no flops.
set spare_areas {strip 1 18 1 1 rx 1 8 1 0}

# clock tree
# The gate bank's eight partition trunks are built here, each with the same number of buffers, since the tree
# builder would not balance them. The trunks that share the strip northward or southward run 1.08 um apart, so that
# each keeps a free M7 track. The top's own registers hang on a delayed branch of the root, so that they
# clock with the partitions' registers. The top's trees use BUFx16f above the leaf buffers, and each net there is
# split to at most five leaves per buffer for the 60 ps clock slew limit.
set root_buffer BUFx16f_ASAP7_75t_L
set trunk_buffer BUFx12f_ASAP7_75t_L
set trunk_segment 90.0
set trunk_spacing 1.08
set trunk_step 16
set delay_buffer BUFx2_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 25
set cts_sink_buffer BUFx12f_ASAP7_75t_L
set upper_loads 5
set upper_buffer BUFx16f_ASAP7_75t_L
set slew_margin 15
set hold_margin 15
set setup_margin 5

# repair
# Repair buffers every wire longer than 50 um. The tx nets to the east-edge port buffers ran 76 um from a BUFx2,
# which the global-route estimate passed and the extracted routes put at 147.6 ps of slew at SS.
set repair_args {-max_wire_length 50}

# routing
set routing_adjustment 0.25
