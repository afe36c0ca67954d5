# Landing checks

CI_DIR := $(BUILD)/ci

.PHONY: ci ci-function ci-cases ci-slice ci-top

# Run the function checks beside the flow, each with a serial make of its own
ci: ci-cases
	mkdir -p $(CI_DIR)
	$(MAKE) --no-print-directory ci-function > $(CI_DIR)/function.log 2>&1 & function_pid=$$!; \
	$(MAKE) --no-print-directory ci-top; flow_status=$$?; \
	wait $$function_pid; function_status=$$?; \
	cat $(CI_DIR)/function.log; \
	echo "ci: function checks exit $$function_status, flow checks exit $$flow_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0

ci-cases: cases-check top-eco-table-faults

# Run the bench, coverage and mutants at both levels, the slice's own bench and its fault copy, and the ECO's bench on its patched copy
ci-function:
	signoff run signoff/casper_jpu.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function_top
	signoff run signoff/bank_slice.toml --only lock,design,bench,coverage,mutants -j 4 --out $(CI_DIR)/function_slice
	$(MAKE) --no-print-directory sim-slice sim-slice-faults
	$(MAKE) --no-print-directory eco1-source
	signoff run signoff/casper_jpu_eco1.toml --only lock,design,bench -j 4 --out $(CI_DIR)/function_eco1

# Place the partition, hold it to its floorplan and judge its constraints
ci-slice:
	$(MAKE) --no-print-directory slice-place
	$(MAKE) --no-print-directory slice-check
	$(MAKE) --no-print-directory dft-xstate dft-scan-slice
	signoff run signoff/bank_slice.toml --early $(SLICE_RESULTS)/3_place.odb -j 4 --out $(CI_DIR)/early_slice

# Place the top on the slice abstract, hold it to its floorplan and judge its constraints
ci-top: ci-slice
	$(MAKE) --no-print-directory top-abstract
	$(MAKE) --no-print-directory top-place
	$(MAKE) --no-print-directory top-check
	signoff run signoff/casper_jpu.toml --early $(TOP_RESULTS)/3_place.odb -j 4 --out $(CI_DIR)/early_top
