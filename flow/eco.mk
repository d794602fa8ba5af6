# -----------------------------------------------------------------------------
# eco.mk    Release 1.1: the parity source register as an ECO on the routed top
# -----------------------------------------------------------------------------
#
# The released sources stay as they are. The changes of release 1.1 are the
# patches in eco/, applied in this order to a copy under ECO_SRC, which the
# ECO level's design (designs/lsdm_top_eco.json) names.

ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SRC     := $(BUILD)/eco/src
ECO_COPIED  := rtl tb tests model

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied

$(BUILD)/eco/src.stamp: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))

# Each patch must apply cleanly, without fuzz, to the released files.
$(ECO_SRC)/applied: $(BUILD)/eco/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $$patch || exit 1; \
	done
	touch $@
