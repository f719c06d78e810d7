SPEED = $(FLOW_HOME)/scripts/abc_speed.script
AREA = $(FLOW_HOME)/scripts/abc_area.script
SPEED_TARGET = $(STUDY_DIR)/speed_target.script
AREA_TARGET = $(STUDY_DIR)/area_target.script

# WHOLE NETLIST
VARIANT_flow = $(SPEED) 909
VARIANT_area = $(AREA) 909
VARIANT_area_909 = $(AREA_TARGET) 909
VARIANT_speed_909 = $(SPEED_TARGET) 909
VARIANT_speed_600 = $(SPEED_TARGET) 600

# WINDOW CONE FOR DEPTH
VARIANT_cone_600 = $(SPEED) 909
CONE_cone_600 = $(SPEED_TARGET) 600 u_window.* SL R
VARIANT_cone_600_slvt = $(SPEED) 909
CONE_cone_600_slvt = $(SPEED_TARGET) 600 u_window.* R

# BALANCED FOR DEPTH
BALANCE = $(STUDY_DIR)/balance.script
VARIANT_balance = $(BALANCE) 909
VARIANT_cone_balance = $(SPEED) 909
CONE_cone_balance = $(BALANCE) 909 u_window.* SL R
VARIANT_cone_balance_slvt = $(SPEED) 909
CONE_cone_balance_slvt = $(BALANCE) 909 u_window.* R

# WINDOW CONE FOR DEPTH, THE REST FOR AREA
VARIANT_cone_600_area = $(AREA) 909
CONE_cone_600_area = $(SPEED_TARGET) 600 u_window.* SL R
VARIANT_cone_600_slvt_area = $(AREA) 909
CONE_cone_600_slvt_area = $(SPEED_TARGET) 600 u_window.* R
VARIANT_entry_600_area = $(AREA) 909
CONE_entry_600_area = $(SPEED_TARGET) 600 u_window.entry_map* SL R
