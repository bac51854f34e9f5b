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
# any failure fails the target.
.PHONY: top_checks flat_timing top_signoff
TOP_RECORDS = $(TOP_BUILD)/records
top_checks: top_final
	@mkdir -p $(TOP_RECORDS)
	@failed=""; \
	echo "[top checks] channels, pins, macro orientation, taps and layers"; \
	python3 scripts/top_checks.py --def $(TOP_BUILD)/final.def --tile-lef $(TILE_BUILD)/views/mlse_tile.lef \
	  --config flow/mlse_top/config.mk | tee $(TOP_RECORDS)/top_checks.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed layout"; \
	echo "[top checks] spare cells"; \
	$(MAKE) --no-print-directory top_floorplan_def || failed="$$failed floorplan_def"; \
	python3 scripts/spares.py check --floorplan-def $(TOP_BUILD)/floorplan.def --def $(TOP_BUILD)/final.def \
	  | tee $(TOP_RECORDS)/spares.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed spares"; \
	echo "[top checks] SLVT share"; \
	python3 scripts/slvt_share.py $(TOP_BUILD)/final.def | tee $(TOP_RECORDS)/slvt_share.txt; \
	  [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed slvt"; \
	echo "[top checks] clock skew and insertion delay"; \
	python3 scripts/clock_record.py $(TOP_BUILD)/reports/final_func_skew.txt $(TOP_BUILD)/reports/final_shift_skew.txt \
	  | tee $(TOP_RECORDS)/clock.txt; [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed clock"; \
	echo "[top checks] scan shift and outputs after reset"; \
	$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=mlse_top sims | tee $(TOP_RECORDS)/sims.txt; \
	  [ $${PIPESTATUS[0]} = 0 ] || failed="$$failed sims"; \
	if [ -n "$$failed" ]; then echo "[top checks] FAIL:$$failed"; exit 1; fi; \
	echo "[top checks] all passed"

flat_timing:
	@$(MAKE) --no-print-directory -f tools/flow.mk LEVEL=mlse_top flat_timing

TOP_SIGNOFF_ARGS ?= -j 6
top_signoff: top_final
	@status=0; \
	signoff run signoff/mlse_top$(GRADE_SUFFIX).toml $(TOP_SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory top_checks || status=1; \
	$(MAKE) --no-print-directory flat_timing || status=1; \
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

# Hand-off folders of both levels, from the databases that sign-off passed.
# HANDOFF_ALLOW_UNSIGNED=1 writes them for a level without a passing run.
.PHONY: handoff
handoff:
	@$(MAKE) --no-print-directory -f tools/handoff.mk LEVEL=mlse_tile handoff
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
	@echo "make handoff [HANDOFF_ALLOW_UNSIGNED=1]"
	@echo "GRADE=1125 (1.125 GHz product, default) or GRADE=1250 (1.25 GHz grade) on any target"
