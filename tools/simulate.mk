# Command lines of the simulator for the project's own checks. checks/checks.mk includes this
# file and names no tool itself.

CHECK_THREADS ?= 4

# MODELS
CELL_VERILOG = $(KIT)/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS = $(CELL_VERILOG)/sg13g2_stdcell.v $(CELL_VERILOG)/sg13g2_udp.v
SRAM_MODELS = $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# RTL
# $(call simulate_rtl,FILES,TOP,LOG,PLUSARGS): four states, with the RTL found by module name in
# $(CHECK_SOURCES)/rtl
simulate_rtl = $(POPPY) sim --timescale 1ns/10ps +define+FUNCTIONAL -y $(CHECK_SOURCES)/rtl +libext+.sv $(CELL_MODELS) $(SRAM_MODELS) \
  $(1) --top $(strip $(2)) --threads $(CHECK_THREADS) $(4) > $(3) 2>&1

# NETLISTS
# The kit's cell models have no delays, so a flip-flop behind a clock gate or a clock buffer
# would take the new value of a flip-flop on the ungated clock. tests/cases/clock_to_q.sdf gives every
# flip-flop 1 ns from clock to output, with the timing checks off.
# $(call simulate_netlist,FILES,TOP,LOG,PLUSARGS[,THREADS])
simulate_netlist = $(POPPY) sim --timescale 1ns/10ps +define+FUNCTIONAL $(CELL_MODELS) $(SRAM_MODELS) $(1) --top $(strip $(2)) \
  -sdf $(strip $(2)).dut=tests/cases/clock_to_q.sdf +notimingchecks --threads $(or $(5),$(CHECK_THREADS)) $(4) > $(3) 2>&1

# ACTIVITY
# $(call simulate_activity,FILES,TOP,LOG,PLUSARGS,SAIF,FROM,TO): the toggles of TOP.dut between
# two times, in the simulator's ticks (the finest precision of the design, 1 ps with the bench),
# written as SAIF. The run stops at the end of the window and exits 1 there. Two such runs go
# side by side, so each takes half the threads.
ACTIVITY_THREADS = 2
simulate_activity = $(call simulate_netlist,$(1),$(2),$(3),$(4) --activity $(5) --activity-scope $(strip $(2)).dut \
  --activity-from $(6) -timeout $(7),$(ACTIVITY_THREADS))

# RANDOM START
# $(call simulate_random_start,FILES,TOP,LOG,PLUSARGS,SEED): as simulate_netlist, with every
# flip-flop and latch of the cell models starting from a value drawn from SEED. The option leaves
# the SRAM models alone, so the harness must fill them.
simulate_random_start = $(call simulate_netlist,$(1),$(2),$(3),-initreg random:$(strip $(5)) $(4))

# The simulator's mark of a failed assertion in its log, after FILE:LINE:
ASSERTION_FAILED = \[ProcAssertFail\]
# The start of every line that reports a failed assertion or an $error. The simulator also exits
# with 1 then, but the bench may still end with its own PASS line.
SIMULATOR_ERROR = ^ERROR:

# LOCKSTEP (checks/lockstep.mk)
# $(call simulate_rtl_folders,FILES,TOP,LOG,PLUSARGS,FOLDERS): as simulate_rtl, with the RTL found
# by module name in each of FOLDERS (the baseline's and the current RTL's renamed copies)
simulate_rtl_folders = $(POPPY) sim --timescale 1ns/10ps +define+FUNCTIONAL $(addprefix -y ,$(5)) +libext+.sv $(CELL_MODELS) \
  $(SRAM_MODELS) $(1) --top $(strip $(2)) --threads $(CHECK_THREADS) $(4) > $(3) 2>&1
