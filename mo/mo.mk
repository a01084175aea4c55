# RELEASE 1.4: THE METAL-ONLY ECO
# STATUS.IDLE and revision 2, made in metal on the spared top. The patches in
# mo/ change a copy of the spared sources (RTL and model) and of release
# 1.1's locked bench, and the cases are written again from the patched model.
MO_LEVEL := acq_top_mo
MO_DIR := $(BUILD)/$(MO_LEVEL)
MO_SRC := $(MO_DIR)/src
MO_PATCHES := mo/rtl.patch $(wildcard mo/model.patch mo/bench.patch)

.PHONY: mo-src
mo-src: $(MO_SRC)/stamp

$(MO_DIR)/stamps/src: FORCE $(SP_SRC)/stamp $(ECO_SRC)/stamp $(MO_PATCHES)
	$(call stamp_tree,$(SP_SRC) $(ECO_SRC)/tb)
$(MO_SRC)/stamp: $(MO_DIR)/stamps/src
	@rm -rf $(MO_SRC)
	@mkdir -p $(MO_SRC) $(MO_DIR)/logs
	@cp -r $(SP_SRC)/. $(MO_SRC)/
	@rm -rf $(MO_SRC)/stamp $(MO_SRC)/tb
	@cp -r $(ECO_SRC)/tb $(MO_SRC)/tb
	@rm -rf $(MO_SRC)/tests/cases/*/
	@for patch in $(MO_PATCHES); do patch -s -p1 -d $(MO_SRC) < $$patch || exit 1; done
	@python3 $(MO_SRC)/tests/gen_cases.py --out $(MO_SRC)/tests/cases > $(MO_DIR)/logs/cases.log
	@touch $@
	@echo "patched sources in $(MO_SRC)"

# STAGE AND CHECKS OF THE ECO LEVEL
# The metal-only stage on the spared top and its own checks (mo/stage.mk,
# mo/checks.mk and their tool include) are not part of the build: the
# derivative top lays out these sources directly, and the spared top is laid
# out again from the mended sources. They were last signed off at commit
# 755f2b1. To run them, name the three files after the Makefile with -f.
