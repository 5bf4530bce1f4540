CHECK_CMD = $(OPENROAD_CMD) -no_splash
PLACED_ODB = $(if $(wildcard $(RESULTS_DIR)/3_place.odb),3_place.odb,3_3_place_gp.odb)

.PHONY: do-floorplan-checks do-global-place-checks do-placement-checks do-place-report
do-floorplan-checks:
	FLOW_CHECK=floorplan FLOW_CHECK_ODB=2_floorplan.odb $(CHECK_CMD) $(FLOW_DIR)/checks.tcl 2>&1 | tee $(LOG_DIR)/2_checks.log

do-global-place-checks:
	FLOW_CHECK=global_place FLOW_CHECK_ODB=3_3_place_gp.odb $(CHECK_CMD) $(FLOW_DIR)/checks.tcl 2>&1 | tee $(LOG_DIR)/3_3_checks.log

do-placement-checks:
	FLOW_CHECK=placement FLOW_CHECK_ODB=3_place.odb $(CHECK_CMD) $(FLOW_DIR)/checks.tcl 2>&1 | tee $(LOG_DIR)/3_checks.log

do-place-report:
	$(CHECK_CMD) $(FLOW_DIR)/report_place.tcl 2>&1 | tee $(REPORTS_DIR)/3_place_report.log
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/layout_image.py --def $(OBJECTS_DIR)/3_place.def \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS),--lef $(lef)) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyp --out $(REPORTS_DIR)/3_place.png

FLOW_BAD_CASE = $(PROJECT_DIR)/tests/cases/flow_bad
.PHONY: do-flow-checks-bad
do-flow-checks-bad:
	BAD_INPUT=$(RESULTS_DIR)/3_3_place_gp.odb BAD_OUTPUT=$(OBJECTS_DIR)/flow_bad.odb \
	  $(OPENROAD_CMD) -no_splash $(FLOW_BAD_CASE).tcl > $(LOG_DIR)/flow_bad.log 2>&1
	! FLOW_CHECK=global_place FLOW_CHECK_ODB=$(OBJECTS_DIR)/flow_bad.odb SDC_FILE=$(FLOW_BAD_CASE).sdc \
	  $(CHECK_CMD) $(FLOW_DIR)/checks.tcl > $(REPORTS_DIR)/flow_checks_bad.log 2>&1
	grep "^FAIL" $(REPORTS_DIR)/flow_checks_bad.log
	for kind in $$(sed -n 's/^# expect //p' $(FLOW_BAD_CASE).tcl); do \
	  grep -q "^FAIL $$kind" $(REPORTS_DIR)/flow_checks_bad.log || { echo "bad case not caught: $$kind"; exit 1; }; \
	done
	@echo "flow checks failed on the bad case as expected"

.PHONY: do-check-floorplan do-check-floorplan-bad
do-check-floorplan:
	$(OPENROAD_EXE) -no_splash -exit -python $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --floorplan $(RESULTS_DIR)/2_floorplan.odb --placed $(RESULTS_DIR)/$(PLACED_ODB) \
	  $(if $(filter 3_3%,$(PLACED_ODB)),--global-placement) \
	  --settings $(FLOW_DIR)/config.mk 2>&1 | tee $(REPORTS_DIR)/floorplan_check.log

BAD_CASE = $(PROJECT_DIR)/tests/cases/floorplan_bad
do-check-floorplan-bad:
	BAD_INPUT=$(RESULTS_DIR)/$(PLACED_ODB) BAD_OUTPUT=$(OBJECTS_DIR)/floorplan_bad.odb \
	  $(OPENROAD_CMD) -no_splash $(BAD_CASE).tcl > $(LOG_DIR)/floorplan_bad.log 2>&1
	! $(OPENROAD_EXE) -no_splash -exit -python $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --floorplan $(RESULTS_DIR)/2_floorplan.odb --placed $(OBJECTS_DIR)/floorplan_bad.odb \
	  --settings $(FLOW_DIR)/config.mk --settings $(BAD_CASE).mk > $(REPORTS_DIR)/floorplan_check_bad.log 2>&1
	cat $(REPORTS_DIR)/floorplan_check_bad.log
	for rule in $$(sed -n 's/^# expect //p' $(BAD_CASE).tcl); do \
	  grep -q "^FAIL $$rule:" $(REPORTS_DIR)/floorplan_check_bad.log || { echo "bad case not caught: $$rule"; exit 1; }; \
	done
	@echo "floorplan check failed on the bad case as expected"

# stages after placement, each restarted from the database of the one before
.PHONY: do-cts-stage do-grt-stage do-route-stage do-final-stage do-gds-stage
# The clock check is reported here but does not stop the stage, so that a
# design that misses it can still be taken to GDS; make clock-check judges it.
do-cts-stage:
	$(MAKE) --no-print-directory do-4_1_cts
	$(MAKE) --no-print-directory do-cts-repair
	-$(MAKE) --no-print-directory do-check-clock CLOCK_CHECK_ODB=4_cts.odb

.PHONY: do-cts-repair
do-cts-repair:
	set -o pipefail; $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/cts_repair.tcl 2>&1 | tee $(LOG_DIR)/4_2_cts_repair.log

do-grt-stage:
	$(MAKE) --no-print-directory do-grt

do-route-stage:
	$(MAKE) --no-print-directory do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# the grid of flow/pdn.tcl rebuilt on a later stage's database
.PHONY: do-regrid
do-regrid:
	set -o pipefail; $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/regrid.tcl 2>&1 | tee $(LOG_DIR)/regrid.log

# Repair on extracted parasitics with incremental routing, from the filled
# route into 5_route.odb. Each round extracts in a session of its own and
# repairs in the next.
.PHONY: do-eco-stage
ECO_RUN = $(OPENROAD_CMD) -no_splash $(FLOW_DIR)/eco.tcl 2>&1 | tee
# A failed step stops the stage: eco-10's second start went on to extract
# and copy the round's database left by the first start.
do-eco-stage:
	set -eo pipefail; input=5_3_fillcell.odb; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  spef=$(RESULTS_DIR)/5_4_eco_$$round.spef; \
	  rm -f $(RESULTS_DIR)/5_4_eco_$$round.odb; \
	  ECO_STEP=extract ECO_INPUT=$$input ECO_SPEF=$$spef ECO_LABEL="before round $$round" \
	    $(ECO_RUN) $(LOG_DIR)/5_4_eco_$${round}_extract.log; \
	  ECO_STEP=repair ECO_ROUND=$$round ECO_LOG=$(LOG_DIR)/5_4_eco_$$round.log ECO_INPUT=$$input ECO_SPEF=$$spef ECO_OUTPUT=$(RESULTS_DIR)/5_4_eco_$$round.odb \
	    $(ECO_RUN) $(LOG_DIR)/5_4_eco_$$round.log; \
	  test -f $(RESULTS_DIR)/5_4_eco_$$round.odb; \
	  input=5_4_eco_$$round.odb; \
	done; \
	ECO_STEP=extract ECO_INPUT=$$input ECO_SPEF=$(RESULTS_DIR)/5_4_eco.spef ECO_LABEL=after \
	  $(ECO_RUN) $(LOG_DIR)/5_4_eco_after_extract.log; \
	cp $(RESULTS_DIR)/$$input $(RESULTS_DIR)/5_route.odb

do-final-stage:
	$(MAKE) --no-print-directory do-finish
	-$(MAKE) --no-print-directory do-layout-checks

do-gds-stage:
	$(MAKE) --no-print-directory do-gds

# project checks on the layout
CLOCK_CHECK_ODB ?= 6_final.odb
CLOCK_CHECK_SPEF ?= $(if $(filter 6_final.odb,$(CLOCK_CHECK_ODB)),$(RESULTS_DIR)/6_final.spef)
CLOCK_CHECK_SDC ?= $(PROJECT_DIR)/constraints/func.sdc
.PHONY: do-check-clock do-layout-checks
do-check-clock:
	(failed=0; for corner in slow fast; do \
	  CLOCK_CHECK_CORNER=$$corner CLOCK_CHECK_ODB=$(RESULTS_DIR)/$(CLOCK_CHECK_ODB) CLOCK_CHECK_SDC=$(CLOCK_CHECK_SDC) \
	    CLOCK_CHECK_SPEF=$(CLOCK_CHECK_SPEF) $(CHECK_CMD) $(PROJECT_DIR)/scripts/check_clock.tcl || failed=1; \
	done; exit $$failed) 2>&1 | tee $(REPORTS_DIR)/clock_check.log

do-layout-checks:
	status=0; \
	$(MAKE) --no-print-directory do-check-clock CLOCK_CHECK_ODB=6_final.odb || status=1; \
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_vt.py $(RESULTS_DIR)/6_final.v 2>&1 | tee $(REPORTS_DIR)/vt_check.log || status=1; \
	$(OPENROAD_EXE) -no_splash -exit -python $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --floorplan $(RESULTS_DIR)/2_floorplan.odb --placed $(RESULTS_DIR)/6_final.odb --routed \
	  --settings $(FLOW_DIR)/config.mk 2>&1 | tee $(REPORTS_DIR)/layout_check.log || status=1; \
	exit $$status

# netlist of a stage database, for the scan shift simulation
NETLIST_ODB ?= 6_final.odb
.PHONY: do-netlist
do-netlist:
	echo "read_db $(RESULTS_DIR)/$(NETLIST_ODB); write_verilog $(OBJECTS_DIR)/$(basename $(NETLIST_ODB))_netlist.v" \
	  | $(OPENROAD_EXE) -no_splash -exit

# each layout check is shown to fail on its bad case
.PHONY: do-check-clock-bad do-layout-checks-bad
do-check-clock-bad:
	BAD_INPUT=$(RESULTS_DIR)/4_cts.odb BAD_OUTPUT=$(OBJECTS_DIR)/clock_bad.odb \
	  $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/tests/cases/clock_slow_branch.tcl > $(LOG_DIR)/clock_bad.log 2>&1
	! CLOCK_CHECK_CORNER=slow CLOCK_CHECK_ODB=$(OBJECTS_DIR)/clock_bad.odb CLOCK_CHECK_SDC=$(CLOCK_CHECK_SDC) \
	  $(CHECK_CMD) $(PROJECT_DIR)/scripts/check_clock.tcl > $(REPORTS_DIR)/clock_check_bad.log 2>&1
	grep "^FAIL insertion/slow" $(REPORTS_DIR)/clock_check_bad.log
	@echo "clock check failed on the bad case as expected"

do-layout-checks-bad:
	! $(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_vt.py $(PROJECT_DIR)/tests/cases/vt_slvt_heavy.v
	BAD_INPUT=$(RESULTS_DIR)/$(PLACED_ODB) BAD_OUTPUT=$(OBJECTS_DIR)/keepout_wire_bad.odb \
	  $(OPENROAD_CMD) -no_splash $(PROJECT_DIR)/tests/cases/keepout_wire_bad.tcl > $(LOG_DIR)/keepout_wire_bad.log 2>&1
	! $(OPENROAD_EXE) -no_splash -exit -python $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --floorplan $(RESULTS_DIR)/2_floorplan.odb --placed $(OBJECTS_DIR)/keepout_wire_bad.odb --routed \
	  --settings $(FLOW_DIR)/config.mk > $(REPORTS_DIR)/layout_check_bad.log 2>&1
	grep "^FAIL pll_keepout_wires" $(REPORTS_DIR)/layout_check_bad.log
	@echo "layout checks failed on the bad cases as expected"
