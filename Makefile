# Fulnek-AQM build

THREADS ?= 4
BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# Product: empty for release 2.0, q768 for the derivative of 768 queues a slice. A product has its own
# level names, sign-off configurations, pin tables and settings, and builds under $(BUILD)/PRODUCT.
PRODUCT ?=
ifneq ($(filter-out q768,$(PRODUCT)),)
$(error PRODUCT is empty for release 2.0 or q768, not '$(PRODUCT)')
endif
SUFFIX := $(if $(PRODUCT),_$(PRODUCT))
PRODUCT_BUILD := $(BUILD)$(if $(PRODUCT),/$(PRODUCT))
SLICE_DESIGN := aqm_slice$(SUFFIX)
TOP_DESIGN := aqm_top$(SUFFIX)
SLICE_CONFIG := signoff/$(SLICE_DESIGN).toml
TOP_CONFIG := signoff/$(TOP_DESIGN).toml
TOP_DESCRIPTION := $(if $(PRODUCT),designs/$(TOP_DESIGN).json,design.json)
SLICE_DESCRIPTION := designs/$(SLICE_DESIGN).json

# Flow scripts and settings, which a product's settings extend. FLOW names another copy of flow/, for a trial.
FLOW ?= flow
FLOW_DIR := $(abspath $(FLOW))
SLICE_SETTINGS := $(strip $(FLOW)/settings_slice.tcl $(if $(PRODUCT),$(FLOW)/settings_slice$(SUFFIX).tcl))
TOP_SETTINGS := $(strip $(FLOW)/settings_top.tcl $(if $(PRODUCT),$(FLOW)/settings_top$(SUFFIX).tcl))
SLICE_PINS := $(FLOW)/pins_slice$(SUFFIX).txt
SLICE_MACRO_COLUMNS := $(wildcard $(FLOW)/macros_slice$(SUFFIX).tcl)
TOP_PINS := $(FLOW)/pins_top$(SUFFIX).txt

# Slow-corner libraries, LVT first so that flops and clock buffers are LVT
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
lib_set = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
SYNTH_LIBS_SS := $(call lib_set,LVT,SS) $(call lib_set,RVT,SS) $(SRAM_LIB)
PNR_LIBS_SS := $(call lib_set,LVT,SS) $(call lib_set,RVT,SS) $(call lib_set,SLVT,SS) $(SRAM_LIB)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of synthesis: RVT flops, flops without a scan twin, latches, and the scan flops and
# clock gates, which are swapped in or instantiated
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQN*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DFFASRHQN* DHL* DLL* SDF* ICG*

# Design sources. Release 2.0 leaves out the derivative's levels, which take the place of its slice and top.
RELEASE_SLICE_RTL := $(sort $(filter-out %_q768.v,$(wildcard rtl/slice/*.v)))
RELEASE_TOP_RTL := $(sort $(filter-out %_q768.v,$(wildcard rtl/top/*.v)))
SLICE_RTL ?= $(patsubst %/aqm_slice.v,%/$(SLICE_DESIGN).v,$(RELEASE_SLICE_RTL)) $(sort $(wildcard rtl/lib/*.v))
TOP_RTL ?= $(patsubst %/aqm_top.v,%/$(TOP_DESIGN).v,$(RELEASE_TOP_RTL)) $(sort $(wildcard rtl/lib/*.v))

SLICE := $(PRODUCT_BUILD)/slice
TOP := $(PRODUCT_BUILD)/top

export THREADS PLATFORM_DIR TECH_LEF CELL_LEFS SRAM_LEF SRAM_LIB PNR_LIBS_SS DONT_USE PRODUCT SLICE_DESIGN TOP_DESIGN
export SLICE_VIEWS := $(abspath $(SLICE))

# Content stamps: a stage reruns only when the hash of its inputs and settings changes
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

FORCE:
.PHONY: FORCE

# Flow scripts run from the build folder of their level
pnr_stage = cd $(1) && env LEVEL=$(2) DESIGN=$(3) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(4) $(PNR_RUN) -log $(5).log $(FLOW_DIR)/$(5).tcl

# ---------------------------------------------------------------- slice

SLICE_SDC := constraints/aqm_slice_func.sdc
SLICE_FLOW_COMMON := $(FLOW)/common.tcl $(SLICE_SETTINGS) $(SLICE_SDC)

$(SLICE)/synth.hash: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(SYNTH_SCRIPT) $(SLICE_SDC) tools/tools.mk,$(SYNTH_RUN) $(SLICE_RTL) $(SYNTH_LIBS_SS) $(DONT_USE))

$(SLICE)/$(SLICE_DESIGN).v: $(SLICE)/synth.hash
	@echo "synthesizing $(SLICE_DESIGN)"
	@test -n "$(filter %$(SLICE_DESIGN).v,$(SLICE_RTL))" || { echo "no $(SLICE_DESIGN) RTL in $(SLICE_RTL)"; exit 1; }
	mkdir -p $(SLICE)/synth
	cd $(SLICE)/synth && env SYNTH_TOP=$(SLICE_DESIGN) SYNTH_OUT_DIR=. \
	    SYNTH_FILES="$(abspath $(SLICE_RTL))" SYNTH_SDC=$(CURDIR)/$(SLICE_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    SYNTH_DONT_USE="$(DONT_USE)" \
	    $(SYNTH_RUN) > synth.log 2>&1 || { tail -30 synth.log; exit 1; }
	cp $(SLICE)/synth/$(SLICE_DESIGN).v $@
	cd $(SLICE) && env LEVEL=slice DESIGN=$(SLICE_DESIGN) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(SLICE_SDC) \
	    $(PNR_RUN) -log counts.log $(FLOW_DIR)/counts.tcl > /dev/null
	@cat $(SLICE)/$(SLICE_DESIGN)_counts.txt

# stage_rule(level dir, level, design, sdc, script, input, output, extra inputs)
define stage_rule
$(1)/$(5).hash: $(6) FORCE
	$$(call stamp,$$@,$(6) $(FLOW)/$(5).tcl $(8),$(PNR_RUN) $(PNR_LIBS_SS) $(DONT_USE))

$(1)/$(7): $(1)/$(5).hash
	@echo "running $(5) for $(3)"
	$$(call pnr_stage,$(1),$(2),$(3),$(4),$(5)) > /dev/null || { tail -40 $(abspath $(1))/$(5).log; exit 1; }
endef

$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),floorplan_slice,$(SLICE)/$(SLICE_DESIGN).v,1_floorplan.odb,$(SLICE_FLOW_COMMON) $(FLOW)/reserve_tracks.tcl $(FLOW)/pin_table.tcl $(SLICE_PINS) $(SLICE_MACRO_COLUMNS)))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),pdn_slice,$(SLICE)/1_floorplan.odb,2_pdn.odb,$(SLICE_FLOW_COMMON) $(FLOW)/bundles.tcl))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),scan_swap,$(SLICE)/2_pdn.odb,3_scan_swap.odb,$(SLICE_FLOW_COMMON)))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),global_place,$(SLICE)/3_scan_swap.odb,4_global_place.odb,$(SLICE_FLOW_COMMON)))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),scan_stitch,$(SLICE)/4_global_place.odb,5_scan_stitch.odb,$(SLICE_FLOW_COMMON)))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),detail_place,$(SLICE)/5_scan_stitch.odb,6_detail_place.odb,$(SLICE_FLOW_COMMON) $(FLOW)/spares.tcl))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),stage_check,$(SLICE)/5_scan_stitch.odb,stage_check.ok,$(SLICE_FLOW_COMMON)))

# Clock tree and routing, repaired at the slow and fast corners
PNR_LIBS_FF := $(call lib_set,LVT,FF) $(call lib_set,RVT,FF) $(call lib_set,SLVT,FF) $(SRAM_LIB)
PNR_LIBS_TT := $(call lib_set,LVT,TT) $(call lib_set,RVT,TT) $(call lib_set,SLVT,TT) $(SRAM_LIB)
export PNR_LIBS_FF PNR_LIBS_TT
SLICE_ROUTE_COMMON := $(SLICE_FLOW_COMMON) $(PNR_LIBS_FF) tools/pnr_hooks.tcl $(FLOW)/spares.tcl $(FLOW)/routing.tcl
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),cts_slice,$(SLICE)/6_detail_place.odb,7_cts.odb,$(SLICE_ROUTE_COMMON)))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),global_route_slice,$(SLICE)/7_cts.odb,8_global_route.odb,$(SLICE_ROUTE_COMMON)))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),detail_route_slice,$(SLICE)/8_global_route.odb,9_detail_route.odb,$(SLICE_ROUTE_COMMON)))
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),final_slice,$(SLICE)/9_detail_route.odb,final.odb,$(SLICE_ROUTE_COMMON) $(FLOW)/spares.tcl))
$(SLICE)/final.def $(SLICE)/final.v: $(SLICE)/final.odb

# GDS from the final DEF and the kit's cells. The SRAMs have no layout and stay empty cells.
SLICE_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SLICE)/final.gds: $(SLICE)/final.odb
	@echo "streaming $(SLICE_DESIGN)"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(SLICE)/klayout.lyt --reference-dir $(SLICE) --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
	cd $(SLICE) && env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(SLICE_DESIGN) -rd in_def=final.def \
	    -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=final.gds -rd tech_file=klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }
$(SLICE)/$(SLICE_DESIGN).gds: $(SLICE)/final.gds
	cp $< $@

# Views for the top from the routed slice, one corner a session: LEF and SS first, then TT and FF
slice_view = cd $(SLICE) && env LEVEL=slice DESIGN=$(SLICE_DESIGN) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(SLICE_SDC) VIEW_CORNER=$(1) \
    $(PNR_RUN) -log abstract_$(1).log $(FLOW_DIR)/abstract.tcl > /dev/null || { tail -20 $(abspath $(SLICE))/abstract_$(1).log; exit 1; }
$(eval $(call stage_rule,$(SLICE),slice,$(SLICE_DESIGN),$(SLICE_SDC),abstract,$(SLICE)/final.odb,$(SLICE_DESIGN).lef,$(SLICE_FLOW_COMMON) $(PNR_LIBS_TT) $(PNR_LIBS_FF)))
$(SLICE)/$(SLICE_DESIGN)_ss.lib: $(SLICE)/$(SLICE_DESIGN).lef
$(SLICE)/$(SLICE_DESIGN)_tt.lib: $(SLICE)/$(SLICE_DESIGN).lef
	$(call slice_view,tt)
$(SLICE)/$(SLICE_DESIGN)_ff.lib: $(SLICE)/$(SLICE_DESIGN).lef
	$(call slice_view,ff)

synth-slice: $(SLICE)/$(SLICE_DESIGN).v
place-slice: $(SLICE)/6_detail_place.odb
	@$(MAKE) --no-print-directory check-slice
abstract-slice: $(SLICE)/$(SLICE_DESIGN).lef
cts-slice: $(SLICE)/7_cts.odb
route-slice: $(SLICE)/9_detail_route.odb
final-slice: $(SLICE)/final.odb $(SLICE)/final.gds
views-slice: $(foreach view,.lef _ss.lib _tt.lib _ff.lib .gds,$(SLICE)/$(SLICE_DESIGN)$(view))

check-slice: $(SLICE)/6_detail_place.odb
	cd $(SLICE) && env LEVEL=slice DESIGN=$(SLICE_DESIGN) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(SLICE_SDC) \
	    CHECK_LAYOUT=6_detail_place.odb $(PNR_RUN) -log target_check.log $(CURDIR)/scripts/check_targets.tcl

# Continuous integration: the slice through global placement and scan stitching
ci-flow: $(SLICE)/stage_check.ok
	@! grep -E "WARNING STA-[0-9]+\] .*(not found|does nothing)" $(SLICE)/stage_check.log || { echo "a constraint matches nothing"; exit 1; }
	cd $(SLICE) && env LEVEL=slice DESIGN=$(SLICE_DESIGN) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(SLICE_SDC) \
	    CHECK_LAYOUT=5_scan_stitch.odb CHECK_GLOBAL=1 $(PNR_RUN) -log target_check_ci.log $(CURDIR)/scripts/check_targets.tcl

# Equivalence of the stitched netlist with the RTL, with scan held off: the RTL against the netlist the
# floorplan read, then that against the stitched netlist
SLICE_REAL := $(shell mkdir -p $(SLICE) && realpath $(SLICE))
equiv_netlist = cd $(SLICE_REAL) && env LEVEL=slice DESIGN=$(SLICE_DESIGN) FLOW_DIR=$(FLOW_DIR) EQUIV_STAGE=$(1) \
    EQUIV_OUT=$(2) $(PNR_RUN) -log equiv_netlist.log $(FLOW_DIR)/equiv_netlist.tcl > /dev/null

equiv-slice: $(SLICE)/1_floorplan.odb $(SLICE)/5_scan_stitch.odb
	rm -rf $(SLICE_REAL)/equiv && mkdir -p $(SLICE_REAL)/equiv/rtl/in $(SLICE_REAL)/equiv/layout/in
	$(call equiv_netlist,1_floorplan,$(SLICE_REAL)/equiv/rtl/in/net.v)
	$(call equiv_netlist,5_scan_stitch,$(SLICE_REAL)/equiv/layout/in/net.v)
	cp $(SLICE_REAL)/equiv/rtl/in/net.v $(SLICE_REAL)/equiv/layout/in/gold.v
	cp -r $(SLICE_REAL)/synth/stages $(SLICE_REAL)/equiv/rtl/in/st
	$(call equiv_reference,$(SLICE_REAL)/equiv/rtl,$(SLICE_DESIGN),$(abspath $(SLICE_RTL)),$(PNR_LIBS_SS))
	$(call equiv_job,tools/equiv_rtl.yaml.in,$(SLICE_REAL)/equiv/rtl,$(SLICE_DESIGN),$(PNR_LIBS_SS),'core_clk',core_rst_n: 0)
	$(call equiv_job,tools/equiv_layout.yaml.in,$(SLICE_REAL)/equiv/layout,$(SLICE_DESIGN),$(PNR_LIBS_SS),'core_clk',)
	@echo "checking equivalence of the RTL and the synthesized netlist"
	$(call equiv_run,$(SLICE_REAL)/equiv/rtl)
	@echo "checking equivalence of the synthesized and the stitched netlists"
	$(call equiv_run,$(SLICE_REAL)/equiv/layout)

# ---------------------------------------------------------------- top

TOP_SDC := constraints/aqm_top_func.sdc
TOP_REAL := $(shell mkdir -p $(TOP) && realpath $(TOP))
TOP_MACROS := $(SLICE)/$(SLICE_DESIGN).lef $(SLICE)/$(SLICE_DESIGN)_ss.lib

# Every top stage reads the slice's LEF and timing view and the tool hooks, so each stage's stamp holds them. A floorplan
# that comes out the same must not keep a placement made with an older slice view.
TOP_FLOW_COMMON := $(FLOW)/common.tcl $(TOP_SETTINGS) $(TOP_SDC) $(TOP_MACROS) tools/pnr_hooks.tcl

$(TOP)/synth.hash: FORCE
	$(call stamp,$@,$(TOP_RTL) $(filter %$(SLICE_DESIGN).v,$(SLICE_RTL)) $(SYNTH_SCRIPT) $(TOP_SDC) tools/tools.mk,$(SYNTH_RUN) $(TOP_RTL) $(SYNTH_LIBS_SS) $(DONT_USE))

# The slices stay black boxes here. Placement times them by their own view.
$(TOP)/$(TOP_DESIGN).v: $(TOP)/synth.hash
	@echo "synthesizing $(TOP_DESIGN)"
	@test -n "$(filter %$(TOP_DESIGN).v,$(TOP_RTL))" || { echo "no $(TOP_DESIGN) RTL in $(TOP_RTL)"; exit 1; }
	mkdir -p $(TOP)/synth
	cd $(TOP)/synth && env SYNTH_TOP=$(TOP_DESIGN) SYNTH_OUT_DIR=. SYNTH_BLACKBOXES=$(SLICE_DESIGN) \
	    SYNTH_FILES="$(abspath $(TOP_RTL) $(filter %$(SLICE_DESIGN).v,$(SLICE_RTL)))" SYNTH_SDC=$(CURDIR)/$(TOP_SDC) \
	    SYNTH_LIBS="$(SYNTH_LIBS_SS)" SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)" \
	    SYNTH_DONT_USE="$(DONT_USE)" \
	    $(SYNTH_RUN) > synth.log 2>&1 || { tail -30 synth.log; exit 1; }
	cp $(TOP)/synth/$(TOP_DESIGN).v $@

# Counting links the netlist, which needs the slice's views
$(TOP)/$(TOP_DESIGN)_counts.txt: $(TOP)/$(TOP_DESIGN).v $(TOP_MACROS)
	cd $(TOP) && env LEVEL=top DESIGN=$(TOP_DESIGN) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	    $(PNR_RUN) -log counts.log $(FLOW_DIR)/counts.tcl > /dev/null
	@cat $@

$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),floorplan_top,$(TOP)/$(TOP_DESIGN).v $(TOP_MACROS),1_floorplan.odb,$(TOP_FLOW_COMMON) $(FLOW)/reserve_tracks.tcl $(FLOW)/pin_table.tcl $(TOP_PINS)))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),pdn_top,$(TOP)/1_floorplan.odb,2_pdn.odb,$(TOP_FLOW_COMMON) $(FLOW)/bundles.tcl))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),scan_swap,$(TOP)/2_pdn.odb,3_scan_swap.odb,$(TOP_FLOW_COMMON)))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),global_place,$(TOP)/3_scan_swap.odb,4_global_place.odb,$(TOP_FLOW_COMMON)))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),scan_stitch,$(TOP)/4_global_place.odb,5_scan_stitch.odb,$(TOP_FLOW_COMMON)))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),detail_place,$(TOP)/5_scan_stitch.odb,6_detail_place.odb,$(TOP_FLOW_COMMON) $(FLOW)/spares.tcl))

synth-top: $(TOP)/$(TOP_DESIGN).v $(TOP)/$(TOP_DESIGN)_counts.txt
place-top: $(TOP)/6_detail_place.odb
	cd $(TOP) && env LEVEL=top DESIGN=$(TOP_DESIGN) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	    CHECK_LAYOUT=6_detail_place.odb $(PNR_RUN) -log target_check.log $(CURDIR)/scripts/check_targets.tcl

# Clock tree, routing and the final views. The tree balances the top's registers to the slice view's
# insertion, so the stages rerun when any slice view changes.
TOP_SLICE_VIEWS := $(wildcard $(SLICE)/$(SLICE_DESIGN)_ff.lib $(SLICE)/$(SLICE_DESIGN)_tt.lib)
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),cts_top,$(TOP)/6_detail_place.odb,7_cts.odb,$(TOP_FLOW_COMMON) $(TOP_SLICE_VIEWS) $(FLOW)/spares.tcl $(FLOW)/hold_budgets.tcl))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),route_top,$(TOP)/7_cts.odb,9_route.odb,$(TOP_FLOW_COMMON) $(FLOW)/hold_budgets.tcl))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),eco_top,$(TOP)/9_route.odb,9_eco.odb,$(TOP_FLOW_COMMON) $(FLOW)/hold_budgets.tcl))
$(eval $(call stage_rule,$(TOP),top,$(TOP_DESIGN),$(TOP_SDC),final_top,$(TOP)/9_eco.odb,final.odb,$(TOP_FLOW_COMMON) $(FLOW)/spares.tcl $(FLOW)/hold_budgets.tcl))

# The top's GDS holds the slices by their own GDS. The SRAMs have no layout and stay empty cells.
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(SLICE))/$(SLICE_DESIGN).gds
$(TOP)/final.gds: $(TOP)/final.odb $(SLICE)/$(SLICE_DESIGN).gds $(SLICE)/$(SLICE_DESIGN).lef
	@echo "streaming $(TOP_DESIGN)"
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(TOP)/klayout.lyt --reference-dir $(TOP) \
	    --lef-files $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(SLICE)/$(SLICE_DESIGN).lef
	cd $(TOP) && env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=$(TOP_DESIGN) -rd in_def=final.def \
	    -rd in_files="$(TOP_GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=final.gds -rd tech_file=klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py > gds.log 2>&1 || { tail -20 gds.log; exit 1; }

cts-top: $(TOP)/7_cts.odb
route-top: $(TOP)/9_route.odb
eco-top: $(TOP)/9_eco.odb
final-top: $(TOP)/final.gds

# ---------------------------------------------------------------- release 2.0 at the head

# The head's synthesized netlists of both levels against release 2.0's RTL, read from git, with scan held
# off: the slice, and the top with the slices as black boxes. The top's two clocks need the job that lets
# free registers sit beside several clocks and leaves glitches on clocks and resets unchecked, because
# the pairing of registers stops on those that synthesis merged. RELEASE_PATCHES are applied to the
# reference first, which must make the proof fail.
RELEASE_COMMIT ?= 3e90802
RELEASE_PATCHES ?=
RELEASE_EQUIV = $(CHECKS_REAL)/equiv_release
RELEASE_SOURCE = $(RELEASE_EQUIV)/source/rtl

# release_job(level, design, netlist, synthesis folder, rtl files, black boxes, template, clocks, resets)
define release_job
	mkdir -p $(RELEASE_EQUIV)/$(1)/in
	$(call scanless_netlist,$(3),$(RELEASE_EQUIV)/$(1)/in/net.v)
	cp -r $(4)/stages $(RELEASE_EQUIV)/$(1)/in/st
	$(call equiv_reference,$(RELEASE_EQUIV)/$(1),$(2),$(5),$(PNR_LIBS_SS),$(6))
	$(call equiv_job,$(7),$(RELEASE_EQUIV)/$(1),$(2),$(PNR_LIBS_SS),$(8),$(9))
endef

equiv-release: release-product $(SLICE)/aqm_slice.v $(TOP)/aqm_top.v
	@echo "reading the RTL of release 2.0 from $(RELEASE_COMMIT)"
	rm -rf $(RELEASE_EQUIV) && mkdir -p $(RELEASE_EQUIV)/source
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(RELEASE_EQUIV)/source
	for patch in $(abspath $(RELEASE_PATCHES)); do \
	    echo "applying $$patch to the reference"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(RELEASE_EQUIV)/source < $$patch || exit 1; \
	done
	$(call release_job,slice,aqm_slice,$(SLICE)/aqm_slice.v,$(SLICE_REAL)/synth,\
	    $(RELEASE_SOURCE)/slice/*.v $(RELEASE_SOURCE)/lib/*.v,,tools/equiv_rtl.yaml.in,'core_clk',core_rst_n: 0)
	$(call release_job,top,aqm_top,$(TOP)/aqm_top.v,$(TOP_REAL)/synth,\
	    $(RELEASE_SOURCE)/top/*.v $(RELEASE_SOURCE)/lib/*.v $(RELEASE_SOURCE)/slice/aqm_slice.v,aqm_slice,tools/equiv_rtl_clocks.yaml.in,\
	    'core_clk'$(comma) 'mgmt_clk',core_rst_n: 0$(comma) mgmt_rst_n: 0)
	@echo "checking equivalence of release 2.0's slice RTL and the synthesized aqm_slice"
	$(call equiv_run,$(RELEASE_EQUIV)/slice)
	@echo "checking equivalence of release 2.0's top RTL and the synthesized aqm_top"
	$(call equiv_run,$(RELEASE_EQUIV)/top)

.PHONY: equiv-release

include handoff.mk
include eco.mk

# ---------------------------------------------------------------- later stages

# Hand-off views of both levels
views: views-slice views-top

# Sign-off from a clean checkout: both levels built to GDS, sign-off of the slice, its views from sign-off's
# parasitics, then sign-off of the top that holds it (the top's check of its levels reads the slice's run),
# then the project's own checks on the final databases. Every step runs even when one before it fails, and
# the target fails if any did. SIGNOFF_FLAGS=--release for a release. PRODUCT=q768 (make signoff-q768) signs
# off the derivative's levels the same way.
SIGNOFF_FLAGS ?=
signoff: views-slice final-top
	status=0; \
	signoff run $(SLICE_CONFIG) -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory signoff-views-base || status=1; \
	signoff run $(TOP_CONFIG) -j 12 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-final || status=1; \
	exit $$status

signoff-q768:
	$(MAKE) --no-print-directory PRODUCT=q768 signoff

# Both products from a clean checkout, release 2.0 first, each signed off even when the other fails
release-all:
	status=0; \
	$(MAKE) --no-print-directory PRODUCT= signoff || status=1; \
	$(MAKE) --no-print-directory PRODUCT= signoff-q768 || status=1; \
	exit $$status

# Sign-off of a metal-only ECO: the base built to GDS, the change in eco/ applied to its routed slice,
# sign-off of the changed slice, the further DRC draws that reach the windows of its rerouted nets, its views
# from sign-off's parasitics, then sign-off of the top that holds it, then the project's own checks on the
# ECO's databases. Release 2.0 carries no ECO, so this runs again at the next change, with its patches, nets
# file and configurations in eco/ and signoff/.
signoff-eco: release-product views-slice final-top eco
	status=0; \
	signoff run signoff/aqm_slice_eco.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory drc-draws DRAW_CONFIG=aqm_slice_eco DRAW_SEEDS="$(ECO_DRAW_SEEDS)" || status=1; \
	$(MAKE) --no-print-directory signoff-views-eco || status=1; \
	signoff run signoff/aqm_top_eco.toml -j 12 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory checks-eco || status=1; \
	exit $$status

# Timing views of the signed-off slice from sign-off's own parasitics, one corner a session, which the top's
# sign-off, flat timing's boundary check and the hand-off read. The flow's views come from the flow's own
# extraction, which the top's layout was built with.
# signoff_views(slice layout folder, sign-off run of the slice, slice design)
define signoff_views
	rm -rf $(1)/signoff_views && mkdir -p $(1)/signoff_views
	for corner in ss tt ff; do \
	    spef=$(abspath $(BUILD))/signoff/$(2)/parasitics/$$(echo $$corner | tr a-z A-Z).spef; \
	    test -s $$spef || { echo "missing $$spef"; exit 1; }; \
	    (cd $(1)/signoff_views && env LEVEL=slice DESIGN=$(3) FLOW_DIR=$(FLOW_DIR) SDC_FILE=$(CURDIR)/$(SLICE_SDC) \
	        VIEW_CORNER=$$corner VIEW_LAYOUT=$(abspath $(1))/final.odb VIEW_SPEF=$$spef \
	        $(PNR_RUN) -log abstract_$$corner.log $(FLOW_DIR)/abstract.tcl > /dev/null) \
	        || { tail -20 $(1)/signoff_views/abstract_$$corner.log; exit 1; }; \
	    grep "^views:" $(1)/signoff_views/abstract_$$corner.log; \
	done
	cp $(1)/$(3).lef $(1)/signoff_views/$(3).lef
endef

signoff-views-base:
	$(call signoff_views,$(SLICE),$(SLICE_DESIGN),$(SLICE_DESIGN))

signoff-views-eco:
	$(call signoff_views,$(ECO)/slice,aqm_slice_eco,aqm_slice)

.PHONY: signoff-eco signoff-views-base signoff-views-eco

# Further DRC window draws of one level's final GDS, after make signoff, each in a folder of its own.
# DRAW_CONFIG=aqm_slice_eco or aqm_top_eco draws on the ECO's layouts, into slice_eco_sN or top_eco_sN.
DRAW_LEVEL ?= slice
DRAW_CONFIG ?= aqm_$(DRAW_LEVEL)$(SUFFIX)
DRAW_NAME = $(patsubst aqm_%,%,$(DRAW_CONFIG))
DRAW_SEEDS ?= 1 2 3
DRAW_CORES ?= 4
drc-draws:
	mkdir -p $(BUILD)/draws
	status=0; \
	for seed in $(DRAW_SEEDS); do \
	    echo "drc draw: $(DRAW_CONFIG), seed $$seed"; \
	    signoff run signoff/$(DRAW_CONFIG).toml --only drc --seed $$seed -j $(DRAW_CORES) \
	        --out $(BUILD)/draws/$(DRAW_NAME)_s$$seed > $(BUILD)/draws/$(DRAW_NAME)_s$$seed.log 2>&1 || status=1; \
	    grep -E "^(PASS|FAIL) +drc|SIGNOFF" $(BUILD)/draws/$(DRAW_NAME)_s$$seed.log; \
	done; \
	exit $$status

# Windows that the sign-off runs and every draw in build/draws have checked, at each level, and the share of
# the slice's layout checked at one level or the other
drc-coverage:
	python3 scripts/drc_windows.py --list --within $(SLICE_DESIGN)=$(TOP)/final.def \
	    $(BUILD)/signoff/$(SLICE_DESIGN)/drc $(wildcard $(BUILD)/draws/slice$(SUFFIX)_s*/drc) \
	    $(BUILD)/signoff/$(TOP_DESIGN)/drc $(wildcard $(BUILD)/draws/top$(SUFFIX)_s*/drc)

# Flat timing and the boundary check after sign-off read its netlists and parasitics, which its top timed
# the slice views against
signoff_flat_inputs = SLICE_NETLIST=$(abspath $(BUILD))/signoff/$(1)/layout/final.v \
    TOP_NETLIST=$(abspath $(BUILD))/signoff/$(2)/layout/final.v \
    SLICE_SPEF_SS=$(abspath $(BUILD))/signoff/$(1)/parasitics/SS.spef SLICE_SPEF_FF=$(abspath $(BUILD))/signoff/$(1)/parasitics/FF.spef \
    TOP_SPEF_SS=$(abspath $(BUILD))/signoff/$(2)/parasitics/SS.spef TOP_SPEF_FF=$(abspath $(BUILD))/signoff/$(2)/parasitics/FF.spef

checks-final: $(SLICE)/final.odb $(TOP)/final.odb
	$(MAKE) --no-print-directory -k check-scan check-reset check-lockstep check-pins check-floorplan check-audit check-flat check-boundary check-slvt check-bumps \
	    SLVT_INPUTS="$(TOP)/final.v $(SLICE)/final.v" \
	    SCAN_LAYOUTS="$(SLICE)/final.odb $(SLICE)/scan_chains.txt $(TOP)/final.odb $(TOP)/scan_chains.txt" \
	    FLAT_INPUTS="$(call signoff_flat_inputs,$(SLICE_DESIGN),$(TOP_DESIGN)) SLICE_VIEWS=$(abspath $(SLICE))/signoff_views"

# The same checks on the ECO's slice and the base top, with the ECO's RTL, the comparison of base and ECO,
# the equivalence proofs of both and the DRC windows of every net that the ECO routed again, in a checks
# folder of their own
checks-eco: $(ECO)/slice/final.odb $(ECO)/top/final.gds $(TOP)/final.odb
	$(MAKE) --no-print-directory -k check-scan check-reset check-floorplan check-audit check-flat check-boundary check-slvt check-bumps \
	    check-metal-only equiv-eco drc-eco-coverage CHECKS=$(BUILD)/checks_eco \
	    SLVT_INPUTS="$(TOP)/final.v $(ECO)/slice/final.v" \
	    SCAN_LAYOUTS="$(ECO)/slice/final.odb $(SLICE)/scan_chains.txt $(TOP)/final.odb $(TOP)/scan_chains.txt" \
	    SLICE_ROUTED_DB=$(abspath $(ECO))/slice/final.odb RESET_DESIGNS="design_eco.json designs/aqm_slice_eco.json" \
	    FLAT_INPUTS="$(call signoff_flat_inputs,aqm_slice_eco,aqm_top_eco) SLICE_VIEWS=$(abspath $(ECO))/slice/signoff_views"

# ---------------------------------------------------------------- tests and housekeeping

# The target check must reject a floorplan that breaks the rules
test-checks:
	PNR_RUN="$(PNR_RUN)" bash tests/run_check_cases.sh

# Sign-off's function checks, its planted faults and its early constraint checks, each run in a folder of its own
SIGNOFF_CORES ?= 6
ci-function-slice:
	signoff run $(SLICE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(PRODUCT_BUILD)/ci/slice_function

ci-function-top:
	signoff run $(TOP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out $(PRODUCT_BUILD)/ci/top_function

ci-faults-slice:
	signoff run $(SLICE_CONFIG) --only faults -j $(SIGNOFF_CORES) --out $(PRODUCT_BUILD)/ci/slice_faults

ci-faults-top:
	signoff run $(TOP_CONFIG) --only faults -j $(SIGNOFF_CORES) --out $(PRODUCT_BUILD)/ci/top_faults

ci-early: $(SLICE)/6_detail_place.odb $(TOP)/$(TOP_DESIGN).v
	signoff run $(SLICE_CONFIG) --early $(SLICE)/6_detail_place.def -j $(SIGNOFF_CORES) --out $(PRODUCT_BUILD)/ci/slice_early
	signoff run $(TOP_CONFIG) --early $(TOP)/$(TOP_DESIGN).v -D slice_views=$(SLICE) -j $(SIGNOFF_CORES) --out $(PRODUCT_BUILD)/ci/top_early

# Sign-off's function checks of both products and the derivative's faults, side by side, since they read only
# the sources and each writes a folder of its own. Each run's log is kept, and the target fails if any run did.
# The derivative top's function run, whose mutants take longest, gets more cores than the others.
CI_SIGNOFF_CORES ?= 2
CI_LONG_RUN_CORES ?= 4
ci-signoff-runs: release-product
	mkdir -p $(BUILD)/ci
	status=0; pids=; \
	for run in "ci-function-slice" "ci-function-top" "PRODUCT=q768 ci-function-slice" \
	        "PRODUCT=q768 SIGNOFF_CORES=$(CI_LONG_RUN_CORES) ci-function-top" \
	        "PRODUCT=q768 ci-faults-slice" "PRODUCT=q768 ci-faults-top"; do \
	    log=$(BUILD)/ci/$$(echo $$run | sed 's/SIGNOFF_CORES=[0-9]* //' | tr ' =' '__').log; \
	    $(MAKE) --no-print-directory SIGNOFF_CORES=$(CI_SIGNOFF_CORES) $$run > $$log 2>&1 & pids="$$pids $$!:$$log"; \
	done; \
	for entry in $$pids; do \
	    pid=$${entry%%:*}; log=$${entry#*:}; \
	    wait $$pid || { status=1; echo "ci: $$log failed"; }; \
	    grep -E "^(PASS|FAIL|ERROR) |^SIGNOFF" $$log; \
	done; \
	exit $$status

# Sign-off's function and fault runs in the background, beside release 2.0's flow pieces and then the
# derivative's (its slice placed for the early checks, and its lockstep comparison), so that CI keeps to its
# 20-minute aim. The sign-off runs' summary follows, and the target fails if either side did.
ci: release-product
	mkdir -p $(BUILD)/ci
	status=0; \
	$(MAKE) --no-print-directory ci-signoff-runs > $(BUILD)/ci/signoff_runs.log 2>&1 & runs=$$!; \
	$(MAKE) --no-print-directory ci-pieces || status=1; \
	wait $$runs || status=1; \
	cat $(BUILD)/ci/signoff_runs.log; \
	exit $$status

ci-pieces: ci-flow equiv-slice test-checks ci-early check-reset check-lockstep check-bumps test-script-cases \
    check-derived ci-q768

ci-q768:
	$(MAKE) --no-print-directory PRODUCT=q768 ci-early check-lockstep

# Targets that build or check both products, or release 2.0 alone, refuse a PRODUCT
release-product:
	@test -z "$(PRODUCT)" || { echo "this target takes no PRODUCT; the derivative's own targets end in -q768"; exit 1; }

# Derivative targets, each the release's target with PRODUCT=q768
synth-q768:
	$(MAKE) --no-print-directory PRODUCT=q768 synth-slice synth-top

place-q768:
	$(MAKE) --no-print-directory PRODUCT=q768 place-slice place-top

final-q768:
	$(MAKE) --no-print-directory PRODUCT=q768 views-slice final-top

# The derivative's levels, written by scripts/derive_q768.py, must be what it writes from the released ones
check-derived:
	python3 scripts/derive_q768.py --check

# ---------------------------------------------------------------- project checks beyond sign-off

CHECKS := $(PRODUCT_BUILD)/checks
CHECKS_REAL := $(shell mkdir -p $(CHECKS) && realpath $(CHECKS))
SLICE_ROUTED_DB ?= $(SLICE_REAL)/final.odb
TOP_ROUTED_DB ?= $(shell mkdir -p $(TOP) && realpath $(TOP))/final.odb
SLVT_INPUTS ?= $(TOP)/6_detail_place.def $(SLICE)/6_detail_place.def
RESET_DESIGNS ?= $(TOP_DESCRIPTION) $(SLICE_DESCRIPTION)
# Flat timing and the boundary check take the final netlists, parasitics and views from the build unless
# these name others, as KEY=VALUE pairs
FLAT_INPUTS ?=
SCAN_LAYOUTS ?= $(SLICE)/6_detail_place.odb $(SLICE)/scan_chains.txt $(TOP)/6_detail_place.odb $(TOP)/scan_chains.txt

# Scan shift through every chain of both levels
check-scan: $(SLICE)/6_detail_place.odb $(TOP)/6_detail_place.odb
	env SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" CHECK_WORK=$(CHECKS_REAL) python3 scripts/scan_shift.py $(SCAN_LAYOUTS)

# Control outputs known after reset, both levels' RTL
check-reset:
	env SIM_RUN="$(SIM_RUN)" CHECK_WORK=$(CHECKS_REAL) python3 scripts/reset_sim.py $(RESET_DESIGNS)

# Every port of the slice and of the time base, cycle by cycle, against release 1.2's RTL, and the
# derivative's slice against release 2.0's slice with QUEUES = 768. LOCKSTEP_FLAGS=--verilator runs the
# benches in Verilator.
LOCKSTEP_UNITS ?= $(if $(PRODUCT),slice_$(PRODUCT),slice time_base)
LOCKSTEP_FLAGS ?=
check-lockstep:
	env SIM_RUN="$(SIM_RUN)" CHECK_WORK=$(CHECKS_REAL) python3 scripts/lockstep.py $(LOCKSTEP_UNITS) $(LOCKSTEP_FLAGS)

# SLVT share over the whole design and each level
check-slvt:
	python3 scripts/slvt_share.py $(SLVT_INPUTS)

# Starting utilization of the slice and die-edge channels of the top, both run even when the first fails
check-floorplan: $(SLICE)/1_floorplan.odb $(TOP)/1_floorplan.odb
	mkdir -p $(CHECKS)/floorplan
	status=0; \
	cd $(CHECKS)/floorplan && env LEVEL=slice FLOW_DIR=$(FLOW_DIR) CHECK_LAYOUT=$(SLICE_REAL)/1_floorplan.odb \
	    $(PNR_RUN) -log slice.log $(CURDIR)/scripts/floorplan_margins.tcl || status=1; \
	env LEVEL=top FLOW_DIR=$(FLOW_DIR) CHECK_LAYOUT=$(abspath $(TOP))/1_floorplan.odb \
	    $(PNR_RUN) -log top.log $(CURDIR)/scripts/floorplan_margins.tcl || status=1; \
	exit $$status

# Manufacturability audit of both routed databases
check-audit:
	mkdir -p $(CHECKS)/audit
	status=0; \
	cd $(CHECKS)/audit && env LEVEL=slice FLOW_DIR=$(FLOW_DIR) CHECK_LAYOUT=$(SLICE_ROUTED_DB) \
	    $(PNR_RUN) -log slice.log $(CURDIR)/scripts/route_audit.tcl || status=1; \
	env LEVEL=top FLOW_DIR=$(FLOW_DIR) CHECK_LAYOUT=$(TOP_ROUTED_DB) \
	    $(PNR_RUN) -log top.log $(CURDIR)/scripts/route_audit.tcl || status=1; \
	exit $$status

# Flat timing, insertion delay and skew across both levels (final netlists and SPEF; see the script for the names)
check-flat:
	mkdir -p $(CHECKS)/flat
	cd $(CHECKS)/flat && env $(FLAT_INPUTS) $(PNR_RUN) -log flat.log $(CURDIR)/scripts/flat_timing.tcl

# Slack across the slice boundaries: the top by the slice's views against flat timing (final netlists,
# SPEF and views), with the ten worst flat paths and their slice and top parts
check-boundary:
	mkdir -p $(CHECKS)/boundary
	cd $(CHECKS)/boundary && env $(FLAT_INPUTS) $(PNR_RUN) -log boundary.log $(CURDIR)/scripts/boundary_slack.tcl

# Signal pins of both final layouts against the product's pin tables: release 1.2's for release 2.0, which
# replaces it
check-pins: $(SLICE)/final.def $(TOP)/final.def
	status=0; \
	python3 scripts/pin_table.py $(SLICE)/final.def $(SLICE_PINS) || status=1; \
	python3 scripts/pin_table.py $(TOP)/final.def $(TOP_PINS) || status=1; \
	exit $$status

# Bump feed points of the top's drop analysis against the bump plan
check-bumps: $(SLICE)/1_floorplan.odb
	python3 scripts/bump_sources.py --check --slice $(SLICE)/1_floorplan.def $(addprefix --settings ,$(TOP_SETTINGS)) \
	    --pdn $(FLOW)/pdn_top.tcl $(TOP_CONFIG)

# Each check script must reject its bad input
test-script-cases: $(SLICE)/6_detail_place.odb
	env SIM_RUN="$(SIM_RUN)" PNR_RUN="$(PNR_RUN)" bash tests/cases/run_script_cases.sh

checks: check-scan check-reset check-lockstep check-slvt check-floorplan check-bumps test-script-cases

.PHONY: check-pins check-scan check-reset check-lockstep check-slvt check-floorplan check-audit check-flat check-boundary check-bumps test-script-cases checks

clean:
	rm -rf $(SLICE) $(TOP) $(PRODUCT_BUILD)/handoff

.PHONY: synth-slice place-slice abstract-slice check-slice ci-flow equiv-slice synth-top place-top ci-function-slice ci-function-top ci-early \
        cts-slice route-slice final-slice views-slice cts-top route-top final-top views signoff checks-final checks-eco test-checks ci clean \
        ci-faults-slice ci-faults-top ci-signoff-runs ci-pieces ci-q768 release-product synth-q768 place-q768 final-q768 signoff-q768 release-all check-derived

# Analyses on the sign-off outputs, after make signoff: hold at FF with every wire's R and C scaled by
# HOLD_RC_FACTOR, and the slice's macro paths with and without the typical-view derate
HOLD_RC_FACTOR ?= 0.9
HOLD_RC_SIGNOFF ?= $(BUILD)/signoff
HOLD_RC_SLICE ?= $(SLICE_DESIGN)
HOLD_RC_TOP ?= $(TOP_DESIGN)
HOLD_RC_VIEW ?= $(SLICE_REAL)/$(SLICE_DESIGN)_ff.lib
HOLD_RC := $(CHECKS_REAL)/hold_rc
analysis-hold-rc:
	mkdir -p $(HOLD_RC)
	python3 scripts/scale_spef.py $(HOLD_RC_SIGNOFF)/$(HOLD_RC_SLICE)/parasitics/FF.spef $(HOLD_RC)/slice_scaled.spef --factor $(HOLD_RC_FACTOR)
	python3 scripts/scale_spef.py $(HOLD_RC_SIGNOFF)/$(HOLD_RC_TOP)/parasitics/FF.spef $(HOLD_RC)/top_scaled.spef --factor $(HOLD_RC_FACTOR)
	status=0; \
	for run in "extracted $(abspath $(HOLD_RC_SIGNOFF))/$(HOLD_RC_SLICE)/parasitics/FF.spef $(abspath $(HOLD_RC_SIGNOFF))/$(HOLD_RC_TOP)/parasitics/FF.spef" \
	           "scaled $(HOLD_RC)/slice_scaled.spef $(HOLD_RC)/top_scaled.spef"; do \
	    set -- $$run; \
	    for level in slice top flat; do \
	        (cd $(HOLD_RC) && env HOLD_LEVEL=$$level HOLD_TAG=$${level}_$$1 HOLD_SLICE_SPEF=$$2 HOLD_TOP_SPEF=$$3 \
	            HOLD_SLICE_NETLIST=$(abspath $(HOLD_RC_SIGNOFF))/$(HOLD_RC_SLICE)/layout/final.v \
	            HOLD_TOP_NETLIST=$(abspath $(HOLD_RC_SIGNOFF))/$(HOLD_RC_TOP)/layout/final.v \
	            HOLD_SLICE_VIEW=$(HOLD_RC_VIEW) \
	            $(PNR_RUN) -log $${level}_$$1.log $(CURDIR)/scripts/hold_scaled_rc.tcl | grep '^hold:') || status=1; \
	    done; \
	done; \
	exit $$status

# Endpoints by cone at the slice, the top by the slice's views and flat, each corner in a timer run of its
# own with scan_en held as at sign-off: setup at SS under each of CONES_SETUP_THRESHOLDS (ps) with the cause
# of each cone's worst path, and hold at FF under each of CONES_HOLD_THRESHOLDS. CONES_SIGNOFF, CONES_SLICE,
# CONES_TOP and CONES_VIEWS name the sign-off outputs and slice views of another build.
CONES_SIGNOFF ?= $(BUILD)/signoff
CONES_SLICE ?= $(SLICE_DESIGN)
CONES_TOP ?= $(TOP_DESIGN)
CONES_VIEWS ?= $(SLICE)/signoff_views
CONES_SETUP_THRESHOLDS ?= 0 91
CONES_HOLD_THRESHOLDS ?= 0 10
CONES := $(CHECKS_REAL)/endpoint_cones
cones_run = $(abspath $(CONES_SIGNOFF))/$(1)
analysis-endpoint-cones:
	mkdir -p $(CONES)
	status=0; \
	for level in slice top flat; do \
	    for corner in SS FF; do \
	        thresholds="$(CONES_SETUP_THRESHOLDS)"; \
	        if [ $$corner = FF ]; then thresholds="$(CONES_HOLD_THRESHOLDS)"; fi; \
	        (cd $(CONES) && env SIGNOFF_MODE=func CONES_LEVEL=$$level CONES_CORNER=$$corner CONES_THRESHOLDS="$$thresholds" \
	            SLICE_NETLIST=$(call cones_run,$(CONES_SLICE))/layout/final.v TOP_NETLIST=$(call cones_run,$(CONES_TOP))/layout/final.v \
	            SLICE_SPEF_SS=$(call cones_run,$(CONES_SLICE))/parasitics/SS.spef SLICE_SPEF_FF=$(call cones_run,$(CONES_SLICE))/parasitics/FF.spef \
	            TOP_SPEF_SS=$(call cones_run,$(CONES_TOP))/parasitics/SS.spef TOP_SPEF_FF=$(call cones_run,$(CONES_TOP))/parasitics/FF.spef \
	            SLICE_VIEWS=$(abspath $(CONES_VIEWS)) \
	            $(PNR_RUN) -log $${level}_$$corner.log $(CURDIR)/scripts/endpoint_cones.tcl | grep '^cones:') || status=1; \
	    done; \
	done; \
	exit $$status

DERATE := $(CHECKS_REAL)/macro_derate
analysis-macro-derate:
	mkdir -p $(DERATE)
	status=0; \
	for corner in SS FF; do \
	    (cd $(DERATE) && env DERATE_CORNER=$$corner DERATE_NETLIST=$(abspath $(HOLD_RC_SIGNOFF))/$(HOLD_RC_SLICE)/layout/final.v \
	        DERATE_SPEF=$(abspath $(HOLD_RC_SIGNOFF))/$(HOLD_RC_SLICE)/parasitics/$$corner.spef DERATE_SDC=$(CURDIR)/$(SLICE_SDC) \
	        $(PNR_RUN) -log $$corner.log $(CURDIR)/scripts/macro_derate.tcl | grep '^derate:') || status=1; \
	done; \
	exit $$status

# Cell classes from synthesis to routing, at each level
cell-classes: $(SLICE)/final.def $(TOP)/final.def
	python3 scripts/cell_classes.py $(SLICE)/$(SLICE_DESIGN).v $(SLICE)/final.def
	python3 scripts/cell_classes.py $(TOP)/$(TOP_DESIGN).v $(TOP)/final.def

# Picture of a merged GDS, slices included
GDS_IMAGE ?= $(TOP)/final.gds
GDS_PNG ?= doc/images/top$(SUFFIX)_routed.png
GDS_WIDTH ?= 640
gds-image: $(GDS_IMAGE)
	python3 scripts/gds_image.py $(GDS_IMAGE) $(GDS_PNG) $(GDS_WIDTH) --layers $(PLATFORM_DIR)/KLayout/asap7.lyp

.PHONY: analysis-hold-rc analysis-endpoint-cones analysis-macro-derate cell-classes gds-image

# Pictures: make image DEF=build/slice/2_pdn.def PNG=$PWD/build/slice/pdn.png [AREA='x1 y1 x2 y2']
IMAGE_POWER ?= true
IMAGE_RESOLUTION ?= 0.1
image:
	env IMAGE_DEF=$(DEF) IMAGE_PNG=$(PNG) IMAGE_AREA="$(AREA)" IMAGE_POWER=$(IMAGE_POWER) IMAGE_RESOLUTION=$(IMAGE_RESOLUTION) \
	    IMAGE_LEFS="$(if $(filter $(TOP)/%,$(DEF)),$(SLICE)/$(SLICE_DESIGN).lef)" QT_QPA_PLATFORM=offscreen \
	    $(VIEW_RUN) -gui $(FLOW)/image.tcl > $(BUILD)/image.log 2>&1 || { tail -20 $(BUILD)/image.log; exit 1; }

.PHONY: image drc-draws drc-coverage
