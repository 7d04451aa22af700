# Trial of the metal-only ECO stage on the top's final database, with a trial RTL change applied to a copy of rtl/.
# It is no release, and make signoff reaches none of it.
TRIAL := build/lttpr_trial
TRIAL_PATCH := trial/rtl.patch
TRIAL_SOURCES := $(wildcard rtl/*.v)
TRIAL_RTL := $(patsubst rtl/%,$(TRIAL)/rtl/%,$(TRIAL_SOURCES))
TRIAL_CLOCKS := core_clk pclk $(foreach lane,0 1 2 3 4 5 6 7,rx_clk_$(lane))

.PHONY: trial-rtl trial-synth trial-patch trial-eco trial-signoff

trial-rtl: $(TRIAL_RTL)
trial-synth: $(TRIAL)/synth/lttpr.v
trial-patch: $(TRIAL)/patch/patch.tcl
trial-eco: $(TRIAL)/final/lttpr.gds

# patched copy of the RTL
$(TRIAL)/rtl/inputs.md5: $(TRIAL_SOURCES) $(TRIAL_PATCH) FORCE
	$(inputs)

$(TRIAL_RTL) &: $(TRIAL)/rtl/inputs.md5
	rm -rf $(TRIAL)/rtl.new && mkdir -p $(TRIAL)/rtl.new/rtl && cp $(TRIAL_SOURCES) $(TRIAL)/rtl.new/rtl/
	cd $(TRIAL)/rtl.new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(TRIAL_PATCH)
	cp $(TRIAL)/rtl.new/rtl/*.v $(TRIAL)/rtl/ && rm -rf $(TRIAL)/rtl.new

# synthesis of the trial RTL, with the top's script and settings
$(TRIAL)/synth/inputs.md5: $(TRIAL_RTL) $(TOP)/synth/lttpr_lane_blackbox.v flow/synth.tcl flow/lttpr.tcl \
    flow/lttpr_trial.tcl FORCE
	$(inputs)

$(TRIAL)/synth/lttpr.v: $(TRIAL)/synth/inputs.md5
	LEVEL=lttpr_trial OUT_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

# the change in spare kinds, against the final netlist
$(TRIAL)/patch/inputs.md5: $(TOP)/synth/lttpr.v $(TRIAL)/synth/lttpr.v $(TOP)/final/lttpr.v $(TOP)/final/lttpr.def \
    $(TOP)/synth/lttpr_lane_blackbox.v scripts/spare_patch.py scripts/eco_patch.py FORCE
	$(inputs)

$(TRIAL)/patch/patch.tcl: $(TRIAL)/patch/inputs.md5
	INSERTED_PORTS="scan_out*" CLOCK_PORTS="$(TRIAL_CLOCKS)" DEF=$(TOP)/final/lttpr.def \
	  python3 scripts/spare_patch.py $(TOP)/synth/lttpr.v $(TRIAL)/synth/lttpr.v $(TOP)/final/lttpr.v $(@D) \
	  $(TOP)/synth/lttpr_lane_blackbox.v > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

# spares connected on the final database and their nets routed with every other net held, then finished as the
# top is
$(TRIAL)/eco/inputs.md5: $(TRIAL)/patch/patch.tcl $(TOP)/final/lttpr.odb $(LANE_VIEW_FILES) flow/metal_eco.tcl \
    flow/metal_eco_wires.py flow/metal_eco_route.tcl flow/metal_eco_timing.tcl flow/kit.tcl flow/lttpr.tcl \
    flow/lttpr_trial.tcl constraints/lttpr_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(TRIAL)/eco/lttpr.odb: $(TRIAL)/eco/inputs.md5
	LEVEL=lttpr_trial OUT_DIR=$(@D) IN_DB=$(TOP)/final/lttpr.odb PATCH=$(TRIAL)/patch/patch.tcl \
	  PARTITION_VIEWS=$(LANE_VIEWS) $(OPENROAD) flow/metal_eco.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)
	IN_DB=$(@D)/patched.odb PATCHED=$(@D)/patched.def TOUCHED=$(@D)/touched.txt OUT=$(@D)/held.def \
	  openroad -python -no_init -no_splash -exit flow/metal_eco_wires.py hold > $(@D)/hold.log 2>&1 \
	  || (tail -20 $(@D)/hold.log; exit 1)
	LEVEL=lttpr_trial OUT_DIR=$(@D) TECH_DIR=$(TECH) DEF=$(@D)/held.def PARTITION_VIEWS=$(LANE_VIEWS) \
	  $(OPENROAD) flow/metal_eco_route.tcl > $(@D)/route.log 2>&1 || (tail -20 $(@D)/route.log; exit 1)
	IN_DB=$(@D)/patched.odb ROUTED=$(@D)/routed.def TOUCHED=$(@D)/touched.txt OUT=$@ \
	  openroad -python -no_init -no_splash -exit flow/metal_eco_wires.py splice > $(@D)/splice.log 2>&1 \
	  || (rm -f $@; tail -20 $(@D)/splice.log; exit 1)
	LEVEL=lttpr_trial OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$@ SPARES=$(@D)/spares.txt TOUCHED=$(@D)/touched.txt \
	  LENGTH_BEFORE=$(@D)/length_before.txt PARTITION_VIEWS=$(LANE_VIEWS) CORNERS="SS FF" \
	  $(OPENROAD) flow/metal_eco_timing.tcl > $(@D)/timing.log 2>&1 || (rm -f $@; tail -20 $(@D)/timing.log; exit 1)

$(TRIAL)/final/inputs.md5: $(TRIAL)/eco/lttpr.odb flow/finish.tcl flow/kit.tcl flow/lttpr.tcl FORCE
	$(inputs)

$(TRIAL)/final/lttpr.odb: $(TRIAL)/final/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) IN_DB=$(TRIAL)/eco/lttpr.odb \
	  $(OPENROAD) flow/finish.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(TRIAL)/final/lttpr.v $(TRIAL)/final/lttpr.spef $(TRIAL)/final/lttpr.def: $(TRIAL)/final/lttpr.odb ;

$(TRIAL)/final/lttpr.gds: $(TRIAL)/final/lttpr.odb $(LANE)/final/lttpr_lane.gds flow/gds.py flow/wires.py
	IN_DB=$< OUT=$(@D)/lttpr.wires openroad -python -no_init -no_splash -exit flow/wires.py > $(@D)/wires.log 2>&1 \
	  || (tail -20 $(@D)/wires.log; exit 1)
	DEF=$(TRIAL)/final/lttpr.def OUT=$@ TOP=lttpr LEFS="$(KIT_LEFS) $(LANE_VIEWS)/lttpr_lane.lef" WIRES=$(@D)/lttpr.wires \
	  PARTITION_GDS=$(LANE)/final/lttpr_lane.gds GDS_FILES="$(KIT_GDS)" EMPTY_ALLOWED="^fakeregfile_" \
	  klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

# sign-off of the trial, with its own folder, outside runs/signoff.csv
trial-signoff: trial-eco lane-final lane-views $(TRIAL_RTL)
	signoff run signoff/lttpr_trial.toml -j $(THREADS) --out build/signoff/lttpr_trial
