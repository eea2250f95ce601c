FXM_PART_BUILD := $(BUILD)/fxm_part
FXM_PART_FLOW := flow/fxm_part
FXM_PART_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fxm_part.json"))["files"]))')

FXM_PART_ENV := FLOW_COMMON=flow/common LEVEL_CONFIG=$(FXM_PART_FLOW)/config.tcl \
  SDC_FILE=constraints/fxm_part.sdc MACROS=fakeram7_256x34 THREADS=$(THREADS)
FXM_PART_COMMON := flow/common/platform.tcl flow/common/setup.tcl $(FXM_PART_FLOW)/config.tcl constraints/fxm_part.sdc
OPENROAD_TCL := openroad -no_init -no_splash -exit
OPENROAD_PYTHON := openroad -no_init -no_splash -python -exit

.PHONY: fxm_part-synth fxm_part-floorplan fxm_part-pdn fxm_part-place fxm_part-scan \
  fxm_part-placed-timing fxm_part-abstract

fxm_part-synth: $(FXM_PART_BUILD)/synth/synth.v
fxm_part-floorplan: $(FXM_PART_BUILD)/floorplan/floorplan.odb
fxm_part-pdn: $(FXM_PART_BUILD)/pdn/pdn.odb
fxm_part-place: $(FXM_PART_BUILD)/place/place.odb
fxm_part-scan: $(FXM_PART_BUILD)/scan/scan.odb
fxm_part-placed-timing: $(FXM_PART_BUILD)/placed_timing/summary.rpt
fxm_part-abstract: $(FXM_PART_BUILD)/abstract/fxm_part.lef

# SYNTHESIS
$(FXM_PART_BUILD)/synth/synth.v: $(FXM_PART_RTL) flow/common/synth.tcl flow/common/platform.tcl
	mkdir -p $(@D)
	set -o pipefail; env DESIGN=fxm_part RTL_FILES="$(FXM_PART_RTL)" SYNTH_DIR=$(@D) CLOCK_PERIOD_PS=1000 \
	  MACROS=fakeram7_256x34 yosys -c flow/common/synth.tcl 2>&1 | tee $(@D)/synth.log > /dev/null

# FLOORPLAN, MACROS, PINS AND TAPS
$(FXM_PART_BUILD)/floorplan/floorplan.odb: $(FXM_PART_BUILD)/synth/synth.v $(FXM_PART_COMMON) \
    $(FXM_PART_FLOW)/floorplan.tcl $(FXM_PART_FLOW)/place_macros.py $(FXM_PART_FLOW)/place_pins.py \
    $(FXM_PART_FLOW)/tapcell.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$(@D)/outline.odb \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/floorplan.tcl 2>&1 | tee $(@D)/outline.log > /dev/null
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$(@D)/outline.odb OUTPUT=$(@D)/macros.odb \
	  $(OPENROAD_PYTHON) $(FXM_PART_FLOW)/place_macros.py 2>&1 | tee $(@D)/macros.log > /dev/null
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$(@D)/macros.odb OUTPUT=$(@D)/pins.odb \
	  $(OPENROAD_PYTHON) $(FXM_PART_FLOW)/place_pins.py 2>&1 | tee $(@D)/pins.log > /dev/null
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$(@D)/pins.odb OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/tapcell.tcl 2>&1 | tee $(@D)/tapcell.log > /dev/null

# POWER GRID
$(FXM_PART_BUILD)/pdn/pdn.odb: $(FXM_PART_BUILD)/floorplan/floorplan.odb $(FXM_PART_FLOW)/pdn.tcl $(FXM_PART_FLOW)/config.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/pdn.tcl 2>&1 | tee $(@D)/pdn.log > /dev/null

# GLOBAL PLACEMENT AND ELECTRICAL REPAIR
$(FXM_PART_BUILD)/place/place.odb: $(FXM_PART_BUILD)/pdn/pdn.odb $(FXM_PART_COMMON) $(FXM_PART_FLOW)/place.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/place.tcl 2>&1 | tee $(@D)/place.log > /dev/null
	if grep -E 'STA-036[3-9]|no valid objects' $(@D)/place.log; then rm -f $@; echo "a constraint matches nothing"; exit 1; fi

# SCAN SWAP, STITCH AND PLACED TIMING REPAIR
$(FXM_PART_BUILD)/scan/scan.odb: $(FXM_PART_BUILD)/place/place.odb $(FXM_PART_COMMON) flow/common/scan.py \
    $(FXM_PART_FLOW)/scan.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$(@D)/stitched.odb CHAIN_REPORT=$(@D)/chains.txt \
	  $(OPENROAD_PYTHON) flow/common/scan.py 2>&1 | tee $(@D)/stitch.log > /dev/null
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$(@D)/stitched.odb OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/scan.tcl 2>&1 | tee $(@D)/scan.log > /dev/null

# PLACED TIMING AT THE SLOW CORNER
$(FXM_PART_BUILD)/placed_timing/summary.rpt: $(FXM_PART_BUILD)/scan/scan.odb $(FXM_PART_COMMON) \
    flow/common/placed_timing.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) CORNERS=slow INPUT=$< REPORT_DIR=$(@D) \
	  $(OPENROAD_TCL) flow/common/placed_timing.tcl 2>&1 | tee $(@D)/placed_timing.log > /dev/null

# ABSTRACT FOR THE TOP
# Each corner is written in a session of its own, since a session with several corners
# gives every view the slow clock-to-output.
$(FXM_PART_BUILD)/abstract/fxm_part.lef: $(FXM_PART_BUILD)/scan/scan.odb $(FXM_PART_COMMON) flow/common/abstract.tcl
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  set -o pipefail; env $(FXM_PART_ENV) CORNERS=$$corner INPUT=$< OUTPUT_DIR=$(@D) \
	    $(OPENROAD_TCL) flow/common/abstract.tcl 2>&1 | tee $(@D)/$$corner.log > /dev/null || exit 1; \
	done

.PHONY: fxm_part-cts fxm_part-clock-report

fxm_part-cts: $(FXM_PART_BUILD)/cts/cts.odb
fxm_part-clock-report: $(FXM_PART_BUILD)/cts/clock_typical.rpt

# CLOCK TREE
$(FXM_PART_BUILD)/cts/tree.odb: $(FXM_PART_BUILD)/scan/scan.odb $(FXM_PART_COMMON) $(FXM_PART_FLOW)/cts.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/cts.tcl 2>&1 | tee $(@D)/tree.log > /dev/null

# CLOCK TREE REPORT
# One session a corner, as sign-off reads them
$(FXM_PART_BUILD)/cts/clock_typical.rpt: $(FXM_PART_BUILD)/cts/cts.odb flow/common/clock_report.tcl
	for corner in slow fast typical; do \
	  set -o pipefail; env $(FXM_PART_ENV) CORNERS=$$corner INPUT=$< REPORT_DIR=$(@D) \
	    $(OPENROAD_TCL) flow/common/clock_report.tcl 2>&1 | tee $(@D)/clock_$$corner.log > /dev/null || exit 1; \
	done

# SCAN ORDER BY CLOCK LEAF
$(FXM_PART_BUILD)/cts/reorder.odb: $(FXM_PART_BUILD)/cts/tree.odb flow/common/scan_reorder.py
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ CHAIN_REPORT=$(@D)/chains.txt \
	  $(OPENROAD_PYTHON) flow/common/scan_reorder.py 2>&1 | tee $(@D)/reorder.log > /dev/null

# TIMING REPAIR WITH THE TREE
$(FXM_PART_BUILD)/cts/cts.odb: $(FXM_PART_BUILD)/cts/reorder.odb $(FXM_PART_COMMON) $(FXM_PART_FLOW)/cts_repair.tcl
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/cts_repair.tcl 2>&1 | tee $(@D)/cts.log > /dev/null

.PHONY: fxm_part-global-route fxm_part-route

fxm_part-global-route: $(FXM_PART_BUILD)/route/global.odb
fxm_part-route: $(FXM_PART_BUILD)/route/route.odb

# GLOBAL ROUTE AND REPAIR ON ROUTED PARASITICS
$(FXM_PART_BUILD)/route/global.odb: $(FXM_PART_BUILD)/cts/cts.odb $(FXM_PART_COMMON) $(FXM_PART_FLOW)/global_route.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/global_route.tcl 2>&1 | tee $(@D)/global.log > /dev/null

# DETAILED ROUTE
$(FXM_PART_BUILD)/route/route.odb: $(FXM_PART_BUILD)/route/global.odb $(FXM_PART_COMMON) $(FXM_PART_FLOW)/detail_route.tcl
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/detail_route.tcl 2>&1 | tee $(@D)/route.log > /dev/null

# ECO ON ROUTED PARASITICS
# The repair at global route works on estimated parasitics. In run P15 the routed partition
# missed setup by 4.9 ps (func, SS) and hold by 5.8 ps (FF) at sign-off, so the routed database
# is extracted in a session of its own and repaired once more before the fill.
.PHONY: fxm_part-eco
fxm_part-eco: $(FXM_PART_BUILD)/route/eco.odb
$(FXM_PART_BUILD)/route/eco.odb: $(FXM_PART_BUILD)/route/route.odb $(FXM_PART_COMMON) $(FXM_PART_FLOW)/eco.tcl \
    flow/common/extract.tcl
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT_DIR=$(@D)/eco_before \
	  $(OPENROAD_TCL) flow/common/extract.tcl 2>&1 | tee $(@D)/eco_extract.log > /dev/null
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT=$@ SPEF_DIR=$(@D)/eco_before ROUTE_THREADS=$(THREADS) \
	  $(OPENROAD_TCL) $(FXM_PART_FLOW)/eco.tcl 2>&1 | tee $(@D)/eco.log > /dev/null

.PHONY: fxm_part-final fxm_part-gds fxm_part-report fxm_part-views fxm_part-picture fxm_part-signoff

FXM_PART_FINAL := $(FXM_PART_BUILD)/final
FXM_PART_VIEWS := $(FXM_PART_BUILD)/views
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

fxm_part-final: $(FXM_PART_FINAL)/final.odb
fxm_part-gds: $(FXM_PART_FINAL)/final.gds
fxm_part-report: $(FXM_PART_FINAL)/report/cells.rpt $(FXM_PART_FINAL)/report/clock_typical.rpt
fxm_part-views: $(FXM_PART_VIEWS)/fxm_part.lef
fxm_part-picture: runs/fxm_part_layout.png

# FILL, ANTENNA CHECK, FINAL DATABASE, DEF AND NETLIST
$(FXM_PART_FINAL)/final.odb: $(FXM_PART_BUILD)/route/eco.odb $(FXM_PART_COMMON) flow/common/final.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT_DIR=$(@D) \
	  $(OPENROAD_TCL) flow/common/final.tcl 2>&1 | tee $(@D)/final.log > /dev/null

# GDS
# The cells' layouts are merged from the kit. The fakeram macros have no layout in the
# platform, so they stay empty cells in the stream and sign-off reads them as black boxes.
# KLayout finds the LEFs relative to the DEF, so the technology file is written beside it.
$(FXM_PART_FINAL)/final.gds: $(FXM_PART_FINAL)/final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=fxm_part -rd in_def=$(@D)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log > /dev/null

# PARASITICS
$(FXM_PART_VIEWS)/fxm_part_slow.spef: $(FXM_PART_FINAL)/final.odb flow/common/extract.tcl
	mkdir -p $(@D)
	set -o pipefail; env $(FXM_PART_ENV) INPUT=$< OUTPUT_DIR=$(@D) \
	  $(OPENROAD_TCL) flow/common/extract.tcl 2>&1 | tee $(@D)/extract.log > /dev/null

# FLOW REPORT
# Each mode and corner in a session of its own, on the extracted parasitics
$(FXM_PART_FINAL)/report/cells.rpt: $(FXM_PART_FINAL)/final.odb $(FXM_PART_VIEWS)/fxm_part_slow.spef flow/common/final_report.tcl
	mkdir -p $(@D)
	for mode in func shift; do for corner in slow fast; do \
	  set -o pipefail; env $(FXM_PART_ENV) MODE=$$mode CORNERS=$$corner INPUT=$< REPORT_DIR=$(@D) SPEF_DIR=$(FXM_PART_VIEWS) \
	    $(OPENROAD_TCL) flow/common/final_report.tcl 2>&1 | tee $(@D)/$${mode}_$$corner.log > /dev/null || exit 1; \
	done; done

$(FXM_PART_FINAL)/report/clock_typical.rpt: $(FXM_PART_FINAL)/final.odb $(FXM_PART_VIEWS)/fxm_part_slow.spef flow/common/clock_report.tcl
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  set -o pipefail; env $(FXM_PART_ENV) CORNERS=$$corner INPUT=$< REPORT_DIR=$(@D) SPEF=$(FXM_PART_VIEWS)/fxm_part_$$corner.spef \
	    $(OPENROAD_TCL) flow/common/clock_report.tcl 2>&1 | tee $(@D)/clock_$$corner.log > /dev/null || exit 1; \
	done

# HAND-OFF VIEWS
# Each corner's timing model is written in a session of its own, since a session with several
# corners gives every view the slow clock-to-output.
$(FXM_PART_VIEWS)/fxm_part.lef: $(FXM_PART_FINAL)/final.odb $(FXM_PART_FINAL)/final.gds $(FXM_PART_VIEWS)/fxm_part_slow.spef \
    $(FXM_PART_COMMON) flow/common/views.tcl
	for corner in slow fast typical; do \
	  set -o pipefail; env $(FXM_PART_ENV) CORNERS=$$corner INPUT=$< OUTPUT_DIR=$(@D) \
	    $(OPENROAD_TCL) flow/common/views.tcl 2>&1 | tee $(@D)/$$corner.log > /dev/null || exit 1; \
	done
	cp $(FXM_PART_FINAL)/final.gds $(@D)/fxm_part.gds

# LAYOUT PICTURE
runs/fxm_part_layout.png: $(FXM_PART_FINAL)/final.gds flow/common/layout_png.py
	$(PYTHON_EXE) flow/common/layout_png.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@ 800

# SIGN-OFF
fxm_part-signoff: $(FXM_PART_FINAL)/final.gds
	signoff run signoff/fxm_part.toml -j $(THREADS) --out $(BUILD)/signoff/fxm_part
