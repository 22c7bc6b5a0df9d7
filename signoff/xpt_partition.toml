include = "signoff/xpt_partition.limits.toml"
design = "designs/xpt_partition.json"
patience = 3

[files]
synth = "build/xpt_partition/1_synth.v"
odb = "build/xpt_partition/final.odb"
gds = "build/xpt_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/xpt_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpt_partition.shift.sdc"]

# Port budgets, derived from the top's in the specification (Budgets) and set in the partition constraints
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "abuf_req_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.6]

[[macro]]
name = "fakeram7_256x32"

# The top's audio SRAMs, which the bench's copy of the top holds around the partition
[[macro]]
name = "fakeram7_2048x39"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis; the RTL ties scan_out low"

# Parity bit of an audio response word
[[allow]]
what = "unread_input"
names = ["abuf_rsp_data[27]"]
reason = "each fade lane writes P as the even parity of the faded sample and its V, U and C bits, so the stored P is not read"
