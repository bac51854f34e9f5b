# ECO dry run make include

SHELL := /bin/bash

ECO_DIR ?= eco/$(ECO)
ECO_REQUEST := $(ECO_DIR)/request.toml
ifeq ($(strip $(ECO)$(filter-out eco/,$(ECO_DIR))),)
  $(error usage: make -f tools/eco.mk ECO=REQUEST BASE_NETLIST=FINAL.v EQ_OUT=DIR [SPARES=MAP.tsv] eco_dryrun, \
    or ECO=REQUEST PROVE_NETLIST=ECO_FINAL.v EQ_OUT=DIR eco_prove, \
    or ECO=REQUEST [ECO_NETLIST=ECO_FINAL.v] [ECO_SIM_OUT=DIR] meco_sim)
endif

# Level and changed RTL files of the request
TOML_FIELD = python3 -c 'import sys, tomllib; value = tomllib.load(open(sys.argv[1], "rb"))[sys.argv[2]]; \
  print(" ".join(value) if isinstance(value, list) else value)' $(ECO_REQUEST) $(1)
LEVEL := $(shell $(call TOML_FIELD,level) 2>/dev/null)
ECO_RTL := $(shell $(call TOML_FIELD,rtl) 2>/dev/null)
ifeq ($(LEVEL),)
  $(error $(ECO_REQUEST) cannot be read or names no level)
endif

# The top reads the tile as a cell of its timing view, taken beside the base
# where the base's build has one
export FLOW_HOME ?= /opt/orfs/flow
TILE_VIEWS_BESIDE := $(if $(BASE_NETLIST),$(realpath $(dir $(BASE_NETLIST))../mlse_tile/views))
ifneq ($(TILE_VIEWS_BESIDE),)
  export TILE_VIEWS ?= $(TILE_VIEWS_BESIDE)
endif
include flow/$(LEVEL)/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk)
GATESYN := $(shell command -v gatesyn)
EQCHECK := $(shell command -v eqcheck)
ECO_THREADS ?= 4

# The time budget steers the search as well as ending it. On the top, the
# same proof stayed undecided after 305 s with a budget of 900 s and passed
# in under 20 s with 1,200, 1,800 and 3,600 s.
EQ_WALL_S ?= 1800

# Released sources with the request's files in place of their namesakes
ECO_SOURCES := $(foreach file,$(VERILOG_FILES),$(if $(filter $(file),$(addprefix $(abspath .)/,$(ECO_RTL))),$(abspath $(ECO_DIR))/$(patsubst $(abspath .)/%,%,$(file)),$(file)))
ECO_UNMATCHED := $(filter-out $(patsubst $(abspath .)/%,%,$(VERILOG_FILES)),$(ECO_RTL))

# Clocks of the proof. With two clocks the glitch and crossing guard is off,
# as the crossings are the synchronizers' and are checked in sign-off.
ECO_CLOCKS_mlse_tile := clk
ECO_CLOCKS_mlse_top := clk reg_clk
ECO_CLOCKS := $(ECO_CLOCKS_$(LEVEL))
comma := ,
space := $(subst ,, )

.PHONY: eco_patch eco_prove eco_dryrun

# Patch the base netlist, with the request's nets by function found in it.
# The dry run has no timing, so a merge goes in at its register pin; the
# layout step may put it behind the pin, and its proof follows the layout.
eco_patch:
	@if [ -z "$(BASE_NETLIST)" ] || [ -z "$(EQ_OUT)" ]; then echo "[eco] BASE_NETLIST and EQ_OUT are needed"; exit 1; fi
	@if [ -n "$(ECO_UNMATCHED)" ]; then echo "[eco] $(ECO_REQUEST) replaces no released file as $(ECO_UNMATCHED)"; exit 1; fi
	@mkdir -p $(EQ_OUT)
	@echo "[eco] $(ECO_DIR) on $(BASE_NETLIST), level $(LEVEL)"
	@libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	[ -n "$$libs" ] || { echo "[eco] no libraries for $(LEVEL)"; exit 1; }; \
	python3 scripts/eco_request.py $(ECO_REQUEST) --level $(LEVEL) --base $(BASE_NETLIST) --lib $$libs \
	  --merge-at-pin --resolved $(EQ_OUT)/request.toml 2>&1 | tee $(EQ_OUT)/request.log; [ $${PIPESTATUS[0]} = 0 ] || exit 1; \
	python3 scripts/eco_netlist.py $(EQ_OUT)/request.toml $(BASE_NETLIST) -o $(EQ_OUT)/patched.v --lib $$libs \
	  $(if $(SPARES),--spares $(SPARES)) | tee $(EQ_OUT)/patch.log; exit $${PIPESTATUS[0]}

# Prove a netlist equal to the changed RTL, with scan_en held at 0 and the
# scan outputs taken off both designs. The base's synthesis stages are given
# no part: they describe the netlist before the change, and with them the
# search on the tile stayed undecided for 439 s, against 8 s without.
define eco_prove_recipe
	@if [ ! -f "$(PROVE_NETLIST)" ] || [ -z "$(EQ_OUT)" ]; then echo "[eco] no netlist $(PROVE_NETLIST) to prove, or no EQ_OUT"; exit 1; fi
	@mkdir -p $(EQ_OUT); real=$$(realpath $(EQ_OUT)); rm -rf $$real/in $$real/job.yaml $$real/eqcheck.log $$real/eqcheck.txt; mkdir -p $$real/in; \
	echo "[eco] reference from $(words $(ECO_SOURCES)) files, $(ECO_RTL) from $(ECO_DIR)"; \
	libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	$(GATESYN) ref --top $(DESIGN_NAME) $$(for lib in $$libs; do echo --lib $$lib; done) \
	  --remove-port $(SCAN_OUT_PORT) --threads $(ECO_THREADS) -o $$real/in/ref.v $(ECO_SOURCES) \
	  > $$real/ref.log 2>&1 || { tail -20 $$real/ref.log; exit 1; }; \
	python3 $(FLOW_COMMON)/drop_ports.py $(SCAN_OUT_PORT) < $(PROVE_NETLIST) > $$real/in/net.v; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$$(echo $$libs | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(ECO_CLOCKS)))]"; \
	  $(if $(word 2,$(ECO_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "threads: $(ECO_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; } > $$real/job.yaml; \
	echo "[eco] equivalence check in $$real"; \
	cd $$real && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	grep -o "Verdict: [A-Z-]* (exit [0-9])" eqcheck.log || echo "no verdict line"; \
	{ echo "request $(ECO_DIR)"; echo "netlist $(PROVE_NETLIST)"; \
	  grep -o "Verdict: [A-Z-]* (exit [0-9])" eqcheck.log || echo "Verdict: none"; \
	  echo "exit $$status"; echo "run_time_s $$(( $$(date +%s) - start ))"; } > eqcheck.txt; \
	echo "[eco] equivalence exit $$status, $$(tail -1 eqcheck.txt)"; \
	exit $$status
endef

eco_prove:
	$(eco_prove_recipe)

# Patch the base netlist and prove the result
eco_dryrun: PROVE_NETLIST = $(EQ_OUT)/patched.v
eco_dryrun: eco_patch
	$(eco_prove_recipe)

# Directed test of the request, kept in eco/NAME/test/ with its file list,
# on the changed RTL and on the ECO'd netlist of the metal-only flow. The
# netlist runs from X with the kit's cell models and no timing.
# ECO_SIM_DESIGN=released runs the RTL test on the released files instead,
# and ECO_NETLIST=BUILD/LEVEL/final.v the netlist test on the base.
ECO_TEST_DIR := $(abspath $(ECO_DIR)/test)
ECO_TEST_TOP := $(ECO)_tb
ECO_NETLIST ?= $(GRADE_BUILD)/$(LEVEL)/eco/$(ECO)/final.v
ECO_SIM_OUT ?= $(GRADE_BUILD)/$(LEVEL)/eco/$(ECO)/sim
ECO_SIM_DESIGN ?= changed
ECO_SIM_THREADS ?= 2
POPPY := $(shell command -v poppy)
PLATFORM_HOME := $(FLOW_HOME)/platforms/$(PLATFORM)
ECO_CELLS := $(abspath $(ECO_SIM_OUT))/cells

# The top's test runs the tiles and the SRAM models beside it. Its netlist
# run takes the routed tile that the base was built with.
SRAM_MODELS := $(abspath $(wildcard models/*.sv))
ECO_SIM_TILE ?= $(GRADE_BUILD)/mlse_tile/final.v
ECO_SIM_RTL_mlse_tile :=
ECO_SIM_NETLIST_mlse_tile :=
ECO_SIM_RTL_mlse_top := $(sort $(abspath $(wildcard rtl/tile/*.sv))) $(SRAM_MODELS)
ECO_SIM_NETLIST_mlse_top := $(abspath $(ECO_SIM_TILE)) $(SRAM_MODELS)
ECO_SIM_SOURCES_changed := $(ECO_SOURCES)
ECO_SIM_SOURCES_released := $(VERILOG_FILES)
ifeq ($(filter changed released,$(ECO_SIM_DESIGN)),)
  $(error ECO_SIM_DESIGN is changed or released, not '$(ECO_SIM_DESIGN)')
endif

.PHONY: meco_sim meco_sim_rtl meco_sim_netlist eco_cells

# Cell models of every threshold voltage, with the kit's primitives once
eco_cells:
	@rm -rf $(ECO_CELLS) && mkdir -p $(ECO_CELLS)
	@sed -n '/^primitive/,/^endprimitive/p' $(PLATFORM_HOME)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v \
	  | awk '/^primitive/ {keep = !seen[$$2]++} keep' > $(ECO_CELLS)/cells_0_primitives.v
	@for vt in R L SL; do for model in $(PLATFORM_HOME)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$model \
	    > $(ECO_CELLS)/cells_$${vt}_$$(basename $$model) || exit 1; \
	done; done

# Run the test on a design: run name, design files, simulator options
define eco_sim_run
	@[ -f $(ECO_TEST_DIR)/files.f ] || { echo "[eco sim] no test in $(ECO_TEST_DIR)"; exit 1; }
	@for file in $(2); do [ -f $$file ] || { echo "[eco sim] no file $$file"; exit 1; }; done
	@rm -rf $(abspath $(ECO_SIM_OUT))/$(1) && mkdir -p $(abspath $(ECO_SIM_OUT))/$(1)
	@echo "[eco sim] $(ECO) on $(1): $(words $(2)) design files"
	@log=$(abspath $(ECO_SIM_OUT))/$(1).log; start=$$(date +%s); \
	(cd $(abspath $(ECO_SIM_OUT))/$(1) && timeout 1800 $(POPPY) sim $(ECO_CELLS)/cells_*.v $(2) \
	  -F $(ECO_TEST_DIR)/files.f --top $(ECO_TEST_TOP) $(3) --seed 1 --threads 1 \
	  --build-threads $(ECO_SIM_THREADS) +cases=$(abspath tests/cases)) > $$log 2>&1; status=$$?; \
	grep "^eco test:" $$log | tail -40; \
	echo "[eco sim] $(ECO) on $(1): exit $$status in $$(( $$(date +%s) - start )) s, log $$log"; \
	[ $$status = 0 ] && grep -q "^eco test: PASS" $$log || { echo "[eco sim] $(ECO) on $(1): FAIL"; exit 1; }
endef

meco_sim_rtl: eco_cells
	$(call eco_sim_run,rtl_$(ECO_SIM_DESIGN),$(ECO_SIM_SOURCES_$(ECO_SIM_DESIGN)) $(ECO_SIM_RTL_$(LEVEL)),)

meco_sim_netlist: eco_cells
	$(call eco_sim_run,netlist,$(abspath $(ECO_NETLIST)) $(ECO_SIM_NETLIST_$(LEVEL)),-nospecify)

# Both runs, each even when the other fails
meco_sim:
	@status=0; \
	for target in meco_sim_rtl meco_sim_netlist; do \
	  $(MAKE) --no-print-directory -f tools/eco.mk ECO=$(ECO) $$target || status=1; \
	done; \
	exit $$status
