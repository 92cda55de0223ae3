# Kallavesi-UPW flow

THREADS ?= 4
# Routing repeats exactly only at a fixed thread count, so each level has its own.
THREADS_upw_group ?= 10
THREADS_upw_packetizer ?= 12
THREADS_upw_top ?= 8
level_threads = $(or $(THREADS_$(1)),$(THREADS))
LEVELS := upw_group upw_packetizer upw_top
PARTITIONS := upw_group upw_packetizer
LEVEL ?= $(LEVELS)
CORNERS := SS TT FF
BUILD ?= build
export BUILD_ROOT = $(BUILD)

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

OPENROAD = openroad -threads $(call level_threads,$(level)) -no_init -exit

# RTL of a level, from its design description once that exists. The top
# reads only the port lists of the partitions.
design_json = $(if $(filter upw_top,$(1)),design.json,designs/$(1).json)
json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
port_lists = $(if $(filter upw_top,$(1)),rtl/group/upw_group.sv rtl/packetizer/upw_packetizer.sv)
level_rtl = $(if $(wildcard $(design_json)),$(design_json) $(call json_files,$(design_json)),\
  rtl/common/upw_pkg.sv $(filter-out rtl/common/upw_pkg.sv,$(wildcard rtl/common/*.sv rtl/$(patsubst upw_%,%,$(1))/*.sv)))
rtl_files = $(if $(port_lists),$(filter-out rtl/group/% rtl/packetizer/%,$(level_rtl)) $(port_lists),$(level_rtl))

# inputs that every openroad stage of a level reads: platform, level settings,
# shared helper scripts and, at the top, the partition views
stage_scripts := $(addprefix flow/scripts/,synth.tcl floorplan.tcl scan_swap.tcl global_place.tcl \
  scan_stitch.tcl place.tcl write_outline.tcl write_views.tcl ci_checks.tcl check_floorplan.tcl clock_tree.tcl clock_tree_top.tcl cts.tcl \
  global_route.tcl detail_route.tcl eco.tcl final.tcl)
scan_scripts := flow/scripts/scan_procs.tcl flow/scripts/scan_order.tcl flow/scripts/clock_balance.tcl
repair_scripts := flow/scripts/hold_settings.tcl flow/scripts/read_corners.tcl
routed_scripts := flow/scripts/routed_parasitics.tcl
grid_scripts := flow/scripts/grid_top.tcl flow/scripts/grid_partition.tcl
trunk_scripts := flow/scripts/trunk_balance.tcl
# The hand-off and revision B scripts read finished layouts, so no stage of
# revision A's layout depends on them.
outside_scripts := $(wildcard flow/scripts/handoff*.tcl flow/scripts/eco_b_*.tcl)
helper_scripts := $(filter-out $(stage_scripts) $(scan_scripts) $(repair_scripts) $(routed_scripts) $(grid_scripts) $(trunk_scripts) $(outside_scripts),\
  $(wildcard flow/scripts/*.tcl))
partition_views := $(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/views/$(partition).lef \
  $(foreach corner,$(CORNERS),$(BUILD)/$(partition)/views/$(partition)_$(corner).lib \
  $(BUILD)/$(partition)/views/$(partition)_$(corner)_ports.tcl))
grid_script = flow/scripts/grid_$(if $(filter upw_top,$(1)),top,partition).tcl
setup_files = flow/platform.tcl flow/$(1)/config.tcl $(helper_scripts) $(call grid_script,$(1)) \
  $(if $(filter upw_top,$(1)),$(partition_views))

# A stage is redone when the hash of its inputs' contents changes. The hash file
# beside the output is rewritten only then, so dates alone redo nothing.
# Arguments: level, stage, output, inputs, command.
define stage
$(BUILD)/$(1)/$(3).sha256: $(4) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(4) | cmp -s - $$@ || sha256sum $(4) > $$@

$(BUILD)/$(1)/$(3): $(BUILD)/$(1)/$(3).sha256
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "== $(1) $(2)"
	LEVEL=$(1) THREADS=$(call level_threads,$(1)) $(5) 2>&1 | tee $(BUILD)/$(1)/logs/$(2).log

.PHONY: $(1)-$(2)
$(1)-$(2): $(BUILD)/$(1)/$(3)
endef

# synthesis
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),synth,1_synth.v,\
  flow/scripts/synth.tcl flow/platform.tcl $(wildcard flow/$(level)/config.tcl) $(call rtl_files,$(level)),\
  yosys -q -l $(BUILD)/$(level)/logs/synth_yosys.log -c flow/scripts/synth.tcl)))

# floorplan: the group's width is sized so that the packetizer fills the north
# row beside two groups, and the packetizer's height follows the group views
floorplan_inputs = $(if $(filter upw_group,$(1)),$(BUILD)/upw_packetizer/1_synth.v flow/upw_packetizer/config.tcl flow/upw_top/config.tcl)\
  $(if $(filter upw_packetizer,$(1)),$(BUILD)/upw_group/outline/upw_group.lef flow/upw_top/config.tcl)
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),floorplan,2_floorplan.odb,\
  flow/scripts/floorplan.tcl flow/$(level)/floorplan.tcl $(call setup_files,$(level)) $(BUILD)/$(level)/1_synth.v $(call floorplan_inputs,$(level)),\
  $(OPENROAD) flow/scripts/floorplan.tcl)))

# scan flop swap
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),scan_swap,3_scan.odb,\
  flow/scripts/scan_swap.tcl $(call setup_files,$(level)) $(BUILD)/$(level)/2_floorplan.odb,\
  $(OPENROAD) flow/scripts/scan_swap.tcl)))

# global placement
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),gpl,4_gpl.odb,\
  flow/scripts/global_place.tcl flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/3_scan.odb,\
  $(OPENROAD) flow/scripts/global_place.tcl)))

# scan stitching
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),stitch,5_stitch.odb,\
  flow/scripts/scan_stitch.tcl flow/scripts/scan_procs.tcl $(call setup_files,$(level)) $(BUILD)/$(level)/4_gpl.odb,\
  $(OPENROAD) flow/scripts/scan_stitch.tcl)))

# placement
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),place,6_place.odb,\
  flow/scripts/place.tcl $(if $(filter upw_top,$(level)),flow/scripts/scan_procs.tcl) flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/5_stitch.odb,\
  $(OPENROAD) flow/scripts/place.tcl)))

# floorplan views of the partitions: the group's abstract sizes the packetizer,
# and the timing views serve the top's early sign-off in CI
$(foreach level,$(PARTITIONS),$(eval $(call stage,$(level),outline,outline/$(level).lef,\
  flow/scripts/write_outline.tcl flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/2_floorplan.odb,\
  env -u CORNER $(OPENROAD) flow/scripts/write_outline.tcl)))
$(foreach level,$(PARTITIONS),$(foreach corner,$(CORNERS),\
  $(eval $(BUILD)/$(level)/outline/$(level)_$(corner).lib: $(BUILD)/$(level)/outline/$(level).lef ;)))

# clock tree with the scan chains laid again, then repair on the tree
# The top builds its trunk to the partitions by hand.
tree_script = flow/scripts/$(if $(filter upw_top,$(1)),clock_tree_top.tcl $(trunk_scripts),clock_tree.tcl)
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),tree,7_tree.odb,\
  $(call tree_script,$(level)) $(scan_scripts) $(repair_scripts) flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/6_place.odb,\
  $(OPENROAD) $(firstword $(call tree_script,$(level))))))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),cts,7_cts.odb,\
  flow/scripts/cts.tcl $(repair_scripts) flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/7_tree.odb,\
  $(OPENROAD) flow/scripts/cts.tcl)))

# global routing with repair, then detailed routing
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),groute,8_groute.odb,\
  flow/scripts/global_route.tcl $(repair_scripts) $(if $(filter upw_top,$(level)),$(trunk_scripts) $(scan_scripts)) flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/7_cts.odb,\
  $(OPENROAD) flow/scripts/global_route.tcl)))
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),route,9_route.odb,\
  flow/scripts/detail_route.tcl $(repair_scripts) $(routed_scripts) flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/8_groute.odb,\
  $(OPENROAD) flow/scripts/detail_route.tcl)))

# scripted ECO for the last violations on the routed database
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),eco,10_eco.odb,\
  flow/scripts/eco.tcl $(repair_scripts) $(routed_scripts) $(if $(filter upw_top,$(level)),$(trunk_scripts)) flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/9_route.odb,\
  $(OPENROAD) flow/scripts/eco.tcl)))

# fill, netlist, parasitics and GDS
$(foreach level,$(LEVELS),$(eval $(call stage,$(level),final,final.odb,\
  flow/scripts/final.tcl $(repair_scripts) $(call setup_files,$(level)) $(BUILD)/$(level)/10_eco.odb \
  $(if $(filter upw_top,$(level)),$(foreach partition,$(PARTITIONS),$(BUILD)/$(partition)/final.gds)),\
  $(OPENROAD) flow/scripts/final.tcl)))
$(foreach level,$(LEVELS),$(foreach file,final.def final.gds final.v final.spef,\
  $(eval $(BUILD)/$(level)/$(file): $(BUILD)/$(level)/final.odb ;)))

# partition hand-off views from the routed database: the abstract, then a
# session of its own for each corner's timing view
$(foreach level,$(PARTITIONS),$(eval $(call stage,$(level),views,views/$(level).lef,\
  flow/scripts/write_views.tcl flow/$(level)/$(level).func.sdc $(call setup_files,$(level)) $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef,\
  env -u CORNER $(OPENROAD) flow/scripts/write_views.tcl)))
$(foreach level,$(PARTITIONS),$(foreach corner,$(CORNERS),\
  $(eval $(BUILD)/$(level)/views/$(level)_$(corner).lib: $(BUILD)/$(level)/views/$(level).lef ;)\
  $(eval $(BUILD)/$(level)/views/$(level)_$(corner)_ports.tcl: $(BUILD)/$(level)/views/$(level).lef ;)))


# stages for the levels in LEVEL
.PHONY: synth floorplan scan_swap gpl stitch place tree cts groute route eco final views layout
synth: $(addsuffix -synth,$(LEVEL))
floorplan: $(addsuffix -floorplan,$(LEVEL))
scan_swap: $(addsuffix -scan_swap,$(LEVEL))
gpl: $(addsuffix -gpl,$(LEVEL))
stitch: $(addsuffix -stitch,$(LEVEL))
place: $(addsuffix -place,$(LEVEL))
tree: $(addsuffix -tree,$(LEVEL))
cts: $(addsuffix -cts,$(LEVEL))
groute: $(addsuffix -groute,$(LEVEL))
route: $(addsuffix -route,$(LEVEL))
eco: $(addsuffix -eco,$(LEVEL))
final: $(addsuffix -final,$(LEVEL))
views: $(addsuffix -views,$(filter $(PARTITIONS),$(LEVEL)))

# The partitions are built to GDS and their views written first, since the
# top's floorplan reads them.
layout: $(addsuffix -final,$(LEVELS)) views

# M7 demand of the top's global route, one pixel a 5 um bin (review finding R13)
.PHONY: congestion-map
congestion-map: upw_top-groute
	LEVEL=upw_top MAP_LAYER=M7 MAP_FILE=$(BUILD)/upw_top/reports/congestion_M7 \
	  openroad -threads $(THREADS) -no_init -exit flow/reports/congestion_map.tcl
	convert $(BUILD)/upw_top/reports/congestion_M7.pgm -scale 800% $(BUILD)/upw_top/reports/congestion_M7.png

# flow checks on the group after global placement
.PHONY: ci-flow
ci-flow: upw_group-gpl
	@mkdir -p $(BUILD)/upw_group/logs
	LEVEL=upw_group THREADS=$(THREADS) $(OPENROAD) flow/scripts/ci_checks.tcl 2>&1 | tee $(BUILD)/upw_group/logs/ci_checks.log

# floorplan and scan targets on the group's placed database
.PHONY: ci-floorplan
ci-floorplan: upw_group-place
	LEVEL=upw_group THREADS=$(THREADS) CHECK_DB=$(BUILD)/upw_group/6_place.odb \
	  $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/upw_group/logs/check_floorplan.log

# sign-off: every level from the committed files to GDS, the sign-off command
# on each, recorded in runs/signoff.csv, then the project's own checks
SIGNOFF_JOBS ?= 4
PROJECT_CHECKS := scan_shift reset_sim read_latency slvt_share floorplan_targets flat_timing
.PHONY: signoff signoff-levels checks $(addprefix signoff-,$(LEVELS))
# Each level's run starts as soon as its own layout is done, so that a
# partition's run overlaps the other partition's build; the top's run follows
# the partitions' runs, whose records it reads. The project's checks read only
# the levels' final layouts, so they start when the top's layout is done and
# overlap the top's run. A level's run or the checks that fail are written
# down in their status files and fail the target at the end, after the other
# runs.
signoff: $(addprefix signoff-,$(LEVELS)) signoff-checks signoff-revision-b signoff-revision-b-checks
	@status=0; for level in $(LEVELS); do \
	  echo "signoff $$level: exit $$(cat $(BUILD)/signoff/$$level.status)"; \
	  [ "$$(cat $(BUILD)/signoff/$$level.status)" = 0 ] || status=1; \
	done; \
	echo "checks: exit $$(cat $(BUILD)/checks.status)"; \
	[ "$$(cat $(BUILD)/checks.status)" = 0 ] || status=1; \
	$(MAKE) --no-print-directory revision-b-status || status=1; \
	exit $$status

# Revision B is laid into revision A's routed group once that is signed off,
# so its layout stages overlap the packetizer's build. Its top's run follows
# revision A's, and its checks follow revision A's checks, to keep two large
# runs of one kind apart in memory. Their outcomes are read at the end.
.PHONY: signoff-revision-b-group signoff-revision-b-top signoff-revision-b signoff-revision-b-checks
signoff-revision-b-group: signoff-upw_group
	@mkdir -p $(BUILD)/revision_b
	@$(MAKE) --no-print-directory revision-b-signoff-group > $(BUILD)/revision_b/group.log 2>&1 || true
	@tail -n 3 $(BUILD)/revision_b/group.log

signoff-revision-b-top: signoff-revision-b-group upw_top-final
	@$(MAKE) --no-print-directory revision-b-top > $(BUILD)/revision_b/top_final.log 2>&1 || true
	@tail -n 3 $(BUILD)/revision_b/top_final.log

signoff-revision-b: signoff-revision-b-top signoff-upw_top
	@$(MAKE) --no-print-directory revision-b-signoff-top > $(BUILD)/revision_b/top.log 2>&1 || true
	@tail -n 3 $(BUILD)/revision_b/top.log

signoff-revision-b-checks: signoff-revision-b-top signoff-checks
	@$(MAKE) --no-print-directory revision-b-checks > $(BUILD)/revision_b/checks.log 2>&1 || true
	@tail -n $(words $(PROJECT_CHECKS)) $(BUILD)/revision_b/checks.log

.PHONY: signoff-checks
signoff-checks: $(addsuffix -final,$(LEVELS))
	@mkdir -p $(BUILD)
	@$(MAKE) checks > $(BUILD)/checks.log 2>&1; echo $$? > $(BUILD)/checks.status; \
	  tail -n $(words $(PROJECT_CHECKS)) $(BUILD)/checks.log

signoff_prereq = $(if $(filter upw_top,$(1)),upw_top-final signoff-upw_group signoff-upw_packetizer,$(1)-final $(1)-views)
$(foreach level,$(LEVELS),$(eval signoff-$(level): $(call signoff_prereq,$(level))))
$(addprefix signoff-,$(LEVELS)):
	@mkdir -p $(BUILD)/signoff
	@echo "== signoff $(patsubst signoff-%,%,$@)"
	@signoff run signoff/$(patsubst signoff-%,%,$@).toml --record -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/$(patsubst signoff-%,%,$@) > $(BUILD)/signoff/$(patsubst signoff-%,%,$@).log 2>&1; \
	  echo $$? > $(BUILD)/signoff/$(patsubst signoff-%,%,$@).status; \
	  tail -n 3 $(BUILD)/signoff/$(patsubst signoff-%,%,$@).log

# the sign-off command on every level, with the layouts as they stand
signoff-levels:
	@mkdir -p $(BUILD)/signoff
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== signoff $$level"; \
	  signoff run signoff/$$level.toml --record -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level \
	    2>&1 | tee $(BUILD)/signoff/$$level.log || status=1; \
	done; \
	exit $$status

checks:
	@mkdir -p $(BUILD)/checks
	@status=0; \
	for check in $(PROJECT_CHECKS); do \
	  echo "== check $$check"; \
	  BUILD=$(BUILD) THREADS=$(THREADS) bash flow/checks/$$check.sh 2>&1 | tee $(BUILD)/checks/$$check.log || status=1; \
	done; \
	for check in $(PROJECT_CHECKS); do tail -n 1 $(BUILD)/checks/$$check.log; done; \
	exit $$status

# memory paths behind each level's worst setup and hold slack, read from the
# sign-off runs' endpoint tables of both revisions
.PHONY: memory-paths
memory-paths:
	@python3 flow/scripts/memory_paths.py $(foreach level,$(LEVELS),$(level)=$(BUILD)/signoff/$(level)) \
	  $(foreach level,$(LEVELS),$(level)_revb=$(BUILD)/revision_b/signoff/$(level)) | tee $(BUILD)/memory_paths.txt

# continuous integration: the README's test command
.PHONY: ci
ci:
	BUILD=$(BUILD) THREADS=$(THREADS) bash tests/ci.sh

# Murphi protocol models, outside CI
.PHONY: model
model:
	bash model/murphi/run.sh

# hand-off views for chip integration
include flow/handoff.mk

# revision B of the group, built from the patches in eco/
include eco/eco.mk
