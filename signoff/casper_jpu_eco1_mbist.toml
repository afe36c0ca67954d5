# Top after ECO 1, power and IR drop in MBIST mode

include = "signoff/casper_jpu_eco1.toml"

# Count activity only while the first BIST of the mbist run is busy, as for
# the release's top (signoff/casper_jpu_mbist.toml), with each slice at the
# power of the slice's own mbist run.
[power]
mode = "mbist"
workload = "test=mbist"
from_ns = 60.0
to_ns = 2560.0
macro_mw.bank_slice = 42.8
