# Testbench runs in Poppy and Verilator

SHELL := /bin/bash

BENCH_DIR ?= build/bench
BENCH_TOP := mlse_top_tb
BENCH_PERIOD_NS ?= 0.889
BENCH_THREADS ?= 2

BENCH_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard models/*.sv))
BENCH_SOURCES := tb/mlse_top_tb.sv
BENCH_INCLUDES := tb/mlse_top_tb_runs.svh
BENCH_RUNS := workload bursts swaps ties malformed registers core_reset reg_reset resets restarts random swap_timing \
              one_disabled enable_changes full_rate_seven engine_registers swap_after_idle_load read_at_reg_reset
BENCH_ARGS_random := +seed=7

ASAP7_SEQ_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
CELL_MODELS := $(BENCH_DIR)/cells/ICGx1_ASAP7_75t_R.sv
VERILATOR_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench_verilator bench_poppy bench_random_start

# Every target runs even when an earlier one fails
bench:
	@status=0; \
	for target in bench_poppy bench_random_start bench_verilator; do \
	  $(MAKE) --no-print-directory -f tools/sim.mk $$target || status=1; \
	done; \
	exit $$status

$(BENCH_DIR)/poppy/files.f: $(CELL_MODELS) $(BENCH_RTL) $(BENCH_SOURCES)
	@mkdir -p $(@D)
	@printf '%s\n' -Itb $(CELL_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) > $@

# Clock-gate model from the kit's Liberty statetable (latch open while CLK is low)
$(CELL_MODELS): $(ASAP7_SEQ_LIB)
	@mkdir -p $(@D)
	@grep -A6 'statetable ("CLK ENA SE", "IQ")' $< | grep -q 'H - - : - : N' \
	  || { echo "ICGx1_ASAP7_75t_R: statetable not as expected in $<"; exit 1; }
	@printf '%s\n' '`timescale 1ns/1ps' \
	  'module ICGx1_ASAP7_75t_R (input wire ENA, input wire SE, input wire CLK, output wire GCLK);' \
	  '  logic iq;' \
	  '  always_latch if (!CLK) iq = ENA | SE;' \
	  '  assign GCLK = CLK & iq;' \
	  'endmodule' > $@

$(VERILATOR_BIN): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_INCLUDES) $(CELL_MODELS)
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
	  --output-split-cfuncs 1000 -j $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module $(BENCH_TOP) \
	  --Mdir $(BENCH_DIR)/verilator -Itb $(CELL_MODELS) $(BENCH_RTL) $(BENCH_SOURCES) \
	  > $(BENCH_DIR)/verilator/build.log 2>&1 || { tail -20 $(BENCH_DIR)/verilator/build.log; exit 1; }

bench_verilator: $(VERILATOR_BIN)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random) extra="$(BENCH_ARGS_random)";; *) extra="";; esac; \
	  start=$$(date +%s.%N); \
	  $(VERILATOR_BIN) +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/verilator/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ "$$(grep -v "^- " $(BENCH_DIR)/verilator/$$run.log | tail -1)" = "BENCH PASS" ] \
	     && ! grep -q "BENCH FAIL" $(BENCH_DIR)/verilator/$$run.log; then \
	    printf 'verilator %-12s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'verilator %-12s FAIL %6.2f s (%s)\n' $$run $$seconds $(BENCH_DIR)/verilator/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

bench_poppy: $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  case $$run in random) extra="$(BENCH_ARGS_random)";; *) extra="";; esac; \
	  start=$$(date +%s.%N); \
	  poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --threads 1 --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy/cache --seed 1 +test=$$run $$extra +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_DIR)/poppy/$$run.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BENCH_DIR)/poppy/$$run.log \
	     && ! grep -q "BENCH FAIL" $(BENCH_DIR)/poppy/$$run.log; then \
	    printf 'poppy     %-12s pass %6.2f s\n' $$run $$seconds; \
	  else \
	    printf 'poppy     %-12s FAIL %6.2f s (%s)\n' $$run $$seconds $(BENCH_DIR)/poppy/$$run.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Reset run from random register contents in the design
bench_random_start: $(BENCH_DIR)/poppy/files.f
	@failed=0; \
	for start in 1 2 3; do \
	  poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --threads 1 --build-threads $(BENCH_THREADS) \
	    --cache $(BENCH_DIR)/poppy/cache --seed $$start --two-state=random:$$start --two-state-module mlse_top \
	    +test=resets +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/poppy/resets_start$$start.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(BENCH_DIR)/poppy/resets_start$$start.log; then \
	    printf 'poppy     %-12s pass (random start %d)\n' resets $$start; \
	  else \
	    printf 'poppy     %-12s FAIL (random start %d, %s)\n' resets $$start $(BENCH_DIR)/poppy/resets_start$$start.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
