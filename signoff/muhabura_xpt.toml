include = ["signoff/muhabura_xpt.limits.toml", "signoff/muhabura_xpt.bumps.toml"]
design = "designs/muhabura_xpt.json"
patience = 4

[files]
synth = "build/muhabura_xpt/1_synth.v"
odb = "build/muhabura_xpt/final.odb"
gds = "build/muhabura_xpt/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/muhabura_xpt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/muhabura_xpt.shift.sdc"]

# Scan and shift-mode budgets, which the specification's limits leave to the implementation
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.375]

# hresetn is released synchronously to hclk and takes the AHB-Lite input budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.375]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "xpt_partition"
lef = "build/xpt_partition/xpt_partition.lef"
gds = "build/xpt_partition/final.gds"
lib = { slow = "build/xpt_partition/xpt_partition_slow.lib", typical = "build/xpt_partition/xpt_partition_typical.lib", fast = "build/xpt_partition/xpt_partition_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis; the RTL ties scan_out low"

# Core reset
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
modes = ["func"]
reason = "asserted asynchronously and released through the core reset_sync"

# Commit handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request", "u_config_crossing.acknowledge"]
reason = "four-phase handshake with a sync_2ff on the request and one on the acknowledge"

# Status bits
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.in_reset", "u_config_crossing.reset_flag", "u_part*.stat_armed", "u_part*.stat_fade", "u_status_crossing.deembed_error_sticky", "u_status_crossing.underflow_sticky"]
reason = "a sync_2ff on each bit, and every bit is a level that is read alone"

# Command bits
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_commit", "u_config_crossing.hold_clear"]
to = ["u_config_crossing.command_commit", "u_config_crossing.command_clear"]
reason = "loaded on accept, the first cycle of the synchronized request, and the hold register changes only while no handshake runs"

# Shadow registers
[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_source", "u_config_crossing.hold_slot", "u_config_crossing.hold_fade_step", "u_config_crossing.hold_lines", "u_config_crossing.hold_switch_line", "u_config_crossing.hold_half", "u_config_crossing.hold_open", "u_config_crossing.hold_length"]
to = ["u_config_crossing.shadow_source", "u_config_crossing.shadow_slot", "u_config_crossing.shadow_fade_step", "u_config_crossing.shadow_lines", "u_config_crossing.shadow_switch_line", "u_config_crossing.shadow_half", "u_config_crossing.shadow_open", "u_config_crossing.shadow_length"]
reason = "loaded through the shadow clock gate in the cycle after accept, and the hold register changes only while no handshake runs"

# AHB-Lite transfer type
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only HTRANS[1] is read"
