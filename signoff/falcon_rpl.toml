# Falcon-RPL sign-off configuration

include = "signoff/falcon_rpl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/falcon_rpl/base/1_2_yosys.v"
odb = "build/flow/results/asap7/falcon_rpl/base/6_final.odb"
gds = "build/flow/results/asap7/falcon_rpl/base/6_final.gds"

# modes, functional first
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# macros with the project's own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]
