include = ["signoff/jaipur_sfg.limits.toml", "signoff/jaipur_sfg_block.toml"]
design = "design.json"

# A trial database elsewhere is judged with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/jaipur_sfg/base/1_2_yosys.v"
odb = "$flow/results/asap7/jaipur_sfg/base/6_final.odb"
gds = "$flow/results/asap7/jaipur_sfg/base/6_final.gds"
