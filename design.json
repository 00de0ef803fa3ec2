{
  "top": "samburu_rpe",
  "files": [
    "rtl/rpe_sync.v",
    "rtl/rpe_reset_sync.v",
    "rtl/rpe_clock_gate.v",
    "rtl/rpe_sram_256x128.v",
    "rtl/rpe_sram_256x32.v",
    "rtl/rpe_sram_256x64.v",
    "rtl/rpe_queue.v",
    "rtl/rpe_scoreboard.v",
    "rtl/rpe_log_fetch.v",
    "rtl/rpe_compare_lane.v",
    "rtl/rpe_port.v",
    "rtl/rpe_compare.v",
    "rtl/rpe_regs.v",
    "rtl/rpe_apb_bridge.v",
    "rtl/rpe_clock_control.v",
    "rtl/samburu_rpe.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "pclk_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tb_samburu_rpe",
    "files": ["tb/tb_samburu_rpe.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=one_port +seed=2",
      "+test=ready +seed=3",
      "+test=dependency +seed=4",
      "+test=wrap +seed=5",
      "+test=core_reset +seed=6",
      "+test=pclk_reset +seed=7",
      "+test=div_overflow +seed=8",
      "+test=random +seed=9",
      "+test=random +seed=10",
      "+test=peak +seed=11",
      "+test=busy_write +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rpe_model.sv",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/samburu_rpe_func.sdc"]},
  "goal": {"figure": "bench_log_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
