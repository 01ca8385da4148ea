# Metal-only ECO on the routed base

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Copy the base's RTL, bench and models, and apply the ECO's patches in name order
$(ECO_SRC)/patched.hash: FORCE
	$(call stamp,$@,$(SLICE_RTL) $(TOP_RTL) $(wildcard tb/*) $(wildcard models/*) $(ECO_PATCHES),)

$(ECO_SRC)/patched: $(ECO_SRC)/patched.hash
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/models
	cp -r rtl tb models $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

eco-src: $(ECO_SRC)/patched

.PHONY: eco-src
