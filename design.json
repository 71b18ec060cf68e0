{
  "top": "valencia_pfa",
  "files": [
    "rtl/pfa_pkg.sv",
    "rtl/pfa_arena.sv",
    "rtl/pfa_axi_regs.sv",
    "rtl/pfa_bank.sv",
    "rtl/pfa_clock_gate.sv",
    "rtl/pfa_frame_copy.sv",
    "rtl/pfa_hit_writer.sv",
    "rtl/pfa_link_table.sv",
    "rtl/pfa_port_rd.sv",
    "rtl/pfa_port_wr.sv",
    "rtl/pfa_request.sv",
    "rtl/pfa_reset.sv",
    "rtl/pfa_spill_fill.sv",
    "rtl/pfa_sram_arena.sv",
    "rtl/pfa_sram_link.sv",
    "rtl/pfa_sram_stage.sv",
    "rtl/pfa_stack_table.sv",
    "rtl/pfa_xbar_rd.sv",
    "rtl/pfa_xbar_wr.sv",
    "rtl/valencia_pfa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "valencia_pfa_tb",
    "files": [
      "tb/pfa_ref_model.sv",
      "tb/valencia_pfa_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=mixed +seed=3",
      "+test=spill +seed=4",
      "+test=spill +seed=11",
      "+test=hits +seed=5",
      "+test=registers +seed=6",
      "+test=errors +seed=7",
      "+test=resets +seed=8",
      "+test=ordering +seed=9",
      "+test=banks +seed=10",
      "+test=directed +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/pfa_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_wave_payload_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}