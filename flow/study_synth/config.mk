include $(dir $(lastword $(MAKEFILE_LIST)))../scrb_1100.mk

export STUDY_DIR := $(SCRB_FLOW)/study_synth
export SYNTH_SCRIPT = $(STUDY_DIR)/synth.tcl
export NUM_CORES = 1

# The synthesis preamble unsets every variable that ORFS does not know for
# the stage, so the study's own settings would not reach the script.
export KEEP_VARS = 1

# MAPPING
# A variant gives an ABC script and a delay target in ps for the whole
# netlist, and optionally the same for a cone alone, followed by the names of
# the registers that end the cone and the cell flavours that it may not use.
STUDY_VARIANT ?= flow
include $(STUDY_DIR)/variants.mk
$(if $(VARIANT_$(STUDY_VARIANT)),,$(error no study variant named $(STUDY_VARIANT)))
export STUDY_SCRIPT = $(word 1,$(VARIANT_$(STUDY_VARIANT)))
export STUDY_TARGET_PS = $(word 2,$(VARIANT_$(STUDY_VARIANT)))
export STUDY_CONE_SCRIPT = $(word 1,$(CONE_$(STUDY_VARIANT)))
export STUDY_CONE_TARGET_PS = $(word 2,$(CONE_$(STUDY_VARIANT)))
export STUDY_CONE_REGISTERS = $(word 3,$(CONE_$(STUDY_VARIANT)))
export STUDY_CONE_EXCLUDED_FLAVOURS = $(wordlist 4,9,$(CONE_$(STUDY_VARIANT)))
