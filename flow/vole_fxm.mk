VOLE_DIR := $(BUILD)/vole_fxm
VOLE_FLOW := flow/vole_fxm
VOLE_THREADS := $(shell echo $$(( $(THREADS) < 4 ? $(THREADS) : 4 )))
VOLE_OPENROAD := openroad -no_init -no_splash -exit -threads $(VOLE_THREADS)
VOLE_PYTHON := openroad -no_init -no_splash -exit -threads $(VOLE_THREADS) -python

# Views of the hardened partition
VOLE_PART_VIEWS ?= $(BUILD)/fxm_part/views
VOLE_PART_LEF := $(VOLE_PART_VIEWS)/fxm_part.lef
VOLE_PART_LIBS := $(foreach corner,slow fast typical,$(VOLE_PART_VIEWS)/fxm_part_$(corner).lib)

VOLE_RTL ?= $(filter-out rtl/part/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
VOLE_SDC := constraints/vole_fxm.sdc
VOLE_ENV := LEVEL_CONFIG=flow/vole_fxm/config.tcl FLOW_HOME=$(FLOW_HOME) MACROS=fakeram_256x64 PART_VIEWS=$(VOLE_PART_VIEWS) \
  VOLE_DIR=$(VOLE_DIR) SDC_FILE=$(VOLE_SDC) THREADS=$(VOLE_THREADS)

.PHONY: vole_fxm-synth vole_fxm-floorplan vole_fxm-pdn vole_fxm-place vole_fxm-scan vole_fxm-placed-timing

vole_fxm-synth: $(VOLE_DIR)/synth/synth.v
vole_fxm-floorplan: $(VOLE_DIR)/floorplan/floorplan.odb
vole_fxm-pdn: $(VOLE_DIR)/pdn/pdn.odb
vole_fxm-place: $(VOLE_DIR)/place/place.odb
vole_fxm-scan: $(VOLE_DIR)/scan/scan.odb
vole_fxm-placed-timing: $(VOLE_DIR)/placed_timing/setup.rpt

# SYNTHESIS
$(VOLE_DIR)/synth/fxm_part_blackbox.sv: rtl/part/fxm_part.sv $(VOLE_FLOW)/partition_stub.py
	mkdir -p $(@D)
	python3 $(VOLE_FLOW)/partition_stub.py $< fxm_part $@

$(VOLE_DIR)/synth/synth.v: $(VOLE_RTL) $(VOLE_DIR)/synth/fxm_part_blackbox.sv flow/common/synth.tcl flow/common/platform.tcl
	mkdir -p $(@D)
	DESIGN=vole_fxm SYNTH_DIR=$(@D) CLOCK_PERIOD_PS=1000 MACROS=fakeram_256x64 FLOW_HOME=$(FLOW_HOME) LEAF_CLOCK_GATES=8 \
	  RTL_FILES="$(VOLE_RTL) $(VOLE_DIR)/synth/fxm_part_blackbox.sv" \
	  yosys -c flow/common/synth.tcl > $(@D)/synth.log 2>&1
	python3 $(VOLE_FLOW)/count_cells.py $@ > $(@D)/cells.txt
	cat $(@D)/cells.txt

# FLOORPLAN
$(VOLE_DIR)/floorplan/floorplan.odb: $(VOLE_DIR)/synth/synth.v $(VOLE_PART_LEF) $(VOLE_FLOW)/floorplan.tcl \
    $(VOLE_FLOW)/place_macros.py $(VOLE_FLOW)/place_pins.py $(VOLE_FLOW)/taps.tcl $(VOLE_FLOW)/config.tcl flow/common/platform.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< $(VOLE_OPENROAD) -log $(@D)/init.log $(VOLE_FLOW)/floorplan.tcl
	$(VOLE_ENV) $(VOLE_PYTHON) -log $(@D)/macros.log $(VOLE_FLOW)/place_macros.py
	$(VOLE_ENV) $(VOLE_PYTHON) -log $(@D)/pins.log $(VOLE_FLOW)/place_pins.py
	$(VOLE_ENV) $(VOLE_OPENROAD) -log $(@D)/taps.log $(VOLE_FLOW)/taps.tcl

# POWER GRID
# The bump plan gives the feed points that signoff/vole_fxm.toml lists as power.sources.
$(VOLE_DIR)/pdn/pdn.odb: $(VOLE_DIR)/floorplan/floorplan.odb $(VOLE_FLOW)/pdn.tcl $(VOLE_FLOW)/bump_plan.py
	mkdir -p $(@D)
	$(VOLE_ENV) $(VOLE_OPENROAD) -log $(@D)/pdn.log $(VOLE_FLOW)/pdn.tcl
	$(VOLE_ENV) $(VOLE_PYTHON) -log $(@D)/bumps.log $(VOLE_FLOW)/bump_plan.py

# FEED POINTS FOR SIGN-OFF
# The bump plan's feed points are copied into signoff/vole_fxm.toml, which is committed.
.PHONY: vole_fxm-power-sources
vole_fxm-power-sources: $(VOLE_DIR)/pdn/pdn.odb scripts/power_sources.py
	python3 scripts/power_sources.py signoff/vole_fxm.toml $(VOLE_DIR)/pdn/power_sources.toml

# PLACEMENT
$(VOLE_DIR)/place/place.odb: $(VOLE_DIR)/pdn/pdn.odb $(VOLE_PART_LIBS) $(VOLE_FLOW)/place.tcl $(VOLE_SDC) flow/common/setup.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< $(VOLE_OPENROAD) -log $(@D)/place.log $(VOLE_FLOW)/place.tcl
	if grep -E 'STA-036[3-9]|no valid objects' $(@D)/place.log; then rm -f $@; echo "a constraint matches nothing"; exit 1; fi

# SCAN
$(VOLE_DIR)/scan/scan.odb: $(VOLE_DIR)/place/place.odb $(VOLE_FLOW)/scan.tcl $(VOLE_FLOW)/scan_sync_pairs.py flow/common/scan.py
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< OUTPUT=$(@D)/stitched.odb CHAIN_REPORT=$(@D)/chains.rpt \
	  $(VOLE_PYTHON) -log $(@D)/stitch.log flow/common/scan.py
	$(VOLE_ENV) INPUT=$(@D)/stitched.odb OUTPUT=$(@D)/paired.odb CHAIN_REPORT=$(@D)/chains.rpt \
	  $(VOLE_PYTHON) -log $(@D)/pairs.log $(VOLE_FLOW)/scan_sync_pairs.py
	$(VOLE_ENV) INPUT=$(@D)/paired.odb $(VOLE_OPENROAD) -log $(@D)/scan.log $(VOLE_FLOW)/scan.tcl

# PLACED TIMING
# The common report covers the functional mode at the slow corner, and the interface report
# gives the worst setup and hold at each boundary in both modes.
$(VOLE_DIR)/placed_timing/setup.rpt: $(VOLE_DIR)/scan/scan.odb $(VOLE_SDC) flow/common/placed_timing.tcl \
    $(VOLE_FLOW)/interface_timing.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< CORNERS=slow REPORT_DIR=$(@D) $(VOLE_OPENROAD) -log $(@D)/timing.log flow/common/placed_timing.tcl
	for mode in func shift; do \
	  $(VOLE_ENV) INPUT=$< CORNERS=slow REPORT_DIR=$(@D) MODE=$$mode \
	    $(VOLE_OPENROAD) -log $(@D)/interfaces_$$mode.log $(VOLE_FLOW)/interface_timing.tcl || exit 1; \
	done
	cat $(@D)/summary.rpt $(@D)/cells.rpt $(@D)/interfaces_func.rpt $(@D)/interfaces_shift.rpt

.PHONY: vole_fxm-part-views-cts vole_fxm-cts vole_fxm-clock-report

vole_fxm-part-views-cts: $(VOLE_DIR)/part_views_cts/fxm_part.lef
vole_fxm-cts: $(VOLE_DIR)/cts/cts.odb
vole_fxm-clock-report: $(VOLE_DIR)/cts/clock_slow.rpt

# PARTITION VIEWS FROM ITS CLOCK TREE
# Until the partition's routed views exist, the top can be balanced to views written from
# the partition's tree (VOLE_PART_VIEWS=$(VOLE_DIR)/part_views_cts). One corner a session.
$(VOLE_DIR)/part_views_cts/fxm_part.lef: $(BUILD)/fxm_part/cts/cts.odb $(VOLE_FLOW)/part_views_cts.tcl
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  FLOW_HOME=$(FLOW_HOME) LEVEL_CONFIG=flow/fxm_part/config.tcl SDC_FILE=constraints/fxm_part.sdc \
	    MACROS=fakeram7_256x34 CORNERS=$$corner INPUT=$< OUTPUT_DIR=$(@D) \
	    $(VOLE_OPENROAD) -log $(@D)/$$corner.log $(VOLE_FLOW)/part_views_cts.tcl || exit 1; \
	done

# CLOCK TREE
# Built and balanced at the slow corner
$(VOLE_DIR)/cts/tree.odb: $(VOLE_DIR)/scan/scan.odb $(VOLE_PART_LIBS) $(VOLE_FLOW)/cts.tcl $(VOLE_FLOW)/clock_sinks.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< CORNERS=slow $(VOLE_OPENROAD) -log $(@D)/tree.log $(VOLE_FLOW)/cts.tcl

# SCAN ORDER BY CLOCK LEAF
$(VOLE_DIR)/cts/reorder.odb: $(VOLE_DIR)/cts/tree.odb flow/common/scan_reorder.py
	$(VOLE_ENV) INPUT=$< OUTPUT=$@ CHAIN_REPORT=$(@D)/chains.rpt $(VOLE_PYTHON) -log $(@D)/reorder.log \
	  flow/common/scan_reorder.py

# TIMING REPAIR WITH THE TREE
$(VOLE_DIR)/cts/cts.odb: $(VOLE_DIR)/cts/reorder.odb $(VOLE_SDC) $(VOLE_FLOW)/cts_repair.tcl
	$(VOLE_ENV) INPUT=$< $(VOLE_OPENROAD) -log $(@D)/cts.log $(VOLE_FLOW)/cts_repair.tcl

# CLOCK TREE REPORT
# One session a corner, with the partitions' registers counted through the clock tree path
# of their views
$(VOLE_DIR)/cts/clock_slow.rpt: $(VOLE_DIR)/cts/cts.odb $(VOLE_FLOW)/clock_report.tcl $(VOLE_FLOW)/clock_sinks.tcl
	for corner in slow fast typical; do \
	  $(VOLE_ENV) CORNERS=$$corner INPUT=$< REPORT_DIR=$(@D) \
	    $(VOLE_OPENROAD) -log $(@D)/clock_$$corner.log $(VOLE_FLOW)/clock_report.tcl || exit 1; \
	done
	cat $(@D)/clock_slow.rpt

.PHONY: vole_fxm-global-route vole_fxm-route

vole_fxm-global-route: $(VOLE_DIR)/route/global.odb
vole_fxm-route: $(VOLE_DIR)/route/route.odb

# GLOBAL ROUTE AND REPAIR ON ROUTED PARASITICS
$(VOLE_DIR)/route/global.odb: $(VOLE_DIR)/cts/cts.odb $(VOLE_SDC) $(VOLE_FLOW)/global_route.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< $(VOLE_OPENROAD) -log $(@D)/global.log $(VOLE_FLOW)/global_route.tcl

# DETAILED ROUTE, FILL AND ANTENNA CHECK
# The router takes up to eight threads, which its result depends on.
VOLE_ROUTE_THREADS := $(shell echo $$(( $(THREADS) < 8 ? $(THREADS) : 8 )))
$(VOLE_DIR)/route/route.odb: $(VOLE_DIR)/route/global.odb $(VOLE_FLOW)/detail_route.tcl $(VOLE_FLOW)/fill.tcl
	$(VOLE_ENV) INPUT=$< ROUTE_THREADS=$(VOLE_ROUTE_THREADS) $(VOLE_OPENROAD) -log $(@D)/route.log $(VOLE_FLOW)/detail_route.tcl

.PHONY: vole_fxm-final vole_fxm-gds vole_fxm-views vole_fxm-report vole_fxm-picture vole_fxm-overview vole_fxm-signoff

VOLE_FINAL := $(VOLE_DIR)/final
VOLE_VIEWS := $(VOLE_DIR)/views
VOLE_PLATFORM := $(FLOW_HOME)/platforms/asap7
# Named, not globbed: in a clean checkout the partition's GDS does not exist yet when make
# reads this file, and a glob then merged the top without the partition's layout.
VOLE_PART_GDS := $(FXM_PART_FINAL)/final.gds

vole_fxm-final: $(VOLE_FINAL)/final.odb
vole_fxm-gds: $(VOLE_FINAL)/final.gds
vole_fxm-views: $(VOLE_VIEWS)/vole_fxm.lef
vole_fxm-report: $(VOLE_FINAL)/report/cells.rpt $(VOLE_FINAL)/report/clock_slow.rpt
vole_fxm-picture: runs/vole_fxm_layout.png runs/vole_fxm_overview.png
vole_fxm-overview: runs/vole_fxm_overview.png

# ECO ON THE ROUTED DATABASE
# Repair on extracted parasitics, with the scan and test enables free, and every signal net
# routed again from the kept guides. The extraction runs in a session of its own, since it
# rewrites the wires of the database that it reads.
.PHONY: vole_fxm-eco
vole_fxm-eco: $(VOLE_DIR)/route/eco.odb
$(VOLE_DIR)/route/eco.odb: $(VOLE_DIR)/route/route.odb $(VOLE_FLOW)/eco.tcl $(VOLE_FLOW)/eco_finish.tcl \
    $(VOLE_FLOW)/eco_lib.tcl $(VOLE_FLOW)/clock_trim.tcl $(VOLE_FLOW)/fill.tcl flow/common/extract.tcl
	$(VOLE_ENV) INPUT=$< OUTPUT_DIR=$(@D)/eco_before $(VOLE_OPENROAD) -log $(@D)/eco_extract.log flow/common/extract.tcl
	$(VOLE_ENV) INPUT=$< SPEF_DIR=$(@D)/eco_before ROUTE_THREADS=$(VOLE_ROUTE_THREADS) $(VOLE_OPENROAD) \
	  -log $(@D)/eco.log $(VOLE_FLOW)/eco.tcl

# INCREMENTAL ECO ROUTE
# The same repair, with only the changed nets routed again, each try of the route in a session
# of its own from the repaired database. A try that stops on a pin without an access point
# exits with status 3 and names the pin's net, which the next try takes out as well. The flow
# does not use this database yet (signoff/pending, eco_incremental).
.PHONY: vole_fxm-eco-incremental
VOLE_ECO_INCREMENTAL := $(VOLE_DIR)/route/eco_incremental
VOLE_ECO_TRIES := 4
# The route of an ECO database ($(@D)/eco_placed.odb) with its retries, for the target's folder:
# a try that exits with status 3 has named a net to take out, and the next try starts again.
define vole_eco_route
for try in $$(seq $(VOLE_ECO_TRIES)); do \
	  $(VOLE_ENV) INPUT=$(@D)/eco_placed.odb STOP_NETS=$(@D)/stop_nets.txt REPORT_DIR=$(@D) \
	    ROUTE_THREADS=$(VOLE_ROUTE_THREADS) $(VOLE_OPENROAD) -log $(@D)/eco_route_$$try.log $(VOLE_FLOW)/eco_route.tcl; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then exit 0; fi; \
	  if [ $$status -ne 3 ]; then exit $$status; fi; \
	done; \
	echo "$(1) stopped $(VOLE_ECO_TRIES) times"; exit 1
endef
vole_fxm-eco-incremental: $(VOLE_ECO_INCREMENTAL)/eco.odb
$(VOLE_ECO_INCREMENTAL)/eco.odb: $(VOLE_DIR)/route/route.odb $(VOLE_FLOW)/eco.tcl $(VOLE_FLOW)/eco_lib.tcl \
    $(VOLE_FLOW)/clock_trim.tcl $(VOLE_FLOW)/eco_route.tcl \
    $(VOLE_FLOW)/eco_finish.tcl $(VOLE_FLOW)/fill.tcl flow/common/extract.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< OUTPUT_DIR=$(@D)/eco_before $(VOLE_OPENROAD) -log $(@D)/eco_extract.log flow/common/extract.tcl
	$(VOLE_ENV) INPUT=$< SPEF_DIR=$(@D)/eco_before ECO_ROUTE=incremental REPORT_DIR=$(@D) $(VOLE_OPENROAD) \
	  -log $(@D)/eco.log $(VOLE_FLOW)/eco.tcl
	rm -f $(@D)/stop_nets.txt
	$(call vole_eco_route,ECO route)

# THRESHOLD VOLTAGE SWAPS
# The last setup, slew and hold misses are mended by flavour swaps alone, which keep the wires.
.PHONY: vole_fxm-eco-vt
vole_fxm-eco-vt: $(VOLE_DIR)/route/eco_vt.odb
$(VOLE_DIR)/route/eco_vt.odb: $(VOLE_DIR)/route/eco.odb $(VOLE_FLOW)/eco_vt.tcl
	$(VOLE_ENV) INPUT=$< $(VOLE_OPENROAD) -log $(@D)/eco_vt.log $(VOLE_FLOW)/eco_vt.tcl

# FIX STAGE
# The setup and hold misses that the ECO's route and the flavour swaps leave are repaired on
# the parasitics extracted after that route, and only the changed nets are routed again, each
# try of the route in a session of its own as in the incremental ECO route above. With nothing
# to mend, the flavour swaps' database and parasitics go on as they are.
.PHONY: vole_fxm-eco-fix
VOLE_FIX := $(VOLE_DIR)/route/fix
vole_fxm-eco-fix: $(VOLE_FIX)/eco.odb
$(VOLE_FIX)/eco.odb: $(VOLE_DIR)/route/eco_vt.odb $(VOLE_FLOW)/eco_fix.tcl $(VOLE_FLOW)/eco_lib.tcl \
    $(VOLE_FLOW)/eco_route.tcl $(VOLE_FLOW)/eco_finish.tcl $(VOLE_FLOW)/fill.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< SPEF=$(VOLE_DIR)/route/eco_after.spef REPORT_DIR=$(@D) $(VOLE_OPENROAD) \
	  -log $(@D)/fix.log $(VOLE_FLOW)/eco_fix.tcl
	if [ ! -f $(@D)/eco_placed.odb ]; then \
	  cp $(VOLE_DIR)/route/eco_after.spef $(@D)/eco_after.spef && cp $< $@; exit $$?; \
	fi; \
	$(call vole_eco_route,Fix stage route)

# FINAL DATABASE, DEF AND NETLIST
$(VOLE_FINAL)/final.odb: $(VOLE_FIX)/eco.odb flow/common/final.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< OUTPUT_DIR=$(@D) $(VOLE_OPENROAD) -log $(@D)/final.log flow/common/final.tcl

# GDS
# The kit's cell layouts and the partition's own GDS are merged. The overhead SRAMs have no
# layout in the kit and stay empty cells, which sign-off reads as black boxes. KLayout finds
# the LEFs relative to the DEF, so the technology file is written beside it.
$(VOLE_FINAL)/final.gds: $(VOLE_FINAL)/final.odb $(VOLE_PART_GDS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(VOLE_PLATFORM)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) \
	  --lef-files $(VOLE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(VOLE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(VOLE_PLATFORM)/lef/fakeram_256x64.lef $(abspath $(VOLE_PART_LEF))
	set -o pipefail; GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=vole_fxm \
	  -rd in_def=$(@D)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(VOLE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(VOLE_PART_GDS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/gds.log > /dev/null

# PARASITICS
$(VOLE_VIEWS)/vole_fxm_slow.spef: $(VOLE_FINAL)/final.odb flow/common/extract.tcl
	mkdir -p $(@D)
	$(VOLE_ENV) INPUT=$< OUTPUT_DIR=$(@D) $(VOLE_OPENROAD) -log $(@D)/extract.log flow/common/extract.tcl

# HAND-OFF VIEWS
# One corner a session, since a session with several gives every view the slow clock-to-output
$(VOLE_VIEWS)/vole_fxm.lef: $(VOLE_FINAL)/final.odb $(VOLE_FINAL)/final.gds $(VOLE_VIEWS)/vole_fxm_slow.spef flow/common/views.tcl
	for corner in slow fast typical; do \
	  $(VOLE_ENV) CORNERS=$$corner INPUT=$< OUTPUT_DIR=$(@D) \
	    $(VOLE_OPENROAD) -log $(@D)/$$corner.log flow/common/views.tcl || exit 1; \
	done
	cp $(VOLE_FINAL)/final.gds $(@D)/vole_fxm.gds

# FLOW REPORT
# Each mode and corner in a session of its own, on the extracted parasitics
$(VOLE_FINAL)/report/cells.rpt: $(VOLE_FINAL)/final.odb $(VOLE_VIEWS)/vole_fxm_slow.spef flow/common/final_report.tcl
	mkdir -p $(@D)
	for mode in func shift; do for corner in slow fast; do \
	  $(VOLE_ENV) MODE=$$mode CORNERS=$$corner INPUT=$< REPORT_DIR=$(@D) SPEF_DIR=$(VOLE_VIEWS) \
	    $(VOLE_OPENROAD) -log $(@D)/$${mode}_$$corner.log flow/common/final_report.tcl || exit 1; \
	done; done
	cat $(@D)/func_slow.rpt $(@D)/func_fast.rpt $(@D)/cells.rpt

$(VOLE_FINAL)/report/clock_slow.rpt: $(VOLE_FINAL)/final.odb $(VOLE_VIEWS)/vole_fxm_slow.spef $(VOLE_FLOW)/clock_report.tcl
	mkdir -p $(@D)
	for corner in slow fast typical; do \
	  $(VOLE_ENV) CORNERS=$$corner INPUT=$< REPORT_DIR=$(@D) SPEF=$(VOLE_VIEWS)/vole_fxm_$$corner.spef \
	    $(VOLE_OPENROAD) -log $(@D)/clock_$$corner.log $(VOLE_FLOW)/clock_report.tcl || exit 1; \
	done
	cat $(@D)/clock_slow.rpt

# LAYOUT PICTURE
runs/vole_fxm_layout.png: $(VOLE_FINAL)/final.gds flow/common/layout_png.py
	$(PYTHON_EXE) flow/common/layout_png.py $< $(VOLE_PLATFORM)/KLayout/asap7.lyp $@ 800

# OVERVIEW PICTURE
# Generated for the README from the final databases: the partitions with their SRAMs placed
# from the partition's own database, the top's SRAMs and cell rows, and the M8 and M9 mesh.
VOLE_PART_DB := $(BUILD)/fxm_part/final/final.odb
runs/vole_fxm_overview.png: $(VOLE_FINAL)/final.odb $(VOLE_PART_DB) flow/common/overview_png.py
	$(VOLE_PYTHON) flow/common/overview_png.py $< $(VOLE_PART_DB) $@ 560 M8 M9

# SIGN-OFF
vole_fxm-signoff: $(VOLE_FINAL)/final.gds
	signoff run signoff/vole_fxm.toml --out $(BUILD)/signoff/vole_fxm

# PICTURE OF THE PLACED TOP
# Drawn from the DEF and the LEF views, since the placed top has no GDS.
.PHONY: vole_fxm-picture-placed
vole_fxm-picture-placed: runs/vole_fxm_placed.png

runs/vole_fxm_placed.png: $(VOLE_DIR)/scan/scan.odb flow/common/def_to_gds.py flow/common/layout_png.py
	echo "read_db $<" > $(VOLE_DIR)/scan/write_def.tcl
	echo "write_def $(VOLE_DIR)/scan/scan.def" >> $(VOLE_DIR)/scan/write_def.tcl
	$(VOLE_OPENROAD) $(VOLE_DIR)/scan/write_def.tcl > $(VOLE_DIR)/scan/write_def.log 2>&1
	$(PYTHON_EXE) flow/common/def_to_gds.py $(VOLE_DIR)/scan/scan.def $(VOLE_DIR)/scan/placed.gds \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef $(VOLE_PART_LEF)
	$(PYTHON_EXE) flow/common/layout_png.py $(VOLE_DIR)/scan/placed.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $@ 400
