{
  "top": "svc",
  "files": ["rtl/clock_gate.sv", "rtl/reset_sync.sv", "rtl/pipe_delay.sv", "rtl/sram_2p_256x32.sv", "rtl/sram_bank.sv", "rtl/late_select.sv", "rtl/lut_input.sv", "rtl/config_regs.sv", "rtl/address_unit.sv", "rtl/tag_unit.sv", "rtl/refill_unit.sv", "rtl/bilinear.sv", "rtl/row_adder.sv", "rtl/gain_product.sv", "rtl/color_correct.sv", "rtl/blend.sv", "rtl/output_fifo.sv", "rtl/mbist_readback.sv", "rtl/mbist_port.sv", "rtl/svc.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 6.734, "target_ns": 6.734}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "svc_tb", "files": ["model/svc_model_pkg.sv", "tb/svc_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=sustained_workload", "+test=hit_latency", "+test=backpressure", "+test=victim", "+test=four_tiles", "+test=first_frame", "+test=edges", "+test=bist", "+test=config", "+test=error", "+test=reset", "+test=random +seed=1"],
            "timescale": "1ns/1ps"},
  "spec": "doc/specification.rst",
  "model": "model/svc_model_pkg.sv",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/svc_func.sdc"]},
  "goal": {"figure": "bench_sustained_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
