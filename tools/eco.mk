# ECO dry run make include

SHELL := /bin/bash

ECO_DIR ?= eco/$(ECO)
ECO_REQUEST := $(ECO_DIR)/request.toml
ifeq ($(strip $(ECO)$(filter-out eco/,$(ECO_DIR))),)
  $(error usage: make -f tools/eco.mk ECO=REQUEST BASE_NETLIST=FINAL.v EQ_OUT=DIR [SPARES=MAP.tsv] eco_dryrun, \
    or ECO=REQUEST PROVE_NETLIST=ECO_FINAL.v EQ_OUT=DIR eco_prove)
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

# Patch the base netlist
eco_patch:
	@if [ -z "$(BASE_NETLIST)" ] || [ -z "$(EQ_OUT)" ]; then echo "[eco] BASE_NETLIST and EQ_OUT are needed"; exit 1; fi
	@if [ -n "$(ECO_UNMATCHED)" ]; then echo "[eco] $(ECO_REQUEST) replaces no released file as $(ECO_UNMATCHED)"; exit 1; fi
	@mkdir -p $(EQ_OUT)
	@echo "[eco] $(ECO_DIR) on $(BASE_NETLIST), level $(LEVEL)"
	@libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	[ -n "$$libs" ] || { echo "[eco] no libraries for $(LEVEL)"; exit 1; }; \
	python3 scripts/eco_netlist.py $(ECO_DIR) $(BASE_NETLIST) -o $(EQ_OUT)/patched.v --lib $$libs \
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
