# Release 2.2: metal revision 1 of the 2.1 layout, the report window flag of EVENTS
# The 2.1 sources stay as they are. The revision's source changes are patches, applied here to a copy under build/.

ECO := report_window
ECO_SRC := eco/$(ECO)
ECO_DIR := build/eco/$(ECO)
ECO_COPY := $(ECO_DIR)/source
ECO_DESIGN := $(ECO_COPY)/design.json
ECO_PATCHES := $(sort $(wildcard $(ECO_SRC)/*.patch))
ECO_CONFIG := signoff/$(TOP)_$(ECO).toml
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_COPIED := $(RTL) $(BENCH_FILES) tb/README.rst $(wildcard tests/cases/*.hex) design.json

.PHONY: eco-source eco-synth eco-nets eco-equivalence eco-fix eco-finish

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

# Synthesis of the patched RTL, with the script and constraints of 2.1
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
