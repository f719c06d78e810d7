# HAND-OFF VIEWS
# Built from the variant's final database into VIEWS_OUT, each file named
# after the level (views/scrb_SS.lib, views/scrb_1100_SS.lib). The small text
# views are committed under views/ and compared with these by sign-off's
# rebuilt check. VIEWS_RUN names the run of the final layout in their headers.
VIEWS_NAME := $(LEVEL)
VIEWS_OUT ?= $(BUILD)/views

# Layouts of record by level. A level without one needs its run on the
# command line (VIEWS_RUN_scrb_1100=<run>), so that no view names a run that did
# not build it.
VIEWS_RUN_scrb := r31
VIEWS_RUN_scrb_1100 := g3
VIEWS_RUN ?= $(VIEWS_RUN_$(LEVEL))
VIEWS_NAMED := $(if $(VIEWS_RUN),,views-run-missing)
VIEWS_THREADS ?= 2
VIEWS_FINAL ?= $(BUILD)/final
VIEWS_ODB := $(VIEWS_FINAL)/6_final.odb
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_REPORTS := $(VIEWS_OUT)/reports
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_CORNERS := SS FF
VIEWS_MODES := func shift

# Liberty of a corner (SS or FF): every flavour, the SEQ files from the
# run-time copies below, and the SRAM's only view
VIEWS_LIB_DIR := $(VIEWS_PLATFORM)/lib/NLDM
views_libs = $(foreach vt,RVT LVT SLVT,\
  $(VIEWS_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(VIEWS_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(VIEWS_LIB_DIR)/fakeram_256x128.lib
views_seq = $(foreach vt,RVT LVT SLVT,$(VIEWS_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

VIEWS_SESSION = VIEWS_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_RUN=$(VIEWS_RUN) \
  $(OPENROAD) -no_splash -exit

VIEWS_TEXT := $(VIEWS_OUT)/$(VIEWS_NAME).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/$(VIEWS_NAME)_$(corner).lib) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_OUT)/$(VIEWS_NAME)_$(mode).sdc)
VIEWS_LARGE := $(VIEWS_OUT)/$(VIEWS_NAME).gds $(VIEWS_OUT)/$(VIEWS_NAME).v $(VIEWS_OUT)/$(VIEWS_NAME)_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/spef/$(VIEWS_NAME)_$(corner).spef)
VIEWS_TIMING := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_REPORTS)/timing_$(mode)_$(corner).rpt))

.PHONY: views views-commit test-views views-run-missing

views-run-missing:
	@echo "make views: $(LEVEL) has no layout of record yet; give VIEWS_RUN_$(LEVEL)=<run of $(VIEWS_ODB)>" >&2
	@false

views: $(VIEWS_NAMED) $(VIEWS_TEXT) $(VIEWS_LARGE) $(VIEWS_TIMING) $(VIEWS_REPORTS)/clock.rpt $(VIEWS_REPORTS)/ir.rpt

# Copies the small text views to views/ for a commit
views-commit: $(VIEWS_TEXT)
	cp $(VIEWS_TEXT) views/

# RUN-TIME LIBERTY
# OpenSTA passes no edge through a clock gate whose ENA or SE is held at 1,
# which leaves its registers untimed in shift mode. The copies drop the
# condition of the gates' clock arcs, as sign-off's own copies do.
$(VIEWS_WORK)/liberty/%.lib: $(VIEWS_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' $< > $@

# GDS, NETLISTS AND ABSTRACT
$(VIEWS_OUT)/$(VIEWS_NAME).gds: $(VIEWS_FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_WORK)/scrb_abstract.lef $(VIEWS_OUT)/$(VIEWS_NAME).v $(VIEWS_OUT)/$(VIEWS_NAME)_physical.v &: $(VIEWS_ODB) flow/views/abstract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ABSTRACT=$(VIEWS_WORK)/scrb_abstract.lef VIEWS_NETLIST=$(VIEWS_OUT)/$(VIEWS_NAME).v \
	  VIEWS_PHYSICAL=$(VIEWS_OUT)/$(VIEWS_NAME)_physical.v \
	  $(VIEWS_SESSION) flow/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1

$(VIEWS_OUT)/$(VIEWS_NAME).lef: $(VIEWS_WORK)/scrb_abstract.lef flow/views/abstract_lef.py | $(VIEWS_NAMED)
	$(PYTHON) flow/views/abstract_lef.py --run $(VIEWS_RUN) $< $@

# PARASITICS
$(VIEWS_OUT)/spef/$(VIEWS_NAME)_SS.spef: $(VIEWS_ODB) flow/views/extract.tcl
	mkdir -p $(@D) $(VIEWS_WORK)
	VIEWS_SPEF=$@ RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  $(VIEWS_SESSION) flow/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1

# ASAP7 has one set of extraction rules, so min RC equals max RC.
$(VIEWS_OUT)/spef/$(VIEWS_NAME)_FF.spef: $(VIEWS_OUT)/spef/$(VIEWS_NAME)_SS.spef
	cp $< $@

# FLAT TIMING
# One session for each mode and corner, with the mode's own constraints. Each
# also gives the slack at every port and the mean clock arrival.
define views_timing
$(VIEWS_REPORTS)/timing_$(1)_$(2).rpt $(VIEWS_REPORTS)/ports_$(1)_$(2).tsv $(VIEWS_REPORTS)/port_paths_$(1)_$(2).rpt \
$(VIEWS_REPORTS)/insertion_$(1)_$(2).tsv &: $(call views_seq,$(2)) $(VIEWS_OUT)/spef/$(VIEWS_NAME)_$(2).spef \
    $(CONSTRAINTS)/$(1).sdc flow/views/timing.tcl
	mkdir -p $(VIEWS_REPORTS)
	VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_LIBS="$(call views_libs,$(2))" \
	  VIEWS_SPEF=$(VIEWS_OUT)/spef/$(VIEWS_NAME)_$(2).spef VIEWS_SDC=$(CONSTRAINTS)/$(1).sdc \
	  VIEWS_REPORTS=$(VIEWS_REPORTS) \
	  $(VIEWS_SESSION) flow/views/timing.tcl > $(VIEWS_WORK)/timing_$(1)_$(2).log 2>&1
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_timing,$(mode),$(corner)))))

# TIMING MODELS
# write_timing_model counts the clock port's driving cell into every arc
# (25 ps), and the top drives that port with its own. The models are
# therefore written from a run-time copy of the functional constraints
# without set_driving_cell.
$(VIEWS_WORK)/func_model.sdc: $(CONSTRAINTS)/func.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	! grep -q set_driving_cell $@

# One session for each corner, since with several corners loaded the fast
# model gets the slow clock to output.
define views_model
$(VIEWS_WORK)/model_$(1).lib: $(VIEWS_WORK)/func_model.sdc $(VIEWS_OUT)/spef/$(VIEWS_NAME)_$(1).spef \
    $(call views_seq,$(1)) flow/views/model.tcl
	$(if $(GRADE),VIEWS_LIBRARY=$(VIEWS_NAME)_$(1) )VIEWS_CORNER=$(1) VIEWS_LIBS="$(call views_libs,$(1))" VIEWS_LIB=$$@ \
	  VIEWS_SPEF=$(VIEWS_OUT)/spef/$(VIEWS_NAME)_$(1).spef VIEWS_SDC=$(VIEWS_WORK)/func_model.sdc \
	  $(VIEWS_SESSION) flow/views/model.tcl > $(VIEWS_WORK)/model_$(1).log 2>&1
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model,$(corner))))

# The nominal model reads the ports better than the flat timing, because it
# leaves out the derates and the spread of the clock arrival about its mean.
# One instance of it is timed with the hand-off SDC, and the difference from
# the flat slack of each port goes into its setup, hold and clock-to-output
# arcs, less VIEWS_GUARD, which covers the 0.1 ps rounding of the slacks.
VIEWS_GUARD ?= 1.0
views_port_libs = $(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_$(1)_nldm_220122.lib.gz

$(VIEWS_WORK)/scrb_single.v: $(VIEWS_WORK)/model_SS.lib flow/views/model_correct.py
	$(PYTHON) flow/views/model_correct.py wrapper $< $@

# corner, model, output stem
views_model_ports = VIEWS_CORNER=$(1) MODEL_LIBS="$(call views_port_libs,$(1)) $(2)" \
  MODEL_WRAPPER=$(VIEWS_WORK)/scrb_single.v MODEL_TOP=scrb_single MODEL_SDC=$(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc \
  MODEL_OUT=$(3).tsv sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/views/model_ports.tcl > $(3).log 2>&1

define views_correct
$(VIEWS_OUT)/$(VIEWS_NAME)_$(1).lib: $(VIEWS_WORK)/model_$(1).lib $(VIEWS_WORK)/scrb_single.v $(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc \
    $(VIEWS_REPORTS)/ports_func_$(1).tsv flow/views/model_ports.tcl flow/views/port_clocks.tcl flow/views/model_correct.py \
    | $(VIEWS_NAMED)
	$(call views_model_ports,$(1),$(VIEWS_WORK)/model_$(1).lib,$(VIEWS_WORK)/model_ports_$(1))
	$(PYTHON) flow/views/model_correct.py correct --raw $(VIEWS_WORK)/model_$(1).lib \
	  --flat $(VIEWS_REPORTS)/ports_func_$(1).tsv --top $(VIEWS_WORK)/model_ports_$(1).tsv \
	  --sdc $(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc --guard $(VIEWS_GUARD) --run $(VIEWS_RUN) --corner $(1) --out $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_correct,$(corner))))

# CONSTRAINTS BY MODE
# Each mode's constraints as the top reads them, with the port budgets
# counting from port clocks that carry the block's mean clock arrival
define views_sdc
$(VIEWS_OUT)/$(VIEWS_NAME)_$(1).sdc: $(CONSTRAINTS)/$(1).sdc flow/views/handoff_sdc.py \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/insertion_$(1)_$(corner).tsv) | $(VIEWS_NAMED)
	$(PYTHON) flow/views/handoff_sdc.py --run $(VIEWS_RUN) $$< $$@ \
	  --insertion $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/insertion_$(1)_$(corner).tsv)
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode))))

# CLOCK REPORT
# flow/report_clock.tcl on the final layout with its extracted parasitics
$(VIEWS_REPORTS)/clock.rpt: $(VIEWS_OUT)/spef/$(VIEWS_NAME)_SS.spef $(VIEWS_OUT)/spef/$(VIEWS_NAME)_FF.spef \
    $(call views_seq,SS) $(call views_seq,FF) flow/views/clock.tcl flow/report_clock.tcl $(CONSTRAINTS)/func.sdc
	mkdir -p $(@D)
	VIEWS_SLOW_LIBS="$(call views_libs,SS)" VIEWS_FAST_LIBS="$(call views_libs,FF)" \
	  VIEWS_SLOW_SPEF=$(VIEWS_OUT)/spef/$(VIEWS_NAME)_SS.spef VIEWS_FAST_SPEF=$(VIEWS_OUT)/spef/$(VIEWS_NAME)_FF.spef \
	  VIEWS_SDC=$(CONSTRAINTS)/func.sdc VIEWS_CLOCK_REPORT=flow/report_clock.tcl \
	  $(VIEWS_SESSION) flow/views/clock.tcl > $(VIEWS_WORK)/clock.log 2>&1
	grep -v -e '^\[WARNING STA-' -e '^\[INFO ORD' $(VIEWS_WORK)/clock.log > $@
	grep -q '^clock arrival at' $@

# INTEGRATION TEST
# The controller's two instances on one register ring, placed from the
# abstract and timed through the Liberty views with the block's own port
# budgets. The worst slack of each port group must be at most the block's
# flat slack on the extracted layout and at most VIEWS_BELOW under it, no
# port may read better than flat, every flat port must have a path at the
# top, and the ring link between the instances must be met.
VIEWS_TEST := $(VIEWS_OUT)/test
VIEWS_BELOW ?= 15

# corner, LEF, Liberty, output stem; the pair's session then the comparison
views_pair = mkdir -p $(VIEWS_TEST) && \
  PAIR_CORNER=$(1) PAIR_LEFS="$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(2)" \
  PAIR_LIBS="$(call views_port_libs,$(1)) $(3)" \
  PAIR_TRACKS=$(VIEWS_PLATFORM)/openRoad/make_tracks.tcl PAIR_NETLIST=tests/integration/scrb_pair.v \
  PAIR_THREADS=$(VIEWS_THREADS) PAIR_PORT_CLOCKS=flow/views/port_clocks.tcl \
  PAIR_SDC=$(VIEWS_OUT)/$(VIEWS_NAME)_func.sdc PAIR_OUT=$(4).tsv \
  $(OPENROAD) -no_splash -exit tests/integration/pair.tcl > $(4).log 2>&1 && \
  $(PYTHON) tests/integration/compare.py --corner $(1) --below $(VIEWS_BELOW) \
  --flat $(VIEWS_REPORTS)/ports_func_$(1).tsv --top $(4).tsv

# A bad case of tests/cases writes a view from its source; the pair must
# then fail with every line that the case names.
# case, source view, corner
views_bad_case = stem=$(VIEWS_TEST)/$$(basename $(1) .py); \
  $(PYTHON) $(1) $(2) $$stem.lib || exit 1; \
  if ( $(call views_pair,$(3),$(VIEWS_OUT)/$(VIEWS_NAME).lef,$$stem.lib,$$stem) ) > $$stem.out 2>&1; then \
    echo "$(1): the test passed a bad view" >&2; exit 1; \
  fi; \
  sed -n 's/^\# expect: //p' $(1) | while read -r expected; do \
    grep -qF "$$expected" $$stem.out || { echo "$(1): no line '$$expected' in $$stem.out" >&2; exit 1; }; \
  done || exit 1; \
  echo "$(1): failed as expected"

test-views: $(VIEWS_TEXT) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_REPORTS)/ports_func_$(corner).tsv) \
    $(VIEWS_WORK)/model_SS.lib
	@status=0; \
	for corner in $(VIEWS_CORNERS); do \
	  $(call views_pair,$${corner},$(VIEWS_OUT)/$(VIEWS_NAME).lef,$(VIEWS_OUT)/$(VIEWS_NAME)_$${corner}.lib,$(VIEWS_TEST)/pair_$${corner}) \
	    || { echo "pair at $$corner failed (see $(VIEWS_TEST)/pair_$$corner.log)"; status=1; }; \
	done; \
	exit $$status
	@$(call views_bad_case,tests/cases/views_dropped_arc.py,$(VIEWS_OUT)/$(VIEWS_NAME)_SS.lib,SS)
	@$(call views_bad_case,tests/cases/views_uncorrected.py,$(VIEWS_WORK)/model_SS.lib,SS)

# STATIC IR DROP
# Sign-off's drop on this same layout where its run exists, else the flow's
# own analysis at 0.7 V
VIEWS_SIGNOFF ?= $(SIGNOFF_OUT)/full
$(VIEWS_REPORTS)/ir.rpt: $(VIEWS_ODB) $(VIEWS_OUT)/spef/$(VIEWS_NAME)_SS.spef $(call views_seq,SS) flow/views/ir.tcl
	mkdir -p $(@D)
	if cmp -s $(VIEWS_SIGNOFF)/layout/final.odb $(VIEWS_ODB) && \
	    test -f $(VIEWS_SIGNOFF)/ir/VDD.log -a -f $(VIEWS_SIGNOFF)/ir/VSS.log; then \
	  echo "Static IR drop of this layout from sign-off ($(VIEWS_SIGNOFF)/ir), on its workload's power" > $@; \
	  sed -n '/IR report/,/^#####*$$/p' $(VIEWS_SIGNOFF)/ir/VDD.log $(VIEWS_SIGNOFF)/ir/VSS.log >> $@; \
	else \
	  VIEWS_LIBS="$(call views_libs,SS)" VIEWS_SPEF=$(VIEWS_OUT)/spef/$(VIEWS_NAME)_SS.spef VIEWS_SDC=$(CONSTRAINTS)/func.sdc \
	    VIEWS_PLATFORM=$(VIEWS_PLATFORM) VIEWS_FINAL_LAYERS=flow/final_layers.tcl VIEWS_VOLTAGE=0.7 \
	    $(VIEWS_SESSION) flow/views/ir.tcl > $(VIEWS_WORK)/ir.log 2>&1 && \
	  echo "Static IR drop of this layout from analyze_power_grid at the timer's default activity" > $@ && \
	  sed -n '/^Group \|^Total\|IR report/,/^#####*$$/p' $(VIEWS_WORK)/ir.log >> $@; \
	fi
	test $$(grep -c 'Worstcase IR drop' $@) -eq 2

# ROUTED ABSTRACT
# The pair placed as in the integration test, with the ring link, each
# instance's clocks and resets and both write-notify ports routed from the
# top's pins to the abstract's. The routing netlist holds only these 186
# nets: 34 on the link, and 4 clock and reset nets and 72 notify nets for each
# instance. The route must finish with no pin-access error, no unrouted or
# open net, no violation, and no wire inside an obstruction.
.PHONY: test-abstract

ABSTRACT_TEST := $(VIEWS_TEST)/route
ABSTRACT_NETS := 186

# LEF, output stem; the routing session then the check of its results
abstract_route = mkdir -p $(ABSTRACT_TEST) && \
  ROUTE_LEFS="$(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(VIEWS_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(1)" \
  ROUTE_TRACKS=$(VIEWS_PLATFORM)/openRoad/make_tracks.tcl ROUTE_NETLIST=tests/integration/scrb_route.v \
  ROUTE_THREADS=$(VIEWS_THREADS) ROUTE_DRC=$(2).drc ROUTE_DEF=$(2).def \
  timeout 1800 $(OPENROAD) -no_splash -exit tests/integration/route.tcl > $(2).log 2>&1; \
  $(PYTHON) tests/integration/route_check.py --status $$? --log $(2).log --drc $(2).drc --def $(2).def \
  --tech $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef --block $(1) --nets $(ABSTRACT_NETS) --summary $(2).txt

# Bad inputs: the abstract with its obstruction over the pins, and the good
# route's results with wires, vias and a violation changed. Each must fail
# with the lines that it names.
abstract_expect = sed -n 's/^\# expect: //p' $(1) | while read -r expected; do \
    grep -qF "$$expected" $(2) || { echo "$(1): no line '$$expected' in $(2)" >&2; exit 1; }; \
  done && echo "$(1): failed as expected"

test-abstract: $(VIEWS_OUT)/$(VIEWS_NAME).lef
	$(call abstract_route,$(VIEWS_OUT)/$(VIEWS_NAME).lef,$(ABSTRACT_TEST)/pair)
	@case=tests/cases/abstract_covered_pins.py; stem=$(ABSTRACT_TEST)/covered_pins; \
	$(PYTHON) $$case $(VIEWS_OUT)/$(VIEWS_NAME).lef $$stem.lef || exit 1; \
	if ( $(call abstract_route,$$stem.lef,$$stem) ) > $$stem.out 2>&1; then \
	  echo "$$case: the routed test passed a damaged abstract" >&2; exit 1; \
	fi; \
	$(call abstract_expect,$$case,$$stem.out)
	@case=tests/cases/abstract_damaged_route.py; stem=$(ABSTRACT_TEST)/damaged_route; \
	$(PYTHON) $$case $(ABSTRACT_TEST)/pair $$stem || exit 1; \
	if $(PYTHON) tests/integration/route_check.py --status 0 --log $(ABSTRACT_TEST)/pair.log \
	    --drc $$stem.drc --def $$stem.def --tech $(VIEWS_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    --block $(VIEWS_OUT)/$(VIEWS_NAME).lef --nets $(ABSTRACT_NETS) --summary $$stem.txt > $$stem.out 2>&1; then \
	  echo "$$case: the routed test passed a damaged route" >&2; exit 1; \
	fi; \
	$(call abstract_expect,$$case,$$stem.out)

# SAME SLOT
# A grade's abstract must equal the 1.0 GHz grade's committed one in outline,
# pins, supply straps and obstruction, so that it drops into the same slot.
# A copy with one pin moved must fail with the lines that the case names.
.PHONY: test-slot

SLOT_REFERENCE := views/scrb.lef
SLOT_LEF ?= $(VIEWS_OUT)/$(VIEWS_NAME).lef
SLOT_TEST := $(VIEWS_TEST)/slot

test-slot: $(SLOT_LEF)
	$(PYTHON) tests/integration/slot.py $(SLOT_REFERENCE) $(SLOT_LEF)
	@case=tests/cases/slot_moved_pin.py; stem=$(SLOT_TEST)/moved_pin; mkdir -p $(SLOT_TEST); \
	$(PYTHON) $$case $(SLOT_LEF) $$stem.lef || exit 1; \
	if $(PYTHON) tests/integration/slot.py $(SLOT_REFERENCE) $$stem.lef > $$stem.out 2>&1; then \
	  echo "$$case: the slot test passed a moved pin" >&2; exit 1; \
	fi; \
	$(call abstract_expect,$$case,$$stem.out)
