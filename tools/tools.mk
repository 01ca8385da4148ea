# Tool commands

SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

# Synthesis: the script reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(CURDIR)/$(SYNTH_SCRIPT)

# Simulation: compiles and runs a bench in four states
SIM_RUN = poppy sim

# Place and route: runs one flow script and exits
PNR_RUN = laypnr -no_splash -threads $(THREADS) -exit

# Pictures and views that need OpenROAD's own GUI or database
VIEW_RUN = openroad -no_splash -threads $(THREADS) -exit

# Check that the installed versions are those the flow was tuned with
tool-versions:
	@gatesyn --version | grep -q '^$(SYNTH_VERSION) ' || { echo "synthesis is not $(SYNTH_VERSION)"; exit 1; }
	@laypnr --version | grep -q '^$(PNR_VERSION) ' || { echo "place and route is not $(PNR_VERSION)"; exit 1; }
	@echo "tool versions match"

.PHONY: tool-versions

# Equivalence in two steps, each a job from a template here: the RTL, as a word-level reference, against
# the netlist the layout started from, then that netlist against a later stage's, register by register.
# The checker refuses inputs in its working folder and paths through links, so it runs in the real build
# folder, with its inputs one folder below.
EQUIV_REF = gatesyn ref --threads $(THREADS)
EQUIV_RUN = eqcheck --config

comma := ,
space := $(subst ,, )
equiv_libs = $(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(1))))

# equiv_job(template, folder, top, libs, clocks, resets)
define equiv_job
	sed -e 's|@TOP@|$(3)|' -e "s|@LIBS@|$(call equiv_libs,$(4))|" -e "s|@CLOCKS@|$(5)|" -e "s|@RESETS@|$(6)|" \
	    -e 's|@THREADS@|$(THREADS)|' $(1) > $(2)/job.yaml
endef

# equiv_reference(folder, top, rtl files, libs, black boxes)
define equiv_reference
	$(EQUIV_REF) --top $(2) $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(5)) --remove-port scan_out -o $(1)/in/ref.v \
	    --findings $(1)/in/findings.txt $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# equiv_run(folder)
define equiv_run
	cd $(1) && $(EQUIV_RUN) job.yaml > run.log 2>&1 || { tail -5 run.log; exit 1; }
	@grep -o "Verdict: [A-Z]*" $(1)/run.log
endef

# Flow hooks for what OpenROAD's own commands cannot say, sourced by flow/common.tcl
export PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl
