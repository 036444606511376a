# Sign-off configuration of the top level
include = "signoff/acu_top.limits.toml"
design = "designs/acu_top.json"

[files]
synth = "build/acu_top/results/asap7/acu_top/base/1_synth.v"
odb = "build/acu_top/results/asap7/acu_top/base/6_final.odb"
gds = "build/acu_top/results/asap7/acu_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/acu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acu_top/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"
