# Physical flow
# Each stage reruns only when the content of its inputs changes: a stage's
# .md5 file is rewritten only when the checksums differ, so its date moves
# only then.

LANES ?= 2
FLOW_BUILD := build/adec
FLOW_RUN ?=
# Every stage log ends with the tool's wall time and peak memory
FLOW_TIME = /usr/bin/time -f 'time: wall %e s, peak %M kB'
FLOW_OPENROAD = $(FLOW_RUN) $(FLOW_TIME) openroad -no_init -exit
FLOW_YOSYS = $(FLOW_RUN) $(FLOW_TIME) yosys
FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(FLOW_RTL)),)
FLOW_RTL := $(filter-out rtl/macros/%,$(wildcard rtl/*.v))
endif
FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
FLOW_LIBS := $(foreach group,AO_%_211120 INVBUF_%_220122 OA_%_211120 SEQ_%_220123 SIMPLE_%_211120,\
  $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF TT,asap7sc7p5t_$(subst %,$(vt)_$(corner)_nldm,$(group)).lib)))

.PHONY: synth floorplan scan pdn global_place place cts global_route route extract eco final gds views views-check views-check-selftest \
  flow-check flow-early lanes FORCE

synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
scan: $(FLOW_BUILD)/2_scan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
global_place: $(FLOW_BUILD)/3_1_global.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
global_route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
extract: $(FLOW_BUILD)/5_3_route.spef
eco: $(FLOW_BUILD)/5_6_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds
FLOW_VIEWS := adec.gds adec.v adec.lef signoff.csv final_timing.txt \
  $(foreach corner,SS FF,adec_$(corner).lib adec_$(corner)_early.lib adec_$(corner).spef adec_func_$(corner).sdc adec_shift_$(corner).sdc)
views: $(FLOW_VIEWS:%=$(FLOW_BUILD)/views/%) $(FLOW_BUILD)/views/readback.txt

# Write a stamp of the prerequisites' content and of $(1)
define flow_stamp
	@mkdir -p $(dir $@)logs
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run-time copies of the kit's Liberty files, unpacked
$(FLOW_BUILD)/lib/done:
	@mkdir -p $(dir $@)
	@echo "flow: unpacking Liberty files"
	@for name in $(FLOW_LIBS); do \
	  if [ -f $(FLOW_PLATFORM)/lib/NLDM/$$name.gz ]; then gunzip -c $(FLOW_PLATFORM)/lib/NLDM/$$name.gz > $(dir $@)$$name; \
	  else cp $(FLOW_PLATFORM)/lib/NLDM/$$name $(dir $@)$$name; fi; done
	@touch $@

# Synthesis
$(FLOW_BUILD)/1_synth.md5: $(FLOW_RTL) flow/synth.tcl flow/config.tcl FORCE
	$(call flow_stamp,LANES=$(LANES))

$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/1_synth.md5 $(FLOW_BUILD)/lib/done
	@echo "flow: synthesis, LANES = $(LANES)"
	@RTL_FILES="$(FLOW_RTL)" LANES=$(LANES) $(FLOW_YOSYS) -c flow/synth.tcl > $(FLOW_BUILD)/logs/1_synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@grep "^synth:" $(FLOW_BUILD)/logs/1_synth.log

# Floorplan, scan flops and power grid
$(FLOW_BUILD)/2_floorplan.md5: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/pins.tcl flow/config.tcl FORCE
	$(call flow_stamp,LANES=$(LANES))

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/2_floorplan.md5
	@echo "flow: floorplan"
	@LANES=$(LANES) $(FLOW_OPENROAD) flow/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/2_floorplan.log; exit 1; }
	@grep "^floorplan:" $(FLOW_BUILD)/logs/2_floorplan.log

$(FLOW_BUILD)/2_scan.md5: $(FLOW_BUILD)/2_floorplan.odb flow/scan.tcl flow/config.tcl FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/2_scan.md5
	@echo "flow: scan flops"
	@$(FLOW_OPENROAD) flow/scan.tcl > $(FLOW_BUILD)/logs/2_scan.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/2_scan.log; exit 1; }
	@grep "^scan:" $(FLOW_BUILD)/logs/2_scan.log

$(FLOW_BUILD)/2_pdn.md5: $(FLOW_BUILD)/2_scan.odb flow/pdn.tcl flow/config.tcl FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/2_pdn.odb: $(FLOW_BUILD)/2_pdn.md5
	@echo "flow: power grid"
	@$(FLOW_OPENROAD) flow/pdn.tcl > $(FLOW_BUILD)/logs/2_pdn.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/2_pdn.log; exit 1; }
	@grep "^pdn:\|PSM-0040" $(FLOW_BUILD)/logs/2_pdn.log

# Placement
# The global stage holds the checks that CI needs: the SDC read without a
# warning, check_setup, legal macros and connected supplies.
$(FLOW_BUILD)/3_1_global.md5: $(FLOW_BUILD)/2_pdn.odb flow/global_place.tcl flow/pins.tcl flow/config.tcl constraints/func.sdc FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/3_1_global.odb: $(FLOW_BUILD)/3_1_global.md5
	@echo "flow: global placement"
	@$(FLOW_OPENROAD) flow/global_place.tcl > $(FLOW_BUILD)/logs/3_1_global.log 2>&1 \
	  || { grep "^place:\|ERROR" $(FLOW_BUILD)/logs/3_1_global.log | tail -40; exit 1; }
	@grep "^place:" $(FLOW_BUILD)/logs/3_1_global.log

$(FLOW_BUILD)/3_place.md5: $(FLOW_BUILD)/3_1_global.odb flow/place.tcl flow/config.tcl constraints/func.sdc FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/3_place.md5
	@echo "flow: repair and detailed placement"
	@$(FLOW_OPENROAD) flow/place.tcl > $(FLOW_BUILD)/logs/3_place.log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/logs/3_place.log; exit 1; }
	@grep "^place:\|^wns\|^tns\|^worst" $(FLOW_BUILD)/logs/3_place.log

# Clock tree
$(FLOW_BUILD)/4_cts.md5: $(FLOW_BUILD)/3_place.odb flow/cts.tcl flow/clock_balance.tcl flow/scan_order.tcl flow/corners.tcl flow/config.tcl constraints/func.sdc FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/4_cts.md5
	@echo "flow: clock tree"
	@BUILD_DIR=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/cts.tcl > $(FLOW_BUILD)/logs/4_cts.log 2>&1 \
	  || { grep "^cts:\|ERROR" $(FLOW_BUILD)/logs/4_cts.log | tail -40; exit 1; }
	@grep "^cts:" $(FLOW_BUILD)/logs/4_cts.log

# Routing
$(FLOW_BUILD)/5_1_grt.md5: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/corners.tcl flow/config.tcl constraints/func.sdc FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/5_1_grt.md5
	@echo "flow: global route"
	@BUILD_DIR=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/global_route.tcl > $(FLOW_BUILD)/logs/5_1_grt.log 2>&1 \
	  || { grep "^grt:\|ERROR" $(FLOW_BUILD)/logs/5_1_grt.log | tail -40; exit 1; }
	@grep "^grt:" $(FLOW_BUILD)/logs/5_1_grt.log

$(FLOW_BUILD)/5_2_route.md5: $(FLOW_BUILD)/5_1_grt.odb flow/detail_route.tcl flow/config.tcl FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_2_route.md5
	@echo "flow: detailed route"
	@BUILD_DIR=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/detail_route.tcl > $(FLOW_BUILD)/logs/5_2_route.log 2>&1 \
	  || { grep "^route:\|ERROR" $(FLOW_BUILD)/logs/5_2_route.log | tail -40; exit 1; }
	@grep "^route:" $(FLOW_BUILD)/logs/5_2_route.log

# Routed ECO
# Round 1 repairs the routed design and routes every net again if a cell
# changed. Round 2 routes again only if round 1 left a violation, and
# otherwise moves cells to a slower Vt without routing. Each
# round reads parasitics extracted in a session of its own, since extraction
# drops the router's patches from the database in memory.
$(FLOW_BUILD)/5_3_route.md5: $(FLOW_BUILD)/5_2_route.odb flow/extract.tcl flow/config.tcl FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/5_3_route.spef: $(FLOW_BUILD)/5_3_route.md5
	@echo "flow: routed parasitics"
	@BUILD_DIR=$(FLOW_BUILD) ECO_ROUND=1 $(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_BUILD)/logs/5_3_extract.log 2>&1 \
	  || { grep "^extract:\|ERROR" $(FLOW_BUILD)/logs/5_3_extract.log | tail -40; exit 1; }
	@grep "^extract:" $(FLOW_BUILD)/logs/5_3_extract.log

FLOW_ECO_INPUTS := flow/eco.tcl flow/recover.tcl flow/reroute.tcl flow/corners.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc

$(FLOW_BUILD)/5_4_eco.md5: $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_3_route.spef $(FLOW_ECO_INPUTS) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_4_eco.md5
	@echo "flow: routed ECO, round 1"
	@BUILD_DIR=$(FLOW_BUILD) ECO_ROUND=1 $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/logs/5_4_eco.log 2>&1 \
	  || { grep "^eco:\|ERROR" $(FLOW_BUILD)/logs/5_4_eco.log | tail -40; exit 1; }
	@grep "^eco:" $(FLOW_BUILD)/logs/5_4_eco.log

$(FLOW_BUILD)/5_5_eco.md5: $(FLOW_BUILD)/5_4_eco.odb flow/extract.tcl flow/config.tcl FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/5_5_eco.spef: $(FLOW_BUILD)/5_5_eco.md5
	@echo "flow: parasitics after round 1"
	@BUILD_DIR=$(FLOW_BUILD) ECO_ROUND=2 $(FLOW_OPENROAD) flow/extract.tcl > $(FLOW_BUILD)/logs/5_5_extract.log 2>&1 \
	  || { grep "^extract:\|ERROR" $(FLOW_BUILD)/logs/5_5_extract.log | tail -40; exit 1; }
	@grep "^extract:" $(FLOW_BUILD)/logs/5_5_extract.log

$(FLOW_BUILD)/5_6_eco.md5: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/5_5_eco.spef $(FLOW_ECO_INPUTS) FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/5_6_eco.odb: $(FLOW_BUILD)/5_6_eco.md5
	@echo "flow: routed ECO, round 2"
	@BUILD_DIR=$(FLOW_BUILD) ECO_ROUND=2 $(FLOW_OPENROAD) flow/eco.tcl > $(FLOW_BUILD)/logs/5_6_eco.log 2>&1 \
	  || { grep "^eco:\|ERROR" $(FLOW_BUILD)/logs/5_6_eco.log | tail -40; exit 1; }
	@grep "^eco:" $(FLOW_BUILD)/logs/5_6_eco.log

# Fill, extraction and final reports
$(FLOW_BUILD)/6_final.md5: $(FLOW_BUILD)/5_6_eco.odb flow/finish.tcl flow/corners.tcl flow/config.tcl constraints/func.sdc FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.md5
	@echo "flow: fill and final reports"
	@BUILD_DIR=$(FLOW_BUILD) $(FLOW_OPENROAD) flow/finish.tcl > $(FLOW_BUILD)/logs/6_final.log 2>&1 \
	  || { grep "^final:\|ERROR" $(FLOW_BUILD)/logs/6_final.log | tail -40; exit 1; }
	@grep "^final:" $(FLOW_BUILD)/logs/6_final.log

# Stream out
# KLayout reads the LEF paths of its technology file from the DEF's folder,
# and a path that misses costs the layout its vias with only a warning, so
# the file is written beside the DEF. The kit ships no layout for its SRAMs.
# Only two warnings pass: the DEF's placement blockages have no layer in the
# map, and KLayout reads in the technology's finer unit.
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x256 fakeram7_2048x39 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_GDS = $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	@echo "flow: GDS"
	@$(FLOW_RUN) $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_PLATFORM)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt \
	  --lef-files $(FLOW_LEFS) --reference-dir $(FLOW_BUILD)
	@GDS_ALLOW_EMPTY='fake.*' $(FLOW_RUN) $(FLOW_TIME) klayout -zz -rd design_name=adec \
	  -rd in_def=$(FLOW_BUILD)/6_final.def -rd in_files="$(FLOW_GDS)" -rd seal_file= \
	  -rd out_file=$(@:.gds=.partial.gds) -rd tech_file=$(FLOW_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/6_gds.log; exit 1; }
	@if grep -i "warn" $(FLOW_BUILD)/logs/6_gds.log \
	  | grep -v "GDS_ALLOW_EMPTY\|DEF UNITS does not match reader DBU\|purpose 'BLK' - layer is ignored"; then \
	  echo "flow: the stream-out warned"; exit 1; fi
	@mv $(@:.gds=.partial.gds) $@
	@echo "gds: $@ written, $$(grep -c 'ignored. Matches GDS_ALLOW_EMPTY' $(FLOW_BUILD)/logs/6_gds.log) SRAM cells left empty"

# Hand-off views
# A session loads one corner only, so the abstract and each corner run on their own.
$(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/reports/final_timing.txt: $(FLOW_BUILD)/6_final.odb ;

$(FLOW_BUILD)/7_views.md5: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.spef flow/views.tcl flow/config.tcl constraints/func.sdc constraints/shift.sdc FORCE
	$(call flow_stamp)

$(FLOW_BUILD)/views/adec.lef: $(FLOW_BUILD)/7_views.md5
	@echo "flow: LEF abstract"
	@BUILD_DIR=$(FLOW_BUILD) VIEW_CORNER=none $(FLOW_OPENROAD) flow/views.tcl > $(FLOW_BUILD)/logs/7_views_abstract.log 2>&1 \
	  || { grep "^views:\|ERROR" $(FLOW_BUILD)/logs/7_views_abstract.log | tail -40; exit 1; }
	@grep "^views:" $(FLOW_BUILD)/logs/7_views_abstract.log

$(FLOW_BUILD)/views/adec_%.lib $(FLOW_BUILD)/views/adec_%_early.lib $(FLOW_BUILD)/views/adec_%.spef \
  $(FLOW_BUILD)/views/adec_func_%.sdc $(FLOW_BUILD)/views/adec_shift_%.sdc: $(FLOW_BUILD)/7_views.md5
	@echo "flow: timing views at $*"
	@for step in drive model; do \
	  log=$(FLOW_BUILD)/logs/7_views_$*_$$step.log; \
	  BUILD_DIR=$(FLOW_BUILD) VIEW_CORNER=$* VIEW_STEP=$$step $(FLOW_OPENROAD) flow/views.tcl > $$log 2>&1 \
	    || { grep "^views:\|ERROR" $$log | tail -40; exit 1; }; \
	  grep "^views:" $$log; \
	done

# Layout, netlist and run record, copied as they are
define views_copy
	@mkdir -p $(dir $@)
	@cp $< $@.new && mv $@.new $@
	@echo "views: $(notdir $@) copied from $<"
endef

$(FLOW_BUILD)/views/adec.gds: $(FLOW_BUILD)/6_final.gds
	$(views_copy)

$(FLOW_BUILD)/views/adec.v: $(FLOW_BUILD)/6_final.v
	$(views_copy)

$(FLOW_BUILD)/views/signoff.csv: runs/signoff.csv
	$(views_copy)

$(FLOW_BUILD)/views/final_timing.txt: $(FLOW_BUILD)/reports/final_timing.txt
	$(views_copy)

# Read the views back
# VIEWS_DIR and VIEWS_OUT point the check at other views and keep its files
# apart. VIEWS_CORNERS and VIEWS_MODES narrow it.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_OUT ?= $(FLOW_BUILD)/views_check
VIEWS_CORNERS ?= SS FF
VIEWS_MODES ?= func shift
VIEWS_CHECK = BUILD_DIR=$(FLOW_BUILD) VIEWS_DIR=$(VIEWS_DIR) VIEWS_OUT=$(VIEWS_OUT) \
  VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" $(FLOW_OPENROAD) flow/views_check.tcl

$(FLOW_BUILD)/views/readback.txt: $(FLOW_VIEWS:%=$(FLOW_BUILD)/views/%) flow/views_check.tcl
	@echo "flow: views read back"
	@$(VIEWS_CHECK) > $(FLOW_BUILD)/logs/7_readback.log 2>&1 \
	  || { grep "^views-check:\|ERROR" $(FLOW_BUILD)/logs/7_readback.log | tail -40; exit 1; }
	@grep "^views-check:" $(FLOW_BUILD)/logs/7_readback.log
	@cp $(VIEWS_OUT)/readback.txt $@

views-check:
	@$(VIEWS_CHECK)

# Run the check on broken views, where it must fail
# A truncated SS model must fail to read, and an FF early model that holds
# the late tables must read better than the netlist at the outputs.
VIEWS_SELFTEST = $(VIEWS_OUT)/selftest

views-check-selftest:
	@rm -rf $(VIEWS_SELFTEST)
	@mkdir -p $(VIEWS_SELFTEST)/truncated $(VIEWS_SELFTEST)/late
	@for file in $(FLOW_VIEWS); do \
	  ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_SELFTEST)/truncated/$$file; \
	  ln -s $(abspath $(VIEWS_DIR))/$$file $(VIEWS_SELFTEST)/late/$$file; \
	done
	@rm $(VIEWS_SELFTEST)/truncated/adec_SS.lib
	@head -c $$(( $$(wc -c < $(VIEWS_DIR)/adec_SS.lib) / 2 )) $(VIEWS_DIR)/adec_SS.lib > $(VIEWS_SELFTEST)/truncated/adec_SS.lib
	@rm $(VIEWS_SELFTEST)/late/adec_FF_early.lib
	@sed 's/^library (adec_FF) {/library (adec_FF_early) {/' $(VIEWS_DIR)/adec_FF.lib > $(VIEWS_SELFTEST)/late/adec_FF_early.lib
	@echo "views-check-selftest: truncated adec_SS.lib"
	@if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_SELFTEST)/truncated \
	  VIEWS_OUT=$(VIEWS_SELFTEST)/truncated/out > $(VIEWS_SELFTEST)/truncated.log 2>&1; then \
	  echo "views-check-selftest: FAIL, the check passed a truncated model"; exit 1; fi
	@grep "^views-check: FAIL" $(VIEWS_SELFTEST)/truncated.log
	@grep -q "adec_SS.lib does not read" $(VIEWS_SELFTEST)/truncated.log \
	  || { echo "views-check-selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "views-check-selftest: late tables in adec_FF_early.lib"
	@if $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_SELFTEST)/late VIEWS_OUT=$(VIEWS_SELFTEST)/late/out \
	  VIEWS_CORNERS=FF VIEWS_MODES=func > $(VIEWS_SELFTEST)/late.log 2>&1; then \
	  echo "views-check-selftest: FAIL, the check passed late tables as early ones"; exit 1; fi
	@grep "^views-check: FAIL\|early" $(VIEWS_SELFTEST)/late.log
	@grep -q "^views-check: FAIL, FF func, the model reads .* better" $(VIEWS_SELFTEST)/late.log \
	  || { echo "views-check-selftest: FAIL, the check failed for another reason"; exit 1; }
	@echo "views-check-selftest: PASS"

# Floorplan and scan targets
flow-check: $(FLOW_BUILD)/3_place.odb
	LANES=$(LANES) $(FLOW_OPENROAD) flow/check_floorplan.tcl

# Constraints and taps before routing
flow-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/adec.toml --early $(FLOW_BUILD)/3_place.odb --out build/signoff/early $(if $(FLOW_THREADS),-j $(FLOW_THREADS))

# Cell counts for one, two and three lanes
lanes: $(FLOW_BUILD)/lib/done
	@mkdir -p $(FLOW_BUILD)/lanes $(FLOW_BUILD)/reports
	@echo "flow: synthesis with LANES = 1, 2 and 3"
	@for count in 1 2 3; do \
	  RTL_FILES="$(FLOW_RTL)" LANES=$$count NETLIST=$(FLOW_BUILD)/lanes/synth_$$count.v \
	    STAT_REPORT=$(FLOW_BUILD)/lanes/stat_$$count.txt \
	    $(FLOW_YOSYS) -c flow/synth.tcl > $(FLOW_BUILD)/lanes/synth_$$count.log 2>&1 & \
	done; wait
	@{ echo "lanes cells area_um2"; for count in 1 2 3; do \
	  grep "^synth: cells" $(FLOW_BUILD)/lanes/synth_$$count.log \
	    | sed "s/^synth: cells \([0-9]*\), area \([0-9.]*\) um2/$$count \1 \2/"; \
	  done; } | tee $(FLOW_BUILD)/reports/lanes.txt
	@test $$(wc -l < $(FLOW_BUILD)/reports/lanes.txt) -eq 4 || { echo "flow: a lane count failed to synthesize"; exit 1; }
