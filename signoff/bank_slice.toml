include = "signoff/bank_slice.limits.toml"
design = "designs/bank_slice.json"

[files]
synth = "build/bank_slice/results/asap7/bank_slice/base/1_synth.v"
odb = "build/bank_slice/results/asap7/bank_slice/base/6_final.odb"
def = "build/bank_slice/results/asap7/bank_slice/base/6_final.def"
gds = "build/bank_slice/results/asap7/bank_slice/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]
