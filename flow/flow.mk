export LANES THREADS BUILD DESIGN_JSON
export TMPDIR := /tmp

OPENROAD := openroad -no_init -threads $(THREADS) -exit
OPENROAD_PYTHON := openroad -python -exit
YOSYS := yosys

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
COMMON := flow/settings.tcl flow/scripts/load.tcl flow/sdc/silverbell_eq_func.sdc flow/sdc/silverbell_eq_shift.sdc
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

$(eval $(call stamp,global_place,$(PDN) $(COMMON) flow/scripts/global_place.tcl flow/scripts/pins.tcl))
$(GLOBAL_PLACE): $(STAMPS)/global_place.sha
	$(call run,3_1_global_place,$(OPENROAD) flow/scripts/global_place.tcl)

$(eval $(call stamp,place,$(PLACE_INPUT) $(COMMON) flow/scripts/detail_place.tcl))
$(PLACE): $(STAMPS)/place.sha
	$(call run,3_place,$(OPENROAD) flow/scripts/detail_place.tcl)
	@grep -E "^worst slack|^Design area" $(LOGS)/3_place.log

$(eval $(call stamp,place_reports,$(PLACE) $(COMMON) flow/scripts/report_mode.tcl flow/scripts/image.tcl))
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

.DELETE_ON_ERROR:
