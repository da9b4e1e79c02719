export LANES THREADS BUILD DESIGN_JSON
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -exit
YOSYS := yosys

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
COMMON := flow/settings.tcl flow/scripts/load.tcl flow/scripts/corner.tcl flow/sdc/silverbell_eq_func.sdc
PLACE_COMMON := $(COMMON) flow/place_settings.tcl flow/scripts/sram_nets.tcl flow/scripts/ties.tcl flow/scripts/macro_diodes.tcl
# the shift constraints are read only by the mode reports, which list them among their own inputs
SHIFT_SDC := flow/sdc/silverbell_eq_shift.sdc
SOURCES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

NETLIST := $(BUILD)/synth/silverbell_eq.v
FLOORPLAN := $(BUILD)/2_1_floorplan.odb
PDN := $(BUILD)/2_4_pdn.odb
GLOBAL_PLACE := $(BUILD)/3_1_global_place.odb
PLACE := $(BUILD)/3_place.odb

# the slice and scan stages will read the floorplan and hand the grid their own database, and chain
# stitching will sit between global and detailed placement the same way
PDN_INPUT ?= $(BUILD)/2_3_slices.odb
PLACE_INPUT ?= $(BUILD)/3_2_scan_stitch.odb
export PDN_INPUT PLACE_INPUT

.PHONY: synth floorplan pdn global-place place flow-ci FORCE
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
pdn: $(PDN)
global-place: $(GLOBAL_PLACE)
place: $(BUILD)/reports/3_place.done
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py $(PLACE)
	$(MAKE) --no-print-directory check-slices STAGE=3_place
	$(MAKE) --no-print-directory check-scan STAGE=3_place
	$(MAKE) --no-print-directory scan-shift STAGE=3_place
flow-ci: $(BUILD)/3_2_scan_stitch.odb
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py $(BUILD)/3_2_scan_stitch.odb
	$(MAKE) --no-print-directory check-scan STAGE=3_2_scan_stitch

# a stage runs again only when the content of its inputs or settings changes, not their dates
# $(call stamp,NAME,FILES,VALUES)
define stamp
$(STAMPS)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call run,LOG,COMMAND)
run = mkdir -p $(LOGS) $(BUILD)/reports && { $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }; }

$(eval $(call stamp,synth,$(DESIGN_JSON) $(SOURCES) flow/scripts/synth.tcl flow/settings.tcl,LANES=$(LANES)))
$(NETLIST): $(STAMPS)/synth.sha
	$(call run,1_synth,$(YOSYS) -c flow/scripts/synth.tcl)
	@cat $(BUILD)/synth/summary.txt

$(eval $(call stamp,floorplan,$(NETLIST) $(COMMON) flow/scripts/floorplan.tcl flow/scripts/pins.tcl))
$(FLOORPLAN): $(STAMPS)/floorplan.sha
	$(call run,2_1_floorplan,$(OPENROAD) flow/scripts/floorplan.tcl)

$(eval $(call stamp,pdn,$(PDN_INPUT) $(COMMON) flow/scripts/pdn.tcl))
$(PDN): $(STAMPS)/pdn.sha
	$(call run,2_4_pdn,$(OPENROAD) flow/scripts/pdn.tcl)

$(eval $(call stamp,global_place,$(PDN) $(PLACE_COMMON) flow/scripts/global_place.tcl flow/scripts/pins.tcl))
$(GLOBAL_PLACE): $(STAMPS)/global_place.sha
	$(call run,3_1_global_place,$(OPENROAD) flow/scripts/global_place.tcl)

$(eval $(call stamp,place,$(PLACE_INPUT) $(PLACE_COMMON) flow/scripts/repair.tcl flow/scripts/detail_place.tcl))
$(PLACE): $(STAMPS)/place.sha
	$(call run,3_place,$(OPENROAD) flow/scripts/detail_place.tcl)
	@grep -E "^worst slack|^Design area" $(LOGS)/3_place.log

$(eval $(call stamp,place_reports,$(PLACE) $(COMMON) $(SHIFT_SDC) flow/scripts/report_mode.tcl flow/scripts/image.tcl))
$(BUILD)/reports/3_place.done: $(STAMPS)/place_reports.sha
	$(call run,3_place_func,MODE=func STAGE=3_place $(OPENROAD) flow/scripts/report_mode.tcl)
	$(call run,3_place_shift,MODE=shift STAGE=3_place $(OPENROAD) flow/scripts/report_mode.tcl)
	$(call run,3_place_image,QT_QPA_PLATFORM=offscreen STAGE=3_place $(OPENROAD) flow/scripts/image.tcl)
	@grep -hE "^(func|shift) " $(LOGS)/3_place_func.log $(LOGS)/3_place_shift.log
	@touch $@

SCAN_REPLACE := $(BUILD)/2_2_scan_replace.odb
SLICES := $(BUILD)/2_3_slices.odb
SCAN_STITCH := $(BUILD)/3_2_scan_stitch.odb

$(eval $(call stamp,scan_replace,$(FLOORPLAN) $(COMMON) flow/scripts/scan_replace.tcl))
$(SCAN_REPLACE): $(STAMPS)/scan_replace.sha
	$(call run,2_2_scan_replace,$(OPENROAD) flow/scripts/scan_replace.tcl)

$(eval $(call stamp,slices,$(SCAN_REPLACE) $(COMMON) flow/slices_settings.tcl flow/scripts/slices.tcl,LANES=$(LANES)))
$(SLICES): $(STAMPS)/slices.sha
	$(call run,2_3_slices,$(OPENROAD) flow/scripts/slices.tcl)

$(eval $(call stamp,scan_stitch,$(GLOBAL_PLACE) $(COMMON) flow/scripts/scan_stitch.tcl))
$(SCAN_STITCH): $(STAMPS)/scan_stitch.sha
	$(call run,3_2_scan_stitch,$(OPENROAD) flow/scripts/scan_stitch.tcl)

# scan and slice checks on a stage's database, for example make check-scan STAGE=3_place
STAGE ?= 3_place
.PHONY: check-scan check-slices scan-shift
check-scan: $(BUILD)/$(STAGE).odb
	$(call run,$(STAGE)_check_scan,STAGE=$(STAGE) $(OPENROAD) flow/scripts/check_scan.tcl)
	@tail -n 2 $(LOGS)/$(STAGE)_check_scan.log
check-slices: $(BUILD)/$(STAGE).odb
	$(call run,$(STAGE)_check_slices,STAGE=$(STAGE) $(OPENROAD) flow/scripts/check_slices.tcl)
	@tail -n 2 $(LOGS)/$(STAGE)_check_slices.log
scan-shift: $(BUILD)/$(STAGE).odb
	python3 tests/scan/run_shift.py $(BUILD) $(STAGE)
# the diode check beside the SRAMs' pins on a stage's database, for example make check-diodes STAGE=5_8_closing_eco
.PHONY: check-diodes
check-diodes: $(BUILD)/$(STAGE).odb
	$(call diode_check,$(STAGE))

.DELETE_ON_ERROR:

# clock tree and routing
CLOCK_COMMON := $(COMMON) flow/clock_settings.tcl flow/scripts/repair.tcl
ROUTE_COMMON := $(CLOCK_COMMON) flow/route_settings.tcl
FINISH_COMMON := $(ROUTE_COMMON) flow/finish_settings.tcl flow/scripts/routing.tcl
CTS := $(BUILD)/4_cts.odb
.PHONY: cts
cts: $(CTS)

$(eval $(call stamp,cts,$(PLACE) $(CLOCK_COMMON) flow/scripts/clock_slew.tcl flow/scripts/clock_balance.tcl flow/scripts/cts.tcl))
$(CTS): $(STAMPS)/cts.sha
	$(call run,4_cts,$(OPENROAD) flow/scripts/cts.tcl)
	@grep -E "^worst slack|^tns|^Design area|^clock balance|Path depth" $(LOGS)/4_cts.log
	@# the tree on placement parasitics at slow, for the record: the clock report judges the routed tree
	-@STAGE=4_cts CORNER=slow $(OPENROAD) flow/scripts/report_clocks.tcl > $(LOGS)/4_cts_clocks_slow.log 2>&1
	@grep -E "^core_clk |^fabric_clk |tree pins over|spread over" $(LOGS)/4_cts_clocks_slow.log || true

GLOBAL_ROUTE := $(BUILD)/5_1_global_route.odb
ROUTE := $(BUILD)/5_route.odb
FINAL := $(BUILD)/final/silverbell_eq.odb
GDS := $(BUILD)/final/silverbell_eq.gds
.PHONY: global-route route final gds
global-route: $(GLOBAL_ROUTE)
route: $(ROUTE)
final: $(FINAL)
gds: $(GDS)

# the diode check beside the SRAMs' pins on a stage's database; the stage fails with it
# $(call diode_check,STAGE)
define diode_check
	$(call run,$(1)_check_diodes,STAGE=$(1) $(OPENROAD) flow/scripts/check_macro_diodes.tcl)
	@tail -n 3 $(LOGS)/$(1)_check_diodes.log
endef
MACRO_DIODES := flow/scripts/ties.tcl flow/scripts/macro_diodes.tcl

$(eval $(call stamp,global_route,$(CTS) $(ROUTE_COMMON) $(MACRO_DIODES) flow/scripts/routing.tcl flow/scripts/global_route.tcl \
  flow/scripts/congestion_summary.py))
$(GLOBAL_ROUTE): $(STAMPS)/global_route.sha
	$(call run,5_1_global_route,QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/scripts/global_route.tcl)
	$(call diode_check,5_1_global_route)
	python3 flow/scripts/congestion_summary.py $(BUILD)/reports/5_1_congestion.csv > $(BUILD)/reports/5_1_congestion.txt
	@head -4 $(BUILD)/reports/5_1_congestion.txt
	@grep -E "^worst slack|^tns|^Design area" $(LOGS)/5_1_global_route.log

$(eval $(call stamp,route,$(GLOBAL_ROUTE) $(FINISH_COMMON) flow/scripts/detail_route.tcl))
$(ROUTE): $(STAMPS)/route.sha
	$(call run,5_2_route,$(OPENROAD) flow/scripts/detail_route.tcl)
	@grep -E "^antenna round|Total number of violations" $(LOGS)/5_2_route.log | tail -4

# the slice check on an ECO stage's own database; the stage fails with it
# $(call slice_check,STAGE)
define slice_check
	$(call run,$(1)_check_slices,STAGE=$(1) $(OPENROAD) flow/scripts/check_slices.tcl)
	@tail -n 2 $(LOGS)/$(1)_check_slices.log
endef

# a routed stage's extraction and its timing in both modes on it
# $(call routed_reports,STAGE)
define routed_reports
	$(call run,$(1)_extract,STAGE=$(1) $(OPENROAD) flow/scripts/extract.tcl)
	$(call run,$(1)_func,MODE=func STAGE=$(1) SPEF=$(BUILD)/$(1).spef $(OPENROAD) flow/scripts/report_mode.tcl)
	$(call run,$(1)_shift,MODE=shift STAGE=$(1) SPEF=$(BUILD)/$(1).spef $(OPENROAD) flow/scripts/report_mode.tcl)
	@grep -hE "^(func|shift) " $(LOGS)/$(1)_func.log $(LOGS)/$(1)_shift.log
endef

ECO := $(BUILD)/5_3_eco.odb
.PHONY: eco
eco: $(ECO)

# the repair starts from the routed database, unless a run names another routed stage of this folder
ECO_INPUT ?= $(ROUTE)
ECO_SPEF := $(basename $(ECO_INPUT)).spef
export ECO_INPUT
$(eval $(call stamp,route_extract,$(ECO_INPUT) $(FINISH_COMMON) flow/scripts/extract.tcl))
$(ECO_SPEF): $(STAMPS)/route_extract.sha
	$(call run,$(basename $(notdir $(ECO_INPUT)))_extract,STAGE=$(basename $(notdir $(ECO_INPUT))) $(OPENROAD) flow/scripts/extract.tcl)

$(eval $(call stamp,eco,$(ECO_INPUT) $(ECO_SPEF) $(FINISH_COMMON) $(SHIFT_SDC) flow/eco_settings.tcl flow/scripts/eco.tcl flow/scripts/report_mode.tcl))
$(ECO): $(STAMPS)/eco.sha
	$(call run,5_3_eco,$(OPENROAD) flow/scripts/eco.tcl)
	@grep -E "^eco:|^antenna round|^worst slack|^tns|^Design area" $(LOGS)/5_3_eco.log | tail -8
	$(call slice_check,5_3_eco)
	$(call routed_reports,5_3_eco)

# the electrical repair comes last, on the routed repair's extraction
ELECTRICAL := $(BUILD)/5_4_electrical.odb
.PHONY: electrical
electrical: $(ELECTRICAL)
$(eval $(call stamp,electrical,$(ECO) $(FINISH_COMMON) $(SHIFT_SDC) flow/eco_settings.tcl flow/scripts/electrical.tcl flow/scripts/report_mode.tcl))
$(ELECTRICAL): $(STAMPS)/electrical.sha
	$(call run,5_4_electrical,$(OPENROAD) flow/scripts/electrical.tcl)
	@grep -E "^electrical:|^antenna round" $(LOGS)/5_4_electrical.log
	$(call slice_check,5_4_electrical)
	$(call routed_reports,5_4_electrical)
	@grep -c VIOLATED $(BUILD)/reports/5_4_electrical_*_electrical.rpt || true

# the last ECO resizes the cells that still slew on failing paths, on the last repair's extraction
$(BUILD)/5_4_electrical.spef: $(ELECTRICAL)
	@test -f $@
UPSIZE := $(BUILD)/5_5_upsize.odb
.PHONY: upsize
upsize: $(UPSIZE)
$(eval $(call stamp,upsize,$(ELECTRICAL) $(BUILD)/5_4_electrical.spef $(FINISH_COMMON) $(SHIFT_SDC) flow/eco_settings.tcl \
  flow/scripts/upsize.tcl flow/scripts/report_mode.tcl))
$(UPSIZE): $(STAMPS)/upsize.sha
	$(call run,5_5_upsize,$(OPENROAD) flow/scripts/upsize.tcl)
	@grep -E "^upsize|^antenna round" $(LOGS)/5_5_upsize.log
	$(call slice_check,5_5_upsize)
	$(call routed_reports,5_5_upsize)
	@grep -c VIOLATED $(BUILD)/reports/5_5_upsize_*_electrical.rpt || true

# the clock tree nets that detour round the SRAMs are routed again, with TopMetal1 open to them
$(BUILD)/5_5_upsize.spef: $(UPSIZE)
	@test -f $@
CLOCK_ROUTE := $(BUILD)/5_6_clock_route.odb
.PHONY: clock-route
clock-route: $(CLOCK_ROUTE)
$(eval $(call stamp,clock_route,$(UPSIZE) $(BUILD)/5_5_upsize.spef $(FINISH_COMMON) $(SHIFT_SDC) flow/eco_settings.tcl \
  flow/scripts/nets.tcl flow/scripts/clock_route.tcl flow/scripts/report_mode.tcl))
$(CLOCK_ROUTE): $(STAMPS)/clock_route.sha
	$(call run,5_6_clock_route,$(OPENROAD) flow/scripts/clock_route.tcl)
	@grep -E "^clock_route|^antenna round" $(LOGS)/5_6_clock_route.log
	$(call slice_check,5_6_clock_route)
	$(call routed_reports,5_6_clock_route)
	@grep -c VIOLATED $(BUILD)/reports/5_6_clock_route_*_electrical.rpt || true

# the timing repair after the clock routing stage, on that stage's extraction: the useful skew is
# decided again on the routed tree, within its spread
$(BUILD)/5_6_clock_route.spef: $(CLOCK_ROUTE)
	@test -f $@
CLOCK_REPAIR := $(BUILD)/5_7_clock_repair.odb
.PHONY: clock-repair
clock-repair: $(CLOCK_REPAIR)
$(eval $(call stamp,clock_repair,$(CLOCK_ROUTE) $(BUILD)/5_6_clock_route.spef $(FINISH_COMMON) $(SHIFT_SDC) \
  flow/eco_settings.tcl flow/scripts/nets.tcl flow/scripts/late_repair.tcl flow/scripts/clock_repair.tcl \
  flow/scripts/report_mode.tcl))
$(CLOCK_REPAIR): $(STAMPS)/clock_repair.sha
	$(call run,5_7_clock_repair,$(OPENROAD) flow/scripts/clock_repair.tcl)
	@grep -E "^clock_repair|^antenna round" $(LOGS)/5_7_clock_repair.log
	$(call slice_check,5_7_clock_repair)
	$(call routed_reports,5_7_clock_repair)
	@grep -c VIOLATED $(BUILD)/reports/5_7_clock_repair_*_electrical.rpt || true

# the closing ECO repairs what still misses on the extraction of the repair after clock routing
$(BUILD)/5_7_clock_repair.spef: $(CLOCK_REPAIR)
	@test -f $@
CLOSING_ECO := $(BUILD)/5_8_closing_eco.odb
.PHONY: closing-eco
closing-eco: $(CLOSING_ECO)
$(eval $(call stamp,closing_eco,$(CLOCK_REPAIR) $(BUILD)/5_7_clock_repair.spef $(FINISH_COMMON) $(SHIFT_SDC) \
  flow/eco_settings.tcl flow/scripts/nets.tcl flow/scripts/late_repair.tcl flow/scripts/closing_eco.tcl \
  $(MACRO_DIODES) flow/scripts/report_mode.tcl))
$(CLOSING_ECO): $(STAMPS)/closing_eco.sha
	$(call run,5_8_closing_eco,$(OPENROAD) flow/scripts/closing_eco.tcl)
	@grep -E "^closing_eco|^antenna round" $(LOGS)/5_8_closing_eco.log
	$(call slice_check,5_8_closing_eco)
	$(call diode_check,5_8_closing_eco)
	$(call routed_reports,5_8_closing_eco)
	@grep -c VIOLATED $(BUILD)/reports/5_8_closing_eco_*_electrical.rpt || true

# the clock tree ECO: a repeater on each long tree wire whose far pin slews past the bound, and tree
# cells sized one at a time while the spread of core_clk's register arrivals narrows, on the closing
# ECO's extraction
$(BUILD)/5_8_closing_eco.spef: $(CLOSING_ECO)
	@test -f $@
CLOCK_ECO := $(BUILD)/5_9_clock_eco.odb
.PHONY: clock-eco
clock-eco: $(CLOCK_ECO)
$(eval $(call stamp,clock_eco,$(CLOSING_ECO) $(BUILD)/5_8_closing_eco.spef $(FINISH_COMMON) $(SHIFT_SDC) \
  flow/eco_settings.tcl flow/scripts/nets.tcl flow/scripts/late_repair.tcl flow/scripts/clock_eco.tcl \
  $(MACRO_DIODES) flow/scripts/report_mode.tcl))
$(CLOCK_ECO): $(STAMPS)/clock_eco.sha
	$(call run,5_9_clock_eco,$(OPENROAD) flow/scripts/clock_eco.tcl)
	@grep -E "^clock_eco|^antenna round" $(LOGS)/5_9_clock_eco.log
	$(call slice_check,5_9_clock_eco)
	$(call diode_check,5_9_clock_eco)
	$(call routed_reports,5_9_clock_eco)
	@grep -c VIOLATED $(BUILD)/reports/5_9_clock_eco_*_electrical.rpt || true

# the routing clean-up routes again, with a longer schedule, the signal nets that the clock tree ECO's
# last route leaves in a router violation
$(BUILD)/reports/5_9_clock_eco_drc.rpt: $(CLOCK_ECO)
	@test -f $@
ROUTE_CLEAN := $(BUILD)/5_10_route_clean.odb
.PHONY: route-clean
route-clean: $(ROUTE_CLEAN)
$(eval $(call stamp,route_clean,$(CLOCK_ECO) $(BUILD)/reports/5_9_clock_eco_drc.rpt $(FINISH_COMMON) $(SHIFT_SDC) \
  flow/eco_settings.tcl flow/scripts/route_clean.tcl flow/scripts/report_mode.tcl))
$(ROUTE_CLEAN): $(STAMPS)/route_clean.sha
	$(call run,5_10_route_clean,$(OPENROAD) flow/scripts/route_clean.tcl)
	@grep -E "^route_clean: (round|[0-9])|^antenna round" $(LOGS)/5_10_route_clean.log
	$(call slice_check,5_10_route_clean)
	$(call diode_check,5_10_route_clean)
	$(call routed_reports,5_10_route_clean)
	@grep -c VIOLATED $(BUILD)/reports/5_10_route_clean_*_electrical.rpt || true

# the finished layout is the routing clean-up's, unless a run names another database
FINAL_INPUT ?= $(ROUTE_CLEAN)
export FINAL_INPUT
$(eval $(call stamp,final,$(FINAL_INPUT) $(FINISH_COMMON) flow/scripts/finish.tcl))
$(FINAL): $(STAMPS)/final.sha
	$(call run,6_final,$(OPENROAD) flow/scripts/finish.tcl)

# the layout is streamed with the kit's cell and SRAM layouts; the technology file's LEF paths count
# from the DEF's folder, so a run-time copy of it is made there. Four edge and corner cells of the
# kit's SRAMs are empty in the kit's own layouts, which the streamer counts as errors unless allowed
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_.*
export GDS_ALLOW_EMPTY
SRAM_NAMES := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
$(GDS): $(FINAL)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/final/klayout.lyt --reference-dir $(BUILD)/final --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
	$(call run,6_gds,klayout -zz -rd design_name=silverbell_eq -rd in_def=$(BUILD)/final/silverbell_eq.def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(BUILD)/final/klayout.lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py)
	@grep -iE "error|warn" $(LOGS)/6_gds.log | head -5 || true
