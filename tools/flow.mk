# Flow make include

SHELL := /bin/bash
export LEVEL ?= mlse_tile
include flow/$(LEVEL)/config.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_COMMON ?= $(abspath flow/common)

export PROJECT_ROOT := $(abspath .)

BUILD   ?= $(GRADE_BUILD)/$(LEVEL)
REAL    := $(abspath $(shell mkdir -p $(BUILD) && realpath $(BUILD)))
ORFS_WORK := $(REAL)/orfs
RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
LOGS    := $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/base
STAMPS  := $(REAL)/stamps
RECORDS := $(REAL)/records

LAYPNR  := $(shell command -v laypnr)
GATESYN := $(shell command -v gatesyn)
EQCHECK := $(shell command -v eqcheck)

# The layout steps run in the stock flow on the router, one step a call
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/$(LEVEL)/config.mk) WORK_HOME=$(ORFS_WORK) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# Hold repair pads ends that meet its margin narrowly unless told not to.
# The ECO repairs only what misses, and so does a level that sets
# HOLD_REPAIR_MISSED_ONLY.
export HOLD_REPAIR_ARGS := $(if $(filter 1,$(HOLD_REPAIR_MISSED_ONLY)),-hold_missed_only)
export ECO_HOLD_ARGS := -hold_missed_only

# Content stamps: a step reruns only when its inputs changed by content
STAMP = python3 $(FLOW_COMMON)/stage_inputs.py
define stamp_rule
$(STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@$(STAMP) $(2) "$(4)" flow/$(LEVEL)/config.mk $(3) $(5) > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "[flow] $(1): inputs changed"; fi
endef

define step_rule
$(eval $(call stamp_rule,$(1),$(2),$(3),$(4),$(5)))
$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sum
	@echo "[flow] $(LEVEL) $(1)"
	@mkdir -p $(LOGS)
	@$(ORFS) do-$(1) $(6) > $(LOGS)/$(1).make.log 2>&1 || (tail -40 $(LOGS)/$(1).make.log; exit 1)
endef

.PHONY: FORCE synth place cts grt route final views signoff checks equiv early early_synth check
FORCE:

# Synthesis
SYNTH_DIR := $(REAL)/synth
SYNTH_DONT_USE = $(filter-out ICG%,$(DONT_USE))

$(eval $(call stamp_rule,synth,synth,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl,SYNTH,))

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.sum
	@echo "[flow] $(LEVEL) synthesis"
	@mkdir -p $(SYNTH_DIR) $(RECORDS)
	@rm -rf $(SYNTH_DIR)/stages
	@libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	start=$$(date +%s); \
	SYNTH_LIBS="$$libs" SYNTH_OUT=$(SYNTH_DIR) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1); \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(SYNTH_DIR)/run_time.txt
	@if grep -E "SDC-00[23]" $(SYNTH_DIR)/synth.log; then echo "[flow] constraint that fails, matches nothing or leaves registers unclocked"; exit 1; fi
	@mkdir -p $(RESULTS) $(LOGS)
	@cp $(SYNTH_DIR)/synth.v $(RESULTS)/1_2_yosys.v
	@cp $(SDC_FILE) $(RESULTS)/1_2_yosys.sdc
	@cp $(SYNTH_DIR)/synth.v $(REAL)/synth.v
	@python3 scripts/flow_record.py synth $(SYNTH_DIR) > $(RECORDS)/synth.txt
	@cat $(RECORDS)/synth.txt

synth: $(SYNTH_DIR)/synth.v

# Layout steps through detailed placement
$(eval $(call step_rule,1_synth,synth,$(SYNTH_DIR)/synth.v,SYNTH,,))
$(eval $(call step_rule,2_1_floorplan,floorplan,$(RESULTS)/1_synth.odb,FLOORPLAN,,))
$(eval $(call step_rule,2_2_floorplan_macro,floorplan,$(RESULTS)/2_1_floorplan.odb,MACRO_PLACE,,))
$(eval $(call step_rule,2_3_floorplan_tapcell,floorplan,$(RESULTS)/2_2_floorplan_macro.odb,TAPCELL,,))
$(eval $(call step_rule,2_4_floorplan_pdn,floorplan,$(RESULTS)/2_3_floorplan_tapcell.odb,PDN,,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call step_rule,3_1_place_gp_skip_io,place,$(RESULTS)/2_4_floorplan_pdn.odb,GLOBAL_PLACE_SKIP_IO,,))
$(eval $(call step_rule,3_2_place_iop,place,$(RESULTS)/3_1_place_gp_skip_io.odb,IO_PLACEMENT,,))
$(eval $(call step_rule,3_3_place_gp,place,$(RESULTS)/3_2_place_iop.odb,GLOBAL_PLACE,,))
$(eval $(call step_rule,3_4_place_resized,place,$(RESULTS)/3_3_place_gp.odb,RESIZE,,))
$(eval $(call step_rule,3_5_place_dp,place,$(RESULTS)/3_4_place_resized.odb,DETAIL_PLACE,,do-3_place do-3_place.sdc))

# Stage report in sign-off's two modes: stage, database, its SDC, wires
define stage_report
	@for mode in func shift; do \
	  sdc=constraints/$(LEVEL).sdc; [ $$mode = shift ] && sdc=constraints/$(LEVEL)_shift.sdc; \
	  SIGNOFF_MODE=$$mode REPORT_STAGE=$(1) REPORT_DB=$(2) REPORT_SDC=$$sdc REPORT_WIRES=$(3) \
	  REPORT_SPEF=$(4) REPORT_OUT=$(REPORTS_OUT) \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
	    > $(LOGS)/$(1)_report_$$mode.make.log 2>&1 || { tail -30 $(LOGS)/$(1)_report_$$mode.make.log; exit 1; }; \
	  grep "^report:" $(LOGS)/$(1)_report_$$mode.log; \
	done
endef
REPORTS_OUT := $(REAL)/reports

# Clock tree, with the timing repair of its POST_CTS_TCL
$(eval $(call step_rule,4_1_cts,cts,$(RESULTS)/3_5_place_dp.odb,CTS,,do-4_cts))

$(REPORTS_OUT)/cts_func_timing.txt: $(RESULTS)/4_1_cts.odb $(FLOW_COMMON)/stage_report.tcl
	@mkdir -p $(REPORTS_OUT)
	$(call stage_report,cts,4_cts.odb,placement,)

cts: $(REPORTS_OUT)/cts_func_timing.txt

# Global route, with the flow's repair on its wires
$(eval $(call step_rule,5_1_grt,grt,$(RESULTS)/4_1_cts.odb,GLOBAL_ROUTE,,))

$(REPORTS_OUT)/grt_func_timing.txt: $(RESULTS)/5_1_grt.odb $(FLOW_COMMON)/stage_report.tcl
	@mkdir -p $(REPORTS_OUT)
	$(call stage_report,grt,5_1_grt.odb,global_routing,)
	@grep -h "overflow\|Total  " $(LOGS)/5_1_grt.log | tail -4

grt: $(REPORTS_OUT)/grt_func_timing.txt

# Detailed route and filler cells
$(eval $(call step_rule,5_2_route,route,$(RESULTS)/5_1_grt.odb,DETAIL_ROUTE,,))
$(eval $(call step_rule,5_3_fillcell,route,$(RESULTS)/5_2_route.odb,FILLCELL,,do-5_route do-5_route.sdc))

route: $(RESULTS)/5_3_fillcell.odb

# Metal fill, final report and GDS
$(eval $(call step_rule,6_1_fill,final,$(RESULTS)/5_3_fillcell.odb,DENSITY_FILL,,do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call stamp_rule,6_report,final,$(RESULTS)/6_1_fill.odb,FINAL_REPORT,))

$(RESULTS)/6_final.odb: $(STAMPS)/6_report.sum
	@echo "[flow] $(LEVEL) final report"
	@$(ORFS) do-6_report > $(LOGS)/6_report.make.log 2>&1 || (tail -40 $(LOGS)/6_report.make.log; exit 1)

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb $(FLOW_COMMON)/gds_pins.py
	@echo "[flow] $(LEVEL) GDS"
	@$(ORFS) do-gds > $(LOGS)/6_gds.make.log 2>&1 || (tail -40 $(LOGS)/6_gds.make.log; exit 1)
	@klayout -zz -rd gds=$@ -r $(FLOW_COMMON)/gds_pins.py

# Post-route ECO
# Setup and hold are repaired on the extracted layout in sessions of one
# mode each: shift is timed, func and then shift are repaired, and func is
# timed again. Between the func and shift repairs, cells with setup slack to
# spare take the RVT twin of their master. A changed layout becomes
# 6_1_fill.odb of the flow variant
# eco, which gets the stock final report and GDS. When the ECO changes
# nothing, the routed files are passed on as they are.
ECO_RESULTS := $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_LOGS := $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/eco
ECO_SESSIONS := shift_time func_repair func_recover shift_repair func_time
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco

# Record the changes of each repair, the router's violations, and the slack
# of each mode and corner before the first session and after the last. Fail
# on a router violation or on a slack that the ECO took below zero.
define eco_record
awk '$$1 == "eco:" && ($$3 == "changes" || $$3 == "hold") { sub(/^eco: /, ""); print } \
  /Number of violations =/ { last[FILENAME] = $$NF + 0; routed = 1 } \
  $$1 == "eco:" && $$4 == "setup_ps" { key = $$2 " " $$3; final[key] = $$5 " " $$7; \
    if (!(key in first)) { first[key] = final[key]; keys[count++] = key } } \
  END { for (name in last) violations += last[name]; \
    print "router_violations " (routed ? violations : "none, nothing was routed"); \
    print "mode corner setup_before_ps setup_after_ps hold_before_ps hold_after_ps"; \
    for (i = 0; i < count; i++) { split(first[keys[i]], before); split(final[keys[i]], after); \
      print keys[i], before[1], after[1], before[2], after[2]; \
      if ((after[1] < 0 && after[1] < before[1]) || (after[2] < 0 && after[2] < before[2])) broken = 1 } \
    if (violations > 0 || broken) { print "eco: FAIL"; exit 1 } }'
endef

# Stamp the ECO's inputs with its settings, which the level's config keeps
# out of the environment, so that a change of them reruns the ECO alone
ECO_SETTINGS := ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_INPUT_HOLD_EXTRA ECO_SLEW_MARGIN ECO_CAP_MARGIN ECO_HOLD_BUFFER \
  ECO_HOLD_ARGS VT_RECOVER_MARGIN VT_RECOVER_GUARDS
ECO_ENV = $(foreach name,$(ECO_SETTINGS),$(name)="$($(name))")
ECO_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FLOW_COMMON)/eco.tcl $(FLOW_COMMON)/vt_recover.tcl \
  constraints/$(LEVEL)_shift.sdc

$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ $(STAMP) eco ECO flow/$(LEVEL)/config.mk $(ECO_INPUTS); printf '%s\n' $(ECO_ENV); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "[flow] eco: inputs changed"; fi

$(ECO_RESULTS)/eco.txt: $(STAMPS)/eco.sum
	@echo "[flow] $(LEVEL) post-route ECO"
	@rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(RECORDS)
	@start=$$(date +%s); db=$(RESULTS)/6_final.odb; spef=$(RESULTS)/6_final.spef; \
	for session in $(ECO_SESSIONS); do \
	  mode=$${session%_*}; step=$${session#*_}; \
	  sdc=constraints/$(LEVEL).sdc; [ $$mode = shift ] && sdc=constraints/$(LEVEL)_shift.sdc; \
	  echo "[flow] $(LEVEL) ECO $$mode $$step"; \
	  $(ECO_ENV) ECO_MODE=$$mode SIGNOFF_MODE=$$mode ECO_STEP=$$step ECO_SDC=$$sdc ECO_IN_DB=$$db ECO_IN_SPEF=$$spef \
	  ECO_OUT_DB=$(ECO_RESULTS)/eco_$$mode.odb ECO_OUT_SPEF=$(ECO_RESULTS)/eco_$$mode.spef \
	    $(ECO_ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/eco.tcl RUN_LOG_NAME_STEM=eco_$$session \
	    > $(ECO_LOGS)/eco_$$session.make.log 2>&1 || { tail -30 $(ECO_LOGS)/eco_$$session.make.log; exit 1; }; \
	  grep "^eco: $$mode [a-z]* setup_ps\|^eco: $$mode changes" $(ECO_LOGS)/eco_$$session.log; \
	  if [ $$step != time ] && [ -f $(ECO_RESULTS)/eco_$$mode.odb ]; then \
	    db=$(ECO_RESULTS)/eco_$$mode.odb; spef=$(ECO_RESULTS)/eco_$$mode.spef; \
	  fi; \
	done; \
	if [ $$db = $(RESULTS)/6_final.odb ]; then \
	  result="unchanged, the routed files are passed on"; \
	else \
	  result="written as $(ECO_RESULTS)/6_1_fill.odb"; \
	  cp $$db $(ECO_RESULTS)/6_1_fill.odb; \
	  cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	  cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc; \
	fi; \
	( echo "stage eco"; date -u "+recorded %Y-%m-%d %H:%M UTC"; \
	  $(eco_record) $(foreach session,$(ECO_SESSIONS),$(ECO_LOGS)/eco_$(session).log); status=$$?; \
	  echo "result $$result"; echo "run_time_s $$(( $$(date +%s) - start ))"; exit $$status ) > $(RECORDS)/eco.txt; \
	status=$$?; cat $(RECORDS)/eco.txt; [ $$status = 0 ] && cp $(RECORDS)/eco.txt $@

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/eco.txt $(RESULTS)/6_final.gds
	@if [ -f $(ECO_RESULTS)/6_1_fill.odb ]; then \
	  echo "[flow] $(LEVEL) ECO final report and GDS"; \
	  $(ECO_ORFS) do-6_report > $(ECO_LOGS)/6_report.make.log 2>&1 || { tail -40 $(ECO_LOGS)/6_report.make.log; rm -f $@; exit 1; }; \
	  $(ECO_ORFS) do-gds > $(ECO_LOGS)/6_gds.make.log 2>&1 || { tail -40 $(ECO_LOGS)/6_gds.make.log; rm -f $@; exit 1; }; \
	  klayout -zz -rd gds=$(ECO_RESULTS)/6_final.gds -r $(FLOW_COMMON)/gds_pins.py || { rm -f $@; exit 1; }; \
	else \
	  echo "[flow] $(LEVEL) ECO passes the routed files on"; \
	  for type in gds def v spef sdc odb; do cp $(RESULTS)/6_final.$$type $(ECO_RESULTS)/6_final.$$type; done; \
	fi

.PHONY: eco
eco: $(ECO_RESULTS)/6_final.odb

# Stage report of the ECO's output
$(REPORTS_OUT)/final_func_timing.txt: $(ECO_RESULTS)/6_final.odb $(FLOW_COMMON)/stage_report.tcl
	@mkdir -p $(REPORTS_OUT)
	$(call stage_report,final,../eco/6_final.odb,spef,$(ECO_RESULTS)/6_final.spef)

# Hand-over files for sign-off and the top
$(REAL)/final.def: $(ECO_RESULTS)/6_final.odb $(REPORTS_OUT)/final_func_timing.txt \
                   $(REPORTS_OUT)/cts_func_timing.txt $(REPORTS_OUT)/grt_func_timing.txt
	@cp $(ECO_RESULTS)/6_final.def $(REAL)/final.def
	@cp $(ECO_RESULTS)/6_final.gds $(REAL)/final.gds
	@cp $(ECO_RESULTS)/6_final.odb $(REAL)/final.odb
	@cp $(ECO_RESULTS)/6_final.v $(REAL)/final.v
	@cp $(ECO_RESULTS)/6_final.spef $(REAL)/final.spef
	@echo "[flow] $(LEVEL) wrote $(BUILD)/final.def, final.gds, final.odb, final.v"
	@mkdir -p $(RECORDS)
	@python3 scripts/flow_record.py route $(REAL) $(LOGS) > $(RECORDS)/route.txt
	@cat $(RECORDS)/route.txt

final: $(REAL)/final.def

# Placed database as DEF and netlist, and its timing at both corners
$(REAL)/placed.def: $(RESULTS)/3_5_place_dp.odb $(FLOW_COMMON)/placed_report.tcl
	@echo "[flow] $(LEVEL) placed report"
	@$(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/placed_report.tcl RUN_LOG_NAME_STEM=3_9_placed_report \
	  PLACED_OUT=$(REAL) > $(LOGS)/3_9_placed_report.make.log 2>&1 || (tail -40 $(LOGS)/3_9_placed_report.make.log; exit 1)
	@python3 scripts/slvt_share.py $(REAL)/placed.def > $(REAL)/slvt_share.txt || (cat $(REAL)/slvt_share.txt; exit 1)
	@python3 scripts/flow_record.py place $(REAL) $(LOGS) > $(RECORDS)/place.txt
	@cat $(RECORDS)/place.txt

place: $(REAL)/placed.def

# Timing views and abstract of the routed level, one corner a session
VIEWS_DIR := $(REAL)/views
views: $(REAL)/final.def
	@mkdir -p $(VIEWS_DIR)
	@for corner in slow typical fast; do \
	  case $$corner in slow) var=SLOW_LIB_FILES;; typical) var=TC_NLDM_LIB_FILES;; fast) var=FAST_LIB_FILES;; esac; \
	  libs="$$($(ORFS) print-$$var | sed -n "s/^$$var: //p")"; \
	  echo "[flow] $(LEVEL) views $$corner"; \
	  SDC_VIEWS=1 VIEW_CORNER=$$corner VIEW_LIBS="$$libs" VIEWS_OUT=$(VIEWS_DIR) VIEW_DB=../eco/6_final.odb \
	  VIEW_SDC=$(abspath $(SDC_FILE)) VIEW_SPEF=$(ECO_RESULTS)/6_final.spef \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/write_views.tcl RUN_LOG_NAME_STEM=6_9_views_$$corner \
	    > $(LOGS)/6_9_views_$$corner.make.log 2>&1 || { tail -20 $(LOGS)/6_9_views_$$corner.make.log; exit 1; }; \
	  grep "^views:" $(LOGS)/6_9_views_$$corner.log; \
	done
	@cp $(REAL)/final.gds $(VIEWS_DIR)/$(DESIGN_NAME).gds
	@echo "views: wrote $(VIEWS_DIR)/$(DESIGN_NAME).gds"
	@python3 scripts/check_views.py $(foreach corner,slow typical fast,--$(corner) $(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  | tee $(RECORDS)/views.txt; exit $${PIPESTATUS[0]}

# Full sign-off of the routed level, then the level's own checks. Both run
# whatever the other gives, and either failing fails the target.
SIGNOFF_NAME := $(LEVEL)$(GRADE_SUFFIX)
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)
signoff: $(REAL)/final.def
	@status=0; signoff run signoff/$(SIGNOFF_NAME).toml -j $(NUM_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$(LEVEL) checks || status=1; \
	exit $$status

# Own checks of the routed level: SLVT share, outline, clock record, clock
# slew at each corner and mode, scan shift and the outputs after reset in
# the simulator. Every check runs, and any failure fails the target.
PLATFORM_HOME := $(FLOW_HOME)/platforms/$(PLATFORM)
SIM_DIR := $(REAL)/sim
POPPY := $(shell command -v poppy)
checks: $(REAL)/final.def $(REAL)/floorplan.def
	@mkdir -p $(RECORDS) $(SIM_DIR)
	@failed=""; \
	echo "[checks] SLVT share"; \
	python3 scripts/slvt_share.py $(BUILD)/final.def || failed="$$failed slvt"; \
	echo "[checks] outline and utilization"; \
	python3 scripts/check_outline.py --def $(BUILD)/final.def --floorplan-def $(BUILD)/floorplan.def \
	  --lef $(PLATFORM_HOME)/lef/asap7sc7p5t_28_*_1x_220121a.lef || failed="$$failed outline"; \
	echo "[checks] spare cells"; \
	python3 scripts/spares.py check --floorplan-def $(BUILD)/floorplan.def --def $(BUILD)/final.def \
	  | tee $(RECORDS)/spares.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed spares"; \
	echo "[checks] clock skew and insertion delay"; \
	python3 scripts/clock_record.py $(REPORTS_OUT)/final_func_skew.txt $(REPORTS_OUT)/final_shift_skew.txt \
	  | tee $(RECORDS)/clock.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed clock"; \
	for mode in func shift; do for corner in slow typical fast; do \
	  sdc=constraints/$(LEVEL).sdc; [ $$mode = shift ] && sdc=constraints/$(LEVEL)_shift.sdc; \
	  case $$corner in slow) key=SS;; typical) key=TT;; fast) key=FF;; esac; \
	  echo "[checks] clock slew $$mode $$corner"; \
	  SLEW_CORNER=$$corner SLEW_MODE=$$mode SLEW_SDC=$$sdc SLEW_NETLIST=$(BUILD)/final.v SLEW_TOP=$(DESIGN_NAME) \
	  SLEW_SPEF=$(BUILD)/final.spef SLEW_CLOCK_PORT=$(SCAN_CLOCK_PORT) \
	  SLEW_LIBS="$$(ls $(PLATFORM_HOME)/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_$${key}_nldm_*)" \
	    timeout 600 sta -no_splash -exit scripts/clock_slew.tcl > $(SIM_DIR)/slew_$${mode}_$$corner.log 2>&1; \
	  status=$$?; grep "^slew:" $(SIM_DIR)/slew_$${mode}_$$corner.log || tail -5 $(SIM_DIR)/slew_$${mode}_$$corner.log; \
	  [ $$status = 0 ] || failed="$$failed slew_$${mode}_$$corner"; \
	done; done; \
	echo "[checks] cell models for the simulator"; \
	rm -f $(SIM_DIR)/cells_*.v; \
	sed -n '/^primitive/,/^endprimitive/p' $(PLATFORM_HOME)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v \
	  | awk '/^primitive/ {keep = !seen[$$2]++} keep' > $(SIM_DIR)/cells_0_primitives.v; \
	for vt in R L SL; do for model in $(PLATFORM_HOME)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$model \
	    > $(SIM_DIR)/cells_$${vt}_$$(basename $$model); \
	done; done; \
	echo "[checks] scan shift through both chains"; \
	chains="$$(python3 scripts/scan_chains.py $(BUILD)/final.v --chains $(SCAN_CHAINS) --plusargs)" || failed="$$failed chains"; \
	(cd $(SIM_DIR) && timeout 600 $(POPPY) sim $(SIM_DIR)/cells_*.v $(REAL)/final.v $(PROJECT_ROOT)/scripts/sim/scan_shift_tb.sv \
	  --top scan_shift_tb -nospecify $$chains) > $(SIM_DIR)/scan_shift.log 2>&1 || failed="$$failed scan_shift"; \
	grep "^scan:\|ERROR" $(SIM_DIR)/scan_shift.log | tail -4; \
	echo "[checks] control outputs after reset"; \
	(cd $(SIM_DIR) && timeout 600 $(POPPY) sim $(SIM_DIR)/cells_*.v $(REAL)/final.v $(PROJECT_ROOT)/scripts/sim/reset_x_tb.sv \
	  --top reset_x_tb -nospecify $(RESET_ARGS)) > $(SIM_DIR)/reset_x.log 2>&1 || failed="$$failed reset_x"; \
	grep "^reset:\|ERROR" $(SIM_DIR)/reset_x.log | tail -4; \
	if [ -n "$$failed" ]; then echo "[checks] FAIL:$$failed"; exit 1; fi; \
	echo "[checks] all passed"

# Equivalence of the placed netlist with the RTL
EQ_DIR := $(REAL)/eqcheck
equiv: $(REAL)/placed.def
	@echo "[flow] $(LEVEL) equivalence"
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	$(GATESYN) ref --top $(DESIGN_NAME) $$(for lib in $$libs; do echo --lib $$lib; done) \
	  --remove-port $(SCAN_OUT_PORT) --threads $(NUM_CORES) -o $(EQ_DIR)/in/ref.v $(VERILOG_FILES) \
	  > $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1); \
	python3 $(FLOW_COMMON)/drop_ports.py $(SCAN_OUT_PORT) < $(REAL)/placed.v > $(EQ_DIR)/in/net.v; \
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN_NAME)"; \
	  echo "verilog_design2_top: $(DESIGN_NAME)"; \
	  echo "liberty_files: [$$(echo $$libs | sed 's/ /, /g')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(strip $(EQ_CLOCKS)))]"; \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  $(if $(EQ_EXTRA),echo "$(EQ_EXTRA)";) } > $(EQ_DIR)/job.yaml
	@cd $(EQ_DIR) && start=$$(date +%s) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; echo "[flow] $(LEVEL) equivalence exit $$status"; \
	  { grep -o "Verdict: [A-Z-]* (exit [0-9])" eqcheck.log; echo "run_time_s $$(( $$(date +%s) - start ))"; } > $(RECORDS)/eqcheck.txt; \
	  exit $$status

EQ_CLOCKS ?= clk
EQ_WALL_S ?= 900
comma := ,
space := $(subst ,, )

# Constraint and tap check before routing, on the placed design or on the netlist
early: $(REAL)/placed.def
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(BUILD)/placed.def

early_synth: $(SYNTH_DIR)/synth.v
	signoff run signoff/$(SIGNOFF_NAME).toml --early $(BUILD)/synth.v

# Floorplan and scan targets
$(REAL)/floorplan.def: $(RESULTS)/2_4_floorplan_pdn.odb
	@$(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/write_floorplan_def.tcl RUN_LOG_NAME_STEM=2_9_floorplan_def \
	  PLACED_OUT=$(REAL) > $(LOGS)/2_9_floorplan_def.make.log 2>&1 || (tail -20 $(LOGS)/2_9_floorplan_def.make.log; exit 1)

floorplan_def: $(REAL)/floorplan.def

check: $(REAL)/placed.def $(REAL)/floorplan.def
	@lefs="$$($(ORFS) print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*LEFS*: //p')"; \
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --floorplan-def $(BUILD)/floorplan.def \
	  --config flow/$(LEVEL)/config.mk --lef $$lefs $(CHECK_ARGS) | tee $(RECORDS)/check.txt; \
	exit $${PIPESTATUS[0]}

# Top only: bump feed points for sign-off, from the power grid
bumps: $(RESULTS)/2_4_floorplan_pdn.odb
	@echo "[flow] $(LEVEL) bumps"
	@GRID_DB=$< BUMPS_OUT=$(abspath $(BUMPS_FILE)) $(ORFS) run RUN_SCRIPT=$(abspath $(BUMPS_SCRIPT)) \
	  RUN_LOG_NAME_STEM=2_9_bumps > $(LOGS)/2_9_bumps.make.log 2>&1 || (tail -20 $(LOGS)/2_9_bumps.make.log; exit 1)
	@grep "^bumps:" $(LOGS)/2_9_bumps.log

# Top only: ECO=NAME points flat timing and the simulations at the ECO'd
# layout in BUILD/mlse_top/eco/NAME, taken as it stands, and they write
# beside it. CHECKS_OUT=DIR writes their output there instead.
CHECKED_DIR = $(if $(ECO),$(REAL)/eco/$(ECO),$(REAL))
CHECKED_NAME = $(if $(ECO),$(BUILD)/eco/$(ECO),$(BUILD))
CHECKS_DIR = $(abspath $(or $(CHECKS_OUT),$(CHECKED_DIR)))
define checked_layout
	@if [ -n "$(ECO)" ]; then for type in $(1); do [ -s $(CHECKED_DIR)/final.$$type ] \
	  || { echo "[flow] no ECO'd layout $(CHECKED_NAME)/final.$$type, make top_meco ECO=$(ECO) first"; exit 1; }; done; fi
endef

# Top only: flat timing with the tiles' routed netlists and parasitics, one
# corner, mode and view a session
FLAT_DIR = $(CHECKS_DIR)/flat
flat_timing: $(if $(ECO),,$(REAL)/final.def)
	$(call checked_layout,def v spef)
	@echo "[flow] flat timing of $(CHECKED_NAME)/final.v"
	@rm -rf $(FLAT_DIR) && mkdir -p $(FLAT_DIR) $(CHECKS_DIR)/records
	@for corner in slow fast; do for mode in func shift; do for view in flat abstract; do \
	  echo "$$corner $$mode $$view"; done; done; done | \
	  xargs -P $(FLAT_JOBS) -L 1 sh -c 'FLAT_CORNER=$$0 FLAT_MODE=$$1 FLAT_VIEW=$$2 FLAT_OUT=$(FLAT_DIR) \
	    FLAT_TOP_NETLIST=$(CHECKED_DIR)/final.v FLAT_TOP_SPEF=$(CHECKED_DIR)/final.spef \
	    FLAT_TILE_NETLIST=$(FLAT_TILE)/final.v FLAT_TILE_SPEF=$(FLAT_TILE)/final.spef FLAT_TILE_VIEWS=$(TILE_VIEWS) \
	    $(LAYPNR) -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$2_$$1_$$0.log 2>&1; \
	    grep "^flat:" $(FLAT_DIR)/$$2_$$1_$$0.log || echo "flat: $$2 $$1 $$0 FAIL, no figures"'
	@python3 scripts/flat_compare.py $(FLAT_DIR) | tee $(CHECKS_DIR)/records/flat_timing.txt; exit $${PIPESTATUS[0]}

# Top only: scan shift through every chain and the control outputs after
# reset, in the simulator on the routed top with each tile's routed netlist,
# the platform's cell models and the SRAM models. The chains run through the
# tiles, so their lengths and polarities come from both netlists.
.PHONY: sims
SIMS_BASE_DIR = $(abspath $(shell mkdir -p $(GRADE_BUILD)/top_sims && realpath $(GRADE_BUILD)/top_sims))
SIMS_DIR ?= $(if $(ECO)$(CHECKS_OUT),$(CHECKS_DIR)/top_sims,$(SIMS_BASE_DIR))
SIMS_THREADS ?= 3
SIMS_CHAINS = $(shell echo $$(( $(lastword $(SCAN_CHAIN_INDICES)) + 1 )))
SIMS_FILES = $(SIMS_DIR)/cells_*.v $(FLAT_TILE)/final.v $(CHECKED_DIR)/final.v $(abspath $(wildcard models/*.sv))
sims:
	$(call checked_layout,v)
	@mkdir -p $(SIMS_DIR)
	@failed=""; \
	echo "[sims] cell models for the simulator in $(SIMS_DIR)"; \
	rm -f $(SIMS_DIR)/cells_*.v; \
	sed -n '/^primitive/,/^endprimitive/p' $(PLATFORM_HOME)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_*.v \
	  | awk '/^primitive/ {keep = !seen[$$2]++} keep' > $(SIMS_DIR)/cells_0_primitives.v; \
	for vt in R L SL; do for model in $(PLATFORM_HOME)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v; do \
	  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $$model \
	    > $(SIMS_DIR)/cells_$${vt}_$$(basename $$model); \
	done; done; \
	echo "[sims] scan chains of $(CHECKED_NAME)/final.v through the tiles"; \
	chains="$$(python3 scripts/scan_chains.py $(CHECKED_DIR)/final.v --chains $(SIMS_CHAINS) \
	  --block mlse_tile=$(FLAT_TILE)/final.v --plusargs 2> $(SIMS_DIR)/chains.log)" || failed="$$failed chains"; \
	grep "^chains:" $(SIMS_DIR)/chains.log | tail -$$(( $(SIMS_CHAINS) + 2 )); \
	echo "[sims] scan shift through all $(SIMS_CHAINS) chains"; \
	start=$$(date +%s); \
	(cd $(SIMS_DIR) && timeout 900 $(POPPY) sim $(SIMS_FILES) $(PROJECT_ROOT)/scripts/sim/top_scan_shift_tb.sv \
	  --top top_scan_shift_tb -nospecify --threads $(SIMS_THREADS) $$chains) > $(SIMS_DIR)/scan_shift.log 2>&1 \
	  && grep -q "^scan: PASS" $(SIMS_DIR)/scan_shift.log || failed="$$failed scan_shift"; \
	grep "^scan:\|ERROR" $(SIMS_DIR)/scan_shift.log | grep -v "cycle [0-9]*, 0 mismatches"; \
	echo "[sims] scan shift took $$(( $$(date +%s) - start )) s"; \
	echo "[sims] control outputs after reset"; \
	start=$$(date +%s); \
	(cd $(SIMS_DIR) && timeout 900 $(POPPY) sim $(SIMS_FILES) $(PROJECT_ROOT)/scripts/sim/top_reset_x_tb.sv \
	  --top top_reset_x_tb -nospecify --threads $(SIMS_THREADS)) > $(SIMS_DIR)/reset_x.log 2>&1 \
	  && grep -q "^reset: PASS" $(SIMS_DIR)/reset_x.log || failed="$$failed reset_x"; \
	grep "^reset:\|ERROR" $(SIMS_DIR)/reset_x.log | grep -v "cycle [0-9]* after release, 0 with"; \
	echo "[sims] reset run took $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "[sims] FAIL:$$failed"; exit 1; fi; \
	echo "[sims] all passed"

# Top only: the buffers of the routed level by the step that inserted them
# and by the paths they sit on, from each saved stage's database
ACCOUNT_DIR := $(REAL)/account
ACCOUNT_STAGES := 3_1_place_gp_skip_io:1_first_placement 3_3_place_gp:2_global_placement \
  3_4_place_resized:3_after_placement 4_1_cts:4_clock_tree 5_1_grt:5_global_route \
  6_final:6_routing
buffer_account: $(REAL)/final.def
	@rm -rf $(ACCOUNT_DIR) && mkdir -p $(ACCOUNT_DIR) $(RECORDS)
	@for entry in $(ACCOUNT_STAGES) ../eco/6_final:7_post-route_ECO; do \
	  db=$${entry%%:*}; \
	  ACCOUNT_DB=$(RESULTS)/$$db.odb ACCOUNT_OUT=$(ACCOUNT_DIR)/$${entry##*:}.txt \
	    $(LAYPNR) -threads 1 -exit scripts/stage_buffers.tcl > $(ACCOUNT_DIR)/$${entry##*:}.log 2>&1 \
	    || { tail -5 $(ACCOUNT_DIR)/$${entry##*:}.log; exit 1; }; \
	  grep "^account:" $(ACCOUNT_DIR)/$${entry##*:}.log; \
	done
	@lefs="$$($(ORFS) print-SC_LEF print-ADDITIONAL_LEFS | sed -n 's/^[A-Z_]*LEFS*: //p')"; \
	python3 scripts/buffer_account.py --netlist $(REAL)/final.v --lef $$lefs \
	  --stage $(foreach entry,$(ACCOUNT_STAGES) x:7_post-route_ECO,"$(subst _, ,$(word 2,$(subst :, ,$(entry))))=$(ACCOUNT_DIR)/$(word 2,$(subst :, ,$(entry))).txt") \
	  | tee $(RECORDS)/buffer_account.txt; exit $${PIPESTATUS[0]}


# Metal-only ECO on the routed level
# ECO names a request in eco/. The routed database of the grade's build is
# the base, taken as it stands and never rebuilt here: the request's nets
# named by function are found in its netlist, its cells are mapped onto the
# base's own free spares and wired, the touched nets rerouted, and the
# result becomes 6_1_fill.odb of the flow variant meco_ECO, which gets the
# stock final report and GDS. Nothing is placed, moved or resized. The
# flow's own checks and the proof of the ECO'd netlist against the changed
# RTL follow. meco_sim runs the request's directed test on the ECO'd
# netlist, and meco_signoff signs the ECO'd layout off with the grade's own
# configuration and output folder.
ECO ?=
MECO_VARIANT = meco_$(ECO)
MECO_RESULTS = $(ORFS_WORK)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(MECO_VARIANT)
MECO_LOGS = $(ORFS_WORK)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(MECO_VARIANT)
MECO_DIR = $(REAL)/eco/$(ECO)
MECO_ORFS = $(ORFS) FLOW_VARIANT=$(MECO_VARIANT)
MECO_REQUEST = eco/$(ECO)/request.toml
MECO_SIGNOFF_GROUPS ?= logic,timing,layout,decks,lock,levels
MECO_STEPS = meco_layout meco_checks meco_synth meco_equiv meco_record

.PHONY: meco meco_request $(MECO_STEPS) meco_sim meco_signoff
meco:
	@for step in $(MECO_STEPS); do \
	  $(MAKE) --no-print-directory -f tools/flow.mk LEVEL=$(LEVEL) ECO=$(ECO) $$step || exit 1; \
	done

meco_request:
	@[ -n "$(ECO)" ] && [ -f $(MECO_REQUEST) ] || { echo "[meco] ECO must name a request in eco/"; exit 1; }
	@python3 scripts/eco_request.py $(MECO_REQUEST) --level $(LEVEL)

meco_layout: meco_request
	@[ -f $(REAL)/final.odb ] && [ -f $(REAL)/final.gds ] && [ -f $(REAL)/final.v ] \
	  || { echo "[meco] no routed base in $(BUILD)"; exit 1; }
	@echo "[meco] $(LEVEL) ECO $(ECO) on $(BUILD)/final.odb"
	@rm -rf $(MECO_RESULTS) $(MECO_LOGS) $(MECO_DIR) && mkdir -p $(MECO_RESULTS) $(MECO_LOGS) $(MECO_DIR)/reports
	@libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	[ -n "$$libs" ] || { echo "[meco] no libraries for $(LEVEL)"; exit 1; }; \
	python3 scripts/eco_request.py $(MECO_REQUEST) --level $(LEVEL) --merges-tcl $(MECO_DIR)/merges.tcl || exit 1; \
	slack_lists=""; \
	if grep -q "^lappend eco::merges" $(MECO_DIR)/merges.tcl; then \
	  for mode in func shift; do \
	    sdc=constraints/$(LEVEL).sdc; [ $$mode = shift ] && sdc=constraints/$(LEVEL)_shift.sdc; \
	    echo "[meco] $(LEVEL) merge candidates, $$mode"; \
	    ECO_MODE=$$mode ECO_BASE_DB=$(REAL)/final.odb ECO_BASE_SPEF=$(REAL)/final.spef ECO_SDC=$(abspath $$sdc) \
	    ECO_MERGES_TCL=$(MECO_DIR)/merges.tcl ECO_MERGE_OUT=$(MECO_DIR)/merge_$$mode.txt \
	      $(MECO_ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/merge_point.tcl RUN_LOG_NAME_STEM=merge_$$mode \
	      > $(MECO_LOGS)/merge_$$mode.make.log 2>&1 || { tail -30 $(MECO_LOGS)/merge_$$mode.make.log; exit 1; }; \
	    grep "^merge:" $(MECO_LOGS)/merge_$$mode.log; \
	    slack_lists="$$slack_lists --merge-slack $(MECO_DIR)/merge_$$mode.txt"; \
	  done; \
	fi; \
	python3 scripts/eco_request.py $(MECO_REQUEST) --level $(LEVEL) --base $(REAL)/final.v --lib $$libs $$slack_lists \
	  --tcl $(MECO_DIR)/request.tcl --resolved $(MECO_DIR)/request.toml 2>&1 | tee $(MECO_DIR)/request.log; \
	exit $${PIPESTATUS[0]}
	@start=$$(date +%s); \
	ECO_BASE_DB=$(REAL)/final.odb ECO_REQUEST_TCL=$(MECO_DIR)/request.tcl ECO_OUT_DB=$(MECO_RESULTS)/6_1_fill.odb \
	  $(MECO_ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/eco_metal.tcl RUN_LOG_NAME_STEM=meco \
	  > $(MECO_LOGS)/meco.make.log 2>&1 || { tail -30 $(MECO_LOGS)/meco.make.log; exit 1; }; \
	grep "^meco:" $(MECO_LOGS)/meco.log | cut -c1-300; \
	grep -h "Number of violations =" $(MECO_LOGS)/meco.log | tail -1; \
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc $(MECO_RESULTS)/; \
	echo "[meco] $(LEVEL) final report and GDS"; \
	$(MECO_ORFS) do-6_report > $(MECO_LOGS)/6_report.make.log 2>&1 || { tail -40 $(MECO_LOGS)/6_report.make.log; exit 1; }; \
	$(MECO_ORFS) do-gds > $(MECO_LOGS)/6_gds.make.log 2>&1 || { tail -40 $(MECO_LOGS)/6_gds.make.log; exit 1; }; \
	klayout -zz -rd gds=$(MECO_RESULTS)/6_final.gds -r $(FLOW_COMMON)/gds_pins.py || exit 1; \
	for type in def gds v spef odb; do cp $(MECO_RESULTS)/6_final.$$type $(MECO_DIR)/final.$$type || exit 1; done; \
	echo "run_time_s $$(( $$(date +%s) - start ))" > $(MECO_DIR)/run_time.txt
	@for mode in func shift; do \
	  sdc=constraints/$(LEVEL).sdc; [ $$mode = shift ] && sdc=constraints/$(LEVEL)_shift.sdc; \
	  SIGNOFF_MODE=$$mode REPORT_STAGE=meco REPORT_DB=../$(MECO_VARIANT)/6_final.odb REPORT_SDC=$$sdc \
	  REPORT_WIRES=spef REPORT_SPEF=$(MECO_RESULTS)/6_final.spef REPORT_OUT=$(MECO_DIR)/reports \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/stage_report.tcl RUN_LOG_NAME_STEM=meco_report_$$mode \
	    > $(LOGS)/meco_report_$$mode.make.log 2>&1 || { tail -30 $(LOGS)/meco_report_$$mode.make.log; exit 1; }; \
	  grep "^report:" $(LOGS)/meco_report_$$mode.log; \
	done

# Own checks of the ECO'd level: base layers and cells equal to the base's
meco_checks:
	@failed=""; \
	echo "[meco checks] base layers of the GDS"; \
	$(PYTHON_EXE) scripts/eco_base_layers.py --base $(REAL)/final.gds --eco $(MECO_DIR)/final.gds \
	  > $(MECO_DIR)/base_layers.txt; [ $$? = 0 ] || failed="$$failed base_layers"; \
	grep "PASS\|FAIL\|differs" $(MECO_DIR)/base_layers.txt; \
	echo "[meco checks] cells and places"; \
	python3 scripts/eco_instances.py --base $(REAL)/final.def --eco $(MECO_DIR)/final.def \
	  > $(MECO_DIR)/instances.txt; [ $$? = 0 ] || failed="$$failed instances"; \
	grep "PASS\|FAIL\|instances:.*base instances" $(MECO_DIR)/instances.txt; \
	if [ -n "$$failed" ]; then echo "[meco checks] FAIL:$$failed"; exit 1; fi; \
	echo "[meco checks] all passed"

# Synthesis of the changed RTL, which sign-off's equivalence of the ECO'd
# layout compares against
MECO_CHANGED = $(shell python3 scripts/eco_request.py $(MECO_REQUEST) --rtl)
MECO_VERILOG = $(foreach file,$(VERILOG_FILES),$(if $(filter $(patsubst $(PROJECT_ROOT)/%,%,$(file)),$(MECO_CHANGED)),$(PROJECT_ROOT)/eco/$(ECO)/$(patsubst $(PROJECT_ROOT)/%,%,$(file)),$(file)))
meco_synth: meco_request
	@echo "[meco] $(LEVEL) synthesis of the changed RTL of $(ECO)"
	@rm -rf $(MECO_DIR)/synth && mkdir -p $(MECO_DIR)/synth
	@libs="$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')"; \
	VERILOG_FILES="$(MECO_VERILOG)" SYNTH_LIBS="$$libs" SYNTH_OUT=$(MECO_DIR)/synth SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	  $(GATESYN) tools/synth.tcl > $(MECO_DIR)/synth/synth.log 2>&1 || (tail -30 $(MECO_DIR)/synth/synth.log; exit 1)
	@cp $(MECO_DIR)/synth/synth.v $(MECO_DIR)/synth.v
	@echo "[meco] wrote $(MECO_DIR)/synth.v with $(words $(MECO_CHANGED)) changed files"

# Proof of the ECO'd netlist against the changed RTL
meco_equiv: meco_request
	@$(MAKE) --no-print-directory -f tools/eco.mk ECO=$(ECO) PROVE_NETLIST=$(MECO_DIR)/final.v \
	  EQ_OUT=$(MECO_DIR)/equiv eco_prove

# Run record of the ECO: spares, distances, rerouted nets, timing before and
# after, and the results of the checks and the proof
meco_record:
	@{ echo "request $(ECO) on $(LEVEL), base $(BUILD)/final.odb"; \
	  echo "base_def_sha256 $$(sha256sum < $(REAL)/final.def | cut -c1-16)"; \
	  echo "eco_def_sha256 $$(sha256sum < $(MECO_DIR)/final.def | cut -c1-16)"; \
	  grep "^meco: cell \|^meco: distance\|^meco: cells unchanged" $(MECO_LOGS)/meco.log; \
	  grep "^meco: nets_rerouted" $(MECO_LOGS)/meco.log | cut -d' ' -f1-3; \
	  echo "router_violations $$(grep -h 'Number of violations =' $(MECO_LOGS)/meco.log | tail -1 | awk '{print $$NF + 0}')"; \
	  echo "mode setup_before_ps setup_after_ps hold_before_ps hold_after_ps"; \
	  for mode in func shift; do \
	    before=$(REPORTS_OUT)/final_$${mode}_timing.txt; after=$(MECO_DIR)/reports/meco_$${mode}_timing.txt; \
	    echo "$$mode $$(awk '$$1 == "setup_wns_ps" {print $$2}' $$before) $$(awk '$$1 == "setup_wns_ps" {print $$2}' $$after)" \
	      "$$(awk '$$1 == "hold_wns_ps" {print $$2}' $$before) $$(awk '$$1 == "hold_wns_ps" {print $$2}' $$after)"; \
	  done; \
	  grep -h "eco base layers: PASS\|eco base layers: FAIL" $(MECO_DIR)/base_layers.txt; \
	  grep -h "eco instances: PASS\|eco instances: FAIL\|nets with other connections" $(MECO_DIR)/instances.txt; \
	  cat $(MECO_DIR)/equiv/eqcheck.txt; \
	  cat $(MECO_DIR)/run_time.txt; } > $(MECO_DIR)/record.txt
	@cat $(MECO_DIR)/record.txt
	@awk '($$1 == "func" || $$1 == "shift") && NF == 5 { n++; if ($$3 < 0 || $$5 < 0) bad = 1 } \
	  END { if (n != 2 || bad) { print "[meco] FAIL: negative or missing slack after the ECO"; exit 1 } \
	  print "[meco] setup and hold not negative in either mode" }' $(MECO_DIR)/record.txt

# Directed test of the request on its RTL and on the ECO'd netlist
# Worst setup slack through the pins named in PINS, on the ECO'd layout in
# the functional mode, or on the routed base with THROUGH_BASE=1
THROUGH_BASE ?=
THROUGH_LAYOUT = $(if $(filter 1,$(THROUGH_BASE)),$(REAL)/final,$(MECO_RESULTS)/6_final)
meco_through:
	@[ -n "$(PINS)" ] || { echo "[meco] PINS must name the pins to time through"; exit 1; }
	@[ -f $(THROUGH_LAYOUT).odb ] || { echo "[meco] no layout $(THROUGH_LAYOUT).odb; run meco_layout first"; exit 1; }
	@mkdir -p $(MECO_LOGS) $(MECO_DIR)
	@THROUGH_DB=$(THROUGH_LAYOUT).odb THROUGH_SPEF=$(THROUGH_LAYOUT).spef \
	  THROUGH_SDC=$(abspath constraints/$(LEVEL).sdc) THROUGH_PINS="$(PINS)" \
	  $(MECO_ORFS) run RUN_SCRIPT=$(FLOW_COMMON)/through_slack.tcl RUN_LOG_NAME_STEM=meco_through \
	  > $(MECO_LOGS)/meco_through.make.log 2>&1 || { tail -20 $(MECO_LOGS)/meco_through.make.log; exit 1; }; \
	grep "^through:" $(MECO_LOGS)/meco_through.log | tee $(MECO_DIR)/through$(if $(filter 1,$(THROUGH_BASE)),_base).txt

meco_sim: meco_request
	@[ -f $(MECO_DIR)/final.v ] || { echo "[meco] no ECO'd netlist $(MECO_DIR)/final.v; run meco_layout first"; exit 1; }
	@$(MAKE) --no-print-directory -f tools/eco.mk ECO=$(ECO) ECO_NETLIST=$(MECO_DIR)/final.v \
	  ECO_SIM_OUT=$(MECO_DIR)/sim meco_sim

# Sign-off of the ECO'd layout in its own folder, with the grade's
# configuration. The request changes the function, so the bench and the
# groups that run it are left out, and with them goals, whose figure at the
# top is the bench's.
MECO_SIGNOFF_NAME = eco_$(ECO)$(GRADE_SUFFIX)
meco_signoff: meco_request
	signoff run signoff/$(MECO_SIGNOFF_NAME).toml --only $(MECO_SIGNOFF_GROUPS) -j $(NUM_CORES) \
	  --out build/signoff/$(MECO_SIGNOFF_NAME) $(SIGNOFF_ARGS)

# Full sign-off of the ECO'd layout, every group included, for a request
# that brings its own bench files and runs. RELEASE=1 holds it to the
# release bars. The request's design and sign-off files must be those that
# scripts/eco_designs.py writes, or the bench would judge another request.
.PHONY: meco_signoff_full
meco_signoff_full: meco_request
	@python3 scripts/eco_designs.py --check --request $(ECO) || \
	  { echo "[meco] the design or sign-off files of $(ECO) are stale, run scripts/eco_designs.py"; exit 1; }
	@python3 -c 'import sys, tomllib; sys.exit(0 if tomllib.load(open(sys.argv[1], "rb")).get("tb") else 1)' \
	  $(MECO_REQUEST) || echo "[meco] note: $(MECO_REQUEST) brings no bench files, so the released bench runs on the changed RTL"
	signoff run signoff/$(MECO_SIGNOFF_NAME).toml -j $(NUM_CORES) --out build/signoff/$(MECO_SIGNOFF_NAME) \
	  $(if $(filter 1,$(RELEASE)),--release) $(SIGNOFF_ARGS)
