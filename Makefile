# Blanco-ADEC

LANES  ?= 2
RTL    := $(filter-out rtl/macros/%,$(wildcard rtl/*.v))
MACROS := $(wildcard rtl/macros/*.v)
CELLS  := tb/cells/ICGx2_ASAP7_75t_R.v
OUT    := build

.PHONY: all lint sim unit unit-selftest bench mutants coverage ci ci-bench signoff stage-times clean

all: lint

-include model/model.mk
-include flow/flow.mk
-include scripts/checks.mk

# Lint the RTL at the top level
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY -Wno-LATCH \
	  --top-module adec -GLANES=$(LANES) $(RTL) $(MACROS) $(CELLS)

# Run the bench through the sign-off command
bench:
	signoff run signoff/adec.toml --only lock,design,bench --out $(OUT)/signoff/bench

mutants:
	signoff run signoff/adec.toml --only mutants --out $(OUT)/signoff/mutants

coverage:
	signoff run signoff/adec.toml --only coverage --out $(OUT)/signoff/coverage

clean:
	rm -rf $(OUT)/adec $(OUT)/signoff

# Build the bench with Verilator and run one test (TEST=plain, SEED=1)
# This build adds the exponent and side information read checks and the
# RTL's assertions on the bank clock gates, which the sign-off bench leaves out.
TEST ?= plain
SEED ?= 1
SIM  := $(OUT)/sim
SIM_THREADS ?= 4

SIM_CHECKS := tb/adec_exponent_check.v tb/adec_side_info_check.v

$(SIM)/Vadec_tb: $(RTL) $(MACROS) $(CELLS) tb/adec_tb.v $(SIM_CHECKS)
	@mkdir -p $(SIM)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) --top-module adec_tb \
	  -Mdir $(SIM) +define+ADEC_EXPONENT_CHECK +define+ADEC_SIDE_INFO_CHECK tb/adec_tb.v $(SIM_CHECKS) $(RTL) $(MACROS) $(CELLS) \
	  > $(SIM).log 2>&1 || (tail -20 $(SIM).log; false)

sim: $(SIM)/Vadec_tb
	$(SIM)/Vadec_tb +test=$(TEST) +seed=$(SEED) +period_ns=1.111

# Build and run every unit bench with Icarus (UNIT_BENCHES to pick some)
UNIT_OUT ?= $(OUT)/unit
UNIT_BENCHES ?=

unit:
	@UNIT_OUT=$(UNIT_OUT) scripts/unit.sh $(UNIT_BENCHES)

# Run each unit bench on a faulty copy of the RTL, where it must fail
unit-selftest:
	@UNIT_OUT=$(UNIT_OUT)/selftest scripts/unit_selftest.sh

# Continuous integration
# The sign-off function checks run beside the flow, and each part writes a
# log of its own under build/ci. Thread counts are fixed so that the run
# stays within 15 cores: the flow's share goes to synthesis and placement,
# the rest to the function checks, and both to the two checks on the
# placed database once the others are done. Lint, the model test and the
# unit benches take one core each.
CI_OUT           := $(OUT)/ci
CI_FLOW_THREADS  ?= 8
CI_SIGNOFF_CORES ?= 7
CI_LATE_CORES    := $(shell echo $$(( $(CI_FLOW_THREADS) + $(CI_SIGNOFF_CORES) - 1 )))
CI_PARTS         := lint model-test ci-bench place flow-check flow-early unit

.PHONY: $(CI_PARTS:%=ci-part-%)

ci-bench:
	signoff run signoff/adec.toml --only lock,design,bench,mutants,coverage -j $(CI_SIGNOFF_CORES) --out $(OUT)/signoff/ci

# Run every part that can run, then name each part's verdict
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@echo "ci: $(CI_FLOW_THREADS) flow threads, $(CI_SIGNOFF_CORES) sign-off cores, logs in $(CI_OUT)"
	@status=0; start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j 4 $(CI_PARTS:%=ci-part-%) || status=1; \
	echo "ci: $$(( $$(date +%s) - start )) s in all"; \
	for part in $(CI_PARTS); do \
	  if [ -f $(CI_OUT)/$$part.status ]; then echo "ci:   $$part $$(cat $(CI_OUT)/$$part.status)"; \
	  else echo "ci:   $$part not run"; status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	echo "ci: PASS"

# Part commands
# The checks on the placed database take it as built: -o keeps the sub-make
# from walking the stage stamps while the other check walks them too.
CI_RUN_lint       := lint
CI_RUN_model-test := model-test
CI_RUN_ci-bench   := ci-bench
CI_RUN_place      := place FLOW_THREADS=$(CI_FLOW_THREADS)
CI_RUN_flow-check := flow-check -o $(FLOW_BUILD)/3_place.odb
CI_RUN_flow-early := flow-early -o $(FLOW_BUILD)/3_place.odb FLOW_THREADS=$(CI_LATE_CORES)
CI_RUN_unit       := unit

# Stage logs
# A flow stage prints only its verdict line when it fails, so the newest
# stage log is shown as well.
CI_STAGE_LOGS_place := $(FLOW_BUILD)/logs

# Part order
ci-part-flow-check: ci-part-place
ci-part-flow-early: ci-part-place ci-part-ci-bench

# Run one part into its log and show the log's tail if it fails
# Stage and verdict lines are copied out as they come, under the part's name.
CI_PROGRESS := ^(flow|synth|place|check|unit|SIGNOFF|PASS|FAIL|OPEN|N/A)[: ]

$(CI_PARTS:%=ci-part-%): ci-part-%:
	@mkdir -p $(CI_OUT)
	@echo "ci: $* started"
	@start=$$(date +%s); \
	{ $(MAKE) --no-print-directory $(CI_RUN_$*) 2>&1; echo $$? > $(CI_OUT)/$*.exit; } | tee $(CI_OUT)/$*.log \
	  | grep --line-buffered -E '$(CI_PROGRESS)' | while IFS= read -r line; do echo "ci: $* | $$line"; done; \
	took=$$(( $$(date +%s) - start )); \
	if [ "$$(cat $(CI_OUT)/$*.exit)" = 0 ]; then \
	  echo "passed in $$took s" > $(CI_OUT)/$*.status; \
	  echo "ci: $* passed in $$took s"; \
	else \
	  echo "FAILED after $$took s, log $(CI_OUT)/$*.log" > $(CI_OUT)/$*.status; \
	  echo "ci: $* FAILED after $$took s; the last lines of $(CI_OUT)/$*.log:"; \
	  tail -n 40 $(CI_OUT)/$*.log | while IFS= read -r line; do echo "ci: $* ! $$line"; done; \
	  stages="$(CI_STAGE_LOGS_$*)"; \
	  newest=$$([ -n "$$stages" ] && ls -t $$stages/*.log 2>/dev/null | head -n 1); \
	  if [ -n "$$newest" ]; then \
	    echo "ci: $* stopped in $$newest, whose last lines are:"; \
	    tail -n 20 $$newest | while IFS= read -r line; do echo "ci: $* ! $$line"; done; \
	  fi; \
	  exit 1; \
	fi

# Full pass from a clean checkout: layout to GDS, sign-off, then the own checks
# The own checks that read no parasitics of sign-off run beside it, and the
# two that do (clock tree and pointer loop) run after it. Every part runs
# whatever the others' verdicts, and the target fails if any fails.
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, and
# the views are made again after it, so that their copy of the records is
# the one that this run wrote. Sign-off takes 11 cores, and the own checks
# beside it at most 4 (Verilator builds).
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 11
SIGNOFF_LOGS := $(OUT)/signoff

signoff: gds
	@$(MAKE) --no-print-directory -j 3 views
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.exit
	@echo "signoff: sign-off on $(SIGNOFF_CORES) cores, the own checks without its parasitics beside it"
	@status=0; \
	{ $(FLOW_TIME) signoff run signoff/adec.toml $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out $(OUT)/signoff/adec 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/adec.exit; } | tee $(SIGNOFF_LOGS)/adec.log & \
	{ $(FLOW_TIME) $(MAKE) --no-print-directory own-checks-early 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/own_checks_early.exit; } | tee $(SIGNOFF_LOGS)/own_checks_early.log; \
	wait; \
	for part in adec own_checks_early; do \
	  [ "$$(cat $(SIGNOFF_LOGS)/$$part.exit 2>/dev/null)" = 0 ] || { echo "signoff: $$part failed"; status=1; }; \
	done; \
	$(FLOW_TIME) $(MAKE) --no-print-directory views > $(SIGNOFF_LOGS)/views.log 2>&1 \
	  || { tail -20 $(SIGNOFF_LOGS)/views.log; status=1; }; \
	{ $(FLOW_TIME) $(MAKE) --no-print-directory own-checks-late CHECK_SPEF_DIR=$(OUT)/signoff/adec/parasitics 2>&1; \
	  echo $$? > $(SIGNOFF_LOGS)/own_checks_late.exit; } | tee $(SIGNOFF_LOGS)/own_checks_late.log; \
	[ "$$(cat $(SIGNOFF_LOGS)/own_checks_late.exit 2>/dev/null)" = 0 ] || status=1; \
	exit $$status

# Stage times against their budgets, from the logs of the last run
stage-times:
	@python3 scripts/stage_times.py $(OUT)
