# Osage-MLSE build

.DEFAULT_GOAL := help
SHELL := /bin/bash

# Speed grade: GRADE=1125 (the 1.125 GHz product, default) or GRADE=1250
# (the 1.25 GHz grade); every target below builds and signs off that grade
include flow/grade.mk
TOP_BUILD = $(GRADE_BUILD)/mlse_top
TILE_BUILD = $(GRADE_BUILD)/mlse_tile

# Tile and top targets run the level's flow in a make of its own
tile_%:
	@$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=mlse_tile $*

top_%:
	@$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=mlse_top $*

# Top after routing: its own checks, flat timing with the tiles, and the
# full sign-off run followed by both. Every check of top_checks runs, and
# any failure fails the target. ECO=NAME points top_checks and flat_timing
# at the ECO'd top of eco/NAME in TOP_BUILD/eco/NAME, taken as it stands
# with the base's floorplan, and they write their records beside it (or
# under CHECKS_OUT=DIR). The spare check then lets the spares that the ECO
# used be wired, and the spares used and the masks changed are listed.
.PHONY: top_checks flat_timing top_signoff
TOP_LAYOUT = $(if $(ECO),$(TOP_BUILD)/eco/$(ECO),$(TOP_BUILD))
TOP_RECORDS = $(or $(CHECKS_OUT),$(TOP_LAYOUT))/records
TOP_SKEW = $(if $(ECO),$(TOP_LAYOUT)/reports/meco,$(TOP_BUILD)/reports/final)
TOP_FLOORPLAN = $(if $(ECO),top_floorplan_present,top_floorplan_def)
top_checks: $(if $(ECO),top_eco_present,top_final)
	@mkdir -p $(TOP_RECORDS)
	@failed=""; \
	echo "[top checks] channels, pins, macro orientation, taps and layers"; \
	python3 scripts/top_checks.py --def $(TOP_LAYOUT)/final.def --tile-lef $(TILE_BUILD)/views/mlse_tile.lef \
	  --config flow/mlse_top/config.mk | tee $(TOP_RECORDS)/top_checks.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed layout"; \
	echo "[top checks] spare cells"; \
	$(MAKE) --no-print-directory $(TOP_FLOORPLAN) || failed="$$failed floorplan_def"; \
	python3 scripts/spares.py check $(if $(ECO),--eco) --floorplan-def $(TOP_BUILD)/floorplan.def --def $(TOP_LAYOUT)/final.def \
	  | tee $(TOP_RECORDS)/spares.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed spares"; \
	$(if $(ECO),$(top_eco_reports)) \
	echo "[top checks] SLVT share"; \
	python3 scripts/slvt_share.py $(TOP_LAYOUT)/final.def | tee $(TOP_RECORDS)/slvt_share.txt; \
	  [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed slvt"; \
	echo "[top checks] clock skew and insertion delay"; \
	python3 scripts/clock_record.py $(TOP_SKEW)_func_skew.txt $(TOP_SKEW)_shift_skew.txt \
	  | tee $(TOP_RECORDS)/clock.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed clock"; \
	echo "[top checks] scan shift and outputs after reset"; \
	$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=mlse_top sims | tee $(TOP_RECORDS)/sims.txt; \
	  [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed sims"; \
	if [ -n "$$failed" ]; then echo "[top checks] FAIL:$$failed"; exit 1; fi; \
	echo "[top checks] all passed"

# ECO'd top only: the spares that the ECO used, group by group, and the
# shapes that it changed on each mask
define top_eco_reports
echo "[top checks] spares used by the ECO"; \
python3 scripts/spares.py usage --base $(TOP_BUILD)/final.def --eco $(TOP_LAYOUT)/final.def \
  | tee $(TOP_RECORDS)/spares_used.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed spares_used"; \
echo "[top checks] masks changed by the ECO"; \
$(or $(PYTHON_EXE),python3) scripts/eco_masks.py --base $(TOP_BUILD)/final.gds --eco $(TOP_LAYOUT)/final.gds \
  | tee $(TOP_RECORDS)/masks.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed masks";
endef

.PHONY: top_eco_present top_floorplan_present
top_eco_present:
	@for type in def gds v spef; do [ -s $(TOP_LAYOUT)/final.$$type ] || \
	  { echo "[top checks] no ECO'd layout $(TOP_LAYOUT)/final.$$type, make top_meco ECO=$(ECO) first"; exit 1; }; done
	@[ -s $(TOP_BUILD)/final.def ] && [ -s $(TOP_BUILD)/final.gds ] || \
	  { echo "[top checks] no routed base in $(TOP_BUILD)"; exit 1; }

top_floorplan_present:
	@[ -s $(TOP_BUILD)/floorplan.def ] || { echo "[top checks] no floorplan $(TOP_BUILD)/floorplan.def of the base"; exit 1; }

flat_timing:
	@$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=mlse_top flat_timing

TOP_SIGNOFF_ARGS ?= -j 6
top_signoff: top_final
	@status=0; \
	signoff run signoff/mlse_top$(GRADE_SUFFIX).toml $(TOP_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory top_checks ECO= || status=1; \
	$(MAKE) --no-print-directory flat_timing ECO= || status=1; \
	exit $$status

# Landing checks, in three groups side by side: the model's self-tests and
# cases, the sign-off groups that need only the sources at each level, and
# the flow through placement with its proof, early sign-off and floorplan
# check, then the tile's views and the top's synthesis and early sign-off on
# them. The two levels' sign-off runs share one testbench build, so they
# run one after the other. The 1.25 GHz grade's configurations and design
# files are validated, and checked for the lock and the design; its bench
# runs at the grade's clock in its full sign-off.
CI_GROUPS = ci_model ci_function ci_flow

.PHONY: ci $(CI_GROUPS)
ci:
	@$(MAKE) --no-print-directory -j3 --output-sync=target $(CI_GROUPS)
	@echo "ci: $(words $(CI_GROUPS)) passed, 0 failed"

ci_model:
	python3 -m unittest discover -s tests -v
	python3 model/gen_cases.py --check
	python3 scripts/grade_designs.py --check
	python3 scripts/eco_designs.py --check
	for config in signoff/*.toml; do signoff validate $$config || exit 1; done

ci_function:
	signoff run signoff/mlse_top.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/mlse_top
	signoff run signoff/mlse_tile.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/mlse_tile
	signoff run signoff/mlse_top_1250.toml --only lock,design -j 8 --out build/ci/mlse_top_1250
	signoff run signoff/mlse_tile_1250.toml --only lock,design -j 8 --out build/ci/mlse_tile_1250

ci_flow:
	$(MAKE) --no-print-directory -j1 tile_synth tile_place tile_equiv tile_early tile_check tile_views top_synth top_early_synth

# Both levels from the sources to GDS, each with its full sign-off run and
# its own checks, the top's with flat timing. RELEASE=1 runs both sign-off
# runs against the release bars.
.PHONY: signoff
SIGNOFF_RELEASE = $(if $(filter 1,$(RELEASE)),--release)
signoff:
	$(MAKE) --no-print-directory tile_signoff SIGNOFF_ARGS="$(SIGNOFF_RELEASE)"
	$(MAKE) --no-print-directory tile_views
	$(MAKE) --no-print-directory top_signoff TOP_SIGNOFF_ARGS="$(TOP_SIGNOFF_ARGS) $(SIGNOFF_RELEASE)"

# Release of a metal-only ECO on the top, from an empty build folder: the
# tile with its full sign-off and its views, the base top to its final
# layout without a sign-off of its own, the ECO, the request's directed
# test where it has one, the full sign-off of the ECO'd top with the
# request's bench, and the top's own checks and flat timing on the ECO'd
# top. Every step runs, and any failure fails the target at the end.
# RELEASE=1 holds both sign-off runs to the release bars. The steps run
# through RELEASE_MAKE, not a direct make call, so that make -n prints them
# without running any.
.PHONY: release_eco
RELEASE_MAKE = $(MAKE) --no-print-directory
ECO_LEVEL = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["level"])' \
  eco/$(ECO)/request.toml 2>/dev/null)
release_eco:
	@[ -n "$(ECO)" ] && [ "$(ECO_LEVEL)" = mlse_top ] || \
	  { echo "[release] ECO must name a request on mlse_top in eco/, not '$(ECO)' ($(or $(ECO_LEVEL),no level))"; exit 1; }
	@failed=""; \
	echo "[release] tile with its full sign-off"; \
	$(RELEASE_MAKE) tile_signoff SIGNOFF_ARGS="$(SIGNOFF_RELEASE)" || failed="$$failed tile_signoff"; \
	echo "[release] tile views"; \
	$(RELEASE_MAKE) tile_views || failed="$$failed tile_views"; \
	echo "[release] base top to its final layout"; \
	$(RELEASE_MAKE) top_final || failed="$$failed top_final"; \
	$(RELEASE_MAKE) top_floorplan_def || failed="$$failed top_floorplan_def"; \
	echo "[release] metal-only ECO $(ECO) on the base top"; \
	$(RELEASE_MAKE) top_meco || failed="$$failed top_meco"; \
	if [ -d eco/$(ECO)/test ]; then \
	  echo "[release] directed test of $(ECO)"; \
	  $(RELEASE_MAKE) top_meco_sim || failed="$$failed top_meco_sim"; \
	else \
	  echo "[release] note: eco/$(ECO) has no test/, so no directed test runs"; \
	fi; \
	echo "[release] full sign-off of the ECO'd top"; \
	$(RELEASE_MAKE) top_meco_signoff_full || failed="$$failed top_meco_signoff_full"; \
	echo "[release] own checks of the ECO'd top"; \
	$(RELEASE_MAKE) top_checks || failed="$$failed top_checks"; \
	echo "[release] flat timing of the ECO'd top"; \
	$(RELEASE_MAKE) flat_timing || failed="$$failed flat_timing"; \
	if [ -n "$$failed" ]; then echo "[release] $(ECO) FAIL:$$failed"; exit 1; fi; \
	echo "[release] $(ECO) passed every step; make handoff ECO=$(ECO) hands it off"

# Hand-off folders of both levels, from the databases that sign-off passed.
# HANDOFF_ALLOW_UNSIGNED=1 writes them for a level without a passing run.
# ECO=NAME hands off the ECO'd top of a request on the top, with the sign-off
# run of the ECO'd layout, and the tile as it is.
.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory -f tools/handoff.mk LEVEL=mlse_tile ECO= handoff
	@$(MAKE) --no-print-directory -f tools/handoff.mk LEVEL=mlse_top handoff

# Layout pictures of both routed levels, committed in doc/images
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
.PHONY: pictures
pictures:
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="" PICTURE_DEF=$(TILE_BUILD)/final.def \
	  PICTURE_WIDTH=500 PICTURE_PNG=doc/images/mlse_tile$(GRADE_SUFFIX).png openroad -no_init -exit scripts/layout_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram7_128x64.lef $(TILE_BUILD)/views/mlse_tile.lef" \
	  PICTURE_DEF=$(TOP_BUILD)/final.def PICTURE_WIDTH=500 PICTURE_PNG=doc/images/mlse_top$(GRADE_SUFFIX).png openroad -no_init -exit scripts/layout_picture.tcl

.PHONY: help
help:
	@echo "make tile_synth | tile_place | tile_equiv | tile_early | tile_check"
	@echo "make tile_cts | tile_grt | tile_route | tile_final | tile_views | tile_checks | tile_signoff"
	@echo "make top_synth  | top_place  | top_equiv | top_early  | top_check"
	@echo "make top_cts | top_grt | top_route | top_final | top_bumps | top_checks | flat_timing | top_signoff"
	@echo "make signoff [RELEASE=1] | ci | pictures"
	@echo "make handoff [HANDOFF_ALLOW_UNSIGNED=1] [ECO=NAME]"
	@echo "make tile_meco | top_meco | tile_meco_sim | top_meco_sim | tile_meco_signoff | top_meco_signoff ECO=NAME"
	@echo "make top_meco_signoff_full ECO=NAME [RELEASE=1]    every sign-off group on the ECO'd top, bench included"
	@echo "make top_checks | flat_timing ECO=NAME [CHECKS_OUT=DIR]    the top's checks on the ECO'd top"
	@echo "make release_eco ECO=NAME [RELEASE=1]    tile, base top and the ECO'd top, signed off and checked"
	@echo "GRADE=1125 (1.125 GHz product, default) or GRADE=1250 (1.25 GHz grade) on any target"
