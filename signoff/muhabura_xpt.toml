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
