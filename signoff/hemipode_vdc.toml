# Base revision of Hemipode-VDC
include = ["signoff/hemipode_vdc.limits.toml", "signoff/hemipode_vdc_common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/hemipode_vdc/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hemipode_vdc/base/6_final.odb"
gds = "build/flow/results/asap7/hemipode_vdc/base/6_final.gds"

# Refill input that only the final revision reads (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["plb_fill_limit*"]
reason = "range limit of a PLB refill: the base revision has no range entries and leaves it unread; the final revision reads it"
