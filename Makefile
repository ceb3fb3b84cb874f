export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/wue
N_TRACKERS ?= 60
THREADS ?= 4
SYNTH_THREADS ?= 8
PLACE_THREADS ?= 8

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY_RVT := $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))
LIBERTY_LVT := $(subst _RVT_,_LVT_,$(LIBERTY_RVT))
LIBERTY_SLVT := $(subst _RVT_,_SLVT_,$(LIBERTY_RVT))
LIBERTY_MACROS := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_COMMON := flow/common.tcl flow/platform.tcl constraints/func.sdc

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
-include model/model.mk

.PHONY: all synth floorplan global-place place picture equivalence check-floorplan check-floorplan-bad early ci-flow ci ci-function clean FORCE

all: place

# content stamps
# A stamp lists the checksums of a step's inputs and settings and is rewritten only when they change, so a step
# reruns for a change of content and not of time alone.
STAMPS := $(BUILD)/stamps
define stamp
$(STAMPS)/$(1): $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl constraints/func.sdc,N_TRACKERS=$(N_TRACKERS)))
$(eval $(call stamp,floorplan,$(BUILD)/synth/wue.v $(FLOW_COMMON) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(wildcard $(FLOW_HOOKS)/floorplan.tcl)))
$(eval $(call stamp,global_place,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl $(wildcard $(FLOW_HOOKS)/global_place.tcl)))
$(eval $(call stamp,place,$(BUILD)/global_place.odb $(FLOW_COMMON) flow/place.tcl $(wildcard $(FLOW_HOOKS)/repair_design.tcl $(FLOW_HOOKS)/place.tcl)))

# synthesis
synth: $(BUILD)/synth/wue.v

$(BUILD)/synth/wue.v: $(STAMPS)/synth
	rm -rf $(BUILD)/synth/stages
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(N_TRACKERS) $(SYNTH_THREADS) 2>&1 | tee $(BUILD)/synth/synth.log

# layout stages
floorplan: $(BUILD)/floorplan.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) $(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

$(BUILD)/global_place.odb: $(STAMPS)/global_place
	WUE_BUILD=$(BUILD) WUE_THREADS=$(PLACE_THREADS) $(PNR) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log

$(BUILD)/place.odb: $(STAMPS)/place
	WUE_BUILD=$(BUILD) WUE_THREADS=$(PLACE_THREADS) $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place.log

# picture of the placed design
picture: $(BUILD)/pictures/place.png

$(BUILD)/pictures/place.png: $(BUILD)/place.odb flow/picture.tcl
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place.def PICTURE=$@ openroad -exit flow/picture.tcl

# equivalence of the last netlist of the layout with the RTL, scan enable held low
EQ_STAGE ?= place
EQ_DIR := $(BUILD)/equivalence/$(EQ_STAGE)

equivalence: $(EQ_DIR)/pass

$(EQ_DIR)/pass: $(BUILD)/$(EQ_STAGE).odb $(BUILD)/synth/wue.v $(RTL) $(EQ_JOB)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(call eq_reference,$(EQ_DIR)/in)
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) EQ_STAGE=$(EQ_STAGE) $(call eq_netlist,$(EQ_DIR)/in)
	cp -r $(BUILD)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@PLATFORM@|$(PLATFORM)|g' -e 's|@THREADS@|$(THREADS)|g' $(EQ_JOB) > $(EQ_DIR)/job.yaml
	$(call eq_run,$(EQ_DIR))
	touch $@

# floorplan and scan targets of the placed design
CHECK_STAGE ?= place
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --def $(BUILD)/$(CHECK_STAGE).def --netlist $(BUILD)/synth/wue.v --flow flow

# the same check on a floorplan that breaks every target, which it must reject
check-floorplan-bad:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/wue.def \
	  --netlist tests/cases/floorplan_bad/wue.v --flow tests/cases/floorplan_bad

# constraints and taps before routing
early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run signoff/wue.toml --early $(BUILD)/$(CHECK_STAGE).def

# what CI runs: synthesis through global placement, its checks and the equivalence of its netlist
ci-flow:
	$(MAKE) global-place
	$(MAKE) check-floorplan CHECK_STAGE=global_place
	$(MAKE) check-floorplan-bad
	$(MAKE) early CHECK_STAGE=global_place
	$(MAKE) equivalence EQ_STAGE=global_place

# function checks of sign-off on the RTL: lock, design, bench and mutants
SIGNOFF_JOBS ?= 6
ci-function:
	signoff run signoff/wue.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# the test command: function checks beside the layout flow through global placement
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

clean:
	rm -rf $(BUILD)
