# Project checks

# Keep the including Makefile's default goal
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

BUILD ?= build
THREADS ?= 4
CHECKS_DIR := $(BUILD)/checks/$(GRADE)
CHECKS_TOP := harmonic_analyzer
CHECKS_DESIGN := $(GRADE_DESIGN)
CHECKS_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECKS_DESIGN)'))['files']))")
CHECKS_SYNTH_NETLIST := $(SYNTH_NETLIST)

# Targets and the default shift netlist come from the placed layout. A metal revision has no placement stage of
# its own, so they come from its final layout, with the list of the spare cells that it used.
CHECKS_PLACED_DB := $(LAYOUT_DIR)/$(PLACED_STAGE).odb
SPARE_USED := $(if $(filter 8_finish,$(PLACED_STAGE)),$(LAYOUT_DIR)/spares_used.txt)
REVISION_RTL = $(filter %/ha_register_file.sv rtl/ha_register_file.sv,$(CHECKS_RTL))

# Netlists and seeds
CAPTURE_NETLIST ?=
CAPTURE_SEEDS ?= 4
SCAN_DB ?= $(CHECKS_PLACED_DB)
SCAN_NETLIST ?= $(CHECKS_DIR)/scan_shift/$(basename $(notdir $(SCAN_DB))).v
RESET_X_SEEDS ?= 3

.PHONY: capture scan-shift reset-x targets revision-check revision-check-fault spare-hold gds-layers gds-layers-fault

# Capture pulses of the clock controllers, on the RTL and on a netlist when one is named
capture: $(CHECKS_DESIGN)
	python3 checks/capture/run_capture.py --design $(CHECKS_DESIGN) --build $(CHECKS_DIR)/capture --seeds $(CAPTURE_SEEDS)
	$(if $(CAPTURE_NETLIST),python3 checks/capture/run_capture.py --design $(CHECKS_DESIGN) --build $(CHECKS_DIR)/capture \
	  --seeds $(CAPTURE_SEEDS) --netlist $(CAPTURE_NETLIST))

# Reset from an unknown state in the four-state simulator
reset-x: $(CHECKS_DESIGN)
	SIMULATOR_FOURSTATE="$(SIMULATOR_FOURSTATE)" checks/reset_x/run_reset_x.sh $(CHECKS_DIR)/reset_x $(RESET_X_SEEDS) $(CHECKS_RTL)

# Shift through the stitched chains of the placed netlist
$(SCAN_NETLIST): $(SCAN_DB)
	$(if $(value layout),,@echo "scan_shift: no layout command in tools/tools.mk"; echo "scan_shift: FAIL"; exit 1)
	@mkdir -p $(@D)
	@PLACED_DB=$< NETLIST=$@ $(call layout,checks/scan_shift/write_netlist.tcl,$(@D)/write_netlist.log) > /dev/null \
	  || { tail -5 $(@D)/write_netlist.log; echo "scan_shift: FAIL"; exit 1; }
	@test -s $@

scan-shift: $(SCAN_NETLIST) $(CHECKS_DESIGN)
	python3 checks/scan_shift/run_scan_shift.py $(SCAN_NETLIST) --design $(CHECKS_DESIGN) --build $(CHECKS_DIR)/scan_shift \
	  $(if $(SPARE_USED),--spare-used $(SPARE_USED))

# Cell count, starting utilization and outline against the plan
targets: $(CHECKS_PLACED_DB) $(CHECKS_SYNTH_NETLIST)
	$(if $(value layout),,@echo "targets: no layout command in tools/tools.mk"; echo "targets: FAIL"; exit 1)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	BUILD_DIR=$(LAYOUT_DIR) PLACED_DB=$(CHECKS_PLACED_DB) SYNTH_NETLIST=$(CHECKS_SYNTH_NETLIST) SPARE_USED=$(SPARE_USED) \
	  $(call layout,checks/targets.tcl,$(CHECKS_DIR)/targets.log) > /dev/null 2>&1 || status=$$?; \
	grep '^targets:' $(CHECKS_DIR)/targets.log || true; \
	if [ $$status -ne 0 ] && ! grep -q '^targets: FAIL' $(CHECKS_DIR)/targets.log; then \
	  tail -5 $(CHECKS_DIR)/targets.log; echo "targets: FAIL"; \
	fi; \
	exit $$status

# Hold slack at the fast corner into the spare flops and their neighbours, in each mode
SPARE_HOLD_MODES := func shift capture
spare-hold:
	$(if $(value layout),,@echo "spare_hold: no layout command in tools/tools.mk"; echo "spare_hold: FAIL"; exit 1)
	@mkdir -p $(CHECKS_DIR)/spare_hold
	@status=0; \
	for mode in $(SPARE_HOLD_MODES); do \
	  BUILD_DIR=$(LAYOUT_DIR) SPARE_USED=$(SPARE_USED) SPARE_HOLD_GRADE=$(GRADE) SPARE_HOLD_MODE=$$mode SPARE_HOLD_REPORT=$(CHECKS_DIR)/spare_hold/$$mode.txt \
	    $(call layout,checks/spare_hold.tcl,$(CHECKS_DIR)/spare_hold/$$mode.log) > /dev/null || status=1; \
	  grep '^spare_hold:' $(CHECKS_DIR)/spare_hold/$$mode.log | tail -3 || { echo "spare_hold: FAIL, no result in $$mode"; status=1; }; \
	done; \
	exit $$status

# Revision bits, each a net from its own tie cell to the read logic
REVISION_DEF ?= $(LAYOUT_DIR)/8_finish.def
REVISION_NETLIST ?= $(if $(filter %8_finish.def,$(REVISION_DEF)),$(REVISION_DEF:.def=.v))
revision-check:
	python3 checks/revision/revision_ties.py $(REVISION_DEF) $(if $(REVISION_NETLIST),--netlist $(REVISION_NETLIST)) --rtl $(REVISION_RTL)

# Show that the revision check fails on a folded bit
revision-check-fault:
	@mkdir -p $(CHECKS_DIR)/revision
	python3 checks/revision/fold_bit.py $(REVISION_DEF) $(CHECKS_DIR)/revision/folded.def
	@if python3 checks/revision/revision_ties.py $(CHECKS_DIR)/revision/folded.def > $(CHECKS_DIR)/revision/folded.log; then \
	  echo "revision-check-fault: the check passed a folded bit"; exit 1; \
	fi
	@grep "FAIL" $(CHECKS_DIR)/revision/folded.log
	@echo "revision-check-fault: the check failed on the folded bit, as it must"

# Layer by layer comparison of two GDS files, the mask list of a metal revision
# The script needs the klayout module, which the system Python may lack.
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_BASE ?= $(BASE_LAYOUT)/8_finish.gds
GDS_REVISED ?=
GDS_LAYERS_DIR := $(CHECKS_DIR)/gds_layers
gds-layers:
	@test -n "$(GDS_REVISED)" || { echo "gds_layers: FAIL, GDS_REVISED names no revised layout"; exit 1; }
	@mkdir -p $(GDS_LAYERS_DIR)
	$(GDS_PYTHON) checks/revision/gds_layers.py $(GDS_BASE) $(GDS_REVISED) --threads $(THREADS) \
	  --csv $(GDS_LAYERS_DIR)/$(basename $(notdir $(GDS_REVISED))).csv

# Show that the layer check fails on a moved cell, a contact and a TopMetal1 shape, and passes a Metal2 shape
GDS_FAULTS := $(GDS_LAYERS_DIR)/faults
gds-layers-fault:
	@mkdir -p $(GDS_FAULTS)
	@$(GDS_PYTHON) checks/revision/gds_faults.py $(GDS_BASE) $(GDS_FAULTS)
	@status=0; \
	for gds in $(GDS_FAULTS)/*.gds; do \
	  fault=$$(basename $$gds .gds); log=$(GDS_FAULTS)/$$fault.log; \
	  verdict=$$(head -1 $(GDS_FAULTS)/$$fault.expect); \
	  echo "fault $$fault: running the layer check"; \
	  if $(GDS_PYTHON) checks/revision/gds_layers.py $(GDS_BASE) $$gds --threads $(THREADS) \
	      --csv $(GDS_FAULTS)/$$fault.csv > $$log 2>&1; then result=PASS; else result=FAIL; fi; \
	  if [ $$verdict = FAIL ]; then line=$$(grep "^gds_layers: FAIL" $$log); else line=$$(grep "^gds_layers: mask list" $$log); fi; \
	  missing=$$(tail -n +2 $(GDS_FAULTS)/$$fault.expect | while read layer; do \
	    echo "$$line" | grep -qF "$$layer (" || echo "$$layer"; done); \
	  if [ $$result != $$verdict ]; then \
	    echo "fault $$fault: the check gave $$result, not $$verdict"; tail -3 $$log; status=1; \
	  elif [ -n "$$missing" ]; then \
	    echo "fault $$fault: $$verdict without" $$missing; tail -3 $$log; status=1; \
	  else \
	    echo "fault $$fault: $$verdict as it should"; grep "^gds_layers: \(FAIL\|mask list\)" $$log; \
	  fi; \
	done; \
	exit $$status

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
