# Final revision of Hemipode-VDC: the base RTL with the final drop (eco/final_drop), built by
# make final-rtl in build/final, in the base revision's outline and pin placement
include = ["signoff/hemipode_vdc.limits.toml", "signoff/hemipode_vdc_common.toml"]
name = "hemipode_vdc_final"
design = "design_final.json"
patience = 4

[files]
synth = "build/final/flow/results/asap7/hemipode_vdc/base/1_2_yosys.v"
odb = "build/final/flow/results/asap7/hemipode_vdc/base/6_final.odb"
gds = "build/final/flow/results/asap7/hemipode_vdc/base/6_final.gds"

# The base revision's routed database fixes the die, the core and every pin
[frozen]
start = "build/flow/results/asap7/hemipode_vdc/base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
