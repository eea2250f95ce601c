# Vole-FXM build: synthesis, layout and sign-off of fxm_part and vole_fxm

SHELL := /bin/bash
BUILD ?= build
# Placement, routing, repair and the sign-off command run at THREADS threads. The signed-off runs
# were built at 8; runs P30 and T25 at 4 threads gave final DEFs byte-identical to those of P31
# and T26 at 8, at both levels.
THREADS ?= 8
export THREADS
# RUN names the run of the final databases in the hand-off manifest and the generated tables.
# Without it, a run is named by the checkout's commit.
ifeq ($(origin RUN),undefined)
RUN := $(shell git rev-parse --short=12 HEAD 2> /dev/null)
endif
export RUN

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
	@echo "planted case, the four-state run without reset: failed as it must ($(BUILD)/xprop_bad)"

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
# The partition and the top are simulated on their final netlists, the top with the partition's
# netlist in every copy, and both run before the status is returned. The partition with one SI
# moved must fail on exactly the chain that it breaks; its output goes to a log, and is printed
# only when it does not fail so.
SCAN_SHIFT := $(BUILD)/scan_shift
SCAN_PART_REPORT := $(BUILD)/fxm_part/scan/chains.txt
scan-shift: $(FXM_PART_FINAL)/final.odb $(VOLE_FINAL)/final.odb scripts/scan_shift.py
	status=0; \
	python3 scripts/scan_shift.py fxm_part $(FXM_PART_FINAL)/final.v $(SCAN_SHIFT)/fxm_part \
	  --chain-report $(SCAN_PART_REPORT) || status=1; \
	python3 scripts/scan_shift.py vole_fxm $(VOLE_FINAL)/final.v $(SCAN_SHIFT)/vole_fxm \
	  --partition-netlist $(FXM_PART_FINAL)/final.v --chain-report $(BUILD)/vole_fxm/scan/chains.rpt \
	  --partition-chain-report $(SCAN_PART_REPORT) || status=1; \
	exit $$status
	mkdir -p $(SCAN_SHIFT)
	@echo "planted case: the partition's netlist with one SI moved, which must fail on that chain alone"
	@! python3 scripts/scan_shift.py fxm_part $(FXM_PART_FINAL)/final.v $(SCAN_SHIFT)/moved_si \
	  --chain-report $(SCAN_PART_REPORT) --move-si > $(SCAN_SHIFT)/moved_si.log 2>&1 \
	  || { cat $(SCAN_SHIFT)/moved_si.log; echo "the planted case passed"; exit 1; }
	@chain=$$(sed -n 's/^moved the SI .* in chain \([0-9]*\)$$/\1/p' $(SCAN_SHIFT)/moved_si.log); \
	if test "$$(grep -c ' FAIL (' $(SCAN_SHIFT)/moved_si.log)" = 1 && test -n "$$chain" \
	    && grep ' FAIL (' $(SCAN_SHIFT)/moved_si.log | grep -q "^chain *$$chain .*delayed by"; then \
	  echo "planted case: failed as it must, on chain $$chain alone ($(SCAN_SHIFT)/moved_si.log)"; \
	else cat $(SCAN_SHIFT)/moved_si.log; echo "the planted case did not fail on the moved chain alone"; exit 1; fi

# IDLE POWER
# Both levels are simulated at gate level from their final databases, clock trees included, and
# each partition is analysed on its own database with its part of the top's activity.
power-ratio: fxm_part-final vole_fxm-final $(VOLE_PART_LEF) $(VOLE_PART_LIBS)
	python3 scripts/power_ratio.py --out $(BUILD)/power --part-database $(BUILD)/fxm_part/final/final.odb \
	  --top-database $(BUILD)/vole_fxm/final/final.odb --part-views $(VOLE_PART_VIEWS)

# FLAT TIMING AND CLOCK DISTRIBUTION
# Both levels are read flat in OpenSTA from each flow's final netlist and extracted SPEF, one
# session a mode and corner, and every session runs before the status is returned. A copy of
# the SDC that cuts the root gate of u_part1 must then fail on that copy alone.
.PHONY: flat-timing clock-report latency-table partition-budgets
FLAT := $(BUILD)/flat
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_TOP_FINAL := $(BUILD)/vole_fxm/final
FLAT_TOP_VIEWS := $(BUILD)/vole_fxm/views
FLAT_INPUTS := $(FXM_PART_FINAL)/final.odb $(FXM_PART_VIEWS)/fxm_part_slow.spef \
  $(FLAT_TOP_FINAL)/final.odb $(FLAT_TOP_VIEWS)/vole_fxm_slow.spef
FLAT_ENV := FLOW_PLATFORM=flow/common/platform.tcl DESIGN=vole_fxm SDC=constraints/vole_fxm.sdc \
  SRAMS="fakeram7_256x34 fakeram_256x64" NETLISTS="$(FLAT_TOP_FINAL)/final.v $(FXM_PART_FINAL)/final.v" \
  PARTITIONS="u_part0 u_part1 u_part2 u_part3" UNANNOTATED_LIMIT=0 REPORT_DIR=$(FLAT)
FLAT_SPEF = SPEF=$(FLAT_TOP_VIEWS)/vole_fxm_$$corner.spef PARTITION_SPEF=$(FXM_PART_VIEWS)/fxm_part_$$corner.spef \
  PORT_REFERENCES=$(FLAT_REFERENCES)
# The hand-off's table names the register that the top's own session chose as each port budget's
# reference; the flat sessions take the same register (the SDC's section on port references).
FLAT_REFERENCES = $(HANDOFF)/clock_arrival.tsv
# The specification's clock distribution limits
CLOCK_LIMITS := CLOCK=core_clk INSERTION_LIMIT=600 SKEW_LIMIT=100 HOLD_SHARE_LIMIT=10 HOLD_PREFIX=hold
# Clocks whose port registers set the alignment that the PHY, framer and register port need
PORT_CLOCKS := core_clk reg_clk

flat-timing: $(FLAT_INPUTS) scripts/flat_timing.tcl handoff
	mkdir -p $(FLAT)
	status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT)/flat_$${mode}_$$corner.rpt $(FLAT)/edges_$${mode}_$$corner.tsv; \
	  env $(FLAT_ENV) $(FLAT_SPEF) MODE=$$mode CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl \
	    > $(FLAT)/flat_timing_$${mode}_$$corner.log 2>&1 || status=1; \
	  cat $(FLAT)/flat_$${mode}_$$corner.rpt 2> /dev/null || tail -n 5 $(FLAT)/flat_timing_$${mode}_$$corner.log; \
	done; done; exit $$status
	mkdir -p $(FLAT)/stopped_gate
	{ cat constraints/vole_fxm.sdc; echo 'set_disable_timing -from CLK -to GCLK [get_cells u_part1/u_clock_gate.u_icg]'; } \
	  > $(FLAT)/stopped_gate/stopped_gate.sdc
	corner=slow; ! env $(FLAT_ENV) $(FLAT_SPEF) SDC=$(FLAT)/stopped_gate/stopped_gate.sdc REPORT_DIR=$(FLAT)/stopped_gate \
	  MODE=func CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl > $(FLAT)/stopped_gate/flat_timing.log 2>&1
	grep -q 'without a clock arrival' $(FLAT)/stopped_gate/flat_func_slow.rpt
	@grep -q '^FAIL no setup path through odu_ of u_part1' $(FLAT)/stopped_gate/flat_func_slow.rpt \
	  || { echo "the planted case, the root gate of u_part1 cut, did not fail on u_part1"; exit 1; }
	@! grep '^FAIL no' $(FLAT)/stopped_gate/flat_func_slow.rpt | grep -v u_part1
	@echo "planted case, the root gate of u_part1 cut: failed as it must, on u_part1 alone ($(FLAT)/stopped_gate)"
	mkdir -p $(FLAT)/no_reference
	grep -v '^vole_fxm	func	slow	' $(FLAT_REFERENCES) > $(FLAT)/no_reference/clock_arrival.tsv
	corner=slow; ! env $(FLAT_ENV) $(FLAT_SPEF) PORT_REFERENCES=$(FLAT)/no_reference/clock_arrival.tsv \
	  REPORT_DIR=$(FLAT)/no_reference MODE=func CORNER=$$corner sta -no_splash -exit scripts/flat_timing.tcl \
	  > $(FLAT)/no_reference/flat_timing.log 2>&1
	grep -q 'names no reference register of vole_fxm in mode func at corner slow' $(FLAT)/no_reference/flat_timing.log
	@echo "planted case, a port reference taken out: failed as it must ($(FLAT)/no_reference/flat_timing.log)"

clock-report: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_report.tcl handoff
	mkdir -p $(FLAT)/ideal
	status=0; for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT)/clock_$$corner.rpt $(FLAT)/clock_latency_$$corner.txt $(FLAT)/clock_figures_$$corner.tsv \
	    $(FLAT)/ideal/clock_$$corner.rpt $(FLAT)/ideal/clock_figures_$$corner.tsv; \
	  env $(FLAT_ENV) $(FLAT_SPEF) $(CLOCK_LIMITS) PORT_CLOCKS="$(PORT_CLOCKS)" MODE=func CORNER=$$corner \
	    sta -no_splash -exit scripts/clock_report.tcl > $(FLAT)/clock_report_$$corner.log 2>&1 || status=1; \
	  cat $(FLAT)/clock_$$corner.rpt 2> /dev/null || tail -n 5 $(FLAT)/clock_report_$$corner.log; \
	  env $(FLAT_ENV) $(FLAT_SPEF) $(CLOCK_LIMITS) PORT_CLOCKS="$(PORT_CLOCKS)" MODE=func CORNER=$$corner \
	    IDEAL_CLOCK_PINS=1 REPORT_DIR=$(FLAT)/ideal sta -no_splash -exit scripts/clock_report.tcl \
	    > $(FLAT)/ideal/clock_report_$$corner.log 2>&1 || status=1; \
	  grep '^mean' $(FLAT)/ideal/clock_figures_$$corner.tsv || status=1; \
	done; \
	cat $(foreach corner,$(FLAT_CORNERS),$(FLAT)/clock_latency_$(corner).txt) > $(FLAT)/clock_latency.txt || status=1; \
	exit $$status

# Both tables are committed. RUN names the run whose final databases the build folder holds.
# Each generator must then refuse a copy of its input with one figure taken out.
TABLE_SOURCE = --run "$(RUN)" --databases $(FLAT_TOP_FINAL)/final.odb $(FXM_PART_FINAL)/final.odb --target $@
# Eight in each partition copy and four in the top
FLAT_SRAM_COUNT := 36
CLOCK_FIGURES = $(foreach corner,$(FLAT_CORNERS),$(FLAT)/clock_figures_$(corner).tsv)
EDGE_SLACK = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT)/edges_$(mode)_$(corner).tsv))

latency-table: clock-report scripts/latency_table.py
	test -n "$(RUN)" || { echo "name the run of the final databases: make $@ RUN=..."; exit 1; }
	python3 scripts/latency_table.py latency $(TABLE_SOURCE) --figures $(CLOCK_FIGURES) \
	  --sram-count $(FLAT_SRAM_COUNT) --port-clocks $(PORT_CLOCKS) --out doc/clock_latency.rst
	mkdir -p $(FLAT)/bad_figures
	sed '0,/^sram/{/^sram/d}' $(FLAT)/clock_figures_fast.tsv > $(FLAT)/bad_figures/clock_figures_fast.tsv
	! python3 scripts/latency_table.py latency $(TABLE_SOURCE) --figures $(FLAT)/clock_figures_slow.tsv \
	  $(FLAT)/bad_figures/clock_figures_fast.tsv --sram-count $(FLAT_SRAM_COUNT) --port-clocks $(PORT_CLOCKS) \
	  --out $(FLAT)/bad_figures/clock_latency.rst 2> $(FLAT)/bad_figures/latency.log
	grep -q 'sram at the fast corner differ' $(FLAT)/bad_figures/latency.log
	@echo "planted case, an SRAM's figure taken out: failed as it must ($(FLAT)/bad_figures/latency.log)"

partition-budgets: flat-timing scripts/latency_table.py constraints/fxm_part.sdc
	test -n "$(RUN)" || { echo "name the run of the final databases: make $@ RUN=..."; exit 1; }
	python3 scripts/latency_table.py budgets $(TABLE_SOURCE) --design fxm_part --sdc constraints/fxm_part.sdc \
	  --netlist $(FXM_PART_FINAL)/final.v --macros fakeram7_256x34 --work $(FLAT)/budgets --edges $(EDGE_SLACK) \
	  --out doc/partition_budgets.rst
	mkdir -p $(FLAT)/bad_edges
	grep -vP '^shift\tfast\todu_\tu_part2\thold\t' $(FLAT)/edges_shift_fast.tsv > $(FLAT)/bad_edges/edges_shift_fast.tsv
	! python3 scripts/latency_table.py budgets $(TABLE_SOURCE) --design fxm_part --sdc constraints/fxm_part.sdc \
	  --netlist $(FXM_PART_FINAL)/final.v --macros fakeram7_256x34 --work $(FLAT)/bad_edges \
	  --edges $(filter-out $(FLAT)/edges_shift_fast.tsv,$(EDGE_SLACK)) $(FLAT)/bad_edges/edges_shift_fast.tsv \
	  --out $(FLAT)/bad_edges/partition_budgets.rst 2> $(FLAT)/bad_edges/budgets.log
	grep -q 'lacks hold of odu_ on u_part2 in mode shift' $(FLAT)/bad_edges/budgets.log
	@echo "planted case, an edge's hold slack taken out: failed as it must ($(FLAT)/bad_edges/budgets.log)"

# SIGN-OFF
# Both levels are built to GDS and their hand-off views, the sign-off command runs whole on
# each, and then the project's own measurements, the hand-off folder, the chip-level timing of
# its edges and the two generated tables. RUN names the run. Every step runs before the status
# is returned.
# The partition's sign-off runs in the background while the top is laid out; the top's waits
# for it, since its levels check reads the partition's sign-off folder. The project's checks
# then run in one make, CHECK_JOBS at a time, so that each runs once. integration-timing reads
# the hand-off folder and the clock figures, so it runs after them in a make of its own, whatever
# the other checks gave, and fails by name on each input that they did not write.
# SIGNOFF_ARGS=--record renews the figures in runs/signoff.csv after a change that moves them;
# the record check compares a run without it against the committed file.
SIGNOFF_CHECKS := flat-timing clock-report scan-shift power-ratio xprop handoff latency-table \
  partition-budgets hold-buffers vt-share
CHECK_JOBS ?= 3

# The run name is checked before any layout stage starts.
.PHONY: run-name
run-name:
	@test -n "$(RUN)" || { echo "name the run of the final databases: make signoff RUN=..."; exit 1; }

signoff: run-name fxm_part-views fxm_part-report fxm_part-picture
	mkdir -p $(BUILD)/signoff
	@echo "make signoff, run $(RUN): the sign-off command on fxm_part in the background (log $(BUILD)/signoff/fxm_part.log) while the top is laid out"
	@failed=""; \
	signoff run signoff/fxm_part.toml -j $(THREADS) --out $(BUILD)/signoff/fxm_part $(SIGNOFF_ARGS) \
	  > $(BUILD)/signoff/fxm_part.log 2>&1 & part=$$!; \
	$(MAKE) vole_fxm-views vole_fxm-report vole_fxm-picture || failed="$$failed vole_fxm-layout"; \
	wait $$part || failed="$$failed fxm_part-signoff"; \
	cat $(BUILD)/signoff/fxm_part.log; \
	echo "make signoff: the sign-off command on vole_fxm"; \
	signoff run signoff/vole_fxm.toml -j $(THREADS) --out $(BUILD)/signoff/vole_fxm $(SIGNOFF_ARGS) \
	  || failed="$$failed vole_fxm-signoff"; \
	echo "make signoff: the project's checks, $(CHECK_JOBS) at a time: $(SIGNOFF_CHECKS)"; \
	$(MAKE) -k -j $(CHECK_JOBS) --output-sync=target $(SIGNOFF_CHECKS) || failed="$$failed project-checks"; \
	$(MAKE) integration-timing || failed="$$failed integration-timing"; \
	if test -z "$$failed"; then echo "make signoff, run $(RUN): every step passed"; \
	else echo "make signoff, run $(RUN): failed:$$failed (make names each failing check target above)"; exit 1; fi

# CONTINUOUS INTEGRATION
ci: bench formal mutant-proofs model-check xprop early check-floorplan

clean:
	rm -rf $(BUILD)/fxm_part $(BUILD)/vole_fxm $(BUILD)/signoff $(BUILD)/formal $(BUILD)/model_check

# HAND-OFF
# The views are collected as the flow left them in the build folder and are never rebuilt from
# here, so that a hand-off cannot start the layout stages. RUN names the run of the final
# databases, which the manifest records. The three cases that follow must fail: an SDC that still
# names a register pin, an SDC that sets a driving cell, and a build folder without views. Their
# output goes to logs, so that the only FAIL lines that the target prints are the hand-off's own.
.PHONY: handoff integration-timing
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_constraints
HANDOFF_THREADS := $(shell echo $$(( $(THREADS) < 2 ? $(THREADS) : 2 )))

handoff: scripts/handoff.py scripts/handoff_views.tcl
	python3 scripts/handoff.py --build $(BUILD) --out $(HANDOFF) --work $(HANDOFF_WORK) \
	  --part-views $(VOLE_PART_VIEWS) --threads $(HANDOFF_THREADS) --run "$(RUN)"
	@echo "planted cases: an SDC that names a register pin, an SDC that sets a driving cell and a build folder without views, which must fail"
	! python3 scripts/handoff.py --check-sdc tests/integration/inner_pin.sdc > $(HANDOFF_WORK)/inner_pin.log 2>&1
	grep -q 'names objects inside the block' $(HANDOFF_WORK)/inner_pin.log
	! python3 scripts/handoff.py --check-sdc tests/integration/driving_cell.sdc > $(HANDOFF_WORK)/driving_cell.log 2>&1
	grep -q 'sets a driving cell' $(HANDOFF_WORK)/driving_cell.log
	! python3 scripts/handoff.py --build $(HANDOFF_WORK)/no_views --out $(HANDOFF_WORK)/no_views/handoff \
	  --run "$(RUN)" > $(HANDOFF_WORK)/no_views.log 2>&1
	tail -n 1 $(HANDOFF_WORK)/no_views.log | grep -q 'hand-off inputs are missing'
	@echo "planted cases: failed as they must ($(HANDOFF_WORK)/inner_pin.log, driving_cell.log, no_views.log)"

# CHIP-LEVEL TIMING OF THE BLOCK EDGES
# The top's hand-off Liberty sits between PHY, framer and register-port registers whose clocks
# arrive at the latency that the clock report states, and whose wires take exactly the
# specification's budgets. Each mode runs at SS and FF, one session each, against a flat session
# of the same mode and corner. The stated latency moved by 100 ps either way must fail with a
# slack miss; each such report is kept in the folder moved, and only a count is printed.
INTEGRATION ?= $(BUILD)/integration
INTEGRATION_LATENCY ?= $(BUILD)/flat/ideal/clock_figures_$$corner.tsv
INTEGRATION_FLAT = FLOW_PLATFORM=flow/common/platform.tcl DESIGN=vole_fxm SDC=constraints/vole_fxm.sdc \
  SRAMS="fakeram7_256x34 fakeram_256x64" NETLISTS="$(BUILD)/vole_fxm/final/final.v $(BUILD)/fxm_part/final/final.v" \
  SPEF=$(BUILD)/vole_fxm/views/vole_fxm_$$corner.spef PARTITION_SPEF=$(BUILD)/fxm_part/views/fxm_part_$$corner.spef \
  PARTITIONS="u_part0 u_part1 u_part2 u_part3" REPORT_DIR=$(INTEGRATION)
INTEGRATION_CHIP = FLOW_PLATFORM=flow/common/platform.tcl SRAMS="" CHIP=vole_fxm_chip BLOCK_INSTANCE=u_vole_fxm \
  BLOCK_CELL=vole_fxm CHIP_NETLIST=$(INTEGRATION)/chip.v BLOCK_LIBERTY=$(HANDOFF)/vole_fxm_$$corner.lib \
  LATENCY_TABLE=$(INTEGRATION_LATENCY) HANDOFF_ARRIVALS=$(HANDOFF)/clock_arrival.tsv FLAT_PORTS=$(INTEGRATION)/flat_$${mode}_$$corner.tsv \
  BLOCK_PORTS=$(HANDOFF_WORK)/vole_fxm_$${mode}_$$corner.ports.tsv

INTEGRATION_INPUTS = $(foreach corner,slow fast,$(HANDOFF)/vole_fxm_$(corner).lib \
  $(subst $$corner,$(corner),$(INTEGRATION_LATENCY)) $(foreach mode,func shift,$(HANDOFF_WORK)/vole_fxm_$(mode)_$(corner).ports.tsv)) \
  $(HANDOFF)/clock_arrival.tsv

integration-timing: scripts/integration_timing.tcl tests/integration/chip_netlist.py
	@missing=0; for file in $(INTEGRATION_INPUTS); do \
	  test -f $$file || { echo "integration-timing cannot run: $$file is missing (make handoff and make clock-report write it)"; missing=1; }; \
	done; exit $$missing
	mkdir -p $(INTEGRATION)/moved
	python3 tests/integration/chip_netlist.py $(HANDOFF)/vole_fxm_slow.lib $(INTEGRATION)/chip.v
	@echo "integration-timing: flat and chip sessions, func and shift at slow and fast, then the stated latency moved by 100 ps either way (logs in $(INTEGRATION))"
	@status=0; for mode in func shift; do for corner in slow fast; do \
	  rm -f $(INTEGRATION)/flat_$${mode}_$$corner.tsv $(INTEGRATION)/integration_$${mode}_$$corner.rpt; \
	  env $(INTEGRATION_FLAT) ROLE=flat MODE=$$mode CORNER=$$corner \
	    sta -no_splash -exit scripts/integration_timing.tcl > $(INTEGRATION)/flat_$${mode}_$$corner.log 2>&1 || status=1; \
	  env $(INTEGRATION_CHIP) ROLE=chip MODE=$$mode CORNER=$$corner LATENCY_OFFSET=0 REPORT_DIR=$(INTEGRATION) \
	    sta -no_splash -exit scripts/integration_timing.tcl > $(INTEGRATION)/chip_$${mode}_$$corner.log 2>&1 || status=1; \
	  cat $(INTEGRATION)/integration_$${mode}_$$corner.rpt 2> /dev/null || tail -n 5 $(INTEGRATION)/chip_$${mode}_$$corner.log; \
	done; done; \
	mode=func; corner=slow; for offset in 100 -100; do \
	  rm -f $(INTEGRATION)/moved/integration_$${mode}_$$corner.rpt; \
	  if env $(INTEGRATION_CHIP) ROLE=chip MODE=$$mode CORNER=$$corner LATENCY_OFFSET=$$offset REPORT_DIR=$(INTEGRATION)/moved \
	    sta -no_splash -exit scripts/integration_timing.tcl > $(INTEGRATION)/moved/chip_$$offset.log 2>&1; then \
	    echo "the stated latency moved by $$offset ps passed"; status=1; \
	  else failing=$$(grep -c -E '^FAIL .* slack -' $(INTEGRATION)/moved/integration_$${mode}_$$corner.rpt); \
	    if test "$$failing" -gt 0 2> /dev/null; then \
	      echo "planted case, the stated latency moved by $$offset ps: failed as it must, $$failing edges with negative slack"; \
	      cp $(INTEGRATION)/moved/integration_$${mode}_$$corner.rpt $(INTEGRATION)/moved/integration_$${mode}_$${corner}_$$offset.rpt; \
	    else tail -n 5 $(INTEGRATION)/moved/chip_$$offset.log; echo "the stated latency moved by $$offset ps failed without a slack miss"; \
	      status=1; fi; fi; \
	done; exit $$status

# MUTANT PROOFS
# Surviving mutants that change no output are proved equal to the frozen module by k-induction,
# the banks under the buffer's access rules and the top's write control behind its alignment.
# The patch listed after each proof does change an output, so its run must fail. Every run
# completes before the status is returned.
.PHONY: mutant-proofs
MUTANT_PROOFS := $(BUILD)/mutant_proofs
MUTANTS := tests/mutants

mutant-proofs:
	status=0; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/bank_write_on_read.patch $(MUTANTS)/bank_miter.sv 8 pass || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/bank_hold_address_lost.patch $(MUTANTS)/bank_miter.sv 8 fail || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/justify_hold_bit5.patch $(MUTANTS)/justify_miter.sv 8 pass || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/justify_payload_bit5.patch $(MUTANTS)/justify_miter.sv 8 fail || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/wr_ctrl_bank_write_inverted.patch $(MUTANTS)/wr_ctrl_bank_miter.sv 8 pass || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/wr_ctrl_address_enable.patch $(MUTANTS)/wr_ctrl_bank_miter.sv 8 fail || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/wr_ctrl_centred_reset.patch $(MUTANTS)/wr_ctrl_miter.sv 4 pass || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/wr_ctrl_dropping_reset.patch $(MUTANTS)/wr_ctrl_miter.sv 4 fail || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/oh_lock_presync_miss.patch $(MUTANTS)/oh_lock_miter.sv 4 pass || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/oh_lock_hunt_lane0.patch $(MUTANTS)/oh_lock_miter.sv 4 fail || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/wr_ctrl_address_enable.patch $(MUTANTS)/wr_ctrl_restart_miter.sv 6 pass || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/wr_ctrl_address_unwrapped.patch $(MUTANTS)/wr_ctrl_restart_miter.sv 12 fail || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/bridge_port_addr.patch $(MUTANTS)/bridge_miter.sv 4 pass multiclock || status=1; \
	$(MUTANTS)/prove.sh $(MUTANT_PROOFS) $(MUTANTS)/bridge_addr_before_request.patch $(MUTANTS)/bridge_miter.sv 24 fail multiclock || status=1; \
	exit $$status

# HOLD BUFFERS AND LONG NETS
# Every hold buffer of both final databases is classified by the path that it serves, and the
# top's data nets over 200 ps at SS are listed. A clock pin behind a planted hold buffer must
# fail the classification.
.PHONY: hold-buffers vt-share
HOLD_BUFFERS := $(BUILD)/hold_buffers
HOLD_PART = LEVEL_CONFIG=flow/fxm_part/config.tcl MACROS=fakeram7_256x34 INPUT=$(FXM_PART_FINAL)/final.odb \
  SPEF=$(FXM_PART_VIEWS)/fxm_part_fast.spef SDC_FILE=constraints/fxm_part.sdc MODE=func HOLD_PREFIX=hold
HOLD_TOP = LEVEL_CONFIG=flow/vole_fxm/config.tcl MACROS=fakeram_256x64 PART_VIEWS=$(VOLE_PART_VIEWS) \
  INPUT=$(VOLE_FINAL)/final.odb SDC_FILE=constraints/vole_fxm.sdc MODE=func

hold-buffers: scripts/hold_buffers.tcl scripts/long_nets.tcl
	mkdir -p $(HOLD_BUFFERS)
	status=0; \
	env $(HOLD_PART) HOLD_MARGINS="-10 0 5 15" DELAY_CELL=HB4xp67_ASAP7_75t_R:41.4 REPORT_DIR=$(HOLD_BUFFERS)/fxm_part \
	  $(OPENROAD_TCL) -threads 1 scripts/hold_buffers.tcl > $(HOLD_BUFFERS)/fxm_part.log 2>&1 || status=1; \
	env $(HOLD_TOP) SPEF=$(FLAT_TOP_VIEWS)/vole_fxm_fast.spef HOLD_PREFIX=hold HOLD_MARGINS="-20 -10 0 5" \
	  REPORT_DIR=$(HOLD_BUFFERS)/vole_fxm $(OPENROAD_TCL) -threads 1 scripts/hold_buffers.tcl \
	  > $(HOLD_BUFFERS)/vole_fxm.log 2>&1 || status=1; \
	env $(HOLD_TOP) SPEF=$(FLAT_TOP_VIEWS)/vole_fxm_slow.spef SLEW_FLOOR=200 REPORT_DIR=$(HOLD_BUFFERS)/long_nets \
	  $(OPENROAD_TCL) -threads 1 scripts/long_nets.tcl > $(HOLD_BUFFERS)/long_nets.log 2>&1 || status=1; \
	tail -n 3 $(HOLD_BUFFERS)/fxm_part.log $(HOLD_BUFFERS)/vole_fxm.log $(HOLD_BUFFERS)/long_nets.log; \
	exit $$status
	! env $(HOLD_PART) HOLD_MARGINS="0" PLANT_CLOCK_BUFFER=1 REPORT_DIR=$(HOLD_BUFFERS)/planted \
	  $(OPENROAD_TCL) -threads 1 scripts/hold_buffers.tcl > $(HOLD_BUFFERS)/planted.log 2>&1
	@grep -q 'FAIL unclassified hold999999' $(HOLD_BUFFERS)/planted.log \
	  || { tail -n 5 $(HOLD_BUFFERS)/planted.log; echo "the planted clock buffer was not found unclassified"; exit 1; }
	@echo "planted case, a buffer on a clock pin: failed as it must ($(HOLD_BUFFERS)/planted.log)"

# THRESHOLD VOLTAGE SHARE
# The requirements' limit on SLVT cells, for each level's final database. The planted case
# moves every RVT cell of the partition to SLVT in its own session and must fail.
VT_SHARE := $(BUILD)/vt_share
SLVT_LIMIT := 35

vt-share: $(FXM_PART_FINAL)/final.odb $(VOLE_FINAL)/final.odb scripts/vt_share.tcl
	mkdir -p $(VT_SHARE)
	status=0; \
	env LEVEL=fxm_part INPUT=$(FXM_PART_FINAL)/final.odb SLVT_LIMIT=$(SLVT_LIMIT) REPORT=$(VT_SHARE)/fxm_part.rpt \
	  $(OPENROAD_TCL) -threads 1 scripts/vt_share.tcl > $(VT_SHARE)/fxm_part.log 2>&1 || status=1; \
	env LEVEL=vole_fxm INPUT=$(VOLE_FINAL)/final.odb SLVT_LIMIT=$(SLVT_LIMIT) REPORT=$(VT_SHARE)/vole_fxm.rpt \
	  $(OPENROAD_TCL) -threads 1 scripts/vt_share.tcl > $(VT_SHARE)/vole_fxm.log 2>&1 || status=1; \
	tail -n 1 $(VT_SHARE)/fxm_part.rpt $(VT_SHARE)/vole_fxm.rpt || status=1; \
	exit $$status
	! env LEVEL=fxm_part INPUT=$(FXM_PART_FINAL)/final.odb SLVT_LIMIT=$(SLVT_LIMIT) PLANT_SLVT=1 \
	  REPORT=$(VT_SHARE)/planted/fxm_part.rpt $(OPENROAD_TCL) -threads 1 scripts/vt_share.tcl \
	  > $(VT_SHARE)/planted.log 2>&1
	@grep -q '^FAIL SLVT share' $(VT_SHARE)/planted/fxm_part.rpt \
	  || { tail -n 5 $(VT_SHARE)/planted.log; echo "the planted SLVT share did not fail"; exit 1; }
	@echo "planted case, every RVT cell of the partition moved to SLVT: failed as it must ($(VT_SHARE)/planted/fxm_part.rpt)"
