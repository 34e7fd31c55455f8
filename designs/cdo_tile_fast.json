{
  "top": "cdo_tile",
  "files": [
    "rtl/cdo_pkg.sv",
    "rtl/cdo_clock_gate.sv",
    "rtl/cdo_tile.sv",
    "rtl/cdo_tile_accumulator.sv",
    "rtl/cdo_tile_booth_encoder.sv",
    "rtl/cdo_tile_compressor.sv",
    "rtl/cdo_tile_compressor_tree.sv",
    "rtl/cdo_tile_multiplier.sv",
    "rtl/cdo_tile_partial_products.sv",
    "rtl/cdo_tile_product_sum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": null,
  "bench": {
    "top": "cdo_tb",
    "files": [
      "rtl/cdo_collector.sv",
      "build/eco/src/rtl/cdo_config_regs.sv",
      "rtl/cdo_drain_merge.sv",
      "rtl/cdo_fp32_convert.sv",
      "rtl/cdo_lane_register.sv",
      "build/eco/src/rtl/cdo_reg_port.sv",
      "rtl/cdo_reset_sync.sv",
      "rtl/cdo_result_fifo.sv",
      "rtl/cdo_revision_bit.sv",
      "rtl/cdo_sequencer.sv",
      "rtl/cdo_sync.sv",
      "build/eco/src/rtl/cdo_top.sv",
      "build/eco/src/rtl/cdo_vector_fifo.sv",
      "tb/cdo_tb_monitor.sv",
      "build/eco/src/tb/cdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cdo_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdo_tile_fast/settings.tcl",
    "sdc": [
      "constraints/cdo_tile_fast/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
