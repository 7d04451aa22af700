source constraints/lttpr_lane_shift.sdc

# scan enable held at 1, which stops the clock at every clock gate
set_case_analysis 1 [get_ports scan_en]
