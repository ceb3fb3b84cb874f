# a core reset and a ring reset alone in each core cycle of a ring write's handshake, at forty phases of the ring
# clock, with the core clock at the build's period
RING_RESET_DIR := $(BUILD)/ring_reset
RING_RESET_SEED ?= 1
RING_RESET_TB := tests/ring_reset/wue_ring_reset_tb.sv
RING_RESET_SOURCES := wue_clock_gate.sv wue_sync.sv wue_reset_sync.sv wue_regs.sv wue_ring.sv
ring_reset_files = printf '%s\n' $(addprefix $(1)/,$(RING_RESET_SOURCES)) models/ICGx1_ASAP7_75t_R.sv $(RING_RESET_TB)

.PHONY: check-ring-reset check-ring-reset-bad

check-ring-reset: $(RTL) $(RING_RESET_TB)
	mkdir -p $(RING_RESET_DIR)
	$(call ring_reset_files,$(RTL_DIR)) > $(RING_RESET_DIR)/sim.f
	$(call simulate,$(RING_RESET_DIR)/sim.f,wue_ring_reset_tb,$(RING_RESET_SEED)) +clock_period_ps=$(CLOCK_PERIOD_PS) \
	  2>&1 | tee $(RING_RESET_DIR)/sim.log
	grep '^ring-reset: clk $(CLOCK_PERIOD_PS) ps, ' $(RING_RESET_DIR)/sim.log
	test $$(grep -c '^ring-reset: PASS, ' $(RING_RESET_DIR)/sim.log) -eq 2
	! grep '^ring-reset: FAIL' $(RING_RESET_DIR)/sim.log

# The same on the frozen RTL, which it must reject. Its register block clears the acknowledge at a core reset while
# the request is still high, so a reset in the cycle after the request is taken leaves a one-cycle acknowledge that
# the node catches at some phases and misses at others. The run must show two answers in that cycle and in no other.
# The frozen RTL is the standard grade's, so it runs at 941 ps whatever the grade.
check-ring-reset-bad: $(FROZEN_RTL) $(RING_RESET_TB)
	mkdir -p $(RING_RESET_DIR)/bad
	$(call ring_reset_files,rtl) > $(RING_RESET_DIR)/bad/sim.f
	! $(call simulate,$(RING_RESET_DIR)/bad/sim.f,wue_ring_reset_tb,$(RING_RESET_SEED)) +clock_period_ps=941 \
	  > $(RING_RESET_DIR)/bad/sim.log 2>&1
	grep '^ring-reset: clk 941 ps, ' $(RING_RESET_DIR)/bad/sim.log
	grep '^ring-reset: FAIL reset cycle 0, phases disagree: E0 (done) at 29 phases (.*), F0 (error) at 11 phases (.*)$$' \
	  $(RING_RESET_DIR)/bad/sim.log
	! grep 'phases disagree' $(RING_RESET_DIR)/bad/sim.log | grep -v '^ring-reset: FAIL reset cycle 0, '
	grep '^ring-reset: FAIL reset cycle 0, phase 0 ps: answer F0 (error), but the core performed the write$$' \
	  $(RING_RESET_DIR)/bad/sim.log
	grep '^ring-reset: FAIL reset cycle 0, acknowledge fell while the request was high at 40 phases ' \
	  $(RING_RESET_DIR)/bad/sim.log
