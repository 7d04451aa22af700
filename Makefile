FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8
export FLOW_HOME PLATFORM_DIR THREADS

TECH := build/tech
LANE := build/lttpr_lane
LANE_RTL := rtl/lttpr_lane.v $(wildcard rtl/lane_*.v rtl/gf256_*.v) rtl/clock_gate.v rtl/cdc_sync.v rtl/reset_sync.v
LANE_MACROS := fakeregfile_64x64 fakeregfile_128x64
OPENROAD := openroad -no_init -no_splash -exit
KIT_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7_tech_1x_*.lef) $(foreach vt,L SL R,$(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_*.lef))
KIT_GDS := $(foreach vt,L SL R,$(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_*.gds))

# A stage reruns when the content of its inputs changes. Each stage's inputs.md5 is rewritten only then, and the
# stage depends on it rather than on the files' times.
define inputs
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: tech lane lane-synth lane-floorplan lane-pdn lane-place lane-timing lane-check lane-spares-stage lane-cts lane-groute lane-droute lane-eco lane-final \
  clean-lane FORCE

lane: lane-final lane-timing lane-check
tech: $(TECH)/longlife.sdc
lane-synth: $(LANE)/synth/lttpr_lane.v
lane-floorplan: $(LANE)/floorplan/lttpr_lane.odb
lane-pdn: $(LANE)/pdn/lttpr_lane.odb
lane-place: $(LANE)/place/lttpr_lane.odb
lane-spares-stage: $(LANE)/spares/lttpr_lane.odb
lane-timing: $(LANE)/place/timing.rpt

# long-life technology set
$(TECH)/inputs.md5: scripts/longlife.tcl FORCE
	$(inputs)

$(TECH)/longlife.sdc $(TECH)/layers.tcl &: $(TECH)/inputs.md5
	TECH_DIR=$(TECH) MACROS="$(LANE_MACROS)" $(OPENROAD) scripts/longlife.tcl > $(TECH)/log 2>&1 || (tail -20 $(TECH)/log; exit 1)

# lane partition
$(LANE)/synth/inputs.md5: $(LANE_RTL) flow/synth.tcl flow/lttpr_lane.tcl FORCE
	$(inputs)

$(LANE)/synth/lttpr_lane.v: $(LANE)/synth/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/floorplan/inputs.md5: $(LANE)/synth/lttpr_lane.v flow/floorplan.tcl flow/kit.tcl flow/lttpr_lane.tcl \
    constraints/lttpr_lane_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(LANE)/floorplan/lttpr_lane.odb: $(LANE)/floorplan/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) NETLIST=$(LANE)/synth/lttpr_lane.v \
	  $(OPENROAD) flow/floorplan.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/pdn/inputs.md5: $(LANE)/floorplan/lttpr_lane.odb flow/pdn.tcl flow/kit.tcl flow/lttpr_lane.tcl FORCE
	$(inputs)

$(LANE)/pdn/lttpr_lane.odb: $(LANE)/pdn/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(LANE)/floorplan/lttpr_lane.odb \
	  $(OPENROAD) flow/pdn.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/place/inputs.md5: $(LANE)/pdn/lttpr_lane.odb flow/place.tcl flow/kit.tcl flow/lttpr_lane.tcl \
    constraints/lttpr_lane_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(LANE)/place/lttpr_lane.odb: $(LANE)/place/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(LANE)/pdn/lttpr_lane.odb \
	  $(OPENROAD) flow/place.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/spares/inputs.md5: $(LANE)/place/lttpr_lane.odb flow/spares.tcl flow/kit.tcl flow/lttpr_lane.tcl FORCE
	$(inputs)

$(LANE)/spares/lttpr_lane.odb: $(LANE)/spares/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) IN_DB=$(LANE)/place/lttpr_lane.odb \
	  $(OPENROAD) flow/spares.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/cts/inputs.md5: $(LANE)/spares/lttpr_lane.odb flow/cts.tcl flow/kit.tcl flow/lttpr_lane.tcl \
    constraints/lttpr_lane_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(LANE)/cts/lttpr_lane.odb: $(LANE)/cts/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(LANE)/spares/lttpr_lane.odb CORNERS="SS FF" \
	  $(OPENROAD) flow/cts.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/groute/inputs.md5: $(LANE)/cts/lttpr_lane.odb flow/groute.tcl flow/kit.tcl flow/lttpr_lane.tcl \
    constraints/lttpr_lane_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(LANE)/groute/lttpr_lane.odb: $(LANE)/groute/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(LANE)/cts/lttpr_lane.odb CORNERS="SS FF" \
	  $(OPENROAD) flow/groute.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/droute/inputs.md5: $(LANE)/groute/lttpr_lane.odb flow/droute.tcl flow/kit.tcl flow/lttpr_lane.tcl \
    $(TECH)/layers.tcl FORCE
	$(inputs)

$(LANE)/droute/lttpr_lane.odb: $(LANE)/droute/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(LANE)/groute/lttpr_lane.odb \
	  $(OPENROAD) flow/droute.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/eco/inputs.md5: $(LANE)/droute/lttpr_lane.odb flow/eco.tcl flow/kit.tcl flow/lttpr_lane.tcl \
    constraints/lttpr_lane_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(LANE)/eco/lttpr_lane.odb: $(LANE)/eco/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(LANE)/droute/lttpr_lane.odb CORNERS="SS FF" \
	  $(OPENROAD) flow/eco.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/final/inputs.md5: $(LANE)/eco/lttpr_lane.odb flow/finish.tcl flow/kit.tcl flow/lttpr_lane.tcl flow/gds.py FORCE
	$(inputs)

$(LANE)/final/lttpr_lane.odb: $(LANE)/final/inputs.md5
	LEVEL=lttpr_lane OUT_DIR=$(@D) IN_DB=$(LANE)/eco/lttpr_lane.odb \
	  $(OPENROAD) flow/finish.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(LANE)/final/lttpr_lane.gds: $(LANE)/final/lttpr_lane.odb flow/gds.py flow/wires.py
	IN_DB=$< OUT=$(@D)/lttpr_lane.wires openroad -python -no_init -no_splash -exit flow/wires.py > $(@D)/wires.log 2>&1 \
	  || (tail -20 $(@D)/wires.log; exit 1)
	DEF=$(LANE)/final/lttpr_lane.def OUT=$@ TOP=lttpr_lane LEFS="$(KIT_LEFS) $(LANE_MACROS:%=$(PLATFORM_DIR)/lef/%.lef)" \
	  WIRES=$(@D)/lttpr_lane.wires GDS_FILES="$(KIT_GDS)" EMPTY_ALLOWED="^fakeregfile_" klayout -zz -r flow/gds.py \
	  > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

lane-cts: $(LANE)/cts/lttpr_lane.odb
lane-groute: $(LANE)/groute/lttpr_lane.odb
lane-droute: $(LANE)/droute/lttpr_lane.odb
lane-eco: $(LANE)/eco/lttpr_lane.odb
lane-final: $(LANE)/final/lttpr_lane.gds

$(LANE)/place/timing.rpt: $(LANE)/place/lttpr_lane.odb flow/timing.tcl constraints/lttpr_lane_func.sdc
	LEVEL=lttpr_lane OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(LANE)/place/lttpr_lane.odb \
	  $(OPENROAD) flow/timing.tcl > $(@D)/timing.log 2>&1 || (tail -20 $(@D)/timing.log; exit 1)

lane-check: $(LANE)/place/lttpr_lane.odb
	LEVEL=lttpr_lane TECH_DIR=$(TECH) IN_DB=$(LANE)/place/lttpr_lane.odb $(OPENROAD) scripts/check_floorplan.tcl

clean-lane:
	rm -rf $(LANE)/synth $(LANE)/floorplan $(LANE)/pdn $(LANE)/place $(LANE)/spares $(LANE)/cts $(LANE)/groute $(LANE)/droute $(LANE)/eco $(LANE)/final

include flow/lttpr.mk
include flow/lttpr_trial.mk

# continuous integration: the functional sign-off checks, the model's tests, the partition placed, the early
# constraint checks of both levels, and the quiet rx gates
# make ci runs them side by side on CI_CORES cores. The top's functional run, whose mutants take longest, gets half
# of the cores, the partition's a quarter, and the partition's flow and the early checks the rest.
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage
CI_CORES ?= 8
CI_FLOW_CORES := $(shell expr $(CI_CORES) / 4 \| 1)
CI_TOP_CORES := $(shell expr $(CI_CORES) / 2 \| 1)
CI_LANE_CORES := $(shell expr $(CI_CORES) - $(CI_FLOW_CORES) - $(CI_TOP_CORES) \| 1)
BENCH_LANE_CORES ?= $(THREADS)
BENCH_TOP_CORES ?= $(THREADS)

.PHONY: ci ci-checks model-test bench-lane bench-top early-lane early-top

ci:
	$(MAKE) -j 6 --output-sync=target --no-print-directory THREADS=$(CI_FLOW_CORES) \
	  BENCH_LANE_CORES=$(CI_LANE_CORES) BENCH_TOP_CORES=$(CI_TOP_CORES) ci-checks

ci-checks: model-test bench-lane bench-top protocol-runs lane-place lane-check early-lane early-top rx-gate-quiet

model-test:
	python3 -m unittest discover -s model/tests

bench-lane:
	signoff run signoff/lttpr_lane.toml --only $(SIGNOFF_CI_CHECKS) -j $(BENCH_LANE_CORES) \
	  --out build/signoff/lttpr_lane.ci

bench-top:
	signoff run signoff/lttpr.toml --only $(SIGNOFF_CI_CHECKS) -j $(BENCH_TOP_CORES) --out build/signoff/lttpr.ci

early-lane: $(LANE)/place/lttpr_lane.odb
	signoff run signoff/lttpr_lane.toml -j $(THREADS) --early $(LANE)/place/lttpr_lane.odb --out build/signoff/lttpr_lane.early

early-top: $(TOP)/synth/lttpr.v
	signoff run signoff/lttpr.toml -j $(THREADS) --early $(TOP)/synth/lttpr.v --out build/signoff/lttpr.early


# own checks: scan shift through every chain, four-state reset simulation, SLVT share
# Each takes its database or netlist from a variable, so that it runs on the final one as well.
LANE_DB ?= $(LANE)/place/lttpr_lane.odb
TOP_DB ?= $(TOP)/place/lttpr.odb
LANE_NETLIST ?= $(LANE)/synth/lttpr_lane.v

.PHONY: lane-scan top-scan reset-sim reset-sim-netlist lane-vt top-vt lane-trunks top-trunks

lane-scan: $(LANE_DB)
	IN_DB=$(LANE_DB) OUT_DIR=$(LANE)/scan python3 scripts/scan_shift.py

top-scan: $(TOP_DB) $(LANE_DB)
	IN_DB=$(TOP_DB) PARTITION_DB=$(LANE_DB) OUT_DIR=$(TOP)/scan python3 scripts/scan_shift.py

RTL_DIR ?= rtl

reset-sim:
	RTL_DIR=$(RTL_DIR) OUT_DIR=build/reset_sim/rtl python3 scripts/reset_sim.py

reset-sim-netlist: $(LANE_NETLIST)
	LANE_NETLIST=$(LANE_NETLIST) OUT_DIR=build/reset_sim/netlist python3 scripts/reset_sim.py

# quiet rx gates of disabled links, probed inside the partitions, which the sign-off bench may not do
.PHONY: rx-gate-quiet rx-gate-quiet-netlist

DESIGN ?= designs/lttpr.json

rx-gate-quiet:
	DESIGN=$(DESIGN) OUT_DIR=build/rx_gate_quiet/rtl python3 scripts/rx_gate_quiet.py

rx-gate-quiet-netlist: $(LANE_NETLIST)
	LANE_NETLIST=$(LANE_NETLIST) OUT_DIR=build/rx_gate_quiet/netlist python3 scripts/rx_gate_quiet.py

lane-trunks: $(LANE)/final/lttpr_lane.gds
	@mkdir -p $(LANE)/trunks
	python3 scripts/trunk_share.py $(LANE)/final/lttpr_lane.def M5 M6 core_clk rx_clk > $(LANE)/trunks/trunk_share.rpt; \
	  status=$$?; cat $(LANE)/trunks/trunk_share.rpt; exit $$status

TOP_DEF ?= $(TOP)/final/lttpr.def
$(TOP)/final/lttpr.def: $(TOP)/final/lttpr.odb ;

top-trunks: $(TOP_DEF)
	@mkdir -p $(TOP)/trunks
	python3 scripts/trunk_share.py $(TOP_DEF) M6 M7 core_clk pclk $(foreach lane,0 1 2 3 4 5 6 7,rx_clk_$(lane)) \
	  > $(TOP)/trunks/trunk_share.rpt; status=$$?; cat $(TOP)/trunks/trunk_share.rpt; exit $$status

lane-vt: $(LANE_DB)
	IN_DB=$(LANE_DB) OUT_DIR=$(LANE)/vt $(OPENROAD) scripts/vt_share.tcl

top-vt: $(TOP_DB)
	IN_DB=$(TOP_DB) OUT_DIR=$(TOP)/vt $(OPENROAD) scripts/vt_share.tcl

# spare cells: the reach of a spare x1 gate at the slow corner, and the groups inserted at each level against it
SPARES := build/spares
LANE_DEF ?= $(LANE)/final/lttpr_lane.def
$(LANE)/final/lttpr_lane.def: $(LANE)/final/lttpr_lane.odb ;

.PHONY: spare-reach lane-spares top-spares
spare-reach: $(SPARES)/reach.txt

$(SPARES)/reach.txt: scripts/spare_reach.tcl
	@mkdir -p $(@D)
	rm -f $@
	OUT=$@ sta -no_init -no_splash -exit scripts/spare_reach.tcl > $(@D)/reach.log 2>&1 || (tail -20 $(@D)/reach.log; exit 1)
	@grep -e '^spare_reach:' -e '^FIGURE' $(@D)/reach.log

lane-spares: $(LANE_DEF) $(SPARES)/reach.txt
	@mkdir -p $(LANE)/spare_check
	python3 scripts/spare_check.py $(LANE_DEF) $(SPARES)/reach.txt > $(LANE)/spare_check/spare_check.rpt; \
	  status=$$?; cat $(LANE)/spare_check/spare_check.rpt; exit $$status

top-spares: $(TOP_DEF) $(SPARES)/reach.txt
	@mkdir -p $(TOP)/spare_check
	python3 scripts/spare_check.py $(TOP_DEF) $(SPARES)/reach.txt > $(TOP)/spare_check/spare_check.rpt; \
	  status=$$?; cat $(TOP)/spare_check/spare_check.rpt; exit $$status

# own checks on the routed levels: idle-power ratio and flat timing of the hierarchy
# Both read the final netlists and SPEFs that the finishing stage writes beside each database.
TOP_FINAL_NETLIST ?= $(TOP)/final/lttpr.v
TOP_FINAL_SPEF ?= $(TOP)/final/lttpr.spef
LANE_FINAL_NETLIST ?= $(LANE)/final/lttpr_lane.v
LANE_FINAL_SPEF ?= $(LANE)/final/lttpr_lane.spef
FINAL_INPUTS := $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(LANE_FINAL_NETLIST) $(LANE_FINAL_SPEF)
FINAL_SETTINGS = TOP_NETLIST=$(TOP_FINAL_NETLIST) TOP_SPEF=$(TOP_FINAL_SPEF) LANE_NETLIST=$(LANE_FINAL_NETLIST) \
  LANE_SPEF=$(LANE_FINAL_SPEF)

$(TOP)/final/lttpr.v $(TOP)/final/lttpr.spef: $(TOP)/final/lttpr.odb ;
$(LANE)/final/lttpr_lane.v $(LANE)/final/lttpr_lane.spef: $(LANE)/final/lttpr_lane.odb ;

.PHONY: idle-power flat-timing

idle-power: $(FINAL_INPUTS) $(TECH)/longlife.sdc
	$(FINAL_SETTINGS) DESIGN=$(DESIGN) OUT_DIR=$(TOP)/idle_power python3 scripts/idle_power.py

flat-timing: $(FINAL_INPUTS) $(TECH)/longlife.sdc
	$(FINAL_SETTINGS) LANE_VIEWS=$(LANE_VIEWS) OUT_DIR=$(TOP)/flat_timing python3 scripts/flat_timing.py

# slew at every pin of the clock network, the tree's own buffers included, at SS against the 60 ps clock limit
.PHONY: lane-clock-slew top-clock-slew
lane-clock-slew: $(LANE_FINAL_NETLIST) $(LANE_FINAL_SPEF) $(TECH)/longlife.sdc
	LEVEL=lttpr_lane CORNER=SS OUT_DIR=$(LANE)/clock_slew IN_DB=$(LANE)/final/lttpr_lane.odb SPEF=$(LANE_FINAL_SPEF) \
	  $(OPENROAD) scripts/clock_net_slew.tcl > $(LANE)/clock_slew.log 2>&1; status=$$?; \
	  grep -e '^clock_net_slew' -e '^FIGURE' -e '^Error' $(LANE)/clock_slew.log; exit $$status

top-clock-slew: $(TOP_FINAL_NETLIST) $(TOP_FINAL_SPEF) $(LANE_VIEW_FILES) $(TECH)/longlife.sdc
	LEVEL=lttpr CORNER=SS OUT_DIR=$(TOP)/clock_slew IN_DB=$(TOP_DB) SPEF=$(TOP_FINAL_SPEF) PARTITION_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) scripts/clock_net_slew.tcl > $(TOP)/clock_slew.log 2>&1; status=$$?; \
	  grep -e '^clock_net_slew' -e '^FIGURE' -e '^Error' $(TOP)/clock_slew.log; exit $$status

# timing exceptions and the endpoints each covers, at both levels and flat, on the synthesized netlists and the
# partition's slow timing model
TOP_NETLIST ?= $(TOP)/synth/lttpr.v
LANE_LIB ?= $(LANE_VIEWS)/lttpr_lane_ss.lib

.PHONY: exceptions
exceptions: $(LANE_NETLIST) $(TOP_NETLIST) $(LANE_LIB) $(TECH)/longlife.sdc
	LANE_NETLIST=$(LANE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) LANE_LIB=$(LANE_LIB) OUT_DIR=build/exceptions \
	  sta -no_init -no_splash -exit scripts/exceptions.tcl

# partition picture
.PHONY: lane-image
lane-image: $(LANE)/place/lttpr_lane.png

$(LANE)/place/lttpr_lane.png: $(LANE)/place/lttpr_lane.odb flow/lttpr_lane_image.py
	DEF=$(LANE)/place/lttpr_lane.def PNG=$@ klayout -zz -r flow/lttpr_lane_image.py > $(@D)/image.log 2>&1 \
	  || (tail -20 $(@D)/image.log; exit 1)

# Whole sign-off: both levels to GDS, the sign-off command on each, which records its figures in runs/signoff.csv,
# and the project's own checks on the final databases, beside the sign-off runs under -j. Run it with -k to see
# every failure.
FINAL_CHECKS := lane-scan top-scan reset-sim rx-gate-quiet lane-vt top-vt lane-trunks top-trunks idle-power flat-timing \
  lane-spares top-spares lane-clock-slew top-clock-slew

.PHONY: signoff signoff-lane signoff-top own-checks handoff

signoff: signoff-lane signoff-top own-checks

own-checks: lane-final lane-views top-final
	$(MAKE) LANE_DB=$(LANE)/final/lttpr_lane.odb TOP_DB=$(TOP)/final/lttpr.odb $(FINAL_CHECKS)

signoff-lane: lane-final lane-views
	signoff run signoff/lttpr_lane.toml --record

signoff-top: top-final signoff-lane
	signoff run signoff/lttpr.toml --record


# hand-off views
# Each view comes from the databases that make signoff judged, so run it after make signoff, when it rebuilds
# nothing. The SDCs are written from a session on the final layout and read back in a second one, which must give
# the same slack. One SPEF serves every corner, because the kit's extraction rules have one corner.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_TOP := $(addprefix $(HANDOFF)/lttpr/,lttpr.gds lttpr.lef lttpr.v lttpr_power.v lttpr.spef lttpr_spares.csv \
  $(HANDOFF_MODES:%=lttpr_%.sdc))
HANDOFF_LANE := $(addprefix $(HANDOFF)/lttpr_lane/,lttpr_lane.lef lttpr_lane.v lttpr_lane.spef lttpr_lane_spares.csv \
  $(VIEW_CORNERS:%=lttpr_lane_%.lib) $(VIEW_CORNERS:%=lttpr_lane_%.latency) $(HANDOFF_MODES:%=lttpr_lane_%.sdc))
HANDOFF_TECH := $(HANDOFF)/tech/longlife.tcl $(HANDOFF)/tech/longlife.sdc
TOP_FINAL := $(TOP)/final

# The views must come from the files that the last sign-off run of each level read, with a verdict of PASS or OPEN.
handoff: $(HANDOFF_TOP) $(HANDOFF_LANE) $(HANDOFF_TECH)
	python3 scripts/signed_inputs.py build/signoff/lttpr_lane/report.json build/signoff/lttpr/report.json

$(TOP)/final/lttpr_power.v: $(TOP)/final/lttpr.odb ;
$(LANE_VIEWS)/lttpr_lane_%.latency: $(LANE_VIEWS)/lttpr_lane_%.lib ;

# top
$(HANDOFF)/lttpr/lttpr.gds: $(TOP_FINAL)/lttpr.gds flow/handoff_gds.py
	@mkdir -p $(@D)
	GDS=$< TOP=lttpr PLACED="lttpr:lttpr_lane:8 $(LANE_MACROS:%=lttpr_lane:%:1)" klayout -zz -r flow/handoff_gds.py
	cp $< $@

$(HANDOFF)/lttpr/lttpr.lef: $(TOP_FINAL)/lttpr.odb flow/handoff_lef.tcl
	@mkdir -p $(@D) $(TOP_FINAL)/handoff
	LEVEL=lttpr IN_DB=$< OUT=$@ $(OPENROAD) flow/handoff_lef.tcl > $(TOP_FINAL)/handoff/lef.log 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_FINAL)/handoff/lef.log; exit 1)

$(addprefix $(HANDOFF)/lttpr/,lttpr.v lttpr_power.v lttpr.spef): $(HANDOFF)/lttpr/%: $(TOP_FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lttpr/lttpr_%.sdc: constraints/lttpr_%.sdc $(TOP_FINAL)/lttpr.odb $(TOP_FINAL)/lttpr.spef \
    $(LANE_VIEW_FILES) $(TECH)/longlife.sdc flow/handoff.tcl
	@mkdir -p $(@D) $(TOP_FINAL)/handoff
	LEVEL=lttpr IN_DB=$(TOP_FINAL)/lttpr.odb SPEF=$(TOP_FINAL)/lttpr.spef PARTITION_VIEWS=$(LANE_VIEWS) SDC=$< \
	  WRITE_SDC=$@ SLACK=$(TOP_FINAL)/handoff/$*.slack $(OPENROAD) flow/handoff.tcl > $(TOP_FINAL)/handoff/$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_FINAL)/handoff/$*.log; exit 1)
	LEVEL=lttpr IN_DB=$(TOP_FINAL)/lttpr.odb SPEF=$(TOP_FINAL)/lttpr.spef PARTITION_VIEWS=$(LANE_VIEWS) SDC=$@ \
	  EXPECT=$(TOP_FINAL)/handoff/$*.slack $(OPENROAD) flow/handoff.tcl > $(TOP_FINAL)/handoff/$*.check.log 2>&1 \
	  || (rm -f $@; tail -20 $(TOP_FINAL)/handoff/$*.check.log; exit 1)

# spare cells and their tie cells, listed by the spare check
$(HANDOFF)/lttpr/lttpr_spares.csv: $(TOP)/final/lttpr.def $(SPARES)/reach.txt scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py $< $(SPARES)/reach.txt --list $@ > $(TOP)/final/spare_list.log || (rm -f $@; tail -5 $(TOP)/final/spare_list.log; exit 1)

$(HANDOFF)/lttpr_lane/lttpr_lane_spares.csv: $(LANE)/final/lttpr_lane.def $(SPARES)/reach.txt scripts/spare_check.py
	@mkdir -p $(@D)
	python3 scripts/spare_check.py $< $(SPARES)/reach.txt --list $@ > $(LANE)/final/spare_list.log || (rm -f $@; tail -5 $(LANE)/final/spare_list.log; exit 1)

# partition
$(addprefix $(HANDOFF)/lttpr_lane/,lttpr_lane.v lttpr_lane.spef): $(HANDOFF)/lttpr_lane/%: $(LANE)/final/%
	@mkdir -p $(@D)
	cp $< $@

LANE_VIEW_COPIES := lttpr_lane.lef $(VIEW_CORNERS:%=lttpr_lane_%.lib) $(VIEW_CORNERS:%=lttpr_lane_%.latency)
$(addprefix $(HANDOFF)/lttpr_lane/,$(LANE_VIEW_COPIES)): $(HANDOFF)/lttpr_lane/%: $(LANE_VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/lttpr_lane/lttpr_lane_%.sdc: constraints/lttpr_lane_%.sdc $(LANE)/final/lttpr_lane.odb \
    $(LANE)/final/lttpr_lane.spef $(TECH)/longlife.sdc flow/handoff.tcl
	@mkdir -p $(@D) $(LANE)/handoff
	LEVEL=lttpr_lane IN_DB=$(LANE)/final/lttpr_lane.odb SPEF=$(LANE)/final/lttpr_lane.spef SDC=$< WRITE_SDC=$@ \
	  SLACK=$(LANE)/handoff/$*.slack $(OPENROAD) flow/handoff.tcl > $(LANE)/handoff/$*.log 2>&1 \
	  || (rm -f $@; tail -20 $(LANE)/handoff/$*.log; exit 1)
	LEVEL=lttpr_lane IN_DB=$(LANE)/final/lttpr_lane.odb SPEF=$(LANE)/final/lttpr_lane.spef SDC=$@ \
	  EXPECT=$(LANE)/handoff/$*.slack $(OPENROAD) flow/handoff.tcl > $(LANE)/handoff/$*.check.log 2>&1 \
	  || (rm -f $@; tail -20 $(LANE)/handoff/$*.check.log; exit 1)

# long-life technology set
$(HANDOFF)/tech/longlife.tcl: scripts/longlife.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/tech/longlife.sdc: $(TECH)/longlife.sdc
	@mkdir -p $(@D)
	cp $< $@

# recovery after an overflow, one run at a time over the lanes' bit offset, the late lane and its skew up to the
# accepted 11 blocks, outside the sign-off bench
.PHONY: recovery-sweep
recovery-sweep:
	DESIGN=designs/lttpr.json TB_DIR=tb OUT_DIR=build/recovery_sweep THREADS=$(THREADS) python3 scripts/recovery_sweep.py

# deskew and compensation runs beyond the sign-off bench's twelve, one of them reading partition ports
.PHONY: protocol-runs
protocol-runs:
	DESIGN=designs/lttpr.json OUT_DIR=build/protocol_runs THREADS=$(THREADS) python3 scripts/protocol_runs.py

# picture of the routed top for the README
doc/images/lttpr_routed.png: $(TOP)/final/lttpr.gds flow/lttpr_routed_image.py
	GDS=$< PNG=$@ klayout -zz -r flow/lttpr_routed_image.py > $(TOP)/final/image.log 2>&1 || (tail -20 $(TOP)/final/image.log; exit 1)
