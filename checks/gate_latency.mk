# GATE-LEVEL LATENCY
# The bench's latency, workload and gaps runs on both routed levels, with the partition's netlist under
# the top's four instances, from random flip-flops and SRAM words. The harness bound into every
# partition fills its banks and watches the three write queues. A branch latency that differs
# from the others or exceeds the specification's 27 cycles, a carrier that differs from the
# model, or a queue fault fails.
GATE_LATENCY_RUNS = latency workload gaps
GATE_LATENCY_NETLISTS = $(T)/final.v $(B)/final.v
GATE_LATENCY_LIMIT = 27
GATE_LATENCY_START_SEED ?= 1
GATE_LATENCY_SEED_latency = 2
GATE_LATENCY_SEED_workload = 1
GATE_LATENCY_SEED_gaps = 3

.PHONY: check-gate-latency $(addprefix check-gate-latency-,$(GATE_LATENCY_RUNS))
check-gate-latency: $(addprefix check-gate-latency-,$(GATE_LATENCY_RUNS))
$(addprefix check-gate-latency-,$(GATE_LATENCY_RUNS)): check-gate-latency-%:
	@mkdir -p $(CHECK_DIR)
	@$(call need,$(GATE_LATENCY_NETLISTS))
	@log=$(CHECK_DIR)/gate_latency_$*.log; \
	  $(call simulate_random_start,model/che_model_pkg.sv tb/che_tb.sv checks/gate_latency_branch.sv $(GATE_LATENCY_NETLISTS),\
	  che_tb,$$log,+test=$* +seed=$(GATE_LATENCY_SEED_$*) +start_seed=$(GATE_LATENCY_START_SEED),$(GATE_LATENCY_START_SEED)); \
	  status=$$?; \
	  grep -E '^(latency |MISMATCH |QUEUE FAULT )' $$log | head -12; \
	  awk -v run=$* -v branches=4 -v limit=$(GATE_LATENCY_LIMIT) -f checks/gate_latency.awk $$log > $${log%.log}.result; \
	  $(call verdict,gate-latency $*,$${log%.log}.result,^GATE ,$$status)
