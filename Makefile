# Harmonic analyzer build

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := harmonic_analyzer
THREADS ?= 4
CONFIG := signoff/$(TOP).toml

include tools/tools.mk

design = $(shell python3 -c "import json; design = json.load(open('design.json')); print(' '.join($(1)))")
RTL := $(call design,design['files'])
BENCH_FILES := $(call design,design['bench']['files'])

SDC := constraints/harmonic_analyzer.sdc
FLOW_SDC := constraints/flow.sdc
SYNTH_DIR := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
BASE_LAYOUT := build/layout
BASE_ENV := BUILD_DIR=$(BASE_LAYOUT) SYNTH_NETLIST=$(SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(foreach size,256x32 512x16 512x64 1024x64,$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v) \
  $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: all synth floorplan place cts route eco finish bench bench4 equivalence equivalence-place early \
        layout-check layout-check-fault ci signoff release-signoff handoff model picture clean clock-check views \
        revision-trial release-inputs FORCE

all: place

# Content stamps
# A stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content and not on a new date alone.
define stamp
	@mkdir -p $(@D)
	@md5sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.md5: design.json $(RTL) $(SDC) $(FLOW_SDC) tools/synthesis.tcl tools/tools.mk FORCE
	$(stamp)

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.md5
	@echo "Synthesis of $(TOP) from $(words $(RTL)) files"
	@SYNTH_DIR=$(SYNTH_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) $(call synthesize,$(RTL)) > $(SYNTH_DIR)/synthesis.log 2>&1 \
	  || { tail -20 $(SYNTH_DIR)/synthesis.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(SYNTH_DIR)/results.txt
	@cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_NETLIST)

# Layout stages
# Each stage script reads the database of the stage before it (the floorplan reads the netlist) and writes its own odb and def.
LAYOUT_COMMON := flow/settings.tcl $(SDC) $(FLOW_SDC) tools/tools.mk tools/layout_options.tcl

define layout_stage
$(BASE_LAYOUT)/$(1).inputs.md5: $(2) flow/$(3).tcl $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(BASE_LAYOUT)/$(1).odb: $(BASE_LAYOUT)/$(1).inputs.md5
	@echo "Layout stage $(1)"
	@$(BASE_ENV) $$(call layout,flow/$(3).tcl,$(BASE_LAYOUT)/$(1).log) > /dev/null \
	  || { tail -20 $(BASE_LAYOUT)/$(1).log; exit 1; }
	@test -s $$@
	@test -s $(BASE_LAYOUT)/$(1).def
endef

$(eval $(call layout_stage,1_floorplan,$(SYNTH_NETLIST) doc/lef_pins.csv,floorplan))
$(eval $(call layout_stage,2_scan,$(BASE_LAYOUT)/1_floorplan.odb,scan))
$(eval $(call layout_stage,3_power_grid,$(BASE_LAYOUT)/2_scan.odb,power_grid))
$(eval $(call layout_stage,4_place,$(BASE_LAYOUT)/3_power_grid.odb flow/spares.tcl,place))
$(eval $(call layout_stage,5_cts,$(BASE_LAYOUT)/4_place.odb,cts))
$(eval $(call layout_stage,6_route,$(BASE_LAYOUT)/5_cts.odb,route))
$(eval $(call layout_stage,7_eco,$(BASE_LAYOUT)/6_route.odb,eco))
$(eval $(call layout_stage,8_finish,$(BASE_LAYOUT)/7_eco.odb,finish))

floorplan: $(BASE_LAYOUT)/1_floorplan.odb
place: $(BASE_LAYOUT)/4_place.odb
cts: $(BASE_LAYOUT)/5_cts.odb
route: $(BASE_LAYOUT)/6_route.odb
eco: $(BASE_LAYOUT)/7_eco.odb
finish: $(BASE_LAYOUT)/8_finish.odb

include eco/eco.mk

# Release
# Main builds release 2.1 from its RTL and release 2.2, its metal revision, from the 2.1 layout (eco/eco.mk).
# The views, the checks, the hand-off and sign-off read the layout of the release that RELEASE names. Earlier
# releases rebuild from their own commits (README).
RELEASE ?= 2.2
ifeq ($(RELEASE),2.1)
LAYOUT_DIR := $(BASE_LAYOUT)
RELEASE_SYNTH := $(SYNTH_NETLIST)
RELEASE_DESIGN := design.json
RELEASE_CONFIG := $(CONFIG)
HANDOFF_DIR := build/handoff-2.1
PLACED_STAGE := 4_place
RELEASE_INPUTS := design.json
else ifeq ($(RELEASE),2.2)
LAYOUT_DIR := $(ECO_LAYOUT)
RELEASE_SYNTH := $(ECO_SYNTH_NETLIST)
RELEASE_DESIGN := $(ECO_DESIGN)
RELEASE_CONFIG := $(ECO_CONFIG)
HANDOFF_DIR := build/handoff
PLACED_STAGE := 8_finish
RELEASE_INPUTS := $(ECO_DESIGN) $(ECO_SPLICE_NETLIST)
else
$(error RELEASE is 2.1 or 2.2, not '$(RELEASE)')
endif
LAYOUT_ENV := BUILD_DIR=$(LAYOUT_DIR) SYNTH_NETLIST=$(RELEASE_SYNTH) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS)
release_files = $(shell python3 -c "import json; design = json.load(open('$(RELEASE_DESIGN)')); print(' '.join($(1)))")

include checks/checks.mk
include flow/handoff.mk

# Sources and netlists that sign-off reads besides the layout
release-inputs: $(RELEASE_INPUTS)

# Timing views of the finished block, each corner in a session of its own
VIEW_CORNERS := slow fast
views: $(LAYOUT_DIR)/8_finish.odb
	@for corner in $(VIEW_CORNERS); do \
	  echo "Timing view of $(RELEASE) at the $$corner corner"; \
	  $(LAYOUT_ENV) VIEW_CORNER=$$corner $(call layout,flow/finish.tcl,$(LAYOUT_DIR)/8_finish.$$corner.log) > /dev/null \
	    || { tail -20 $(LAYOUT_DIR)/8_finish.$$corner.log; exit 1; }; \
	done

# Clock skew and insertion on the routed layout, each mode and corner in a session of its own
# CLOCK_STAGE=5_cts checks the tree before routing, with its wires estimated from placement.
CLOCK_MODES := func shift capture
CLOCK_CORNERS := slow fast
CLOCK_STAGE ?= 8_finish
CLOCK_LOGS := $(LAYOUT_DIR)/clock_check$(if $(filter-out 8_finish,$(CLOCK_STAGE)),/$(CLOCK_STAGE))
CLOCK_ESTIMATE := $(if $(filter-out 6_route 7_eco 8_finish,$(CLOCK_STAGE)),1,0)
clock-check: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb
	@mkdir -p $(CLOCK_LOGS)
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    log=$(CLOCK_LOGS)/$$mode.$$corner.log; \
	    echo "Clock tree check of $(RELEASE) $(CLOCK_STAGE) in $$mode at the $$corner corner"; \
	    $(LAYOUT_ENV) CLOCK_DB=$< CLOCK_ESTIMATE=$(CLOCK_ESTIMATE) CLOCK_MODE=$$mode CLOCK_CORNER=$$corner \
	      $(call layout,checks/clock_tree.tcl,$$log) > /dev/null || status=1; \
	    grep -E "^(PASS|FAIL)" $$log || { echo "FAIL clock_tree $$mode $$corner gave no result"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Bench runs in Verilator, through the sign-off command
bench: $(RELEASE_DESIGN)
	signoff run $(RELEASE_CONFIG) --only design,bench --out build/signoff/bench-$(RELEASE)

# Bench runs in the four-state simulator
bench4: $(RELEASE_DESIGN)
	@mkdir -p build/bench4/$(RELEASE)
	@printf '%s\n' -DFUNCTIONAL $(call release_files,design['files'] + design['bench']['files']) \
	  tb/models/sg13g2_slgcp_1.v tb/models/sg13g2_tiehi.v tb/models/sg13g2_tielo.v $(SRAM_MODELS) > build/bench4/$(RELEASE)/files.f
	@for run in $(call release_files,argument.split('=')[1] for argument in design['bench']['plusargs']); do \
	  echo "Four-state run $$run of $(RELEASE)"; \
	  $(call simulate,build/bench4/$(RELEASE)/files.f,$$run) > build/bench4/$(RELEASE)/$$run.log 2>&1 \
	    || { tail -5 build/bench4/$(RELEASE)/$$run.log; exit 1; }; \
	  tail -1 build/bench4/$(RELEASE)/$$run.log; \
	done

# Equivalence of the synthesis with the RTL
equivalence: $(SYNTH_NETLIST)
	@SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) $(call equivalence,synth,$(SYNTH_NETLIST))

equivalence-place: $(SYNTH_NETLIST) $(BASE_LAYOUT)/4_place.odb
	@SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) $(call equivalence,place,$(BASE_LAYOUT)/4_place.odb,scan)

# Constraints and taps on the placed layout
early: $(BASE_LAYOUT)/4_place.odb
	signoff run $(CONFIG) --early $(BASE_LAYOUT)/4_place.def --out build/signoff/early

# Placement reports and the floorplan's own check
layout-check: $(BASE_LAYOUT)/4_place.odb
	@echo "Placement check"
	@$(BASE_ENV) $(call layout,checks/placement.tcl,$(BASE_LAYOUT)/placement_check.log) > /dev/null \
	  || { grep -E "^(PASS|FAIL)" $(BASE_LAYOUT)/placement_check.log; exit 1; }
	@grep -E "^(PASS|FAIL)" $(BASE_LAYOUT)/placement_check.log
	@echo "Floorplan check"
	@$(BASE_ENV) $(call layout,checks/layout_check.tcl,$(BASE_LAYOUT)/layout_check.log) > /dev/null \
	  || { grep -E "fail|FAIL" $(BASE_LAYOUT)/layout_check.log | head -20; tail -3 $(BASE_LAYOUT)/layout_check.log; exit 1; }
	@tail -1 $(BASE_LAYOUT)/layout_check.log

# The layout check on broken spare groups, each of which must fail its own item
SPARE_FAULTS := $(BASE_LAYOUT)/spare_faults
layout-check-fault: $(BASE_LAYOUT)/4_place.odb
	@python3 checks/spare_faults.py $(BASE_LAYOUT)/4_place.def $(SPARE_FAULTS)
	@status=0; \
	for def in $(SPARE_FAULTS)/*.def; do \
	  fault=$$(basename $$def .def); log=$(SPARE_FAULTS)/$$fault.log; expected=$$(cat $(SPARE_FAULTS)/$$fault.expect); \
	  if $(BASE_ENV) LAYOUT_DEF=$$def $(call layout,checks/layout_check.tcl,$$log) > /dev/null; then \
	    echo "fault $$fault: the layout check passed on a broken input"; status=1; \
	  elif grep -F "FAIL: " $$log | grep -F "$$expected"; then \
	    echo "fault $$fault: failed as it should"; \
	  else \
	    echo "fault $$fault: no failed item \"$$expected\""; tail -3 $$log; status=1; \
	  fi; \
	done; \
	exit $$status

# Continuous integration
ci:
	$(MAKE) --no-print-directory eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci
	$(MAKE) --no-print-directory synth
	$(MAKE) --no-print-directory equivalence
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equivalence-place
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory layout-check
	$(MAKE) --no-print-directory revision-check revision-check-fault REVISION_DEF=$(BASE_LAYOUT)/4_place.def RELEASE=2.1
	$(MAKE) --no-print-directory bench4 capture reset-x targets RELEASE=2.1
	$(MAKE) --no-print-directory handoff handoff-check RELEASE=2.1
	$(MAKE) --no-print-directory eco-synth eco-nets eco-connect eco-finish
	$(MAKE) --no-print-directory revision-check targets gds-layers RELEASE=2.2

# Trial metal revision on the final layout
# The revision bits move to their other ties in metal alone, and sign-off's frozen check compares the result with
# the final layout, cell by cell and shape by shape below Metal1.
REVISION_TRIAL ?= 1
REVISION_TRIAL_DIR := build/revision
revision-trial: $(LAYOUT_DIR)/8_finish.odb
	@mkdir -p $(REVISION_TRIAL_DIR)
	@REVISION=$(REVISION_TRIAL) REVISION_START=$(LAYOUT_DIR)/8_finish.odb REVISION_DIR=$(REVISION_TRIAL_DIR) \
	  BUILD_DIR=$(LAYOUT_DIR) $(call layout,flow/revision_change.tcl,$(REVISION_TRIAL_DIR)/9_revision.log) > /dev/null \
	  || { tail -5 $(REVISION_TRIAL_DIR)/9_revision.log; exit 1; }
	@grep "^revision_change:" $(REVISION_TRIAL_DIR)/9_revision.log
	python3 checks/revision/revision_ties.py $(REVISION_TRIAL_DIR)/9_revision.def --revision $(REVISION_TRIAL)
	signoff run signoff/revision_trial.toml --only frozen,routing,antenna --out build/signoff/revision_trial

# Layout picture of the latest stage, for the README
PICTURE_DEF ?= $(lastword $(wildcard $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/8_finish.def))
picture:
	@test -n "$(PICTURE_DEF)" || { echo "picture: no placed layout in $(LAYOUT_DIR)"; exit 1; }
	BUILD_DIR=$(LAYOUT_DIR) PICTURE_DEF=$(PICTURE_DEF) PICTURE=doc/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -5 $(LAYOUT_DIR)/picture.log; exit 1; }
	@echo "picture: doc/layout.png from $(PICTURE_DEF)"

# Whole sign-off
# The release is built first, to its own log. Then it gets the sign-off command and every own check, each to its
# own log, so that one failure does not hide the others. The last line gives every verdict.
SIGNOFF_ARGS ?=
SIGNOFF_OUT ?= build/signoff
SIGNOFF_RELEASES := 2.1 2.2
VERDICT_DIR ?= build/verdict
OWN_CHECKS := clock-check scan-shift capture reset-x targets revision-check \
  $(if $(filter 2.2,$(RELEASE)),spare-hold eco-equivalence eco-timing gds-layers gds-layers-fault)
OWN_CHECK_VARS := SCAN_DB=$(LAYOUT_DIR)/8_finish.odb CAPTURE_NETLIST=$(LAYOUT_DIR)/8_finish.v \
  REVISION_DEF=$(LAYOUT_DIR)/8_finish.def THREADS=$(THREADS)

signoff:
	@status=0; declare -A built; \
	for release in $(SIGNOFF_RELEASES); do \
	  mkdir -p $(VERDICT_DIR)/$$release; \
	  rm -f $(VERDICT_DIR)/$$release/summary.txt; \
	  echo "Build of $$release: layout, views and hand-off"; \
	  if $(MAKE) --no-print-directory release-inputs views handoff RELEASE=$$release > $(VERDICT_DIR)/$$release/build.log 2>&1; then \
	    built[$$release]=pass; \
	  else \
	    tail -20 $(VERDICT_DIR)/$$release/build.log; \
	    built[$$release]=FAIL; \
	  fi; \
	done; \
	for release in $(SIGNOFF_RELEASES); do \
	  $(MAKE) --no-print-directory release-signoff RELEASE=$$release RELEASE_BUILD=$${built[$$release]} || status=1; \
	done; \
	echo "Verdicts"; \
	for release in $(SIGNOFF_RELEASES); do \
	  cat $(VERDICT_DIR)/$$release/summary.txt 2>/dev/null || { echo "$$release: no verdict"; status=1; }; \
	done; \
	exit $$status

# Sign-off of one release, on the layout and hand-off folder as they stand
# A configuration with rows in signoff/pending runs without the release bars, which admit nothing open, and its
# verdict can then be SIGNOFF OPEN, which names the rows.
RELEASE_BUILD ?=
RELEASE_NAME := $(basename $(notdir $(RELEASE_CONFIG)))
RELEASE_SIGNOFF_OUT := $(SIGNOFF_OUT)/$(RELEASE_NAME)
RELEASE_PENDING = $(shell test -f signoff/pending && grep -o "^$(RELEASE_NAME):[^ ]*" signoff/pending)
RELEASE_SIGNOFF_ARGS = $(if $(RELEASE_PENDING),$(filter-out --release,$(SIGNOFF_ARGS)),$(SIGNOFF_ARGS))
release-signoff:
	@mkdir -p $(VERDICT_DIR)/$(RELEASE)
	@verdicts=$(VERDICT_DIR)/$(RELEASE); status=0; summary="$(RELEASE):"; \
	if [ -n "$(RELEASE_BUILD)" ] && [ "$(RELEASE_BUILD)" != pass ]; then summary="$$summary build $(RELEASE_BUILD),"; status=1; fi; \
	echo "Sign-off of $(RELEASE): signoff run $(RELEASE_CONFIG) --out $(RELEASE_SIGNOFF_OUT) $(RELEASE_SIGNOFF_ARGS)"; \
	signoff run $(RELEASE_CONFIG) --out $(RELEASE_SIGNOFF_OUT) $(RELEASE_SIGNOFF_ARGS) > $$verdicts/signoff.log 2>&1 || status=1; \
	grep -E "^(FAIL|ERROR)|SIGNOFF" $$verdicts/signoff.log || true; \
	verdict=$$(grep -Eo "SIGNOFF [A-Z]+" $$verdicts/signoff.log | tail -1); \
	if [ "$$verdict" = "SIGNOFF OPEN" ] && [ -n "$(RELEASE_PENDING)" ]; then \
	  verdict="$$verdict on $(RELEASE_PENDING) (pending)"; \
	elif [ "$$verdict" != "SIGNOFF PASS" ]; then \
	  status=1; \
	fi; \
	summary="$$summary $${verdict:-SIGNOFF no verdict}"; \
	for check in $(OWN_CHECKS); do \
	  echo "Own check of $(RELEASE): $$check"; \
	  if $(MAKE) --no-print-directory $$check RELEASE=$(RELEASE) $(OWN_CHECK_VARS) > $$verdicts/$$check.log 2>&1; then \
	    result=pass; \
	  else \
	    result=FAIL; status=1; \
	  fi; \
	  grep -E "^(PASS|FAIL)|: (PASS|FAIL)|^targets:" $$verdicts/$$check.log | tail -20 || true; \
	  summary="$$summary, $$check $$result"; \
	done; \
	echo "$$summary" | tee $$verdicts/summary.txt; \
	exit $$status

# Test cases from the reference model
model:
	python3 model/make_cases.py

clean:
	rm -rf build/synth build/layout build/equivalence build/signoff build/bench4 build/checks build/verdict \
	  build/handoff build/handoff.work
