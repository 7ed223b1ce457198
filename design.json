{
  "top": "sova",
  "files": [
    "rtl/sova_pkg.sv",
    "rtl/sova_tables_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/config_ring.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_1024x8.sv",
    "rtl/cic_decimator.sv",
    "rtl/sample_ring.sv",
    "rtl/nco.sv",
    "rtl/derotator.sv",
    "rtl/timing_interpolator.sv",
    "rtl/matched_filter.sv",
    "rtl/branch_metric.sv",
    "rtl/acs_array.sv",
    "rtl/reliability_update.sv",
    "rtl/survivor_store.sv",
    "rtl/traceback.sv",
    "rtl/soft_store.sv",
    "rtl/soft_stream.sv",
    "rtl/hypothesis_control.sv",
    "rtl/sova.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.12, "target_ns": 12.12},
    {"port": "ring_clk", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sova_tb",
    "files": ["tb/sova_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=longest",
      "+test=long_short",
      "+test=phase",
      "+test=ring_hold",
      "+test=ring_nohold",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=both_resets +seed=5",
      "+test=reset_sweep",
      "+test=hypotheses +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/sova_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/sova_func.sdc"]},
  "goal": {"figure": "bench_burst_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["myHDL Implementation of a CIC Filter", "CIC filter Python examples"]}
}
