FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
WINDOW_DEPTH ?= 9
PYTHON ?= python3
# A Python with the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad

# The level under judgement: scrb, the 1.0 GHz grade, or scrb_1100, the
# 1.1 GHz grade of the same RTL, pins and outline. Each level has its own
# configuration (signoff/LEVEL.toml), flow settings, constraints and build
# folder; scrb keeps the names it was released with.
LEVEL ?= scrb
GRADE := $(if $(filter scrb,$(LEVEL)),,$(LEVEL))
FLOW_CONFIG := flow/$(or $(GRADE),config).mk
CONSTRAINTS := constraints$(if $(GRADE),/$(GRADE))

# The base variant builds where signoff/LEVEL.toml looks for its files.
BUILD := build/$(LEVEL)$(if $(filter base,$(FLOW_VARIANT)),,/$(FLOW_VARIANT))
ORFS_WORK := $(CURDIR)/$(BUILD)/orfs
RESULTS := $(ORFS_WORK)/results/asap7/scrb/base
# ORFS keeps its own variant name at base, so that a variant given on this
# make's command line only moves the work folder.
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
  WINDOW_DEPTH=$(WINDOW_DEPTH) FLOW_VARIANT=base
PYTHON_DB := $(OPENROAD) -no_splash -exit -python

# The placed database: after detailed placement where that is newer, else
# after global placement
PLACED = $(shell if [ $(RESULTS)/3_place.odb -nt $(RESULTS)/3_3_place_gp.odb ]; \
  then echo $(RESULTS)/3_place.odb; else echo $(RESULTS)/3_3_place_gp.odb; fi)
CHECK_FLOORPLAN = $(PYTHON_DB) flow/check_floorplan.py --config flow/config.mk $(if $(GRADE),--config $(FLOW_CONFIG) --grade) \
  --floorplan $(RESULTS)/2_1_floorplan.odb --placed $(PLACED)

# Sign-off runs at the level's own flow thread count (NUM_CORES), 8 for scrb
# and 7 for scrb_1100, so that both grades fit the machine's 15 cores side by
# side.
SIGNOFF_CORES ?= $(lastword $(shell sed -n 's/^export NUM_CORES *= *//p' $(FLOW_CONFIG)))
SIGNOFF := signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_CORES)
SIGNOFF_OUT := build/signoff$(if $(GRADE),/$(GRADE))

# The level's design description, as its configuration names it
DESIGN_JSON := $(shell sed -n 's/^design = "\(.*\)"$$/\1/p' signoff/$(LEVEL).toml)

.PHONY: all synth floorplan global-place place picture timing breakdown test-breakdown cts route eco final final-views
.PHONY: orders-rate bench mutants early check-setup test-setup-check check-floorplan test-floorplan-check
.PHONY: test-model unit-benches test-unit-benches counter-proof test-counter-proof test-window-timer
.PHONY: mutant-proofs ci ci-grade signoff signoff-grades signoff-scripts model clean ir-sram-workload

all: place

# FLOW
synth:
	$(ORFS) synth
	mkdir -p $(BUILD)/synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth/1_2_yosys.v

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) 3_3_place_gp

place: floorplan
	$(ORFS) place
	mkdir -p $(BUILD)/place
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BUILD)/place/
	$(MAKE) --no-print-directory picture

picture:
	mkdir -p $(BUILD)/place
	$(PYTHON_DB) flow/layout_image.py $(PLACED) $(BUILD)/place/layout.png

# Setup and hold in functional mode at both corners, worst paths and the
# accumulate loop
timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing \
	  REPORT_DATABASE=$(notdir $(PLACED)) REPORT_SDC=$(CURDIR)/$(CONSTRAINTS)/func.sdc
	mkdir -p $(BUILD)/place
	grep -v -e '^read_liberty' -e '^\[WARNING STA-1' -e '^\[INFO ODB' \
	  $(ORFS_WORK)/logs/asap7/scrb/base/timing.log > $(BUILD)/place/timing.rpt

# Power and area of a final layout by group, on sign-off's workload at TT.
# The register power with the clocks alone comes from an own timer session.
BREAKDOWN_OUT = $(or $(OUT),$(BUILD)/breakdown)

breakdown:
	@test -n "$(LAYOUT)" -a -n "$(SIGNOFF_DIR)" || \
	  { echo "make breakdown: give LAYOUT=<final .odb> SIGNOFF_DIR=<sign-off output folder> OUT=<folder>" >&2; exit 1; }
	mkdir -p $(BREAKDOWN_OUT)
	LAYOUT=$(abspath $(LAYOUT)) SIGNOFF_DIR=$(abspath $(SIGNOFF_DIR)) OUT=$(abspath $(BREAKDOWN_OUT)) \
	  FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -no_splash -exit -threads 1 flow/breakdown_power.tcl \
	  > $(BREAKDOWN_OUT)/breakdown_power.log 2>&1 || \
	  { grep -v 'STA-1212' $(BREAKDOWN_OUT)/breakdown_power.log | tail -3 >&2; exit 1; }
	grep -q '^breakdown_power: .* registers' $(BREAKDOWN_OUT)/breakdown_power.log || \
	  { echo "make breakdown: the power session did not finish, see $(BREAKDOWN_OUT)/breakdown_power.log" >&2; exit 1; }
	$(PYTHON_DB) flow/breakdown.py --layout $(LAYOUT) --signoff-dir $(SIGNOFF_DIR) \
	  --registers $(BREAKDOWN_OUT)/register_power.tsv --out $(BREAKDOWN_OUT)

# The breakdown must stop on a missing input and on a damaged line of the
# instance power table
test-breakdown:
	@test -n "$(SIGNOFF_DIR)" || { echo "make test-breakdown: give SIGNOFF_DIR=<sign-off output folder>" >&2; exit 1; }
	@bad=$(BUILD)/breakdown_bad; rm -rf $$bad && mkdir -p $$bad/signoff/power; \
	for item in report.json activity parasitics; do ln -s $(abspath $(SIGNOFF_DIR))/$$item $$bad/signoff/$$item; done; \
	for case in tests/cases/breakdown_*.sed; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); log=$$bad/$$(basename $$case .sed).log; \
	  rm -f $$bad/signoff/power/instances.tsv; \
	  sed -f $$case $(SIGNOFF_DIR)/power/instances.tsv > $$bad/damaged.tsv; \
	  if [ -s $$bad/damaged.tsv ]; then cp $$bad/damaged.tsv $$bad/signoff/power/instances.tsv; fi; \
	  if $(PYTHON_DB) flow/breakdown.py --layout $(RESULTS)/6_final.odb --signoff-dir $$bad/signoff \
	      --registers $$bad/register_power.tsv --out $$bad/out > $$log 2>&1; then \
	    echo "$$case: the breakdown passed a bad input" >&2; exit 1; \
	  fi; \
	  grep -qF "$$expected" $$log || { echo "$$case: no line '$$expected' in $$log" >&2; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

# ECO on the routed database. flow/eco.tcl extracts it, reads both corners and
# chooses the changes, and flow/eco_apply.tcl makes them on the routed
# database, whose router patches the extraction would drop. Its result
# replaces 5_route.odb, from which final starts, and 5_3_fillcell.odb keeps
# the routed database before it.
# The stage is redone when the routed database is newer or either script has
# changed since the last ECO, whose scripts are kept beside its result.
eco: route
	@if [ $(RESULTS)/5_4_eco.odb -nt $(RESULTS)/5_3_fillcell.odb ] && \
	    cat flow/eco.tcl flow/eco_apply.tcl | cmp -s - $(RESULTS)/5_4_eco_scripts.tcl; then \
	  echo "eco: 5_4_eco.odb is newer than 5_3_fillcell.odb and its scripts are unchanged"; \
	else \
	  rm -f $(RESULTS)/5_4_eco_changes.tcl $(RESULTS)/5_4_eco_scripts.tcl && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco && \
	  test -f $(RESULTS)/5_4_eco_changes.tcl && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply && \
	  test $(RESULTS)/5_4_eco.odb -nt $(RESULTS)/5_3_fillcell.odb && \
	  cat flow/eco.tcl flow/eco_apply.tcl > $(RESULTS)/5_4_eco_scripts.tcl && \
	  cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb; \
	fi

final: eco
	$(ORFS) final
	$(MAKE) --no-print-directory final-views

# The final database, GDS and views beside the variant's other results, with
# pictures of the placement and of the routed layout
final-views:
	mkdir -p $(BUILD)/final
	cp $(foreach view,odb gds def v sdc spef,$(RESULTS)/6_final.$(view)) $(BUILD)/final/
	$(PYTHON_DB) flow/layout_image.py $(BUILD)/final/6_final.odb $(BUILD)/final/layout.png $(BUILD)/final/clock.png
	$(KLAYOUT_PYTHON) flow/layout_routed.py $(BUILD)/final/6_final.gds \
	  $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp $(BUILD)/final/routed.png

# Sustained stripe rate of fetch orders within and outside the fetch rules,
# on a copy of the bench with a rate run added
orders-rate:
	$(PYTHON) runs/fetch_orders_rate.py --out $(BUILD)/fetch_orders_rate

# CHECKS
bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/mutants

early:
	$(SIGNOFF) --early $(PLACED) --out $(SIGNOFF_OUT)/early

# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies, in both modes
CHECK_PLACED = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl CHECK_DATABASE=$(notdir $(PLACED))

check-setup:
	$(CHECK_PLACED) RUN_LOG_NAME_STEM=check_placed \
	  CHECK_SDC="$(CURDIR)/$(CONSTRAINTS)/func.sdc $(CURDIR)/$(CONSTRAINTS)/shift.sdc"

# The bad constraints must fail with each line that they name
test-setup-check:
	@case=tests/cases/constraints_missing_delays.sdc; log=$(BUILD)/check_bad_constraints.log; \
	if $(CHECK_PLACED) RUN_LOG_NAME_STEM=check_bad CHECK_SDC=$(CURDIR)/$$case > $$log 2>&1; then \
	  echo "$$case: the placed design check passed bad constraints" >&2; exit 1; \
	fi; \
	sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	  grep -qF "$$expected" $$log || { echo "$$case: no line '$$expected' in $$log" >&2; exit 1; }; \
	done || exit 1; \
	echo "$$case: failed as expected"

check-floorplan:
	$(CHECK_FLOORPLAN)

# Each bad case overrides one setting and must fail with the line that it
# names. The overfull floorplan is judged with the 1.1 GHz grade's fixed
# outline.
test-floorplan-check:
	@for case in tests/cases/floorplan_*.mk; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  log=$(BUILD)/$$(basename $$case .mk).log; \
	  if $(CHECK_FLOORPLAN) --config $$case > $$log 2>&1; then \
	    echo "$$case: the floorplan check passed a bad input" >&2; exit 1; \
	  fi; \
	  grep -qF "$$expected" $$log || { echo "$$case: no line '$$expected' in $$log" >&2; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
	@case=tests/cases/floorplan_grade_overfull.py; stem=$(BUILD)/floorplan_grade_overfull; \
	expected=$$(sed -n 's/^# expect: //p' $$case); \
	$(PYTHON_DB) $$case $(RESULTS)/2_1_floorplan.odb $$stem.odb > $$stem.log 2>&1 || { cat $$stem.log >&2; exit 1; }; \
	if $(CHECK_FLOORPLAN) --config flow/scrb_1100.mk --grade --floorplan $$stem.odb >> $$stem.log 2>&1; then \
	  echo "$$case: the floorplan check passed a bad input" >&2; exit 1; \
	fi; \
	grep -qF "$$expected" $$stem.log || { echo "$$case: no line '$$expected' in $$stem.log" >&2; exit 1; }; \
	echo "$$case: failed as expected"

ci: test-model unit-benches test-unit-benches counter-proof test-counter-proof test-window-timer mutant-proofs test-triage test-excerpt-paths global-place check-setup test-setup-check early check-floorplan test-floorplan-check mutants ci-grade

# The 1.1 GHz grade's lock, design description and bench at its own period,
# its constraints held to its limits on this level's placed database (the same
# RTL, ports and registers), and the slot test on the committed abstracts
CI_GRADE := scrb_1100
CI_GRADE_SLOT := $(firstword $(wildcard views/$(CI_GRADE).lef) views/scrb.lef)

ci-grade: global-place
	signoff run signoff/$(CI_GRADE).toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/$(CI_GRADE)/bench
	signoff run signoff/$(CI_GRADE).toml -j $(SIGNOFF_CORES) --early $(PLACED) --out build/signoff/$(CI_GRADE)/early
	$(MAKE) --no-print-directory test-slot SLOT_LEF=$(CI_GRADE_SLOT)

# The reference model's own tests
test-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider model

# Every unit bench of tb/unit at the design's window depth
unit-benches:
	$(PYTHON) tb/unit/run_units.py --depth $(WINDOW_DEPTH) --out $(BUILD)/unit

# The localizer's surviving z_zeros mutant proved equivalent to the RTL, and
# the miter failing without one start-state assumption and on a mutant that
# changes the verdict
mutant-proofs:
	PYTHON=$(PYTHON) tests/mutants/prove.sh $(CURDIR)/$(BUILD)/mutant_proofs

# The unit benches must fail on an RTL copy that carries the deliberate test
# bug of tests/faults/sram_scan_write.patch, which only the SRAM
# wrapper's bench sees
test-unit-benches:
	@rm -rf $(BUILD)/unit_bad && mkdir -p $(BUILD)/unit_bad && cp -r rtl $(BUILD)/unit_bad/rtl
	@patch -s -d $(BUILD)/unit_bad -p1 < tests/faults/sram_scan_write.patch
	@if $(PYTHON) tb/unit/run_units.py --depth $(WINDOW_DEPTH) --rtl $(BUILD)/unit_bad/rtl \
	    --out $(BUILD)/unit_bad/benches sram_tb > $(BUILD)/unit_bad/run.log 2>&1; then \
	  echo "tests/faults/sram_scan_write.patch: the unit benches passed a bad input" >&2; exit 1; \
	fi
	@grep -qF "FAIL sram_tb" $(BUILD)/unit_bad/run.log || \
	  { echo "tests/faults/sram_scan_write.patch: no line 'FAIL sram_tb' in $(BUILD)/unit_bad/run.log" >&2; exit 1; }
	@echo "tests/faults/sram_scan_write.patch: failed as expected"

# Every counter wraps from its largest value to 0, proved on scrb_regs
counter-proof:
	tests/formal/counter_wrap.sh rtl $(BUILD)/counter_proof

# The proof must fail on an RTL copy whose counters stop at their largest value
test-counter-proof:
	@rm -rf $(BUILD)/counter_bad && mkdir -p $(BUILD)/counter_bad && cp -r rtl $(BUILD)/counter_bad/rtl
	@patch -s -d $(BUILD)/counter_bad -p1 < tests/faults/counter_saturate.patch
	@if tests/formal/counter_wrap.sh $(BUILD)/counter_bad/rtl $(BUILD)/counter_bad/proof \
	    > $(BUILD)/counter_bad/run.log 2>&1; then \
	  echo "tests/faults/counter_saturate.patch: the counter proof passed a bad input" >&2; exit 1; \
	fi
	@grep -qE 'Assert failed in scrb_regs: u_counter_wrap\.g_check\[[0-9]+\]\.wrap' $(BUILD)/counter_bad/run.log || \
	  { echo "tests/faults/counter_saturate.patch: no failed wrap assertion in $(BUILD)/counter_bad/run.log" >&2; exit 1; }
	@echo "tests/faults/counter_saturate.patch: failed as expected"

# The window timer bench must fail on an RTL copy whose stripe timer never
# times out at its largest setting
test-window-timer:
	@rm -rf $(BUILD)/window_timer_bad && mkdir -p $(BUILD)/window_timer_bad && cp -r rtl $(BUILD)/window_timer_bad/rtl
	@patch -s -d $(BUILD)/window_timer_bad -p1 < tests/faults/stripe_timer_largest.patch
	@if $(PYTHON) tb/unit/run_units.py --depth $(WINDOW_DEPTH) --rtl $(BUILD)/window_timer_bad/rtl \
	    --out $(BUILD)/window_timer_bad/benches window_timer_tb > $(BUILD)/window_timer_bad/run.log 2>&1; then \
	  echo "tests/faults/stripe_timer_largest.patch: the window timer bench passed a bad input" >&2; exit 1; \
	fi
	@grep -qF "the stripe did not time out at the largest setting" $(BUILD)/window_timer_bad/run.log || \
	  { echo "tests/faults/stripe_timer_largest.patch: no line 'the stripe did not time out at the largest setting' in $(BUILD)/window_timer_bad/run.log" >&2; exit 1; }
	@echo "tests/faults/stripe_timer_largest.patch: failed as expected"

# Every check of the command on this variant's final layout, then the
# project's own scripts, the views' pair test and the accumulate paths. The
# views are built first, because sign-off compares the committed ones with
# them, and their IR report again afterwards from sign-off's own analysis.
# Everything runs, and any failure fails the target.
signoff: final
	status=0; \
	$(MAKE) --no-print-directory views || status=1; \
	$(SIGNOFF) -D build=$(BUILD) --out $(SIGNOFF_OUT)/full || status=1; \
	rm -f $(BUILD)/views/reports/ir.rpt; \
	$(MAKE) --no-print-directory views test-views test-abstract$(if $(GRADE), test-slot) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory accum-paths || status=1; \
	$(MAKE) --no-print-directory ir-sram-workload || status=1; \
	exit $$status

# The project's own sign-off scripts (target signoff-scripts) live in
# signoff/scripts/Makefile.inc. Without that file the target fails.
ifneq ($(wildcard signoff/scripts/Makefile.inc),)
include signoff/scripts/Makefile.inc
else
signoff-scripts:
	@echo "make signoff-scripts: signoff/scripts/Makefile.inc does not exist" >&2
	@false
endif

# HAND-OFF VIEWS
ifneq ($(wildcard flow/views.mk),)
include flow/views.mk
endif

# ACCUMULATE LOOP PATHS
ifneq ($(wildcard flow/accum_paths.mk),)
include flow/accum_paths.mk
endif

# MODEL
ifneq ($(wildcard model/murphi/Makefile.inc),)
include model/murphi/Makefile.inc
else
model:
	@echo "make model: model/murphi/Makefile.inc does not exist yet" >&2
	@false
endif

clean:
	rm -rf $(BUILD)/orfs $(BUILD)/synth $(BUILD)/place $(BUILD)/*.log

# Static IR drop with the SRAMs at their workload power (6.8 mW each in scrb,
# 7.1 mW in scrb_1100)
ir-sram-workload:
	signoff run signoff/$(LEVEL)_sram_workload.toml --only ir -j $(SIGNOFF_CORES) \
	  -D build=$(BUILD) --out $(SIGNOFF_OUT)/ir_sram_workload

# BOTH GRADES
# Each grade from its own clean folder to its sign-off, side by side, the flow
# and sign-off of each at its own thread count. The grade's views need the
# run of its layout of record (VIEWS_RUN_scrb_1100=<run>) until one is named
# in flow/views.mk.
signoff-grades:
	mkdir -p build
	$(MAKE) --no-print-directory LEVEL=scrb signoff > build/signoff_scrb.log 2>&1 & scrb=$$!; \
	$(MAKE) --no-print-directory LEVEL=scrb_1100 signoff > build/signoff_scrb_1100.log 2>&1 & grade=$$!; \
	status=0; \
	wait $$scrb || { echo "signoff-grades: make LEVEL=scrb signoff failed (build/signoff_scrb.log)" >&2; status=1; }; \
	wait $$grade || { echo "signoff-grades: make LEVEL=scrb_1100 signoff failed (build/signoff_scrb_1100.log)" >&2; status=1; }; \
	exit $$status

# Release 1.1's pins for the floorplan (flow/pins_release_1.1.tcl), from its
# committed abstract
PINS_RELEASE_COMMIT := b35ce5c

pins-release:
	mkdir -p $(BUILD)
	git show $(PINS_RELEASE_COMMIT):views/scrb.lef > $(BUILD)/release_1.1.lef
	$(PYTHON) flow/pins_from_lef.py $(BUILD)/release_1.1.lef flow/pins_release_1.1.tcl --release 1.1
