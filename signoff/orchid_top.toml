include = "signoff/orchid_top.limits.toml"
design = "designs/orchid_top.json"
patience = 3

[files]
synth = "build/orchid_top/1_synth.v"
odb = "build/orchid_top/6_final.odb"
gds = "build/orchid_top/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/orchid_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orchid_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/orchid_top.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "orchid_shard"
lef = "build/orchid_shard/orchid_shard.lef"
gds = "build/orchid_shard/6_final.gds"
lib = { slow = "build/orchid_shard/orchid_shard_SS.lib", typical = "build/orchid_shard/orchid_shard_TT.lib", fast = "build/orchid_shard/orchid_shard_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset from outside, released through the two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift", "mbist"]
reason = "core reset in the test modes, where the synchronizer stays off the scan chains"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
