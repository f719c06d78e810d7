FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3

# INPUTS
# The layout of record, sign-off's extraction of the same database and the
# synthesis netlist behind it
STUDY_LAYOUT ?= build/scrb
STUDY_SIGNOFF ?= build/signoff/full
STUDY_ODB ?= $(STUDY_LAYOUT)/final/6_final.odb
STUDY_NETLIST ?= $(STUDY_LAYOUT)/synth/1_2_yosys.v
STUDY_SPEF_SS ?= $(STUDY_SIGNOFF)/parasitics/SS.spef
STUDY_SPEF_FF ?= $(STUDY_SIGNOFF)/parasitics/FF.spef
STUDY_GRADE_SDC := constraints/scrb_1100/func.sdc
STUDY_BASE_SDC := constraints/func.sdc
STUDY_WORK ?= build/study
STUDY_TABLES ?= runs/study_1100_layout
STUDY_RUN ?= s1

# LIBRARIES
# Every flavour of the corner, the SEQ files with the clock gates' arcs freed
# of their condition as in sign-off's own copies, and the SRAM's only view
STUDY_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
study_libs = $(foreach vt,RVT LVT SLVT,\
  $(STUDY_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(STUDY_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(STUDY_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(STUDY_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(STUDY_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(STUDY_LIB_DIR)/fakeram_256x128.lib

# OpenROAD reads a netlist only over a technology, so the synthesis session
# takes the kit's LEF files as well
STUDY_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
study_lefs = $(STUDY_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(STUDY_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(STUDY_LEF_DIR)/fakeram_256x128.lef

study_seq = $(foreach vt,RVT LVT SLVT,$(STUDY_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

$(STUDY_WORK)/liberty/%.lib: $(STUDY_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' $< > $@

# SESSIONS
# One corner a session and one thread. Arguments: corner, constraints, output
# stem, count of worst paths, and further environment.
study_layout = STUDY_CORNER=$(1) STUDY_LIBS="$(call study_libs,$(1))" STUDY_ODB=$(STUDY_ODB) \
  STUDY_SPEF=$(STUDY_SPEF_$(1)) STUDY_SDC=$(2) STUDY_OUT=$(3) STUDY_WORST=$(4) $(5) \
  $(OPENROAD) -no_splash -no_init -exit -threads 1 flow/study/layout.tcl > $(3).log 2>&1 \
  || { tail -n 20 $(3).log >&2; exit 1; }
study_synth = STUDY_LIBS="$(call study_libs,SS)" STUDY_LEFS="$(study_lefs)" STUDY_NETLIST=$(STUDY_NETLIST) STUDY_SDC=$(1) \
  STUDY_OUT=$(2) $(3) $(OPENROAD) -no_splash -no_init -exit -threads 1 flow/study/synth.tcl > $(2).log 2>&1 \
  || { tail -n 20 $(2).log >&2; exit 1; }

.DELETE_ON_ERROR:

.PHONY: study study-layout study-synth study-tables test-study

study: study-tables

study-layout: $(STUDY_WORK)/layout_SS_0909.summary.txt $(STUDY_WORK)/layout_SS_1000.summary.txt \
  $(STUDY_WORK)/layout_FF_0909.summary.txt $(STUDY_WORK)/layout_FF_1000.summary.txt

study-synth: $(STUDY_WORK)/synth_0909.summary.txt $(STUDY_WORK)/synth_1000.summary.txt

# A SPEF older than the database was extracted from another layout.
$(STUDY_WORK)/layout_SS_0909.summary.txt: $(STUDY_ODB) $(STUDY_SPEF_SS) $(STUDY_GRADE_SDC) flow/study/layout.tcl $(call study_seq,SS)
	@test $(STUDY_SPEF_SS) -nt $(STUDY_ODB) || { echo "study: $(STUDY_SPEF_SS) is older than $(STUDY_ODB)" >&2; exit 1; }
	$(call study_layout,SS,$(STUDY_GRADE_SDC),$(STUDY_WORK)/layout_SS_0909,100,STUDY_SLVT=1)

$(STUDY_WORK)/layout_SS_1000.summary.txt: $(STUDY_ODB) $(STUDY_SPEF_SS) $(STUDY_BASE_SDC) flow/study/layout.tcl $(call study_seq,SS)
	$(call study_layout,SS,$(STUDY_BASE_SDC),$(STUDY_WORK)/layout_SS_1000,100)

# Hold at FF on the registers of the worst setup paths at 0.909 ns
$(STUDY_WORK)/layout_FF_0909.summary.txt: $(STUDY_WORK)/layout_SS_0909.summary.txt $(STUDY_SPEF_FF) $(call study_seq,FF)
	$(call study_layout,FF,$(STUDY_GRADE_SDC),$(STUDY_WORK)/layout_FF_0909,1,STUDY_REGISTERS=$(STUDY_WORK)/layout_SS_0909.registers.tsv)

$(STUDY_WORK)/layout_FF_1000.summary.txt: $(STUDY_ODB) $(STUDY_SPEF_FF) $(STUDY_BASE_SDC) flow/study/layout.tcl $(call study_seq,FF)
	$(call study_layout,FF,$(STUDY_BASE_SDC),$(STUDY_WORK)/layout_FF_1000,1)

# The 1.0 ns session reads the cones that the 0.909 ns session chose
$(STUDY_WORK)/synth_0909.summary.txt: $(STUDY_NETLIST) $(STUDY_GRADE_SDC) flow/study/synth.tcl $(call study_seq,SS)
	mkdir -p $(@D)
	$(call study_synth,$(STUDY_GRADE_SDC),$(STUDY_WORK)/synth_0909)

$(STUDY_WORK)/synth_1000.summary.txt: $(STUDY_WORK)/synth_0909.summary.txt $(STUDY_BASE_SDC)
	$(call study_synth,$(STUDY_BASE_SDC),$(STUDY_WORK)/synth_1000,STUDY_BUSES=$(STUDY_WORK)/synth_0909.cones.tsv)

study-tables: study-layout study-synth flow/study/tables.py
	$(PYTHON) flow/study/tables.py $(STUDY_WORK) $(STUDY_TABLES) --run $(STUDY_RUN)

# A path report with a row that the decomposition cannot place must stop it.
test-study: flow/study/tables.py flow/study/cases/unparsed_row.rpt
	@mkdir -p $(STUDY_WORK); if $(PYTHON) flow/study/tables.py --check-report flow/study/cases/unparsed_row.rpt > $(STUDY_WORK)/test_study.log 2>&1; then \
	  echo "flow/study/cases/unparsed_row.rpt: tables.py passed a bad input" >&2; exit 1; fi; \
	grep -q "cannot parse" $(STUDY_WORK)/test_study.log || { cat $(STUDY_WORK)/test_study.log >&2; exit 1; }; \
	echo "flow/study/cases/unparsed_row.rpt: failed as expected"
