{
  "top": "konini_bpd",
  "files": [
    "rtl/bpd_sram_256x64.v",
    "rtl/bpd_clock_gate.v",
    "rtl/bpd_sync.v",
    "rtl/bpd_reset_sync.v",
    "rtl/bpd_check_bank.v",
    "rtl/bpd_conflict_detector.v",
    "rtl/bpd_gather_crossbar.v",
    "rtl/bpd_scatter_crossbar.v",
    "rtl/bpd_lane.v",
    "rtl/bpd_edge_store.v",
    "rtl/bpd_sequencer.v",
    "rtl/bpd_syndrome_intake.v",
    "rtl/bpd_weight_output.v",
    "rtl/bpd_ring_node.v",
    "rtl/bpd_ring_bridge.v",
    "rtl/bpd_config.v",
    "rtl/konini_bpd.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "konini_bpd_tb",
    "files": ["tb/konini_bpd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts +ring_period_ns=5",
      "+test=backpressure +ring_period_ns=5",
      "+test=resets",
      "+test=bridge",
      "+test=ring",
      "+test=limits +ring_period_ns=5",
      "+test=reenable +ring_period_ns=5",
      "+test=random +ring_period_ns=5 +seed=1",
      "+test=random +ring_period_ns=5 +seed=2",
      "+test=stepfull +ring_period_ns=5",
      "+test=stepbusy,itercycles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bpd_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_step_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
