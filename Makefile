LANES ?= 2
THREADS ?= 4
BUILD ?= build/flow
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG := signoff/silverbell_eq.toml

.PHONY: all
all: place

include flow/flow.mk
include flow/views.mk

# each check writes its output to build/checks/NAME.log and shows the end of it only on failure
CHECK_LOGS := build/checks
check = mkdir -p $(CHECK_LOGS) && rm -f $(CHECK_LOGS)/$(1).passed && start=$$(date +%s) && \
  if ( $(2) ) > $(CHECK_LOGS)/$(1).log 2>&1; then \
    touch $(CHECK_LOGS)/$(1).passed; \
    echo "$(1) passed in $$(($$(date +%s) - start)) s: $$(tail -n 1 $(CHECK_LOGS)/$(1).log | cut -c 1-100)"; \
  else \
    echo "$(1) FAILED after $$(($$(date +%s) - start)) s, end of $(CHECK_LOGS)/$(1).log:"; \
    tail -n 40 $(CHECK_LOGS)/$(1).log; \
    exit 1; \
  fi

# checks beside the flow yield to its stages, which are the longest path of CI
BESIDE_FLOW := nice -n 10

# model, generated cases and unit benches
.PHONY: model-test cases cases-check docs-check unit unit-config unit-input unit-trellis unit-lane bench mutants xcheck ci
model-test:
	@$(call check,model-test,cd model && $(BESIDE_FLOW) python3 -m pytest -q)

cases:
	python3 tests/gen_cases.py

cases-check:
	@$(call check,cases-check,$(BESIDE_FLOW) python3 -m pytest -q tests/test_cases_fresh.py && $(BESIDE_FLOW) python3 model/write_tables.py --check)

unit: unit-config unit-input unit-trellis unit-lane
unit-config:
	@$(call check,unit-config,$(BESIDE_FLOW) bash tb/unit/run_config_unit.sh)
unit-input:
	@$(call check,unit-input,$(BESIDE_FLOW) bash tb/unit/run_input_unit.sh)
unit-trellis:
	@$(call check,unit-trellis,$(BESIDE_FLOW) bash tb/unit/run_trellis_unit.sh 2 3 4)
unit-lane:
	@$(call check,unit-lane,$(BESIDE_FLOW) bash tb/unit/run_lane_unit.sh 2 3 4)

# four-state simulation: no control output unknown after both resets
xcheck:
	@$(call check,xcheck,$(BESIDE_FLOW) python3 tests/xcheck/run_xcheck.py)

# clock gating rule at the three gates over every bench run
.PHONY: gates
gates:
	@$(call check,gates,$(BESIDE_FLOW) python3 tests/gates/run_gates.py --threads 2)

# sign-off groups that need only the sources
# four cores are enough for them to end well before the flow's stages in CI
SIGNOFF_CORES := 4
BENCH_GROUPS := lock,design,bench
MUTANT_GROUPS := mutants,coverage
bench:
	@$(call check,bench,$(BESIDE_FLOW) signoff run $(SIGNOFF_CONFIG) --only $(BENCH_GROUPS) -j $(SIGNOFF_CORES) --out build/signoff-bench)

mutants:
	@$(call check,mutants,$(BESIDE_FLOW) signoff run $(SIGNOFF_CONFIG) --only $(MUTANT_GROUPS) -j $(SIGNOFF_CORES) --out build/signoff-mutants)

# constraints and taps on the placed database, before routing
.PHONY: early flow-checks
early: $(BUILD)/3_2_scan_stitch.odb
	@$(call check,early,signoff run $(SIGNOFF_CONFIG) --early $< -j $(THREADS) --out build/signoff-early)

flow-checks: $(BUILD)/3_2_scan_stitch.odb
	@$(call check,flow-checks,$(MAKE) --no-print-directory flow-ci)

# what CI runs on every landing, side by side on the machine's 15 cores: the flow's stages and the
# early run are the longest chain, so they start first and take eight threads, and the bench and
# mutants take four beside them
CI_CHECKS := flow-checks early model-test cases-check unit-config unit-input unit-trellis unit-lane xcheck gates bench mutants
CI_THREADS ?= 8
ci:
	@rm -rf $(CHECK_LOGS)
	@$(MAKE) --no-print-directory -k -j $(words $(CI_CHECKS)) THREADS=$(CI_THREADS) $(CI_CHECKS); status=$$?; \
	  passed=$$(ls $(CHECK_LOGS)/*.passed 2>/dev/null | wc -l); \
	  echo "$$passed passed, $$(($(words $(CI_CHECKS)) - passed)) failed"; \
	  exit $$status

# the routed layout and GDS, the project's own checks on them, then the whole sign-off run
ROUTED_STAGE = $(basename $(notdir $(FINAL_INPUT)))
# one target a corner, so that a miss at slow does not hide the other corners under make -k
CLOCK_REPORTS := clock-report-slow clock-report-typical clock-report-fast
.PHONY: signoff clock-report $(CLOCK_REPORTS) routed-checks
clock-report: $(CLOCK_REPORTS)
$(CLOCK_REPORTS): clock-report-%: $(FINAL)
	$(call run,$(ROUTED_STAGE)_clocks_$*,STAGE=$(ROUTED_STAGE) CORNER=$* SPEF=$(BUILD)/$(ROUTED_STAGE).spef $(OPENROAD) flow/scripts/report_clocks.tcl)

# each routed check is a target of its own, so that make -k runs every one and names each that fails
ROUTED_CHECKS := routed-floorplan routed-slices routed-scan routed-shift routed-exceptions routed-diodes routed-antenna \
  xcheck $(CLOCK_REPORTS)
.PHONY: $(ROUTED_CHECKS)
routed-checks: $(ROUTED_CHECKS)
routed-floorplan: $(GDS)
	$(OPENROAD_PYTHON) flow/scripts/check_floorplan.py $(FINAL)
routed-slices: $(GDS)
	$(MAKE) --no-print-directory check-slices STAGE=$(ROUTED_STAGE)
routed-scan: $(GDS)
	$(MAKE) --no-print-directory check-scan STAGE=$(ROUTED_STAGE)
routed-shift: $(GDS)
	$(MAKE) --no-print-directory scan-shift STAGE=$(ROUTED_STAGE)
# the endpoints that each timing exception reaches, against the reach that its reason gives
routed-exceptions: $(GDS)
	$(call run,$(ROUTED_STAGE)_exceptions_func,MODE=func STAGE=$(ROUTED_STAGE) $(OPENROAD) flow/scripts/report_exceptions.tcl)
	$(call run,$(ROUTED_STAGE)_exceptions_shift,MODE=shift STAGE=$(ROUTED_STAGE) $(OPENROAD) flow/scripts/report_exceptions.tcl)
	@tail -n 1 $(LOGS)/$(ROUTED_STAGE)_exceptions_func.log $(LOGS)/$(ROUTED_STAGE)_exceptions_shift.log

# the diode beside each SRAM pin and each gate that an SRAM drives, on the finished layout's database
routed-diodes: $(GDS)
	$(MAKE) --no-print-directory check-diodes STAGE=$(ROUTED_STAGE)
# the antenna rules on the GDS, with the metal and gates inside the SRAMs, by a copy of the kit's deck
# in which a driver or diode protects a gate only from the layer that joins it (antenna_deck.sh). The
# copy must first flag the probe's bare gate and pass its protected one. It takes about half an hour.
# The deck resolves a relative report path from the input's folder, so both paths are absolute
ANTENNA := $(BUILD)/antenna
routed-antenna: $(GDS)
	mkdir -p $(ANTENNA)
	flow/scripts/antenna_deck.sh $(ANTENNA)/strict.drc
	$(PYTHON_EXE) tests/antenna/probe.py $(ANTENNA)
	for probe in bad good; do \
	  klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(ANTENNA))/probe_$$probe.gds -rd topcell=probe \
	    -rd report=$(abspath $(ANTENNA))/probe_$$probe.lyrdb -rd threads=2 > $(ANTENNA)/probe_$$probe.log 2>&1 || exit 1; \
	done
	! python3 flow/scripts/antenna_report.py $(ANTENNA)/probe_bad.lyrdb > $(ANTENNA)/probe_bad.txt
	python3 flow/scripts/antenna_report.py $(ANTENNA)/probe_good.lyrdb > $(ANTENNA)/probe_good.txt
	$(call run,$(ROUTED_STAGE)_antenna,klayout -b -r $(ANTENNA)/strict.drc -rd input=$(abspath $(GDS)) \
	  -rd topcell=silverbell_eq -rd report=$(abspath $(ANTENNA))/silverbell_eq.lyrdb -rd threads=$(THREADS))
	python3 flow/scripts/antenna_report.py $(ANTENNA)/silverbell_eq.lyrdb > $(BUILD)/reports/$(ROUTED_STAGE)_antenna.txt; \
	  status=$$?; tail -n 20 $(BUILD)/reports/$(ROUTED_STAGE)_antenna.txt; exit $$status

# the routed area, and the outline at which it fills the frozen share of the core
.PHONY: outline
outline: $(FINAL)
	$(call run,6_outline,$(OPENROAD) flow/scripts/report_outline.tcl)
	@tail -n 2 $(LOGS)/6_outline.log

# the sign-off run goes on when a project check fails, so that one run judges everything; make
# signoff then fails, naming the checks that did. A release gives SIGNOFF_FLAGS=--release; the
# sign-off refuses --record beside it, so the figures are recorded by a run of their own
SIGNOFF_FLAGS ?=
signoff: $(GDS)
	@status=0; \
	$(MAKE) --no-print-directory -k routed-checks || { status=1; echo "make signoff: a project check failed (above)"; }; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(THREADS) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status
