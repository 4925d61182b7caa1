# Base revision of Hemipode-VDC
include = "signoff/hemipode_vdc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hemipode_vdc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hemipode_vdc/base/6_final.odb"
gds = "build/flow/results/asap7/hemipode_vdc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan chains and their enable come from the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by location after global placement"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each through a two-flop synchroniser"
