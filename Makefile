# ============================================================================
# Makefile
# Build targets of the hsdsch_harq block
# ============================================================================

SHELL        := /bin/bash
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
FLOW_VARIANT ?= base
# Thread count of every flow step. Placement and routing results depend on
# it, so a build repeats a result only at the same count.
NUM_CORES    ?= 12

BUILD        := $(CURDIR)/build
WORK_HOME    := $(BUILD)/flow
RESULTS      := $(WORK_HOME)/results/sky130hd/hsdsch_harq/$(FLOW_VARIANT)
SRAM_VIEWS   := $(BUILD)/sram

ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(WORK_HOME) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         SRAM_VIEWS=$(SRAM_VIEWS) \
         NUM_CORES=$(NUM_CORES) \
         PDK_ROOT=$(PDK_ROOT)

export FLOW_HOME PDK_ROOT

.PHONY: all sram-views stamps synth floorplan place global-place cts global-route route finish final \
        stage-report ci-place check-floorplan early clean-flow model-check cases cases-check bench ci

all: place

# ----------------------------------------------------------------------------
# Run-time views
# ----------------------------------------------------------------------------

# The views are written afresh on every call but keep their dates when
# unchanged. The stamps then clear the results of every stage whose inputs
# changed in content, and date the rest after the checkout.
sram-views:
	python3 scripts/sram_views.py $(SRAM_VIEWS)

stamps: sram-views
	python3 scripts/flow_stamps.py $(RESULTS)

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth: stamps
	$(ORFS) synth

floorplan: stamps
	$(ORFS) floorplan

global-place: stamps
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place: stamps
	$(ORFS) place

cts: stamps
	$(ORFS) cts

global-route: stamps
	$(ORFS) $(RESULTS)/5_1_grt.odb

route: stamps
	$(ORFS) route

finish: stamps
	$(ORFS) finish

final: stamps
	$(ORFS) $(RESULTS)/6_final.gds

# Clock and slack figures of one stage, for example REPORT_STAGE=4_cts
# (REPORT_SDC names another stage's constraints, such as 4_cts.sdc)
REPORT_STAGE ?= 4_cts
REPORT_SDC   ?=
stage-report:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl REPORT_STAGE=$(REPORT_STAGE) \
	  REPORT_SDC=$(REPORT_SDC) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_place.odb
CI_PLACE  := $(RESULTS)/ci_place.odb

# CI stops after a global placement that is not timing driven and legalizes
# it itself, because the timing-driven placement and the resizer's repair
# take 40 minutes at this size and decide nothing that CI checks
ci-place:
	$(MAKE) global-place GPL_TIMING_DRIVEN=0
	CI_GLOBAL_ODB=$(RESULTS)/3_3_place_gp.odb CI_PLACE_ODB=$(CI_PLACE) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/ci_legalize.tcl

# CHECK_UTILIZATION=hold holds the starting utilization, which is measured
# on the placed database before the tree (3_place.odb). Any other database
# takes report, which prints the figure without a verdict and holds the rest.
# UTILIZATION_FAULT=1 adds buffers worth two points of utilization in the
# check's own session, to show the held figure fail
CHECK_UTILIZATION ?= hold
UTILIZATION_FAULT ?= 0
check-floorplan:
	CHECK_ODB=$(CHECK_ODB) CHECK_CONFIG=flow/config.mk \
	  CHECK_UTILIZATION=$(CHECK_UTILIZATION) UTILIZATION_FAULT=$(UTILIZATION_FAULT) \
	  openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Utilization over the L at every stage of a results folder, without a verdict
UTILIZATION_RESULTS ?= $(RESULTS)
UTILIZATION_STAGES  := 2_floorplan 3_place 4_cts 5_1_grt 6_final

.PHONY: utilization-report
utilization-report:
	@for stage in $(UTILIZATION_STAGES); do \
	  odb=$(UTILIZATION_RESULTS)/$$stage.odb; \
	  if [ ! -f $$odb ]; then \
	    printf '%-12s missing (%s)\n' $$stage $$odb; \
	    continue; \
	  fi; \
	  output=$$(CHECK_ODB=$$odb CHECK_CONFIG=flow/config.mk CHECK_UTILIZATION=only \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl 2>&1); \
	  figure=$$(sed -n 's/^INFO  L core /L core /p' <<< "$$output"); \
	  printf '%-12s %s\n' $$stage "$${figure:-no figure: $$(tail -1 <<< "$$output")}"; \
	done

early:
	signoff run signoff/hsdsch_harq.toml --early $(CHECK_ODB) --out $(BUILD)/signoff/early

# Supply feed points for signoff, from the grid's edge pins. make signoff
# names the database that it signs off.
POWER_ODB ?= $(RESULTS)/2_floorplan.odb
power-sources:
	POWER_ODB=$(POWER_ODB) POWER_TOML=signoff/hsdsch_harq.power.toml \
	  openroad -no_init -no_splash -exit -threads 1 scripts/power_sources.tcl

clean-flow:
	rm -rf $(WORK_HOME)/*/sky130hd/hsdsch_harq/$(FLOW_VARIANT)

# ----------------------------------------------------------------------------
# Model, cases and bench
# ----------------------------------------------------------------------------

model-check:
	python3 model/harq_model.py --selftest

cases:
	python3 tests/gen_cases.py

# The committed cases must equal what the generator writes now
cases-check: cases
	git diff --exit-code --stat -- tests/cases

bench:
	signoff run signoff/hsdsch_harq.toml --only lock,design,bench --out $(BUILD)/signoff/bench

# The bench's runs on a copy of the RTL with harq_pkg's LANES set to 3 to 6.
# LANES_TESTS names cases to run besides those of design.json, and
# LANES_CASES another case folder.
LANES       ?= 6
LANES_TESTS ?=
LANES_CASES ?= tests/cases

.PHONY: bench-lanes
bench-lanes:
	LANES=$(LANES) LANES_TESTS="$(LANES_TESTS)" LANES_CASES=$(LANES_CASES) LANES_DIR=$(BUILD)/lanes/$(LANES) \
	  bash scripts/bench_lanes.sh

ci:
	bash scripts/ci.sh

# ----------------------------------------------------------------------------
# Test and clock checks
# ----------------------------------------------------------------------------

# Databases under check, and a planted fault (1) that each check must catch:
#   XCHECK_FAULT  hreadyout without its reset value, in a copy of the RTL
#   SCAN_FAULT    one chain-2 flop clocked by clk_dmd, in the written netlist
#   CLOCK_FAULT   one SRAM clock pin ungated, a false path on one enable, and
#                 the leaf buffer of that SRAM's other clock pin cut to clkbuf_1
# clock-check estimates parasitics from placement unless CLOCK_SPEF_SS,
# CLOCK_SPEF_FF and CLOCK_SPEF_TT (for the clock-pin slew) name extracted ones.
SCAN_ODB     ?= $(RESULTS)/3_place.odb
CLOCK_ODB    ?= $(RESULTS)/4_cts.odb
XCHECK_FAULT ?= 0
SCAN_FAULT   ?= 0
CLOCK_FAULT  ?= 0

.PHONY: xcheck scan-shift clock-check

# XCHECK_DESIGN names the design file of the RTL under check, and the
# *_DIR folders keep two checks of one kind apart
XCHECK_DESIGN ?= design.json
XCHECK_DIR    ?= $(BUILD)/xcheck
SCAN_DIR      ?= $(BUILD)/scan
CLOCK_DIR     ?= $(BUILD)/clock

xcheck: sram-views
	XCHECK_FAULT=$(XCHECK_FAULT) XCHECK_DIR=$(XCHECK_DIR) XCHECK_DESIGN=$(XCHECK_DESIGN) bash scripts/xcheck.sh

scan-shift:
	SCAN_ODB=$(SCAN_ODB) SCAN_FAULT=$(SCAN_FAULT) SCAN_DIR=$(SCAN_DIR) bash scripts/scan_shift.sh

clock-check:
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_FAULT=$(CLOCK_FAULT) CLOCK_DIR=$(CLOCK_DIR) bash scripts/clock_check.sh

# Input slew at the 220 SRAM address and mask pins at ss against the
# flow's limit of 0.15 ns, with the SPEF that SRAM_SPEF names (sign-off's
# ss extraction) or else parasitics from placement
SRAM_ODB  ?= $(RESULTS)/6_final.odb
SRAM_SPEF ?=

# Slew at an SRAM address pin from chains of sky130hd drivers at ss,
# against the kit's 0.04 ns (integration notes, section 9)
.PHONY: sram-pin-drive
sram-pin-drive:
	DRIVE_WORK=$(BUILD)/sram_pin_drive sta -no_init -no_splash -exit scripts/sram_pin_drive.tcl

.PHONY: sram-slew
sram-slew: sram-views
	SRAM_ODB=$(SRAM_ODB) SRAM_SPEF=$(SRAM_SPEF) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/sram_slew.tcl

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------

# Rebuilds to GDS, runs the whole sign-off and the project's own checks
.PHONY: signoff
signoff:
	FLOW_VARIANT=$(FLOW_VARIANT) bash scripts/signoff_all.sh

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the final database for chip integration, in build/handoff.
# HANDOFF_ESTIMATE=1 accepts a placed 6_final.odb for trials, with estimated
# parasitics and no GDS. Trials name a scratch copy of the results in
# HANDOFF_RESULTS and write their views to HANDOFF_DIR outside the checkout.
HANDOFF_ESTIMATE ?= 0
HANDOFF_RESULTS  ?= $(RESULTS)
HANDOFF_DIR      ?= $(BUILD)/handoff/$(FLOW_VARIANT)

.PHONY: handoff
# Views from an extracted final database carry a content stamp over the
# flow's last stamp and the hand-off scripts, by which make signoff skips
# an unchanged rebuild
handoff:
	HANDOFF_RESULTS=$(HANDOFF_RESULTS) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_ESTIMATE=$(HANDOFF_ESTIMATE) \
	  ORFS_COMMAND="$(ORFS)" bash scripts/handoff.sh
	if [ "$(HANDOFF_ESTIMATE)" = 0 ]; then \
	  cat $(HANDOFF_RESULTS)/.stamp_finish scripts/handoff.sh scripts/handoff_views.tcl | sha256sum | cut -d' ' -f1 \
	    > $(HANDOFF_DIR)/.stamp_handoff; \
	fi

# ----------------------------------------------------------------------------
# Routed-database fixes
# ----------------------------------------------------------------------------

# Supply pins of cells that the clock hooks added after the grid step, tied
# on the routed database of FLOW_VARIANT into the variant FLOW_VARIANT_eco.
# The GDS and constraints are copied unchanged.
SUPPLY_RESULTS := $(WORK_HOME)/results/sky130hd/hsdsch_harq/$(FLOW_VARIANT)_eco

.PHONY: eco-supplies
eco-supplies:
	mkdir -p $(SUPPLY_RESULTS)
	ECO_IN=$(RESULTS)/6_final.odb ECO_OUT=$(SUPPLY_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit -threads 1 scripts/eco_supplies.tcl
	cp $(RESULTS)/6_final.gds $(RESULTS)/6_final.sdc $(RESULTS)/1_2_yosys.v $(SUPPLY_RESULTS)/

# ----------------------------------------------------------------------------
# Release 1.4 ECO: regional clock delay stages
# ----------------------------------------------------------------------------

# Three regional delay stages of the routed database resized, in the variant
# clock_eco, then the flow's own finishing steps and GDS. The stages and
# their legalization (eco/clock_eco.tcl), the nets on them routed in a
# scratch session that holds every other wire (eco/hold_route.py), and
# their wires spliced into the patched database (eco/def_wires.py,
# eco/splice_eco.tcl). clock-eco reruns only when the released database or
# a script changed in content; clock-eco-run always runs, on CLOCK_ECO_IN.
CLOCK_ECO_VARIANT ?= clock_eco
CLOCK_ECO_RESULTS  = $(WORK_HOME)/results/sky130hd/hsdsch_harq/$(CLOCK_ECO_VARIANT)
CLOCK_ECO_IN      ?= $(RESULTS)/6_final.odb
CLOCK_ECO_BASE    ?= $(RESULTS)
CLOCK_ECO_WORK     = $(BUILD)/eco/$(CLOCK_ECO_VARIANT)/work
CLOCK_ECO_REPORTS  = $(BUILD)/eco/$(CLOCK_ECO_VARIANT)/reports
CLOCK_ECO_LOGS     = $(WORK_HOME)/logs/sky130hd/hsdsch_harq/$(CLOCK_ECO_VARIANT)
CLOCK_ECO_SCRIPTS := eco/clock_eco.tcl eco/hold_route.py eco/def_wires.py eco/splice_eco.tcl flow/fastroute.tcl
ECO_THREADS       ?= $(NUM_CORES)
CLOCK_ECO_ORFS     = $(MAKE) -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                       WORK_HOME=$(WORK_HOME) \
                       FLOW_VARIANT=$(CLOCK_ECO_VARIANT) \
                       SRAM_VIEWS=$(SRAM_VIEWS) \
                       NUM_CORES=$(ECO_THREADS) \
                       PDK_ROOT=$(PDK_ROOT)

.PHONY: clock-eco clock-eco-run clock-eco-finish clock-eco-handoff clock-eco-liberty
clock-eco: final
	stamp=$$(cat $(RESULTS)/.stamp_finish $(CLOCK_ECO_SCRIPTS) | sha256sum | cut -d' ' -f1); \
	if [ -s $(CLOCK_ECO_RESULTS)/6_final.gds ] && [ "$$(cat $(CLOCK_ECO_RESULTS)/.stamp_eco 2>/dev/null)" = "$$stamp" ]; then \
	  echo "clock-eco: ECO database is current"; \
	else \
	  $(MAKE) clock-eco-run && \
	  echo $$stamp > $(CLOCK_ECO_RESULTS)/.stamp_eco && \
	  cp $(CLOCK_ECO_RESULTS)/.stamp_eco $(CLOCK_ECO_RESULTS)/.stamp_finish; \
	fi

clock-eco-run: sram-views
	rm -rf $(CLOCK_ECO_RESULTS) $(CLOCK_ECO_WORK) $(CLOCK_ECO_REPORTS)
	mkdir -p $(CLOCK_ECO_RESULTS) $(CLOCK_ECO_WORK) $(CLOCK_ECO_REPORTS) $(CLOCK_ECO_LOGS)
	cp $(CLOCK_ECO_BASE)/1_2_yosys.v $(CLOCK_ECO_BASE)/1_synth.sdc $(CLOCK_ECO_BASE)/5_route.sdc $(CLOCK_ECO_RESULTS)/
	ECO_IN=$(CLOCK_ECO_IN) ECO_OUT=$(CLOCK_ECO_WORK)/placed.odb ECO_WORK=$(CLOCK_ECO_WORK) \
	  $(CLOCK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/clock_eco.tcl RUN_LOG_NAME_STEM=5_eco_place
	status=1; \
	for round in 1 2 3 4 5; do \
	  ECO_WORK=$(CLOCK_ECO_WORK) ECO_THREADS=$(ECO_THREADS) \
	    openroad -python -no_init -no_splash -exit eco/hold_route.py 2>&1 \
	    | tee $(CLOCK_ECO_LOGS)/5_eco_hold_route_$$round.log; \
	  status=$${PIPESTATUS[0]}; \
	  [ $$status -eq 3 ] || break; \
	done; \
	test $$status -eq 0
	python3 eco/def_wires.py $(CLOCK_ECO_WORK)/routed.def $(CLOCK_ECO_WORK)/routed_nets.txt $(CLOCK_ECO_WORK)/wires.tcl
	ECO_IN=$(CLOCK_ECO_WORK)/placed.odb ECO_OUT=$(CLOCK_ECO_RESULTS)/5_route.odb ECO_WORK=$(CLOCK_ECO_WORK) \
	  ECO_REPORTS=$(CLOCK_ECO_REPORTS) \
	  $(CLOCK_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/splice_eco.tcl RUN_LOG_NAME_STEM=5_eco_splice
	test -s $(CLOCK_ECO_RESULTS)/5_route.odb
	$(MAKE) clock-eco-finish

clock-eco-finish:
	$(CLOCK_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Hand-off views of the ECO database, and their committed timing models
clock-eco-handoff:
	$(MAKE) handoff FLOW_VARIANT=$(CLOCK_ECO_VARIANT)

clock-eco-liberty:
	$(MAKE) handoff-liberty FLOW_VARIANT=$(CLOCK_ECO_VARIANT) LIBERTY_DIR=liberty

# ----------------------------------------------------------------------------
# Pin list
# ----------------------------------------------------------------------------

# Signal pins per edge, notch edges first, for the integration notes
ODB ?= $(RESULTS)/2_floorplan.odb

.PHONY: pin-list
pin-list:
	PIN_ODB=$(ODB) PIN_RST=doc/integration_pins.rst \
	  openroad -no_init -no_splash -exit -threads 1 scripts/pin_list.tcl

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# Port timing of each corner's model against the flat block of the same
# hand-off views (netlist and SPEF), both in sign-off's port environment. A
# model may differ from the flat block by at most the hold uncertainty of
# the constraints (50 ps), the smallest margin that the top level keeps at
# the block's ports. COMPARE_MODELS can name another folder of models, such
# as liberty/.
COMPARE_MODELS       ?= $(HANDOFF_DIR)
COMPARE_CORNERS      ?= slow fast typ
COMPARE_THRESHOLD_NS ?= 0.050

.PHONY: handoff-compare handoff-liberty
handoff-compare:
	COMPARE_VIEWS=$(HANDOFF_DIR) COMPARE_MODELS=$(COMPARE_MODELS) COMPARE_WORK=$(HANDOFF_DIR)/work/compare \
	  COMPARE_CORNERS="$(COMPARE_CORNERS)" COMPARE_THRESHOLD_NS=$(COMPARE_THRESHOLD_NS) \
	  COMPARE_SRAM_LIB=$(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	  sta -no_init -no_splash -exit scripts/handoff_compare.tcl

# Committed copies of the models, taken only from extracted views. liberty/
# holds those of the released database (release 1.4, the clock ECO), and
# liberty/release_1_3/ those of the database that make final builds.
LIBERTY_DIR ?= liberty/release_1_3
handoff-liberty:
	! grep -l 'parasitics from placement' $(HANDOFF_DIR)/hsdsch_harq_*.lib
	mkdir -p $(LIBERTY_DIR)
	cp $(HANDOFF_DIR)/hsdsch_harq_slow.lib $(HANDOFF_DIR)/hsdsch_harq_fast.lib $(HANDOFF_DIR)/hsdsch_harq_typ.lib $(LIBERTY_DIR)/
