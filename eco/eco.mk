# Release 1.2: the window events ECO on the released 1.0 layout
# The 1.0 sources stay as they are. The ECO's source changes are patches, applied here to a copy under build/.

ECO := window_events
ECO_SRC := eco/$(ECO)
ECO_DIR := build/eco/$(ECO)
ECO_COPY := $(ECO_DIR)/source
ECO_DESIGN := $(ECO_COPY)/design.json
ECO_PATCHES := $(sort $(wildcard $(ECO_SRC)/*.patch))
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_COPIED := $(RTL) $(BENCH_FILES) tb/README.rst $(wildcard tests/cases/*.hex) design.json

.PHONY: eco-source eco-synth eco-patch eco-route eco-finish

# Patched copy of the sources
$(ECO_DIR)/source.inputs.md5: $(ECO_COPIED) $(ECO_PATCHES) eco/design_copy.py FORCE
	$(stamp)

$(ECO_DESIGN): $(ECO_DIR)/source.inputs.md5
	@rm -rf $(ECO_COPY)
	@mkdir -p $(ECO_COPY)
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_COPY)
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 -s -d $(ECO_COPY) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 eco/design_copy.py $@

eco-source: $(ECO_DESIGN)

# Synthesis of the patched RTL, with the script and constraints of 1.0
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

$(ECO_SYNTH_DIR)/inputs.md5: $(ECO_DESIGN) $(SDC) $(FLOW_SDC) tools/synthesis.tcl tools/tools.mk FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_RTL) $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "Inputs changed: $@"; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.md5
	@echo "Synthesis of the patched $(TOP)"
	@SYNTH_DIR=$(ECO_SYNTH_DIR) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) $(call synthesize,$(ECO_RTL)) \
	  > $(ECO_SYNTH_DIR)/synthesis.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synthesis.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(ECO_SYNTH_DIR)/results.txt

eco-synth: $(ECO_SYNTH_NETLIST)

# Layout of the ECO
# The stages start from the released 1.0 layout and end with the finish stage of 1.0.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_PATCH_SCRIPT := $(ECO_SRC)/patch.tcl
ECO_ROUTE_SCRIPT := $(ECO_SRC)/route.tcl
ECO_ENV := BUILD_DIR=$(ECO_LAYOUT) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC) THREADS=$(THREADS) \
  RELEASED_DIR=$(BASE_LAYOUT) PATCHED_NETLIST=$(ECO_SYNTH_NETLIST)

ECO_PATCH_INPUTS := $(ECO_SRC)/netlist_patch.py
ECO_ROUTE_INPUTS := $(ECO_SRC)/limit_guard.py tools/layout_options.tcl

define eco_stage
$(ECO_LAYOUT)/$(1).inputs.md5: $(2) $(3) $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).inputs.md5
	@echo "ECO stage $(1)"
	@$(ECO_ENV) $$(call layout,$(3),$(ECO_LAYOUT)/$(1).log) > /dev/null \
	  || { tail -20 $(ECO_LAYOUT)/$(1).log; exit 1; }
	@test -s $$@
	@test -s $(ECO_LAYOUT)/$(1).def
endef

$(eval $(call eco_stage,7_patch,$(BASE_LAYOUT)/8_finish.odb $(BASE_LAYOUT)/8_finish.v $(ECO_SYNTH_NETLIST) $(ECO_PATCH_INPUTS),$(ECO_PATCH_SCRIPT)))
$(eval $(call eco_stage,7_eco,$(ECO_LAYOUT)/7_patch.odb $(BASE_LAYOUT)/8_finish.spef $(ECO_ROUTE_INPUTS),$(ECO_ROUTE_SCRIPT)))
$(eval $(call eco_stage,8_finish,$(ECO_LAYOUT)/7_eco.odb,flow/finish.tcl))

eco-patch: $(ECO_LAYOUT)/7_patch.odb
eco-route: $(ECO_LAYOUT)/7_eco.odb
eco-finish: $(ECO_LAYOUT)/8_finish.odb
