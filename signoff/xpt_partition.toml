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

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after synthesis; the RTL ties scan_out low"
