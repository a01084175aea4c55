# PARTITION REUSE
# The partition views that the level reads (LEF, Liberty at three corners,
# GDS and netlist) against release 1.4's digests by content, the GDS layer
# by layer. No rule builds them here, so a missing view fails the check.
# Once on a copy with one Liberty value changed, the typical Liberty
# missing and one Metal2 shape moved, which the check must reject.
ROW_PARTITION := $(BUILD)/$(ROW_PART)
ROW_REUSE_DIGEST := row/release-1.4-partition-views.txt
ROW_REUSE_FAULT := $(ROW_DIR)/checks/reuse_fault
row_reuse = python3 scripts/partition_digest.py check $(1) $(ROW_REUSE_DIGEST) --threads $(THREADS) > $(2) 2>&1

.PHONY: row-reuse row-reuse-fault
row-reuse: row-reuse-fault
	@mkdir -p $(ROW_DIR)/checks
	@$(call row_reuse,$(ROW_PARTITION),$(ROW_DIR)/checks/reuse.txt); status=$$?; \
	  cat $(ROW_DIR)/checks/reuse.txt; test $$status -eq 0

row-reuse-fault:
	@mkdir -p $(ROW_REUSE_FAULT)
	@python3 scripts/reuse_fault.py $(ROW_PARTITION) $(ROW_REUSE_FAULT)/partition > $(ROW_REUSE_FAULT)/fault.log 2>&1
	@if $(call row_reuse,$(ROW_REUSE_FAULT)/partition,$(ROW_REUSE_FAULT)/check.txt); then \
	  echo "reuse check passed a partition with planted changes"; exit 1; \
	fi
	@grep -q '^FAIL .*row-reuse-acq_part_slow.lib ' $(ROW_REUSE_FAULT)/check.txt
	@grep -q '^FAIL .*row-reuse-acq_part_typ.lib ' $(ROW_REUSE_FAULT)/check.txt
	@grep -q '^FAIL .*row-reuse-final.gds-10/0 ' $(ROW_REUSE_FAULT)/check.txt
	@test $$(grep -c '^FAIL ' $(ROW_REUSE_FAULT)/check.txt) -eq 3
	@echo "reuse check rejects the changed Liberty value, the missing Liberty and the moved Metal2 shape"
