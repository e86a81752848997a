SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/wear_evm.toml

.PHONY: all test function cases model-check signoff

all: place

# what CI runs on every landing
test:
	bash scripts/ci.sh

# reference model and the scenarios it writes
cases:
	python3 model/generate_cases.py

model-check:
	python3 model/check_model.py

# testbench, mutants and coverage through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function

signoff: place
	signoff run $(SIGNOFF_CONFIG)

-include flow/Makefile.inc
