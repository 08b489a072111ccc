# wpq_channel sign-off

include = "signoff/wpq_channel.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/wpq_channel/base/1_2_yosys.v"
odb = "build/flow/results/asap7/wpq_channel/base/6_final.odb"
gds = "build/flow/results/asap7/wpq_channel/base/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/wpq_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wpq_channel_shift.sdc"]

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched by location after global placement"

# Block share of the static drop; the controller top keeps the other 1.5%
[[goal]]
figure = "ir_drop_pct"
max = 1.5
