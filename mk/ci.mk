# Landing checks

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-cases ci-slice ci-top

ci: ci-cases
	$(MAKE) --no-print-directory -j 2 ci-function ci-top

ci-cases: cases-check

# Run the bench and mutants at both levels
ci-function:
	signoff run signoff/casper_jpu.toml --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/function_top
	signoff run signoff/bank_slice.toml --only lock,design,bench,mutants -j 4 --out $(CI_DIR)/function_slice

# Place the partition, hold it to its floorplan and judge its constraints
ci-slice:
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory slice-check
	signoff run signoff/bank_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 4 --out $(CI_DIR)/early_slice

# Place the top on the slice abstract, hold it to its floorplan and judge its constraints
ci-top: ci-slice
	$(MAKE) --no-print-directory top-abstract
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check
	signoff run signoff/casper_jpu.toml --early $(TOP_RESULTS)/3_place.odb -j 4 --out $(CI_DIR)/early_top
