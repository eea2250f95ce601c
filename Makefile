# Vole-FXM build: synthesis, layout and sign-off of fxm_part and vole_fxm

SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export THREADS

.PHONY: all ci bench xprop early check-floorplan scan-shift formal model-check power-ratio signoff clean

all: fxm_part-place vole_fxm-place

-include flow/fxm_part.mk
-include flow/vole_fxm.mk

# FUNCTION CHECKS
bench:
	signoff run signoff/fxm_part.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/fxm_part.bench
	signoff run signoff/vole_fxm.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/vole_fxm.bench

xprop:
	tests/xprop/run.sh $(BUILD)/xprop
	if tests/xprop/run.sh $(BUILD)/xprop_bad +skip_reset > /dev/null; then echo "four-state run passed without reset"; exit 1; fi

formal:
	mkdir -p $(BUILD)/formal
	cd formal && sby -f --prefix $(abspath $(BUILD))/formal/fxm_bank fxm_bank.sby prove cover

model-check:
	python3 model/test_fxm_model.py
	tests/model_check/run.sh $(BUILD)/model_check

# CONSTRAINTS AND PLACEMENT CHECKS
early: fxm_part-scan vole_fxm-synth
	signoff run signoff/fxm_part.toml --early $(BUILD)/fxm_part/scan/scan.odb --out $(BUILD)/signoff/fxm_part.early
	signoff run signoff/vole_fxm.toml --early $(BUILD)/vole_fxm/synth/synth.v --out $(BUILD)/signoff/vole_fxm.early

check-floorplan: fxm_part-scan vole_fxm-scan
	python3 scripts/check_floorplan.py flow/fxm_part/targets.toml $(BUILD)/fxm_part/scan/scan.odb
	python3 scripts/check_floorplan.py flow/vole_fxm/targets.toml $(BUILD)/vole_fxm/scan/scan.odb

# SCAN SHIFT
# Both levels are simulated before the status is returned. The copy with one SI moved must fail
# on the chain that it breaks.
SCAN_SHIFT := $(BUILD)/scan_shift
scan-shift: fxm_part-scan vole_fxm-scan
	status=0; \
	python3 scripts/scan_shift.py fxm_part $(BUILD)/fxm_part/scan/scan.odb $(BUILD)/fxm_part/scan/chains.txt \
	  $(SCAN_SHIFT)/fxm_part || status=1; \
	python3 scripts/scan_shift.py vole_fxm $(BUILD)/vole_fxm/scan/scan.odb $(BUILD)/vole_fxm/scan/chains.rpt \
	  $(SCAN_SHIFT)/vole_fxm --partition-netlist $(SCAN_SHIFT)/fxm_part/fxm_part.v || status=1; \
	exit $$status
	mkdir -p $(SCAN_SHIFT)
	set -o pipefail; ! python3 scripts/scan_shift.py fxm_part $(BUILD)/fxm_part/scan/scan.odb \
	  $(BUILD)/fxm_part/scan/chains.txt $(SCAN_SHIFT)/moved_si --move-si | tee $(SCAN_SHIFT)/moved_si.log
	test "$$(grep -c ' FAIL (' $(SCAN_SHIFT)/moved_si.log)" = 1
	grep ' FAIL (' $(SCAN_SHIFT)/moved_si.log | grep -q 'delayed by'

# IDLE POWER
# Both levels are simulated at gate level from their final databases, clock trees included, and
# each partition is analysed on its own database with its part of the top's activity.
power-ratio: fxm_part-final vole_fxm-final $(VOLE_PART_LEF) $(VOLE_PART_LIBS)
	python3 scripts/power_ratio.py --out $(BUILD)/power --part-database $(BUILD)/fxm_part/final/final.odb \
	  --top-database $(BUILD)/vole_fxm/final/final.odb --part-views $(VOLE_PART_VIEWS)

# FLAT TIMING AND CLOCK DISTRIBUTION
# Both levels are read flat in OpenSTA from each flow's final netlist and extracted SPEF, one
# session a corner, and every corner runs before the status is returned.
.PHONY: flat-timing clock-report
FLAT := $(BUILD)/flat
FLAT_CORNERS := slow fast
FLAT_TOP_FINAL := $(BUILD)/vole_fxm/final
FLAT_TOP_VIEWS := $(BUILD)/vole_fxm/views
FLAT_INPUTS := $(FXM_PART_FINAL)/final.odb $(FXM_PART_VIEWS)/fxm_part_slow.spef \
  $(FLAT_TOP_FINAL)/final.odb $(FLAT_TOP_VIEWS)/vole_fxm_slow.spef
FLAT_ENV := FLOW_PLATFORM=flow/common/platform.tcl DESIGN=vole_fxm SDC=constraints/vole_fxm.sdc \
  SRAMS="fakeram7_256x34 fakeram_256x64" NETLISTS="$(FLAT_TOP_FINAL)/final.v $(FXM_PART_FINAL)/final.v" \
  PARTITIONS="u_part0 u_part1 u_part2 u_part3" UNANNOTATED_LIMIT=0 REPORT_DIR=$(FLAT)
FLAT_SPEF = SPEF=$(FLAT_TOP_VIEWS)/vole_fxm_$$corner.spef PARTITION_SPEF=$(FXM_PART_VIEWS)/fxm_part_$$corner.spef
# The specification's clock distribution limits
CLOCK_LIMITS := CLOCK=core_clk INSERTION_LIMIT=600 SKEW_LIMIT=100 HOLD_SHARE_LIMIT=10 HOLD_PREFIX=hold

flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl
	mkdir -p $(FLAT)
	status=0; for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT)/flat_$$corner.rpt; \
	  env $(FLAT_ENV) $(FLAT_SPEF) CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT)/flat_timing_$$corner.log 2>&1 || status=1; \
	  cat $(FLAT)/flat_$$corner.rpt 2> /dev/null || tail -n 5 $(FLAT)/flat_timing_$$corner.log; \
	done; exit $$status

clock-report: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_report.tcl
	mkdir -p $(FLAT)
	status=0; for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT)/clock_$$corner.rpt $(FLAT)/clock_latency_$$corner.txt; \
	  env $(FLAT_ENV) $(FLAT_SPEF) $(CLOCK_LIMITS) CORNER=$$corner sta -no_splash -exit scripts/clock_report.tcl \
	    > $(FLAT)/clock_report_$$corner.log 2>&1 || status=1; \
	  cat $(FLAT)/clock_$$corner.rpt 2> /dev/null || tail -n 5 $(FLAT)/clock_report_$$corner.log; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(FLAT)/clock_latency_$(corner).txt) > $(FLAT)/clock_latency.txt || status=1; \
	exit $$status

# SIGN-OFF
# Both levels are built to GDS and their hand-off views, the sign-off command runs whole on
# each, and then the project's own measurements. Every step runs before the status is returned.
signoff: fxm_part-views fxm_part-report fxm_part-picture vole_fxm-views vole_fxm-report vole_fxm-picture
	status=0; \
	signoff run signoff/fxm_part.toml -j $(THREADS) --out $(BUILD)/signoff/fxm_part || status=1; \
	signoff run signoff/vole_fxm.toml -j $(THREADS) --out $(BUILD)/signoff/vole_fxm || status=1; \
	for check in flat-timing clock-report scan-shift power-ratio xprop; do \
	  $(MAKE) $$check || { echo "$$check failed"; status=1; }; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
ci: bench formal model-check xprop early check-floorplan

clean:
	rm -rf $(BUILD)/fxm_part $(BUILD)/vole_fxm $(BUILD)/signoff $(BUILD)/formal $(BUILD)/model_check
