# Hand-off views of both levels

HANDOFF ?= $(BUILD)/handoff
# The slice's and the top's layouts that the views come from: the base's unless the ECO's are named
HANDOFF_SLICE_DIR ?= $(SLICE)
# The slice's timing views from its sign-off's parasitics, which the top's sign-off read
HANDOFF_SLICE_VIEWS ?= $(HANDOFF_SLICE_DIR)/signoff_views
HANDOFF_TOP_GDS ?= $(TOP)/final.gds
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_SLICE := $(HANDOFF)/aqm_slice
HANDOFF_TOP := $(HANDOFF)/aqm_top
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift

# The final stages write these beside their databases
$(TOP)/final.def $(TOP)/final.v: $(TOP)/final.odb
$(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/final_$(corner).spef): $(SLICE)/final.odb

# handoff_run(level, design, work folder, script, log, settings): one session of a flow script
define handoff_run
	mkdir -p $(3)
	rm -f $(3)/$(5).log
	cd $(3) && env LEVEL=$(1) DESIGN=$(2) FLOW_DIR=$(CURDIR)/flow $(6) \
	    $(PNR_RUN) -log $(5).log $(CURDIR)/flow/$(4).tcl > /dev/null || { tail -20 $(abspath $(3))/$(5).log; exit 1; }
endef

# reserved_tracks(lef, level dir, level, report): count the reserved tracks that a LEF leaves open. The top's
# count also takes the slice's own reserved tracks over each slice.
reserved_tracks = python3 scripts/reserved_tracks.py --tech $(TECH_LEF) --lef $(1) --def $(2)/final.def \
    --settings flow/settings_$(3).tcl $(if $(filter top,$(3)),--inner aqm_slice $(HANDOFF_SLICE_DIR)/final.def flow/settings_slice.tcl) \
    | tee $(4)

# handoff_copy(target, source)
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ---------------------------------------------------------------- slice

# Copy the slice's timing views, parasitics, netlist and GDS, which the top was built with
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/aqm_slice.gds,$(HANDOFF_SLICE_DIR)/aqm_slice.gds))
$(eval $(call handoff_copy,$(HANDOFF_SLICE)/aqm_slice.v,$(HANDOFF_SLICE_DIR)/final.v))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(HANDOFF_SLICE)/aqm_slice_$(corner).lib,$(HANDOFF_SLICE_VIEWS)/aqm_slice_$(corner).lib)) \
    $(eval $(call handoff_copy,$(HANDOFF_SLICE)/aqm_slice_$(corner).spef,$(HANDOFF_SLICE_DIR)/final_$(corner).spef)))
# handoff_sdc(level, design, level dir, hand-off dir, mode): the mode's constraints resolved on the layout
define handoff_sdc
$(4)/$(2)_$(5).sdc: $(3)/final.odb constraints/$(2)_$(5).sdc flow/handoff_sdc.tcl flow/common.tcl flow/settings_$(1).tcl
	@echo "writing the $(5) constraints of $(2)"
	@mkdir -p $(4)
	$$(call handoff_run,$(1),$(2),$(HANDOFF_WORK)/$(1),handoff_sdc,handoff_sdc_$(5),VIEW_MODE=$(5) \
	    VIEW_LAYOUT=$(abspath $(3))/final.odb VIEW_OUT=$(abspath $(4)) SDC_FILE=$(CURDIR)/constraints/$(2)_$(5).sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,slice,aqm_slice,$(HANDOFF_SLICE_DIR),$(HANDOFF_SLICE),$(mode))))

HANDOFF_SLICE_LEF_ENV = VIEW_LAYOUT=$(abspath $(HANDOFF_SLICE_DIR))/final.odb VIEW_OUT=$(abspath $(HANDOFF_SLICE))

# The LEF opens the reserved M6 tracks. Apart from them it must be the LEF that the top was built with,
# which keeps them closed so that the top's own router stays off them.
$(HANDOFF_SLICE)/aqm_slice.lef $(HANDOFF_SLICE)/aqm_slice_reserved_tracks.rpt &: $(HANDOFF_SLICE_DIR)/final.odb $(HANDOFF_SLICE_DIR)/final.def \
        $(HANDOFF_SLICE_DIR)/aqm_slice.lef flow/handoff_lef.tcl flow/common.tcl flow/settings_slice.tcl scripts/reserved_tracks.py
	@echo "writing the hand-off abstract of aqm_slice"
	@mkdir -p $(HANDOFF_SLICE)
	rm -f $(HANDOFF_WORK)/slice/closed.lef $(HANDOFF_WORK)/slice/aqm_slice_shapes.lef
	$(call handoff_run,slice,aqm_slice,$(HANDOFF_WORK)/slice,handoff_lef,handoff_lef,$(HANDOFF_SLICE_LEF_ENV))
	cmp $(HANDOFF_WORK)/slice/closed.lef $(HANDOFF_SLICE_DIR)/aqm_slice.lef || { echo "the abstract differs from $(HANDOFF_SLICE_DIR)/aqm_slice.lef"; exit 1; }
	@echo "checking that the slice's own metal leaves the reserved tracks free"
	$(call reserved_tracks,$(HANDOFF_WORK)/slice/aqm_slice_shapes.lef,$(HANDOFF_SLICE_DIR),slice,$(HANDOFF_WORK)/slice/shapes_tracks.rpt)
	@echo "checking the reserved tracks of the hand-off abstract"
	$(call reserved_tracks,$(HANDOFF_SLICE)/aqm_slice.lef,$(HANDOFF_SLICE_DIR),slice,$(HANDOFF_SLICE)/aqm_slice_reserved_tracks.rpt)

# ---------------------------------------------------------------- top

$(eval $(call handoff_copy,$(HANDOFF_TOP)/aqm_top.gds,$(HANDOFF_TOP_GDS)))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/aqm_top.v,$(TOP)/final.v))
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,top,aqm_top,$(TOP),$(HANDOFF_TOP),$(mode))))

HANDOFF_TOP_LEF_ENV = VIEW_LAYOUT=$(abspath $(TOP))/final.odb VIEW_OUT=$(abspath $(HANDOFF_TOP)) \
    VIEW_BLOCK_LEFS=$(abspath $(HANDOFF_SLICE))/aqm_slice.lef

# The LEF opens the top's reserved M7 tracks and, over each slice, the slice's reserved M6 tracks
$(HANDOFF_TOP)/aqm_top.lef $(HANDOFF_TOP)/aqm_top_reserved_tracks.rpt &: $(TOP)/final.odb $(TOP)/final.def \
        $(HANDOFF_SLICE_DIR)/final.def $(HANDOFF_SLICE)/aqm_slice.lef flow/handoff_lef.tcl flow/common.tcl flow/settings_top.tcl \
        scripts/reserved_tracks.py
	@echo "writing the hand-off abstract of aqm_top"
	@mkdir -p $(HANDOFF_TOP)
	rm -f $(HANDOFF_WORK)/top/closed.lef $(HANDOFF_WORK)/top/aqm_top_shapes.lef
	$(call handoff_run,top,aqm_top,$(HANDOFF_WORK)/top,handoff_lef,handoff_lef,$(HANDOFF_TOP_LEF_ENV))
	@echo "checking that the top's own metal leaves the reserved tracks free"
	$(call reserved_tracks,$(HANDOFF_WORK)/top/aqm_top_shapes.lef,$(TOP),top,$(HANDOFF_WORK)/top/shapes_tracks.rpt)
	@echo "checking the reserved tracks of the hand-off abstract"
	$(call reserved_tracks,$(HANDOFF_TOP)/aqm_top.lef,$(TOP),top,$(HANDOFF_TOP)/aqm_top_reserved_tracks.rpt)

HANDOFF_TOP_TIMING_ENV = SDC_FILE=$(CURDIR)/$(TOP_SDC) VIEW_LAYOUT=$(abspath $(TOP))/final.odb VIEW_OUT=$(abspath $(HANDOFF_TOP)) \
    SLICE_VIEWS=$(abspath $(HANDOFF_SLICE_VIEWS))

# Parasitics and timing view, one corner a session, each timed with the slice's view of the same corner
define handoff_top_corner
$(HANDOFF_TOP)/aqm_top_$(1).lib $(HANDOFF_TOP)/aqm_top_$(1).spef &: $(TOP)/final.odb $(HANDOFF_SLICE_VIEWS)/aqm_slice_$(1).lib \
        $(TOP_SDC) flow/handoff_timing.tcl flow/common.tcl flow/settings_top.tcl
	@echo "writing the $(1) parasitics and timing view of aqm_top"
	@mkdir -p $(HANDOFF_TOP)
	$$(call handoff_run,top,aqm_top,$(HANDOFF_WORK)/top,handoff_timing,handoff_timing_$(1),VIEW_CORNER=$(1) $$(HANDOFF_TOP_TIMING_ENV))
	@grep "^views:" $(HANDOFF_WORK)/top/handoff_timing_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_top_corner,$(corner))))

# ---------------------------------------------------------------- both levels

# Manufacturability audit of each routed database. A failed audit stops the hand-off.
define handoff_audit
$(2)/$(3)_route_audit.rpt: $(4)/final.odb scripts/route_audit.tcl flow/settings_$(1).tcl
	@echo "auditing the routed $(3)"
	@mkdir -p $(2) $(HANDOFF_WORK)/$(1)
	rm -f $(HANDOFF_WORK)/$(1)/route_audit.log
	cd $(HANDOFF_WORK)/$(1) && env LEVEL=$(1) FLOW_DIR=$(CURDIR)/flow CHECK_LAYOUT=$(abspath $(4))/final.odb \
	    $(PNR_RUN) -log route_audit.log $(CURDIR)/scripts/route_audit.tcl > /dev/null || true
	grep "^audit:" $(HANDOFF_WORK)/$(1)/route_audit.log | tee $$@
	grep -q "^audit: PASS$$$$" $$@
endef
$(eval $(call handoff_audit,slice,$(HANDOFF_SLICE),aqm_slice,$(HANDOFF_SLICE_DIR)))
$(eval $(call handoff_audit,top,$(HANDOFF_TOP),aqm_top,$(TOP)))

# Every hand-off file with the stage that made it, relative to the hand-off folder
define HANDOFF_TABLE
aqm_slice/aqm_slice.gds|final-slice: GDS stream of $(HANDOFF_SLICE_DIR)/final.def
aqm_slice/aqm_slice.lef|handoff: flow/handoff_lef.tcl on $(HANDOFF_SLICE_DIR)/final.odb
aqm_slice/aqm_slice_reserved_tracks.rpt|handoff: scripts/reserved_tracks.py on aqm_slice.lef
aqm_slice/aqm_slice_ss.lib|signoff: flow/abstract.tcl at ss on $(HANDOFF_SLICE_DIR)/final.odb with sign-off's parasitics
aqm_slice/aqm_slice_tt.lib|signoff: flow/abstract.tcl at tt on $(HANDOFF_SLICE_DIR)/final.odb with sign-off's parasitics
aqm_slice/aqm_slice_ff.lib|signoff: flow/abstract.tcl at ff on $(HANDOFF_SLICE_DIR)/final.odb with sign-off's parasitics
aqm_slice/aqm_slice.v|final-slice: flow/final_slice.tcl
aqm_slice/aqm_slice_ss.spef|final-slice: flow/final_slice.tcl
aqm_slice/aqm_slice_tt.spef|final-slice: flow/final_slice.tcl
aqm_slice/aqm_slice_ff.spef|final-slice: flow/final_slice.tcl
aqm_slice/aqm_slice_func.sdc|handoff: flow/handoff_sdc.tcl, constraints/aqm_slice_func.sdc resolved on $(HANDOFF_SLICE_DIR)/final.odb
aqm_slice/aqm_slice_shift.sdc|handoff: flow/handoff_sdc.tcl, constraints/aqm_slice_shift.sdc resolved on $(HANDOFF_SLICE_DIR)/final.odb
aqm_slice/aqm_slice_route_audit.rpt|handoff: scripts/route_audit.tcl on $(HANDOFF_SLICE_DIR)/final.odb
aqm_top/aqm_top.gds|final-top: GDS stream of $(TOP)/final.def with the GDS of $(HANDOFF_SLICE_DIR)
aqm_top/aqm_top.lef|handoff: flow/handoff_lef.tcl on $(TOP)/final.odb and aqm_slice/aqm_slice.lef
aqm_top/aqm_top_reserved_tracks.rpt|handoff: scripts/reserved_tracks.py on aqm_top.lef
aqm_top/aqm_top_ss.lib|views-top: flow/handoff_timing.tcl at ss on $(TOP)/final.odb
aqm_top/aqm_top_tt.lib|views-top: flow/handoff_timing.tcl at tt on $(TOP)/final.odb
aqm_top/aqm_top_ff.lib|views-top: flow/handoff_timing.tcl at ff on $(TOP)/final.odb
aqm_top/aqm_top.v|final-top: flow/final_top.tcl
aqm_top/aqm_top_ss.spef|views-top: flow/handoff_timing.tcl at ss on $(TOP)/final.odb
aqm_top/aqm_top_tt.spef|views-top: flow/handoff_timing.tcl at tt on $(TOP)/final.odb
aqm_top/aqm_top_ff.spef|views-top: flow/handoff_timing.tcl at ff on $(TOP)/final.odb
aqm_top/aqm_top_func.sdc|handoff: flow/handoff_sdc.tcl, constraints/aqm_top_func.sdc resolved on $(TOP)/final.odb
aqm_top/aqm_top_shift.sdc|handoff: flow/handoff_sdc.tcl, constraints/aqm_top_shift.sdc resolved on $(TOP)/final.odb
aqm_top/aqm_top_route_audit.rpt|handoff: scripts/route_audit.tcl on $(TOP)/final.odb
endef
export HANDOFF_TABLE
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(foreach word,$(HANDOFF_TABLE),$(if $(findstring |,$(word)),$(firstword $(subst |, ,$(word))))))

# The manifest also fails on a file in the hand-off folders that the table does not name
$(HANDOFF)/MANIFEST.txt: $(HANDOFF_FILES)
	@echo "writing $@"
	{ echo "# Hand-off views of aqm_slice and aqm_top, generated by make handoff (handoff.mk). Do not edit."; \
	  echo "# file | made by | sha256"; \
	  printf '%s\n' "$$HANDOFF_TABLE" | while IFS='|' read -r file stage; do \
	      echo "$$file | $$stage | $$(sha256sum < $(HANDOFF)/$$file | cut -d' ' -f1)"; \
	  done; } > $@
	cd $(HANDOFF) && find aqm_slice aqm_top -type f | sort | while read -r file; do \
	    grep -q "^$$file |" MANIFEST.txt || { echo "$$file is in no entry of the manifest"; exit 1; }; \
	done

# The hand-off names release 2.0's levels, so it takes no PRODUCT
handoff: release-product $(HANDOFF)/MANIFEST.txt
	@echo "hand-off views in $(HANDOFF)"

# The top's own views, which only the hand-off uses
views-top: release-product $(HANDOFF_TOP)/aqm_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/aqm_top_$(corner).lib \
    $(HANDOFF_TOP)/aqm_top_$(corner).spef) $(TOP)/final.gds

.PHONY: handoff views-top
