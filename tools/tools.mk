# Tool commands

SYNTH_VERSION := gatesyn 0.19.0
PNR_VERSION := laypnr 0.25.0
SIM_VERSION := poppy 2026-12-14
EQUIV_VERSION := eqcheck 0.14.0

# Synthesis: the script reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = gatesyn $(CURDIR)/$(SYNTH_SCRIPT)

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

# Equivalence: a word-level reference of the RTL, then a job from tools/equiv_job.yaml.in. The checker
# refuses inputs in its working folder and paths through links, so it runs in the real build folder.
EQUIV_REF = gatesyn ref --threads $(THREADS)
EQUIV_RUN = eqcheck --config
EQUIV_JOB := tools/equiv_job.yaml.in

comma := ,
space := $(subst ,, )

# equiv_check(work folder, top, rtl files, libs, clocks, resets)
define equiv_check
	rm -rf $(1)/in && mkdir -p $(1)/in
	$(EQUIV_REF) --top $(2) $(addprefix --lib ,$(4)) --remove-port scan_out -o $(1)/in/ref.v \
	    --findings $(1)/in/findings.txt $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	sed -e 's|@TOP@|$(2)|' -e "s|@LIBS@|$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(4))))|" \
	    -e "s|@CLOCKS@|$(5)|" -e "s|@RESETS@|$(6)|" -e 's|@THREADS@|$(THREADS)|' $(EQUIV_JOB) > $(1)/job.yaml
endef
