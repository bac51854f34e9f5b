# Hand-off make include

include tools/flow.mk
.DEFAULT_GOAL := handoff

# ECO=NAME hands off the metal-only ECO of eco/NAME, from BUILD/eco/NAME
# with its own sign-off report, in place of the routed base
ifneq ($(ECO),)
  HANDOFF_ECO_LEVEL := $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["level"])' \
    eco/$(ECO)/request.toml 2>/dev/null)
  ifneq ($(HANDOFF_ECO_LEVEL),$(LEVEL))
    $(error eco/$(ECO)/request.toml cannot be read or is a request on '$(HANDOFF_ECO_LEVEL)', not on $(LEVEL))
  endif
  HANDOFF_BUILD := $(BUILD)/eco/$(ECO)
  HANDOFF_ORIGIN := written by the metal-only ECO $(ECO) on the base in $(BUILD)
  SIGNOFF_OUT := build/signoff/eco_$(ECO)$(GRADE_SUFFIX)
  HANDOFF_ECO_DESIGN := designs/eco_$(ECO)$(GRADE_SUFFIX).json
  HANDOFF_ECO_FILES := $(HANDOFF_ECO_DESIGN) $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
    print(" ".join(path for path in design["files"] + design["bench"]["files"] if path.startswith("eco/")))' \
    $(HANDOFF_ECO_DESIGN))
else
  HANDOFF_BUILD := $(BUILD)
  HANDOFF_ORIGIN := as built by make
endif

# Each grade hands off into its build: build/handoff for the 1.125 GHz
# product, build/g1250/handoff for the 1.25 GHz grade
HANDOFF_DIR := $(abspath $(GRADE_BUILD)/handoff/$(LEVEL))
HANDOFF_WORK := $(abspath $(GRADE_BUILD)/handoff/work/$(LEVEL))
HANDOFF_MADE := $(HANDOFF_WORK)/made.tsv
HANDOFF_RUN := $(HANDOFF_WORK)/run.txt
HANDOFF_DB := $(HANDOFF_DIR)/$(DESIGN_NAME).odb
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# Levels. The tile hands off the views that the top was built and signed off
# with. The top writes its own, with the macros' views of each corner.
HANDOFF_VIEWS_mlse_tile = $(BUILD)/views
HANDOFF_OUTPUT_mlse_tile = dec_valid
HANDOFF_OUTPUT_mlse_top = out_valid
HANDOFF_TYPICAL_MACROS_mlse_top = $(RAM_LIBS) $(TILE_VIEWS)/mlse_tile_typical.lib

# Libraries of each corner. The settings list the slow and fast corners, so
# the typical one adds the macros' typical views.
platform_libs = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
HANDOFF_LIBS_slow = $(call platform_libs,SLOW_LIB_FILES)
HANDOFF_LIBS_typical = $(call platform_libs,TC_NLDM_LIB_FILES) $(HANDOFF_TYPICAL_MACROS_$(LEVEL))
HANDOFF_LIBS_fast = $(call platform_libs,FAST_LIB_FILES)
corner_libs = case $$corner in slow) libs="$(HANDOFF_LIBS_slow)";; \
  typical) libs="$(HANDOFF_LIBS_typical)";; fast) libs="$(HANDOFF_LIBS_fast)";; esac

# Inputs of the sign-off report that the hand-off is made from. They must be
# the ones signed off, or the level is handed off as not signed off.
HANDOFF_SIGNED_mlse_top = $(foreach corner,$(HANDOFF_CORNERS),$(GRADE_BUILD)/mlse_tile/views/mlse_tile_$(corner).lib)
HANDOFF_SIGNED = $(HANDOFF_BUILD)/final.def=$(HANDOFF_DIR)/$(DESIGN_NAME).def \
  $(HANDOFF_BUILD)/final.gds=$(HANDOFF_DIR)/$(DESIGN_NAME).gds \
  constraints/$(LEVEL).sdc constraints/$(LEVEL)_shift.sdc $(HANDOFF_SIGNED_$(LEVEL)) $(HANDOFF_ECO_FILES)
HANDOFF_MANIFEST = python3 scripts/handoff_manifest.py --level $(LEVEL) --report $(SIGNOFF_OUT)/report.json \
  $(addprefix --signed ,$(HANDOFF_SIGNED)) $(if $(filter 1,$(HANDOFF_ALLOW_UNSIGNED)),--allow-unsigned)

# A hand-off SDC stands alone: it sources no file and names no environment
# variable, file command or path of the project or of a tool
SDC_NOT_ALONE := (^|[[;])[[:space:]]*(source|read_sdc)[[:space:]]|::env|\$$env\(|\[file[[:space:]]|$(PROJECT_ROOT)/|$(realpath build)/|/opt/
HANDOFF_SDCS ?= $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc)
define sdc_alone
for sdc in $(1); do \
  [ -s $$sdc ] || { echo "[handoff] FAIL: $$sdc is missing or empty"; exit 1; }; \
  if grep -nE '$(SDC_NOT_ALONE)' $$sdc; then echo "[handoff] FAIL: $$sdc does not stand alone"; exit 1; fi; \
  echo "[handoff] $$(basename $$sdc) stands alone"; \
done
endef

.PHONY: handoff handoff_copy handoff_spef handoff_netlist handoff_constraints handoff_views handoff_spares handoff_check handoff_sdc_check

# Copy the database as built by make, and fail if the build rewrote it meanwhile
HANDOFF_FROM = $(foreach type,odb def gds v,$(HANDOFF_BUILD)/final.$(type))
handoff_copy:
	@echo "[handoff] $(LEVEL) from $(HANDOFF_BUILD) into $(HANDOFF_DIR)"
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK) && mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@before="$$(stat -c '%n %s %Y' $(HANDOFF_FROM))" || exit 1; \
	for type in odb def gds v; do \
	  cp $(HANDOFF_BUILD)/final.$$type $(HANDOFF_DIR)/$(DESIGN_NAME).$$type || exit 1; \
	done; \
	[ "$$before" = "$$(stat -c '%n %s %Y' $(HANDOFF_FROM))" ] || \
	  { echo "[handoff] FAIL: $(HANDOFF_BUILD)/final.* changed while copied, run again"; exit 1; }
	@{ printf '%s\t-\t%s\n' $(DESIGN_NAME).odb "$(HANDOFF_BUILD)/final.odb $(HANDOFF_ORIGIN)"; \
	  printf '%s\t-\t%s\n' $(DESIGN_NAME).def "$(HANDOFF_BUILD)/final.def $(HANDOFF_ORIGIN)"; \
	  printf '%s\t-\t%s\n' $(DESIGN_NAME).gds "$(HANDOFF_BUILD)/final.gds $(HANDOFF_ORIGIN)"; \
	  printf '%s\t-\t%s\n' $(DESIGN_NAME).v "$(HANDOFF_BUILD)/final.v $(HANDOFF_ORIGIN), without cells that have no signal pin"; \
	} > $(HANDOFF_MADE)
	@$(HANDOFF_MANIFEST) run > $(HANDOFF_RUN); status=$$?; cat $(HANDOFF_RUN); exit $$status

# Parasitics of each corner. Sign-off extracts the layout itself and times
# those files, so a signed-off level hands them off. ASAP7 has one rules
# file, so every corner carries the same extraction under its own name.
handoff_spef:
	@[ -s $(HANDOFF_RUN) ] || { echo "[handoff] FAIL: no $(HANDOFF_RUN), run handoff_copy first"; exit 1; }
	@for corner in $(HANDOFF_CORNERS); do \
	  case $$corner in slow) key=SS;; typical) key=TT;; fast) key=FF;; esac; \
	  spef=$(DESIGN_NAME)_$$corner.spef; \
	  if grep -q "run: SIGNOFF PASS" $(HANDOFF_RUN); then \
	    from=$(SIGNOFF_OUT)/parasitics/$$key.spef; \
	    note="$$from, the extraction that sign-off timed at $$key, and the same file at every corner because the kit has one rules file"; \
	  else \
	    from=$(HANDOFF_BUILD)/final.spef; \
	    note="$$from, the flow's extraction of the final database, and the same file at every corner because the kit has one rules file"; \
	  fi; \
	  cp $$from $(HANDOFF_DIR)/$$spef || { echo "[handoff] FAIL: no $$from"; exit 1; }; \
	  printf '%s\t%s\t%s\n' $$spef $$corner "$$note" >> $(HANDOFF_MADE); \
	  echo "[handoff] $$spef from $$from"; \
	done

# Netlist with supply pins
handoff_netlist:
	@echo "[handoff] $(LEVEL) netlist with supply pins"
	@HANDOFF_DB=$(HANDOFF_DB) HANDOFF_NETLIST_OUT=$(HANDOFF_DIR)/$(DESIGN_NAME).pg.v \
	  timeout 900 $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(FLOW_COMMON)/handoff_netlist.tcl \
	  > $(HANDOFF_WORK)/netlist.log 2>&1 || { tail -20 $(HANDOFF_WORK)/netlist.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/netlist.log
	@printf '%s\t-\t%s\n' $(DESIGN_NAME).pg.v "written from $(DESIGN_NAME).odb with supply pins (write_verilog -include_pwr_gnd), without cells that have no signal pin" \
	  >> $(HANDOFF_MADE)

# Constraints of each mode, resolved on the built tree, then checked to
# stand alone
handoff_constraints:
	@corner=slow; $(corner_libs); \
	for mode in $(HANDOFF_MODES); do \
	  sdc=constraints/$(LEVEL).sdc; [ $$mode = shift ] && sdc=constraints/$(LEVEL)_shift.sdc; \
	  out=$(DESIGN_NAME)_$$mode.sdc; \
	  echo "[handoff] $(LEVEL) constraints of $$mode"; \
	  SIGNOFF_MODE=$$mode HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBS="$$libs" HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef \
	  HANDOFF_SDC=$$sdc HANDOFF_SDC_OUT=$(HANDOFF_DIR)/$$out \
	    timeout 900 $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(FLOW_COMMON)/handoff_constraints.tcl \
	    > $(HANDOFF_WORK)/constraints_$$mode.log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_$$mode.log; exit 1; }; \
	  printf '%s\t%s\t%s\n' $$out $$mode "$$sdc read in a session of the mode with the built tree, the slow corner and its SPEF, then written by write_sdc" \
	    >> $(HANDOFF_MADE); \
	done
	@$(call sdc_alone,$(HANDOFF_SDCS))

# Check any SDC: make -f tools/handoff.mk handoff_sdc_check HANDOFF_SDCS=FILE
handoff_sdc_check:
	@$(call sdc_alone,$(HANDOFF_SDCS))

# Abstract and timing views. The views are written one corner a session,
# from the functional constraints without port drivers and with the
# corner's SPEF.
handoff_views:
ifneq ($(HANDOFF_VIEWS_$(LEVEL)),)
	@echo "[handoff] $(LEVEL) views from $(HANDOFF_VIEWS_$(LEVEL))"
	@cmp -s $(HANDOFF_VIEWS_$(LEVEL))/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).gds || \
	  { echo "[handoff] FAIL: the views are not of this database, make $(LEVEL:mlse_%=%)_views first"; exit 1; }
	@cp $(HANDOFF_VIEWS_$(LEVEL))/$(DESIGN_NAME).lef $(HANDOFF_DIR)/
	@printf '%s\t-\t%s\n' $(DESIGN_NAME).lef "$(HANDOFF_VIEWS_$(LEVEL)), written from the database by the views target" >> $(HANDOFF_MADE)
	@for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_VIEWS_$(LEVEL))/$(DESIGN_NAME)_$$corner.lib $(HANDOFF_DIR)/ || exit 1; \
	  printf '%s\t%s\t%s\n' $(DESIGN_NAME)_$$corner.lib $$corner \
	    "$(HANDOFF_VIEWS_$(LEVEL)), written alone at the corner by the views target from the constraints without port drivers and final.spef" \
	    >> $(HANDOFF_MADE); \
	done
else
	@echo "[handoff] $(LEVEL) constraints for the views"
	@corner=slow; $(corner_libs); \
	SDC_VIEWS=1 HANDOFF_NO_DRIVERS=1 HANDOFF_DB=$(HANDOFF_DB) HANDOFF_LIBS="$$libs" \
	HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_slow.spef HANDOFF_SDC=$(SDC_FILE) HANDOFF_SDC_OUT=$(HANDOFF_WORK)/views.sdc \
	  timeout 900 $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(FLOW_COMMON)/handoff_constraints.tcl \
	  > $(HANDOFF_WORK)/constraints_views.log 2>&1 || { tail -20 $(HANDOFF_WORK)/constraints_views.log; exit 1; }
	@grep "^handoff:" $(HANDOFF_WORK)/constraints_views.log
	@for corner in $(HANDOFF_CORNERS); do \
	  $(corner_libs); \
	  echo "[handoff] $(LEVEL) views $$corner"; \
	  RESULTS_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_HOME) VIEW_DB=$(DESIGN_NAME).odb VIEW_CORNER=$$corner \
	  VIEW_LIBS="$$libs" VIEW_SDC=$(HANDOFF_WORK)/views.sdc VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.spef \
	  VIEWS_OUT=$(HANDOFF_DIR) \
	    timeout 900 $(LAYPNR) -threads $(HANDOFF_THREADS) -exit $(FLOW_COMMON)/write_views.tcl \
	    > $(HANDOFF_WORK)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(HANDOFF_WORK)/views_$$corner.log; \
	  printf '%s\t%s\t%s\n' $(DESIGN_NAME)_$$corner.lib $$corner \
	    "written alone at the corner from $(DESIGN_NAME).odb, $(SDC_FILE:$(PROJECT_ROOT)/%=%) without port drivers and $(DESIGN_NAME)_$$corner.spef" \
	    >> $(HANDOFF_MADE); \
	done
	@printf '%s\t-\t%s\n' $(DESIGN_NAME).lef "written from $(DESIGN_NAME).odb (write_abstract_lef -bloat_occupied_layers)" >> $(HANDOFF_MADE)
endif

# Spare cells of the level: instance, cell, place, level and grade, and
# after an ECO whether each is used
handoff_spares:
	@python3 scripts/spares.py list --def $(HANDOFF_DIR)/$(DESIGN_NAME).def --level $(LEVEL) --grade $(GRADE) \
	  $(if $(ECO),--state) > $(HANDOFF_DIR)/$(DESIGN_NAME)_spares.tsv
	@printf '%s\t-\t%s\n' $(DESIGN_NAME)_spares.tsv "spare cells listed from $(DESIGN_NAME).def by scripts/spares.py" \
	  >> $(HANDOFF_MADE)

# Read each view back beside the netlist, and hold the fast corner's
# clock-to-output under the slow one's
handoff_check:
	@python3 scripts/check_views.py $(foreach corner,$(HANDOFF_CORNERS),--$(corner) $(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).lib) \
	  | sed 's/^/[handoff] /'; exit $${PIPESTATUS[0]}
	@for corner in $(HANDOFF_CORNERS); do \
	  $(corner_libs); \
	  DESIGN_NAME=$(DESIGN_NAME) CHECK_CORNER=$$corner CHECK_OUTPUT=$(HANDOFF_OUTPUT_$(LEVEL)) \
	  CHECK_VIEW=$(HANDOFF_DIR)/$(DESIGN_NAME)_$$corner.lib CHECK_LIBS="$$libs" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  CHECK_WORK=$(HANDOFF_WORK) timeout 600 sta -no_splash -exit scripts/handoff_check.tcl \
	    > $(HANDOFF_WORK)/check_$$corner.log 2>&1; status=$$?; \
	  grep "^check:" $(HANDOFF_WORK)/check_$$corner.log || tail -5 $(HANDOFF_WORK)/check_$$corner.log; \
	  [ $$status = 0 ] || exit 1; \
	done
	@slow="$$(sed -n 's/^check: .* rise \([0-9.]*\) fall \([0-9.]*\) ps$$/\1 \2/p' $(HANDOFF_WORK)/check_slow.log)"; \
	fast="$$(sed -n 's/^check: .* rise \([0-9.]*\) fall \([0-9.]*\) ps$$/\1 \2/p' $(HANDOFF_WORK)/check_fast.log)"; \
	if echo $$slow $$fast | awk 'NF == 4 && $$3 < $$1 && $$4 < $$2 { ok = 1 } END { exit !ok }'; then \
	  echo "[handoff] clock to $(HANDOFF_OUTPUT_$(LEVEL)), rise and fall: fast $$fast ps under slow $$slow ps"; \
	else \
	  echo "[handoff] FAIL: clock to $(HANDOFF_OUTPUT_$(LEVEL)), rise and fall: fast $$fast ps, slow $$slow ps"; exit 1; \
	fi

# All steps in this order, then the manifest of the folder. Each step can
# also run alone on the folder that the earlier ones left.
.NOTPARALLEL:
handoff: handoff_copy handoff_spef handoff_netlist handoff_constraints handoff_views handoff_spares handoff_check
	@$(HANDOFF_MANIFEST) write --folder $(HANDOFF_DIR) --made $(HANDOFF_MADE)
	@echo "[handoff] $(LEVEL) done"
