# Partition sources, so that a change elsewhere in the RTL leaves the partition's synthesis alone
PARTITION_RTL = xpt_pkg.sv xpt_partition.sv output_pipeline.sv crossbar.sv switch_control.sv trs_tracker.sv \
  anc_rebuilder.sv line_crc.sv audio_path.sv audio_output.sv audio_request_arbiter.sv round_robin_arbiter.sv \
  fade_lane.sv reembedder.sv audio_ecc.sv clock_gate.sv sram_256x32.sv
