# The level names the block that is built: sl_resync (release 3.0's store of 16 macros) or its derivative
# sl_resync_b8 (the store in eight 256x256 macros). Both have the top module sl_resync and share every unit but the
# store, so each level's design file lists its RTL, and every result goes into build/LEVEL.
LEVEL ?= sl_resync
TOP := sl_resync
BUILD ?= build/$(LEVEL)
SYNTH_DIR := $(BUILD)/synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_DIR ?= /opt/signoff

PNR_THREADS ?= 4
CPU_SET ?= 0-3
PIN := taskset -c $(CPU_SET)

ifndef FLOW_HOME
$(error FLOW_HOME is not set: it must name the OpenROAD flow folder that holds platforms/asap7)
endif
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# slow corner, LVT first, since the first library sets the units
VT_ORDER := LVT RVT SLVT
CELL_GROUPS = INVBUF_$(1)_SS_nldm_220122.lib.gz AO_$(1)_SS_nldm_211120.lib.gz OA_$(1)_SS_nldm_211120.lib.gz \
  SIMPLE_$(1)_SS_nldm_211120.lib.gz SEQ_$(1)_SS_nldm_220123.lib
CELL_LIBS := $(foreach vt,$(VT_ORDER),$(addprefix $(LIB_DIR)/asap7sc7p5t_,$(call CELL_GROUPS,$(vt))))
ifeq ($(LEVEL),sl_resync)
DESIGN_FILE := design.json
STORE_MACRO := fakeram_256x128
else
DESIGN_FILE := designs/$(LEVEL).json
STORE_MACRO := fakeram7_256x256
endif
ifeq ($(wildcard $(DESIGN_FILE)),)
$(error level $(LEVEL) has no design file $(DESIGN_FILE))
endif
MACROS := $(STORE_MACRO) fakeregfile_32x46 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# release 3.0's level takes the package first, then every module of rtl/; the derivative's files are those of its
# design file, which swaps the store for the one in rtl/b8/
ifeq ($(LEVEL),sl_resync)
RTL_FILES := rtl/sl_resync_pkg.sv $(filter-out rtl/sl_resync_pkg.sv,$(sort $(wildcard rtl/*.sv)))
else
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_FILE))
endif

include tools/tools.mk

.PHONY: all synth floorplan place cts route eco final gds views signoff equiv bench early ci clean FORCE \
  bench-estimator bench-estimator-fault bench-estimator-one \
  signoff-rtl floorplan-check floorplan-check-faults bench-random check-gray-bus check-clock-tree check-slvt \
  check-scan-shift check-post-reset-x signoff-run hold-report bench-long bench-long-fault handoff check-views \
  check-view-timing check-view-lef check-view-gds check-views-faults eco-metal eco-metal-faults drc-coverage \
  formal-peer-bypass formal-peer-bypass-faults bench-compare-1.0 bench-compare-1.0-fault \
  bench-full-fault bench-step-fault power-breakdown power-breakdown-faults bench-compare-1.1 bench-compare-1.1-fault bench-compare-2.0 \
  bench-compare-2.0-fault bench-compare-3.0 bench-compare-3.0-fault \
  macro-clock-report leakage bench-periods bench-periods-fault signoff-level equiv-final formal-store-equal-mutants bench-store-pairs bench-store-pairs-fault
.DELETE_ON_ERROR:

all: synth final gds views

# content stamps
# A stamp is rewritten only when the sha256 of its inputs or its settings
# change, so a step reruns on a change of content and never of date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# $(1) step, $(2) log; the log's tail is shown when the step fails
define logged
	@mkdir -p $(LOGS)
	@echo "$(1): log in $(2)"
endef
show_failure = || { tail -30 $(1); exit 1; }

# synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

$(STAMPS)/synth.sha: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_TOOL_FILES) FORCE
	$(call stamp,$(SYNTH_RUN) $(CELL_LIBS) $(MACRO_LIBS) $(TECH_LEF) $(CELL_LEFS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@rm -rf $(SYNTH_DIR)
	@mkdir -p $(SYNTH_DIR)
	$(call logged,synthesis,$(LOGS)/synth.log)
	@SYNTH_TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(PNR_THREADS) SDC_FILE=$(FUNC_SDC) \
	  SDC_READ_DIR=$(SIGNOFF_DIR) RTL_FILES="$(RTL_FILES)" CELL_LIBS="$(CELL_LIBS)" \
	  MACRO_LIBS="$(MACRO_LIBS)" LEF_FILES="$(TECH_LEF) $(CELL_LEFS)" \
	  $(PIN) $(SYNTH_RUN) > $(LOGS)/synth.log 2>&1 $(call show_failure,$(LOGS)/synth.log)
	@$(call SYNTH_SDC_CHECK,$(LOGS)/synth.log) || { echo "synthesis: commands of $(FUNC_SDC) failed"; exit 1; }
	@$(call SYNTH_SUMMARY,$(LOGS)/synth.log) > $(SYNTH_DIR)/summary.txt

# cells by unit
$(STAMPS)/unit_report.sha: $(SYNTH_NETLIST) scripts/unit_report.tcl FORCE
	$(call stamp,$(CELL_LIBS) $(MACRO_LIBS))

$(SYNTH_DIR)/report.txt: $(STAMPS)/unit_report.sha
	@tclsh scripts/unit_report.tcl $(SYNTH_NETLIST) $(TOP) $(addprefix -lib ,$(CELL_LIBS)) \
	  $(addprefix -macro_lib ,$(MACRO_LIBS)) -o $@
	@cat $@ $(SYNTH_DIR)/summary.txt

synth: $(SYNTH_DIR)/report.txt

# layout
# Each stage is one script of flow/, run from the repository root. A stage
# also depends on the scripts that it sources, found by name two levels deep.
export RESULTS_DIR := $(BUILD)
export SYNTH_NETLIST
export SDC_FILE := $(FUNC_SDC)
export PNR_THREADS
export PLATFORM_DIR
export PNR_HOOKS
export LEVEL
export STORE_MACRO

sourced = $(sort $(wildcard $(shell grep -ho 'flow/[A-Za-z0-9_]*\.tcl' $(wildcard $(1)) /dev/null)))
stage_scripts = $(sort flow/$(1).tcl $(call sourced,flow/$(1).tcl) $(call sourced,$(call sourced,flow/$(1).tcl)))

# $(1) stage script, $(2) previous results and other inputs, $(3) results
define layout_stage
$(STAMPS)/$(1).sha: $(call stage_scripts,$(1)) $(PNR_HOOK_FILES) $(FUNC_SDC) $(SHIFT_SDC) $(2) FORCE
	$$(call stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(3) &: $(STAMPS)/$(1).sha
	@mkdir -p $(REPORTS)
	$$(call logged,$(1),$(LOGS)/$(1).log)
	@$(PIN) $(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 $$(call show_failure,$(LOGS)/$(1).log)
	@for result in $(3); do test -s $$$$result || { echo "$(1): $$$$result was not written"; exit 1; }; done
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST),$(BUILD)/1_floorplan.odb $(BUILD)/1_floorplan.def))
$(eval $(call layout_stage,scan_swap,$(BUILD)/1_floorplan.odb,$(BUILD)/2_scan.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/2_scan.odb,$(BUILD)/3_gplace.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/3_gplace.odb,$(BUILD)/3_stitch.odb))
$(eval $(call layout_stage,place,$(BUILD)/3_stitch.odb,$(BUILD)/4_place.odb $(BUILD)/4_place.def $(BUILD)/4_place.v))
$(eval $(call layout_stage,cts,$(BUILD)/4_place.odb,$(BUILD)/5_cts.odb))
$(eval $(call layout_stage,route,$(BUILD)/5_cts.odb,$(BUILD)/6_groute.odb $(BUILD)/7_route.odb $(BUILD)/7_route.def))
$(eval $(call layout_stage,eco,$(BUILD)/7_route.odb,$(BUILD)/7_eco.odb $(BUILD)/7_eco.def))

# metal-only ECO on a released layout
# A metal-only release is the layout of ECO_BASE, a rebuild of the release that it changes (build/release_1.0/sl_resync
# for release 1.1), with the change of ECO_CHANGE (a file of the commands of flow/eco_metal.tcl) made on its spare
# cells. The changed nets lose their wires, are routed with every other net held, and the two are merged and checked;
# the final stage then fills and writes the result. With ECO_BASE empty, as for a new layout such as release 2.0, the
# final stage takes the layout that this flow places and routes.
RELEASE_BASE := build/release_1.0/$(TOP)
ECO_BASE ?=
ECO_CHANGE ?= eco/agc_measure_only.tcl
export ECO_BASE ECO_CHANGE
ECO_INPUTS := $(BUILD)/9_eco_patch.def $(BUILD)/9_eco_patch.odb $(BUILD)/9_eco_nets.txt
$(eval $(call layout_stage,eco_metal,$(ECO_BASE)/8_final.odb $(ECO_CHANGE),$(ECO_INPUTS)))
$(eval $(call layout_stage,eco_metal_route,$(ECO_INPUTS),$(BUILD)/9_eco_routed.def $(BUILD)/9_eco_wires.txt))
$(eval $(call layout_stage,eco_metal_merge,$(ECO_INPUTS) $(BUILD)/9_eco_routed.def $(BUILD)/9_eco_wires.txt $(ECO_BASE)/8_final.def, \
  $(BUILD)/9_eco_metal.odb $(BUILD)/9_eco_metal.def $(BUILD)/9_eco_metal.spef))

ifeq ($(ECO_BASE),)
FINAL_START := $(BUILD)/7_eco.odb
else
FINAL_START := $(BUILD)/9_eco_metal.odb
endif
export FINAL_START
$(eval $(call layout_stage,final,$(FINAL_START),$(BUILD)/8_final.odb $(BUILD)/8_final.def $(BUILD)/8_final.v))

# pictures, drawn by OpenROAD from a stage's DEF
.PRECIOUS: $(STAMPS)/picture_%.sha
$(STAMPS)/picture_%.sha: $(BUILD)/%.def flow/picture.tcl flow/settings.tcl FORCE
	$(call stamp)

$(REPORTS)/%.png: $(STAMPS)/picture_%.sha
	@mkdir -p $(REPORTS)
	$(call logged,picture of $*,$(LOGS)/picture_$*.log)
	@PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(PIN) openroad -exit -no_splash flow/picture.tcl \
	  > $(LOGS)/picture_$*.log 2>&1 $(call show_failure,$(LOGS)/picture_$*.log)
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/4_place.odb $(REPORTS)/4_place.png
cts: $(BUILD)/5_cts.odb
route: $(BUILD)/7_route.odb
eco: $(BUILD)/7_eco.odb
final: $(BUILD)/8_final.odb $(REPORTS)/8_final.png
eco-metal: $(BUILD)/9_eco_metal.odb

# the merge must refuse a layout in which a net outside the change differs from the start
ECO_FAULT_DIR := $(BUILD)/eco_fault
eco-metal-faults: $(BUILD)/9_eco_metal.odb
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)/reports
	@for file in 9_eco_nets.txt 9_eco_patch.odb 9_eco_routed.def; do ln -s $(abspath $(BUILD))/$$file $(ECO_FAULT_DIR)/$$file; done
	@tclsh tests/cases/eco_metal_foreign_wire.tcl $(BUILD)/9_eco_wires.txt $(ECO_BASE)/8_final.def \
	  $(ECO_FAULT_DIR)/9_eco_wires.txt
	@if RESULTS_DIR=$(ECO_FAULT_DIR) $(PIN) $(PNR_RUN) flow/eco_metal_merge.tcl > $(LOGS)/eco_metal_faults.log 2>&1; then \
	  echo "metal ECO merge passed a foreign wire change"; exit 1; fi
	@grep -h -o 'nets outside the change differ from the start.*' $(LOGS)/eco_metal_faults.log

# GDS, merged by KLayout with the kit's cell layouts
# fakeram and fakeregfile have no layout of their own.
GDS_FILE := $(BUILD)/8_final.gds

$(STAMPS)/gds.sha: flow/gds.py $(BUILD)/8_final.def FORCE
	$(call stamp,$(PLATFORM_DIR))

$(GDS_FILE): $(STAMPS)/gds.sha
	$(call logged,GDS merge,$(LOGS)/gds.log)
	@GDS_ALLOW_EMPTY='fake.*' $(PIN) klayout -zz -r flow/gds.py > $(LOGS)/gds.log 2>&1 $(call show_failure,$(LOGS)/gds.log)
	@test -s $@ || { echo "GDS merge: $@ was not written"; exit 1; }

gds: $(GDS_FILE)

# hand-off views for the modem top level
# Each mode and corner is written in a session of its own.
VIEWS_DIR := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(addprefix $(VIEWS_DIR)/,$(TOP).lef $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(mode)_$(corner).lib)) \
  phy_lanes_late.lib phy_lanes_early.lib phy_lanes.v)

$(STAMPS)/views.sha: $(call stage_scripts,views) $(call stage_scripts,phy_view) $(FUNC_SDC) constraints/shift.sdc \
  $(BUILD)/8_final.odb $(BUILD)/8_final.v FORCE
	$(call stamp,$(PNR_RUN) $(PLATFORM_DIR) $(VIEW_MODES) $(VIEW_CORNERS))

$(VIEW_FILES) &: $(STAMPS)/views.sha
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(LOGS)
	@for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(LOGS)/views_$${mode}_$${corner}.log; \
	    echo "views, $$mode mode, $$corner corner: log in $$log"; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner $(PIN) $(PNR_RUN) flow/views.tcl > $$log 2>&1 $(call show_failure,$$log); \
	  done; \
	done
	$(call logged,PHY view,$(LOGS)/phy_view.log)
	@tclsh flow/phy_view.tcl > $(LOGS)/phy_view.log 2>&1 $(call show_failure,$(LOGS)/phy_view.log)
	@for result in $(VIEW_FILES); do test -s $$result || { echo "views: $$result was not written"; exit 1; }; done

views: $(VIEW_FILES)

# committed hand-off
# A release copies the views small enough to commit into handoff/, and lists
# the others with their size and hash. The sign-off holds the copies to the
# views of every later build, so make signoff never runs this.
# The views of sl_resync stand in handoff/ itself, the derivative's in handoff/sl_resync_b8. A release keeps its own
# in handoff/release_N.
ifeq ($(LEVEL),sl_resync)
HANDOFF_DIR := handoff
else
HANDOFF_DIR := handoff/sl_resync_b8
endif
HANDOFF_VIEWS := $(filter %.lef %.lib %.sdc $(VIEWS_DIR)/phy_lanes.v,$(VIEW_FILES))
LARGE_VIEWS := $(GDS_FILE) $(VIEWS_DIR)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)

handoff: $(VIEW_FILES) $(GDS_FILE)
	@mkdir -p $(HANDOFF_DIR)
	@find $(HANDOFF_DIR) -maxdepth 1 -type f \( -name '*.lef' -o -name '*.lib' -o -name '*.sdc' -o -name '*.v' \
	  -o -name manifest.txt \) -delete
	@cp $(HANDOFF_VIEWS) $(HANDOFF_DIR)/
	@bash scripts/handoff_manifest.sh $(BUILD) $(LARGE_VIEWS) > $(HANDOFF_DIR)/manifest.txt
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views and manifest.txt in $(HANDOFF_DIR)/"

# a build against a hand-off manifest, by size and SHA-256
.PHONY: handoff-compare handoff-compare-faults
MANIFEST ?= $(HANDOFF_DIR)/manifest.txt
COMPARE_BUILD ?= $(BUILD)

handoff-compare:
	@$(PIN) python3 scripts/manifest_compare.py $(MANIFEST) $(COMPARE_BUILD)

# the comparison must fail on one changed hash and on a line that it cannot read
# The cases are copies of the manifest with one fault each, so they are compared with the build that it lists.
COMPARE_FAULTS := $(BUILD)/compare_faults

handoff-compare-faults:
	@mkdir -p $(COMPARE_FAULTS)
	@python3 tests/cases/manifest_faults.py $(MANIFEST) $(COMPARE_FAULTS)
	@$(PIN) python3 scripts/manifest_compare.py $(COMPARE_FAULTS)/netlist_hash.txt $(COMPARE_BUILD) \
	  > $(COMPARE_FAULTS)/netlist_hash.log 2>&1; \
	  status=$$?; grep -h -e '^DIFF' -e '^CHECK' $(COMPARE_FAULTS)/netlist_hash.log \
	  | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -q 'FAIL misses=1 ' $(COMPARE_FAULTS)/netlist_hash.log \
	  && grep -q '^DIFF sha256 differs .*/views/$(TOP).v$$' $(COMPARE_FAULTS)/netlist_hash.log \
	  || { echo "manifest comparison did not find the changed netlist hash (exit $$status)"; exit 1; }
	@$(PIN) python3 scripts/manifest_compare.py $(COMPARE_FAULTS)/torn_line.txt $(COMPARE_BUILD) \
	  > $(COMPARE_FAULTS)/torn_line.log 2>&1; \
	  status=$$?; grep -h -e 'unparsed' -e '^CHECK' $(COMPARE_FAULTS)/torn_line.log \
	  | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 2 ] && grep -q 'unparsed line' $(COMPARE_FAULTS)/torn_line.log \
	  || { echo "manifest comparison read a torn line (exit $$status)"; exit 1; }

# rebuild of a release from its commit
# The commit's sources are built by their own Makefile, without this make's variables. Their build folder is a link
# to build/release_N, so the paths within the build are those of the release. The release's stream dates are written
# into the new GDS before the comparison, because the stream of that release holds the date of writing.
# Release 1.1 builds release 1.0 itself, by its own release rule, whose git archive runs in the unpacked source. That
# source is no repository, so the inner make is given this repository's git folder as GIT_DIR, which no build step of
# either release reads. handoff/release_1.1/ also keeps that release's abstract and timing models, as committed in
# handoff/, for the comparisons of later releases, and handoff/release_2.0/ keeps release 2.0's.
# Release 2.0 is the commit on which the release run of the sign-off passed. Its layout was built on d8ce868, and the
# commit in between changes documents only. It is a new layout, so its make builds no earlier release. Release 3.0,
# the 1.25 GHz grade, is the commit on which its release run passed; its layout was built on 017bc0b, and the commits
# in between change documents only. It is a new layout too. Release 4.0, the derivative sl_resync_b8, is the commit on
# which its release run passed; its layout was built on e47f43f, and the commits in between add a proof target,
# documents and records, and change no input of the layout. Release 5.0, the area recovery of the derivative, is the
# commit on which make signoff ran its release run; its layout C7 was built on the scripts of 921229e, and the commits
# in between add the hand-off and the record.
RELEASE_COMMIT_1.0 := 46f632518097a57717e787aa4d2b7c7e73cea7f9
RELEASE_COMMIT_1.1 := b7dc77e287d72ab3acf9ef8abcfdb8efbe4666a7
RELEASE_COMMIT_2.0 := a6959f80a5d0318f7305ce0634bec5c9017ab6c4
RELEASE_COMMIT_3.0 := 8a1355fbeba9cc5026e7c033c02a3610c3d05cdb
RELEASE_COMMIT_4.0 := aef30b7cff40a48c8cd9bd4b3ed45dfead8eb6cf
RELEASE_COMMIT_5.0 := e0c9870a74a1a53fa648dd4c0681015d514ccdcd
RELEASE_GIT_DIR = $(shell git rev-parse --path-format=absolute --git-common-dir)
RELEASE_CLEAR := MAKEFLAGS MFLAGS MAKELEVEL LEVEL BUILD RESULTS_DIR SYNTH_NETLIST SDC_FILE PNR_THREADS PLATFORM_DIR \
  PNR_HOOKS ECO_CHANGE ECO_BASE FINAL_START

# Releases 4.0 and 5.0 are the derivative, built at its own level.
RELEASE_LEVEL_4.0 := sl_resync_b8
RELEASE_LEVEL_5.0 := sl_resync_b8
release_build = build/release_$(1)/$(or $(RELEASE_LEVEL_$(1)),$(TOP))

release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "release $*: no commit, RELEASE_COMMIT_$* is not set"; exit 2; }
	@test -f handoff/release_$*/manifest.txt -a -f handoff/release_$*/gds_dates.txt \
	  || { echo "release $*: handoff/release_$*/ lacks manifest.txt or gds_dates.txt"; exit 2; }
	@rm -rf build/release_$*/source
	@mkdir -p build/release_$*/source
	@git archive -o build/release_$*/source.tar $(RELEASE_COMMIT_$*)
	@tar -x -f build/release_$*/source.tar -C build/release_$*/source
	@ln -s .. build/release_$*/source/build
	@echo "release $*: commit $(RELEASE_COMMIT_$*) in build/release_$*/source, built into $(call release_build,$*)"
	@cd build/release_$*/source && $(PIN) env $(addprefix -u ,$(RELEASE_CLEAR)) GIT_DIR=$(RELEASE_GIT_DIR) \
	  $(MAKE) final gds views CPU_SET=$(CPU_SET) $(addprefix LEVEL=,$(RELEASE_LEVEL_$*))
	@$(PIN) python3 scripts/gds_dates.py $(call release_build,$*)/8_final.gds --set handoff/release_$*/gds_dates.txt \
	  -o $(call release_build,$*)/8_final.gds
	@$(PIN) python3 scripts/manifest_compare.py handoff/release_$*/manifest.txt $(call release_build,$*)

# the release that the metal-only change starts from
$(RELEASE_BASE)/8_final.odb $(RELEASE_BASE)/8_final.def $(RELEASE_BASE)/8_final.gds $(RELEASE_BASE)/4_place.odb \
  $(RELEASE_BASE)/synth/$(TOP).v &:
	@$(MAKE) --no-print-directory release-1.0

# what the metal-only change is made of and what it changed
# eco-diff lists the registers and compare points in which the new synthesized netlist differs from the release's,
# eco-paths times the changed nets on both layouts, and eco-masks compares the two streams layer by layer.
ECO_REPORTS := $(BUILD)/eco_reports
HELD_MASKS := base M1 V5 M6 V6 M7 V7 M8 V8 M9

.PHONY: eco-diff eco-paths eco-masks eco-masks-faults eco-lef eco-lef-faults check-spares check-spares-faults

eco-diff: $(SYNTH_NETLIST) $(ECO_BASE)/synth/$(TOP).v
	@mkdir -p $(ECO_REPORTS)
	@$(call ECO_DIFF_RECIPE,$(ECO_REPORTS)/eco_diff,$(ECO_BASE)/synth/$(TOP).v,$(SYNTH_NETLIST)) \
	  > $(ECO_REPORTS)/eco_diff.txt; status=$$?; cat $(ECO_REPORTS)/eco_diff.txt; exit $$status

eco-paths: $(BUILD)/8_final.odb $(ECO_BASE)/8_final.odb
	@mkdir -p $(ECO_REPORTS)
	@for layout in before after; do \
	  if [ $$layout = before ]; then base=$(ECO_BASE); else base=$(BUILD); fi; \
	  ECO_PATHS_DB=$$base/8_final.odb ECO_PATHS_SPEF=$$base/8_final.spef ECO_PATHS_NETS=$(BUILD)/9_eco_nets.txt \
	    ECO_PATHS_OUT=$(ECO_REPORTS)/eco_paths_$$layout.tsv $(PIN) $(PNR_RUN) scripts/eco_paths.tcl \
	    > $(LOGS)/eco_paths_$$layout.log 2>&1 $(call show_failure,$(LOGS)/eco_paths_$$layout.log); \
	done
	@paste $(ECO_REPORTS)/eco_paths_before.tsv $(ECO_REPORTS)/eco_paths_after.tsv | column -t -s "$$(printf '\t')"

eco-masks: $(GDS_FILE) $(ECO_BASE)/8_final.gds
	@mkdir -p $(ECO_REPORTS)
	@$(PIN) python3 scripts/mask_changes.py $(ECO_BASE)/8_final.gds $(GDS_FILE) $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(HELD_MASKS) > $(ECO_REPORTS)/mask_changes.txt 2>&1; status=$$?; cat $(ECO_REPORTS)/mask_changes.txt; \
	  exit $$status

# the mask comparison must fail where a held layer changed: M2, which the change routes on, is held here
eco-masks-faults: $(GDS_FILE) $(ECO_BASE)/8_final.gds
	@mkdir -p $(ECO_REPORTS)
	@$(PIN) python3 scripts/mask_changes.py $(ECO_BASE)/8_final.gds $(GDS_FILE) $(PLATFORM_DIR)/KLayout/asap7.lyp \
	  $(HELD_MASKS) M2 > $(ECO_REPORTS)/mask_changes_fault.txt 2>&1; status=$$?; \
	  grep -h '^CHECK' $(ECO_REPORTS)/mask_changes_fault.txt | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -q '^M2 .*CHANGED, held' $(ECO_REPORTS)/mask_changes_fault.txt \
	  || { echo "mask comparison passed a held layer that changed (exit $$status)"; exit 1; }

# the abstract of a metal-only change is the released one
ECO_LEF ?= $(VIEWS_DIR)/$(TOP).lef

eco-lef: $(ECO_LEF) $(ECO_BASE)/8_final.odb
	@if cmp -s $(ECO_BASE)/views/$(TOP).lef $(ECO_LEF); then \
	  echo "CHECK lef_unchanged PASS sha256=$$(sha256sum $(ECO_LEF) | cut -c1-16)"; \
	else echo "CHECK lef_unchanged FAIL $(ECO_LEF) differs from $(ECO_BASE)/views/$(TOP).lef"; exit 1; fi

# the comparison must fail on the abstract with a moved pin that check-views-faults writes
eco-lef-faults:
	@test -s $(VIEW_CHECKS)/faults/pin_moved.lef || { echo "eco-lef-faults: make check-views-faults writes the input"; exit 2; }
	@if $(MAKE) -s eco-lef ECO_LEF=$(VIEW_CHECKS)/faults/pin_moved.lef > $(CHECKS)/eco_lef_faults.log 2>&1; then \
	  echo "LEF comparison passed an abstract with a moved pin"; exit 1; fi
	@grep -h '^CHECK' $(CHECKS)/eco_lef_faults.log | sed 's/^/expected on a bad input: /'

# a new layout against the release whose place it takes in the modem top level
# The outline and every pin shape must stay as they are. The obstructions are listed only. Release 3.0 takes release
# 2.0's abstract (byte for byte release 1.1's).
.PHONY: abstract-compare abstract-compare-faults check-clock-arrival check-clock-arrival-faults
# The derivative takes release 5.0's place, byte for byte its abstract, and its clock arrival is reported against
# release 5.0's models. ABSTRACT_MODE=--outline compares a new outline, as release 5.0's against release 4.0's: the
# size and the pin positions are listed, and each pin's side, order, layers and shapes are held.
ifeq ($(LEVEL),sl_resync)
RELEASE_VIEWS ?= handoff/release_2.0
else
RELEASE_VIEWS ?= handoff/release_5.0
endif
ABSTRACT_MODE ?=
# Release 3.0 is a new speed grade whose top level is closed anew: its arrival is reported against release 2.0 and not
# held (ARRIVAL_LIMIT=5 holds it to 5 ps, as the fault case does)
ARRIVAL_LIMIT ?= report
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(TOP).lef
ABSTRACT_REFERENCE ?= $(RELEASE_VIEWS)/$(TOP).lef
ABSTRACT_FAULTS = $(CHECKS)/abstract_faults

abstract-compare:
	@mkdir -p $(CHECKS)
	@$(PIN) python3 scripts/abstract_compare.py $(ABSTRACT_MODE) $(ABSTRACT_LEF) $(ABSTRACT_REFERENCE) \
	  > $(CHECKS)/abstract_compare.log 2>&1; \
	  status=$$?; grep -h -e '^abstract_compare' -e '^size' -e '^origin' -e '^pins' -e '^obs' -e '^fault' -e '^CHECK' \
	  $(CHECKS)/abstract_compare.log; grep -q '^CHECK' $(CHECKS)/abstract_compare.log || echo "CHECK abstract_pins FAIL error"; \
	  exit $$status

# the comparison must fail on a moved pin, a taller outline and a missing abstract; on a new outline, on a pin on
# another side, two pins swapped, a pin on another layer, a wider pin, a short obstruction and another macro name
ifeq ($(ABSTRACT_MODE),)
ABSTRACT_FAULT_CASES := pin_moved:1:abstract_pins size_changed:1:abstract_size missing:2:abstract_size
else
ABSTRACT_FAULT_CASES := other_side:1:abstract_pins swapped:1:abstract_pins other_layer:1:abstract_pins \
  wider:1:abstract_pins obs_short:1:abstract_obs renamed:1:abstract_size missing:2:abstract_size
endif

abstract-compare-faults:
	@rm -rf $(ABSTRACT_FAULTS)
	@mkdir -p $(ABSTRACT_FAULTS)
ifeq ($(ABSTRACT_MODE),)
	@tclsh tests/cases/view_pin_moved.tcl $(ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/pin_moved.lef
	@tclsh tests/cases/abstract_size_changed.tcl $(ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/size_changed.lef
else
	@for kind in other_side swapped other_layer wider obs_short renamed; do \
	  tclsh tests/cases/abstract_pin_faults.tcl $$kind $(ABSTRACT_REFERENCE) $(ABSTRACT_FAULTS)/$$kind.lef || exit 1; \
	done
endif
	@for fault in $(ABSTRACT_FAULT_CASES); do \
	  name=$${fault%%:*}; expected=$$(echo $$fault | cut -d: -f2); check=$${fault##*:}; \
	  $(PIN) python3 scripts/abstract_compare.py $(ABSTRACT_MODE) $(ABSTRACT_FAULTS)/$$name.lef $(ABSTRACT_REFERENCE) \
	    > $(ABSTRACT_FAULTS)/$$name.log 2>&1; \
	  status=$$?; grep -h -e '^fault' -e '^CHECK' $(ABSTRACT_FAULTS)/$$name.log | sed "s/^/expected on $$name: /"; \
	  [ $$status -eq $$expected ] && grep -q "^CHECK $$check FAIL" $(ABSTRACT_FAULTS)/$$name.log \
	  || { echo "abstract comparison gave $$status on $$name, not $$expected with $$check failed"; exit 1; }; \
	done

# register arrival of core_clk and scan_clk, midway between the models' clock tree paths
ARRIVAL_VIEWS ?= $(VIEWS_DIR)
ARRIVAL_FAULTS = $(CHECKS)/clock_arrival_faults

check-clock-arrival:
	@mkdir -p $(CHECKS)
	@tclsh scripts/clock_arrival.tcl $(ARRIVAL_VIEWS) $(RELEASE_VIEWS) $(ARRIVAL_LIMIT) > $(CHECKS)/clock_arrival.log 2>&1; \
	  status=$$?; cat $(CHECKS)/clock_arrival.log; \
	  grep -q '^CHECK' $(CHECKS)/clock_arrival.log || echo "CHECK clock_arrival FAIL error"; exit $$status

# the check must fail, held to 5 ps, on release 2.0's models with core_clk 6 ps later at the slow corner
check-clock-arrival-faults:
	@rm -rf $(ARRIVAL_FAULTS)
	@tclsh tests/cases/clock_arrival_shifted.tcl $(RELEASE_VIEWS) $(ARRIVAL_FAULTS)
	@tclsh scripts/clock_arrival.tcl $(ARRIVAL_FAULTS) $(RELEASE_VIEWS) 5 > $(CHECKS)/clock_arrival_faults.log 2>&1; \
	  status=$$?; grep -h -e ' FAIL$$' -e '^CHECK' $(CHECKS)/clock_arrival_faults.log | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -q '^func *slow *core_clk .* FAIL$$' $(CHECKS)/clock_arrival_faults.log \
	  && grep -q '^CHECK clock_arrival FAIL misses=1 ' $(CHECKS)/clock_arrival_faults.log \
	  || { echo "arrival check passed core_clk 6 ps late (exit $$status)"; exit 1; }

# spares of the final layout: free, or used as the metal-only change's patch report lists them
SPARES_REPORT ?= $(if $(ECO_BASE),$(REPORTS)/9_eco_patch.txt,none)

check-spares: $(BUILD)/8_final.odb
	@mkdir -p $(CHECKS)
	@CHECK_SPARES_REPORT=$(SPARES_REPORT) $(PIN) $(PNR_RUN) scripts/check_spares.tcl > $(CHECKS)/spares.log 2>&1; \
	  status=$$?; grep -h -e '^CHECK' -e '^fault' -e '^spares' $(CHECKS)/spares.log \
	  || echo "CHECK spares FAIL error"; exit $$status

# the check must fail where a report lists as used a spare that is still tied off
check-spares-faults: $(BUILD)/8_final.odb
	@mkdir -p $(CHECKS)
	@CHECK_SPARES_REPORT=tests/cases/spares_listed_free.txt $(PIN) $(PNR_RUN) scripts/check_spares.tcl \
	  > $(CHECKS)/spares_faults.log 2>&1; status=$$?; \
	  grep -h '^CHECK' $(CHECKS)/spares_faults.log | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -q 'spare_middle01_ao22_0 listed as used but left unconnected' $(CHECKS)/spares_faults.log \
	  || { echo "spare check passed a listed spare that is tied off (exit $$status)"; exit 1; }

# equivalence of the CI flow's last netlist with the RTL
EQUIV_NETLIST ?= $(BUILD)/4_place.v
EQUIV_DIR := $(BUILD)/equiv

$(STAMPS)/equiv.sha: $(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES) FORCE
	$(call stamp,$(CELL_LIBS) $(MACRO_LIBS))

$(EQUIV_DIR)/passed: $(STAMPS)/equiv.sha
	$(call logged,equivalence,$(EQUIV_DIR)/run.log)
	$(call EQUIV_RECIPE,$(EQUIV_DIR),$(EQUIV_NETLIST),$(SYNTH_DIR)/stages)
	@touch $@

equiv: $(EQUIV_DIR)/passed

# the same proof on the final netlist, the last link from the RTL to what is handed off
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

$(STAMPS)/equiv_final.sha: $(BUILD)/8_final.v $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_TOOL_FILES) FORCE
	$(call stamp,$(CELL_LIBS) $(MACRO_LIBS))

$(EQUIV_FINAL_DIR)/passed: $(STAMPS)/equiv_final.sha
	$(call logged,equivalence of the final netlist,$(EQUIV_FINAL_DIR)/run.log)
	$(call EQUIV_RECIPE,$(EQUIV_FINAL_DIR),$(BUILD)/8_final.v,$(SYNTH_DIR)/stages)
	@touch $@

equiv-final: $(EQUIV_FINAL_DIR)/passed

# testbench, one quick run in the simulator
# The kit's cell models serve the clock muxes and clock gates of the RTL.
BENCH_TOP ?= sl_resync_tb
BENCH_SEED ?= 1
BENCH_ARGS ?= +test=workload
BENCH_FILES := $(RTL_FILES) $(sort $(wildcard models/*.v)) $(sort $(wildcard tb/model/*.sv)) \
  $(sort $(wildcard tb/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv)))
CELL_MODELS := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))

bench:
	@echo "bench: $(BENCH_TOP) $(BENCH_ARGS), seed $(BENCH_SEED)"
	@$(PIN) $(call SIM_RUN,$(BENCH_FILES),$(CELL_MODELS),tb,$(BENCH_TOP),$(BENCH_SEED),$(BENCH_ARGS))

# the resets run from a random two-state start of every register and memory
bench-random:
	@echo "bench: $(BENCH_TOP) +test=resets from a random start, seed 6"
	@$(PIN) $(call SIM_RUN,$(BENCH_FILES),$(CELL_MODELS),tb,$(BENCH_TOP),6,+test=resets $(SIM_RANDOM_START))

# the long run, three slots and more, outside the sign-off's list of runs because it takes about half a minute
LONG_ARGS := +test=long +seed=9 +limit_us=2500
LONG_LOG := $(LOGS)/bench_long.log

# $(1) source files, $(2) log
define long_run
	@mkdir -p $(LOGS)
	@echo "bench: $(BENCH_TOP) $(LONG_ARGS), log in $(2)"
	@$(PIN) $(call SIM_RUN,$(1),$(CELL_MODELS),tb,$(BENCH_TOP),9,$(LONG_ARGS)) > $(2) 2>&1; \
	  echo "simulator exit $$?" >> $(2)
	@grep -h -e '^ERROR' -e '^SUMMARY' -e '^BENCH' $(2) | head -24
endef

bench-long:
	$(call long_run,$(BENCH_FILES),$(LONG_LOG))
	@grep -qx 'BENCH PASS' $(LONG_LOG) && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $(LONG_LOG) && grep -qx 'simulator exit 0' $(LONG_LOG)

# the same run must fail on a slot timer that ignores SLOT_START while a slot runs
FAULT_DIR := $(BUILD)/bench_fault

bench-long-fault:
	@rm -rf $(FAULT_DIR)
	@mkdir -p $(FAULT_DIR)
	@cp -r rtl $(FAULT_DIR)/
	@patch -s -d $(FAULT_DIR) -p1 < tests/cases/slot_timer_no_rearm.patch
	$(call long_run,$(patsubst rtl/%,$(FAULT_DIR)/rtl/%,$(BENCH_FILES)),$(FAULT_DIR)/bench_long.log)
	@if grep -qx 'BENCH PASS' $(FAULT_DIR)/bench_long.log; then echo "the long run passed a faulty slot timer"; exit 1; fi
	@grep -qx 'BENCH FAIL.*' $(FAULT_DIR)/bench_long.log

# the skew run must fail the lane's full-buffer rule on a lane that writes whether or not its buffer is full
FULL_FAULT_DIR := $(BUILD)/full_fault
FULL_FAULT_LOG := $(FULL_FAULT_DIR)/bench_skew.log

bench-full-fault:
	@rm -rf $(FULL_FAULT_DIR)
	@mkdir -p $(FULL_FAULT_DIR)
	@cp -r rtl $(FULL_FAULT_DIR)/
	@patch -s -d $(FULL_FAULT_DIR) -p1 < tests/cases/lane_write_when_full.patch
	@echo "bench: $(BENCH_TOP) +test=skew +seed=8 with tests/cases/lane_write_when_full.patch, log in $(FULL_FAULT_LOG)"
	@$(PIN) $(call SIM_RUN,$(patsubst rtl/%,$(FULL_FAULT_DIR)/rtl/%,$(BENCH_FILES)),$(CELL_MODELS),tb,$(BENCH_TOP),8,+test=skew +seed=8) \
	  > $(FULL_FAULT_LOG) 2>&1; echo "simulator exit $$?" >> $(FULL_FAULT_LOG)
	@grep -q '^BENCH' $(FULL_FAULT_LOG) || { echo "the skew run did not finish"; exit 1; }
	@if grep -qx 'simulator exit 0' $(FULL_FAULT_LOG) || ! grep -q '/rtl/lane_rx.sv:' $(FULL_FAULT_LOG); then \
	  echo "the lane's full-buffer rule did not fail on a lane that writes into a full buffer"; exit 1; fi
	@echo "bench-full-fault: the lane's full-buffer rule failed, as it must"

# the lane's read-pointer rule in the skew run at both core periods: it must fail on a read side that reads every
# 4 cycles, which puts three steps into some lane clocks, and let pass a read side that reads every 6 cycles, which
# puts two steps into some
STEP_FAULT_DIR := $(BUILD)/step_fault
STEP_FAULT_PERIODS := 0.800 0.941

bench-step-fault:
	@rm -rf $(STEP_FAULT_DIR)
	@for steps in three two; do \
	  mkdir -p $(STEP_FAULT_DIR)/$$steps; \
	  cp -r rtl $(STEP_FAULT_DIR)/$$steps/; \
	  patch -s -d $(STEP_FAULT_DIR)/$$steps -p1 < tests/cases/read_$${steps}_steps.patch || exit 2; \
	  for period in $(STEP_FAULT_PERIODS); do \
	    log=$(STEP_FAULT_DIR)/$$steps/bench_skew_$$period.log; \
	    echo "bench: $(BENCH_TOP) +test=skew +seed=8 +period_ns=$$period with tests/cases/read_$${steps}_steps.patch, log in $$log"; \
	    $(PIN) $(call SIM_RUN,$(patsubst rtl/%,$(STEP_FAULT_DIR)/$$steps/rtl/%,$(BENCH_FILES)),$(CELL_MODELS),tb,$(BENCH_TOP),8,+test=skew +seed=8 +period_ns=$$period) \
	      > $$log 2>&1; echo "simulator exit $$?" >> $$log; \
	    grep -q '^BENCH' $$log || { echo "the skew run did not finish"; exit 1; }; \
	    failed=$$(grep -c 'u_lane[0-3]\.read_pointer_steps' $$log); \
	    passed=$$(grep -c 'two read pointer steps in one lane clock' $$log); \
	    echo "  read-pointer rule failed $$failed times, two steps let pass $$passed times"; \
	    if [ $$steps = three ] && [ $$failed -eq 0 ]; then \
	      echo "the read-pointer rule did not fail on three steps in one lane clock"; exit 1; fi; \
	    if [ $$steps = two ] && { [ $$failed -ne 0 ] || [ $$passed -eq 0 ]; }; then \
	      echo "the read-pointer rule did not let two steps in one lane clock pass"; exit 1; fi; \
	  done; \
	done
	@echo "bench-step-fault: the read-pointer rule failed on three steps and let two pass, as it must"

# the estimator's runs of in-slot frequency updates and of zero sums, at both core periods, each checking every
# PEER_REPORT of its peers against the channel as well as against the model
ESTIMATOR_DIR := $(BUILD)/bench_estimator
ESTIMATOR_RUNS := freq_tracking:12:+limit_us=600 zero_sums:13:
ESTIMATOR_PERIODS := 0.800 0.941

# $(1) source files, $(2) folder of the logs
define estimator_runs
	@mkdir -p $(2)
	@for run in $(ESTIMATOR_RUNS); do \
	  name=$${run%%:*}; seed=$$(echo $$run | cut -d: -f2); extra=$${run##*:}; \
	  for period in $(ESTIMATOR_PERIODS); do \
	    log=$(2)/$${name}_$$period.log; \
	    $(PIN) $(call SIM_RUN,$(1),$(CELL_MODELS),tb,$(BENCH_TOP),$$seed,+period_ns=$$period +test=$$name +seed=$$seed $$extra) \
	      > $$log 2>&1; echo "simulator exit $$?" >> $$log; \
	    echo "bench: +test=$$name +seed=$$seed at $$period ns: $$(grep -m 1 '^BENCH' $$log || echo 'no BENCH line'), \
	      $$(grep -c 'against the channel' $$log) channel checks, $$(grep -c '^ERROR' $$log) ERROR lines, log in $$log"; \
	  done; \
	done
endef

bench-estimator:
	$(call estimator_runs,$(BENCH_FILES),$(ESTIMATOR_DIR))
	@status=0; for log in $(ESTIMATOR_DIR)/*.log; do \
	  grep -qx 'BENCH PASS' $$log && grep -qx 'simulator exit 0' $$log && ! grep -q '^ERROR' $$log \
	    && grep -q '^NOTE.*against the channel: D' $$log || { echo "$@: $$log did not pass"; status=1; }; \
	done; exit $$status

# each run must fail on its own fault: the frequency angle without the NCO term, and a zero sum's angle taken by the
# loops
ESTIMATOR_FAULT_DIR := $(BUILD)/bench_estimator_fault
ESTIMATOR_FAULTS := estimator_no_nco_term:freq_tracking:F estimator_zero_sum_angle:zero_sums:zero

bench-estimator-fault:
	@rm -rf $(ESTIMATOR_FAULT_DIR)
	@for fault in $(ESTIMATOR_FAULTS); do \
	  patch=$${fault%%:*}; run=$$(echo $$fault | cut -d: -f2); word=$${fault##*:}; \
	  mkdir -p $(ESTIMATOR_FAULT_DIR)/$$patch; cp -r rtl $(ESTIMATOR_FAULT_DIR)/$$patch/; \
	  patch -s -d $(ESTIMATOR_FAULT_DIR)/$$patch -p1 < tests/cases/$$patch.patch || exit 2; \
	  $(MAKE) --no-print-directory bench-estimator-one \
	    ESTIMATOR_RUNS="$$(echo '$(ESTIMATOR_RUNS)' | tr ' ' '\n' | grep "^$$run:")" \
	    ESTIMATOR_PERIODS=0.800 ESTIMATOR_FAULT_RTL=$(ESTIMATOR_FAULT_DIR)/$$patch/rtl \
	    ESTIMATOR_FAULT_LOGS=$(ESTIMATOR_FAULT_DIR)/$$patch/logs; \
	  log=$(ESTIMATOR_FAULT_DIR)/$$patch/logs/$${run}_0.800.log; \
	  grep -q '^BENCH' $$log || { echo "$@: the $$run run did not finish with $$patch"; exit 1; }; \
	  if grep -qx 'BENCH PASS' $$log; then echo "$@: the $$run run passed $$patch"; exit 1; fi; \
	  grep -m 1 "^ERROR.*against the channel: $$word" $$log | sed 's/^/expected on a bad input: /'; \
	  grep -q "^ERROR.*against the channel: $$word" $$log \
	    || { echo "$@: the $$run run failed otherwise than on its channel check"; exit 1; }; \
	done
	@echo "$@: both runs failed on their channel checks, as they must"

bench-estimator-one:
	$(call estimator_runs,$(patsubst rtl/%,$(ESTIMATOR_FAULT_RTL)/%,$(BENCH_FILES)),$(ESTIMATOR_FAULT_LOGS))

# every run of the design's list and of the extra benches, and the long run, at both core clock periods, four at a
# time. The period comes first in each run's plusargs, as in the runs that the sign-off holds at the other period.
# The random-start entry starts here from a random two-state state, as in bench-random.
PERIODS := 0.941 0.800
PERIODS_DIR ?= $(BUILD)/bench_periods
PERIODS_TB ?= tb
PERIODS_JOBS ?= 4
PERIODS_TIMEOUT ?= 900
PERIODS_FILES = $(patsubst tb/%,$(PERIODS_TB)/%,$(BENCH_FILES))
PERIOD_RUNS = python3 scripts/bench_runs.py $(DESIGN_FILE) $(SIGNOFF_CONFIG) "$(LONG_ARGS)"

bench-periods:
	@rm -rf $(PERIODS_DIR)
	@mkdir -p $(PERIODS_DIR)
	@$(PERIOD_RUNS) > $(PERIODS_DIR)/runs.txt
	@test -s $(PERIODS_DIR)/runs.txt || { echo "$@: no runs listed"; exit 1; }
	@while read -r args; do for period in $(PERIODS); do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g')@$$period; \
	  random=; case "$$args" in *verilator+rand+reset*) random="$(SIM_RANDOM_START)";; esac; \
	  echo "$$name" >> $(PERIODS_DIR)/names.txt; \
	  printf '%s\n' "start=\$$(date +%s%N); \
	    $(PIN) timeout $(PERIODS_TIMEOUT) $(call SIM_RUN,$(PERIODS_FILES),$(CELL_MODELS),$(PERIODS_TB),$(BENCH_TOP),1,+period_ns=$$period $$args $$random) \
	    > $(PERIODS_DIR)/$$name.log 2>&1; echo \"simulator exit \$$?\" >> $(PERIODS_DIR)/$$name.log; \
	    echo \"wall clock \$$(( (\$$(date +%s%N) - start) / 1000000 )) ms\" >> $(PERIODS_DIR)/$$name.log" \
	    > $(PERIODS_DIR)/$$name.cmd; \
	done; done < $(PERIODS_DIR)/runs.txt
	@echo "bench: $$(wc -l < $(PERIODS_DIR)/runs.txt) runs at $(PERIODS) ns, $(PERIODS_JOBS) at a time, logs in $(PERIODS_DIR)"
	@sed 's|.*|$(PERIODS_DIR)/&.cmd|' $(PERIODS_DIR)/names.txt | xargs -P $(PERIODS_JOBS) -n 1 sh
	@status=0; passed=0; total=0; while read -r name; do \
	  log=$(PERIODS_DIR)/$$name.log; total=$$((total + 1)); \
	  time=$$(sed -n 's/^wall clock \([0-9]*\) ms$$/\1/p' $$log); \
	  if ! grep -q '^BENCH' $$log; then verdict="FAIL, did not finish ($$(grep '^simulator exit' $$log))"; \
	  elif grep -qx 'BENCH PASS' $$log && ! grep -q -e '^BENCH FAIL' -e '^ERROR' $$log \
	    && grep -qx 'simulator exit 0' $$log; then verdict=PASS; passed=$$((passed + 1)); \
	  else verdict="FAIL, $$(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' $$log), $$(grep '^simulator exit' $$log)"; fi; \
	  printf '%-62s %6.1f s  %s\n' "$$name" "$$(echo "$${time:-0}" | awk '{ print $$1 / 1000 }')" "$$verdict"; \
	  if [ "$$verdict" != PASS ]; then status=1; fi; \
	done < $(PERIODS_DIR)/names.txt; \
	echo "bench-periods: $$passed of $$total runs passed"; exit $$status

# The target must fail on release 2.0's overflow run, whose fixed leads are both absorbed at 0.800 ns, and on that
# run alone.
PERIODS_FAULT_DIR := $(BUILD)/bench_periods_fault

bench-periods-fault:
	@rm -rf $(PERIODS_FAULT_DIR)
	@mkdir -p $(PERIODS_FAULT_DIR)
	@cp -r tb $(PERIODS_FAULT_DIR)/
	@patch -s -d $(PERIODS_FAULT_DIR) -p1 < tests/cases/overflow_fixed_lead.patch
	@echo "bench-periods with tests/cases/overflow_fixed_lead.patch, report in $(PERIODS_FAULT_DIR)/report.txt"
	@if $(MAKE) --no-print-directory bench-periods PERIODS_TB=$(PERIODS_FAULT_DIR)/tb PERIODS_DIR=$(PERIODS_FAULT_DIR)/runs \
	  > $(PERIODS_FAULT_DIR)/report.txt 2>&1; then \
	  echo "$@: every run passed with release 2.0's overflow run"; exit 1; fi
	@grep ' FAIL' $(PERIODS_FAULT_DIR)/report.txt || true
	@grep -q '^test=overflow,seed=10@0.800 .* FAIL, ERROR .*SYNC~ is 1111 at the deadline' $(PERIODS_FAULT_DIR)/report.txt \
	  || { echo "$@: the overflow run at 0.800 ns did not fail on its deadline"; exit 1; }
	@test $$(grep -c ' FAIL' $(PERIODS_FAULT_DIR)/report.txt) -eq 1 || { echo "$@: other runs failed as well"; exit 1; }
	@echo "$@: the overflow run failed at 0.800 ns alone, as it must"

# the derivative's store against release 3.0's in one simulation, cycle by cycle at rd_valid and rd_data
# Release 3.0's store is renamed in a copy so that both elaborate together. The requester keeps the store's rules,
# with runs of crowded restarts and reads, and the run fails when a bypass timing, a pair wait of 0, 1 or 2 cycles,
# a restart after an even instant (address 0 included), a wait of the read-back or of a flush was not reached.
STORE_PAIRS_DIR ?= build/store_pairs
STORE_PAIRS_SEEDS ?= 1 2 3
STORE_PAIRS_CYCLES ?= 300000
STORE_PAIRS_RTL ?= rtl/b8/symbol_store.sv
STORE_PAIRS_FILES = rtl/clock_gate.sv rtl/store_bank.sv $(STORE_PAIRS_DIR)/symbol_store_r30.sv rtl/b8/store_pair_bank.sv \
  $(STORE_PAIRS_RTL) models/fakeram_256x128.v models/fakeram7_256x256.v tests/cases/store_pairs_tb.sv

bench-store-pairs:
	@mkdir -p $(STORE_PAIRS_DIR)
	@sed 's/^module symbol_store (/module symbol_store_r30 (/' rtl/symbol_store.sv > $(STORE_PAIRS_DIR)/symbol_store_r30.sv
	@grep -q '^module symbol_store_r30 (' $(STORE_PAIRS_DIR)/symbol_store_r30.sv \
	  || { echo "$@: release 3.0's store module was not renamed"; exit 1; }
	@for seed in $(STORE_PAIRS_SEEDS); do \
	  log=$(STORE_PAIRS_DIR)/seed$$seed.log; \
	  $(PIN) $(call SIM_RUN,$(STORE_PAIRS_FILES),$(CELL_MODELS),tests/cases,store_pairs_tb,$$seed,+cycles=$(STORE_PAIRS_CYCLES)) \
	    > $$log 2>&1; status=$$?; \
	  echo "store pairs, seed $$seed: $$(grep -h -e '^STORE' -e '^ERROR' $$log | head -3 | tr '\n' ' ')(exit $$status)"; \
	  grep -h -e '^bypass' -e '^restarts' -e '^cycles' -e '^pair' $$log | sed 's/^/  /'; \
	  [ $$status -eq 0 ] && grep -qx 'STORE PASS' $$log && ! grep -q '^ERROR' $$log || exit 1; \
	done

# the same with the even bypass one cycle early, which must fail on differences at the ports
bench-store-pairs-fault:
	@rm -rf $(STORE_PAIRS_DIR)/fault
	@mkdir -p $(STORE_PAIRS_DIR)/fault
	@cp -r --parents rtl/b8 $(STORE_PAIRS_DIR)/fault/
	@patch -s -d $(STORE_PAIRS_DIR)/fault -p1 < tests/cases/store_bypass_early.patch
	@if $(MAKE) --no-print-directory bench-store-pairs STORE_PAIRS_SEEDS=1 \
	  STORE_PAIRS_RTL=$(STORE_PAIRS_DIR)/fault/rtl/b8/symbol_store.sv > $(STORE_PAIRS_DIR)/fault/report.txt 2>&1; then \
	  echo "$@: the comparison passed a bypass one cycle early"; exit 1; fi
	@grep -q 'STORE FAIL: [1-9][0-9]* differences' $(STORE_PAIRS_DIR)/fault/report.txt \
	  || { cat $(STORE_PAIRS_DIR)/fault/report.txt; echo "$@: the run failed otherwise than on differences"; exit 1; }
	@grep 'STORE FAIL' $(STORE_PAIRS_DIR)/fault/report.txt
	@echo "$@: the comparison failed, as it must"

# a release's RTL against the level's current RTL: runs of the design's list on both, with the output ports compared
# in every core cycle. Each side takes the RTL and the macro models of its own design file, the release's from the
# release's commit. Release 1.0 has no CTRL[2], so its comparison leaves out the measure-only run, the one run that
# sets the bit. Releases 2.0 and 3.0 add the extra bench's runs and take every run at both core periods.
COMPARE_COMMIT_1.0 := 46f6325
COMPARE_SKIP_1.0 := measure_only
COMPARE_COMMIT_1.1 := b7dc77e
COMPARE_SKIP_1.1 :=
COMPARE_COMMIT_2.0 := a6959f8
COMPARE_SKIP_2.0 :=
COMPARE_EXTRA_2.0 := $(SIGNOFF_CONFIG)
COMPARE_PERIODS_2.0 := 0.800 0.941
COMPARE_COMMIT_3.0 := $(RELEASE_COMMIT_3.0)
COMPARE_SKIP_3.0 :=
COMPARE_EXTRA_3.0 := $(SIGNOFF_CONFIG)
COMPARE_PERIODS_3.0 := 0.800 0.941
# Against release 3.0 a simulator exit other than 0 or a BENCH line other than BENCH PASS fails the comparison, on
# either side. The earlier comparisons print it as a note, since their releases' assertions differ.
COMPARE_STRICT_3.0 := yes
# Releases 1.0 to 3.0 measure the frequency error against the previous pass's word A and give a zero sum an angle, so
# the release side takes the current estimator and CORDIC in place of its own. The reference model checks the
# estimator in every run.
COMPARE_ESTIMATOR := rtl/estimator.sv rtl/cordic_vector.sv
# appended to every run after its period, so that a run holding its own +period_ns keeps it
COMPARE_PLUSARGS ?=
# words of the runs to keep, all runs when empty
COMPARE_ONLY ?=
COMPARE_DIR ?= $(BUILD)/compare_$(COMPARE_RELEASE)
COMPARE_RTL ?= rtl
COMPARE_TIMEOUT ?= 900
COMPARE_RUNS = python3 scripts/compare_runs.py $(DESIGN_FILE) $(addprefix --extra ,$(COMPARE_EXTRA_$(COMPARE_RELEASE))) \
  $(addprefix --skip ,$(COMPARE_SKIP_$(COMPARE_RELEASE))) $(addprefix --only ,$(COMPARE_ONLY)) \
  $(addprefix --period ,$(COMPARE_PERIODS_$(COMPARE_RELEASE)))
COMPARE_BENCH := $(filter-out rtl/% models/%,$(BENCH_FILES))

# one simulation for each CPU of CPU_SET
COMPARE_CPUS := $(shell echo '$(CPU_SET)' | tr ',' '\n' | awk -F- '{ last = ($$2 == "") ? $$1 : $$2; \
  for (cpu = $$1; cpu <= last; cpu++) print cpu }')

# $(1) file that lists the side's RTL and models, $(2) folder of the logs, traces and command files of the runs
define compare_side
	@mkdir -p $(2)
	@while IFS='	' read -r name args note; do \
	  printf '%s\n' "set -- $(COMPARE_CPUS); shift \$${COMPARE_SLOT:-0}; start=\$$(date +%s); \
	    taskset -c \$$1 timeout $(COMPARE_TIMEOUT) $(call SIM_RUN,$$(tr '\n' ' ' < $(1)) \
	    $(COMPARE_BENCH),$(CELL_MODELS),tb,$(BENCH_TOP),1,$$args $(COMPARE_PLUSARGS) +port_trace) \
	    > $(2)/$$name.log 2>&1; echo \"simulator exit \$$?\" >> $(2)/$$name.log; \
	    echo \"wall clock \$$((\$$(date +%s) - start)) s\" >> $(2)/$$name.log; \
	    grep '^PORTS' $(2)/$$name.log | gzip -n > $(2)/$$name.trace.gz; sed -i '/^PORTS/d' $(2)/$$name.log" \
	    > $(2)/$$name.cmd; \
	  echo $(2)/$$name.cmd >> $(COMPARE_DIR)/commands.txt; \
	done < $(COMPARE_DIR)/runs.txt
endef

bench-compare-1.0: COMPARE_RELEASE := 1.0
bench-compare-1.1: COMPARE_RELEASE := 1.1
bench-compare-2.0: COMPARE_RELEASE := 2.0
bench-compare-3.0: COMPARE_RELEASE := 3.0

# The cause of an exit other than 0 is the simulator's first ERROR line, printed with the count of such lines.
bench-compare-1.0 bench-compare-1.1 bench-compare-2.0 bench-compare-3.0:
	@test -n "$(COMPARE_COMMIT_$(COMPARE_RELEASE))" || { echo "$@: no commit for release $(COMPARE_RELEASE)"; exit 2; }
	@rm -rf $(COMPARE_DIR)
	@mkdir -p $(COMPARE_DIR)/release $(COMPARE_DIR)/current
	@date +%s > $(COMPARE_DIR)/start.txt
	@git archive $(COMPARE_COMMIT_$(COMPARE_RELEASE)) design.json rtl models | tar -x -C $(COMPARE_DIR)/release
	@cp $(COMPARE_ESTIMATOR) $(COMPARE_DIR)/release/rtl/
	@python3 scripts/design_sources.py $(COMPARE_DIR)/release/design.json --root $(COMPARE_DIR)/release \
	  > $(COMPARE_DIR)/release/sources.txt
	@printf '%s\n' $(patsubst rtl/%,$(COMPARE_RTL)/%,$(RTL_FILES)) > $(COMPARE_DIR)/current/sources.txt
	@python3 scripts/design_sources.py $(DESIGN_FILE) --models >> $(COMPARE_DIR)/current/sources.txt
	@for file in $$(cat $(COMPARE_DIR)/current/sources.txt); do \
	  test -s $$file || { echo "$@: no $$file"; exit 1; }; done
	@$(COMPARE_RUNS) > $(COMPARE_DIR)/runs.txt
	@test -s $(COMPARE_DIR)/runs.txt || { echo "$@: no run to compare"; exit 1; }
	$(call compare_side,$(COMPARE_DIR)/release/sources.txt,$(COMPARE_DIR)/release/runs)
	$(call compare_side,$(COMPARE_DIR)/current/sources.txt,$(COMPARE_DIR)/current/runs)
	@echo "bench: $$(wc -l < $(COMPARE_DIR)/runs.txt) runs on release $(COMPARE_RELEASE)'s RTL and on $(LEVEL)'s" \
	  "RTL in $(COMPARE_RTL), $(words $(COMPARE_CPUS)) at a time, logs and port traces in $(COMPARE_DIR)"
	@xargs -P $(words $(COMPARE_CPUS)) --process-slot-var=COMPARE_SLOT -n 1 sh < $(COMPARE_DIR)/commands.txt
	@{ status=0; count=0; while IFS='	' read -r name args note; do \
	  count=$$((count + 1)); \
	  for side in release current; do \
	    log=$(COMPARE_DIR)/$$side/runs/$$name.log; \
	    errors=$$(grep -c '^ERROR' $$log); \
	    if [ $$errors -eq 0 ]; then cause="no ERROR line, the last: $$(grep -v -e '^simulator exit' -e '^wall clock' $$log | tail -1)"; \
	    elif [ $$errors -eq 1 ]; then cause="one ERROR line: $$(grep -m 1 '^ERROR' $$log)"; \
	    else cause="$$errors ERROR lines, the first: $$(grep -m 1 '^ERROR' $$log)"; fi; \
	    if ! grep -q '^BENCH' $$log; then \
	      echo "$$name: the run on the $$side RTL did not finish, $$(grep '^simulator exit' $$log), $$cause"; status=1; \
	    elif ! grep -qx 'simulator exit 0' $$log || ! grep -qx 'BENCH PASS' $$log; then \
	      if [ -n "$(COMPARE_STRICT_$(COMPARE_RELEASE))" ]; then \
	        echo "$$name: $$(grep '^simulator exit' $$log) on the $$side RTL after $$(grep '^BENCH' $$log), $$cause"; \
	        status=1; \
	      else echo "$$name: note, $$(grep '^simulator exit' $$log) on the $$side RTL after $$(grep '^BENCH' $$log)," \
	        "$$cause"; fi; \
	    fi; \
	    if [ $$(zcat $(COMPARE_DIR)/$$side/runs/$$name.trace.gz | head -1 | wc -l) -eq 0 ]; then \
	      echo "$$name: no port trace from the $$side RTL"; status=1; fi; \
	  done; \
	  python3 scripts/trace_compare.py "$$name" $(COMPARE_RELEASE) $(COMPARE_DIR)/release/runs/$$name.trace.gz \
	    $(COMPARE_DIR)/current/runs/$$name.trace.gz "$$note" || status=1; \
	done < $(COMPARE_DIR)/runs.txt; \
	if [ $$count -eq 0 ]; then echo "no run to compare"; status=1; fi; \
	echo "bench-compare-$(COMPARE_RELEASE): $$count runs in $$(( $$(date +%s) - $$(cat $(COMPARE_DIR)/start.txt) )) s"; \
	exit $$status; }

# each comparison must fail on a one-cycle fault: against release 1.0 an AGC whose strobe comes one cycle late,
# against release 1.1 a bank clock gate enabled one cycle after the bank's access
bench-compare-1.0-fault: COMPARE_RELEASE := 1.0
bench-compare-1.0-fault: COMPARE_FAULT := agc_strobe_late
bench-compare-1.1-fault: COMPARE_RELEASE := 1.1
bench-compare-1.1-fault: COMPARE_FAULT := store_gate_late

bench-compare-1.0-fault bench-compare-1.1-fault:
	@rm -rf $(BUILD)/compare_fault_$(COMPARE_RELEASE)
	@mkdir -p $(BUILD)/compare_fault_$(COMPARE_RELEASE)
	@cp -r rtl $(BUILD)/compare_fault_$(COMPARE_RELEASE)/
	@patch -s -d $(BUILD)/compare_fault_$(COMPARE_RELEASE) -p1 < tests/cases/$(COMPARE_FAULT).patch
	@if $(MAKE) --no-print-directory bench-compare-$(COMPARE_RELEASE) \
	  COMPARE_RTL=$(BUILD)/compare_fault_$(COMPARE_RELEASE)/rtl \
	  COMPARE_DIR=$(BUILD)/compare_fault_$(COMPARE_RELEASE)/compare; then \
	  echo "the comparison with release $(COMPARE_RELEASE) passed the fault $(COMPARE_FAULT)"; exit 1; fi
	@echo "$@: the comparison failed, as it must"

# Against release 2.0 the fault is fft_out_valid one cycle late. The target also fails when a run did not finish or
# left no trace, or when the first difference is not on fft_out_valid, so that a crash cannot pass for the fault.
COMPARE_FAULT_2.0_DIR := $(BUILD)/compare_fault_2.0

bench-compare-2.0-fault:
	@rm -rf $(COMPARE_FAULT_2.0_DIR)
	@mkdir -p $(COMPARE_FAULT_2.0_DIR)
	@cp -r rtl $(COMPARE_FAULT_2.0_DIR)/
	@patch -s -d $(COMPARE_FAULT_2.0_DIR) -p1 < tests/cases/fft_valid_late.patch
	@echo "bench-compare-2.0 with tests/cases/fft_valid_late.patch, report in $(COMPARE_FAULT_2.0_DIR)/report.txt"
	@if $(MAKE) --no-print-directory bench-compare-2.0 COMPARE_RTL=$(COMPARE_FAULT_2.0_DIR)/rtl \
	  COMPARE_DIR=$(COMPARE_FAULT_2.0_DIR)/compare > $(COMPARE_FAULT_2.0_DIR)/report.txt 2>&1; then \
	  echo "$@: the comparison with release 2.0 passed fft_out_valid one cycle late"; exit 1; fi
	@grep -e 'ports differ' -e 'did not finish' -e 'no port trace' -e 'trace ends' -e 'not read' -e 'runs in' \
	  $(COMPARE_FAULT_2.0_DIR)/report.txt
	@! grep -q -e 'did not finish' -e 'no port trace' -e 'trace ends' -e 'not read' -e 'empty' $(COMPARE_FAULT_2.0_DIR)/report.txt \
	  || { echo "$@: a run failed otherwise than on its output ports"; exit 1; }
	@grep -q 'ports differ from core cycle [0-9]* on fft_out_valid' $(COMPARE_FAULT_2.0_DIR)/report.txt \
	  || { echo "$@: no run differed on fft_out_valid"; exit 1; }
	@! grep 'ports differ' $(COMPARE_FAULT_2.0_DIR)/report.txt | grep -v 'cycle [0-9]* on fft_out_valid' \
	  || { echo "$@: a run differed first on another port"; exit 1; }
	@echo "$@: the comparison failed on fft_out_valid, as it must"

# Against release 3.0 two faults are run, each in a copy of the RTL. Release 2.0's read-pointer rule of one step per
# lane clock leaves the ports equal, so the comparison of the frame error run must fail on the simulator's exit at
# 0.800 ns alone, with the rule's message. A one-cycle fault must then show first at its port on every run that
# differs: on the derivative the store's half select taken from the previous read, on release 3.0's level
# fft_out_valid one cycle late.
COMPARE_FAULT_3.0_DIR := $(BUILD)/compare_fault_3.0
ifeq ($(LEVEL),sl_resync)
COMPARE_FAULT_3.0 := fft_valid_late
COMPARE_FAULT_3.0_PORT := fft_out_valid
else
COMPARE_FAULT_3.0 := store_half_late
COMPARE_FAULT_3.0_PORT := fft_out_data
endif

bench-compare-3.0-fault:
	@rm -rf $(COMPARE_FAULT_3.0_DIR)
	@mkdir -p $(COMPARE_FAULT_3.0_DIR)/exit $(COMPARE_FAULT_3.0_DIR)/ports
	@cp -r rtl $(COMPARE_FAULT_3.0_DIR)/exit/
	@patch -s -d $(COMPARE_FAULT_3.0_DIR)/exit -p1 < tests/cases/read_pointer_one_step.patch
	@echo "bench-compare-3.0 of the frame error run with tests/cases/read_pointer_one_step.patch, report in" \
	  "$(COMPARE_FAULT_3.0_DIR)/exit/report.txt"
	@if $(MAKE) --no-print-directory bench-compare-3.0 COMPARE_ONLY=frame_errors COMPARE_RTL=$(COMPARE_FAULT_3.0_DIR)/exit/rtl \
	  COMPARE_DIR=$(COMPARE_FAULT_3.0_DIR)/exit/compare > $(COMPARE_FAULT_3.0_DIR)/exit/report.txt 2>&1; then \
	  echo "$@: the comparison passed a simulator exit on the one-step read-pointer rule"; exit 1; fi
	@grep -e '^test=' -e 'runs in' $(COMPARE_FAULT_3.0_DIR)/exit/report.txt | cut -c1-200
	@grep -q '^test=frame_errors,[^:]*@0.800: simulator exit 1 on the current RTL after BENCH PASS, [0-9]* ERROR lines, the first: ERROR: .*/rtl/lane_rx.sv:[0-9]*: ' \
	  $(COMPARE_FAULT_3.0_DIR)/exit/report.txt \
	  || { echo "$@: the frame error run at 0.800 ns did not fail on the exit that the read-pointer rule sets"; exit 1; }
	@test $$(grep -c -e 'simulator exit' -e 'did not finish' -e 'no port trace' -e 'ports differ' -e 'trace ends' \
	  -e 'not read' -e 'empty' $(COMPARE_FAULT_3.0_DIR)/exit/report.txt) -eq 1 \
	  || { echo "$@: the comparison of the frame error run failed otherwise as well"; exit 1; }
	@cp -r rtl $(COMPARE_FAULT_3.0_DIR)/ports/
	@patch -s -d $(COMPARE_FAULT_3.0_DIR)/ports -p1 < tests/cases/$(COMPARE_FAULT_3.0).patch
	@echo "bench-compare-3.0 with tests/cases/$(COMPARE_FAULT_3.0).patch, report in $(COMPARE_FAULT_3.0_DIR)/ports/report.txt"
	@if $(MAKE) --no-print-directory bench-compare-3.0 COMPARE_RTL=$(COMPARE_FAULT_3.0_DIR)/ports/rtl \
	  COMPARE_DIR=$(COMPARE_FAULT_3.0_DIR)/ports/compare > $(COMPARE_FAULT_3.0_DIR)/ports/report.txt 2>&1; then \
	  echo "$@: the comparison passed $(COMPARE_FAULT_3.0)"; exit 1; fi
	@grep -e 'ports differ' -e 'did not finish' -e 'no port trace' -e 'trace ends' -e 'not read' -e 'release RTL' \
	  -e 'runs in' $(COMPARE_FAULT_3.0_DIR)/ports/report.txt
	@! grep -q -e 'did not finish' -e 'no port trace' -e 'trace ends' -e 'not read' -e 'empty' -e 'release RTL' \
	  $(COMPARE_FAULT_3.0_DIR)/ports/report.txt || { echo "$@: a run failed otherwise than on its output ports"; exit 1; }
	@grep -q 'ports differ from core cycle [0-9]* on $(COMPARE_FAULT_3.0_PORT),' $(COMPARE_FAULT_3.0_DIR)/ports/report.txt \
	  || { echo "$@: no run differed on $(COMPARE_FAULT_3.0_PORT)"; exit 1; }
	@! grep 'ports differ' $(COMPARE_FAULT_3.0_DIR)/ports/report.txt \
	  | grep -v 'cycle [0-9]* on $(COMPARE_FAULT_3.0_PORT),' \
	  || { echo "$@: a run differed first on another port"; exit 1; }
	@echo "$@: the comparison failed on the exit of the one-step rule and on $(COMPARE_FAULT_3.0_PORT), as it must"

# proof that no input sequence loads either read bypass of the peer state, and that each macro returns the last word
# written, on its gated clocks
# The clock gates become register and memory port enables before the proof, which then has one clock. The macros are
# the simulation models of the testbench.
FORMAL_DIR := $(BUILD)/formal
FORMAL_MODELS := models/fakeregfile_128x64.v
PEER_GATES := u_peer\.u_word_[ab]\.u_\(rd\|wr\)_gate\.u_icg: [1-9]

# $(1) job folder, $(2) harness top, $(3) RTL folder, $(4) harness file, $(5) job file, $(6) tasks
define formal_job
	@rm -rf $(FORMAL_DIR)/$(1)
	@mkdir -p $(FORMAL_DIR)/$(1)
	@FORMAL_TOP=$(2) FORMAL_DIR=$(FORMAL_DIR)/$(1) \
	  FORMAL_FILES="$(patsubst rtl/%,$(3)/%,$(RTL_FILES)) $(FORMAL_MODELS) $(4)" \
	  $(PIN) yosys -q -l $(FORMAL_DIR)/$(1)/elaborate.log -c formal/elaborate.tcl
	@python3 formal/ungate.py $(FORMAL_DIR)/$(1)/elaborated.json $(FORMAL_DIR)/$(1)/model.json $(2) \
	  > $(FORMAL_DIR)/$(1)/ungate.log || { cat $(FORMAL_DIR)/$(1)/ungate.log; exit 1; }
	@tail -1 $(FORMAL_DIR)/$(1)/ungate.log
	@test $$(grep -c '^$(PEER_GATES)' $(FORMAL_DIR)/$(1)/ungate.log) -eq 4 \
	  || { echo "$(1): the model lacks a clock gate of the peer state's macros"; exit 1; }
	@cp $(5) $(FORMAL_DIR)/$(1)/job.sby
	@(cd $(FORMAL_DIR)/$(1) && $(PIN) sby -f job.sby $(6) > sby.log 2>&1); \
	  grep -h -e 'DONE' -e 'failed assertion' -e 'unreached cover' $(FORMAL_DIR)/$(1)/sby.log | sed 's/^SBY *[0-9:]* //'
endef

formal-peer-bypass:
	$(call formal_job,peer_bypass,peer_bypass,rtl,formal/peer_bypass.sv,formal/peer_bypass.sby)
	@test $$(grep -c 'DONE (PASS' $(FORMAL_DIR)/peer_bypass/sby.log) -eq 4 \
	  || { echo "formal-peer-bypass: not proved"; exit 1; }

# The proof must find the read that meets a write when a schedule may repeat a peer, and there the bypass must still
# return the written word. On a write clock gate opened one cycle late the last word written must be lost.
FORMAL_FAULT_RTL := $(FORMAL_DIR)/state_gate_late

formal-peer-bypass-faults:
	$(call formal_job,peer_bypass_repeat,peer_bypass_repeat,rtl,tests/cases/peer_bypass_repeat.sv, \
	  tests/cases/peer_bypass_repeat.sby)
	@grep -q 'failed assertion peer_bypass_repeat.never_meet' $(FORMAL_DIR)/peer_bypass_repeat/sby.log \
	  || { echo "formal-peer-bypass-faults: no trace to the bypass"; exit 1; }
	@grep -q 'job_words.*DONE (PASS' $(FORMAL_DIR)/peer_bypass_repeat/sby.log \
	  || { echo "formal-peer-bypass-faults: a read that meets a write did not return the written word"; exit 1; }
	@rm -rf $(FORMAL_FAULT_RTL)
	@mkdir -p $(FORMAL_FAULT_RTL)
	@cp -r rtl $(FORMAL_FAULT_RTL)/
	@patch -s -d $(FORMAL_FAULT_RTL) -p1 < tests/cases/state_gate_late.patch
	$(call formal_job,state_gate_late_words,peer_bypass_repeat,$(FORMAL_FAULT_RTL)/rtl,tests/cases/peer_bypass_repeat.sv, \
	  tests/cases/peer_bypass_repeat.sby,words)
	@grep -q 'failed assertion peer_bypass_repeat\.[ab]_last_word_' $(FORMAL_DIR)/state_gate_late_words/sby.log \
	  || { echo "formal-peer-bypass-faults: a write clock gate opened one cycle late lost no word"; exit 1; }

# proof that the derivative's store returns release 3.0's rd_valid and rd_data in every cycle under the requesters'
# rules
# Both stores are modules named symbol_store, so release 3.0's is renamed in the job folder. The derivative's files
# are those of its design file that release 3.0's lacks. The store macros are the formal models, which keep one
# tracked row.
STORE_EQUAL_DIR := $(FORMAL_DIR)/store_equal
STORE_EQUAL_MODELS := formal/free_word.sv formal/fakeram_256x128.sv formal/fakeram7_256x256.sv
STORE_R30_FILES := rtl/clock_gate.sv rtl/store_bank.sv
STORE_B8_FILES := $(shell python3 -c 'import json, sys; base = json.load(open(sys.argv[1]))["files"]; \
  print(" ".join(f for f in json.load(open(sys.argv[2]))["files"] if f not in base))' design.json designs/sl_resync_b8.json)
STORE_GATES := u_\(r30\.g_bank\[[0-9]*\]\|b8\.g_bank\[[0-7]\]\)\.u_bank\.u_clock_gate\.u_icg: [1-9]
STORE_EQUAL_JOBS ?= 3

.PHONY: formal-store-equal formal-store-equal-faults

# $(1) job folder, $(2) folder of the derivative's store, $(3) tasks
define store_equal_job
	@rm -rf $(STORE_EQUAL_DIR)/$(1)
	@mkdir -p $(STORE_EQUAL_DIR)/$(1)
	@sed 's/^module symbol_store (/module symbol_store_r30 (/' rtl/symbol_store.sv \
	  > $(STORE_EQUAL_DIR)/$(1)/symbol_store_r30.sv
	@grep -q '^module symbol_store_r30 (' $(STORE_EQUAL_DIR)/$(1)/symbol_store_r30.sv \
	  || { echo "$(1): release 3.0's store was not renamed"; exit 1; }
	@FORMAL_TOP=store_equal FORMAL_DIR=$(STORE_EQUAL_DIR)/$(1) \
	  FORMAL_FILES="$(STORE_R30_FILES) $(STORE_EQUAL_DIR)/$(1)/symbol_store_r30.sv \
	  $(patsubst rtl/b8/%,$(2)/%,$(STORE_B8_FILES)) $(STORE_EQUAL_MODELS) formal/store_equal.sv" \
	  $(PIN) yosys -q -l $(STORE_EQUAL_DIR)/$(1)/elaborate.log -c formal/elaborate.tcl
	@python3 formal/ungate.py $(STORE_EQUAL_DIR)/$(1)/elaborated.json $(STORE_EQUAL_DIR)/$(1)/model.json store_equal \
	  > $(STORE_EQUAL_DIR)/$(1)/ungate.log || { cat $(STORE_EQUAL_DIR)/$(1)/ungate.log; exit 1; }
	@tail -1 $(STORE_EQUAL_DIR)/$(1)/ungate.log
	@test $$(grep -c '^$(STORE_GATES)' $(STORE_EQUAL_DIR)/$(1)/ungate.log) -eq 24 \
	  || { echo "$(1): the model lacks a bank clock gate of either store"; exit 1; }
	@! grep ': 0 register' $(STORE_EQUAL_DIR)/$(1)/ungate.log || { echo "$(1): a clock gate clocks nothing"; exit 1; }
	@cp formal/store_equal.sby $(STORE_EQUAL_DIR)/$(1)/job.sby
	@(cd $(STORE_EQUAL_DIR)/$(1) && $(PIN) sby -j $(STORE_EQUAL_JOBS) -f job.sby $(3) > sby.log 2>&1); \
	  grep -h -e 'DONE' -e 'failed assertion' -e 'unreached cover' -e 'Elapsed clock' $(STORE_EQUAL_DIR)/$(1)/sby.log \
	  | sed 's/^SBY *[0-9:]* //'
endef

formal-store-equal:
	$(call store_equal_job,proof,rtl/b8,release control derivative reach)
	@test $$(grep -c 'DONE (PASS' $(STORE_EQUAL_DIR)/proof/sby.log) -eq 4 \
	  || { echo "$@: not proved, or a cover not reached"; exit 1; }
	@echo "$@: $$(grep -c 'reached cover statement' $(STORE_EQUAL_DIR)/proof/job_reach/PASS) covers reached"

# Each fault must make rd_data differ from release 3.0's: the even bypass one cycle early, and a flush that writes
# the parked instant as the odd half.
STORE_FAULT_RTL := $(STORE_EQUAL_DIR)/faulty

formal-store-equal-faults:
	@rm -rf $(STORE_FAULT_RTL)
	@for fault in store_bypass_early store_flush_odd_lost; do \
	  mkdir -p $(STORE_FAULT_RTL)/$$fault && cp -r --parents rtl/b8 $(STORE_FAULT_RTL)/$$fault/ \
	  && patch -s -d $(STORE_FAULT_RTL)/$$fault -p1 < tests/cases/$$fault.patch || exit 1; \
	done
	$(call store_equal_job,store_bypass_early,$(STORE_FAULT_RTL)/store_bypass_early/rtl/b8,fault)
	$(call store_equal_job,store_flush_odd_lost,$(STORE_FAULT_RTL)/store_flush_odd_lost/rtl/b8,fault)
	@for fault in store_bypass_early store_flush_odd_lost; do \
	  grep -q 'failed assertion store_equal.data_equal' $(STORE_EQUAL_DIR)/$$fault/sby.log \
	  || { echo "$@: $$fault left rd_data equal"; exit 1; }; \
	done

# the store's surviving mutants of the sign-off's draw, each run through the proof's fault search at 26 steps (task
# mutant): the read-back's bank enable term stuck at 0 and read_ready_q stuck at 1 must each make rd_data differ from
# release 3.0's. read_ready_q stuck at 1 first fails at step 25, and its run takes about half an hour.
STORE_MUTANTS := store_mutant_readback_enable_stuck store_mutant_read_ready_stuck

formal-store-equal-mutants:
	@rm -rf $(STORE_FAULT_RTL)
	@for fault in $(STORE_MUTANTS); do \
	  mkdir -p $(STORE_FAULT_RTL)/$$fault && cp -r --parents rtl/b8 $(STORE_FAULT_RTL)/$$fault/ \
	  && patch -s -d $(STORE_FAULT_RTL)/$$fault -p1 < tests/cases/$$fault.patch || exit 1; \
	done
	$(call store_equal_job,store_mutant_readback_enable_stuck,$(STORE_FAULT_RTL)/store_mutant_readback_enable_stuck/rtl/b8,mutant)
	$(call store_equal_job,store_mutant_read_ready_stuck,$(STORE_FAULT_RTL)/store_mutant_read_ready_stuck/rtl/b8,mutant)
	@for fault in $(STORE_MUTANTS); do \
	  grep -q 'failed assertion store_equal.data_equal' $(STORE_EQUAL_DIR)/$$fault/sby.log \
	  || { echo "$@: $$fault left rd_data equal"; exit 1; }; \
	done

# sign-off
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage
CI_JOBS ?= 8
SIGNOFF_JOBS ?= 8

early: $(BUILD)/4_place.def
	$(PIN) signoff run $(SIGNOFF_CONFIG) --early $<

signoff-rtl:
	$(PIN) signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_ONLY) -j $(CI_JOBS)

# floorplan and scan targets on the placed design
# A metal-only change keeps the placement of its base, which the sign-off's frozen check holds.
CHECK_DB ?= $(if $(ECO_BASE),$(ECO_BASE)/4_place.odb,$(BUILD)/4_place.odb)

floorplan-check: $(CHECK_DB)
	@CHECK_DB=$(CHECK_DB) $(PIN) $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/floorplan_check.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|CHECK)' $(LOGS)/floorplan_check.log; exit $$status

# the check must fail on a broken database and broken settings, and the derivative's on an outline off the aspect
floorplan-check-faults: $(BUILD)/4_place.odb
	@$(PIN) $(PNR_RUN) tests/cases/floorplan_faults.tcl > $(LOGS)/floorplan_faults.log 2>&1 \
	  || { tail -5 $(LOGS)/floorplan_faults.log; exit 1; }
	@if CHECK_DB=$(BUILD)/check_faults.odb CHECK_SETTINGS=tests/cases/floorplan_bad_settings.tcl \
	  $(PIN) $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/floorplan_check_faults.log 2>&1; then \
	  echo "floorplan check passed a broken layout"; exit 1; fi
	@grep -c '^FAIL' $(LOGS)/floorplan_check_faults.log | sed 's/^/floorplan check found faults: /'
ifeq ($(LEVEL),sl_resync_b8)
	@$(PIN) $(PNR_RUN) tests/cases/floorplan_wide_outline.tcl > $(LOGS)/floorplan_wide_outline.log 2>&1 \
	  || { tail -5 $(LOGS)/floorplan_wide_outline.log; exit 1; }
	@CHECK_DB=$(BUILD)/check_outline.odb $(PIN) $(PNR_RUN) scripts/check_floorplan.tcl \
	  > $(LOGS)/floorplan_check_outline.log 2>&1; status=$$?; \
	  grep '^FAIL  outline' $(LOGS)/floorplan_check_outline.log | sed 's/^/expected on a wide outline: /'; \
	  [ $$status -eq 1 ] && grep -q '^FAIL  outline: .* height over width' $(LOGS)/floorplan_check_outline.log \
	  || { echo "floorplan check gave $$status on an outline off the aspect, not 1 with the aspect failed"; exit 1; }
endif

ci:
	bash scripts/ci_steps.sh

# the project's own checks on the final layout
OPENROAD ?= openroad
CHECKS := $(BUILD)/checks
FINAL_DEF := $(BUILD)/8_final.def
FINAL_SPEF := $(BUILD)/8_final.spef
FINAL_NETLIST := $(BUILD)/8_final.v

# each macro clock pin against its launching registers, with the hold into the macro and the setup out of it, on the
# database of MACRO_CLOCK_STAGE (5_cts by default, 8_final for the routed and extracted layout)
MACRO_CLOCK_STAGE ?= 5_cts

macro-clock-report: $(BUILD)/$(MACRO_CLOCK_STAGE).odb
	@MACRO_CLOCK_STAGE=$(MACRO_CLOCK_STAGE) $(PIN) $(PNR_RUN) scripts/macro_clock.tcl > $(LOGS)/macro_clock.log 2>&1 \
	  $(call show_failure,$(LOGS)/macro_clock.log)
	@column -t $(REPORTS)/$(MACRO_CLOCK_STAGE)_macro_clock.txt

# leakage of the final layout at SS and FF by cell group; the sign-off's power check gives it at TT
leakage: $(BUILD)/8_final.odb
	@$(PIN) $(PNR_RUN) scripts/leakage.tcl > $(LOGS)/leakage.log 2>&1 $(call show_failure,$(LOGS)/leakage.log)
	@grep '^leakage' $(LOGS)/leakage.log | tee $(REPORTS)/leakage.txt

# hold cells of the final layout by class of endpoint, mode and corner
hold-report: $(BUILD)/8_final.odb
	@HOLD_STAGE=8_final $(PIN) $(PNR_RUN) scripts/hold_cells.tcl > $(LOGS)/hold_cells.log 2>&1 \
	  $(call show_failure,$(LOGS)/hold_cells.log)
	@head -7 $(REPORTS)/8_final_hold_cells.txt

# further draws of the sign-off's DRC windows on the final layout, each seed in a folder of its own, and the
# windows that the whole run and all draws reached together
PYTHON_EXE ?= python3
DRC_SEEDS ?= 1 2 3 4
DRC_JOBS ?= 2
DRC_SEED_DIRS := $(foreach seed,$(DRC_SEEDS),build/signoff/$(LEVEL)_drc_seed$(seed))

build/signoff/$(LEVEL)_drc_seed%/report.json: $(FINAL_DEF) $(BUILD)/8_final.gds
	@echo "drc, seed $*: build/signoff/$(LEVEL)_drc_seed$*"
	@$(PIN) signoff run $(SIGNOFF_CONFIG) --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(@D).log 2>&1 \
	  || { tail -5 $(@D).log; exit 1; }

drc-coverage: $(addsuffix /report.json,$(DRC_SEED_DIRS))
	@$(PYTHON_EXE) scripts/drc_coverage.py $(if $(ECO_BASE),--nets $(BUILD)/9_eco_nets.txt) $(FINAL_DEF) \
	  build/signoff/$(LEVEL) $(DRC_SEED_DIRS) | tee $(REPORTS)/drc_coverage.txt | cut -c1-160

# power of the sign-off's power check by unit, macro pin, clock tree and block
POWER_SIGNOFF ?= build/signoff/$(LEVEL)
POWER_DEF ?= $(FINAL_DEF)
POWER_REPORT ?= $(REPORTS)/power_breakdown.txt
POWER_FAULTS := $(BUILD)/power_faults

power-breakdown:
	@mkdir -p $(dir $(POWER_REPORT))
	@$(PIN) $(PYTHON_EXE) scripts/power_breakdown.py --limits signoff/$(LEVEL).limits.toml $(POWER_SIGNOFF) \
	  $(POWER_DEF) > $(POWER_REPORT)
	@echo "power breakdown of $(POWER_SIGNOFF): $(POWER_REPORT)"

# the breakdown must refuse a torn instance table and a report without macro_power_mw
power-breakdown-faults:
	@$(PYTHON_EXE) tests/cases/power_faults.py $(POWER_SIGNOFF) $(POWER_FAULTS)
	@for case in torn_table no_macro_figure; do \
	  if $(PIN) $(PYTHON_EXE) scripts/power_breakdown.py --limits signoff/$(LEVEL).limits.toml \
	    $(POWER_FAULTS)/$$case $(POWER_DEF) > $(POWER_FAULTS)/$$case.log 2>&1; then \
	    echo "power breakdown passed the bad input $$case"; exit 1; fi; \
	  grep -qF -- "$$(cat $(POWER_FAULTS)/$$case/expected.txt)" $(POWER_FAULTS)/$$case.log \
	    || { echo "power breakdown missed $$case: $$(tail -1 $(POWER_FAULTS)/$$case.log)"; exit 1; }; \
	  echo "expected on a bad input: $$(tail -1 $(POWER_FAULTS)/$$case.log | cut -c1-150)"; \
	done

check-gray-bus:
	@mkdir -p $(CHECKS)
	@LAYOUT_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_SPEF) CHECK_DIR=$(CHECKS) \
	  $(PIN) $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) scripts/gray_bus.tcl > $(CHECKS)/gray_bus.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(CHECKS)/gray_bus.log || echo "CHECK gray_bus FAIL error"; exit $$status

check-clock-tree:
	@mkdir -p $(CHECKS)
	@LAYOUT_FILE=$(FINAL_DEF) SPEF_FILE=$(FINAL_SPEF) CHECK_DIR=$(CHECKS) \
	  $(PIN) $(OPENROAD) -exit -no_splash -threads $(PNR_THREADS) scripts/clock_tree.tcl > $(CHECKS)/clock_tree.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(CHECKS)/clock_tree.log || echo "CHECK clock_tree FAIL error"; exit $$status

check-slvt:
	@mkdir -p $(CHECKS)
	@tclsh scripts/slvt_share.tcl $(FINAL_DEF) > $(CHECKS)/slvt_share.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(CHECKS)/slvt_share.log || echo "CHECK slvt_share FAIL error"; exit $$status

check-scan-shift:
	@mkdir -p $(CHECKS)
	@$(PIN) scripts/scan_shift/run.sh $(FINAL_NETLIST) $(CHECKS)/scan_shift $(GATE_SIM) > $(CHECKS)/scan_shift.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(CHECKS)/scan_shift.log || echo "CHECK scan_shift FAIL error"; exit $$status

check-post-reset-x:
	@mkdir -p $(CHECKS)
	@$(PIN) scripts/post_reset_x.sh $(FINAL_NETLIST) $(CHECKS)/post_reset_x $(GATE_SIM) > $(CHECKS)/post_reset_x.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(CHECKS)/post_reset_x.log || echo "CHECK post_reset_x FAIL error"; exit $$status

# integration trial of the hand-off views in a trial top level
TRIAL_DIR := $(BUILD)/integration
TRIAL_FAULTS := $(BUILD)/integration_faults

.PHONY: integration-trial integration-trial-faults

integration-trial:
	@mkdir -p $(TRIAL_DIR)
	@scripts/integration/run.sh $(VIEWS_DIR) $(TRIAL_DIR) $(PIN) $(PNR_RUN) > $(TRIAL_DIR)/trial.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|func|shift|CHECK) ' $(TRIAL_DIR)/trial.log || echo "CHECK integration_trial FAIL error"; \
	  exit $$status

# the trial must fail on views with a pin on the wrong edge, a budget cut, a derate dropped, a port without arcs and late
# lane data
integration-trial-faults:
	@tclsh tests/cases/integration_faults.tcl $(VIEWS_DIR) $(TRIAL_FAULTS)/views
	@TRIAL_SESSIONS=func/slow scripts/integration/run.sh $(TRIAL_FAULTS)/views $(TRIAL_FAULTS) $(PIN) $(PNR_RUN) \
	  > $(TRIAL_FAULTS)/trial.log 2>&1; \
	  status=$$?; if [ $$status -ne 1 ]; then echo "integration trial gave $$status on broken views, not 1"; exit 1; fi
	@while IFS= read -r line; do \
	  grep -qF -- "$$line" $(TRIAL_FAULTS)/trial.log || { echo "integration trial missed: $$line"; exit 1; }; \
	done < $(TRIAL_FAULTS)/views/expected.txt
	@echo "integration trial found faults: $$(wc -l < $(TRIAL_FAULTS)/views/expected.txt)"

# a released layout with CORE_CLK at the 1.25 GHz grade's 800 ps
# The sign-off times every mode and corner of TIMING_DATABASE, and fails on slack, which is the measurement. A session
# a mode, corner and period then breaks its figures down on the sign-off's database and parasitics, the store read
# paths of TIMING_REFERENCE are timed for comparison, and the integration trial runs on the release's views at both
# periods. The sessions run in openroad, which gives the sign-off's figures. The layout tool's timer counted the
# output budgets from the reference register's early arrival and gave 1,374 failing endpoints for 1,313.
TIMING_DATABASE ?= build/release_2.0/$(TOP)
TIMING_REFERENCE ?= build/release_1.1/$(TOP)
TIMING_REFERENCE_SYNTH ?= $(dir $(TIMING_REFERENCE))release_1.0/$(TOP)/synth/$(TOP).v
TIMING_DIR ?= build/timing_800
TIMING_JOBS ?= 4
TIMING_CONFIG := signoff/$(TOP)_800ps.toml
TIMING_SESSIONS := func:SS:800 func:TT:800 func:FF:800 func:SS:941 func:TT:941 func:FF:941 shift:SS shift:TT shift:FF

.PHONY: timing-800 timing-800-faults

timing-800:
	@for path in $(TIMING_DATABASE)/8_final.def $(TIMING_DATABASE)/views/$(TOP).lef $(TIMING_REFERENCE)/8_final.def \
	  $(TIMING_REFERENCE_SYNTH); do test -s $$path || { echo "timing-800: no $$path"; exit 2; }; done
	@rm -rf $(TIMING_DIR)
	@mkdir -p $(TIMING_DIR)/sessions $(TIMING_DIR)/reference
	@echo "timing-800: sign-off timing of $(TIMING_DATABASE), log in $(TIMING_DIR)/signoff.log"
	@$(PIN) signoff run $(TIMING_CONFIG) --only timing -j $(TIMING_JOBS) -D database=$(TIMING_DATABASE) \
	  --out $(TIMING_DIR)/signoff > $(TIMING_DIR)/signoff.log 2>&1; tail -1 $(TIMING_DIR)/signoff.log
	@echo "timing-800: parasitics of $(TIMING_REFERENCE), log in $(TIMING_DIR)/reference_signoff.log"
	@$(PIN) signoff run $(TIMING_CONFIG) --only parasitics -j $(TIMING_JOBS) -D database=$(TIMING_REFERENCE) \
	  --out $(TIMING_DIR)/reference_signoff > $(TIMING_DIR)/reference_signoff.log 2>&1 \
	  || { tail -5 $(TIMING_DIR)/reference_signoff.log; exit 1; }
	@printf '%s\n' $(TIMING_SESSIONS) | $(PIN) xargs -P $(TIMING_JOBS) -I SESSION sh -c \
	  'set -- $$(echo SESSION | tr : " "); log=$(TIMING_DIR)/sessions/SESSION.log; \
	  echo "timing-800: session SESSION, log in $$log"; \
	  TIMING_MODE=$$1 TIMING_CORNER=$$2 TIMING_PERIOD=$${3:-} \
	  TIMING_LAYOUT=$(TIMING_DIR)/signoff/layout/final.odb TIMING_SPEF=$(TIMING_DIR)/signoff/parasitics/$$2.spef \
	  TIMING_OUT=$(TIMING_DIR)/sessions PNR_THREADS=1 $(OPENROAD) -exit -no_splash -threads 1 scripts/period_timing.tcl \
	  > $$log 2>&1 || { tail -5 $$log; exit 255; }'
	@echo "timing-800: store read paths of $(TIMING_REFERENCE)"
	@TIMING_MODE=func TIMING_CORNER=SS TIMING_MACRO_GATES=0 TIMING_LAYOUT=$(TIMING_DIR)/reference_signoff/layout/final.odb \
	  TIMING_SPEF=$(TIMING_DIR)/reference_signoff/parasitics/SS.spef TIMING_OUT=$(TIMING_DIR)/reference \
	  $(PIN) $(OPENROAD) -exit -no_splash -threads 1 scripts/period_timing.tcl > $(TIMING_DIR)/reference/session.log 2>&1 \
	  || { tail -5 $(TIMING_DIR)/reference/session.log; exit 1; }
	@for netlist in $(TIMING_REFERENCE_SYNTH):reference $(TIMING_DATABASE)/synth/$(TOP).v:database; do \
	  SELECT_NETLIST=$${netlist%:*} SELECT_LABEL=$${netlist##*:} $(PIN) $(PNR_RUN) scripts/select_levels.tcl \
	    > $(TIMING_DIR)/select_$${netlist##*:}.log 2>&1 || { tail -5 $(TIMING_DIR)/select_$${netlist##*:}.log; exit 1; }; \
	  grep '^select' $(TIMING_DIR)/select_$${netlist##*:}.log >> $(TIMING_DIR)/select_levels.txt; \
	done
	@for period in 941 800; do \
	  TRIAL_CORE_PERIOD=$$period scripts/integration/run.sh $(TIMING_DATABASE)/views $(TIMING_DIR)/integration_$$period \
	    $(PIN) $(PNR_RUN) > $(TIMING_DIR)/integration_$$period.log 2>&1; \
	  status=$$?; [ $$status -le 1 ] || { echo "timing-800: the integration trial at $$period ps did not run"; exit 1; }; \
	done
	@$(PIN) python3 scripts/period_report.py $(TIMING_DIR)/sessions --signoff $(TIMING_DIR)/signoff \
	  --reference $(TIMING_DIR)/reference > $(TIMING_DIR)/report.txt; \
	  status=$$?; cat $(TIMING_DIR)/select_levels.txt >> $(TIMING_DIR)/report.txt; \
	  for period in 941 800; do echo; echo "integration trial at $$period ps"; \
	    grep -E '^(FAIL|func|shift|clock CORE_CLK|CHECK) ' $(TIMING_DIR)/integration_$$period.log; \
	  done >> $(TIMING_DIR)/report.txt; \
	  echo "timing-800: tables in $(TIMING_DIR)/report.txt"; exit $$status

# the tables must refuse a sign-off run whose sdc check failed and a session table with a torn line
TIMING_FAULTS := $(TIMING_DIR)/faults

timing-800-faults:
	@python3 tests/cases/period_report_faults.py $(TIMING_DIR) $(TIMING_FAULTS)
	@python3 scripts/period_report.py $(TIMING_DIR)/sessions --signoff $(TIMING_FAULTS)/sdc_failed/signoff \
	  --reference $(TIMING_DIR)/reference > $(TIMING_FAULTS)/sdc_failed.log 2>&1; \
	  status=$$?; tail -1 $(TIMING_FAULTS)/sdc_failed.log | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -qF "$$(cat $(TIMING_FAULTS)/sdc_failed/expected.txt)" $(TIMING_FAULTS)/sdc_failed.log \
	  || { echo "the tables passed a sign-off run whose sdc check failed (exit $$status)"; exit 1; }
	@python3 scripts/period_report.py $(TIMING_FAULTS)/torn_line/sessions --signoff $(TIMING_DIR)/signoff \
	  --reference $(TIMING_DIR)/reference > $(TIMING_FAULTS)/torn_line.log 2>&1; \
	  status=$$?; tail -1 $(TIMING_FAULTS)/torn_line.log | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 2 ] && grep -qF "$$(cat $(TIMING_FAULTS)/torn_line/expected.txt)" $(TIMING_FAULTS)/torn_line.log \
	  || { echo "the tables read a torn line (exit $$status)"; exit 1; }

# timing of one stage's layout in func mode at SS (or STAGE_CORNER): failing endpoints by unit and path group, the worst path of each
# unit, the ports by interface and the store read path of each bank. Before routing the wires are estimated from
# placement, with ideal clocks before the tree. A routed stage is timed on its extracted parasitics.
STAGE ?= 4_place
STAGE_DIR ?= $(BUILD)/timing/$(STAGE)$(if $(STAGE_PERIOD),_$(STAGE_PERIOD))$(if $(filter-out SS,$(STAGE_CORNER)),_$(STAGE_CORNER))
STAGE_PERIOD ?=
STAGE_SPEF ?= $(if $(filter 1_% 2_% 3_% 4_% 5_%,$(STAGE)),placement,$(BUILD)/$(STAGE).spef)
STAGE_CORNER ?= SS

.PHONY: stage-timing
stage-timing: $(BUILD)/$(STAGE).def
	@rm -rf $(STAGE_DIR)
	@mkdir -p $(STAGE_DIR)
	@TIMING_MODE=func TIMING_CORNER=$(STAGE_CORNER) TIMING_PERIOD=$(STAGE_PERIOD) TIMING_LAYOUT=$(BUILD)/$(STAGE).def \
	  TIMING_SPEF=$(STAGE_SPEF) TIMING_OUT=$(STAGE_DIR) PNR_THREADS=1 $(PIN) $(OPENROAD) -exit -no_splash -threads 1 \
	  scripts/period_timing.tcl > $(STAGE_DIR)/session.log 2>&1 || { tail -5 $(STAGE_DIR)/session.log; exit 1; }
	@python3 scripts/stage_report.py $(STAGE_DIR) --tag func_$(STAGE_CORNER)_$(or $(STAGE_PERIOD),800) --level $(LEVEL) \
	  > $(STAGE_DIR)/report.txt
	@echo "stage-timing: $(STAGE_DIR)/report.txt"; grep -h -A3 'endpoints (ps)' $(STAGE_DIR)/report.txt; \
	  tail -1 $(STAGE_DIR)/report.txt

# hand-off views against the flat layout
# Timing runs one session a mode and corner, and compares its figures with the
# model in tclsh. The LEF is held to the final DEF, and the GDS to the LEF.
VIEW_CHECKS := $(CHECKS)/views
PYTHON ?= $(or $(PYTHON_EXE),python3)

check-view-timing:
	@mkdir -p $(VIEW_CHECKS)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    name=view_timing_$${mode}_$${corner}; log=$(VIEW_CHECKS)/$${name}.log; \
	    VIEW_MODE=$$mode VIEW_CORNER=$$corner CHECK_DIR=$(CHECKS) $(PIN) $(PNR_RUN) scripts/view_timing.tcl > $$log 2>&1 \
	      && tclsh scripts/view_timing_compare.tcl $(VIEWS_DIR)/$(TOP)_$${mode}_$${corner}.lib \
	        $(VIEW_CHECKS)/flat_$${mode}_$${corner}.tsv $$name >> $$log 2>&1; \
	    code=$$?; grep -h '^CHECK' $$log || echo "CHECK $$name FAIL error"; \
	    [ $$code -eq 0 ] || status=1; \
	  done; \
	done; \
	exit $$status

check-view-lef:
	@mkdir -p $(VIEW_CHECKS)
	@$(PIN) $(PYTHON) scripts/view_lef.py $(VIEWS_DIR)/$(TOP).lef $(FINAL_DEF) $(TECH_LEF) \
	  > $(VIEW_CHECKS)/view_lef.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(VIEW_CHECKS)/view_lef.log || echo "CHECK view_lef FAIL error"; exit $$status

check-view-gds:
	@mkdir -p $(VIEW_CHECKS)
	@$(PIN) $(PYTHON) scripts/view_gds.py $(GDS_FILE) $(VIEWS_DIR)/$(TOP).lef $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(VIEW_CHECKS)/view_gds.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(VIEW_CHECKS)/view_gds.log || echo "CHECK view_gds FAIL error"; exit $$status

check-views:
	@status=0; \
	for check in check-view-timing check-view-lef check-view-gds; do $(MAKE) -s $$check || status=1; done; \
	exit $$status

# the view checks must fail on a model with a moved arc and an abstract with a moved pin
VIEW_FAULTS := $(VIEW_CHECKS)/faults

check-views-faults:
	@mkdir -p $(VIEW_FAULTS)
	@VIEW_MODE=func VIEW_CORNER=slow FIGURES_FILE=$(VIEW_FAULTS)/flat_func_slow.tsv $(PIN) $(PNR_RUN) \
	  scripts/view_timing.tcl > $(VIEW_FAULTS)/flat_func_slow.log 2>&1 \
	  || { tail -5 $(VIEW_FAULTS)/flat_func_slow.log; exit 1; }
	@tclsh tests/cases/view_arc_moved.tcl $(VIEWS_DIR)/$(TOP)_func_slow.lib $(VIEW_FAULTS)/arc_moved.lib
	@tclsh tests/cases/view_pin_moved.tcl $(VIEWS_DIR)/$(TOP).lef $(VIEW_FAULTS)/pin_moved.lef
	@tclsh scripts/view_timing_compare.tcl $(VIEW_FAULTS)/arc_moved.lib $(VIEW_FAULTS)/flat_func_slow.tsv \
	  view_timing_arc_moved > $(VIEW_FAULTS)/arc_moved.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(VIEW_FAULTS)/arc_moved.log | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -q 'FAIL misses=' $(VIEW_FAULTS)/arc_moved.log \
	  || { echo "timing comparison did not find the moved arc (exit $$status)"; exit 1; }
	@$(PIN) $(PYTHON) scripts/view_lef.py $(VIEW_FAULTS)/pin_moved.lef $(FINAL_DEF) $(TECH_LEF) \
	  > $(VIEW_FAULTS)/pin_moved_lef.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(VIEW_FAULTS)/pin_moved_lef.log | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -q 'FAIL faults=' $(VIEW_FAULTS)/pin_moved_lef.log \
	  || { echo "LEF check did not find the moved pin (exit $$status)"; exit 1; }
	@$(PIN) $(PYTHON) scripts/view_gds.py $(GDS_FILE) $(VIEW_FAULTS)/pin_moved.lef $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  > $(VIEW_FAULTS)/pin_moved_gds.log 2>&1; \
	  status=$$?; grep -h '^CHECK' $(VIEW_FAULTS)/pin_moved_gds.log | sed 's/^/expected on a bad input: /'; \
	  [ $$status -eq 1 ] && grep -q 'FAIL faults=' $(VIEW_FAULTS)/pin_moved_gds.log \
	  || { echo "GDS check did not find the moved pin (exit $$status)"; exit 1; }

# The sign-off runs of the levels take turns under one lock, so that one runs at a time.
SIGNOFF_LOCK := build/signoff.lock

signoff-run:
	@mkdir -p build
	flock $(SIGNOFF_LOCK) signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) $(SIGNOFF_FLAGS_$(LEVEL))

# both levels from empty build folders, side by side, each on CPUs of its own; each level's output goes to
# build/signoff_LEVEL.log, whose summary is shown when both have ended
SIGNOFF_LEVELS ?= sl_resync sl_resync_b8
SIGNOFF_CPUS_sl_resync ?= 0-6
SIGNOFF_CPUS_sl_resync_b8 ?= 7-13

signoff:
	@mkdir -p build
	@status=0; pids=""; \
	$(foreach level,$(SIGNOFF_LEVELS),echo "signoff: $(level) on CPUs $(or $(SIGNOFF_CPUS_$(level)),$(CPU_SET)), \
	  log in build/signoff_$(level).log"; $(MAKE) --no-print-directory signoff-level LEVEL=$(level) \
	  BUILD=build/$(level) CPU_SET=$(or $(SIGNOFF_CPUS_$(level)),$(CPU_SET)) > build/signoff_$(level).log 2>&1 & \
	  pids="$$pids $$!";) \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for level in $(SIGNOFF_LEVELS); do grep -h -e '^SIGNOFF ' -e '^signoff: ' build/signoff_$$level.log; done; \
	exit $$status

signoff-level:
	rm -rf $(BUILD)
	$(MAKE) all
	bash scripts/signoff_steps.sh

clean:
	rm -rf $(BUILD)
