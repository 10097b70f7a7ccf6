# Osakaite-TCC build and check targets
SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all test ci bench model-map model-check flow-check early signoff clean

all: test

# FUNCTION
test:
	signoff run signoff/tcc.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

model-map:
	python3 model/tcc_model.py map

# CONTINUOUS INTEGRATION
ci: test flow-check

include flow/flow.mk

# SIGN-OFF
# The level from a clean checkout to GDS and hand-off views, then the
# sign-off command and the own checks. Both parts run whatever the other
# gives, and the target fails if either failed.
signoff: views
	status=0; \
	signoff run signoff/tcc.toml -D work=$(notdir $(FLOW_WORK)) -j $(THREADS) --out build/signoff/tcc || status=1; \
	THREADS=$(THREADS) scripts/own_checks.sh $(FLOW_WORK) || status=1; \
	exit $$status

clean:
	rm -rf build/*

# Runs an OpenROAD script of one's own inside the flow's environment
sta-script:
	$(ORFS) run RUN_SCRIPT=$(abspath $(SCRIPT))
