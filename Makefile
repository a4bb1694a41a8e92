SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:

LEVEL ?= orchid_shard
LEVELS := orchid_shard orchid_top
THREADS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

# The last ECO round of each level, which the final stage takes. The top's
# second round (6_5_eco) only swaps threshold voltages on the first round's
# routed database, and the third (6_6_eco) repairs slew.
ECO_LAST_orchid_shard := 6_4_eco
ECO_LAST_orchid_top := 6_6_eco

# The shard's DECAY_MULS, for trial runs only. The flow otherwise keeps the
# RTL's own value, which the top also uses.
DECAY_MULS ?=
PARAMETERS := $(if $(DECAY_MULS),DECAY_MULS=$(DECAY_MULS))

# Timing is reported in each mode of the SDC. The flow itself reads it with no
# mode, which leaves the scan enable and test mode free.
MODES := func shift mbist flow
SDC_orchid_shard ?= constraints/orchid_shard.sdc
SDC_orchid_top ?= constraints/orchid_top.sdc

# The top takes the shard's abstract and timing views, written from the routed
# shard and its extraction. CI writes them from the clock tree stage instead.
SHARD_VIEW_STAGE ?= 6_final
SHARD_VIEWS := build/orchid_shard/views/orchid_shard.lef build/orchid_shard/views/orchid_shard_clock.txt \
  $(foreach corner,SS TT FF,build/orchid_shard/views/orchid_shard_$(corner).lib)
orchid_top_views := $(SHARD_VIEWS)

# The GDS merges the kit's cell layouts, and at the top the shard's own. The
# fakeram macros have no layout in the kit and stay empty.
KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
orchid_top_layouts := build/orchid_shard/6_final.gds

# Scripts that a level's clock tree stage sources besides flow/cts.tcl
orchid_shard_cts_files := flow/scan_order.tcl flow/fence_buffers.tcl
orchid_top_cts_files := flow/clock_trunk_orchid_top.tcl flow/clock_leaves.tcl flow/scan_order.tcl flow/fence_buffers.tcl

# Scripts that a level's clock tree stage runs on its database after
# flow/cts.tcl: the top's clears its channels of the tree's cells again.
orchid_shard_tree_files :=
orchid_top_tree_files := flow/tree_channels_orchid_top.py

# Scripts that a level's scan and global placement stages run on their own
# database after the stage's own script. The top's fences are made after the
# scan swap, which creates every scan flop anew and outside any group, and take
# their registers after global placement.
orchid_shard_scan_files :=
orchid_top_scan_files := flow/regions_orchid_top.py
orchid_shard_global_files :=
orchid_top_global_files := flow/fences_orchid_top.py

# Scripts that a level's placement stage runs on its database after
# flow/place.tcl: the top's moves the stray cells out of its channels.
orchid_shard_place_files :=
orchid_top_place_files := flow/channels_orchid_top.tcl
FINAL_MODES := func shift mbist

# SYNTHESIS
# ABC maps for the core clock period in ps. The top reads the shard as a block.
CLOCK_PERIOD_PS := 1176
BLACKBOXES_orchid_shard :=
BLACKBOXES_orchid_top := orchid_shard

# ABC can hang under a long TMPDIR.
export TMPDIR := /tmp
export FLOW_HOME

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
OPENROAD_PYTHON = openroad -python -exit -no_splash -threads $(THREADS)

# Run a step with its log in the build folder and show the end of it on failure.
run = $(2) > $(1) 2>&1 || { tail -n 40 $(1); echo "failed, see $(1)"; exit 1; }

.PHONY: all synth floorplan pdn scan place shard-views image cts route final gds check-floorplan ci-flow cases bench ci check-scan check-flat check-targets check-ir check-ir-top check-ir-levels check-virus signoff FORCE

all: place

synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
pdn: build/$(LEVEL)/3_pdn.odb
scan: build/$(LEVEL)/4_scan.odb
place: build/$(LEVEL)/5_place_timing.txt
image: build/$(LEVEL)/5_place.png
cts: build/$(LEVEL)/6_1_cts.odb
route: build/$(LEVEL)/6_3_route.odb
final: build/$(LEVEL)/6_final_timing.txt build/$(LEVEL)/6_final.gds build/$(LEVEL)/6_final.png
gds: build/$(LEVEL)/6_final.gds
shard-views: $(SHARD_VIEWS)

# CASES, BENCH AND CI
# The bench's stimulus and expected alerts are generated from the reference model.
cases:
	python3 model/gen_cases.py

bench:
	signoff run signoff/orchid_top.toml --only lock,design,bench --out build/bench_check

ci:
	bash tests/ci.sh

# SIGN-OFF
# Both levels to GDS, the shard's views, sign-off of the shard and then of the
# top (which needs the shard's run to have passed), and the project's own
# checks. Every step runs even when an earlier one fails, and the target fails
# when any of them did.
signoff:
	$(MAKE) final LEVEL=orchid_shard
	$(MAKE) shard-views
	$(MAKE) final LEVEL=orchid_top
	$(MAKE) signoff/orchid_top.sources.toml
	status=0; \
	signoff run signoff/orchid_shard.toml || status=1; \
	signoff run signoff/orchid_top.toml || status=1; \
	python3 checks/scan_shift.py orchid_shard || status=1; \
	python3 checks/scan_shift.py orchid_top || status=1; \
	python3 checks/flat_timing.py || status=1; \
	python3 checks/clock_tree.py || status=1; \
	openroad -python -exit -no_splash checks/targets.py || status=1; \
	python3 checks/ir_map.py build/signoff/orchid_shard || status=1; \
	python3 checks/ir_map.py build/signoff/orchid_top || status=1; \
	python3 checks/ir_top.py || status=1; \
	python3 checks/ir_levels.py || status=1; \
	python3 checks/virus.py || status=1; \
	exit $$status

# PROJECT CHECKS
RUN ?= build/signoff/$(LEVEL)

check-scan:
	python3 checks/scan_shift.py $(LEVEL)

check-flat:
	status=0; python3 checks/flat_timing.py || status=1; python3 checks/clock_tree.py || status=1; exit $$status

check-targets:
	openroad -python -exit -no_splash checks/targets.py

check-ir:
	python3 checks/ir_map.py $(RUN)

check-ir-top:
	python3 checks/ir_top.py $(RUN)

check-ir-levels:
	python3 checks/ir_levels.py

check-virus:
	python3 checks/virus.py

# CHECKS
check-floorplan: build/$(LEVEL)/5_place.odb
	$(call run,build/$(LEVEL)/5_check_floorplan.log,$($(LEVEL)_env) $(OPENROAD_PYTHON) \
	  flow/check_floorplan.py $<)
	@cat build/$(LEVEL)/5_check_floorplan.log

# The CI slice holds the shard after global placement and stitching to its
# constraints, macros and supplies, and the legal placement to the floorplan
# and scan targets.
ci-flow: build/orchid_shard/5_2_stitch.odb build/orchid_shard/5_place.odb
	$(call run,build/orchid_shard/ci_constraints.log,$(orchid_shard_env) $(OPENROAD) flow/ci_check.tcl)
	$(call run,build/orchid_shard/ci_floorplan.log,$(orchid_shard_env) $(OPENROAD_PYTHON) \
	  flow/check_floorplan.py build/orchid_shard/5_place.odb)
	@cat build/orchid_shard/ci_constraints.log build/orchid_shard/ci_floorplan.log | grep -E "^(pass|fail|checked)"

# SHARD VIEWS
build/orchid_shard/views.stamp: build/orchid_shard/$(SHARD_VIEW_STAGE).odb FORCE
	@flow/stamp.sh $@ $< $(orchid_shard_common) flow/views.tcl

build/orchid_shard/views/orchid_shard_%.lib: build/orchid_shard/views.stamp
	@mkdir -p $(@D)
	$(call run,build/orchid_shard/views_$*.log,$(orchid_shard_env) CORNER=$* \
	  VIEW_STAGE=$(SHARD_VIEW_STAGE) $(OPENROAD) flow/views.tcl)

build/orchid_shard/views/orchid_shard.lef: build/orchid_shard/views/orchid_shard_SS.lib
build/orchid_shard/views/orchid_shard_clock.txt: build/orchid_shard/views/orchid_shard_SS.lib

# LEVEL STAGES
define level_rules
$(1)_env = LEVEL=$(1) BUILD_DIR=build/$(1) THREADS=$(THREADS) SDC=$$(SDC_$(1))
# Every stage of the top hashes the shard's views too, so that a new Liberty
# alone reruns the top's clock tree and repairs.
$(1)_common = flow/platform.tcl flow/$(1).tcl flow/load.tcl $$(SDC_$(1)) $$($(1)_views)

$(1)_synth_env = LEVEL=$(1) OUT_DIR=build/$(1) RTL_FILES="$$(RTL_FILES)" PARAMETERS="$$(PARAMETERS)" \
  BLACKBOXES="$$(BLACKBOXES_$(1))" CLOCK_PERIOD_PS=$$(CLOCK_PERIOD_PS)

build/$(1)/1_synth.stamp: FORCE
	@flow/stamp.sh $$@ $$(RTL_FILES) flow/synth.tcl flow/abc.script flow/clock_gate_map.v \
	  flow/platform.tcl -- $$($(1)_synth_env)

build/$(1)/1_synth.v: build/$(1)/1_synth.stamp
	$$(call run,build/$(1)/1_synth.log,$$($(1)_synth_env) yosys -c flow/synth.tcl)
	@grep -E "Chip area|cells$$$$" build/$(1)/1_synth_stat.txt | tail -n 2

build/$(1)/2_floorplan.stamp: build/$(1)/1_synth.v $$($(1)_views) FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/floorplan.tcl flow/floorplan_$(1).py flow/stage.py flow/pins.py flow/taps.tcl

build/$(1)/2_floorplan.odb: build/$(1)/2_floorplan.stamp
	$$(call run,build/$(1)/2_1_floorplan.log,$$($(1)_env) $$(OPENROAD) flow/floorplan.tcl)
	$$(call run,build/$(1)/2_2_floorplan.log,$$($(1)_env) $$(OPENROAD_PYTHON) flow/floorplan_$(1).py)
	$$(call run,build/$(1)/2_3_floorplan.log,$$($(1)_env) $$(OPENROAD) flow/taps.tcl)

build/$(1)/3_pdn.stamp: build/$(1)/2_floorplan.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/pdn.tcl flow/grid_$(1).tcl

build/$(1)/3_pdn.odb: build/$(1)/3_pdn.stamp
	$$(call run,build/$(1)/3_pdn.log,$$($(1)_env) $$(OPENROAD) flow/pdn.tcl)

build/$(1)/4_scan.stamp: build/$(1)/3_pdn.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/scan_swap.py $$($(1)_scan_files)

build/$(1)/4_scan.odb: build/$(1)/4_scan.stamp
	$$(call run,build/$(1)/4_scan.log,$$($(1)_env) $$(OPENROAD_PYTHON) flow/scan_swap.py)
	$$(foreach script,$$($(1)_scan_files),$$(call run,build/$(1)/4_$$(basename $$(notdir $$(script))).log,\
	  $$($(1)_env) $$(OPENROAD_PYTHON) $$(script));)

build/$(1)/5_1_global.stamp: build/$(1)/4_scan.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/global_place.tcl $$($(1)_global_files)

build/$(1)/5_1_global.odb: build/$(1)/5_1_global.stamp
	$$(call run,build/$(1)/5_1_global.log,$$($(1)_env) $$(OPENROAD) flow/global_place.tcl)
	$$(foreach script,$$($(1)_global_files),$$(call run,build/$(1)/5_1_$$(basename $$(notdir $$(script))).log,\
	  $$($(1)_env) $$(OPENROAD_PYTHON) $$(script));)

build/$(1)/5_2_stitch.stamp: build/$(1)/5_1_global.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/scan_stitch.py

build/$(1)/5_2_stitch.odb: build/$(1)/5_2_stitch.stamp
	$$(call run,build/$(1)/5_2_stitch.log,$$($(1)_env) $$(OPENROAD_PYTHON) flow/scan_stitch.py)

build/$(1)/5_place.stamp: build/$(1)/5_2_stitch.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/corners.tcl flow/place.tcl $$($(1)_place_files)

build/$(1)/5_place.odb: build/$(1)/5_place.stamp
	$$(call run,build/$(1)/5_3_place.log,$$($(1)_env) $$(OPENROAD) flow/place.tcl)
	$$(foreach script,$$($(1)_place_files),$$(call run,build/$(1)/5_3_$$(basename $$(notdir $$(script))).log,\
	  $$($(1)_env) $$(OPENROAD) $$(script));)

build/$(1)/5_place_report.stamp: build/$(1)/5_place.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/report.tcl

build/$(1)/5_place_timing.txt: build/$(1)/5_place_report.stamp
	$$(foreach mode,$$(MODES),$$(call run,build/$(1)/5_report_$$(mode).log,$$($(1)_env) \
	  SIGNOFF_MODE=$$(mode) REPORT_STAGE=5_place $$(OPENROAD) flow/report.tcl);)
	@for mode in $$(MODES); do \
	  echo "$$$$mode: $$$$(head -n 4 build/$(1)/5_place_timing_$$$$mode.txt | tr '\n' ' ')"; \
	done | tee $$@

build/$(1)/5_place.png: build/$(1)/5_place.odb flow/image.tcl flow/image.py
	$$(call run,build/$(1)/5_image.log,$$($(1)_env) IMAGE_DB=$$< IMAGE_DEF=build/$(1)/5_place.def \
	  $$(OPENROAD) flow/image.tcl)
	$$(call run,build/$(1)/5_image_klayout.log,klayout -zz -r flow/image.py \
	  -rd definition=build/$(1)/5_place.def -rd picture=$$@ -rd width=1000)

# CLOCK TREE AND ROUTING
build/$(1)/6_1_cts.stamp: build/$(1)/5_place.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/corners.tcl flow/cts.tcl flow/clone_gates.tcl $$($(1)_cts_files) \
	  $$(if $$($(1)_tree_files),$$($(1)_tree_files) flow/stage.py flow/channel_cells.py)

build/$(1)/6_1_cts.odb: build/$(1)/6_1_cts.stamp
	$$(call run,build/$(1)/6_1_cts.log,$$($(1)_env) $$(OPENROAD) flow/cts.tcl)
	$$(foreach script,$$($(1)_tree_files),$$(call run,build/$(1)/6_1_$$(basename $$(notdir $$(script))).log,\
	  $$($(1)_env) $$(OPENROAD_PYTHON) $$(script));)

build/$(1)/6_2_grt.stamp: build/$(1)/6_1_cts.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/corners.tcl flow/global_route.tcl

build/$(1)/6_2_grt.odb: build/$(1)/6_2_grt.stamp
	$$(call run,build/$(1)/6_2_grt.log,$$($(1)_env) $$(OPENROAD) flow/global_route.tcl)

build/$(1)/6_3_route.stamp: build/$(1)/6_2_grt.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/corners.tcl flow/detail_route.tcl

build/$(1)/6_3_route.odb: build/$(1)/6_3_route.stamp
	$$(call run,build/$(1)/6_3_route.log,$$($(1)_env) $$(OPENROAD) flow/detail_route.tcl)

# An ECO whose detailed route stops on a pin without access point (DRT-1231)
# is routed again from its legalized database by flow/eco_reroute.tcl.
build/$(1)/6_4_eco.stamp: build/$(1)/6_3_route.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/corners.tcl flow/eco_route.tcl flow/split_pin_nets.tcl flow/eco.tcl flow/eco_reroute.tcl

build/$(1)/6_4_eco.odb: build/$(1)/6_4_eco.stamp
	@rm -f build/$(1)/6_4_eco_reroute.log build/$(1)/6_4_eco_placed.odb
	$$($(1)_env) $$(OPENROAD) flow/eco.tcl > build/$(1)/6_4_eco.log 2>&1 || { \
	  tail -n 40 build/$(1)/6_4_eco.log; \
	  grep -q '^\[ERROR DRT-1231\]' build/$(1)/6_4_eco.log || { echo "failed, see build/$(1)/6_4_eco.log"; exit 1; }; \
	  echo "the ECO's detailed route stopped with DRT-1231: routing its database again"; \
	  $$(call run,build/$(1)/6_4_eco_reroute.log,$$($(1)_env) $$(OPENROAD) flow/eco_reroute.tcl); }

# FINISH
# The final stage also writes the DEF, netlist and SPEF of the hand-off.
build/$(1)/6_final.stamp: build/$(1)/$$(ECO_LAST_$(1)).odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/finish.tcl

build/$(1)/6_final.odb: build/$(1)/6_final.stamp
	$$(call run,build/$(1)/6_final.log,$$($(1)_env) FINAL_FROM=$$(ECO_LAST_$(1)) $$(OPENROAD) flow/finish.tcl)

# The GDS is stamped by content too: a checkout gives flow/gds.py a new date.
build/$(1)/6_gds.stamp: build/$(1)/6_final.odb $$($(1)_layouts) FORCE
	@flow/stamp.sh $$@ build/$(1)/6_final.def flow/gds.py $$($(1)_layouts)

build/$(1)/6_final.gds: build/$(1)/6_gds.stamp
	$$(call run,build/$(1)/6_gds.log,klayout -zz -r flow/gds.py -rd design=$(1) \
	  -rd definition=build/$(1)/6_final.def -rd technology_file=$$(KLAYOUT_TECH) \
	  -rd layouts="$$(CELL_GDS) $$($(1)_layouts)" -rd allow_empty='fakeram_.*' -rd output=$$@)

build/$(1)/6_final_report.stamp: build/$(1)/6_final.odb FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/corners.tcl flow/final_report.tcl

build/$(1)/6_final_timing.txt: build/$(1)/6_final_report.stamp
	$$(foreach mode,$$(FINAL_MODES),$$(call run,build/$(1)/6_report_$$(mode).log,$$($(1)_env) \
	  SIGNOFF_MODE=$$(mode) $$(OPENROAD) flow/final_report.tcl);)
	@for mode in $$(FINAL_MODES); do head -n 2 build/$(1)/6_final_timing_$$$$mode.txt; done | tee $$@

build/$(1)/6_final.png: build/$(1)/6_final.odb flow/image.py
	$$(call run,build/$(1)/6_image.log,klayout -zz -r flow/image.py \
	  -rd definition=build/$(1)/6_final.def -rd picture=$$@ -rd width=1000)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# POWER SOURCES
# Sign-off feeds the top's grid at its bumps. The feed points follow the M9
# straps of the power grid stage and are committed with the configuration.
signoff/orchid_top.sources.toml: build/orchid_top/3_pdn.odb flow/power_sources.py
	$(call run,build/orchid_top/power_sources.log,$(OPENROAD_PYTHON) flow/power_sources.py $< $@)
	@cat build/orchid_top/power_sources.log | grep -E "^(VDD|VSS):"

# SECOND ECO ROUND
# The top's first ECO is routed again from scratch when its detailed route
# stops, which undoes part of its repairs, so the top takes a second round on
# that routed database. It only swaps threshold voltages: one session plans
# the swaps, and another applies them to the routed database.
build/orchid_top/6_5_eco.stamp: build/orchid_top/6_4_eco.odb FORCE
	@flow/stamp.sh $@ $< $(orchid_top_common) flow/corners.tcl flow/eco_second.tcl flow/eco_second_apply.tcl

build/orchid_top/6_5_eco.odb: build/orchid_top/6_5_eco.stamp
	$(call run,build/orchid_top/6_5_eco_plan.log,$(orchid_top_env) $(OPENROAD) flow/eco_second.tcl)
	$(call run,build/orchid_top/6_5_eco.log,$(orchid_top_env) $(OPENROAD) flow/eco_second_apply.tcl)

# SLEW ECO ROUND
# The top's first ECO is routed again after its repair, so a third round on
# the routed database repairs the nets near the slew limit and routes the
# changes again.
build/orchid_top/6_6_eco.stamp: build/orchid_top/6_5_eco.odb FORCE
	@flow/stamp.sh $@ $< $(orchid_top_common) flow/corners.tcl flow/eco_route.tcl flow/split_pin_nets.tcl flow/eco_slew.tcl

build/orchid_top/6_6_eco.odb: build/orchid_top/6_6_eco.stamp
	$(call run,build/orchid_top/6_6_eco.log,$(orchid_top_env) $(OPENROAD) flow/eco_slew.tcl)

FORCE:

# HAND-OFF VIEWS
# Each level's views come from its final database into build/views/LEVEL/. A
# different HANDOFF_STAGE writes the SDC and timing views from an earlier
# stage, for trials only (1_synth reads the netlist). ASAP7 gives a single set
# of extraction rules, so the SPEF of every corner is the final extraction.
HANDOFF_STAGE ?= 6_final
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift mbist
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain --untracked-files=no),-modified)

handoff_views = $(addprefix build/views/$(1)/$(1),.gds .v .lef \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

.PHONY: views views-sdc

views: $(foreach level,$(LEVELS),$(call handoff_views,$(level)))

views-sdc: $(foreach mode,$(HANDOFF_MODES),build/views/$(LEVEL)/$(LEVEL)_$(mode).sdc)

define handoff_rules
$(1)_handoff_env = $$($(1)_env) HANDOFF_STAGE=$$(HANDOFF_STAGE) HANDOFF_DIR=build/views/$(1)
$(1)_handoff_from = build/$(1)/$$(HANDOFF_STAGE).$$(if $$(filter 1_synth,$$(HANDOFF_STAGE)),v,odb)

# LAYOUT, NETLIST AND PARASITICS
build/views/$(1)/$(1).gds: build/$(1)/$$(HANDOFF_STAGE).gds
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(1).v: build/$(1)/$$(HANDOFF_STAGE).odb
	@mkdir -p $$(@D)
	cp build/$(1)/$$(HANDOFF_STAGE).v $$@

build/views/$(1)/$(1).spef: build/$(1)/$$(HANDOFF_STAGE).odb
	@mkdir -p $$(@D)
	cp build/$(1)/$$(HANDOFF_STAGE).spef $$@

build/views/$(1)/$(1)_%.spef: build/views/$(1)/$(1).spef
	ln -sfn $(1).spef $$@

# TIMING AND ABSTRACT VIEWS
build/$(1)/handoff_views.stamp: $$($(1)_handoff_from) $$($(1)_views) FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/handoff.tcl flow/write_views.tcl -- HANDOFF_STAGE=$$(HANDOFF_STAGE)

build/views/$(1)/$(1)_%.lib: build/$(1)/handoff_views.stamp
	@mkdir -p $$(@D)
	$$(call run,build/$(1)/handoff_views_$$*.log,$$($(1)_handoff_env) CORNER=$$* $$(OPENROAD) flow/write_views.tcl)

build/views/$(1)/$(1).lef: build/views/$(1)/$(1)_SS.lib

# SDC
# Each mode's SDC is written with its port budgets resolved, and then read
# alone in a fresh session, which must time the stage as the original does.
build/$(1)/handoff_sdc.stamp: $$($(1)_handoff_from) $$($(1)_views) FORCE
	@flow/stamp.sh $$@ $$< $$($(1)_common) flow/handoff.tcl flow/write_sdc.tcl flow/check_sdc.tcl \
	  -- HANDOFF_STAGE=$$(HANDOFF_STAGE)

build/views/$(1)/$(1)_%.sdc: build/$(1)/handoff_sdc.stamp
	@mkdir -p $$(@D)
	$$(call run,build/$(1)/handoff_sdc_$$*.log,$$($(1)_handoff_env) SIGNOFF_MODE=$$* \
	  HANDOFF_COMMIT=$$(HANDOFF_COMMIT) $$(OPENROAD) flow/write_sdc.tcl)
	$$(call run,build/$(1)/handoff_sdc_$$*_check.log,$$($(1)_handoff_env) SIGNOFF_MODE=$$* \
	  $$(OPENROAD) flow/check_sdc.tcl)
	@cat build/$(1)/handoff_sdc_$$*.txt
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))
