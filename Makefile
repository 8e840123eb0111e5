# Blanco-ADEC

LANES  ?= 2
RTL    := $(filter-out rtl/macros/%,$(wildcard rtl/*.v))
MACROS := $(wildcard rtl/macros/*.v)
CELLS  := tb/cells/ICGx2_ASAP7_75t_R.v
OUT    := build

.PHONY: all lint sim bench mutants coverage ci ci-bench signoff clean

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
TEST ?= plain
SEED ?= 1
SIM  := $(OUT)/sim

$(SIM)/Vadec_tb: $(RTL) $(MACROS) $(CELLS) tb/adec_tb.v
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module adec_tb \
	  -Mdir $(SIM) tb/adec_tb.v $(RTL) $(MACROS) $(CELLS) > $(SIM).log 2>&1 || (tail -20 $(SIM).log; false)

sim: $(SIM)/Vadec_tb
	$(SIM)/Vadec_tb +test=$(TEST) +seed=$(SEED) +period_ns=1.111

# Continuous integration: bench, mutants and coverage, then the flow through placement
ci-bench:
	signoff run signoff/adec.toml --only lock,design,bench,mutants,coverage --out $(OUT)/signoff/ci

ci: lint model-test ci-bench place flow-check flow-early

# Full pass from a clean checkout: layout to GDS, sign-off, then the own checks
# Both run whatever the other's verdict, and the target fails if either fails.
signoff: gds views
	@status=0; \
	signoff run signoff/adec.toml --out $(OUT)/signoff/adec || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_SPEF_DIR=$(OUT)/signoff/adec/parasitics || status=1; \
	exit $$status
