set top lttpr_lane
set rtl_files [concat rtl/lttpr_lane.v [lsort [glob -nocomplain rtl/lane_*.v rtl/gf256_*.v]] rtl/clock_gate.v rtl/cdc_sync.v rtl/reset_sync.v]
set macros {fakeregfile_64x64 fakeregfile_128x64}
set flow_sdc constraints/lttpr_lane_flow.sdc
set func_sdc constraints/lttpr_lane_func.sdc

# synthesis
# Units and wrappers stay whole for placement and reports, and the small helpers inside them are flattened so
# that constants reach them.
set kept_modules {*lane_* reset_sync *cdc_sync* clock_gate}
set clock_period 1000
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.9

# floorplan
# 174 rows stack eight partitions and seven channels into a die of about 1:2.4. The core stops a row short of the
# top and bottom edges so that the edge rails keep their vias. The width is fixed since RTL freeze.
set site_name asap7sc7p5t
set outline_rows 174
set outline_width 137.808
set core_inset_rows 1
set utilization 0.53
set utilization_tolerance 0.03

# Macros by master: left edge as a fraction of the width, and orientation. The pins are on the west side in
# R0. The skew RAM faces west toward the rx writer at the west end, and the frame RAM faces east toward the
# decoder that reads it. The syndrome unit's registered write port reaches the frame RAM round its far side.
set macro_places {
  fakeregfile_64x64 0.12 R0
  fakeregfile_128x64 0.50 MY
}
set macro_halo 2.0
set macro_edge_gap 14.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set pin_layer M4
set pin_edges {rx_clk west rx_data* west * east}
set pin_layers {west M4 east M4}

# power grid
set strap_pitch 5.4

# placement
set place_density 0.62
set scan_chains {core_clk 3 rx_clk 1}

# spare cells
# Two rows of five groups keep every cell within about 27 um of a group, inside the 31 um reach, and a lost group
# leaves cells beyond it.
set spare_areas {core 5 2 2 1}

# clock tree
# Leaf clusters stay small enough for the 60 ps clock slew limit with LVT buffers. The tree's upper levels use
# BUFx16f, because a BUFx12f driving twelve leaf buffers gave them 51.5 ps. Every clock wire longer than 40 um is
# buffered, among them the 72 um core_clk port net and the rx tree's branch that runs round the skew RAM.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_cluster_size 16
set cts_cluster_diameter 25
set cts_sink_buffer BUFx12f_ASAP7_75t_L
set clock_wire_length 40
set slew_margin 15
set clock_gate_cell ICGx8DC_ASAP7_75t_L
set hold_margin 10
set setup_margin 5
set repair_args {}

# routing
set routing_adjustment 0.25
