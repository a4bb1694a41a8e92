include = ["signoff/orchid_top.limits.toml", "signoff/orchid_top.sources.toml"]
design = "designs/orchid_top.json"
patience = 3

# The shard's views, which an early run may take from a placed shard by -D shard_views=FOLDER
[vars]
shard_views = "build/orchid_shard/views"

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

# Each copy's power, and its level check, come from the shard's own whole run.
[[macro]]
name = "orchid_shard"
lef = "$shard_views/orchid_shard.lef"
gds = "build/orchid_shard/6_final.gds"
report = "build/signoff/orchid_shard/report.json"
lib = { slow = "$shard_views/orchid_shard_SS.lib", typical = "$shard_views/orchid_shard_TT.lib", fast = "$shard_views/orchid_shard_FF.lib" }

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

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_q"]
reason = "MBIST_CTRL run bit, a level loaded on the falling edge of tck, whose rising edge starts the engines"

[[crossing]]
scheme = "synchroniser"
from = ["u_test_control.status_done_q", "u_test_control.status_busy_q"]
reason = "MBIST done and busy levels read back in the tck domain"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_q", "u_shard*.bist_fail"]
reason = "fail bits are stable a cycle before done rises and hold through a core reset until the next start, and the TAP captures them only under its synchronized done"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = """
The TAP state register resets to Test-Logic-Reset, whose only other successor is Run-Test/Idle,
one bit away, and every other TAP register loads its reset value in Test-Logic-Reset. A release
of trst_n close to a tck edge can therefore only leave the TAP in one of those two states.
"""

# SCAN
[[inserted]]
hold = { scan_en = 0, "u_shard*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = """
Scan flops are swapped in and stitched after placement. A segment of top flops goes ahead of
each shard chain, so the shards' scan_in pins are driven from the top's chains, and the shards
read those pins only in shift.
"""

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches on scan links between clock branches and ahead of each shard segment, transparent while their clock is low; they pass data only in shift"

[[allow]]
what = "unread_input"
names = ["evt_data[0]", "evt_data[1]", "evt_data[2]"]
reason = "bits 2:0 of an event are zero in the event layout, so the ingress stores bits 127:3 only"
