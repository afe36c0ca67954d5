# Murphi protocol model (outside CI)

MODEL_DIR     := $(BUILD)/model_check
MODEL_THREADS ?= 8
MODEL_LIMIT_S ?= 300

.PHONY: model model-fault-drain

# Check the design's protocol; a run past the time limit fails
model:
	mkdir -p $(MODEL_DIR)
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/messages.c model/murphi/messages.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/messages $(MODEL_DIR)/messages.c -lpthread
	timeout $(MODEL_LIMIT_S) $(MODEL_DIR)/messages | tee $(MODEL_DIR)/messages.log | grep -v "states explored"
	grep -q "No error found" $(MODEL_DIR)/messages.log

# Show that the model catches a setting applied without the drain
model-fault-drain:
	mkdir -p $(MODEL_DIR)
	sed 's/^  SKIP_DRAIN : false;/  SKIP_DRAIN : true;/' model/murphi/messages.m > $(MODEL_DIR)/skip_drain.m
	rumur --threads $(MODEL_THREADS) --output $(MODEL_DIR)/skip_drain.c $(MODEL_DIR)/skip_drain.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/skip_drain $(MODEL_DIR)/skip_drain.c -lpthread
	! timeout $(MODEL_LIMIT_S) $(MODEL_DIR)/skip_drain > $(MODEL_DIR)/skip_drain.log
	grep -q "error(s) found" $(MODEL_DIR)/skip_drain.log
