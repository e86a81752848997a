SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

SIGNOFF_CONFIG := signoff/wear_evm.toml

.PHONY: all test function cases model-check signoff

all: place

# what CI runs on every landing: the steps side by side, each with its log
# and status in build/ci, then a closing line that counts them
CI_LOGS := build/ci
CI_STEPS := model four-state function flow early
CI_FUNCTION_GROUPS := lock,design,bench,coverage,mutants
# the flow's stages hold 8 of the 15 cores
CI_FUNCTION_CORES := 7

test:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory -j 8 $(addprefix ci-,$(CI_STEPS))
	@[ ! -f $(CI_LOGS)/function.log ] || tail -12 $(CI_LOGS)/function.log; passed=0; failed=0; \
	for name in $(CI_STEPS); do \
		if [ "$$(cat $(CI_LOGS)/$$name.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "no pass from $$name"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# one CI step: its log and status, and a line that says how it went
ci_step = { $(2); } > $(CI_LOGS)/$(1).log 2>&1; status=$$?; echo $$status > $(CI_LOGS)/$(1).status; \
	if [ $$status -eq 0 ]; then echo "pass $(1)"; else echo "FAIL $(1)"; tail -40 $(CI_LOGS)/$(1).log; fi

# Both the flow's checks and the early sign-off run read the globally placed
# database, so it is built once and a failure there is reported by both.
ci_placed = { [ "$$(cat $(CI_LOGS)/placed.status 2>/dev/null)" = 0 ] \
	|| { echo "the flow failed before global placement ended"; tail -40 $(CI_LOGS)/placed.log; false; }; }

.PHONY: ci-model ci-four-state ci-function ci-placed ci-flow ci-early
ci-model:
	@$(call ci_step,model,python3 model/check_model.py)

ci-four-state:
	@$(call ci_step,four-state,$(MAKE) four-state)

ci-function:
	@$(call ci_step,function,signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION_GROUPS) \
		--out build/signoff/ci-function -j $(CI_FUNCTION_CORES))

ci-placed:
	@$(MAKE) global-place > $(CI_LOGS)/placed.log 2>&1; echo $$? > $(CI_LOGS)/placed.status

ci-flow: ci-placed
	@$(call ci_step,flow,$(ci_placed) && $(MAKE) flow-ci)

# The early-global target's command without its prerequisites, because a
# second make on the same stages beside flow-ci would copy the synthesis
# results twice at once.
ci-early: ci-placed
	@$(call ci_step,early,$(ci_placed) && signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb \
		--out build/signoff/early-global)

# reference model and the scenarios it writes
cases:
	python3 model/generate_cases.py

model-check:
	python3 model/check_model.py

# testbench, mutants and coverage through the sign-off command
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Everything from a clean checkout to GDS and the views, then the sign-off
# command, the project's own checks and the views read back. Each step runs
# even when one before it failed, and the target fails at the end if any did.
signoff: views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) --record || status=1; \
	$(MAKE) backend-reports || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) four-state || status=1; \
	exit $$status

include flow/Makefile.inc

# release latency lines of the last whole sign-off run, committed as runs/latency.txt
.PHONY: latency-record
latency-record:
	python3 scripts/latency_record.py --signoff build/signoff/wear_evm \
		--label "the whole signoff run of $(FLOW_BUILD) at commit $$(git rev-parse --short HEAD)" > build/latency.txt
	mv build/latency.txt runs/latency.txt

# four-state reset check in Icarus; the kit's SRAM models are copied into
# build/ without their specify blocks, which Icarus cannot parse
FOUR_STATE_DIR := build/four_state
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: four-state
four-state:
	mkdir -p $(FOUR_STATE_DIR)
	for ram in fakeram7_2048x39 fakeram_256x128; do \
		sed '/^ *specify/,/^ *endspecify/d' $(KIT_VERILOG)/$$ram.v > $(FOUR_STATE_DIR)/$$ram.v; \
	done
	iverilog -g2012 -o $(FOUR_STATE_DIR)/reset_tb.vvp -s reset_tb tests/four_state/reset_tb.sv \
		$$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
		sim/fakeram7_64x256.sv sim/fakeram7_128x64.sv $(FOUR_STATE_DIR)/fakeram7_2048x39.v \
		$(FOUR_STATE_DIR)/fakeram_256x128.v $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
	vvp -n $(FOUR_STATE_DIR)/reset_tb.vvp | tee $(FOUR_STATE_DIR)/reset_tb.log
	grep -q "^four-state reset check: 1 passed, 0 failed" $(FOUR_STATE_DIR)/reset_tb.log
	vvp -n $(FOUR_STATE_DIR)/reset_tb.vvp +unknown_reset > $(FOUR_STATE_DIR)/unknown_reset.log
	grep -q "^four-state reset check: 0 passed, 1 failed" $(FOUR_STATE_DIR)/unknown_reset.log

# the early sign-off run of CI, on the globally placed database with its taps
.PHONY: early-global
early-global: global-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/global_place.odb --out build/signoff/early-global
