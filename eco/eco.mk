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

.PHONY: eco-source eco-synth eco-splice eco-nets eco-connect eco-equivalence eco-fix eco-finish eco-timing picture-eco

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

# Nets of the base that the fix needs, found by simulation
ECO_LAYOUT := $(ECO_DIR)/layout
FUNCTION_NETS := $(ECO_DIR)/function_nets.tcl
ECO_KIT_VIEWS := --lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach size,256x32 512x16 512x64 1024x64,--lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
  --liberty $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(ECO_DIR)/function_nets.inputs.md5: $(BASE_LAYOUT)/8_finish.v $(ECO_SRC)/find_nets.py FORCE
	$(stamp)

$(FUNCTION_NETS): $(ECO_DIR)/function_nets.inputs.md5
	python3 $(ECO_SRC)/find_nets.py --netlist $(BASE_LAYOUT)/8_finish.v $(ECO_KIT_VIEWS) --output $@ \
	  > $(ECO_DIR)/function_nets.log || { cat $(ECO_DIR)/function_nets.log; exit 1; }
	@grep -v "^find_nets:     " $(ECO_DIR)/function_nets.log

eco-nets: $(FUNCTION_NETS)

# Layout of the revision
# The connection stage stops before routing, for the equivalence checks of the gate-level change. The fix stage
# connects again and routes, and the finish stage of 2.1 writes the views.
ECO_ENV := BUILD_DIR=$(ECO_LAYOUT) BASE_DIR=$(BASE_LAYOUT) FUNCTION_NETS=$(FUNCTION_NETS) THREADS=$(THREADS) \
  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) FLOW_SDC=$(FLOW_SDC)
ECO_FIX_INPUTS := $(BASE_LAYOUT)/8_finish.odb $(FUNCTION_NETS) $(ECO_SRC)/change.tcl flow/revision_bits.tcl

define eco_stage
$(ECO_LAYOUT)/$(1).inputs.md5: $(2) $(3) $(LAYOUT_COMMON) FORCE
	$$(stamp)

$(ECO_LAYOUT)/$(1).odb: $(ECO_LAYOUT)/$(1).inputs.md5
	@echo "Revision stage $(1)"
	@$(ECO_ENV) $(4) $$(call layout,$(3),$(ECO_LAYOUT)/$(1).log) > /dev/null \
	  || { grep "^fix: FAIL" $(ECO_LAYOUT)/$(1).log; tail -20 $(ECO_LAYOUT)/$(1).log; exit 1; }
	@grep "^fix: \|^revision_change: " $(ECO_LAYOUT)/$(1).log || true
	@test -s $$@
	@test -s $(ECO_LAYOUT)/$(1).def
endef

$(eval $(call eco_stage,7_connect,$(ECO_FIX_INPUTS),$(ECO_SRC)/fix.tcl,FIX_STOP=connect))
$(eval $(call eco_stage,7_eco,$(ECO_FIX_INPUTS),$(ECO_SRC)/fix.tcl,FIX_STOP=))
$(eval $(call eco_stage,8_finish,$(ECO_LAYOUT)/7_eco.odb,flow/finish.tcl,))

eco-connect: $(ECO_LAYOUT)/7_connect.odb
eco-fix: $(ECO_LAYOUT)/7_eco.odb
eco-finish: $(ECO_LAYOUT)/8_finish.odb

# Slack through the fix and the load of each changed net, each mode in a session of its own
# The base gives the loads of the tapped nets before the fix, in func. The routed length of each changed net
# comes first.
eco-timing: $(ECO_LAYOUT)/8_finish.odb
	@python3 $(ECO_SRC)/net_report.py $(ECO_LAYOUT)/8_finish.def $(ECO_LAYOUT)/7_eco.nets.txt \
	  --output $(ECO_LAYOUT)/net_lengths.txt
	@status=0; \
	for run in base:func revised:func revised:shift revised:capture; do \
	  label=$${run%%:*}; mode=$${run#*:}; layout=$$([ $$label = base ] && echo $(BASE_LAYOUT) || echo $(ECO_LAYOUT)); \
	  BUILD_DIR=$(ECO_LAYOUT) FIX_LAYOUT=$$layout FIX_LABEL=$$label FIX_MODE=$$mode \
	    $(call layout,$(ECO_SRC)/timing.tcl,$(ECO_LAYOUT)/timing.$$label.$$mode.log) > /dev/null || status=1; \
	  echo "$$label $$mode: $$(grep "^fix_timing: \(PASS\|FAIL\)" $(ECO_LAYOUT)/timing.$$label.$$mode.log || echo "fix_timing: FAIL, no result")"; \
	done; \
	exit $$status

# Equivalence of the gate-level change, before routing, with the patched RTL
eco-equivalence: $(ECO_SYNTH_NETLIST) $(ECO_LAYOUT)/7_connect.odb
	@SYNTH_DIR=$(ECO_SYNTH_DIR) THREADS=$(THREADS) $(call equivalence,eco_connect,$(ECO_LAYOUT)/7_connect.odb,scan)

# Close-up of the fix, for its run record
picture-eco: $(ECO_LAYOUT)/8_finish.odb
	klayout -zz -r $(ECO_SRC)/picture.py -rd def_file=$(ECO_LAYOUT)/8_finish.def \
	  -rd lef_file=$(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef -rd spares=$(ECO_LAYOUT)/spares_used.txt \
	  -rd nets=$(ECO_LAYOUT)/7_eco.nets.txt -rd output=doc/eco_report_window.png

# Synthesized netlist for sign-off's equiv check: the base synthesis with the patched synthesis' cones of the new and
# changed registers spliced in (signoff/harmonic_analyzer_report_window.toml gives the reason)
ECO_SPLICE_NETLIST := $(ECO_DIR)/splice/$(TOP).v

$(ECO_DIR)/splice/inputs.md5: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_SRC)/synth_splice.py $(ECO_SRC)/find_nets.py FORCE
	$(stamp)

$(ECO_SPLICE_NETLIST): $(ECO_DIR)/splice/inputs.md5
	python3 $(ECO_SRC)/synth_splice.py --base $(SYNTH_NETLIST) --patched $(ECO_SYNTH_NETLIST) $(ECO_KIT_VIEWS) \
	  --output $@ > $(ECO_DIR)/splice/splice.log || { cat $(ECO_DIR)/splice/splice.log; exit 1; }
	@grep -v "^synth_splice:   splice_cell" $(ECO_DIR)/splice/splice.log

eco-splice: $(ECO_SPLICE_NETLIST)
