# Sign-off configuration of the channel slice, the hardened partition
include = "signoff/acu_slice.limits.toml"
design = "designs/acu_slice.json"

[files]
synth = "build/acu_slice/results/asap7/acu_slice/base/1_synth.v"
odb = "build/acu_slice/results/asap7/acu_slice/base/6_final.odb"
gds = "build/acu_slice/results/asap7/acu_slice/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/acu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/acu_slice/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"
