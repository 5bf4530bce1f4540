SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD_DIR := build/flow
WORK_HOME := $(CURDIR)/$(BUILD_DIR)
FLOW_VARIANT ?= base
REPORTS := $(BUILD_DIR)/reports/asap7/tsu/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and would stay out of the chains.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

ORFS_VARS := DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME) NUM_CORES=$(NUM_CORES) \
  FLOW_VARIANT=$(FLOW_VARIANT)
ifdef RTL_FILES
ORFS_VARS += RTL_FILES="$(abspath $(RTL_FILES))"
endif
ifdef FLOW_SDC
ORFS_VARS += FLOW_SDC=$(abspath $(FLOW_SDC))
endif
ifdef PLL_VIEWS
ORFS_VARS += PLL_LEF=$(abspath $(PLL_VIEWS)/clock_pll.lef) PLL_LIB=$(abspath $(PLL_VIEWS)/clock_pll.lib)
endif
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) $(ORFS_VARS) 'DONT_USE_CELLS=$(DONT_USE_CELLS)'

.PHONY: cts cts-repair grt route eco regrid final gds clock-check tree-clock-check layout-checks netlist scan-shift stage-checks-bad
.PHONY: synth floorplan place ci-flow ci-stage floorplan-check floorplan-check-bad flow-checks-bad clean \
  ci bench signoff-function early cases model xcheck xcheck-bad xcheck-netlist checks-fail-on-bad-input

# SLVT is left to repair on critical paths, so synthesis maps without it
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) *_ASAP7_75t_SL

synth:
	TMPDIR=/tmp $(ORFS) synth 'DONT_USE_CELLS=$(SYNTH_DONT_USE_CELLS)'
	grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt | head -3

floorplan: synth
	$(ORFS) floorplan
	$(ORFS) do-floorplan-checks

place: floorplan
	$(ORFS) place
	$(ORFS) do-place-report
	$(ORFS) do-placement-checks

# Stages after placement. Each restarts from the database of the stage before,
# so a placement from elsewhere can be copied into the variant and taken on.
cts:
	$(ORFS) do-cts-stage

# repair against the built tree alone, on the tree stage's database
cts-repair:
	$(ORFS) do-cts-repair
	-$(ORFS) do-check-clock CLOCK_CHECK_ODB=4_cts.odb

grt:
	$(ORFS) do-grt-stage

route:
	$(ORFS) do-route-stage

eco:
	$(ORFS) do-eco-stage

# the present grid on a database made with an earlier one (REGRID_ODB, REGRID_SDC)
regrid:
	$(ORFS) do-regrid

final:
	$(ORFS) do-final-stage

gds:
	$(ORFS) do-gds-stage

clock-check:
	$(ORFS) do-check-clock

# the clock check on a global route of the tree stage's database, whose
# clock wires lie on the layers that the router gives them
TREE_SPEF := $(abspath $(BUILD_DIR)/objects/asap7/tsu/$(FLOW_VARIANT))/4_cts_grt.spef
tree-clock-check:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/tree_grt.tcl RUN_LOG_NAME_STEM=4_3_tree_grt TREE_SPEF=$(TREE_SPEF)
	$(ORFS) do-check-clock CLOCK_CHECK_ODB=4_cts.odb CLOCK_CHECK_SPEF=$(TREE_SPEF:.spef=_slow.spef)

layout-checks:
	$(ORFS) do-layout-checks

# scan shift through every chain, on the final netlist unless NETLIST_ODB names
# another stage's database
NETLIST_ODB ?= 6_final.odb
SCAN_NETLIST = $(BUILD_DIR)/objects/asap7/tsu/$(FLOW_VARIANT)/$(basename $(NETLIST_ODB))_netlist.v
netlist:
	$(ORFS) do-netlist NETLIST_ODB=$(NETLIST_ODB)

scan-shift: netlist
	scripts/scan_shift.sh $(SCAN_NETLIST)

# each check of the stages after placement is shown to fail on its bad case
stage-checks-bad: netlist
	$(ORFS) do-check-clock-bad
	$(ORFS) do-layout-checks-bad
	scripts/scan_shift.sh --bad $(SCAN_NETLIST)

# hand-off views of a routed variant, with each corner's timing model written
# in an openroad session of its own
HANDOFF_DIR ?= build/handoff/$(FLOW_VARIANT)
HANDOFF_RESULTS := $(BUILD_DIR)/results/asap7/tsu/$(FLOW_VARIANT)
HANDOFF_ODB ?= $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SPEF ?= $(wildcard $(HANDOFF_RESULTS)/6_final.spef)
# the power of the sign-off run made on the same database
HANDOFF_POWER_REPORT ?= build/signoff/full/report.json
handoff_run = $(ORFS) run NUM_CORES=2 RUN_SCRIPT=$(CURDIR)/scripts/handoff.tcl \
  LOG_DIR=$(abspath $(1))/run HANDOFF_DIR=$(abspath $(1)) \
  HANDOFF_ODB=$(abspath $(HANDOFF_ODB)) HANDOFF_GDS=$(abspath $(HANDOFF_GDS)) \
  HANDOFF_SPEF=$(abspath $(HANDOFF_SPEF)) HANDOFF_CONSTRAINTS=$(CURDIR)/constraints \
  HANDOFF_POWER_REPORT=$(abspath $(HANDOFF_POWER_REPORT)) HANDOFF_PLL_MODEL=$(CURDIR)/models/clock_pll.sv
HANDOFF_CHECK = openroad -no_splash -exit -threads 2 -python scripts/check_handoff.py \
  --odb $(HANDOFF_ODB) --gds $(HANDOFF_GDS) --constraints constraints --signoff-config $(SIGNOFF_CONFIG) \
  --power-report $(HANDOFF_POWER_REPORT) --pll-views $(or $(PLL_VIEWS),views) --pll-model models/clock_pll.sv \
  --pll-stub rtl/clock_pll.sv --pin-map doc/integration.rst
.PHONY: handoff handoff-bad
handoff:
	$(call handoff_run,$(HANDOFF_DIR)) HANDOFF_STEP=sdc RUN_LOG_NAME_STEM=sdc
	$(call handoff_run,$(HANDOFF_DIR)) HANDOFF_STEP=views RUN_LOG_NAME_STEM=views
	$(call handoff_run,$(HANDOFF_DIR)) HANDOFF_STEP=model HANDOFF_CORNER=slow RUN_LOG_NAME_STEM=slow
	$(call handoff_run,$(HANDOFF_DIR)) HANDOFF_STEP=model HANDOFF_CORNER=fast RUN_LOG_NAME_STEM=fast
	$(call handoff_run,$(HANDOFF_DIR)) HANDOFF_STEP=read HANDOFF_MODE=func RUN_LOG_NAME_STEM=read_func
	$(call handoff_run,$(HANDOFF_DIR)) HANDOFF_STEP=read HANDOFF_MODE=shift RUN_LOG_NAME_STEM=read_shift
	$(HANDOFF_CHECK) $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_DIR)/run/check.log

# Every rule of the hand-off check is broken once in a copy of the views of
# HANDOFF_DIR, which must hold a passing hand-off of the same database, since
# the check compares the copy with HANDOFF_ODB and HANDOFF_GDS.
HANDOFF_BAD_DIR := $(HANDOFF_DIR)-bad
handoff-bad:
	grep -qx "note design: $(HANDOFF_ODB), .*" $(HANDOFF_DIR)/run/check.log && \
	  grep -qx "[0-9]* passed, 0 failed" $(HANDOFF_DIR)/run/check.log || \
	  { echo "$(HANDOFF_DIR) holds no passing hand-off of $(HANDOFF_ODB); run make handoff with the same settings first"; exit 1; }
	rm -rf $(HANDOFF_BAD_DIR)
	BAD_INPUT=$(HANDOFF_DIR) BAD_OUTPUT=$(HANDOFF_BAD_DIR) openroad -no_init -no_splash -exit tests/cases/handoff_bad.tcl
	! $(HANDOFF_CHECK) $(HANDOFF_BAD_DIR) > $(HANDOFF_BAD_DIR)/run/check.log 2>&1
	cat $(HANDOFF_BAD_DIR)/run/check.log
	for rule in $$(sed -n 's/^# expect //p' tests/cases/handoff_bad.tcl); do \
	  grep -q "^FAIL $$rule" $(HANDOFF_BAD_DIR)/run/check.log || { echo "bad case not caught: $$rule"; exit 1; }; \
	done
	! HANDOFF_STEP=sdc HANDOFF_DIR=$(HANDOFF_BAD_DIR)/sdc HANDOFF_CONSTRAINTS=$(HANDOFF_BAD_DIR)/constraints \
	  openroad -no_init -no_splash -exit scripts/handoff.tcl > $(HANDOFF_BAD_DIR)/run/sdc.log 2>&1
	grep "does not create core_clk" $(HANDOFF_BAD_DIR)/run/sdc.log
	! $(call handoff_run,$(HANDOFF_BAD_DIR)/read) HANDOFF_STEP=read HANDOFF_MODE=shift RUN_LOG_NAME_STEM=read_shift \
	  > $(HANDOFF_BAD_DIR)/run/read_shift.log 2>&1
	grep "FLW-0965.*shift.sdc on tsu.v" $(HANDOFF_BAD_DIR)/run/read_shift.log
	@echo "hand-off checks failed on the bad cases as expected"

# CI stage: synthesis, floorplan and global placement with the flow checks and
# the floorplan check, in a variant of its own. Placement there is not timing
# driven, which halves its time and changes none of the checks.
ci-flow:
	$(MAKE) --no-print-directory ci-stage FLOW_VARIANT=ci

ci-stage: floorplan
	$(ORFS) 3_3_place_gp GPL_TIMING_DRIVEN=0
	$(ORFS) do-global-place-checks
	$(ORFS) do-check-floorplan

floorplan-check:
	$(ORFS) do-check-floorplan

# every rule named in the bad cases must be reported
floorplan-check-bad:
	$(ORFS) do-check-floorplan-bad

flow-checks-bad:
	$(ORFS) do-flow-checks-bad

clean:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/logs $(BUILD_DIR)/reports $(BUILD_DIR)/objects

# project checks and verification
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/tsu.toml
CI_PLACED := $(BUILD_DIR)/results/asap7/tsu/ci/3_3_place_gp.odb

# every landing
ci:
	scripts/ci.sh

# The block from a clean checkout to GDS, then the sign-off command and the
# project's own layout checks. Every step runs, and the target fails if any did.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory grt
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory gds
	status=0; \
	$(MAKE) --no-print-directory layout-checks || status=1; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/full || status=1; \
	exit $$status

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) --out build/signoff/early

# bench inputs, generated by the reference model
cases:
	$(PYTHON) model/tsu_model.py --cases tests/cases

# Murphi models of the protocol and the pipeline; not part of CI
model:
	$(MAKE) --no-print-directory -C murphi model

xcheck:
	scripts/xcheck.sh

xcheck-bad:
	scripts/xcheck.sh --bad

xcheck-netlist:
	scripts/xcheck.sh $(BUILD_DIR)/results/asap7/tsu/base/1_2_yosys.v

# each project check is shown to fail on its bad input
checks-fail-on-bad-input:
	! $(PYTHON) model/tsu_model.py --selftest tests/cases/model_hazards_bad.txt
	$(PYTHON) scripts/check_pll_views.py --lef tests/cases/clock_pll_missing_bit.lef --expect-fail
	scripts/xcheck.sh --bad
