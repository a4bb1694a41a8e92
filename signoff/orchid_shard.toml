include = "signoff/orchid_shard.limits.toml"
design = "designs/orchid_shard.json"

[files]
synth = "build/orchid_shard/1_synth.v"
odb = "build/orchid_shard/6_final.odb"
gds = "build/orchid_shard/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/orchid_shard.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orchid_shard.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/orchid_shard.sdc"]

# PORT BUDGETS
# The boundary is registered on both sides, so 40% of the period is left inside the shard at every port.
[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches on scan links between clock branches, transparent while their clock is low; they pass data only in shift"
