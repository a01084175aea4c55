# RELEASE 1.1: THE REPORT'S SETTINGS SET, AS AN ECO ON THE RELEASED TOP
# Release 1.0's sources stay as they are. The patches in eco/ change a copy of
# the RTL, the model, the case generator and the bench in the build folder,
# and the cases are written again from the patched model.
ECO_LEVEL := acq_top_eco
ECO_DIR := $(BUILD)/$(ECO_LEVEL)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch) eco/bench_mends.patch
ECO_COPIED := rtl tb model tests design.json

.PHONY: eco-src
eco-src: $(ECO_SRC)/stamp

$(ECO_DIR)/stamps/src: FORCE $(ECO_PATCHES) $(shell git ls-files $(ECO_COPIED) 2>/dev/null || find $(ECO_COPIED) -type f)
	$(call stamp)
$(ECO_SRC)/stamp: $(ECO_DIR)/stamps/src
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC) $(ECO_DIR)/logs
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/tests/cases/*/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 $(ECO_SRC)/tests/gen_cases.py --out $(ECO_SRC)/tests/cases > $(ECO_DIR)/logs/cases.log
	@touch $@
	@echo "patched sources in $(ECO_SRC)"

# PATCHED RTL
# The grade reads the patched copy's RTL.
ECO_STAGE_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL))

# STAGES AND CHECKS OF THE ECO LEVEL
# The ECO stage on release 1.0's routed top and its own checks (eco/stage.mk,
# eco/checks.mk and their tool include) are not part of the build: the tops
# are laid out again from the mended sources, so no layout of release 1.0's
# top is patched in place. They last ran at commit 755f2b1.
