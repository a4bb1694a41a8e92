{
  "top": "orchid_shard",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/mbist_engine.sv",
    "rtl/shard_*.sv",
    "rtl/orchid_shard.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "orchid_tb",
    "files": ["rtl/sync_2ff.sv", "rtl/top_*.sv", "rtl/orchid_top.sv", "tb/orchid_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "instance": "dut.u_shard0",
    "plusargs": [
      "+test=workload",
      "+test=shard_rate",
      "+test=hotkey",
      "+test=latency",
      "+test=random",
      "+test=stalls",
      "+test=config",
      "+test=hazards",
      "+test=ticks",
      "+test=core_reset",
      "+test=tap_reset +memory_fault",
      "+test=mbist"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/orchid_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/orchid_shard.sdc"]},
  "goal": {"figure": "bench_shard_kevent_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
