# Own checks

CHECK_BUILD ?= $(FLOW_BUILD)
CHECK_OUT ?= $(CHECK_BUILD)/checks
CHECK_DB ?= $(CHECK_BUILD)/6_final.odb
CHECK_CLOCK_DB ?= $(CHECK_DB)
CHECK_FLOORPLAN_DB ?= $(CHECK_BUILD)/2_floorplan.odb
CHECK_NETLIST ?=
CHECK_SPEF_DIR ?=
CHECK_ENV = CHECK_BUILD=$(CHECK_BUILD) CHECK_OUT=$(CHECK_OUT) CHECK_DB=$(CHECK_DB) CHECK_NETLIST=$(CHECK_NETLIST) \
  CHECK_SPEF_DIR=$(CHECK_SPEF_DIR) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) LANES=$(LANES)

CHECK_SCAN_FLUSH = $(CHECK_ENV) scripts/scan_flush.sh
CHECK_RESET_X = CHECK_OUT=$(CHECK_OUT) scripts/reset_x.sh
CHECK_FIGURES = $(CHECK_ENV) scripts/floorplan_figures.sh
CHECK_CLOCK = $(CHECK_ENV) CHECK_DB=$(CHECK_CLOCK_DB) scripts/corners.sh clock scripts/clock_tree.tcl
CHECK_UNPACKER = $(CHECK_ENV) scripts/corners.sh unpacker scripts/unpacker_loop.tcl
CHECK_RTL_UNITS = CHECK_OUT=$(CHECK_OUT) LANES=$(LANES) scripts/rtl_units.sh
CHECK_FIELD_RATE = tb/field_rate.sh rtl $(CHECK_OUT)/field_rate workload plain aht
CHECK_FIELD_RATE_NETLIST = tb/field_rate.sh $(CHECK_BUILD)/6_final.v $(CHECK_OUT)/field_rate_netlist workload

.PHONY: own-checks own-checks-early own-checks-late scan-flush reset-x floorplan-figures clock-tree unpacker-loop rtl-units field-rate field-rate-netlist \
  own-checks-selftest scan-flush-selftest reset-x-selftest floorplan-figures-selftest clock-tree-selftest unpacker-loop-selftest \
  rtl-units-selftest field-rate-selftest pin-table fault-s1 fault-s1-selftest parasitic-correlation power-estimate

# Run every check and name the ones that failed
own-checks:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks-early || failed="$$failed early"; \
	$(MAKE) --no-print-directory own-checks-late || failed="$$failed late"; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Checks that read no parasitics of sign-off, one after another
own-checks-early:
	@failed=""; \
	$(CHECK_SCAN_FLUSH) || failed="$$failed scan-flush"; \
	$(CHECK_RESET_X) || failed="$$failed reset-x"; \
	$(CHECK_FIGURES) || failed="$$failed floorplan-figures"; \
	$(CHECK_RTL_UNITS) || failed="$$failed rtl-units"; \
	$(CHECK_FIELD_RATE) || failed="$$failed field-rate"; \
	$(CHECK_FIELD_RATE_NETLIST) || failed="$$failed field-rate-netlist"; \
	if [ -n "$$failed" ]; then echo "own checks without parasitics: FAIL:$$failed"; exit 1; fi; \
	echo "own checks without parasitics: PASS"

# Checks on sign-off's parasitics, both at once
# Each writes its output to a file, which is shown once both are done.
own-checks-late:
	@mkdir -p $(CHECK_OUT)
	@failed=""; \
	$(CHECK_CLOCK) > $(CHECK_OUT)/clock-tree.out 2>&1 & clock=$$!; \
	$(CHECK_UNPACKER) > $(CHECK_OUT)/unpacker-loop.out 2>&1 & unpacker=$$!; \
	wait $$clock || failed="$$failed clock-tree"; \
	wait $$unpacker || failed="$$failed unpacker-loop"; \
	cat $(CHECK_OUT)/clock-tree.out $(CHECK_OUT)/unpacker-loop.out; \
	if [ -n "$$failed" ]; then echo "own checks on parasitics: FAIL:$$failed"; exit 1; fi; \
	echo "own checks on parasitics: PASS"

# Shift through every scan chain of the final netlist
scan-flush:
	@$(CHECK_SCAN_FLUSH)

# Look for X on the outputs after the shortest reset
reset-x:
	@$(CHECK_RESET_X)

# Judge the floorplan targets, utilization and Vt mix
floorplan-figures:
	@$(CHECK_FIGURES)

# Measure skew and insertion at SS and FF
clock-tree:
	@$(CHECK_CLOCK)

# Judge the routed slack of the bit pointer loop at SS and FF
unpacker-loop:
	@$(CHECK_UNPACKER)

# Prove each unit's RTL equal to the flow's synthesis of it
rtl-units:
	@$(CHECK_RTL_UNITS)

# Fail a stall of the unpacker inside a plain or GAQ run, on the RTL
field-rate:
	@$(CHECK_FIELD_RATE)

# The same on the final netlist, workload only
field-rate-netlist:
	@$(CHECK_FIELD_RATE_NETLIST)

# Compare the placement and global-route estimates with the routed extraction
CORR_BUILD ?= $(CHECK_BUILD)

parasitic-correlation:
	@CORR_BUILD=$(CORR_BUILD) CORR_OUT=$(CHECK_OUT)/correlation scripts/parasitic_correlation.sh

# Estimate the power of one stage's database on the workload at TT
DB ?= $(CHECK_DB)
SPEF ?=
POWER_ESTIMATE_OUT ?= $(OUT)/power_estimate/$(basename $(notdir $(DB)))

power-estimate:
	@POWER_SPEF=$(SPEF) scripts/power_estimate.sh $(DB) $(POWER_ESTIMATE_OUT)

# Plant the S1 fault in a copy of the RTL, which must fail case coupling_off
FAULT_S1_OUT ?= $(OUT)/fault_s1

fault-s1:
	@FAULT_OUT=$(FAULT_S1_OUT) scripts/fault_s1.sh

# Write the pin table of the integration notes from the final database
pin-table:
	@PIN_DB=$(OUT)/adec/6_final.odb PIN_TABLE=doc/pin_table.inc $(FLOW_OPENROAD) scripts/pin_table.tcl

# Run each check on a broken input, where it must fail
CHECK_SCAN_FLUSH_SELFTEST = $(CHECK_ENV) scripts/scan_flush_selftest.sh
CHECK_RESET_X_SELFTEST = CHECK_OUT=$(CHECK_OUT) scripts/reset_x_selftest.sh
CHECK_FIGURES_SELFTEST = $(CHECK_ENV) scripts/floorplan_figures_selftest.sh
CHECK_CLOCK_SELFTEST = $(CHECK_ENV) CHECK_DB=$(CHECK_CLOCK_DB) scripts/timing_selftest.sh clock scripts/clock_tree.tcl CLK 12 \
  "flop insertion .* to unpacker.offset\\[[0-9]*\\]"
CHECK_UNPACKER_SELFTEST = $(CHECK_ENV) scripts/timing_selftest.sh unpacker scripts/unpacker_loop.tcl D 40 \
  "MISS setup slack .* to unpacker.offset\\[[0-9]*\\]"
CHECK_RTL_UNITS_SELFTEST = CHECK_OUT=$(CHECK_OUT) LANES=$(LANES) scripts/rtl_units_selftest.sh
CHECK_FIELD_RATE_SELFTEST = tb/field_rate.sh selftest $(CHECK_OUT)/field_rate_selftest

own-checks-selftest:
	@failed=""; \
	$(CHECK_SCAN_FLUSH_SELFTEST) || failed="$$failed scan-flush"; \
	$(CHECK_RESET_X_SELFTEST) || failed="$$failed reset-x"; \
	$(CHECK_FIGURES_SELFTEST) || failed="$$failed floorplan-figures"; \
	$(CHECK_CLOCK_SELFTEST) || failed="$$failed clock-tree"; \
	$(CHECK_UNPACKER_SELFTEST) || failed="$$failed unpacker-loop"; \
	$(CHECK_RTL_UNITS_SELFTEST) || failed="$$failed rtl-units"; \
	$(CHECK_FIELD_RATE_SELFTEST) || failed="$$failed field-rate"; \
	if [ -n "$$failed" ]; then echo "own checks selftest: FAIL:$$failed"; exit 1; fi; \
	echo "own checks selftest: PASS"

scan-flush-selftest:
	@$(CHECK_SCAN_FLUSH_SELFTEST)

reset-x-selftest:
	@$(CHECK_RESET_X_SELFTEST)

floorplan-figures-selftest:
	@$(CHECK_FIGURES_SELFTEST)

clock-tree-selftest:
	@$(CHECK_CLOCK_SELFTEST)

unpacker-loop-selftest:
	@$(CHECK_UNPACKER_SELFTEST)

rtl-units-selftest:
	@$(CHECK_RTL_UNITS_SELFTEST)

field-rate-selftest:
	@$(CHECK_FIELD_RATE_SELFTEST)

fault-s1-selftest:
	@FAULT_OUT=$(FAULT_S1_OUT) scripts/fault_s1_selftest.sh
