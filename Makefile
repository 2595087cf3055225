# Rasalgethi-PSR build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 8
export NUM_THREADS
export TMPDIR := /tmp

# Every level and stage runs at one fixed thread count, because the placer and routers give the
# same result only at the same count. The count is part of every stage's key.
FLOW_THREADS := 8

LANE := build/psr_lane
TOP := build/psr_top
OPENROAD_LANE := NUM_THREADS=$(FLOW_THREADS) openroad -no_init -threads $(FLOW_THREADS) -exit
OPENROAD_TOP := NUM_THREADS=$(FLOW_THREADS) openroad -no_init -threads $(FLOW_THREADS) -exit
YOSYS := yosys -c
# RECORD=--record renews runs/signoff.csv from the sign-off runs of `make signoff`.
RECORD ?=
SIGNOFF := signoff run -j $(NUM_THREADS) $(RECORD)

# RTL file lists, from the design descriptions
rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# kit views
KIT_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
KIT_GDS := $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist
SRAM_LEF := $(foreach name,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(name).lef)
SRAM_GDS := $(foreach name,$(SRAMS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(name).gds)

# A stage runs again when the content of its inputs changes. The bench part of a design
# description is not an input, so the design files alone are hashed. Each stage's key file holds a
# hash of its inputs and is rewritten only when that hash changes, so make's date test on
# the key stands for a content test.
define stage_key
	@mkdir -p $(@D)/logs
	@(sha256sum $(1); echo "threads $(FLOW_THREADS)") | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F:.key=) changed"; fi
endef

.PHONY: all lane top lane-synth lane-floorplan lane-place lane-place-abstract lane-cts lane-route lane-eco lane-final lane-gds lane-abstract \
	top-synth top-floorplan top-place top-cts top-route top-eco top-final top-gds top-abstract handoff signoff lane-signoff scan-shift scan-shift-broken checks-negative \
	check-lane check-top lane-route-trial top-route-trial early pictures ci vectors clean-lane clean-top FORCE

all: lane top

# lane stages
LANE_VIEWS = $(1)/psr_lane.lef $(1)/psr_lane_slow.lib $(1)/psr_lane_typ.lib $(1)/psr_lane_fast.lib

lane: lane-gds lane-abstract
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-place: $(LANE)/3_place.odb
lane-place-abstract: $(call LANE_VIEWS,$(LANE)/place_views)
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb
lane-eco: $(LANE)/5_3_eco.odb
lane-final: $(LANE)/6_final.odb
lane-gds: $(LANE)/6_final.gds
lane-abstract: $(call LANE_VIEWS,$(LANE))

$(LANE)/1_synth.key: FORCE
	$(call stage_key,$(call rtl_files,psr_lane) flow/synth.tcl flow/lib/kit.tcl flow/psr_lane/setup.tcl)

$(LANE)/1_synth.v: $(LANE)/1_synth.key
	DESIGN=psr_lane OUT=$(LANE) $(YOSYS) flow/synth.tcl > $(LANE)/logs/1_synth.log 2>&1 || (tail -20 $(LANE)/logs/1_synth.log; false)
	@grep -A3 "Chip area" $(LANE)/reports/synth_stat.txt

$(LANE)/2_floorplan.key: $(LANE)/1_synth.v FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_lane/setup.tcl flow/psr_lane/floorplan.tcl constraints/psr_lane/func.sdc)

$(LANE)/2_floorplan.odb: $(LANE)/2_floorplan.key
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/psr_lane/floorplan.tcl 2>&1 | tee $(LANE)/logs/2_floorplan.log | grep --line-buffered -E "^(floorplan|check|report|Error)"

$(LANE)/3_place.key: $(LANE)/2_floorplan.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_lane/setup.tcl flow/place.tcl constraints/psr_lane/func.sdc)

$(LANE)/3_place.odb: $(LANE)/3_place.key
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/place.tcl 2>&1 | tee $(LANE)/logs/3_place.log | grep --line-buffered -E "^(place|scan|check|report|Error)"

# Placed views serve a top placed ahead of the lane's routing (make ci).
LANE_PLACE_VIEWS := $(LANE)/place_views

$(LANE)/4_abstract.key: $(LANE)/3_place.odb FORCE
	$(call stage_key,$< flow/lib/kit.tcl flow/psr_lane/setup.tcl flow/abstract.tcl constraints/psr_lane/func.sdc)

$(LANE_PLACE_VIEWS)/psr_lane.lef: $(LANE)/4_abstract.key
	DESIGN=psr_lane OUT=$(LANE) STAGE=3_place VIEWS=$(@D) VIEW=lef $(OPENROAD_LANE) flow/abstract.tcl > $(LANE)/logs/4_abstract_lef.log 2>&1
	@tail -1 $(LANE)/logs/4_abstract_lef.log

$(LANE_PLACE_VIEWS)/psr_lane_%.lib: $(LANE)/4_abstract.key
	DESIGN=psr_lane OUT=$(LANE) STAGE=3_place VIEWS=$(@D) VIEW=$* $(OPENROAD_LANE) flow/abstract.tcl > $(LANE)/logs/4_abstract_$*.log 2>&1
	@tail -1 $(LANE)/logs/4_abstract_$*.log

# clock tree, routing and the final layout
$(LANE)/4_cts.key: $(LANE)/3_place.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_lane/setup.tcl flow/psr_lane/backend.tcl flow/cts.tcl constraints/psr_lane/func.sdc)

$(LANE)/4_cts.odb: $(LANE)/4_cts.key
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/cts.tcl 2>&1 | tee $(LANE)/logs/4_cts.log | grep --line-buffered -E "^(cts|check|report|Error)"

$(LANE)/5_1_global.key: $(LANE)/4_cts.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_lane/setup.tcl flow/psr_lane/backend.tcl flow/global_route.tcl constraints/psr_lane/func.sdc)

$(LANE)/5_1_global.odb: $(LANE)/5_1_global.key
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/global_route.tcl 2>&1 | tee $(LANE)/logs/5_1_global.log | grep --line-buffered -E "^(route|check|report|Error)"

$(LANE)/5_route.key: $(LANE)/5_1_global.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_lane/setup.tcl flow/psr_lane/backend.tcl flow/detail_route.tcl constraints/psr_lane/func.sdc)

$(LANE)/5_route.odb: $(LANE)/5_route.key
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/detail_route.tcl 2>&1 | tee $(LANE)/logs/5_2_detail.log | grep --line-buffered -E "^(route|check|report|Error|\[ERROR)"

$(LANE)/5_3_eco.key: $(LANE)/5_route.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_lane/setup.tcl flow/psr_lane/backend.tcl flow/eco.tcl flow/psr_lane/eco.tcl constraints/psr_lane/func.sdc constraints/psr_lane/budgets.sdc)

$(LANE)/5_3_eco.odb: $(LANE)/5_3_eco.key
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/eco.tcl 2>&1 | tee $(LANE)/logs/5_3_eco.log | grep --line-buffered -E "^(eco|check|report|Error|\[ERROR)"

$(LANE)/6_final.key: $(LANE)/5_3_eco.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_lane/setup.tcl flow/psr_lane/backend.tcl flow/finish.tcl constraints/psr_lane/func.sdc)

$(LANE)/6_final.odb: $(LANE)/6_final.key
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/finish.tcl 2>&1 | tee $(LANE)/logs/6_final.log | grep --line-buffered -E "^(finish|check|report|Error)"

# The GDS and the views are keyed on content like the stages, so that a new checkout over a kept
# build folder does not make them again.
$(LANE)/6_gds.key: $(LANE)/6_final.odb FORCE
	$(call stage_key,$< flow/gds.py)

$(LANE)/6_final.gds: $(LANE)/6_gds.key
	klayout -zz -r flow/gds.py -rd def_file=$(LANE)/6_final.def -rd design=psr_lane -rd lef_files="$(KIT_TECH_LEF) $(KIT_LEF) $(SRAM_LEF)" \
		-rd gds_files="$(KIT_GDS) $(SRAM_GDS)" -rd out=$@ 2>&1 | tee $(LANE)/logs/6_gds.log | grep -E "^gds"

# Write each timing view in a session of its own, from the routed lane and its extracted wires.
$(LANE)/7_abstract.key: $(LANE)/6_final.odb FORCE
	$(call stage_key,$< flow/lib/kit.tcl flow/psr_lane/setup.tcl flow/abstract.tcl constraints/psr_lane/func.sdc)

$(LANE)/psr_lane.lef: $(LANE)/7_abstract.key
	DESIGN=psr_lane OUT=$(LANE) STAGE=6_final VIEWS=$(@D) VIEW=lef $(OPENROAD_LANE) flow/abstract.tcl > $(LANE)/logs/7_abstract_lef.log 2>&1
	@tail -1 $(LANE)/logs/7_abstract_lef.log

$(LANE)/psr_lane_%.lib: $(LANE)/7_abstract.key
	DESIGN=psr_lane OUT=$(LANE) STAGE=6_final VIEWS=$(@D) VIEW=$* $(OPENROAD_LANE) flow/abstract.tcl > $(LANE)/logs/7_abstract_$*.log 2>&1
	@tail -1 $(LANE)/logs/7_abstract_$*.log

# top stages
# The top reads the routed lane's views. make ci places it on the placed lane's views instead.
LANE_VIEWS_DIR ?= $(LANE)
export LANE_VIEWS_DIR
TOP_LANE_VIEWS = $(call LANE_VIEWS,$(LANE_VIEWS_DIR))

top: top-gds top-abstract
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-place: $(TOP)/3_place.odb
top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-eco: $(TOP)/5_3_eco.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-abstract: $(TOP)/psr_top.lef $(TOP)/psr_top_slow.lib $(TOP)/psr_top_typ.lib $(TOP)/psr_top_fast.lib

$(TOP)/1_synth.key: FORCE
	$(call stage_key,$(call rtl_files,psr_top) flow/synth.tcl flow/lib/kit.tcl flow/psr_top/setup.tcl)

$(TOP)/1_synth.v: $(TOP)/1_synth.key
	DESIGN=psr_top OUT=$(TOP) $(YOSYS) flow/synth.tcl > $(TOP)/logs/1_synth.log 2>&1 || (tail -20 $(TOP)/logs/1_synth.log; false)
	@grep -A3 "Chip area" $(TOP)/reports/synth_stat.txt

$(TOP)/2_floorplan.key: $(TOP)/1_synth.v $(TOP_LANE_VIEWS) FORCE
	$(call stage_key,$(filter-out FORCE,$^) $(FLOW_LIB) flow/psr_top/setup.tcl flow/psr_top/floorplan.tcl constraints/psr_top/func.sdc)

$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.key
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/psr_top/floorplan.tcl 2>&1 | tee $(TOP)/logs/2_floorplan.log | grep --line-buffered -E "^(floorplan|check|report|Error)"

$(TOP)/3_place.key: $(TOP)/2_floorplan.odb $(TOP_LANE_VIEWS) FORCE
	$(call stage_key,$(filter-out FORCE,$^) $(FLOW_LIB) flow/psr_top/setup.tcl flow/place.tcl constraints/psr_top/func.sdc)

$(TOP)/3_place.odb: $(TOP)/3_place.key
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/place.tcl 2>&1 | tee $(TOP)/logs/3_place.log | grep --line-buffered -E "^(place|scan|check|report|Error)"

$(TOP)/4_cts.key: $(TOP)/3_place.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_top/setup.tcl flow/psr_top/backend.tcl flow/cts.tcl constraints/psr_top/func.sdc)

$(TOP)/4_cts.odb: $(TOP)/4_cts.key
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/cts.tcl 2>&1 | tee $(TOP)/logs/4_cts.log | grep --line-buffered -E "^(cts|check|report|Error)"

$(TOP)/5_1_global.key: $(TOP)/4_cts.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_top/setup.tcl flow/psr_top/backend.tcl flow/global_route.tcl constraints/psr_top/func.sdc)

$(TOP)/5_1_global.odb: $(TOP)/5_1_global.key
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/global_route.tcl 2>&1 | tee $(TOP)/logs/5_1_global.log | grep --line-buffered -E "^(route|check|report|Error)"

$(TOP)/5_route.key: $(TOP)/5_1_global.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_top/setup.tcl flow/psr_top/backend.tcl flow/detail_route.tcl constraints/psr_top/func.sdc)

$(TOP)/5_route.odb: $(TOP)/5_route.key
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/detail_route.tcl 2>&1 | tee $(TOP)/logs/5_2_detail.log | grep --line-buffered -E "^(route|check|report|Error|\[ERROR)"

$(TOP)/5_3_eco.key: $(TOP)/5_route.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_top/setup.tcl flow/psr_top/backend.tcl flow/eco.tcl flow/psr_top/eco.tcl constraints/psr_top/func.sdc)

$(TOP)/5_3_eco.odb: $(TOP)/5_3_eco.key
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/eco.tcl 2>&1 | tee $(TOP)/logs/5_3_eco.log | grep --line-buffered -E "^(eco|check|report|Error|\[ERROR)"

$(TOP)/6_final.key: $(TOP)/5_3_eco.odb FORCE
	$(call stage_key,$< $(FLOW_LIB) flow/psr_top/setup.tcl flow/psr_top/backend.tcl flow/finish.tcl constraints/psr_top/func.sdc)

$(TOP)/6_final.odb: $(TOP)/6_final.key
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/finish.tcl 2>&1 | tee $(TOP)/logs/6_final.log | grep --line-buffered -E "^(finish|check|report|Error)"

# The lane's own GDS comes first, so that its cells and vias stand as routed there.
$(TOP)/6_gds.key: $(TOP)/6_final.odb $(LANE)/6_final.gds $(LANE)/psr_lane.lef FORCE
	$(call stage_key,$(filter-out FORCE,$^) flow/gds.py)

$(TOP)/6_final.gds: $(TOP)/6_gds.key
	klayout -zz -r flow/gds.py -rd def_file=$(TOP)/6_final.def -rd design=psr_top \
		-rd lef_files="$(KIT_TECH_LEF) $(KIT_LEF) $(SRAM_LEF) $(LANE)/psr_lane.lef" \
		-rd gds_files="$(LANE)/6_final.gds $(KIT_GDS) $(SRAM_GDS)" -rd blocks=psr_lane -rd out=$@ 2>&1 | tee $(TOP)/logs/6_gds.log | grep -E "^gds"

$(TOP)/7_abstract.key: $(TOP)/6_final.odb FORCE
	$(call stage_key,$< flow/lib/kit.tcl flow/psr_top/setup.tcl flow/abstract.tcl constraints/psr_top/func.sdc)

$(TOP)/psr_top.lef: $(TOP)/7_abstract.key
	DESIGN=psr_top OUT=$(TOP) STAGE=6_final VIEWS=$(@D) VIEW=lef $(OPENROAD_TOP) flow/abstract.tcl > $(TOP)/logs/7_abstract_lef.log 2>&1
	@tail -1 $(TOP)/logs/7_abstract_lef.log

$(TOP)/psr_top_%.lib: $(TOP)/7_abstract.key
	DESIGN=psr_top OUT=$(TOP) STAGE=6_final VIEWS=$(@D) VIEW=$* $(OPENROAD_TOP) flow/abstract.tcl > $(TOP)/logs/7_abstract_$*.log 2>&1
	@tail -1 $(TOP)/logs/7_abstract_$*.log

# Flush every scan chain of each routed level, and once through a broken chain, which must fail.
scan-shift: $(LANE)/6_final.odb $(TOP)/6_final.odb
	python3 tests/scan/scan_shift.py $(LANE)/6_final.odb
	python3 tests/scan/scan_shift.py $(TOP)/6_final.odb

scan-shift-broken: $(LANE)/6_final.odb
	! python3 tests/scan/scan_shift.py $(LANE)/6_final.odb --inject-break tie

# The project's own checks, each once on a planted fault, which must fail
checks-negative:
	checks/negative.sh build/signoff/psr_lane build/signoff/psr_top

# Hand-off kit: the views of both levels, the lane's port budgets and the flat timing reports
HANDOFF := build/handoff

handoff: lane top
	flow/handoff.sh $(LANE) $(TOP) $(HANDOFF)

# Sign-off of every level from its GDS, then the project's own checks. The lane's sign-off runs
# beside the top's build, at 4 jobs so that it and the top's 8 threads fit the machine. Every step
# runs, and the target fails at the end if any did.
LANE_SIGNOFF := signoff run -j 4 $(RECORD) signoff/psr_lane.toml
LANE_RELEASE := signoff run -j 4 signoff/psr_lane.toml --release --out build/signoff/release_lane
TOP_RELEASE := signoff run -j $(NUM_THREADS) signoff/psr_top.toml --release --out build/signoff/release_top

# The lane's release run follows its sign-off, so that both run beside the top's build.
lane-signoff: lane
	@mkdir -p build/signoff; start=$$(date +%s); \
	if $(LANE_SIGNOFF) > build/signoff/psr_lane.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "signoff: $$result in $$(( $$(date +%s) - start )) s: $(LANE_SIGNOFF)" > build/signoff/psr_lane.result; \
	start=$$(date +%s); \
	if $(LANE_RELEASE) > build/signoff/release_lane.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "signoff: $$result in $$(( $$(date +%s) - start )) s: $(LANE_RELEASE)" > build/signoff/release_lane.result

SIGNOFF_STEPS := \
	"$(SIGNOFF) signoff/psr_top.toml" \
	"$(TOP_RELEASE)" \
	"checks/run_all.sh build/signoff/psr_lane build/signoff/psr_top" \
	"$(MAKE) --no-print-directory scan-shift" \
	"$(MAKE) --no-print-directory scan-shift-broken" \
	"bash tests/xcheck.sh"

signoff:
	@rm -f build/signoff/psr_lane.result build/signoff/release_lane.result
	@$(MAKE) --no-print-directory -j2 lane-signoff handoff
	@passed=0; failed=0; \
	for level in psr_lane release_lane; do \
		echo "signoff: build/signoff/$$level.log, beside the top's build"; \
		tail -n 40 build/signoff/$$level.log; \
		if grep -q "^signoff: passed" build/signoff/$$level.result 2> /dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		cat build/signoff/$$level.result 2> /dev/null || echo "signoff: FAILED, no result: $$level"; \
	done; \
	for step in $(SIGNOFF_STEPS); do \
		echo "signoff: $$step"; \
		start=$$(date +%s); \
		if eval "$$step"; then passed=$$((passed + 1)); result=passed; else failed=$$((failed + 1)); result=FAILED; fi; \
		echo "signoff: $$result in $$(( $$(date +%s) - start )) s: $$step"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# floorplan and scan targets of the placed levels
check-lane: $(LANE)/3_place.odb
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/check_floorplan.tcl 2>&1 | tee $(LANE)/logs/check_floorplan.log | grep --line-buffered -E "^(target|Error)"

check-top: $(TOP)/3_place.odb
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/check_floorplan.tcl 2>&1 | tee $(TOP)/logs/check_floorplan.log | grep --line-buffered -E "^(target|Error)"

# Route each placed level globally, with the detailed router's layer adjustments, to judge congestion.
lane-route-trial: $(LANE)/3_place.odb
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/route_trial.tcl 2>&1 | tee $(LANE)/logs/4_route_trial.log | grep --line-buffered -E "^(route|Total|Error)"

top-route-trial: $(TOP)/3_place.odb
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/route_trial.tcl 2>&1 | tee $(TOP)/logs/4_route_trial.log | grep --line-buffered -E "^(route|Total|Error)"

# placement pictures, committed under runs

pictures: runs/psr_lane_place.png runs/psr_top_place.png runs/psr_lane_final.png runs/psr_top_final.png

# routed levels, metal layers only, from their GDS
runs/psr_lane_final.png: $(LANE)/6_final.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd png=$@ -rd pixels=700

runs/psr_top_final.png: $(TOP)/6_final.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd png=$@ -rd pixels=2000

runs/psr_lane_place.png: $(LANE)/3_place.odb flow/picture.py
	DESIGN=psr_lane OUT=$(LANE) $(OPENROAD_LANE) flow/write_def.tcl 2>&1 | grep -E "^(picture|Error)"
	klayout -zz -r flow/picture.py -rd def_file=$(LANE)/3_place.def -rd lef_files="$(KIT_LEF) $(SRAM_LEF)" -rd png=$@ -rd pixels=1000

runs/psr_top_place.png: $(TOP)/3_place.odb flow/picture.py
	DESIGN=psr_top OUT=$(TOP) $(OPENROAD_TOP) flow/write_def.tcl 2>&1 | grep -E "^(picture|Error)"
	klayout -zz -r flow/picture.py -rd def_file=$(TOP)/3_place.def -rd lef_files="$(KIT_LEF) $(SRAM_LEF) $(LANE)/psr_lane.lef" -rd png=$@ -rd pixels=2400

# constraints and taps of every level before routing
early: $(LANE)/3_place.odb $(TOP)/3_place.odb
	$(SIGNOFF) signoff/psr_lane.toml --early $(LANE)/3_place.odb
	$(SIGNOFF) signoff/psr_top.toml --early $(TOP)/3_place.odb

# CI steps, each as NAME|STEPS IT FOLLOWS|COMMAND. A step starts once the steps that it follows have
# ended, so the benches of both levels run beside the flow. Every step runs even after a failure,
# and the target fails at the end if any did.
# The top's placement follows the lane's floorplan check, not only its placement, because two makes
# at once would both rewrite the lane's stage keys and can remove one under the other.
CI_STEPS := \
	"lane_bench||$(SIGNOFF) signoff/psr_lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_lane" \
	"top_bench||$(SIGNOFF) signoff/psr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top" \
	"lane_place||$(MAKE) --no-print-directory lane-place" \
	"lane_early|lane_place|$(SIGNOFF) signoff/psr_lane.toml --early $(LANE)/3_place.odb" \
	"lane_floorplan|lane_place|$(MAKE) --no-print-directory check-lane" \
	"top_place|lane_floorplan|$(MAKE) --no-print-directory top-place LANE_VIEWS_DIR=$(LANE)/place_views" \
	"top_early|top_place|$(SIGNOFF) signoff/psr_top.toml --early $(TOP)/3_place.odb" \
	"top_floorplan|top_place|$(MAKE) --no-print-directory check-top LANE_VIEWS_DIR=$(LANE)/place_views"
CI_LOGS := build/ci

ci:
	@mkdir -p $(CI_LOGS); rm -f $(CI_LOGS)/*.result; \
	trap 'kill $$(jobs -p) 2> /dev/null' INT TERM; \
	run_step() { \
		echo "ci: $$1: $$2"; \
		start=$$(date +%s); \
		if eval "$$2" 2>&1 | tee $(CI_LOGS)/$$1.log | sed -u "s/^/$$1: /"; then result=passed; else result=FAILED; fi; \
		echo "ci: $$result in $$(( $$(date +%s) - start )) s: $$1: $$2" | tee $(CI_LOGS)/$$1.result; \
	}; \
	names=(); follows=(); commands=(); \
	for step in $(CI_STEPS); do \
		names+=("$${step%%|*}"); rest=$${step#*|}; follows+=("$${rest%%|*}"); commands+=("$${rest#*|}"); \
	done; \
	begin=$$(date +%s); \
	waiting=("$${!names[@]}"); \
	while [ $${#waiting[@]} -gt 0 ]; do \
		running=$$(jobs -pr); \
		still=(); \
		for index in "$${waiting[@]}"; do \
			ready=1; \
			for before in $${follows[$$index]//,/ }; do [ -f $(CI_LOGS)/$$before.result ] || ready=0; done; \
			if [ $$ready -eq 1 ]; then run_step "$${names[$$index]}" "$${commands[$$index]}" & else still+=("$$index"); fi; \
		done; \
		if [ $${#still[@]} -gt 0 ] && [ $${#still[@]} -eq $${#waiting[@]} ] && [ -z "$$running" ]; then \
			for index in "$${still[@]}"; do echo "ci: $${names[$$index]} follows a step that is not listed"; done; break; \
		fi; \
		waiting=("$${still[@]}"); \
		[ $${#waiting[@]} -eq 0 ] || sleep 2; \
	done; \
	wait; \
	echo "ci: summary after $$(( $$(date +%s) - begin )) s"; \
	passed=0; failed=0; \
	for name in "$${names[@]}"; do \
		if grep -q "^ci: passed " $(CI_LOGS)/$$name.result 2> /dev/null; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
		cat $(CI_LOGS)/$$name.result 2> /dev/null || echo "ci: FAILED, no result: $$name"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

vectors:
	python3 model/make_vectors.py

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)
