# ring test of the REVISION register, on the fast grade's RTL with its value and on the standard grade's without it
BENCH_REVISION_DIR := build/bench_revision
BENCH_REVISION_SEED ?= 1

.PHONY: bench-revision bench-revision-bad

$(BENCH_REVISION_DIR)/revision.f: fast-rtl tb/sim.f
	mkdir -p $(@D)
	sed 's|^rtl/|$(REVISION_RTL)/|' tb/sim.f > $@

$(BENCH_REVISION_DIR)/release.f: eco-rtl tb/sim.f
	mkdir -p $(@D)
	sed 's|^rtl/|$(ECO_RTL)/|' tb/sim.f > $@

bench-revision: $(BENCH_REVISION_DIR)/revision.f $(BENCH_REVISION_DIR)/release.f
	$(call simulate,$(BENCH_REVISION_DIR)/revision.f,wue_tb,$(BENCH_REVISION_SEED)) +test=ring \
	  +revision=$(FAST_REVISION) 2>&1 | tee $(BENCH_REVISION_DIR)/revision.log
	grep -x 'BENCH PASS' $(BENCH_REVISION_DIR)/revision.log
	$(call simulate,$(BENCH_REVISION_DIR)/release.f,wue_tb,$(BENCH_REVISION_SEED)) +test=ring \
	  2>&1 | tee $(BENCH_REVISION_DIR)/release.log
	grep -x 'BENCH PASS' $(BENCH_REVISION_DIR)/release.log

# The same runs with the value given the other way round, which the testbench must reject: the standard grade
# answers 0x0A with error, and the fast grade answers it without. Every failure must be one of 0x0A.
bench-revision-bad: $(BENCH_REVISION_DIR)/revision.f $(BENCH_REVISION_DIR)/release.f
	mkdir -p $(BENCH_REVISION_DIR)/bad
	! $(call simulate,$(BENCH_REVISION_DIR)/release.f,wue_tb,$(BENCH_REVISION_SEED)) +test=ring \
	  +revision=$(FAST_REVISION) > $(BENCH_REVISION_DIR)/bad/release.log 2>&1
	grep '^BENCH FAIL ring: read of REVISION gives 0000, error 1, expected $(FAST_REVISION) ' \
	  $(BENCH_REVISION_DIR)/bad/release.log
	! grep '^BENCH FAIL' $(BENCH_REVISION_DIR)/bad/release.log | grep -v -e ' 0a ' -e ' REVISION '
	! $(call simulate,$(BENCH_REVISION_DIR)/revision.f,wue_tb,$(BENCH_REVISION_SEED)) +test=ring \
	  > $(BENCH_REVISION_DIR)/bad/revision.log 2>&1
	grep '^BENCH FAIL ring: read of unmapped 0a gives $(FAST_REVISION), error 0 ' $(BENCH_REVISION_DIR)/bad/revision.log
	! grep '^BENCH FAIL' $(BENCH_REVISION_DIR)/bad/revision.log | grep -v -e ' 0a ' -e ' REVISION '

# ring test of the compact derivative's RTL with its own value, and with the fast grade's value, which the testbench
# must reject at 0x0A alone
$(BENCH_REVISION_DIR)/compact.f: compact-rtl tb/sim.f
	mkdir -p $(@D)
	sed 's|^rtl/|$(COMPACT_RTL)/|' tb/sim.f > $@

.PHONY: bench-revision-compact bench-revision-compact-bad

bench-revision-compact: $(BENCH_REVISION_DIR)/compact.f
	$(call simulate,$(BENCH_REVISION_DIR)/compact.f,wue_tb,$(BENCH_REVISION_SEED)) +test=ring \
	  +revision=$(COMPACT_REVISION) 2>&1 | tee $(BENCH_REVISION_DIR)/compact.log
	grep -x 'BENCH PASS' $(BENCH_REVISION_DIR)/compact.log

bench-revision-compact-bad: $(BENCH_REVISION_DIR)/compact.f
	mkdir -p $(BENCH_REVISION_DIR)/bad
	! $(call simulate,$(BENCH_REVISION_DIR)/compact.f,wue_tb,$(BENCH_REVISION_SEED)) +test=ring \
	  +revision=$(FAST_REVISION) > $(BENCH_REVISION_DIR)/bad/compact.log 2>&1
	grep '^BENCH FAIL ring: read of REVISION gives $(COMPACT_REVISION), error 0, expected $(FAST_REVISION) ' \
	  $(BENCH_REVISION_DIR)/bad/compact.log
	! grep '^BENCH FAIL' $(BENCH_REVISION_DIR)/bad/compact.log | grep -v -e ' 0a ' -e ' REVISION '
