export FLOW_HOME ?= /opt/orfs/flow

# Speed grade: the standard grade is release 1.4 at 0.941 ns, and the fast grade (release 2.2) is its RTL with the
# REVISION register, laid out anew at 0.833 ns in the same outline and pins (doc/plan.rst, Fast grade). The compact
# derivative (release 3.1) is the fast grade's RTL at the standard grade's clock, laid out anew in a smaller outline
# with pins of its own (doc/plan.rst, Compact derivative).
GRADE ?= standard
COMPACT := $(filter compact,$(GRADE))
NEW_LAYOUT := $(filter fast compact,$(GRADE))
FUNC_SDC := $(if $(filter fast,$(GRADE)),constraints/fast/func.sdc,constraints/func.sdc)
CLOCK_PERIOD_PS := $(if $(filter fast,$(GRADE)),833,941)
PERIOD_NS := $(if $(filter fast,$(GRADE)),0.833,0.941)
export WUE_GRADE := $(GRADE)

BUILD ?= $(if $(COMPACT),build/compact,$(if $(filter fast,$(GRADE)),build/fast,build/eco))
N_TRACKERS ?= 60
THREADS ?= 4
SYNTH_THREADS ?= 8
PLACE_THREADS ?= 8

PLATFORM := $(FLOW_HOME)/platforms/asap7
LIBERTY_RVT := $(foreach group,AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib,$(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group))
LIBERTY_LVT := $(subst _RVT_,_LVT_,$(LIBERTY_RVT))
LIBERTY_SLVT := $(subst _RVT_,_SLVT_,$(LIBERTY_RVT))
LIBERTY_MACROS := $(PLATFORM)/lib/NLDM/fakeram_256x128.lib $(PLATFORM)/lib/NLDM/fakeregfile_64x64.lib

# The frozen design is release 1.1, built by the layout flow from rtl/ in build/wue. The standard grade's release
# is a functional ECO on its routed database, and its RTL is a copy of rtl/ with the changes of eco/ applied in turn
# (doc/plan.rst, Functional ECO).
FROZEN := build/wue
FROZEN_RTL := $(sort $(wildcard rtl/*.sv))
ECO_CHANGE := eco/reads_past_end.patch eco/sharer_line_bits.patch eco/ring_acknowledge.patch
ECO_RTL := build/eco/rtl
REVISION_CHANGE := eco/revision.patch
REVISION_RTL := build/fast/rtl
COMPACT_RTL := build/compact/rtl
RTL_DIR ?= $(if $(COMPACT),$(COMPACT_RTL),$(if $(filter fast,$(GRADE)),$(REVISION_RTL),$(ECO_RTL)))
RTL := $(patsubst rtl/%,$(RTL_DIR)/%,$(FROZEN_RTL))
SIGNOFF_CONFIG := $(if $(COMPACT),signoff/wue_compact.toml,$(if $(filter fast,$(GRADE)),signoff/wue_fast.toml,$(if $(filter rtl,$(RTL_DIR)),signoff/wue.toml,signoff/wue_eco.toml)))
FLOW_COMMON := flow/common.tcl flow/platform.tcl $(FUNC_SDC)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include tb/bench.mk
include tests/ring_reset/ring_reset.mk
-include model/model.mk

.PHONY: all synth floorplan global-place place picture picture-final picture-eco equivalence check-floorplan check-floorplan-bad early ci-flow ci ci-function ci-flow-fast ci-function-fast ci-function-fast-eco ci-function-compact ci-flow-compact clean FORCE

all: frozen

# the release's RTL: a copy of rtl/ with the changes applied, its file list for simulation, and its sign-off sources
RTL_LIST := $(BUILD)/rtl.f

$(ECO_RTL)/.patched: $(FROZEN_RTL) $(ECO_CHANGE)
	rm -rf $(ECO_RTL)
	mkdir -p $(dir $(ECO_RTL))
	cp -r rtl $(ECO_RTL)
	for change in $(ECO_CHANGE); do patch -s -p1 -d $(dir $(ECO_RTL)) --no-backup-if-mismatch < $$change || exit 1; done
	touch $@

$(patsubst rtl/%,$(ECO_RTL)/%,$(FROZEN_RTL)): $(ECO_RTL)/.patched ;

$(RTL_LIST): tb/sim.f $(RTL)
	mkdir -p $(@D)
	sed 's|^rtl/|$(RTL_DIR)/|' tb/sim.f > $@

$(dir $(ECO_RTL))design.json: design.json $(ECO_RTL)/.patched
	sed 's|"rtl/|"$(ECO_RTL)/|' design.json > $@
	! grep -q '"rtl/' $@

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL)/.patched $(dir $(ECO_RTL))design.json

# the fast grade's RTL: the standard grade's with the REVISION register of eco/revision.patch, which holds the
# value of eco/fast_revision.txt
FAST_REVISION := $(shell cat eco/fast_revision.txt)
REVISION_VALUE := 0201

$(REVISION_RTL)/.patched: $(ECO_RTL)/.patched $(REVISION_CHANGE) eco/fast_revision.txt
	[[ '$(FAST_REVISION)' =~ ^[0-9a-f]{4}$$ ]] || { echo 'eco/fast_revision.txt: not four hex digits'; exit 1; }
	rm -rf $(REVISION_RTL)
	mkdir -p $(dir $(REVISION_RTL))
	cp -r $(ECO_RTL) $(REVISION_RTL)
	rm $(REVISION_RTL)/.patched
	patch -s -p1 -d $(dir $(REVISION_RTL)) --no-backup-if-mismatch < $(REVISION_CHANGE)
	sed -i "s/REVISION_VALUE = 16'h$(REVISION_VALUE);/REVISION_VALUE = 16'h$(FAST_REVISION);/" $(REVISION_RTL)/wue_regs.sv
	grep -q "REVISION_VALUE = 16'h$(FAST_REVISION);" $(REVISION_RTL)/wue_regs.sv
	touch $@

$(patsubst rtl/%,$(REVISION_RTL)/%,$(FROZEN_RTL)): $(REVISION_RTL)/.patched ;

# its design description: that RTL, the core clock at 0.833 ns, its own constraints, and bench runs that expect the
# register's value
FAST_DESIGN := build/fast/design.json

$(FAST_DESIGN): $(dir $(ECO_RTL))design.json $(REVISION_RTL)/.patched
	mkdir -p $(@D)
	sed -e 's|"period_ns": 0.941|"period_ns": 0.833|' -e 's|"target_ns": 0.941|"target_ns": 0.833|' \
	  -e 's|"constraints/func.sdc"|"constraints/fast/func.sdc"|' -e 's|"$(ECO_RTL)/|"$(REVISION_RTL)/|' \
	  -e 's|"\(+test=[^"]*\)"|"\1 +revision=$(FAST_REVISION)"|g' $< > $@
	test $$(grep -c '0\.833\|constraints/fast/func\.sdc' $@) -eq 3
	! grep -q '"$(ECO_RTL)/' $@
	test $$(grep -o '+revision=$(FAST_REVISION)' $@ | wc -l) -eq $$(grep -o '+test=' $@ | wc -l)
	grep -q '^workload = "test=workload,revision=$(FAST_REVISION)"$$' signoff/wue_fast.toml

.PHONY: fast-rtl
fast-rtl: $(REVISION_RTL)/.patched $(FAST_DESIGN)

# the compact derivative's RTL: the fast grade's with the REVISION value of eco/compact_revision.txt, and its design
# description at the standard grade's clock, whose bench runs expect that value
COMPACT_DESIGN := build/compact/design.json
COMPACT_REVISION := $(shell cat eco/compact_revision.txt)

$(COMPACT_RTL)/.patched: $(REVISION_RTL)/.patched eco/compact_revision.txt
	[[ '$(COMPACT_REVISION)' =~ ^[0-9a-f]{4}$$ ]] || { echo 'eco/compact_revision.txt: not four hex digits'; exit 1; }
	rm -rf $(COMPACT_RTL)
	mkdir -p $(dir $(COMPACT_RTL))
	cp -r $(REVISION_RTL) $(COMPACT_RTL)
	rm $(COMPACT_RTL)/.patched
	sed -i "s/REVISION_VALUE = 16'h$(FAST_REVISION);/REVISION_VALUE = 16'h$(COMPACT_REVISION);/" $(COMPACT_RTL)/wue_regs.sv
	test $$(diff -r $(REVISION_RTL) $(COMPACT_RTL) | grep -c '^[<>]') -eq 2
	grep -q "REVISION_VALUE = 16'h$(COMPACT_REVISION);" $(COMPACT_RTL)/wue_regs.sv
	touch $@

$(patsubst rtl/%,$(COMPACT_RTL)/%,$(FROZEN_RTL)): $(COMPACT_RTL)/.patched ;

$(COMPACT_DESIGN): $(dir $(ECO_RTL))design.json $(COMPACT_RTL)/.patched
	sed -e 's|"$(ECO_RTL)/|"$(COMPACT_RTL)/|' -e 's|"\(+test=[^"]*\)"|"\1 +revision=$(COMPACT_REVISION)"|g' $< > $@
	! grep -q '"$(ECO_RTL)/' $@
	test $$(grep -o '+revision=$(COMPACT_REVISION)' $@ | wc -l) -eq $$(grep -o '+test=' $@ | wc -l)
	grep -q '^workload = "test=workload,revision=$(COMPACT_REVISION)"$$' signoff/wue_compact.toml

.PHONY: compact-rtl
compact-rtl: $(COMPACT_RTL)/.patched $(COMPACT_DESIGN)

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

$(eval $(call stamp,synth,$(RTL) tools/synth.tcl $(FUNC_SDC),N_TRACKERS=$(N_TRACKERS) RTL_DIR=$(RTL_DIR)))
FLOORPLAN_SCRIPT := $(if $(COMPACT),flow/compact/floorplan.tcl,flow/floorplan.tcl)
$(eval $(call stamp,floorplan,$(BUILD)/synth/wue.v $(FLOW_COMMON) $(FLOORPLAN_SCRIPT) flow/pdn.tcl flow/scan_swap.tcl views/wue_pins.csv $(wildcard $(FLOW_HOOKS)/floorplan.tcl)))
$(eval $(call stamp,global_place,$(BUILD)/floorplan.odb $(FLOW_COMMON) flow/global_place.tcl flow/scan_stitch.tcl flow/spare_cells.tcl $(wildcard $(FLOW_HOOKS)/global_place.tcl)))
$(eval $(call stamp,place,$(BUILD)/global_place.odb $(FLOW_COMMON) flow/place.tcl $(wildcard $(FLOW_HOOKS)/repair_design.tcl $(FLOW_HOOKS)/place.tcl)))

# synthesis
synth: $(BUILD)/synth/wue.v

$(BUILD)/synth/wue.v: $(STAMPS)/synth
	rm -rf $(BUILD)/synth/stages
	mkdir -p $(BUILD)/synth
	$(SYNTHESIZE) $(BUILD)/synth $(N_TRACKERS) $(SYNTH_THREADS) $(RTL_DIR) $(FUNC_SDC) 2>&1 | tee $(BUILD)/synth/synth.log

# layout stages
floorplan: $(BUILD)/floorplan.odb
global-place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

$(BUILD)/floorplan.odb: $(STAMPS)/floorplan
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) $(PNR) $(FLOORPLAN_SCRIPT) 2>&1 | tee $(BUILD)/floorplan.log

$(BUILD)/global_place.odb: $(STAMPS)/global_place
	WUE_BUILD=$(BUILD) WUE_THREADS=$(PLACE_THREADS) $(PNR) flow/global_place.tcl 2>&1 | tee $(BUILD)/global_place.log

$(BUILD)/place.odb: $(STAMPS)/place
	WUE_BUILD=$(BUILD) WUE_THREADS=$(PLACE_THREADS) $(PNR) flow/place.tcl 2>&1 | tee $(BUILD)/place.log

# pictures of the placed and the finished design, the latter with its clock nets alone
picture: $(BUILD)/pictures/place.png
picture-final: $(BUILD)/pictures/final.png

$(BUILD)/pictures/final.png: $(BUILD)/final/wue.def flow/picture.tcl
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/wue.def PICTURE_NETS=Clock PICTURE=$@ openroad -exit flow/picture.tcl
	convert $@ -resize 50% -colors 64 $(BUILD)/pictures/final_small.png

# the finished design with the functional ECO's patch cells highlighted
picture-eco: $(BUILD)/pictures/eco.png
$(BUILD)/pictures/eco.png: $(BUILD)/final/wue.def flow/picture.tcl
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/wue.def PICTURE_HIGHLIGHT='eco_*' PICTURE=$@ openroad -exit flow/picture.tcl
	convert $@ -resize 50% -colors 64 $(BUILD)/pictures/eco_small.png

# the fast grade's finished design with its spare cells highlighted
.PHONY: picture-spares
picture-spares: $(BUILD)/pictures/spares.png
$(BUILD)/pictures/spares.png: $(BUILD)/final/wue.def flow/picture.tcl
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/wue.def PICTURE_HIGHLIGHT='spare_*' PICTURE=$@ openroad -exit flow/picture.tcl
	convert $@ -resize 50% -colors 64 $(BUILD)/pictures/spares_small.png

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

# The ECO's final netlist against the synthesis of the same RTL, register by register. That synthesis is first
# proved against the RTL as CI proves its placed netlist, so the two proofs take the final netlist to the RTL with
# no unknown left free.
ECO_EQ_DIR := $(BUILD)/equivalence/$(if $(NEW_LAYOUT),final,eco)
ECO_EQ_JOB := tools/eqcheck/eco_job.yaml

.PHONY: equivalence-eco equivalence-eco-bad

equivalence-eco: $(ECO_EQ_DIR)/pass

$(ECO_EQ_DIR)/reference/pass: $(BUILD)/synth/wue.v $(RTL) $(EQ_JOB) scripts/drop_scan_outputs.py
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(call eq_reference,$(@D)/in)
	python3 scripts/drop_scan_outputs.py $(BUILD)/synth/wue.v > $(@D)/in/net.v
	cp -r $(BUILD)/synth/stages $(@D)/in/stages
	sed -e 's|@PLATFORM@|$(PLATFORM)|g' -e 's|@THREADS@|$(THREADS)|g' $(EQ_JOB) > $(@D)/job.yaml
	$(call eq_run,$(@D))
	touch $@

$(ECO_EQ_DIR)/pass: $(ECO_EQ_DIR)/reference/pass $(BUILD)/final/wue.def $(ECO_EQ_JOB)
	rm -rf $(ECO_EQ_DIR)/final
	mkdir -p $(ECO_EQ_DIR)/final/in
	python3 scripts/drop_scan_outputs.py $(BUILD)/synth/wue.v > $(ECO_EQ_DIR)/final/in/reference.v
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) EQ_STAGE=final $(call eq_netlist,$(ECO_EQ_DIR)/final/in)
	sed -e 's|@PLATFORM@|$(PLATFORM)|g' -e 's|@THREADS@|$(THREADS)|g' $(ECO_EQ_JOB) > $(ECO_EQ_DIR)/final/job.yaml
	$(call eq_run,$(ECO_EQ_DIR)/final)
	touch $@

# The ECO's bad case is its final netlist against a synthesis of the release's RTL without the ring acknowledge mend,
# which has the same registers; the proof must fail at the acknowledge.
ECO_BAD_RTL := build/eco/bad_rtl
ECO_BAD_BUILD := build/eco/bad

$(ECO_BAD_RTL)/.patched: $(ECO_RTL)/.patched eco/ring_acknowledge.patch
	rm -rf $(ECO_BAD_RTL)
	cp -r $(ECO_RTL) $(ECO_BAD_RTL)
	rm $(ECO_BAD_RTL)/.patched
	patch -s -R -p2 -d $(ECO_BAD_RTL) --no-backup-if-mismatch < eco/ring_acknowledge.patch
	touch $@

equivalence-eco-bad: $(BUILD)/final/wue.def $(ECO_EQ_JOB) $(ECO_BAD_RTL)/.patched scripts/drop_scan_outputs.py
	$(MAKE) synth BUILD=$(ECO_BAD_BUILD) RTL_DIR=$(ECO_BAD_RTL) GRADE=standard
	rm -rf $(ECO_EQ_DIR)/bad
	mkdir -p $(ECO_EQ_DIR)/bad/in
	python3 scripts/drop_scan_outputs.py $(ECO_BAD_BUILD)/synth/wue.v > $(ECO_EQ_DIR)/bad/in/reference.v
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) EQ_STAGE=final $(call eq_netlist,$(ECO_EQ_DIR)/bad/in)
	sed -e 's|@PLATFORM@|$(PLATFORM)|g' -e 's|@THREADS@|$(THREADS)|g' $(ECO_EQ_JOB) > $(ECO_EQ_DIR)/bad/job.yaml
	status=0; ( $(call eq_run,$(ECO_EQ_DIR)/bad) ) > $(ECO_EQ_DIR)/bad/run.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "equivalence-eco-bad: exit $$status, not 1"; exit 1; }
	grep 'NOT-EQUIVALENT' $(ECO_EQ_DIR)/bad/run.log
	grep 'points that differ.*access_ack' $(ECO_EQ_DIR)/bad/run.log

# The fast grade's bad case is its synthesis against the standard grade's RTL, which has no REVISION register; the
# proof must fail at the read data bits that the register's value sets.
FAST_BAD_RTL := $(patsubst rtl/%,$(ECO_RTL)/%,$(FROZEN_RTL))

.PHONY: equivalence-final-bad
equivalence-final-bad: $(BUILD)/synth/wue.v $(EQ_JOB) $(ECO_RTL)/.patched scripts/drop_scan_outputs.py
	rm -rf $(ECO_EQ_DIR)/bad
	mkdir -p $(ECO_EQ_DIR)/bad/in
	$(call eq_reference,$(ECO_EQ_DIR)/bad/in,$(FAST_BAD_RTL))
	python3 scripts/drop_scan_outputs.py $(BUILD)/synth/wue.v > $(ECO_EQ_DIR)/bad/in/net.v
	cp -r $(BUILD)/synth/stages $(ECO_EQ_DIR)/bad/in/stages
	sed -e 's|@PLATFORM@|$(PLATFORM)|g' -e 's|@THREADS@|$(THREADS)|g' $(EQ_JOB) > $(ECO_EQ_DIR)/bad/job.yaml
	status=0; ( $(call eq_run,$(ECO_EQ_DIR)/bad) ) > $(ECO_EQ_DIR)/bad/run.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "equivalence-final-bad: exit $$status, not 1"; exit 1; }
	grep 'NOT-EQUIVALENT' $(ECO_EQ_DIR)/bad/run.log
	grep 'points that differ' $(ECO_EQ_DIR)/bad/run.log

# The compact derivative's bad case is its synthesis against the fast grade's RTL, which differ in the REVISION
# value alone; the proof must fail at the read data bits where the two values differ.
COMPACT_BAD_RTL := $(patsubst rtl/%,$(REVISION_RTL)/%,$(FROZEN_RTL))

.PHONY: equivalence-compact-bad
equivalence-compact-bad: $(BUILD)/synth/wue.v $(EQ_JOB) $(REVISION_RTL)/.patched scripts/drop_scan_outputs.py
	rm -rf $(ECO_EQ_DIR)/bad
	mkdir -p $(ECO_EQ_DIR)/bad/in
	$(call eq_reference,$(ECO_EQ_DIR)/bad/in,$(COMPACT_BAD_RTL))
	python3 scripts/drop_scan_outputs.py $(BUILD)/synth/wue.v > $(ECO_EQ_DIR)/bad/in/net.v
	cp -r $(BUILD)/synth/stages $(ECO_EQ_DIR)/bad/in/stages
	sed -e 's|@PLATFORM@|$(PLATFORM)|g' -e 's|@THREADS@|$(THREADS)|g' $(EQ_JOB) > $(ECO_EQ_DIR)/bad/job.yaml
	status=0; ( $(call eq_run,$(ECO_EQ_DIR)/bad) ) > $(ECO_EQ_DIR)/bad/run.log 2>&1 || status=$$?; \
	  test $$status -eq 1 || { echo "equivalence-compact-bad: exit $$status, not 1"; exit 1; }
	grep 'NOT-EQUIVALENT' $(ECO_EQ_DIR)/bad/run.log
	grep 'points that differ' $(ECO_EQ_DIR)/bad/run.log

# no cell of the finished netlist drives nothing, taps, fill, ties and unused spares aside, and the same on a netlist
# with one such gate and two used spares that drive nothing, which it must reject
.PHONY: check-loadless check-loadless-bad

check-loadless: $(BUILD)/final/wue.def
	mkdir -p $(BUILD)/loadless
	python3 scripts/loadless_cells.py --netlist $(BUILD)/final/wue.v | tee $(BUILD)/loadless/loadless.txt

check-loadless-bad:
	mkdir -p $(BUILD)/loadless
	! python3 scripts/loadless_cells.py --netlist tests/cases/loadless_bad/wue.v > $(BUILD)/loadless/bad.txt
	grep '^loadless-cells: u_stale (AND2x2_ASAP7_75t_R) drives nothing' $(BUILD)/loadless/bad.txt
	grep '^loadless-cells: spare_g0_nor2x1 (NOR2x1_ASAP7_75t_R) drives nothing$$' $(BUILD)/loadless/bad.txt
	grep '^loadless-cells: spare_g0_invx2 (INVx2_ASAP7_75t_R) drives nothing$$' $(BUILD)/loadless/bad.txt
	grep '^loadless-cells: 2 unused spare cells exempted by name, 2 used ones checked too$$' $(BUILD)/loadless/bad.txt

# floorplan and scan targets of the placed design
CHECK_STAGE ?= place
CHECK_DEF = $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/final/wue.def,$(BUILD)/$(CHECK_STAGE).def)
# The compact derivative is held to its own outline, and its floorplan script in flow/compact takes the place of
# that in flow.
FLOORPLAN_CHECK := $(if $(COMPACT),--outline compact --flow flow flow/compact,--flow flow)

check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) --netlist $(BUILD)/synth/wue.v $(FLOORPLAN_CHECK)

# the same check on a floorplan that breaks every target, the frozen and the compact outline too, which it must
# reject
check-floorplan-bad:
	mkdir -p $(BUILD)/floorplan_bad
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/wue.def \
	  --netlist tests/cases/floorplan_bad/wue.v --flow tests/cases/floorplan_bad > $(BUILD)/floorplan_bad/check.txt
	grep '^FAIL outline: die is (0.000, 0.000, 100.000, 120.000) um, not the frozen' $(BUILD)/floorplan_bad/check.txt
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/wue.def --outline compact \
	  --netlist tests/cases/floorplan_bad/wue.v --flow tests/cases/floorplan_bad > $(BUILD)/floorplan_bad/compact.txt
	grep '^FAIL outline: die is (0.000, 0.000, 100.000, 120.000) um, not the compact (0.00, 0.00, 165.24, 247.86)$$' \
	  $(BUILD)/floorplan_bad/compact.txt
	grep '^FAIL utilization: 0.256 of the core from the synthesized cells and macros, not 0.60$$' \
	  $(BUILD)/floorplan_bad/compact.txt

# spare cell groups of the new layouts: complete, inputs on their own tie, outputs open, 0.8% to 1.5% of the other
# standard cells, and a group within 30 um of every point of the core outside the macros' 4 um halo
.PHONY: check-spares check-spares-bad

# The compact derivative's lattice is finer against its core, so it is held to the 26 um that the plan asks of a
# change's wiring.
SPARE_REACH_UM := $(if $(COMPACT),26,30)

check-spares: $(BUILD)/$(CHECK_STAGE).odb
	mkdir -p $(BUILD)/spares
	python3 scripts/check_spares.py --def $(CHECK_DEF) --reach-um $(SPARE_REACH_UM) | tee $(BUILD)/spares/$(CHECK_STAGE).txt

# The same on a cut of the fast grade's placed DEF, which it must reject. It keeps three groups and 3,000 of the
# other cells, so that the check runs at its own limits: group 0 has lost its XOR2x1, an input of group 50 is on a
# logic net while its output drives nothing, an output of group 100 drives a load while its inputs are all tied,
# 23 spare cells are 0.77% of the rest, and three groups leave most of the core out of reach. Two cuts of the
# finished DEF (tests/cases/spares_cut.py) follow: one in which a used NOR2x1 drives nothing and a used INVx2 has an
# input on no net, which it must reject, and one with two spares wired in properly, which it must pass.
check-spares-bad:
	mkdir -p $(BUILD)/spares
	! python3 scripts/check_spares.py --def tests/cases/spares_bad/wue.def > $(BUILD)/spares/bad.txt
	grep '^check-spares: FAIL group: group 0 has no xor2x1$$' $(BUILD)/spares/bad.txt
	grep '^check-spares: FAIL used: spare_g50_nand2x1 Y drives nothing$$' $(BUILD)/spares/bad.txt
	grep '^check-spares: FAIL used: spare_g100_bufx4 Y drives _027127_ but every input is still on spare_g100_low$$' \
	  $(BUILD)/spares/bad.txt
	grep '^check-spares: FAIL count: spare logic cells are 0.77% of the other cells, under 0.80%$$' $(BUILD)/spares/bad.txt
	grep '^check-spares: FAIL spread: .* um from the nearest group, over 30 um$$' $(BUILD)/spares/bad.txt
	! python3 scripts/check_spares.py --def tests/cases/spares_used_bad/wue.def > $(BUILD)/spares/used_bad.txt
	grep '^check-spares: FAIL used: spare_g51_nor2x1 Y drives nothing$$' $(BUILD)/spares/used_bad.txt
	grep '^check-spares: FAIL used: spare_g52_invx2 A is on no net$$' $(BUILD)/spares/used_bad.txt
	grep '^check-spares: FAIL, 2 faults$$' $(BUILD)/spares/used_bad.txt
	python3 scripts/check_spares.py --def tests/cases/spares_used/wue.def > $(BUILD)/spares/used.txt
	grep '^check-spares: used: spare_g59_nand2x1 (NAND2x1_ASAP7_75t_R) at .*, A B from 2 drivers up to .*, Y to 1 load' \
	  $(BUILD)/spares/used.txt
	grep '^check-spares: used: spare_g67_aoi22x1 (AOI22x1_ASAP7_75t_R) at .*, B1 B2 on the tie, Y to 1 load' \
	  $(BUILD)/spares/used.txt
	grep '^check-spares: PASS, 9 complete groups, tied, free and placed, 2 spare cells used and wired$$' \
	  $(BUILD)/spares/used.txt

# constraints and taps before routing
early: $(BUILD)/$(CHECK_STAGE).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/$(CHECK_STAGE).def

# what CI runs: synthesis through global placement, its checks and the equivalence of its netlist
ci-flow:
	$(MAKE) global-place
	$(MAKE) check-floorplan CHECK_STAGE=global_place
	$(MAKE) check-floorplan-bad
	$(MAKE) early CHECK_STAGE=global_place
	$(MAKE) equivalence EQ_STAGE=global_place
	$(MAKE) check-reset-x
	$(MAKE) check-reset-x-bad
	$(MAKE) check-ring-reset
	$(MAKE) check-ring-reset-bad
	$(MAKE) check-scan SCAN_STAGE=global_place
	$(MAKE) check-scan-bad SCAN_STAGE=global_place
	$(MAKE) check-latency
	$(MAKE) check-latency-bad
	$(MAKE) check-gating
	$(MAKE) check-gating-bad
	$(MAKE) idle-ratio-bad
	$(MAKE) check-macro-power-bad
	$(MAKE) check-views-bad
	$(MAKE) check-clocks-bad
	$(MAKE) check-loadless-bad

# function checks of sign-off on the RTL: lock, design, bench, mutants and, from RTL freeze on, coverage
SIGNOFF_JOBS ?= 6
ci-function: eco-rtl
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# the fast grade's function checks on its RTL, the register's bench runs and their bad cases, and its flow through
# global placement
ci-function-fast: fast-rtl
	signoff run signoff/wue_fast.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-function-fast
	$(MAKE) bench-revision bench-revision-bad

ci-flow-fast:
	$(MAKE) global-place GRADE=fast
	$(MAKE) check-floorplan CHECK_STAGE=global_place GRADE=fast
	$(MAKE) check-spares CHECK_STAGE=global_place GRADE=fast
	$(MAKE) check-spares-bad GRADE=fast
	$(MAKE) early CHECK_STAGE=global_place GRADE=fast
	$(MAKE) equivalence EQ_STAGE=global_place GRADE=fast

# the compact derivative's function checks on its RTL, its register's bench runs and their bad case, and its flow
# through global placement
ci-function-compact: compact-rtl
	signoff run signoff/wue_compact.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/ci-function-compact
	$(MAKE) bench-revision-compact bench-revision-compact-bad

ci-flow-compact:
	$(MAKE) compact-rtl global-place GRADE=compact
	$(MAKE) check-floorplan CHECK_STAGE=global_place GRADE=compact
	$(MAKE) check-spares CHECK_STAGE=global_place GRADE=compact
	$(MAKE) check-floorplan-bad GRADE=compact
	$(MAKE) early CHECK_STAGE=global_place GRADE=compact
	$(MAKE) equivalence EQ_STAGE=global_place GRADE=compact

# the test command: function checks beside the layout flow through global placement, for both grades and the
# compact derivative
ci: eco-rtl
	$(MAKE) -j2 --output-sync=target ci-function ci-flow
	$(MAKE) fast-rtl compact-rtl
	$(MAKE) -j2 --output-sync=target ci-function-fast ci-flow-fast
	$(MAKE) -j2 --output-sync=target ci-function-compact ci-flow-compact

clean:
	rm -rf $(BUILD)

# clock trees, routing and the finished layout
CTS_THREADS ?= 8
ROUTE_THREADS ?= 8
FLOW_LATE := flow/common.tcl flow/corners.tcl $(FUNC_SDC)

$(eval $(call stamp,cts,$(BUILD)/place.odb $(FLOW_LATE) flow/cts.tcl flow/clock_tree_fast.tcl flow/clock_skew.tcl $(wildcard $(FLOW_HOOKS)/clock_tree.tcl $(FLOW_HOOKS)/cts.tcl)))
$(eval $(call stamp,route,$(BUILD)/cts.odb $(FLOW_LATE) flow/route.tcl $(wildcard $(FLOW_HOOKS)/route.tcl)))
$(eval $(call stamp,eco,$(BUILD)/route.odb $(FLOW_LATE) flow/eco.tcl constraints/shift.sdc $(wildcard $(FLOW_HOOKS)/eco.tcl $(FLOW_HOOKS)/eco_hold.tcl)))
$(eval $(call stamp,final,$(BUILD)/eco.odb $(FLOW_LATE) flow/finish.tcl $(wildcard $(FLOW_HOOKS)/finish.tcl)))

.PHONY: cts route eco final

cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final/wue.gds

$(BUILD)/cts.odb: $(STAMPS)/cts
	WUE_BUILD=$(BUILD) WUE_THREADS=$(CTS_THREADS) $(PNR) flow/cts.tcl 2>&1 | tee $(BUILD)/cts.log

$(BUILD)/route.odb: $(STAMPS)/route
	WUE_BUILD=$(BUILD) WUE_THREADS=$(ROUTE_THREADS) $(PNR) flow/route.tcl 2>&1 | tee $(BUILD)/route.log

$(BUILD)/eco.odb: $(STAMPS)/eco
	WUE_BUILD=$(BUILD) WUE_THREADS=$(ROUTE_THREADS) $(PNR) flow/eco.tcl 2>&1 | tee $(BUILD)/eco.log

# The frozen design's finished layout is that of its flow from synthesis on (LAYOUT=flow). The release's is a
# functional ECO on that routed layout (LAYOUT=eco; doc/plan.rst, Functional ECO).
LAYOUT ?= $(if $(NEW_LAYOUT),flow,$(if $(filter rtl,$(RTL_DIR)),flow,eco))

ifeq ($(LAYOUT),flow)
$(BUILD)/final/wue.def: $(STAMPS)/final
	mkdir -p $(BUILD)/final
	WUE_BUILD=$(BUILD) WUE_THREADS=$(ROUTE_THREADS) $(PNR) flow/finish.tcl 2>&1 | tee $(BUILD)/final.log
else
# The frozen design is rebuilt by its own flow and must give release 1.1's final DEF and netlist to the byte.
ECO_DIR := $(BUILD)/eco_functional

.PHONY: frozen
frozen: $(FROZEN)/final/wue.def

$(FROZEN)/final/wue.def: FORCE
	$(MAKE) $@ BUILD=$(FROZEN) RTL_DIR=rtl LAYOUT=flow GRADE=standard
	sha256sum -c eco/start.sha256

$(FROZEN)/final/wue.v $(FROZEN)/final.odb $(FROZEN)/final/wue.spef: $(FROZEN)/final/wue.def ;

ECO_LIBERTY := $(LIBERTY_RVT) $(LIBERTY_LVT) $(LIBERTY_SLVT)
$(eval $(call stamp,start_timing,$(FROZEN)/final/wue.def $(FLOW_LATE) eco/start_timing.tcl,))
$(eval $(call stamp,eco_patch,$(FROZEN)/final/wue.v $(BUILD)/synth/wue.v $(ECO_DIR)/start_timing.tsv \
  scripts/eco_patch.py,))
$(eval $(call stamp,functional_eco,$(FROZEN)/final/wue.def $(ECO_DIR)/patch.tcl $(FLOW_LATE) eco/functional_eco.tcl \
  constraints/shift.sdc $(wildcard $(FLOW_HOOKS)/repair_design.tcl $(FLOW_HOOKS)/eco_hold.tcl)))

# slack and arrival at the start's pins, at the slow corner on the flow's extraction
$(ECO_DIR)/start_timing.tsv: $(STAMPS)/start_timing
	mkdir -p $(ECO_DIR)
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) ECO_START=$(FROZEN) ECO_TIMING=$@ $(PNR) eco/start_timing.tcl 2>&1 \
	  | tee $(ECO_DIR)/start_timing.log

$(ECO_DIR)/patch.tcl: $(STAMPS)/eco_patch
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_patch.py --netlist $(FROZEN)/final/wue.v --reference $(BUILD)/synth/wue.v \
	  --timing $(ECO_DIR)/start_timing.tsv --liberty $(ECO_LIBERTY) --tcl $@ \
	  --report $(ECO_DIR)/patch.txt --map $(ECO_DIR)/map.json --removed $(ECO_DIR)/removed.txt --added $(ECO_DIR)/added.txt \
	  2>&1 | tee $(ECO_DIR)/patch.log

# The start cells that the patch removes, and the registers that it adds as new sinks of the clock tree, are except
# entries of the ECO's [frozen] table, in a file that its configuration includes; the committed file must be the
# patch's own (make eco-removed renews it).
ECO_REMOVED := eco/removed_cells.toml

$(ECO_DIR)/removed_cells.toml: $(ECO_DIR)/patch.tcl scripts/frozen_except.py
	python3 scripts/frozen_except.py --removed $(ECO_DIR)/removed.txt --added $(ECO_DIR)/added.txt --out $@

.PHONY: eco-removed
eco-removed: $(ECO_DIR)/removed_cells.toml
	cp $< $(ECO_REMOVED)

$(BUILD)/final/wue.def: $(STAMPS)/functional_eco $(ECO_DIR)/removed_cells.toml
	mkdir -p $(BUILD)/final
	sha256sum -c eco/start.sha256
	cmp $(ECO_DIR)/removed_cells.toml $(ECO_REMOVED) \
	  || { echo 'eco: $(ECO_REMOVED) is not the patch'"'"'s list of removed cells; make eco-removed renews it'; exit 1; }
	WUE_BUILD=$(BUILD) WUE_THREADS=$(ROUTE_THREADS) ECO_START=$(FROZEN) ECO_PATCH=$(ECO_DIR)/patch.tcl \
	  $(PNR) eco/functional_eco.tcl 2>&1 | tee $(BUILD)/final.log
endif

$(BUILD)/final/wue.gds: $(BUILD)/final/wue.def flow/gds.py
	klayout -zz -rd design=$(BUILD)/final/wue.def -rd platform=$(PLATFORM) -rd output=$@ -r flow/gds.py 2>&1 \
	  | tee $(BUILD)/final/gds.log

# The routed netlist for simulation loses its fill and tap cells, which have no models.
$(BUILD)/final/wue_logic.v: $(BUILD)/final/wue.def
	sed -E '/^ (FILLER|TAPCELL|DECAP)\w* \S+ \(\);$$/d' $(BUILD)/final/wue.v > $@

# four-state simulation of the control outputs from reset on
RESET_X_DIR := $(BUILD)/reset_x
RESET_X_SEED ?= 1

.PHONY: check-reset-x check-reset-x-bad check-scan check-scan-bad

check-reset-x: $(RTL_LIST)
	mkdir -p $(RESET_X_DIR)
	{ sed '/^tb\//d' $(RTL_LIST); echo tests/reset_x/wue_reset_x_tb.sv; } > $(RESET_X_DIR)/sim.f
	$(call simulate,$(RESET_X_DIR)/sim.f,wue_reset_x_tb,$(RESET_X_SEED)) 2>&1 | tee $(RESET_X_DIR)/sim.log

# the same on a copy of the RTL whose in_ready has no reset, which it must reject
check-reset-x-bad: $(RTL)
	rm -rf $(RESET_X_DIR)/bad
	mkdir -p $(RESET_X_DIR)/bad
	cp -r $(RTL_DIR) $(RESET_X_DIR)/bad/rtl
	patch -s -p1 -d $(RESET_X_DIR)/bad < tests/cases/reset_x_bad/in_ready_no_reset.patch
	{ sed -e '/^tb\//d' -e 's|^rtl/|$(RESET_X_DIR)/bad/rtl/|' tb/sim.f; echo tests/reset_x/wue_reset_x_tb.sv; } > $(RESET_X_DIR)/bad/sim.f
	! $(call simulate,$(RESET_X_DIR)/bad/sim.f,wue_reset_x_tb,$(RESET_X_SEED)) > $(RESET_X_DIR)/bad/sim.log 2>&1
	grep '^reset-x: in_ready unknown' $(RESET_X_DIR)/bad/sim.log

# scan shift through every chain of the placed netlist
SCAN_STAGE ?= place
SCAN_DIR := $(BUILD)/scan_shift
SCAN_SEED ?= 1
CELL_MODELS := $(sort $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
scan_files = printf '%s\n' $(SCAN_DIR)/cells.v $(PLATFORM)/verilog/stdcell/empty.v models/fakeram_256x128.sv \
  models/fakeregfile_64x64.sv $(1) tests/scan/wue_scan_tb.sv

# The kit has models of the RVT cells alone, so the LVT and SLVT ones are renamed copies. Scan flops get 50 ps
# on QN, so that a flop behind a clock gate cannot take its neighbour's new value in the same time step.
$(SCAN_DIR)/cells.v: $(CELL_MODELS)
	$(if $(CELL_MODELS),,$(error no cell models in $(PLATFORM)/verilog/stdcell))
	mkdir -p $(SCAN_DIR)
	for vt in R L SL; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" \
	    -e '/^module SDFH/,/^endmodule/s/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' $(CELL_MODELS); \
	done > $@

SCAN_NETLIST = $(if $(filter final,$(SCAN_STAGE)),$(BUILD)/final/wue_logic.v,$(BUILD)/$(SCAN_STAGE).v)

check-scan: $(BUILD)/$(SCAN_STAGE).odb $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	python3 scripts/scan_chains.py --netlist $(SCAN_NETLIST) --include $(SCAN_DIR)/chains.svh | tee $(SCAN_DIR)/chains.txt
	$(call scan_files,$(SCAN_NETLIST)) > $(SCAN_DIR)/sim.f
	$(call simulate_netlist,$(SCAN_DIR)/sim.f,wue_scan_tb,$(SCAN_SEED),$(SCAN_DIR)) 2>&1 | tee $(SCAN_DIR)/sim.log

# the same on two broken copies of the netlist, which it must reject: one chain passes a flop by, which the trace
# finds, and the first flop of another shifts with its scan enable tied low, which the simulation finds
check-scan-bad: $(BUILD)/$(SCAN_STAGE).odb $(SCAN_NETLIST) $(SCAN_DIR)/cells.v
	rm -rf $(SCAN_DIR)/bad
	mkdir -p $(SCAN_DIR)/bad
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chain 5 --fault skip --out $(SCAN_DIR)/bad/skip.v
	! python3 scripts/scan_chains.py --netlist $(SCAN_DIR)/bad/skip.v > $(SCAN_DIR)/bad/skip.txt
	grep '^scan-chains: chain 5 branches' $(SCAN_DIR)/bad/skip.txt
	python3 tests/scan/break_chain.py --netlist $(SCAN_NETLIST) --chain 9 --fault scan-enable \
	  --out $(SCAN_DIR)/bad/scan_enable.v
	python3 scripts/scan_chains.py --netlist $(SCAN_DIR)/bad/scan_enable.v --include $(SCAN_DIR)/bad/chains.svh \
	  > $(SCAN_DIR)/bad/scan_enable.txt
	$(call scan_files,$(SCAN_DIR)/bad/scan_enable.v) > $(SCAN_DIR)/bad/sim.f
	! $(call simulate_netlist,$(SCAN_DIR)/bad/sim.f,wue_scan_tb,$(SCAN_SEED),$(SCAN_DIR)/bad) > $(SCAN_DIR)/bad/sim.log 2>&1
	grep '^scan-shift: chain 9, .*FAIL' $(SCAN_DIR)/bad/sim.log

# hand-off views of the routed block
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/,wue.lef wue_ss.lib wue_ff.lib wue.v wue.spef wue_ss.sdc wue_ff.sdc wue_shift_ss.sdc \
  wue_shift_ff.sdc wue.gds wue_pins.csv)

.PHONY: views check-views check-views-bad

views: $(VIEW_FILES)
	LIBERTY_SS=$(VIEWS)/wue_ss.lib LIBERTY_FF=$(VIEWS)/wue_ff.lib CHECK_DIR=$(BUILD)/model CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  sta -no_splash -exit scripts/check_liberty.tcl 2>&1 | tee $(BUILD)/views_check.log

# written by the finishing stage together with its DEF
$(BUILD)/final.odb $(BUILD)/final/wue.v $(BUILD)/final/wue.spef: $(BUILD)/final/wue.def ;

$(VIEWS)/wue.lef: $(BUILD)/final.odb flow/common.tcl flow/views.tcl
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) WUE_VIEW=abstract $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views_abstract.log

# The timing models are written from the functional constraints without their driving cell.
$(BUILD)/model/func.sdc: $(FUNC_SDC)
	mkdir -p $(@D)
	sed '/^\s*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

$(VIEWS)/wue_%.lib: $(BUILD)/final.odb $(BUILD)/final/wue.spef $(BUILD)/model/func.sdc flow/common.tcl flow/views.tcl \
  $(wildcard $(FLOW_HOOKS)/views.tcl)
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) WUE_VIEW=$* $(PNR) flow/views.tcl 2>&1 | tee $(BUILD)/views_$*.log

$(VIEWS)/wue.v $(VIEWS)/wue.gds: $(VIEWS)/%: $(BUILD)/final/%
	mkdir -p $(@D)
	cp $< $@

# Constraints that read without the sign-off installation, one file a mode and corner, each port delay with the
# reference register that the sign-off helper finds. That register moves with the corner and the parasitics, so it
# is found on OpenROAD's extraction with the kit's via resistances, as sign-off extracts, and not on the flow's. The
# flop libraries are copied as sign-off copies them: with the kit's, a clock gate whose test enable is held high
# passes no edge in OpenSTA, and in scan shift the registers behind it would drop out of the mean.
HANDOFF := $(BUILD)/handoff
HANDOFF_SEQ := $(foreach corner,SS FF,$(foreach vt,RVT LVT SLVT,\
  $(HANDOFF)/liberty/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
corner_tag = $(if $(filter ss,$(1)),SS,FF)
corner_name = $(if $(filter ss,$(1)),slow,fast)
handoff_constraints = THREADS=$(THREADS) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(call corner_name,$(2)) HANDOFF_SDC=$@ \
  HANDOFF_SOURCE=$(if $(filter func,$(1)),$(FUNC_SDC),constraints/$(1).sdc) \
  HANDOFF_DB=$(HANDOFF)/wue.odb HANDOFF_SPEF=$(HANDOFF)/wue.spef \
  HANDOFF_LIBERTY='$(call kit_liberty,$(call corner_tag,$(2)),$(HANDOFF)/liberty)' \
  openroad -no_splash -exit scripts/handoff_constraints.tcl

$(HANDOFF)/wue.spef: $(BUILD)/final/wue.def scripts/extract_parasitics.tcl
	mkdir -p $(@D)
	THREADS=$(THREADS) EXTRACT_LEF='$(TIMING_LEF)' EXTRACT_DEF=$< EXTRACT_DB=$(HANDOFF)/wue.odb EXTRACT_SPEF=$@ \
	  openroad -no_splash -exit scripts/extract_parasitics.tcl 2>&1 | tee $(HANDOFF)/extraction.log

$(HANDOFF)/wue.odb: $(HANDOFF)/wue.spef ;

# The hand-off parasitics are this extraction, the layout as sign-off extracts it, not the flow's own.
$(VIEWS)/wue.spef: $(HANDOFF)/wue.spef
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/liberty/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";$$/\1/}' $< > $@
	! cmp -s $< $@

$(VIEWS)/wue_shift_%.sdc: $(HANDOFF)/wue.spef $(HANDOFF_SEQ) constraints/shift.sdc scripts/handoff_constraints.tcl
	mkdir -p $(@D)
	$(call handoff_constraints,shift,$*) 2>&1 | tee $(HANDOFF)/shift_$*.log

$(VIEWS)/wue_%.sdc: $(HANDOFF)/wue.spef $(HANDOFF_SEQ) $(FUNC_SDC) scripts/handoff_constraints.tcl
	mkdir -p $(@D)
	$(call handoff_constraints,func,$*) 2>&1 | tee $(HANDOFF)/func_$*.log

$(VIEWS)/wue_pins.csv: $(BUILD)/final/wue.def $(BUILD)/final/wue.v scripts/pin_order.py
	mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(BUILD)/final/wue.def --netlist $(BUILD)/final/wue.v --out $@

# the abstract against the routed pins
VIEWS_CHECK := $(BUILD)/views_check

.PHONY: check-abstract check-models check-constraints

check-views: check-abstract check-models check-constraints

check-abstract: $(VIEWS)/wue.lef
	mkdir -p $(VIEWS_CHECK)
	python3 scripts/check_abstract.py --lef $(VIEWS)/wue.lef --def $(BUILD)/final/wue.def --netlist $(BUILD)/final/wue.v \
	  | tee $(VIEWS_CHECK)/abstract.txt

# Port timing of the routed layout, one session a corner. The first reads sign-off's libraries, parasitics and
# constraints and must give sign-off's slack at every endpoint. The second reads the flow's parasitics, which the
# models were written from. Both read sign-off's copy of the flop libraries, as sign-off does.
SIGNOFF_OUT ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
PORT_TIMING := $(BUILD)/port_timing
TIMING_LEF := $(addprefix $(PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
kit_liberty = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
  INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz) $(2)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) $(LIBERTY_MACROS)
signoff_liberty = $(call kit_liberty,$(1),$(SIGNOFF_OUT)/liberty$(PLATFORM)/lib/NLDM)
port_timing = THREADS=$(THREADS) PORT_TIMING=$(1) PORT_TIMING_LEF='$(2)' PORT_TIMING_LIBERTY='$(3)' \
  PORT_TIMING_DEF=$(4) PORT_TIMING_SPEF=$(5) PORT_TIMING_SDC=$(6) openroad -no_splash -exit scripts/port_timing.tcl
layout_timing = $(call port_timing,$(1),$(TIMING_LEF),$(call signoff_liberty,$(2)),$(BUILD)/final/wue.def,$(3),$(or $(4),$(FUNC_SDC)))

$(PORT_TIMING)/%_signoff.tsv: $(BUILD)/final/wue.def $(SIGNOFF_OUT)/parasitics/%.spef $(SIGNOFF_OUT)/timing/func/%/sta.tsv \
  $(FUNC_SDC) scripts/port_timing.tcl
	mkdir -p $(@D)
	SIGNOFF_TABLE=$(SIGNOFF_OUT)/timing/func/$*/sta.tsv $(call layout_timing,$@,$*,$(SIGNOFF_OUT)/parasitics/$*.spef) 2>&1 \
	  | tee $(PORT_TIMING)/$*_signoff.log

$(PORT_TIMING)/%_flow.tsv: $(BUILD)/final/wue.def $(BUILD)/final/wue.spef $(FUNC_SDC) scripts/port_timing.tcl
	mkdir -p $(@D)
	$(call layout_timing,$@,$*,$(BUILD)/final/wue.spef) 2>&1 | tee $(PORT_TIMING)/$*_flow.log

$(PORT_TIMING)/shift_%_signoff.tsv: $(BUILD)/final/wue.def $(SIGNOFF_OUT)/parasitics/%.spef \
  $(SIGNOFF_OUT)/timing/shift/%/sta.tsv constraints/shift.sdc scripts/port_timing.tcl
	mkdir -p $(@D)
	SIGNOFF_TABLE=$(SIGNOFF_OUT)/timing/shift/$*/sta.tsv \
	  $(call layout_timing,$@,$*,$(SIGNOFF_OUT)/parasitics/$*.spef,constraints/shift.sdc) 2>&1 \
	  | tee $(PORT_TIMING)/shift_$*_signoff.log

# each timing model against the port timing of its corner
# The model check takes the driving cell that sign-off's constraints name from the kit's library of that corner.
check_model = MODEL_CORNER=$(1) MODEL_LIBERTY=$(2) CHECK_DIR=$(3) \
  DRIVER_LIBERTY=$(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$(4)_nldm_220122.lib.gz sta -no_splash -exit scripts/check_models.tcl

check-models: $(VIEWS)/wue_ss.lib $(VIEWS)/wue_ff.lib $(foreach corner,SS FF,$(PORT_TIMING)/$(corner)_signoff.tsv \
  $(PORT_TIMING)/$(corner)_flow.tsv)
	mkdir -p $(VIEWS_CHECK)
	status=0; \
	TIMING_TABLE=$(SIGNOFF_OUT)/timing/func/SS/sta.tsv REFERENCE_TIMING=$(PORT_TIMING)/SS_signoff.tsv \
	  EXTRACTION_TIMING=$(PORT_TIMING)/SS_flow.tsv $(call check_model,ss,$(VIEWS)/wue_ss.lib,$(VIEWS_CHECK),SS) \
	  | tee $(VIEWS_CHECK)/model_ss.txt || status=1; \
	TIMING_TABLE=$(SIGNOFF_OUT)/timing/func/FF/sta.tsv REFERENCE_TIMING=$(PORT_TIMING)/FF_signoff.tsv \
	  EXTRACTION_TIMING=$(PORT_TIMING)/FF_flow.tsv $(call check_model,ff,$(VIEWS)/wue_ff.lib,$(VIEWS_CHECK),FF) \
	  | tee $(VIEWS_CHECK)/model_ff.txt || status=1; \
	exit $$status

# The hand-off constraints in OpenSTA without the sign-off installation, on the routed netlist with sign-off's
# libraries and parasitics. Every endpoint must keep sign-off's slack, and every input the slack that the project's
# constraints give it, within 1 ps.
view_mode = $(if $(filter shift_%,$(1)),shift,func)
view_reference = $(PORT_TIMING)/$(if $(filter shift_%,$(1)),shift_)$(call corner_tag,$(lastword $(subst _, ,$(1))))_signoff.tsv
handoff_timing = THREADS=$(THREADS) PORT_TIMING=$@ PORT_TIMING_LIBERTY='$(call signoff_liberty,$(2))' \
  PORT_TIMING_NETLIST=$(VIEWS)/wue.v PORT_TIMING_TOP=wue PORT_TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef \
  PORT_TIMING_SDC=$(VIEWS)/wue_$(1).sdc PORT_TIMING_PLAIN=1 \
  SIGNOFF_TABLE=$(SIGNOFF_OUT)/timing/$(call view_mode,$(1))/$(2)/sta.tsv \
  PORT_TIMING_REFERENCE=$(call view_reference,$(1)) sta -no_splash -exit scripts/port_timing.tcl

$(PORT_TIMING)/%_handoff.tsv: $(VIEWS)/wue_%.sdc $(VIEWS)/wue.v scripts/port_timing.tcl
	mkdir -p $(@D) $(VIEWS_CHECK)
	$(call handoff_timing,$*,$(call corner_tag,$(lastword $(subst _, ,$*)))) 2>&1 | tee $(VIEWS_CHECK)/constraints_$*.txt

$(PORT_TIMING)/ss_handoff.tsv: $(PORT_TIMING)/SS_signoff.tsv
$(PORT_TIMING)/ff_handoff.tsv: $(PORT_TIMING)/FF_signoff.tsv
$(PORT_TIMING)/shift_ss_handoff.tsv: $(PORT_TIMING)/shift_SS_signoff.tsv
$(PORT_TIMING)/shift_ff_handoff.tsv: $(PORT_TIMING)/shift_FF_signoff.tsv

check-constraints: $(foreach view,ss ff shift_ss shift_ff,$(PORT_TIMING)/$(view)_handoff.tsv)

# the pin order, the abstract, the constraints and the model checks on broken inputs, which they must reject
# The model check's case is a layout of a few cells, which CI can time without a routed block. Its sign-off table
# holds one slack 5 ps off, and its model lacks a period and a hold check, holds the setup and hold of in_valid
# without derates and gives out_data[1] 20 ps late. The same layout's constraints still call the sign-off helper.
# The window case holds the hold of cpl_ready 4.9 ps over sign-off's, which a window as wide as the corner's largest
# shift (12 ps, at in_valid) would pass.
VIEWS_BAD := $(BUILD)/views_bad
BAD_CASE := tests/cases/views_bad
BAD_LEF := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
BAD_LIBERTY := $(PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
bad_sdc = $(BAD_CASE)/$(or $(1),timing).sdc
bad_timing = $(call port_timing,$(1),$(BAD_LEF),$(BAD_LIBERTY),$(BAD_CASE)/timing.def,$(BAD_CASE)/$(2).spef,$(call bad_sdc,$(3)))

check-views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	! python3 scripts/pin_order.py --def tests/cases/views_bad/wue.def --netlist tests/cases/views_bad/wue.v \
	  --out $(VIEWS_BAD)/wue_pins.csv > $(VIEWS_BAD)/pins.log
	grep '^pin-order: out_valid touches no edge' $(VIEWS_BAD)/pins.log
	grep '^pin-order: ack_data\[0\] of the netlist has no pin' $(VIEWS_BAD)/pins.log
	! LIBERTY_SS=tests/cases/views_bad/wue_ss.lib LIBERTY_FF=tests/cases/views_bad/wue_ff.lib CHECK_DIR=$(VIEWS_BAD) CLOCK_PERIOD_PS=941 \
	  sta -no_splash -exit scripts/check_liberty.tcl > $(VIEWS_BAD)/liberty.log 2>&1
	grep '^check-liberty: in_data\[0\] has no hold check at ff' $(VIEWS_BAD)/liberty.log
	grep '^check-liberty: out_data\[1\] is no faster at ff' $(VIEWS_BAD)/liberty.log
	! python3 scripts/check_abstract.py --lef tests/cases/views_bad/abstract.lef --def tests/cases/views_bad/abstract.def \
	  --netlist tests/cases/views_bad/abstract.v > $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: in_valid is on M5 in the abstract and on M4 in the DEF' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: in_ready is on the north edge in the abstract and on the west edge' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: out_valid is INPUT in the abstract, OUTPUT in the DEF' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: ack_data\[1\] of the netlist has no pin in the abstract' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: test_mode is a pin of the abstract but no port of the netlist' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: M6 is not blocked over the whole outline' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: M8 has blockages' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: VDD has no shape on M9' $(VIEWS_BAD)/abstract.log
	grep '^check-abstract: VSS is USE POWER, not GROUND' $(VIEWS_BAD)/abstract.log
	! SIGNOFF_TABLE=$(BAD_CASE)/timing_ss.tsv $(call bad_timing,$(VIEWS_BAD)/signoff.tsv,signoff) \
	  > $(VIEWS_BAD)/port_timing.log 2>&1
	grep '^port-timing: min slack at u_reg1/D from in_data\[0\]: sign-off -12.395 ps, this session -17.395 ps' \
	  $(VIEWS_BAD)/port_timing.log
	$(call bad_timing,$(VIEWS_BAD)/flow.tsv,flow) > $(VIEWS_BAD)/port_timing_flow.log 2>&1
	! PORT_TIMING_PLAIN=1 $(call bad_timing,$(VIEWS_BAD)/unresolved.tsv,signoff,unresolved) \
	  > $(VIEWS_BAD)/unresolved.log 2>&1
	grep '^port-timing: $(BAD_CASE)/unresolved.sdc line 16 sources /opt/signoff/sdc.tcl, which a session without' \
	  $(VIEWS_BAD)/unresolved.log
	grep '^port-timing: $(BAD_CASE)/unresolved.sdc line 17 calls at_mean_arrival, a procedure of the sign-off' \
	  $(VIEWS_BAD)/unresolved.log
	! TIMING_TABLE=$(BAD_CASE)/timing_ss.tsv REFERENCE_TIMING=$(VIEWS_BAD)/signoff.tsv EXTRACTION_TIMING=$(VIEWS_BAD)/flow.tsv \
	  $(call check_model,ss,$(BAD_CASE)/model_ss.lib,$(VIEWS_BAD),SS) > $(VIEWS_BAD)/model.log 2>&1
	grep '^check-models: clock clk has no period check on itself' $(VIEWS_BAD)/model.log
	grep '^check-models: in_data\[1\] has no hold check against clk' $(VIEWS_BAD)/model.log
	grep '^check-models: in_valid setup at ss: .* outside the window of ' $(VIEWS_BAD)/model.log
	grep '^check-models: in_valid hold at ss: .* outside the window of ' $(VIEWS_BAD)/model.log
	grep '^check-models: out_data\[1\] clock to output, late at ss: .* outside the window of ' $(VIEWS_BAD)/model.log
	! TIMING_TABLE=$(BAD_CASE)/window_ss.tsv REFERENCE_TIMING=$(BAD_CASE)/window_signoff.tsv \
	  EXTRACTION_TIMING=$(BAD_CASE)/window_flow.tsv $(call check_model,ss,$(BAD_CASE)/window_ss.lib,$(VIEWS_BAD)/window,SS) \
	  > $(VIEWS_BAD)/window.log 2>&1
	grep '^check-models: cpl_ready hold at ss: .* model 154.2 ps, outside the window of 142.9 to 151.3 ps' \
	  $(VIEWS_BAD)/window.log

# worst input slew at SS of the start's cells and of the cells that the ECO added, on sign-off's parasitics, for
# the release record
.PHONY: eco-slew
eco-slew: $(BUILD)/final/wue.def $(SIGNOFF_OUT)/parasitics/SS.spef scripts/slew_by_origin.tcl
	awk '/^COMPONENTS/ {inside = 1; next} /^END COMPONENTS/ {inside = 0} inside && /^ *- / {print $$2}' \
	  $(FROZEN)/final/wue.def | sed 's/\\//g' > $(BUILD)/start_cells.txt
	SLEW_LEF='$(TIMING_LEF)' SLEW_LIBERTY='$(call signoff_liberty,SS)' SLEW_DEF=$(BUILD)/final/wue.def \
	  SLEW_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef SLEW_SDC=$(FUNC_SDC) SLEW_START_NAMES=$(BUILD)/start_cells.txt \
	  openroad -no_splash -exit scripts/slew_by_origin.tcl > $(BUILD)/eco_slew.log 2>&1
	grep '^slew-by-origin: ' $(BUILD)/eco_slew.log | tee $(BUILD)/eco_slew.txt

# the ten worst hold endpoints at FF in each mode, from sign-off's endpoint tables, for the release record
.PHONY: worst-hold
worst-hold:
	for mode in func shift; do \
	  python3 scripts/worst_endpoints.py --mode min --count 10 "$$mode FF=$(SIGNOFF_OUT)/timing/$$mode/FF/sta.tsv" \
	    > $(BUILD)/worst_hold_$$mode.rst || exit 1; \
	done
	cat $(BUILD)/worst_hold_func.rst $(BUILD)/worst_hold_shift.rst

# clock arrival of launch and capture on the worst setup paths at SS, their common point and the skew with and
# without derate, on sign-off's parasitics, for the release record
CLOCK_PATHS_COUNT ?= 10

.PHONY: clock-paths
clock-paths: $(BUILD)/final/wue.def $(SIGNOFF_OUT)/parasitics/SS.spef scripts/clock_paths.tcl scripts/clock_paths.py
	mkdir -p $(BUILD)/clock_paths
	CLOCK_PATHS_OUT=$(BUILD)/clock_paths/paths.rpt CLOCK_PATHS_COUNT=$(CLOCK_PATHS_COUNT) CLOCK_PATHS_LEF='$(TIMING_LEF)' \
	  CLOCK_PATHS_LIBERTY='$(call signoff_liberty,SS)' CLOCK_PATHS_DEF=$(BUILD)/final/wue.def \
	  CLOCK_PATHS_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef CLOCK_PATHS_SDC=$(FUNC_SDC) \
	  openroad -threads $(THREADS) -no_splash -exit scripts/clock_paths.tcl > $(BUILD)/clock_paths/paths.log 2>&1
	python3 scripts/clock_paths.py $(BUILD)/clock_paths/paths.rpt $(BUILD)/clock_paths/paths_no_derate.rpt \
	  --count $(CLOCK_PATHS_COUNT) | tee $(BUILD)/clock_paths/paths.rst

# idle power ratio from the workload's two windows on the routed netlist
POWER_DIR := $(BUILD)/power
POWER_THREADS ?= 2
BENCH_FILES := $(shell sed -n '/^tb\//p' tb/sim.f)
workload_figure = $$(awk '$$1 == "FIGURE" && $$2 == "$(2)" {print $$3}' $(1))

.PHONY: idle-ratio idle-ratio-bad
.PRECIOUS: $(POWER_DIR)/%.saif

idle-ratio: $(POWER_DIR)/sustained.rpt $(POWER_DIR)/idle.rpt
	python3 scripts/idle_ratio.py --sustained $(POWER_DIR)/sustained.rpt --idle $(POWER_DIR)/idle.rpt \
	  | tee $(POWER_DIR)/idle_ratio.txt

# the same on a report whose clock tree keeps running while idle, and on a cut report, which it must reject
idle-ratio-bad:
	mkdir -p $(POWER_DIR)/bad
	! python3 scripts/idle_ratio.py --sustained tests/cases/idle_ratio_bad/sustained.rpt \
	  --idle tests/cases/idle_ratio_bad/idle_free_clock.rpt > $(POWER_DIR)/bad/free_clock.txt
	grep '^idle-ratio: FAIL, idle standard-cell power' $(POWER_DIR)/bad/free_clock.txt
	! python3 scripts/idle_ratio.py --sustained tests/cases/idle_ratio_bad/sustained.rpt \
	  --idle tests/cases/idle_ratio_bad/idle_truncated.rpt > $(POWER_DIR)/bad/truncated.txt
	grep '^idle-ratio: FAIL, .* has no Macro, Pad, Total power' $(POWER_DIR)/bad/truncated.txt

# bank macros' power from the instance table of sign-off's power check, and on the macro rows of a release 1.0
# layout's table, which it must reject
BANK_MACRO_MAX_MW ?= $(if $(filter fast,$(GRADE)),6.78,6)

.PHONY: check-macro-power check-macro-power-bad

check-macro-power: $(SIGNOFF_OUT)/power/instances.tsv
	mkdir -p $(POWER_DIR)
	python3 scripts/macro_power.py --instances $< --bank-max-mw $(BANK_MACRO_MAX_MW) | tee $(POWER_DIR)/macro_power.txt

check-macro-power-bad:
	mkdir -p $(POWER_DIR)/bad
	! python3 scripts/macro_power.py --instances tests/cases/macro_power_bad/instances.tsv \
	  --bank-max-mw $(BANK_MACRO_MAX_MW) > $(POWER_DIR)/bad/macro_power.txt
	grep '^macro-power: FAIL, bank macros draw 15.939 mW from their Liberty models, over 6.0 mW' \
	  $(POWER_DIR)/bad/macro_power.txt

# window times from the workload run on the RTL
$(POWER_DIR)/workload.log: $(RTL_LIST) $(BENCH_FILES)
	mkdir -p $(POWER_DIR)
	$(call simulate,$(RTL_LIST),wue_tb,1) +test=workload +period_ns=$(PERIOD_NS) > $@

$(POWER_DIR)/sim.f: $(BUILD)/final/wue_logic.v $(SCAN_DIR)/cells.v tb/sim.f
	{ printf '%s\n' $(SCAN_DIR)/cells.v $(PLATFORM)/verilog/stdcell/empty.v models/fakeram_256x128.sv \
	  models/fakeregfile_64x64.sv $(BUILD)/final/wue_logic.v $(BENCH_FILES) tb/wue_activity.sv; } > $@

# Activity of the netlist over one window, net by net from the simulator, then pin by pin. The window's
# times must be the RTL run's, which the netlist run repeats where it prints them.
$(POWER_DIR)/%.saif: THREADS := $(POWER_THREADS)
$(POWER_DIR)/%.saif: $(POWER_DIR)/workload.log $(POWER_DIR)/sim.f tb/wue_activity.sv scripts/saif_pins.py
	start=$(call workload_figure,$<,$*_start_ns) && end=$(call workload_figure,$<,$*_end_ns) \
	  && test -n "$$start" -a -n "$$end" \
	  && $(call simulate_activity,$(POWER_DIR)/sim.f,wue_tb,1,,$(POWER_DIR)/$*.nets.saif,wue_tb.dut,$${start}000) \
	    +test=workload +period_ns=$(PERIOD_NS) +activity_end_ns=$$end > $(POWER_DIR)/$*.log \
	  && ! grep '^FIGURE' $(POWER_DIR)/$*.log | grep -v -x -F -f <(grep '^FIGURE' $<) \
	  && python3 scripts/saif_pins.py --netlist $(BUILD)/final/wue_logic.v --saif $(POWER_DIR)/$*.nets.saif --scope wue_tb/dut \
	    --window-ns $$start $$end --output $@

$(POWER_DIR)/%.rpt: $(POWER_DIR)/%.saif flow/power.tcl flow/common.tcl $(FUNC_SDC) $(BUILD)/final/wue.def
	WUE_BUILD=$(BUILD) WUE_THREADS=$(POWER_THREADS) POWER_ACTIVITY=$< POWER_REPORT=$@ $(PNR) flow/power.tcl 2>&1 \
	  | tee $(POWER_DIR)/$*.power.log

# lookup and staging read latency, from a monitor bound into the engine, on the workload and a loaded run
# The monitor reads internal signals, so it stays out of the sign-off testbench, which drives the ports alone.
LATENCY_DIR := $(BUILD)/latency
LATENCY_SEED ?= 1

.PHONY: check-latency check-latency-bad

check-latency: $(RTL_LIST)
	mkdir -p $(LATENCY_DIR)
	{ cat $(RTL_LIST); echo tb/wue_latency_monitor.sv; } > $(LATENCY_DIR)/sim.f
	$(call simulate,$(LATENCY_DIR)/sim.f,wue_tb,$(LATENCY_SEED)) +test=workload 2>&1 | tee $(LATENCY_DIR)/workload.log
	$(call simulate,$(LATENCY_DIR)/sim.f,wue_tb,$(LATENCY_SEED)) +test=random +seed=1 2>&1 | tee $(LATENCY_DIR)/random.log
	python3 scripts/latency.py $(LATENCY_DIR)/workload.log $(LATENCY_DIR)/random.log | tee $(LATENCY_DIR)/latency.txt

# the same script on logs with a slow lookup, a missing figure and an unreadable figure, which it must reject
check-latency-bad:
	mkdir -p $(LATENCY_DIR)/bad
	! python3 scripts/latency.py tests/cases/latency_bad/lookup_seven_cycles.log > $(LATENCY_DIR)/bad/seven.txt
	grep '^latency: .*lookup_latency_cycles 7 over the limit of 6' $(LATENCY_DIR)/bad/seven.txt
	! python3 scripts/latency.py tests/cases/latency_bad/staging_missing.log > $(LATENCY_DIR)/bad/missing.txt
	grep '^latency: .*staging_read_latency_cycles missing' $(LATENCY_DIR)/bad/missing.txt
	! python3 scripts/latency.py tests/cases/latency_bad/figure_garbled.log > $(LATENCY_DIR)/bad/garbled.txt
	grep '^latency: .*FIGURE line not understood' $(LATENCY_DIR)/bad/garbled.txt

# clock gating at the macros' clock pins and through the nested gates, from a monitor bound into the engine, on
# the workload and a random run
GATING_DIR := $(BUILD)/gating
GATING_SEED ?= 1
GATING_FILES := $(addprefix tests/gating/,wue_gating_pkg.sv wue_gating_count.sv wue_gating_pin.sv wue_gating_gate.sv \
  wue_gating_parent.sv wue_gating_monitor.sv)

.PHONY: check-gating check-gating-bad

check-gating: $(RTL_LIST)
	mkdir -p $(GATING_DIR)
	rm -f $(GATING_DIR)/workload.trace
	{ cat $(RTL_LIST); printf '%s\n' $(GATING_FILES); } > $(GATING_DIR)/sim.f
	$(call simulate,$(GATING_DIR)/sim.f,wue_tb,$(GATING_SEED)) +test=workload \
	  +gating_trace=$(GATING_DIR)/workload.trace 2>&1 | tee $(GATING_DIR)/workload.log
	$(call simulate,$(GATING_DIR)/sim.f,wue_tb,$(GATING_SEED)) +test=random +seed=1 2>&1 | tee $(GATING_DIR)/random.log
	python3 tests/gating/gating_report.py --trace $(GATING_DIR)/workload.trace --workload $(GATING_DIR)/workload.log \
	  $(GATING_DIR)/workload.log $(GATING_DIR)/random.log | tee $(GATING_DIR)/gating.txt

# The same on faulty copies of the RTL, which it must reject. The first clocks the macros in every cycle of an open
# bank, which costs power alone, and the second leaves L4 out of the bank gate's enable, which withholds the L5
# stage's edge. The other three open a gate that clocks only gates while none of its children is enabled, which the
# testbench cannot see: the register block's request to the root gate is stuck high, the staging request is
# inverted, and the lookup's request is stuck high, which also holds its unit gate open. The report must also reject
# a run cut off before its summary.
GATING_BAD := $(GATING_DIR)/bad
GATING_SOURCE_macro_gate := wue_sharer_bank.sv
GATING_FAULT_macro_gate := /u_macro_gate (/,/);/s/(macro_enable)/(1'b1)/
GATING_SOURCE_bank_gate := wue_sharer_bank.sv
GATING_FAULT_bank_gate := /assign bank_enable =/s/ || l4_valid//
GATING_SOURCE_regs_request := wue_regs.sv
GATING_FAULT_regs_request := /assign gate_request =/s/;/ | 1'b1;/
GATING_SOURCE_staging_request := wue_staging.sv
GATING_FAULT_staging_request := s/= stg_wr_en | stg_rd_en;/= ~(stg_wr_en | stg_rd_en);/
GATING_SOURCE_lookup_request := wue_lookup.sv
GATING_FAULT_lookup_request := /assign gate_request =/s/;/ | 1'b1;/

$(GATING_BAD)/%/sim.f: $(RTL) FORCE
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(RTL_DIR) $(@D)/rtl
	sed -i "$(GATING_FAULT_$*)" $(@D)/rtl/$(GATING_SOURCE_$*)
	! cmp -s $(RTL_DIR)/$(GATING_SOURCE_$*) $(@D)/rtl/$(GATING_SOURCE_$*)
	{ sed 's|^rtl/|$(@D)/rtl/|' tb/sim.f; printf '%s\n' $(GATING_FILES); } > $@

check-gating-bad: $(addprefix $(GATING_BAD)/,$(addsuffix /sim.f,macro_gate bank_gate regs_request staging_request \
  lookup_request))
	! $(call simulate,$(GATING_BAD)/macro_gate/sim.f,wue_tb,$(GATING_SEED)) +test=workload \
	  +gating_trace=$(GATING_BAD)/macro_gate/workload.trace > $(GATING_BAD)/macro_gate/sim.log 2>&1
	grep '^gating: miss, u_lookup.g_bank\[0\].u_bank.g_macro\[0\].u_sram clk has a clock edge with its enable low' \
	  $(GATING_BAD)/macro_gate/sim.log
	! $(call simulate,$(GATING_BAD)/bank_gate/sim.f,wue_tb,$(GATING_SEED)) +test=workload \
	  > $(GATING_BAD)/bank_gate/sim.log 2>&1
	grep '^gating: miss, gate u_lookup.g_bank\[0\].u_bank.u_l5_gate has its enable high and no clock edge' \
	  $(GATING_BAD)/bank_gate/sim.log
	! $(call simulate,$(GATING_BAD)/regs_request/sim.f,wue_tb,$(GATING_SEED)) +test=workload \
	  > $(GATING_BAD)/regs_request/sim.log 2>&1
	grep -x 'BENCH PASS' $(GATING_BAD)/regs_request/sim.log
	grep '^gating: miss, gate u_gate_root has a clock edge with no child gate enabled' $(GATING_BAD)/regs_request/sim.log
	! $(call simulate,$(GATING_BAD)/staging_request/sim.f,wue_tb,$(GATING_SEED)) +test=workload \
	  > $(GATING_BAD)/staging_request/sim.log 2>&1
	grep -x 'BENCH PASS' $(GATING_BAD)/staging_request/sim.log
	grep '^gating: miss, gate u_gate_root has a clock edge with no child gate enabled' \
	  $(GATING_BAD)/staging_request/sim.log
	! $(call simulate,$(GATING_BAD)/lookup_request/sim.f,wue_tb,$(GATING_SEED)) +test=workload \
	  > $(GATING_BAD)/lookup_request/sim.log 2>&1
	grep -x 'BENCH PASS' $(GATING_BAD)/lookup_request/sim.log
	grep '^gating: miss, gate u_lookup.u_unit_gate has a clock edge with no child gate enabled' \
	  $(GATING_BAD)/lookup_request/sim.log
	sed -e '/^gating: miss/d' -e '/^gating: summary/,$$d' $(GATING_BAD)/macro_gate/sim.log > $(GATING_BAD)/cut.log
	! python3 tests/gating/gating_report.py --trace $(GATING_BAD)/macro_gate/workload.trace \
	  --workload $(GATING_BAD)/cut.log $(GATING_BAD)/cut.log > $(GATING_BAD)/report.txt
	grep '^check-gating: .*cut.log: the run ended without its summary line' $(GATING_BAD)/report.txt

# insertion delay, skew and clock slew of the finished layout, one corner a session
CLOCKS_DIR := $(BUILD)/clocks
CLOCK_CORNERS := SS TT FF

.PHONY: check-clocks check-clocks-bad

check-clocks: $(foreach corner,$(CLOCK_CORNERS),$(CLOCKS_DIR)/$(corner).tsv)
	python3 scripts/clock_report.py $^ | tee $(CLOCKS_DIR)/clocks.txt

$(CLOCKS_DIR)/%.tsv: $(BUILD)/final/wue.def flow/clock_report.tcl $(FUNC_SDC)
	mkdir -p $(CLOCKS_DIR)
	WUE_BUILD=$(BUILD) WUE_THREADS=$(THREADS) CLOCK_CORNER=$* CLOCK_REPORT=$@ $(PNR) flow/clock_report.tcl \
	  > $(CLOCKS_DIR)/$*.log 2>&1

# the same on reports with a register clock pin at 65 ps at TT and with a corner missing, which it must reject
check-clocks-bad:
	mkdir -p $(CLOCKS_DIR)/bad
	! python3 scripts/clock_report.py tests/cases/clock_report_bad/{SS,TT,FF}.tsv > $(CLOCKS_DIR)/bad/slew.txt
	grep '^clock-report: TT clk: 1 sink clock pins over 60 ps' $(CLOCKS_DIR)/bad/slew.txt
	! python3 scripts/clock_report.py tests/cases/clock_report_bad/{SS,TT}.tsv > $(CLOCKS_DIR)/bad/missing.txt
	grep '^clock-report: FF clk: no register clock pins' $(CLOCKS_DIR)/bad/missing.txt

# sign-off: the layout from synthesis to GDS and the views, the whole sign-off run in both modes, and the
# project's own checks, which all run even when an earlier one fails
SIGNOFF_FULL_JOBS ?= 8

.PHONY: signoff signoff-run worst-paths own-checks

signoff:
	$(MAKE) final views
	status=0; \
	$(MAKE) signoff-run || status=1; \
	$(MAKE) worst-paths || status=1; \
	$(MAKE) $(if $(NEW_LAYOUT),clock-paths worst-hold,eco-slew) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# the fast grade, from a clean checkout to its sign-off
.PHONY: signoff-fast
signoff-fast:
	$(MAKE) signoff GRADE=fast

# the compact derivative, from a clean checkout to its sign-off
.PHONY: signoff-compact
signoff-compact:
	$(MAKE) signoff GRADE=compact

# SIGNOFF_FLAGS takes --release for a release run, or --record where the figures moved
signoff-run: eco-rtl $(if $(filter fast,$(GRADE)),$(FAST_DESIGN)) $(if $(COMPACT),$(COMPACT_DESIGN))
	mkdir -p $(dir $(SIGNOFF_OUT))
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_FULL_JOBS) --out $(SIGNOFF_OUT) 2>&1 | tee $(SIGNOFF_OUT).log

# worst setup path of each mode at SS and worst hold path at FF, from the sign-off run's reports
worst-paths:
	python3 scripts/worst_paths.py $(foreach mode,func shift,"$(mode) SS setup=$(SIGNOFF_OUT)/timing/$(mode)/SS/setup.rpt" \
	  "$(mode) FF hold=$(SIGNOFF_OUT)/timing/$(mode)/FF/hold.rpt") | tee $(BUILD)/worst_paths.txt

.PHONY: own-floorplan own-scan
OWN_CHECKS_GRADE := $(if $(COMPACT),equivalence-compact-bad bench-revision-compact bench-revision-compact-bad own-spares,$(if \
  $(filter fast,$(GRADE)),equivalence-final-bad bench-revision bench-revision-bad own-spares,equivalence-eco-bad))
own-checks: equivalence-eco $(OWN_CHECKS_GRADE) check-loadless own-floorplan own-scan check-reset-x check-ring-reset \
  check-latency check-gating \
  idle-ratio check-macro-power check-clocks check-views

own-floorplan:
	$(MAKE) check-floorplan CHECK_STAGE=final

own-scan:
	$(MAKE) check-scan SCAN_STAGE=final

.PHONY: own-spares
own-spares:
	$(MAKE) check-spares CHECK_STAGE=final
