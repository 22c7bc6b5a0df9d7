# Top muhabura_xpt, clock tree and routing

# Constraints for the layout stages and the views
export LAYOUT_SDC_FILE = $(PROJECT_DIR)/constraints/muhabura_xpt.layout.sdc

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12f_ASAP7_75t_L
# Split clock leaf nets whose registers spread over more than 35 um, as in the partition. In run 28 the leaf net
# below one audio queue entry's clock gate had pins over 50.8 um of half perimeter and 133.9 um of global route, and
# three of its registers saw 87.1 ps of clock slew at TT against 60 ps.
export CTS_LEAF_SPAN      = 35
export CTS_LEAF_SPLIT_BUF = BUFx8_ASAP7_75t_L
# Give only the trees' root nets double spacing. The trunks above the leaves run on M6 and M7 alone, and over the
# SRAMs M6 is the only horizontal layer: with every trunk net at double spacing (518 of 1,672 clock nets), the first
# global route of run 15 needed 117 congestion iterations and 1 h 56 min.
export CTS_APPLY_NDR = root_only

# Timing repair margins, in ps
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN  = 10

# Global routing
export ROUTING_LAYER_ADJUSTMENT = 0.25
# Per layer: over the SRAMs M1 to M4 are blocked, so M6 is the only horizontal layer there and M5 and M7 the only
# vertical ones, and at 0.25 an M6 global-route cell over the east SRAM between two straps kept 2 tracks. Run 18's
# first global route stalled there (148 overflow after three iterations at x 50 to 70 um, y 130 to 180 um, still
# iterating after two hours). The adjustment keeps room for the via stacks down to cell pins, which M6 and M7 need
# least: at 0 on M6 and M7 and 0.10 on M5 the same tree routed with no overflow in 13 iterations (148 s on six
# threads). M2 and M3 get the partition's 0.45 and 0.35, because run 17's detailed route spent its first passes on
# M2 and M3 (eolKeepOut, shorts and spacing: 11,200 of 17,031 violations after pass 0); the probe put 92,231 and
# 237,044 of global-route demand there against 114,498 and 281,155 at 0.25.
export ROUTING_LAYER_ADJUSTMENTS = M2 0.45 M3 0.35 M5 0.10 M6 0 M7 0
# Detailed routing starts only from a global route within these slacks, in ps
export ROUTE_SETUP_SLACK_LIMIT = -25
export ROUTE_HOLD_SLACK_LIMIT  = -5

# Fill
export FILL_MASTERS = $(filter-out DECAP%,$(FILL_CELLS))

# Stream the routed partition into the GDS
export ADDITIONAL_GDS = $(LEVEL_DIR)/../xpt_partition/final.gds

# Electrical repair margins, in percent of the Liberty limits
export SLEW_MARGIN = 10
export CAP_MARGIN  = 10

# ECO on the routed database, against the extracted detailed routes: margins in ps and percent
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 5
export ECO_SLEW_MARGIN  = 5
export ECO_CAP_MARGIN   = 5

# Buffer that delays the partitions' clock pins to meet the top's registers
export PARTITION_CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_L

# Repair slew and capacitance again in each repair round at global route
export ROUTE_REPAIR_DESIGN = 1

# Longest net that repair leaves unbuffered, in um
export MAX_WIRE_LENGTH = 120
