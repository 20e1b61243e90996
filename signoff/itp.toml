include = "signoff/itp.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/itp/base/1_2_yosys.v"
odb = "build/flow/results/asap7/itp/base/6_final.odb"
gds = "build/flow/results/asap7/itp/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itp.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

# Scan ports in functional mode: scan_en is held at 0, so their data paths are
# dead; the nominal 100 ps keeps every endpoint constrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched into chains after global placement"
