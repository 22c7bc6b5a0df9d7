# Hold uncertainty at the partitions' clock pins

# Raise the hold uncertainty at the partitions' clock pins from 8 to 20 ps. write_timing_model leaves the 5% derate
# out of a partition's own clock and data paths, so a hold check at a partition input reads better than in flat
# timing. In run 19, u_part1/fade_step[22] had +5.3 ps in the views and -6.1 ps flat, at about 150 ps of clock
# latency inside the partition. The tree and global-route stages repair against it too, so that the routed database
# reaches the ECO with these checks met.
proc raise_partition_hold_uncertainty {} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == xpt_partition" *] \
    -filter "name == core_clk"]
  if {[llength $pins] > 0} {
    set_clock_uncertainty -hold 20 $pins
    puts "Hold uncertainty of 20 ps at [llength $pins] partition clock pins"
  }
}
