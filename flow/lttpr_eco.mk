# Release 1.1 is an ECO on the routed top of release 1.0. Its RTL is rtl/ with eco/rtl.patch applied, in a copy
# under $(ECO), and its stages start from the 1.0 final database.
ECO := build/lttpr_eco
ECO_RTL_PATCH := eco/rtl.patch
ALL_RTL := $(wildcard rtl/*.v)
ECO_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(ALL_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))

.PHONY: eco-rtl eco-synth

eco-rtl: $(ECO_RTL)
eco-synth: $(ECO)/synth/lttpr.v

# patched copy of the RTL
$(ECO)/rtl/inputs.md5: $(ALL_RTL) $(ECO_RTL_PATCH) FORCE
	$(inputs)

$(ECO_RTL) &: $(ECO)/rtl/inputs.md5
	rm -rf $(ECO)/rtl.new && mkdir -p $(ECO)/rtl.new/rtl && cp $(ALL_RTL) $(ECO)/rtl.new/rtl/
	cd $(ECO)/rtl.new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_RTL_PATCH)
	cp $(ECO)/rtl.new/rtl/*.v $(ECO)/rtl/ && rm -rf $(ECO)/rtl.new

# synthesis of the new RTL, with the same script and settings as 1.0
$(ECO)/synth/inputs.md5: $(ECO_TOP_RTL) $(TOP)/synth/lttpr_lane_blackbox.v flow/synth.tcl flow/lttpr.tcl flow/lttpr_eco.tcl FORCE
	$(inputs)

$(ECO)/synth/lttpr.v: $(ECO)/synth/inputs.md5
	LEVEL=lttpr_eco OUT_DIR=$(@D) yosys -c flow/synth.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

# patch from the new synthesis onto the routed 1.0 netlist
ECO_CLOCKS := core_clk pclk $(foreach lane,0 1 2 3 4 5 6 7,rx_clk_$(lane))

.PHONY: eco-patch eco-apply
eco-patch: $(ECO)/patch/patch.tcl
eco-apply: $(ECO)/apply/lttpr.odb

$(ECO)/patch/inputs.md5: $(TOP)/synth/lttpr.v $(ECO)/synth/lttpr.v $(TOP)/final/lttpr.v $(TOP)/synth/lttpr_lane_blackbox.v \
    scripts/eco_patch.py FORCE
	$(inputs)

$(ECO)/patch/patch.tcl: $(ECO)/patch/inputs.md5
	INSERTED_PORTS="scan_out*" CLOCK_PORTS="$(ECO_CLOCKS)" python3 scripts/eco_patch.py $(TOP)/synth/lttpr.v \
	  $(ECO)/synth/lttpr.v $(TOP)/final/lttpr.v $(@D) $(TOP)/synth/lttpr_lane_blackbox.v > $(@D)/log 2>&1 \
	  || (tail -20 $(@D)/log; exit 1)

# the patch on the 1.0 final database, placed in free sites and routed incrementally
$(ECO)/apply/inputs.md5: $(ECO)/patch/patch.tcl $(TOP)/final/lttpr.odb $(LANE_VIEW_FILES) flow/lttpr_eco_apply.tcl flow/kit.tcl \
    flow/lttpr.tcl flow/lttpr_eco.tcl constraints/lttpr_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(ECO)/apply/lttpr.odb: $(ECO)/apply/inputs.md5
	LEVEL=lttpr_eco OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(TOP)/final/lttpr.odb PATCH=$(ECO)/patch/patch.tcl \
	  PARTITION_VIEWS=$(LANE_VIEWS) CORNERS="SS FF" $(OPENROAD) flow/lttpr_eco_apply.tcl > $(@D)/log 2>&1 \
	  || (tail -20 $(@D)/log; exit 1)

# post-route repair, finishing and GDS, with the 1.0 stages' own scripts
.PHONY: eco-repair eco-final eco
eco-repair: $(ECO)/repair/lttpr.odb
eco-final: $(ECO)/final/lttpr.gds
eco: eco-final

$(ECO)/repair/inputs.md5: $(ECO)/apply/lttpr.odb $(LANE_VIEW_FILES) flow/eco.tcl flow/kit.tcl flow/lttpr.tcl \
    constraints/lttpr_flow.sdc $(TECH)/longlife.sdc $(TECH)/layers.tcl FORCE
	$(inputs)

$(ECO)/repair/lttpr.odb: $(ECO)/repair/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) TECH_DIR=$(TECH) IN_DB=$(ECO)/apply/lttpr.odb PARTITION_VIEWS=$(LANE_VIEWS) CORNERS="SS FF" \
	  $(OPENROAD) flow/eco.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(ECO)/final/inputs.md5: $(ECO)/repair/lttpr.odb flow/finish.tcl flow/kit.tcl flow/lttpr.tcl FORCE
	$(inputs)

$(ECO)/final/lttpr.odb: $(ECO)/final/inputs.md5
	LEVEL=lttpr OUT_DIR=$(@D) IN_DB=$(ECO)/repair/lttpr.odb \
	  $(OPENROAD) flow/finish.tcl > $(@D)/log 2>&1 || (tail -20 $(@D)/log; exit 1)

$(ECO)/final/lttpr.v $(ECO)/final/lttpr.spef $(ECO)/final/lttpr.def: $(ECO)/final/lttpr.odb ;

$(ECO)/final/lttpr.gds: $(ECO)/final/lttpr.odb $(LANE)/final/lttpr_lane.gds flow/gds.py flow/wires.py
	IN_DB=$< OUT=$(@D)/lttpr.wires openroad -python -no_init -no_splash -exit flow/wires.py > $(@D)/wires.log 2>&1 \
	  || (tail -20 $(@D)/wires.log; exit 1)
	DEF=$(ECO)/final/lttpr.def OUT=$@ TOP=lttpr LEFS="$(KIT_LEFS) $(LANE_VIEWS)/lttpr_lane.lef" WIRES=$(@D)/lttpr.wires \
	  PARTITION_GDS=$(LANE)/final/lttpr_lane.gds GDS_FILES="$(KIT_GDS)" EMPTY_ALLOWED="^fakeregfile_" \
	  klayout -zz -r flow/gds.py > $(@D)/gds.log 2>&1 || (tail -20 $(@D)/gds.log; exit 1)

# testbench of release 1.1, patched like the RTL
ECO_TB_PATCH := eco/tb.patch
TB_FILES := $(wildcard tb/*.sv tb/*.svh)
ECO_TB := $(patsubst tb/%,$(ECO)/tb/%,$(TB_FILES))

.PHONY: eco-tb
eco-tb: $(ECO_TB)

$(ECO)/tb/inputs.md5: $(TB_FILES) $(ECO_TB_PATCH) FORCE
	$(inputs)

$(ECO_TB) &: $(ECO)/tb/inputs.md5
	rm -rf $(ECO)/tb.new && mkdir -p $(ECO)/tb.new/tb && cp $(TB_FILES) $(ECO)/tb.new/tb/
	cd $(ECO)/tb.new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_TB_PATCH)
	cp $(ECO)/tb.new/tb/* $(ECO)/tb/ && rm -rf $(ECO)/tb.new

# recovery sweep: the 1.1 testbench with one more run, a single recovery with the lanes' bit offset, the late lane
# and its skew given as plusargs, run outside the sign-off bench over skews up to the accepted 11 blocks
ECO_SWEEP_PATCH := eco/recovery_sweep.patch
ECO_SWEEP_TB := $(patsubst tb/%,$(ECO)/sweep/tb/%,$(TB_FILES))

.PHONY: recovery-sweep

$(ECO)/sweep/tb/inputs.md5: $(ECO_TB) $(ECO_SWEEP_PATCH) FORCE
	$(inputs)

$(ECO_SWEEP_TB) &: $(ECO)/sweep/tb/inputs.md5
	rm -rf $(ECO)/sweep/tb.new && mkdir -p $(ECO)/sweep/tb.new/tb && cp $(ECO_TB) $(ECO)/sweep/tb.new/tb/
	cd $(ECO)/sweep/tb.new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_SWEEP_PATCH)
	cp $(ECO)/sweep/tb.new/tb/* $(ECO)/sweep/tb/ && rm -rf $(ECO)/sweep/tb.new

SWEEP_DESIGN ?= designs/lttpr_eco.json

recovery-sweep: $(ECO_RTL) $(ECO_SWEEP_TB)
	DESIGN=$(SWEEP_DESIGN) TB_DIR=$(ECO)/sweep/tb OUT_DIR=$(ECO)/sweep/$(basename $(notdir $(SWEEP_DESIGN))) \
	  THREADS=$(THREADS) python3 scripts/recovery_sweep.py

# reference model of release 1.1, patched like the RTL, with the committed cases beside it for its case check
ECO_MODEL_PATCH := eco/model.patch
MODEL_FILES := $(wildcard model/*.py model/*.rst model/lttpr_model/*.py model/tests/*.py)
ECO_MODEL := $(patsubst model/%,$(ECO)/model/%,$(MODEL_FILES))

.PHONY: eco-model model-test-eco
eco-model: $(ECO_MODEL)

$(ECO)/model/inputs.md5: $(MODEL_FILES) $(ECO_MODEL_PATCH) FORCE
	$(inputs)

$(ECO_MODEL) &: $(ECO)/model/inputs.md5
	rm -rf $(ECO)/model.new && mkdir -p $(ECO)/model.new && cp -r model $(ECO)/model.new/
	cd $(ECO)/model.new && patch -s -p1 --no-backup-if-mismatch < $(CURDIR)/$(ECO_MODEL_PATCH)
	find $(ECO)/model.new -name __pycache__ -prune -exec rm -rf {} +
	cp -r $(ECO)/model.new/model/. $(ECO)/model/ && rm -rf $(ECO)/model.new
	ln -sfn $(CURDIR)/tests $(ECO)/tests

model-test-eco: $(ECO_MODEL)
	python3 -m unittest discover -s $(ECO)/model/tests

# cells that the ECO adds and removes, for the sign-off's [frozen] exceptions, which are committed and compared
$(ECO)/final/frozen.toml: $(TOP)/final/lttpr.def $(ECO)/final/lttpr.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(TOP)/final/lttpr.def $(ECO)/final/lttpr.def $@

# picture of the routed top of release 1.1 for the README, written by flow/lttpr_routed_image.py
doc/images/lttpr_routed.png: $(ECO)/final/lttpr.gds flow/lttpr_routed_image.py
	GDS=$< PNG=$@ klayout -zz -r flow/lttpr_routed_image.py > $(ECO)/final/image.log 2>&1 || (tail -20 $(ECO)/final/image.log; exit 1)
