TOP := build/lttpr
TOP_RTL := rtl/lttpr.v $(filter-out rtl/lttpr.v rtl/lttpr_lane.v,$(wildcard rtl/lttpr_*.v)) $(wildcard rtl/cdc_*.v) \
  rtl/clock_gate.v rtl/reset_sync.v
LANE_VIEWS := $(LANE)/views
VIEW_CORNERS := ss tt ff

.PHONY: top top-synth top-floorplan top-pdn top-place top-timing top-image top-spares-stage top-cts top-groute top-droute top-eco top-final \
  top-check lane-views clean-top

top: top-final top-timing top-image top-check
top-synth: $(TOP)/synth/lttpr.v
top-floorplan: $(TOP)/floorplan/lttpr.odb
top-pdn: $(TOP)/pdn/lttpr.odb
top-place: $(TOP)/place/lttpr.odb
top-spares-stage: $(TOP)/spares/lttpr.odb
top-timing: $(TOP)/place/timing.rpt
top-image: $(TOP)/place/lttpr.png
top-cts: $(TOP)/cts/lttpr.odb
top-groute: $(TOP)/groute/lttpr.odb
top-droute: $(TOP)/droute/lttpr.odb
top-eco: $(TOP)/eco/lttpr.odb
top-final: $(TOP)/final/lttpr.gds
LANE_VIEW_FILES := $(LANE_VIEWS)/lttpr_lane.lef $(VIEW_CORNERS:%=$(LANE_VIEWS)/lttpr_lane_%.lib)
lane-views: $(LANE_VIEW_FILES)

# partition views, from the routed partition and its extracted parasitics, one corner per session
$(LANE_VIEWS)/inputs.md5: $(LANE)/final/lttpr_lane.odb flow/views.tcl flow/lttpr_lane.tcl \
    constraints/lttpr_lane_func.sdc $(TECH)/longlife.sdc FORCE
	$(inputs)

$(LANE_VIEWS)/lttpr_lane_%.lib: $(LANE_VIEWS)/inputs.md5
	LEVEL=lttpr_lane CORNER=$* OUT_DIR=$(@D) IN_DB=$(LANE)/final/lttpr_lane.odb SPEF=$(LANE)/final/lttpr_lane.spef \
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

$(TOP)/spares/inputs.md5: $(TOP)/place/lttpr.odb flow/spares.tcl flow/kit.tcl flow/lttpr.tcl FORCE
	$(inputs)

$(TOP)/spares/lttpr.odb: $(TOP)/spares/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) IN_DB=$(TOP)/place/lttpr.odb \
	  $(OPENROAD) flow/spares.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/cts/inputs.md5: $(TOP)/spares/lttpr.odb $(LANE_VIEW_FILES) flow/lttpr_cts.tcl flow/kit.tcl flow/lttpr.tcl \
    constraints/lttpr_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(TOP)/cts/lttpr.odb: $(TOP)/cts/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/spares/lttpr.odb PARTITION_VIEWS=$(LANE_VIEWS) CORNERS="SS FF" \
	  $(OPENROAD) flow/lttpr_cts.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/groute/inputs.md5: $(TOP)/cts/lttpr.odb flow/groute.tcl flow/kit.tcl flow/lttpr.tcl \
    constraints/lttpr_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(TOP)/groute/lttpr.odb: $(TOP)/groute/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/cts/lttpr.odb PARTITION_VIEWS=$(LANE_VIEWS) CORNERS="SS FF" \
	  $(OPENROAD) flow/groute.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/droute/inputs.md5: $(TOP)/groute/lttpr.odb flow/droute.tcl flow/kit.tcl flow/lttpr.tcl $(TECH)/layers.tcl FORCE
	$(inputs)

$(TOP)/droute/lttpr.odb: $(TOP)/droute/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/groute/lttpr.odb \
	  $(OPENROAD) flow/droute.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/eco/inputs.md5: $(TOP)/droute/lttpr.odb $(LANE_VIEW_FILES) flow/eco.tcl flow/kit.tcl flow/lttpr.tcl \
    constraints/lttpr_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(TOP)/eco/lttpr.odb: $(TOP)/eco/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/droute/lttpr.odb PARTITION_VIEWS=$(LANE_VIEWS) CORNERS="SS FF" \
	  $(OPENROAD) flow/eco.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/final/inputs.md5: $(TOP)/eco/lttpr.odb $(LANE)/final/lttpr_lane.gds flow/finish.tcl flow/kit.tcl flow/lttpr.tcl \
    flow/gds.py FORCE
	$(inputs)

$(TOP)/final/lttpr.odb: $(TOP)/final/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) IN_DB=$(TOP)/eco/lttpr.odb \
	  $(OPENROAD) flow/finish.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TOP)/final/lttpr.gds: $(TOP)/final/lttpr.odb $(LANE)/final/lttpr_lane.gds flow/gds.py flow/wires.py
	IN_DB=$< OUT=$(@D)/lttpr.wires openroad -python -no_init -no_splash -exit flow/wires.py > $(@D)/wires.log 2>&1 \
	  || (tail -20 $(@D)/wires.log; exit 1)
	DEF=$(TOP)/final/lttpr.def OUT=$@ TOP=lttpr LEFS="$(KIT_LEFS) $(LANE_VIEWS)/lttpr_lane.lef" WIRES=$(@D)/lttpr.wires \
	  PARTITION_GDS=$(LANE)/final/lttpr_lane.gds GDS_FILES="$(KIT_GDS)" EMPTY_ALLOWED="^fakeregfile_" \
	  klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

top-check: $(TOP)/place/lttpr.odb
	LEVEL=lttpr TECH_DIR=$(TECH) IN_DB=$(TOP)/place/lttpr.odb $(OPENROAD) scripts/check_floorplan.tcl

$(TOP)/place/timing.rpt: $(TOP)/place/lttpr.odb flow/lttpr_timing.tcl constraints/lttpr_func.sdc
	OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/place/lttpr.odb PARTITION_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/lttpr_timing.tcl > $(@D)/timing.log 2>&1 || (tail -20 $(@D)/timing.log; exit 1)

$(TOP)/place/lttpr.png: $(TOP)/place/lttpr.odb flow/lttpr_image.py
	DEF=$(@D)/lttpr.def PNG=$@ PARTITION_VIEWS=$(LANE_VIEWS) klayout -zz -r flow/lttpr_image.py > $(@D)/image.log 2>&1 \
	  || (tail -20 $(@D)/image.log; exit 1)

clean-top:
	rm -rf $(TOP) $(LANE_VIEWS)

