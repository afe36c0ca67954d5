include = "signoff/casper_jpu.limits.toml"
design = "designs/casper_jpu.json"

[files]
synth = "build/casper_jpu/results/asap7/casper_jpu/base/1_synth.v"
odb = "build/casper_jpu/results/asap7/casper_jpu/base/6_final.odb"
def = "build/casper_jpu/results/asap7/casper_jpu/base/6_final.def"
gds = "build/casper_jpu/results/asap7/casper_jpu/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "bank_slice"
lef = "build/casper_jpu/abstract/bank_slice.lef"
lib = { slow = "build/casper_jpu/abstract/bank_slice_slow.lib", fast = "build/casper_jpu/abstract/bank_slice_fast.lib" }
gds = "build/bank_slice/results/asap7/bank_slice/base/6_final.gds"
