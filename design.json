{
  "top": "pignut_tde",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_reset.sv",
    "rtl/sample_capture.sv",
    "rtl/async_fifo.sv",
    "rtl/frame_ring.sv",
    "rtl/correlator.sv",
    "rtl/bin_transform.sv",
    "rtl/phase_fit.sv",
    "rtl/frame_sequencer.sv",
    "rtl/axi_regs.sv",
    "rtl/pignut_tde.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.121, "target_ns": 12.121},
    {"port": "clk_cfg", "period_ns": 24.242, "target_ns": 24.242},
    {"port": "clk_adc", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_cfg_n", "active": "low", "sync": false},
    {"port": "rst_adc_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pignut_tde_tb",
    "files": ["tb/pignut_tde_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=results",
      "+test=tables",
      "+test=pairing",
      "+test=prefix",
      "+test=adc_reset",
      "+test=reset_phase",
      "+test=reset_random +seed=3",
      "+test=cfg_early +cfg_offset_ps=-200",
      "+test=cfg_late +cfg_offset_ps=800",
      "+test=fit",
      "+test=enable"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pignut_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/pignut_tde_flow.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
