FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
PYTHON_DB := $(OPENROAD) -no_splash -exit -python

STUDY := flow/study_synth
STUDY_BUILD := build/study_synth
VARIANTS ?= flow area area_909 speed_909 speed_600 balance cone_600 cone_600_slvt \
  cone_balance cone_balance_slvt cone_600_area cone_600_slvt_area entry_600_area
OUT ?= runs/study_1100_synth
ORFS_RESULTS = orfs/results/asap7/scrb/base
ORFS_REPORTS = orfs/reports/asap7/scrb/base

# Build folders of release 1.1 (build/scrb of its clone) and of a run of the
# grade's own flow (build/scrb_1100), both read only
RELEASE_BUILD ?=
GRADE_BUILD ?=

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(STUDY)/config.mk WINDOW_DEPTH=9 FLOW_VARIANT=base

NETLISTS = release grade $(VARIANTS)

.PHONY: all synth floorplan cones tables test-tables test-cones
.SECONDARY:
.DELETE_ON_ERROR:

all: tables

# SYNTHESIS
synth: $(foreach variant,$(VARIANTS),$(STUDY_BUILD)/$(variant)/1_2_yosys.v)

# A variant whose settings change is rebuilt by removing its folder.
$(STUDY_BUILD)/%/1_2_yosys.v:
	$(ORFS) WORK_HOME=$(CURDIR)/$(STUDY_BUILD)/$*/orfs STUDY_VARIANT=$* synth
	cp $(STUDY_BUILD)/$*/$(ORFS_REPORTS)/synth_stat.txt $(STUDY_BUILD)/$*/synth_stat.txt
	cp $(STUDY_BUILD)/$*/$(ORFS_RESULTS)/1_2_yosys.v $@

# The release's netlist and the grade run's are copied with their statistics
# and floorplan.
$(STUDY_BUILD)/release/1_2_yosys.v $(STUDY_BUILD)/grade/1_2_yosys.v:
	@test -n "$(RELEASE_BUILD)" -a -n "$(GRADE_BUILD)" || \
	  { echo "study: give RELEASE_BUILD=<release 1.1 clone>/build/scrb GRADE_BUILD=<grade clone>/build/scrb_1100" >&2; exit 1; }
	mkdir -p $(@D)
	build=$(if $(findstring release,$@),$(RELEASE_BUILD),$(GRADE_BUILD)); \
	cp $$build/synth/1_2_yosys.v $@.tmp && \
	cp $$build/$(ORFS_REPORTS)/synth_stat.txt $(@D)/synth_stat.txt && \
	$(PYTHON_DB) $(STUDY)/utilization.py $$build/$(ORFS_RESULTS)/2_1_floorplan.odb $(@D)/utilization.txt && \
	mv $@.tmp $@

# FLOORPLAN
# The grade's floorplan step on each variant, measured as the floorplan check
# measures it
floorplan: $(foreach variant,$(VARIANTS),$(STUDY_BUILD)/$(variant)/utilization.txt)

$(STUDY_BUILD)/%/utilization.txt: $(STUDY_BUILD)/%/1_2_yosys.v
	$(ORFS) WORK_HOME=$(CURDIR)/$(STUDY_BUILD)/$*/orfs STUDY_VARIANT=$* 2_1_floorplan
	$(PYTHON_DB) $(STUDY)/utilization.py $(STUDY_BUILD)/$*/$(ORFS_RESULTS)/2_1_floorplan.odb $@

# PLACEMENT
# The grade's flow through detailed placement, timed as the flow's timing
# target times it. Placement repeats exactly only at one thread count.
PLACE_CORES ?= 1

$(STUDY_BUILD)/%/timing.rpt: $(STUDY_BUILD)/%/utilization.txt
	$(ORFS) WORK_HOME=$(CURDIR)/$(STUDY_BUILD)/$*/orfs STUDY_VARIANT=$* NUM_CORES=$(PLACE_CORES) place
	$(ORFS) WORK_HOME=$(CURDIR)/$(STUDY_BUILD)/$*/orfs STUDY_VARIANT=$* NUM_CORES=$(PLACE_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing \
	  REPORT_DATABASE=3_place.odb REPORT_SDC=$(CURDIR)/constraints/scrb_1100/func.sdc
	grep -v -e '^read_liberty' -e '^\[WARNING STA-1' -e '^\[INFO ODB' \
	  $(STUDY_BUILD)/$*/orfs/logs/asap7/scrb/base/timing.log > $@

# The entry map cone and the area of the placed database
$(STUDY_BUILD)/%/placed.rpt: $(STUDY_BUILD)/%/timing.rpt $(STUDY)/placed.tcl
	$(ORFS) WORK_HOME=$(CURDIR)/$(STUDY_BUILD)/$*/orfs STUDY_VARIANT=$* NUM_CORES=$(PLACE_CORES) \
	  run RUN_SCRIPT=$(CURDIR)/$(STUDY)/placed.tcl RUN_LOG_NAME_STEM=placed
	grep -v -e '^read_liberty' -e '^\[WARNING STA-1' -e '^\[INFO ODB' \
	  $(STUDY_BUILD)/$*/orfs/logs/asap7/scrb/base/placed.log > $@

# CONES
cones: $(foreach netlist,$(NETLISTS),$(STUDY_BUILD)/$(netlist)/cones_909.tsv $(STUDY_BUILD)/$(netlist)/cones_1000.tsv)

$(STUDY_BUILD)/%/cones_909.tsv: $(STUDY_BUILD)/%/1_2_yosys.v $(STUDY)/cones.tcl
	NETLIST=$< SDC=constraints/scrb_1100/func.sdc OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -threads 1 -no_splash -exit $(STUDY)/cones.tcl > $(@:.tsv=.log) 2>&1 || \
	  { tail -3 $(@:.tsv=.log) >&2; rm -f $@; exit 1; }

$(STUDY_BUILD)/%/cones_1000.tsv: $(STUDY_BUILD)/%/1_2_yosys.v $(STUDY)/cones.tcl
	NETLIST=$< SDC=constraints/func.sdc OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(STA) -threads 1 -no_splash -exit $(STUDY)/cones.tcl > $(@:.tsv=.log) 2>&1 || \
	  { tail -3 $(@:.tsv=.log) >&2; rm -f $@; exit 1; }

# TABLES
tables: cones $(STUDY_BUILD)/release/utilization.txt
	$(PYTHON) $(STUDY)/tables.py --build $(STUDY_BUILD) --out $(OUT) $(NETLISTS)

# Each damaged copy of the release's study folder must stop the tables
test-tables:
	@for case in $(filter-out $(STUDY)/cases/cones_%,$(wildcard $(STUDY)/cases/*.sed)); do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  file=$$(sed -n 's/^# file: //p' $$case); \
	  bad=$(STUDY_BUILD)/damaged/$$(basename $$case .sed); \
	  rm -rf $$bad && mkdir -p $$bad/release && cp $(STUDY_BUILD)/release/* $$bad/release/; \
	  sed -f $$case $(STUDY_BUILD)/release/$$file > $$bad/release/$$file.damaged; \
	  if [ -s $$bad/release/$$file.damaged ]; then mv $$bad/release/$$file.damaged $$bad/release/$$file; \
	  else rm -f $$bad/release/$$file $$bad/release/$$file.damaged; fi; \
	  if $(PYTHON) $(STUDY)/tables.py --build $$bad --out $$bad/out release > $$bad/log 2>&1; then \
	    echo "$$case: the tables passed a bad input" >&2; exit 1; \
	  fi; \
	  grep -qF "$$expected" $$bad/log || { echo "$$case: no line '$$expected' in $$bad/log" >&2; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done

# The timing of a netlist without the window's entry registers must stop
test-cones:
	@for case in $(STUDY)/cases/cones_*.sed; do \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  bad=$(STUDY_BUILD)/damaged/$$(basename $$case .sed); \
	  rm -rf $$bad && mkdir -p $$bad; \
	  sed -f $$case $(STUDY_BUILD)/release/1_2_yosys.v > $$bad/1_2_yosys.v; \
	  if NETLIST=$$bad/1_2_yosys.v SDC=constraints/scrb_1100/func.sdc OUT=$$bad/cones.tsv FLOW_HOME=$(FLOW_HOME) \
	      $(STA) -threads 1 -no_splash -exit $(STUDY)/cones.tcl > $$bad/log 2>&1; then \
	    echo "$$case: the timing passed a bad input" >&2; exit 1; \
	  fi; \
	  grep -qF "$$expected" $$bad/log || { echo "$$case: no line '$$expected' in $$bad/log" >&2; exit 1; }; \
	  echo "$$case: failed as expected"; \
	done
