# Partition xpt_partition, clock tree to views

# Constraints for the layout stages and the views
export LAYOUT_SDC_FILE = $(PROJECT_DIR)/constraints/xpt_partition.layout.sdc

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
# Split clock leaf nets whose registers spread over more than 35 um. In run 07 the tree put 8 stamp registers of
# output 3's first fade lane, 46 um apart, on one leaf net, whose clock slew was 142 ps at TT against 60 ps (run 11's
# tree has the same net, 42 um). The register tree's own leaves span at most 30 um.
export CTS_LEAF_SPAN      = 35
export CTS_LEAF_SPLIT_BUF = BUFx8_ASAP7_75t_L

# Timing repair margins, in ps. Run 06 lost 43 ps of setup from global to detailed routing (+16.3 to -26.8 in the
# flow's extraction), and signoff read another 10 ps less; hold inside a block reads a few ps worse in flat timing.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN  = 15

# Global routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Fewer M2 and M3 tracks and more M5 and M6 tracks for the global router. In run 07, with 0.25 on every layer, the
# global route filled M2 and M3 to 54% and 48% against 19% on M5, and 82% of the first detailed pass's 14,870
# violations were on M2 and M3. From run 07's clock-tree database these values moved 23% of the M2 demand and 14% of
# the M3 demand upwards, spread the registers' clock at SS over 212-268 ps instead of 223-337 ps, kept setup and hold
# (+25.3 and +15.0 ps), and left 10,280 violations after the first detailed pass, with 21% less CPU time.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M5 0.15 M6 0.15
# Detailed routing starts only from a global route within these slacks, in ps
export ROUTE_SETUP_SLACK_LIMIT = -25
export ROUTE_HOLD_SLACK_LIMIT  = -5
# Buffer nets longer than 50 um at global route. In run 07 a 12-load net of output 3's first fade lane spanned 60 um
# from a BUFx6f, and its loads' slew after detailed routing reached 0.373 ns at SS against 0.32 ns (run 11's global
# route has the same net, 16 loads over 55 um from a BUFx3).
export MAX_WIRE_LENGTH = 50

# Repair slew and capacitance again in each repair round at global route, because hold buffers load the nets
export ROUTE_REPAIR_DESIGN = 1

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
