# Protocol models

MODEL_DIR := build/model
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck
MODEL_TIMEOUT := 300

.PHONY: model model-messages model-pipeline

model: model-messages model-pipeline

model-messages:
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/messages.c protocol/messages.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/messages $(MODEL_DIR)/messages.c -lpthread
	@echo "model: checking protocol/messages.m"
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/messages > $(MODEL_DIR)/messages.log 2>&1 || { tail -60 $(MODEL_DIR)/messages.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/messages.log
	grep "states, " $(MODEL_DIR)/messages.log

model-pipeline:
	mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/pipeline.c protocol/pipeline.m
	cc -O2 -mcx16 -o $(MODEL_DIR)/pipeline $(MODEL_DIR)/pipeline.c -lpthread
	@echo "model: checking protocol/pipeline.m"
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/pipeline > $(MODEL_DIR)/pipeline.log 2>&1 || { tail -60 $(MODEL_DIR)/pipeline.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/pipeline.log
	grep "states, " $(MODEL_DIR)/pipeline.log
