# Testbench cases from the reference model

CASES_DIR   := tests/cases
CASES_CHECK := $(BUILD)/cases_check

.PHONY: cases cases-check

cases:
	python3 model/gen_cases.py --out $(CASES_DIR)

# Regenerate into the build folder and compare with the committed cases
cases-check:
	rm -rf $(CASES_CHECK)
	python3 model/gen_cases.py --out $(CASES_CHECK)
	diff -r $(CASES_DIR) $(CASES_CHECK)
	@echo "cases: committed cases equal the regenerated ones"
