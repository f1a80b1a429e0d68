# Hand-off views

HANDOFF_WORK ?= $(HANDOFF_DIR).work
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := slow fast
HANDOFF_OBSTRUCTED := Metal1 Metal2 Metal3 Metal4 Metal5
HANDOFF_SUPPLY_LAYER := TopMetal1
WAVE_BITS ?= 160
STA ?= sta

HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
HANDOFF_ARRIVALS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/arrivals.$(mode).$(corner).txt))
HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .pg.v .spef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)) \
  $(HANDOFF_DIR)/scan_chains.csv $(HANDOFF_DIR)/wave_pins.csv $(HANDOFF_DIR)/spare_cells.csv $(HANDOFF_SDC)

# The arrivals rule names its mode's constraints through a second expansion.
.SECONDEXPANSION:
FINISH_DB := $(LAYOUT_DIR)/8_finish.odb
handoff_commit = $(shell git rev-parse HEAD)
handoff_tree = $(if $(shell git status --porcelain --untracked-files=no),dirty,clean)
handoff_provenance = Layout $(abspath $(LAYOUT_DIR))/8_finish.odb, hand-off built at commit $(handoff_commit) ($(handoff_tree) tree)

.PHONY: handoff handoff-check handoff-check-fault

handoff: $(HANDOFF_DIR)/MANIFEST.csv
	@extra=$$(ls -A $(HANDOFF_DIR) | grep -vxF -f <(printf '%s\n' $(notdir $(HANDOFF_FILES)) MANIFEST.csv) || true); \
	  if [ -n "$$extra" ]; then echo "handoff: files that do not belong in $(HANDOFF_DIR): $$extra"; exit 1; fi
	@echo "handoff: $(HANDOFF_DIR) holds $(words $(HANDOFF_FILES)) views and MANIFEST.csv"

# Copy the layout
$(HANDOFF_DIR)/$(TOP).gds: $(FINISH_DB)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/8_finish.gds $@

$(HANDOFF_DIR)/$(TOP).v: $(FINISH_DB)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/8_finish.v $@

$(HANDOFF_DIR)/$(TOP).pg.v: $(FINISH_DB)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/8_finish.power.v $@

# State the extraction in the SPEF
$(HANDOFF_DIR)/$(TOP).spef: $(FINISH_DB) flow/settings.tcl
	@mkdir -p $(@D)
	@rules=$$(sed -n 's|^set extraction_rules .*/||p' flow/settings.tcl); \
	  awk -v rules="$$rules" 'NR == 2 { \
	    print "// Extracted from the final layout with the ihp-sg13g2 platform rules " rules ", which hold one model"; \
	    print "// (DensityModel 0) and no separate minimum or maximum. This one file serves the slow and the fast views." } \
	    { print }' $(LAYOUT_DIR)/8_finish.spef > $@
	@echo "handoff: wrote $@"

# Obstruct the signal layers over the block
$(HANDOFF_DIR)/$(TOP).lef: $(FINISH_DB) flow/abstract_lef.py
	@mkdir -p $(@D)
	python3 flow/abstract_lef.py $(LAYOUT_DIR)/8_finish.lef $@ --macro $(TOP) --obstruct $(HANDOFF_OBSTRUCTED)

# Write each corner's timing view
# An existing view is taken when it is newer than the layout and the scripts, as the views target leaves it.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(FINISH_DB) flow/finish.tcl flow/settings.tcl $(SDC)
	@mkdir -p $(@D)
	@view=$(LAYOUT_DIR)/8_finish.$(GRADE).$*.lib; fresh=1; \
	  for input in $^; do [ -s $$view ] && [ $$view -nt $$input ] || fresh=0; done; \
	  if [ $$fresh = 0 ]; then \
	    echo "Timing view at the $(GRADE) grade and the $* corner"; \
	    $(LAYOUT_ENV) VIEW_GRADE=$(GRADE) VIEW_CORNER=$* \
	      $(call layout,flow/finish.tcl,$(LAYOUT_DIR)/8_finish.$(GRADE).$*.log) > /dev/null \
	      || { tail -20 $(LAYOUT_DIR)/8_finish.$(GRADE).$*.log; exit 1; }; \
	  fi; \
	  cp $$view $@
	@echo "handoff: wrote $@"

# Both views write the same constraint file in the layout folder, so they run one after the other.
$(HANDOFF_DIR)/$(TOP)_fast.lib: | $(HANDOFF_DIR)/$(TOP)_slow.lib

# Trace the scan chains
$(HANDOFF_DIR)/scan_chains.csv: $(FINISH_DB) flow/scan_chains.py checks/scan_shift/netlist.py checks/scan_shift/run_scan_shift.py
	@mkdir -p $(@D)
	python3 flow/scan_chains.py $(LAYOUT_DIR)/8_finish.v $@

# List the waveform pins
$(HANDOFF_DIR)/wave_pins.csv: $(FINISH_DB) flow/wave_pins.py
	@mkdir -p $(@D)
	python3 flow/wave_pins.py $(LAYOUT_DIR)/8_finish.def $@ --bits $(WAVE_BITS)

# List the spare cells
$(HANDOFF_DIR)/spare_cells.csv: $(FINISH_DB) flow/spare_table.py
	@mkdir -p $(@D)
	python3 flow/spare_table.py $(LAYOUT_DIR)/8_finish.def $@ $(if $(SPARE_USED),--used $(SPARE_USED))

# Measure the mean clock arrivals, each mode and corner in a session of its own
$(HANDOFF_WORK)/arrivals.%.txt: $(FINISH_DB) flow/clock_arrivals.tcl flow/settings.tcl $(SDC) constraints/$(GRADE)/$$(word 1,$$(subst ., ,$$*)).sdc
	@mkdir -p $(@D)
	@$(LAYOUT_ENV) HANDOFF_GRADE=$(GRADE) HANDOFF_MODE=$(word 1,$(subst ., ,$*)) HANDOFF_CORNER=$(word 2,$(subst ., ,$*)) HANDOFF_ARRIVALS=$@ \
	  $(call layout,flow/clock_arrivals.tcl,$(@D)/arrivals.$*.log) | grep '^clock_arrivals:' \
	  || { tail -20 $(@D)/arrivals.$*.log; exit 1; }
	@test -s $@

# Write the stand-alone constraints
$(HANDOFF_SDC) &: $(HANDOFF_ARRIVALS) flow/write_sdc.tcl $(SDC) $(FINISH_DB)
	@mkdir -p $(HANDOFF_DIR)
	@$(LAYOUT_ENV) HANDOFF_GRADE=$(GRADE) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_PROVENANCE="$(handoff_provenance)" \
	  $(call layout,flow/write_sdc.tcl,$(HANDOFF_WORK)/write_sdc.log) | grep '^write_sdc:' \
	  || { tail -20 $(HANDOFF_WORK)/write_sdc.log; exit 1; }

# List the folder
$(HANDOFF_DIR)/MANIFEST.csv: $(HANDOFF_FILES) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py $(HANDOFF_DIR) --top $(TOP) --layout $(LAYOUT_DIR) \
	  --grade $(GRADE) --commit $(handoff_commit) --tree $(handoff_tree) --stamp $(LAYOUT_DIR)/8_finish.inputs.md5

# Check the folder
handoff-check:
	@python3 checks/handoff/check_lef.py $(HANDOFF_DIR)/$(TOP).lef --def $(LAYOUT_DIR)/8_finish.def \
	  --tech $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --macro $(TOP) \
	  --obstruct $(HANDOFF_OBSTRUCTED) --supply-layer $(HANDOFF_SUPPLY_LAYER)
	@python3 flow/wave_pins.py $(LAYOUT_DIR)/8_finish.def $(HANDOFF_WORK)/wave_pins.csv --bits $(WAVE_BITS)
	@cmp $(HANDOFF_WORK)/wave_pins.csv $(HANDOFF_DIR)/wave_pins.csv \
	  && cmp $(HANDOFF_WORK)/wave_pins.csv doc/wave_pins.csv \
	  && echo "wave_pins: the table matches $(HANDOFF_DIR)/wave_pins.csv and doc/wave_pins.csv" \
	  || { echo "wave_pins: the table differs from $(HANDOFF_DIR)/wave_pins.csv or doc/wave_pins.csv"; echo "wave_pins: FAIL"; exit 1; }
	@checks/handoff/check_unchanged.sh $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/wave_pins.csv doc/lef_pins.csv doc/wave_pins.csv
	@checks/handoff/check_standalone.sh $(HANDOFF_SDC)
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) STA="$(STA)" checks/handoff/check_views.sh

# See each check fail on a broken input
handoff-check-fault:
	@HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) LAYOUT_DIR=$(LAYOUT_DIR) STA="$(STA)" \
	  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef HANDOFF_OBSTRUCTED="$(HANDOFF_OBSTRUCTED)" \
	  WAVE_BITS=$(WAVE_BITS) checks/handoff/faults.sh
