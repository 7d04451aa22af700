TOP := build/lttpr
TOP_RTL := rtl/lttpr.v $(filter-out rtl/lttpr.v rtl/lttpr_lane.v,$(wildcard rtl/lttpr_*.v)) $(wildcard rtl/cdc_*.v) \
  rtl/clock_gate.v rtl/reset_sync.v
LANE_VIEWS := $(LANE)/views
VIEW_CORNERS := ss tt ff

.PHONY: top top-synth top-floorplan top-pdn top-place top-timing top-image lane-views clean-top

top: top-place top-timing top-image
top-synth: $(TOP)/synth/lttpr.v
top-floorplan: $(TOP)/floorplan/lttpr.odb
top-pdn: $(TOP)/pdn/lttpr.odb
top-place: $(TOP)/place/lttpr.odb
top-timing: $(TOP)/place/timing.rpt
top-image: $(TOP)/place/lttpr.png
lane-views: $(LANE_VIEWS)/lttpr_lane.lef $(VIEW_CORNERS:%=$(LANE_VIEWS)/lttpr_lane_%.lib)

# partition views, from the placed partition until it is routed
$(LANE_VIEWS)/inputs.md5: $(LANE)/place/lttpr_lane.odb flow/views.tcl flow/lttpr_lane.tcl \
    constraints/lttpr_lane_func.sdc $(TECH)/longlife.sdc FORCE
	$(inputs)

$(LANE_VIEWS)/lttpr_lane_%.lib: $(LANE_VIEWS)/inputs.md5
	LEVEL=lttpr_lane CORNER=$* OUT_DIR=$(@D) IN_DB=$(LANE)/place/lttpr_lane.odb \
	  $(OPENROAD) flow/views.tcl > $(@D)/$*.log 2>&1 || (tail -20 $(@D)/$*.log; exit 1)

$(LANE_VIEWS)/lttpr_lane.lef: $(LANE_VIEWS)/lttpr_lane_ss.lib

# top synthesis, with the partition as a black box
$(TOP)/synth/lttpr_lane_blackbox.v: rtl/lttpr_lane.v
	@mkdir -p $(@D)
	yosys -q -p "read_verilog -lib $<; write_verilog -blackboxes $@"

$(TOP)/synth/inputs.md5: $(TOP_RTL) $(TOP)/synth/lttpr_lane_blackbox.v flow/synth.tcl flow/lttpr.tcl FORCE
	$(inputs)

$(TOP)/synth/lttpr.v: $(TOP)/synth/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

# top floorplan, power grid and placement on the partition's views
$(TOP)/floorplan/inputs.md5: $(TOP)/synth/lttpr.v $(LANE_VIEWS)/lttpr_lane.lef flow/lttpr_floorplan.tcl flow/kit.tcl \
    flow/lttpr.tcl FORCE
	$(inputs)

$(TOP)/floorplan/lttpr.odb: $(TOP)/floorplan/inputs.md5
	OUT_DIR=$(@D) NETLIST=$(TOP)/synth/lttpr.v PARTITION_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/lttpr_floorplan.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/pdn/inputs.md5: $(TOP)/floorplan/lttpr.odb flow/lttpr_pdn.tcl flow/kit.tcl flow/lttpr.tcl FORCE
	$(inputs)

$(TOP)/pdn/lttpr.odb: $(TOP)/pdn/inputs.md5
	OUT_DIR=$(@D) IN_DB=$(TOP)/floorplan/lttpr.odb \
	  $(OPENROAD) flow/lttpr_pdn.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/place/inputs.md5: $(TOP)/pdn/lttpr.odb $(LANE_VIEWS)/lttpr_lane_ss.lib flow/lttpr_place.tcl flow/kit.tcl \
    flow/lttpr.tcl constraints/lttpr_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(TOP)/place/lttpr.odb: $(TOP)/place/inputs.md5
	OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/pdn/lttpr.odb PARTITION_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/lttpr_place.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/place/timing.rpt: $(TOP)/place/lttpr.odb flow/lttpr_timing.tcl constraints/lttpr_func.sdc
	OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/place/lttpr.odb PARTITION_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/lttpr_timing.tcl > $(@D)/timing.log 2>&1 || (tail -20 $(@D)/timing.log; exit 1)

$(TOP)/place/lttpr.png: $(TOP)/place/lttpr.odb flow/lttpr_image.py
	DEF=$(@D)/lttpr.def PNG=$@ PARTITION_VIEWS=$(LANE_VIEWS) klayout -zz -r flow/lttpr_image.py > $(@D)/image.log 2>&1 \
	  || (tail -20 $(@D)/image.log; exit 1)

clean-top:
	rm -rf $(TOP) $(LANE_VIEWS)
