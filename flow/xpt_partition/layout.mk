# Partition xpt_partition, clock tree to views

# Constraints for the layout stages and the views
export LAYOUT_SDC_FILE = $(PROJECT_DIR)/constraints/xpt_partition.layout.sdc

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L

# Timing repair margins, in ps. Run 06 lost 43 ps of setup from global to detailed routing (+16.3 to -26.8 in the
# flow's extraction), and signoff read another 10 ps less; hold inside a block reads a few ps worse in flat timing.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN  = 15

# Global routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Detailed routing starts only from a global route within these slacks, in ps
export ROUTE_SETUP_SLACK_LIMIT = -25
export ROUTE_HOLD_SLACK_LIMIT  = -5

# Fill
export FILL_MASTERS = $(filter-out DECAP%,$(FILL_CELLS))

# Electrical repair margins, in percent of the Liberty limits. At a margin of 0, two pins ended 0.7% over the slew
# limit after detailed routing (run 04); at 10, 92 pins ended up to 64% over it where nets went round the SRAMs
# (run 06).
export SLEW_MARGIN = 20
export CAP_MARGIN  = 10

# ECO on the routed database, against the extracted detailed routes: margins in ps and percent
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 5
export ECO_SLEW_MARGIN  = 5
export ECO_CAP_MARGIN   = 5
