# Reference model and expected vectors

MODEL_BUILD := $(BUILD)/model
MODEL_CC := gcc
MODEL_CFLAGS := -std=c99 -O2 -Wall -Wextra
MODEL_SOURCES := model/ciip_model.c model/ciip_model.h

.PHONY: model model-test cases check-cases

model: $(MODEL_BUILD)/ciipgen $(MODEL_BUILD)/ciip_model_test

$(MODEL_BUILD)/ciipgen: model/ciipgen.c $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/ciipgen.c model/ciip_model.c

$(MODEL_BUILD)/ciip_model_test: model/ciip_model_test.c $(MODEL_SOURCES)
	mkdir -p $(MODEL_BUILD)
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ model/ciip_model_test.c model/ciip_model.c

model-test: $(MODEL_BUILD)/ciip_model_test
	$(MODEL_BUILD)/ciip_model_test

cases: $(MODEL_BUILD)/ciipgen
	mkdir -p tests/cases
	$(MODEL_BUILD)/ciipgen tests/cases

# Compare every generated file, and fail on a case file that the generator no longer writes
check-cases: $(MODEL_BUILD)/ciipgen
	rm -rf $(MODEL_BUILD)/cases
	mkdir -p $(MODEL_BUILD)/cases
	$(MODEL_BUILD)/ciipgen $(MODEL_BUILD)/cases
	@status=0; \
	for file in $(MODEL_BUILD)/cases/*; do \
	  name=$$(basename $$file); \
	  if cmp -s $$file tests/cases/$$name; then \
	    echo "check-cases: $$name matches"; \
	  else \
	    echo "check-cases: $$name differs from tests/cases"; status=1; \
	  fi; \
	done; \
	for file in $$(grep -l "case generator (model/ciipgen.c)" tests/cases/* 2>/dev/null); do \
	  name=$$(basename $$file); \
	  if [ ! -f $(MODEL_BUILD)/cases/$$name ]; then \
	    echo "check-cases: $$name is no longer generated"; status=1; \
	  fi; \
	done; \
	exit $$status
