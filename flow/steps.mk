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
