SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec

export FLOW_HOME ?= /opt/orfs/flow
# The flow repeats exactly only at the same thread count, so the count of the
# sign-off run is the default.
NUM_CORES ?= 7
OPENROAD ?= openroad
export PYTHON_EXE ?= /opt/eda/bin/python3

PLATFORM_OUT := build/platform
FLOW_WORK ?= $(abspath build/flow)
RESULTS := $(FLOW_WORK)/results/asap7/iag/base
# The ECO stage writes the signed-off database as a flow variant of its own.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/iag/eco
CHECKS_OUT := $(FLOW_WORK)/checks

# The platform overwrites DONT_USE_CELLS from the design config, so it goes on the command line.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)
DONT_USE = DONT_USE_CELLS="$(shell cat $(PLATFORM_OUT)/dont_use.txt)"

.PHONY: platform synth floorplan place checks check-scripts

# CELL LIST
platform: $(PLATFORM_OUT)/dont_use.txt

$(PLATFORM_OUT)/dont_use.txt: scripts/yield_cells.tcl
	tclsh scripts/yield_cells.tcl $(FLOW_HOME)/platforms/asap7 $(PLATFORM_OUT)

# FLOW
synth: platform
	$(ORFS) $(DONT_USE) synth

floorplan: synth
	$(ORFS) $(DONT_USE) floorplan

place: floorplan
	$(ORFS) $(DONT_USE) 3_3_place_gp

# STAGE CHECKS
STAGE_FILES = $(wildcard $(RESULTS)/1_2_yosys.v) $(sort $(wildcard $(RESULTS)/[1-6]_*.odb)) $(wildcard $(ECO_RESULTS)/6_final.odb)
LAYOUT_FILES = $(filter-out $(RESULTS)/1_%,$(STAGE_FILES))

checks: platform
	@test -n "$(STAGE_FILES)" || { echo "checks: no stage database under $(RESULTS)"; exit 1; }
	@mkdir -p $(CHECKS_OUT)
	@status=0; \
	for file in $(STAGE_FILES); do \
	  stage=$$(basename $$file); \
	  DESIGN_FILE=$$file DESIGN_NAME=iag REMOVED_CELLS=$(PLATFORM_OUT)/removed_cells.txt \
	    $(OPENROAD) -exit -no_init -no_splash scripts/count_removed.tcl > $(CHECKS_OUT)/$$stage.removed.log 2>&1 \
	    || { echo "FAIL removed cells: $$stage"; status=1; }; \
	  DESIGN_FILE=$$file DESIGN_NAME=iag \
	    $(OPENROAD) -exit -no_init -no_splash scripts/slvt_share.tcl > $(CHECKS_OUT)/$$stage.slvt.log 2>&1 \
	    || { echo "FAIL SLVT share: $$stage"; status=1; }; \
	  grep -h "^removed cells total\|^SLVT share" $(CHECKS_OUT)/$$stage.removed.log $(CHECKS_OUT)/$$stage.slvt.log \
	    | sed "s|^|$$stage: |" || true; \
	done; \
	for file in $(LAYOUT_FILES); do \
	  stage=$$(basename $$file); \
	  DESIGN_FILE=$$file $(OPENROAD) -exit -no_init -no_splash scripts/utilization.tcl > $(CHECKS_OUT)/$$stage.utilization.log 2>&1 \
	    || { echo "FAIL utilization: $$stage"; status=1; }; \
	  grep -h "^utilization" $(CHECKS_OUT)/$$stage.utilization.log | sed "s|^|$$stage: |" || true; \
	done; \
	exit $$status

# SCRIPT CASES
# Each case is a bad input that its script must reject with the given message.
CASES := tests/cases

check-scripts: platform
	@mkdir -p $(CHECKS_OUT)/cases
	@expect_failure() { \
	  name=$$1; pattern=$$2; shift 2; \
	  if env "$$@" > $(CHECKS_OUT)/cases/$$name.log 2>&1; then \
	    echo "FAIL $$name: the script passed a bad input"; return 1; \
	  fi; \
	  if ! grep -q "$$pattern" $(CHECKS_OUT)/cases/$$name.log; then \
	    echo "FAIL $$name: no '$$pattern' in $(CHECKS_OUT)/cases/$$name.log"; return 1; \
	  fi; \
	  echo "ok   $$name: failed as expected ($$pattern)"; \
	}; \
	status=0; \
	expect_failure removed_xp33 "removed cells total 2" \
	  DESIGN_FILE=$(CASES)/removed_xp33.v DESIGN_NAME=removed_xp33 REMOVED_CELLS=$(PLATFORM_OUT)/removed_cells.txt \
	  $(OPENROAD) -exit -no_init -no_splash scripts/count_removed.tcl || status=1; \
	expect_failure removed_unreadable "cannot read" \
	  DESIGN_FILE=$(CASES)/truncated.v DESIGN_NAME=truncated REMOVED_CELLS=$(PLATFORM_OUT)/removed_cells.txt \
	  $(OPENROAD) -exit -no_init -no_splash scripts/count_removed.tcl || status=1; \
	expect_failure slvt_heavy "over the limit" \
	  DESIGN_FILE=$(CASES)/slvt_heavy.v DESIGN_NAME=slvt_heavy \
	  $(OPENROAD) -exit -no_init -no_splash scripts/slvt_share.tcl || status=1; \
	expect_failure slvt_unreadable "cannot read" \
	  DESIGN_FILE=$(CASES)/truncated.v DESIGN_NAME=truncated \
	  $(OPENROAD) -exit -no_init -no_splash scripts/slvt_share.tcl || status=1; \
	expect_failure utilization_overfull "over 100" \
	  DESIGN_FILE=$(CASES)/overfull.def \
	  $(OPENROAD) -exit -no_init -no_splash scripts/utilization.tcl || status=1; \
	expect_failure utilization_no_core "no core area" \
	  DESIGN_FILE=$(CASES)/no_core.def \
	  $(OPENROAD) -exit -no_init -no_splash scripts/utilization.tcl || status=1; \
	expect_failure scan_cut_hop "BROKEN" \
	  $(PYTHON_EXE) scripts/scan_shift.py --netlist $(CASES)/scan_cut_hop.v --chains $(CASES)/scan_cut_hop.chains \
	  --work $(CHECKS_OUT)/cases/scan_cut_hop || status=1; \
	expect_failure clock_skewed "port register skew" \
	  DESIGN_FILE=$(CASES)/clock_skewed.def SDC=$(CASES)/clock_skewed.sdc BANKS=0 CORNER=slow \
	  $(OPENROAD) -exit -no_init -no_splash scripts/clock_report.tcl || status=1; \
	expect_failure four_state_unreset "is X or Z" \
	  $(PYTHON_EXE) scripts/four_state.py --rtl $(CASES)/four_state_unreset.sv --work $(CHECKS_OUT)/cases/four_state_unreset || status=1; \
	expect_failure views_late_arc "typical q clock_to_output rise: model" \
	  $(VIEW_CASE) MODEL_LIB=$(CASES)/views_tiny_late_q.lib sta -no_splash -exit flow/views/check_models.tcl || status=1; \
	expect_failure views_no_setup_arc "typical d: the model has no setup arc" \
	  $(VIEW_CASE) MODEL_LIB=$(CASES)/views_tiny_no_setup.lib sta -no_splash -exit flow/views/check_models.tcl || status=1; \
	expect_failure views_missing_model "views_tiny_typical.lib is missing" \
	  $(VIEW_CASE) MODEL_LIB=$(CASES)/views_tiny_typical.lib sta -no_splash -exit flow/views/check_models.tcl || status=1; \
	expect_failure views_partial_spef "5 of 6 nets have no parasitics" \
	  $(VIEW_CASE) MODEL_LIB=$(CASES)/views_tiny_late_q.lib SPEF=$(CASES)/views_tiny_partial.spef \
	  sta -no_splash -exit flow/views/check_models.tcl || status=1; \
	expect_failure pin_order_west_on_north "seg_valid is on the north edge" \
	  DESIGN_FILE=$(CASES)/pin_order_west_on_north.def PINS_DIR=$(CHECKS_OUT)/cases/pin_order_west_on_north \
	  $(OPENROAD) -exit -no_init -no_splash scripts/pin_order.tcl || status=1; \
	expect_failure pin_order_no_pin "seg_valid has no pin" \
	  DESIGN_FILE=$(CASES)/pin_order_no_pin.def PINS_DIR=$(CHECKS_OUT)/cases/pin_order_no_pin \
	  $(OPENROAD) -exit -no_init -no_splash scripts/pin_order.tcl || status=1; \
	expect_failure eco_cut_chain "SI of flop_1 at position 1 is not reached" \
	  ECO_CHECK=chains DESIGN_FILE=$(CASES)/eco_cut_chain.def CHAINS=$(CASES)/eco_cut_chain.chains \
	  $(OPENROAD) -exit -no_init -no_splash $(CASES)/eco_checks.tcl || status=1; \
	expect_failure eco_unparsed_chains "unparsed line" \
	  ECO_CHECK=chains DESIGN_FILE=$(CASES)/eco_cut_chain.def CHAINS=$(CASES)/eco_unparsed.chains \
	  $(OPENROAD) -exit -no_init -no_splash $(CASES)/eco_checks.tcl || status=1; \
	expect_failure eco_router_markers "the router left 2 violations" \
	  ECO_CHECK=markers REPORT=$(CASES)/eco_router_markers.rpt \
	  $(OPENROAD) -exit -no_init -no_splash $(CASES)/eco_checks.tcl || status=1; \
	exit $$status

# SIGN-OFF
SIGNOFF = signoff run signoff/iag.toml
SIGNOFF_CORES ?= 8

.PHONY: bench mutants function coverage early check-floorplan check-floorplan-cases power-grid picture routed-picture ci

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_CORES)

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants -j $(SIGNOFF_CORES)

# Coverage joins the function checks.
function:
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(SIGNOFF_CORES)

coverage:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff/coverage -j $(SIGNOFF_CORES)

early: place
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# FLOORPLAN, SCAN AND GRID CHECKS
check-floorplan: place
	@mkdir -p $(FLOW_WORK)/checks
	$(ORFS) $(DONT_USE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) 2>&1 | tee $(FLOW_WORK)/checks/floorplan.log

# Each case edits the placed database before the check reads it, and the check
# must then fail on the named item.
FLOORPLAN_CASES := flipped_bank:bank_orientation signal_on_m8:routing_layers crowded_core:utilization mixed_chain:scan_chains

check-floorplan-cases: place
	@mkdir -p $(FLOW_WORK)/checks/cases
	@status=0; \
	for case in $(FLOORPLAN_CASES); do \
	  name=$${case%%:*}; item=$${case##*:}; \
	  log=$(FLOW_WORK)/checks/cases/floorplan_$$name.log; \
	  if $(ORFS) $(DONT_USE) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) \
	      CASE_EDIT=$(abspath tests/cases/floorplan_$$name.tcl) > $$log 2>&1; then \
	    echo "FAIL floorplan_$$name: the check passed a bad database"; status=1; \
	  elif grep -q "^FAIL $$item:" $$log; then \
	    echo "ok   floorplan_$$name: failed on $$item as expected"; \
	  else \
	    echo "FAIL floorplan_$$name: no 'FAIL $$item' in $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

power-grid: place
	@mkdir -p $(FLOW_WORK)/checks
	$(ORFS) $(DONT_USE) run RUN_SCRIPT=$(abspath scripts/power_grid.tcl) 2>&1 | tee $(FLOW_WORK)/checks/power_grid.log

# LAYOUT PICTURES
# runs/iag_placed.png and runs/iag_routed.png are made here.
picture: place
	$(ORFS) $(DONT_USE) run RUN_SCRIPT=$(abspath flow/floorplan/picture.tcl) \
	  DESIGN_FILE=$(RESULTS)/3_3_place_gp.odb PICTURE=$(abspath runs/iag_placed.png)

routed-picture: counters
	$(ORFS) $(DONT_USE) run RUN_SCRIPT=$(abspath flow/floorplan/picture.tcl) \
	  DESIGN_FILE=$(COUNTERS_RESULTS)/6_final.odb PICTURE=$(abspath runs/iag_routed.png)

# CONTINUOUS INTEGRATION
# The function checks run beside the flow, each into its own log; every step
# is run, and the closing line counts the steps that passed and failed.
CI_LOG := build/ci
CI_FLOW_CORES ?= 8
CI_FUNCTION_CORES ?= 6
CI_COUNTERS_CORES ?= 4

ci:
	@mkdir -p $(CI_LOG)
	@passed=0; failed=0; \
	step() { \
	  name=$$1; shift; \
	  if "$$@" > $(CI_LOG)/$$name.log 2>&1; then \
	    echo "ok   $$name"; passed=$$((passed + 1)); \
	  else \
	    echo "FAIL $$name (see $(CI_LOG)/$$name.log)"; tail -20 $(CI_LOG)/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	}; \
	$(MAKE) --no-print-directory function SIGNOFF_CORES=$(CI_FUNCTION_CORES) > $(CI_LOG)/function.log 2>&1 & function_job=$$!; \
	$(MAKE) --no-print-directory counters-mutants SIGNOFF_CORES=$(CI_COUNTERS_CORES) > $(CI_LOG)/counters-mutants.log 2>&1 & counters_job=$$!; \
	step check-scripts $(MAKE) --no-print-directory check-scripts; \
	step place $(MAKE) --no-print-directory place NUM_CORES=$(CI_FLOW_CORES); \
	step checks $(MAKE) --no-print-directory checks; \
	step check-floorplan $(MAKE) --no-print-directory check-floorplan; \
	step check-floorplan-cases $(MAKE) --no-print-directory check-floorplan-cases; \
	step early $(MAKE) --no-print-directory early SIGNOFF_CORES=$(CI_FLOW_CORES); \
	if wait $$function_job; then \
	  echo "ok   function"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL function (see $(CI_LOG)/function.log)"; tail -20 $(CI_LOG)/function.log; failed=$$((failed + 1)); \
	fi; \
	if wait $$counters_job; then \
	  echo "ok   counters-mutants"; passed=$$((passed + 1)); \
	else \
	  echo "FAIL counters-mutants (see $(CI_LOG)/counters-mutants.log)"; tail -20 $(CI_LOG)/counters-mutants.log; failed=$$((failed + 1)); \
	fi; \
	grep -h "^PASS\|^FAIL\|^SIGNOFF" $(CI_LOG)/function.log $(CI_LOG)/counters-mutants.log $(CI_LOG)/early.log || true; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# BACK END
# Each stage continues from the last database in the flow's results.
.PHONY: cts route final scan-sim four-state clock-report

cts: place
	$(ORFS) $(DONT_USE) cts

route: cts
	$(ORFS) $(DONT_USE) route

final: route
	$(ORFS) $(DONT_USE) finish

# ECO
# The last setup, hold and slew misses are repaired on the routed database,
# which is written as the flow variant eco and reported and streamed from there.
.PHONY: eco

eco: final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/6_final.odb

$(ECO_RESULTS)/6_final.odb: $(RESULTS)/6_final.odb $(wildcard flow/eco/*.tcl)
	$(ORFS) $(DONT_USE) FLOW_VARIANT=eco ECO_SOURCE=$(RESULTS) run \
	  RUN_SCRIPT=$(abspath flow/eco/eco.tcl) RUN_LOG_NAME_STEM=6_eco
	$(ORFS) $(DONT_USE) FLOW_VARIANT=eco do-6_report do-gds

BACKEND_OUT := $(FLOW_WORK)/backend

scan-sim: eco
	@mkdir -p $(BACKEND_OUT)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v \
	  --chains $(ECO_RESULTS)/scan_chains.txt --work $(BACKEND_OUT)/scan_shift \
	  2>&1 | tee $(BACKEND_OUT)/scan_shift.log

four-state:
	@mkdir -p $(BACKEND_OUT)
	$(PYTHON_EXE) scripts/four_state.py --work $(BACKEND_OUT)/four_state \
	  2>&1 | tee $(BACKEND_OUT)/four_state.log

# The latest of the tree and the final database, one corner a session.
CLOCK_DATABASE = $(lastword $(wildcard $(RESULTS)/4_cts.odb $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.odb))

clock-report: cts
	@mkdir -p $(BACKEND_OUT)
	@status=0; \
	for corner in slow typical fast; do \
	  CORNER=$$corner DESIGN_FILE=$(CLOCK_DATABASE) $(OPENROAD) -exit -no_init -no_splash scripts/clock_report.tcl \
	    > $(BACKEND_OUT)/clock_report_$$corner.log 2>&1 || status=1; \
	  grep -h "^core_clk at\|^hclk at\|^port registers\|^clock slew\|^bank clock\|^FAIL\|^PASS" $(BACKEND_OUT)/clock_report_$$corner.log; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# Each Liberty model and its SPEF come from a session with only that corner
# loaded. The SDC files are written from the typical SPEF, so they come last.
VIEWS_OUT := $(FLOW_WORK)/views
VIEW_FILES := iag.odb iag.gds iag.lef iag.v iag_power.v iag_func.sdc iag_shift.sdc \
	$(foreach corner,slow typical fast,iag_$(corner).lib iag_$(corner).spef)
# Release 1.2's views come from the functional ECO's database.
VIEW_RESULTS = $(COUNTERS_RESULTS)
VIEW_RUN = $(ORFS) $(DONT_USE) FLOW_VARIANT=counters run DESIGN_FILE=$(VIEW_RESULTS)/6_final.odb VIEWS_DIR=$(VIEWS_OUT)

# The model check runs in OpenSTA outside the flow, so it takes each corner's
# cell Liberty from the platform's variables.
corner_libs = $(shell $(ORFS) print-$(1)_NLDM_LIB_FILES print-ADDITIONAL_LIBS | sed 's/^[A-Z_]*: //')
check_model = CELL_LIBS="$(call corner_libs,$(2))" VIEW_CORNER=$(1) NETLIST=$(VIEWS_OUT)/iag.v \
	MODEL_LIB=$(VIEWS_OUT)/iag_$(1).lib SPEF=$(VIEWS_OUT)/iag_$(1).spef SDC=$(abspath constraints/iag.sdc) \
	sta -no_splash -exit flow/views/check_models.tcl > $(CHECKS_OUT)/views_$(1).log 2>&1

# The bad cases of the model check take two of the kit's typical libraries.
VIEW_CASE_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib)
VIEW_CASE = CELL_LIBS="$(VIEW_CASE_LIBS)" VIEW_CORNER=typical VIEW_TOP=views_tiny VIEW_PORTS="d q" \
	NETLIST=$(CASES)/views_tiny.v SPEF=$(CASES)/views_tiny.spef SDC=$(CASES)/views_tiny.sdc

.PHONY: views views-only check-models

views: counters
	$(MAKE) --no-print-directory views-only
	$(MAKE) --no-print-directory counters-pin-order

# The views of the release database as it stands, without a run of the flow.
views-only:
	@test -s $(VIEW_RESULTS)/6_final.odb || { echo "FAIL views: no database $(VIEW_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(VIEWS_OUT)
	mkdir -p $(VIEWS_OUT) $(CHECKS_OUT)
	cp $(VIEW_RESULTS)/6_final.odb $(VIEWS_OUT)/iag.odb
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS_OUT)/iag.gds
	$(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views/abstract.tcl) RUN_LOG_NAME_STEM=views_abstract
	for corner in slow typical fast; do \
	  $(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views/model.tcl) VIEW_CORNER=$$corner RUN_LOG_NAME_STEM=views_$$corner; \
	done
	for mode in func shift; do \
	  $(VIEW_RUN) RUN_SCRIPT=$(abspath flow/views/constraints.tcl) VIEW_MODE=$$mode RUN_LOG_NAME_STEM=views_$$mode; \
	done
	@status=0; \
	for file in $(VIEW_FILES); do \
	  test -s $(VIEWS_OUT)/$$file || { echo "FAIL views: $(VIEWS_OUT)/$$file is missing or empty"; status=1; }; \
	done; \
	exit $$status
	@$(MAKE) --no-print-directory check-models

# One OpenSTA session for each corner, all three at once.
check-models:
	@mkdir -p $(CHECKS_OUT)
	@$(call check_model,slow,WC) & slow=$$!; \
	$(call check_model,typical,TC) & typical=$$!; \
	$(call check_model,fast,BC) & fast=$$!; \
	status=0; \
	for corner in slow typical fast; do \
	  wait $${!corner} || status=1; \
	  grep -h "^PASS\|^FAIL" $(CHECKS_OUT)/views_$$corner.log \
	    || { echo "FAIL views: no verdict in $(CHECKS_OUT)/views_$$corner.log"; status=1; }; \
	done; \
	exit $$status

# PIN ORDER
# One file for each edge of the block, from the ECO database as it stands.
# The copies in doc/pins are these files, taken with cp after the release run.
PINS_OUT := $(FLOW_WORK)/pins

.PHONY: pin-order

pin-order:
	@test -s $(ECO_RESULTS)/6_final.odb || { echo "FAIL pin order: no database $(ECO_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(PINS_OUT)
	mkdir -p $(PINS_OUT) $(CHECKS_OUT)
	DESIGN_FILE=$(ECO_RESULTS)/6_final.odb PINS_DIR=$(PINS_OUT) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/pin_order.tcl 2>&1 | tee $(CHECKS_OUT)/pin_order.log

# SIGN-OFF OF THE ROUTED BLOCK
# Rebuilds release 1.1 from the RTL to GDS and the functional ECO on it, then
# runs the project's own simulations and reports and the whole sign-off
# command on both databases. The sign-off of 1.1 runs beside the functional
# ECO, into its own log.
.PHONY: signoff

signoff: eco
	@status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory four-state || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_DATABASE=$(ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory pin-order || status=1; \
	mkdir -p build/signoff; \
	$(SIGNOFF) --out build/signoff/iag -j $(SIGNOFF_CORES) > build/signoff/iag.log 2>&1 & base_job=$$!; \
	$(MAKE) --no-print-directory counters || status=1; \
	wait $$base_job || status=1; \
	cat build/signoff/iag.log; \
	$(MAKE) --no-print-directory counters-own || status=1; \
	$(COUNTERS_SIGNOFF) --out build/signoff/iag_counters -j $(SIGNOFF_CORES) || status=1; \
	exit $$status

# FUNCTIONAL ECO
# Release 1.2 makes the event counters writable. The change is kept as patches
# in eco/, applied to a copy of rtl/ and tb/ under build/, and made on the
# signed-off database of release 1.1 as the flow variant counters.
COUNTERS_SRC := build/counters/src
COUNTERS_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
COUNTERS_SIGNOFF = signoff run signoff/iag_counters.toml

.PHONY: counters-src counters-bench counters-mutants counters-function counters-synth

counters-src: $(COUNTERS_SRC)/.applied

$(COUNTERS_SRC)/.applied: $(COUNTERS_PATCHES) $(wildcard rtl/*.sv tb/*.sv)
	rm -rf $(COUNTERS_SRC)
	mkdir -p $(COUNTERS_SRC)
	cp -r rtl tb $(COUNTERS_SRC)/
	for patch in $(COUNTERS_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(COUNTERS_SRC) < $$patch; \
	done
	touch $@

counters-bench: counters-src
	$(COUNTERS_SIGNOFF) --only lock,design,bench --out build/signoff/counters-bench -j $(SIGNOFF_CORES)

counters-mutants: counters-src
	$(COUNTERS_SIGNOFF) --only lock,design,bench,mutants --out build/signoff/counters-mutants -j $(SIGNOFF_CORES)

counters-function: counters-src
	$(COUNTERS_SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/counters-function -j $(SIGNOFF_CORES)

# The patched copy is synthesised with the flow's own settings, and its netlist
# is the reference of the equivalence check.
COUNTERS_FLOW = $(ORFS) $(DONT_USE) FLOW_VARIANT=counters \
	VERILOG_FILES="$$(ls $(abspath $(COUNTERS_SRC))/rtl/*.sv | sort | tr '\n' ' ')"

counters-synth: platform counters-src
	$(COUNTERS_FLOW) synth

# The functional ECO starts from the signed-off database of release 1.1 and
# is reported and streamed as the flow variant counters.
COUNTERS_RESULTS := $(FLOW_WORK)/results/asap7/iag/counters

.PHONY: counters

counters: eco counters-synth
	$(MAKE) --no-print-directory $(COUNTERS_RESULTS)/6_final.odb

$(COUNTERS_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.odb $(COUNTERS_RESULTS)/1_2_yosys.v $(wildcard eco/*.tcl)
	$(COUNTERS_FLOW) COUNTERS_START=$(ECO_RESULTS) run \
	  RUN_SCRIPT=$(abspath eco/counters.tcl) RUN_LOG_NAME_STEM=6_counters
	$(COUNTERS_FLOW) do-6_report do-gds

# OWN CHECKS OF THE FUNCTIONAL ECO
# The same scripts as for release 1.1, on the counters variant's netlist,
# database, chain list and patched RTL.
COUNTERS_OUT := $(FLOW_WORK)/counters_checks
COUNTERS_PINS := $(FLOW_WORK)/pins_counters
COUNTERS_RTL = $(addprefix $(COUNTERS_SRC)/,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: counters-checks counters-scan-sim counters-four-state counters-clock-report counters-pin-order counters-own

counters-checks: platform
	$(MAKE) --no-print-directory checks CHECKS_OUT=$(COUNTERS_OUT) \
	  STAGE_FILES="$(COUNTERS_RESULTS)/1_2_yosys.v $(COUNTERS_RESULTS)/6_final.odb" \
	  LAYOUT_FILES="$(COUNTERS_RESULTS)/6_final.odb"

counters-scan-sim:
	@mkdir -p $(COUNTERS_OUT)
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(COUNTERS_RESULTS)/6_final.v \
	  --chains $(COUNTERS_RESULTS)/scan_chains.txt --work $(COUNTERS_OUT)/scan_shift \
	  2>&1 | tee $(COUNTERS_OUT)/scan_shift.log

counters-four-state: counters-src
	@mkdir -p $(COUNTERS_OUT)
	$(PYTHON_EXE) scripts/four_state.py --work $(COUNTERS_OUT)/four_state --rtl $(COUNTERS_RTL) \
	  2>&1 | tee $(COUNTERS_OUT)/four_state.log

counters-clock-report:
	$(MAKE) --no-print-directory clock-report -o cts BACKEND_OUT=$(COUNTERS_OUT) CLOCK_DATABASE=$(COUNTERS_RESULTS)/6_final.odb

counters-pin-order:
	@test -s $(COUNTERS_RESULTS)/6_final.odb || { echo "FAIL pin order: no database $(COUNTERS_RESULTS)/6_final.odb"; exit 1; }
	rm -rf $(COUNTERS_PINS)
	mkdir -p $(COUNTERS_PINS) $(COUNTERS_OUT)
	DESIGN_FILE=$(COUNTERS_RESULTS)/6_final.odb PINS_DIR=$(COUNTERS_PINS) \
	  $(OPENROAD) -exit -no_init -no_splash scripts/pin_order.tcl 2>&1 | tee $(COUNTERS_OUT)/pin_order.log

counters-own:
	@status=0; \
	$(MAKE) --no-print-directory counters-checks || status=1; \
	$(MAKE) --no-print-directory counters-scan-sim || status=1; \
	$(MAKE) --no-print-directory counters-four-state || status=1; \
	$(MAKE) --no-print-directory counters-clock-report || status=1; \
	$(MAKE) --no-print-directory counters-pin-order || status=1; \
	exit $$status
