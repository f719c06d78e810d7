# ACCUMULATE LOOP PATHS
# The worst setup (SS) and hold (FF) path of group accum_loop from each lane
# group, from the accumulator's own registers and overall, on the variant's
# final database with the parasitics that sign-off extracted. Both corners
# read SS.spef, because sign-off extracts once for every corner.
ACCUM_OUT := $(BUILD)/reports
ACCUM_WORK := $(ACCUM_OUT)/accum_paths
ACCUM_ODB ?= $(BUILD)/final/6_final.odb
ACCUM_SPEF ?= $(or $(SIGNOFF_OUT),build/signoff)/full/parasitics/SS.spef
ACCUM_SDC := $(CONSTRAINTS)/func.sdc
ACCUM_THREADS ?= 2

# Liberty of a corner (SS or FF): every flavour, the SEQ files from the
# run-time copies below, and the SRAM's only view
ACCUM_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
accum_seq = $(foreach vt,RVT LVT SLVT,$(ACCUM_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
accum_libs = $(foreach vt,RVT LVT SLVT,\
  $(ACCUM_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ACCUM_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ACCUM_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ACCUM_WORK)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ACCUM_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(ACCUM_LIB_DIR)/fakeram_256x128.lib

# A session at corner $(1) with the constraints $(2), writing $(3).rpt and $(3).log
accum_session = ACCUM_CORNER=$(1) ACCUM_LIBS="$(call accum_libs,$(1))" \
  ACCUM_ODB=$(ACCUM_ODB) ACCUM_SPEF=$(ACCUM_SPEF) ACCUM_SDC=$(2) ACCUM_REPORT=$(3).rpt \
  $(OPENROAD) -no_splash -exit -threads $(ACCUM_THREADS) flow/accum_paths.tcl > $(3).log 2>&1

.PHONY: accum-paths test-accum-paths

accum-paths: $(ACCUM_OUT)/accum_paths.rpt

# The clock gates' arcs lose their condition, as in sign-off's own copies.
$(ACCUM_WORK)/liberty/%.lib: $(ACCUM_LIB_DIR)/%.lib
	mkdir -p $(@D)
	sed '/timing_type : combinational_\(rise\|fall\);/{n;s/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/}' $< > $@

# A SPEF older than the database was extracted from another layout.
$(ACCUM_OUT)/accum_paths.rpt: $(ACCUM_ODB) $(ACCUM_SPEF) $(ACCUM_SDC) flow/accum_paths.tcl \
  $(call accum_seq,SS) $(call accum_seq,FF)
	@test $(ACCUM_SPEF) -nt $(ACCUM_ODB) || { echo "accum-paths: $(ACCUM_SPEF) is older than $(ACCUM_ODB)" >&2; exit 1; }
	mkdir -p $(ACCUM_WORK)
	$(call accum_session,SS,$(ACCUM_SDC),$(ACCUM_WORK)/SS) || { tail -n 20 $(ACCUM_WORK)/SS.log >&2; exit 1; }
	$(call accum_session,FF,$(ACCUM_SDC),$(ACCUM_WORK)/FF) || { tail -n 20 $(ACCUM_WORK)/FF.log >&2; exit 1; }
	cat $(ACCUM_WORK)/SS.rpt $(ACCUM_WORK)/FF.rpt > $@

# Constraints without the group must fail with the line that the case names.
test-accum-paths: $(ACCUM_ODB) $(ACCUM_SPEF) $(call accum_seq,SS)
	@case=tests/cases/accum_paths_no_group.sdc; stem=$(ACCUM_WORK)/tests/no_group; mkdir -p $(ACCUM_WORK)/tests; \
	if $(call accum_session,SS,$$case,$$stem); then echo "$$case: accum_paths.tcl passed a bad input" >&2; exit 1; fi; \
	sed -n 's/^# expect: //p' $$case | while read -r expected; do \
	  grep -qF "$$expected" $$stem.log || { echo "$$case: no line '$$expected' in $$stem.log" >&2; exit 1; }; \
	done || exit 1; \
	echo "$$case: failed as expected"
