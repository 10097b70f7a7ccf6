# Osakaite-TCC build and check targets
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all test ci bench model-map model-check flow-check early signoff clean

all: test

# FUNCTION
test:
	signoff run signoff/tcc.toml --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

model-map:
	python3 model/tcc_model.py map

# CONTINUOUS INTEGRATION
ci: test flow-check

include flow/flow.mk

clean:
	rm -rf build/*

# Runs an OpenROAD script of one's own inside the flow's environment
sta-script:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT))
