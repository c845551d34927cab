include = "signoff/jaipur_sfg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/jaipur_sfg/base/1_2_yosys.v"
odb = "build/flow/results/asap7/jaipur_sfg/base/6_final.odb"
gds = "build/flow/results/asap7/jaipur_sfg/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/jaipur_sfg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jaipur_sfg_shift.sdc"]

# Ports that the specification's limits leave without a driver or load
[[timing.port]]
name = "*_rst_n"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0
