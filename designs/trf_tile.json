{
  "top": "trf_tile",
  "files": [
    "rtl/trf_pkg.sv",
    "rtl/trf_clock_gate.sv",
    "rtl/trf_tile_input.sv",
    "rtl/trf_tile_write.sv",
    "rtl/trf_tile_bank.sv",
    "rtl/trf_tile_config.sv",
    "rtl/trf_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trf_tb",
    "files": [
      "rtl/trf_pkg.sv",
      "rtl/trf_clock_gate.sv",
      "rtl/trf_tile_input.sv",
      "rtl/trf_tile_write.sv",
      "rtl/trf_tile_bank.sv",
      "rtl/trf_tile_config.sv",
      "rtl/trf_tile.sv",
      "rtl/trf_top_port.sv",
      "rtl/trf_top_buffer.sv",
      "rtl/trf_top_steer.sv",
      "rtl/trf_top_output.sv",
      "rtl/trf_top.sv",
      "model/trf_ref_model.sv",
      "tb/trf_tb_broadcast.sv"
    ],
    "inc": [],
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=burst +seed=3",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fill +seed=4",
      "+test=meeting +seed=5",
      "+test=config +seed=6",
      "+test=range +seed=7",
      "+test=reset +seed=8",
      "+test=starve +seed=9",
      "+test=model_cases +seed=10",
      "+test=broadcast +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/trf_ref_model.sv",
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
