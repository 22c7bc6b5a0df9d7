# Partition xpt_partition, clock tree to views

# Constraints for the layout stages and the views
export LAYOUT_SDC_FILE = $(PROJECT_DIR)/constraints/xpt_partition.layout.sdc

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L

# Timing repair margins, in ps
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 10

# Global routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Detailed routing starts only from a global route within these slacks, in ps
export ROUTE_SETUP_SLACK_LIMIT = -25
export ROUTE_HOLD_SLACK_LIMIT  = -5

# Fill
export FILL_MASTERS = $(filter-out DECAP%,$(FILL_CELLS))

# Electrical repair margins, in percent of the Liberty limits. At a margin of 0, two pins ended 0.7% over the slew
# limit after detailed routing.
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10
