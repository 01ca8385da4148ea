# Metal-only ECO on the routed base

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Copy the base's RTL, bench and models, and apply the ECO's patches in name order
$(ECO_SRC)/patched.hash: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(TOP_RTL) $(wildcard tb/*) $(wildcard models/*) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.hash
	@test -n "$(ECO_PATCHES)" || { echo "eco: no change in eco/; release 2.0 carries no ECO, and the next change adds its patches, nets file and configurations"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models
	cp -r rtl tb models $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/patched

.PHONY: eco-src

# ---------------------------------------------------------------- slice netlist of the changed RTL

ECO_SLICE := $(ECO)/slice
ECO_SLICE_RTL := $(addprefix $(ECO_SRC)/,$(SLICE_RTL))

# Same script, libraries and settings as the base slice, so that the register names match the layout's
$(ECO_SLICE)/synth.hash: $(ECO_SRC)/patched FORCE
	$(call stamp,$@,$(ECO_SLICE_RTL) $(SYNTH_SCRIPT) $(SLICE_SDC) tools/tools.mk,$(SYNTH_RUN) $(SYNTH_LIBS_SS) $(DONT_USE))

$(ECO_SLICE)/synth/aqm_slice.v: $(ECO_SLICE)/synth.hash
	@echo "synthesizing the changed aqm_slice"
	rm -rf $(ECO_SLICE)/synth && mkdir -p $(ECO_SLICE)/synth
	cd $(ECO_SLICE)/synth && env SYNTH_TOP=aqm_slice SYNTH_OUT_DIR=. \
	    SYNTH_FILES="$(abspath $(ECO_SLICE_RTL))" SYNTH_SDC=$(CURDIR)/$(SLICE_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    SYNTH_DONT_USE="$(DONT_USE)" \
	    $(SYNTH_RUN) > synth.log 2>&1 || { tail -30 synth.log; exit 1; }

synth-eco: $(ECO_SLICE)/synth/aqm_slice.v

.PHONY: synth-eco

# ---------------------------------------------------------------- metal-only ECO of the routed slice

# Folders of the routed base slice (final.odb, final.v, parasitics and synth/) and of the base top
ECO_BASE ?= $(SLICE)
ECO_BASE_TOP ?= $(TOP)

# Patch from the base's netlist, checked by simulation against the changed verdict. ECO_CUT=markable
# takes the patch with the fewest gates, which puts one more gate on the slice's critical path.
ECO_CUT ?= limit
$(ECO_SLICE)/patch.hash: $(ECO_BASE)/final.v FORCE
	$(call stamp,$@,$(ECO_BASE)/final.v scripts/eco_patch.py,$(ECO_CUT) $(PNR_LIBS_SS))

$(ECO_SLICE)/patch.txt: $(ECO_SLICE)/patch.hash
	@echo "deriving the spare-cell patch"
	python3 scripts/eco_patch.py --netlist $(ECO_BASE)/final.v --liberty $(PNR_LIBS_SS) --cut $(ECO_CUT) --out $@ \
	    > $(ECO_SLICE)/patch.log || { tail -20 $(ECO_SLICE)/patch.log; exit 1; }
	@grep -E "gates|pins moved|PASS" $(ECO_SLICE)/patch.log

# Nets that the change lets the route take up beyond those it touches, in files of its own (eco/*.nets),
# each with its reason. The stage fails when any other net's wiring changes.
ECO_NETS ?= $(wildcard eco/*.nets)

# Spares wired on a copy of the base, and the touched nets routed again
$(ECO_SLICE)/eco_slice.hash: $(ECO_SLICE)/patch.txt $(ECO_BASE)/final.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/patch.txt $(ECO_BASE)/final.odb $(ECO_BASE)/final_ss.spef $(ECO_BASE)/final_ff.spef \
	    flow/eco_slice.tcl $(SLICE_ROUTE_COMMON) $(ECO_NETS),$(PNR_RUN) $(PNR_LIBS_SS) $(DONT_USE) $(ECO_NETS))

$(ECO_SLICE)/final.odb: export ECO_NETS_PATHS := $(abspath $(ECO_NETS))
$(ECO_SLICE)/final.odb: $(ECO_SLICE)/eco_slice.hash
	@echo "running eco_slice for aqm_slice"
	cp $(ECO_BASE)/final.odb $(ECO_SLICE)/base.odb
	cp $(ECO_BASE)/final_ss.spef $(ECO_SLICE)/base_ss.spef
	cp $(ECO_BASE)/final_ff.spef $(ECO_SLICE)/base_ff.spef
	$(call pnr_stage,$(ECO_SLICE),slice,aqm_slice,$(SLICE_SDC),eco_slice) > /dev/null || { tail -40 $(abspath $(ECO_SLICE))/eco_slice.log; exit 1; }
	@grep -E "^(eco|route): (before|after|[0-9]+ (violations|instances|nets))|^spares: every" $(ECO_SLICE)/eco_slice.log | cut -c1-160
$(ECO_SLICE)/final.def $(ECO_SLICE)/final.v $(foreach corner,ss tt ff,$(ECO_SLICE)/final_$(corner).spef): $(ECO_SLICE)/final.odb

# GDS of the changed slice, as the base's is streamed
$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.odb
	@echo "streaming the changed aqm_slice"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_SLICE)/klayout.lyt --reference-dir $(ECO_SLICE) --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
	cd $(ECO_SLICE) && env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=aqm_slice -rd in_def=final.def \
	    -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=final.gds -rd tech_file=klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }

# Views for the top, one corner a session
eco_view = cd $(ECO_SLICE) && env LEVEL=slice DESIGN=aqm_slice FLOW_DIR=$(CURDIR)/flow SDC_FILE=$(CURDIR)/$(SLICE_SDC) \
    VIEW_LAYOUT=final.odb VIEW_CORNER=$(1) $(PNR_RUN) -log abstract_$(1).log $(CURDIR)/flow/abstract.tcl > /dev/null \
    || { tail -20 $(abspath $(ECO_SLICE))/abstract_$(1).log; exit 1; }

$(ECO_SLICE)/abstract.hash: $(ECO_SLICE)/final.odb FORCE
	$(call stamp,$@,$(ECO_SLICE)/final.odb $(ECO_SLICE)/final_ss.spef flow/abstract.tcl $(SLICE_FLOW_COMMON),$(PNR_RUN) $(PNR_LIBS_SS) $(PNR_LIBS_TT) $(PNR_LIBS_FF))

$(ECO_SLICE)/aqm_slice.lef: $(ECO_SLICE)/abstract.hash
	@echo "writing the views of the changed aqm_slice"
	$(call eco_view,ss)
	$(call eco_view,tt)
	$(call eco_view,ff)
$(foreach corner,ss tt ff,$(ECO_SLICE)/aqm_slice_$(corner).lib): $(ECO_SLICE)/aqm_slice.lef

# Top GDS from the base top's DEF with the changed slice in place. The DEF is copied, since the
# technology file finds its LEFs from the DEF's folder.
ECO_TOP := $(ECO)/top
$(ECO_TOP)/final.gds: $(ECO_BASE_TOP)/final.def $(ECO_SLICE)/final.gds $(ECO_SLICE)/aqm_slice.lef
	@echo "streaming aqm_top with the changed slice"
	mkdir -p $(ECO_TOP)
	cp $(ECO_BASE_TOP)/final.def $(ECO_TOP)/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(ECO_TOP)/klayout.lyt --reference-dir $(ECO_TOP) \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(ECO_SLICE)/aqm_slice.lef
	cd $(ECO_TOP) && env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=aqm_top -rd in_def=final.def \
	    -rd in_files="$(filter-out %/aqm_slice.gds,$(TOP_GDS_CELLS)) $(abspath $(ECO_SLICE))/final.gds" -rd seal_file= -rd layer_map= \
	    -rd out_file=final.gds -rd tech_file=klayout.lyt -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }

# The changed slice's GDS under the name that the hand-off copies
$(ECO_SLICE)/aqm_slice.gds: $(ECO_SLICE)/final.gds
	cp $< $@

# Hand-off views of release 1.2, after make signoff: the changed slice, and the base top with it
handoff-eco: $(ECO_SLICE)/aqm_slice.gds $(ECO_SLICE)/aqm_slice.lef $(ECO_TOP)/final.gds
	$(MAKE) --no-print-directory handoff HANDOFF=$(BUILD)/handoff_eco HANDOFF_SLICE_DIR=$(ECO_SLICE) \
	    HANDOFF_TOP_GDS=$(ECO_TOP)/final.gds SLICE_VIEWS=$(abspath $(ECO_SLICE))/signoff_views

patch-eco: $(ECO_SLICE)/patch.txt
route-eco: $(ECO_SLICE)/final.odb
views-eco: $(ECO_SLICE)/aqm_slice.lef $(ECO_SLICE)/final.gds
gds-eco: $(ECO_TOP)/final.gds
# The ECO stage names release 2.0's slice, so it takes no PRODUCT
eco: release-product synth-eco route-eco views-eco gds-eco

.PHONY: patch-eco route-eco views-eco gds-eco eco handoff-eco

# ---------------------------------------------------------------- equivalence

# The base and the ECO are each proved in two jobs, as equiv-slice proves the stitched slice: the RTL's
# reference against the synthesized netlist, then that netlist against the routed one, register by register,
# with scan held off. The synthesized netlist loses its scan_out port, which the reference and the routed
# netlist leave out, because the chains drive it in the routed netlist and the RTL ties it low.
ECO_REAL = $(realpath $(ECO))
ECO_EQUIV = $(ECO_REAL)/equiv

scanless_netlist = perl -0pe 's/,\s*scan_out\s*\)/)/; s/\boutput\s*(\[\d+:\d+\])?\s*scan_out;/wire $$1 scan_out;/' $(1) > $(2)

# equiv_routed(name, rtl files, synthesis folder, routed database without .odb)
define equiv_routed
	rm -rf $(ECO_EQUIV)/$(1)_rtl $(ECO_EQUIV)/$(1)_routed
	mkdir -p $(ECO_EQUIV)/$(1)_rtl/in $(ECO_EQUIV)/$(1)_routed/in
	$(call scanless_netlist,$(3)/aqm_slice.v,$(ECO_EQUIV)/$(1)_rtl/in/net.v)
	cp $(ECO_EQUIV)/$(1)_rtl/in/net.v $(ECO_EQUIV)/$(1)_routed/in/gold.v
	cp -r $(3)/stages $(ECO_EQUIV)/$(1)_rtl/in/st
	cd $(ECO_EQUIV)/$(1)_routed && env LEVEL=slice DESIGN=aqm_slice FLOW_DIR=$(CURDIR)/flow EQUIV_STAGE=$(4) \
	    EQUIV_OUT=$(ECO_EQUIV)/$(1)_routed/in/net.v $(PNR_RUN) -log equiv_netlist.log $(CURDIR)/flow/equiv_netlist.tcl > /dev/null
	$(call equiv_reference,$(ECO_EQUIV)/$(1)_rtl,aqm_slice,$(abspath $(2)),$(PNR_LIBS_SS))
	$(call equiv_job,tools/equiv_rtl.yaml.in,$(ECO_EQUIV)/$(1)_rtl,aqm_slice,$(PNR_LIBS_SS),'core_clk',core_rst_n: 0)
	$(call equiv_job,tools/equiv_layout.yaml.in,$(ECO_EQUIV)/$(1)_routed,aqm_slice,$(PNR_LIBS_SS),'core_clk',)
	@echo "checking equivalence of the $(1) RTL and its synthesized netlist"
	$(call equiv_run,$(ECO_EQUIV)/$(1)_rtl)
	@echo "checking equivalence of the $(1) synthesized and routed netlists"
	$(call equiv_run,$(ECO_EQUIV)/$(1)_routed)
endef

equiv-eco: $(ECO_SLICE)/synth/aqm_slice.v $(ECO_SLICE)/final.odb $(ECO_BASE)/final.odb
	$(call equiv_routed,base,$(SLICE_RTL),$(realpath $(ECO_BASE))/synth,$(realpath $(ECO_BASE))/final)
	$(call equiv_routed,eco,$(ECO_SLICE_RTL),$(ECO_REAL)/slice/synth,$(ECO_REAL)/slice/final)

.PHONY: equiv-eco

# ---------------------------------------------------------------- base against ECO

# The same cells in the same places and every layer below M1 the same, at each level
check-metal-only: $(ECO_SLICE)/final.gds $(ECO_TOP)/final.gds
	status=0; \
	python3 scripts/metal_only.py --base $(ECO_BASE)/final.def $(ECO_BASE)/final.gds \
	    --eco $(ECO_SLICE)/final.def $(ECO_SLICE)/final.gds || status=1; \
	python3 scripts/metal_only.py --base $(ECO_BASE_TOP)/final.def $(ECO_BASE_TOP)/final.gds \
	    --eco $(ECO_TOP)/final.def $(ECO_TOP)/final.gds || status=1; \
	exit $$status

.PHONY: check-metal-only

# ---------------------------------------------------------------- DRC windows of the rerouted nets

# Seeds of the further draws on the changed slice that make signoff runs, chosen so that with sign-off's own
# sample they reach every window of the nets that the ECO routed again (run drc_draws_05)
ECO_DRAW_SEEDS ?= 1 3

# Windows of the nets that the ECO routed again, with the ECO's sign-off runs and draws that checked each.
# Draws of the base layout are left out, since they never saw the new wiring. ECO_SIGNOFF and ECO_DRAWS
# name the folders of those runs.
ECO_SIGNOFF ?= $(BUILD)/signoff
ECO_DRAWS ?= $(BUILD)/draws
drc-eco-coverage:
	python3 scripts/drc_windows.py --within aqm_slice=$(ECO_TOP)/final.def \
	    --changed $(ECO_BASE)/final.def $(ECO_SLICE)/final.def \
	    $(ECO_SIGNOFF)/aqm_slice_eco/drc $(wildcard $(ECO_DRAWS)/slice_eco_s*/drc) \
	    $(ECO_SIGNOFF)/aqm_top_eco/drc $(wildcard $(ECO_DRAWS)/top_eco_s*/drc)

.PHONY: drc-eco-coverage
