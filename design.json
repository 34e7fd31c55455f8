{
  "top": "cdo_top",
  "files": [
    "rtl/cdo_pkg.sv",
    "rtl/cdo_clock_gate.sv",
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
    "rtl/cdo_tile.sv",
    "rtl/cdo_tile_accumulator.sv",
    "rtl/cdo_tile_booth_encoder.sv",
    "rtl/cdo_tile_compressor.sv",
    "rtl/cdo_tile_compressor_tree.sv",
    "rtl/cdo_tile_multiplier.sv",
    "rtl/cdo_tile_partial_products.sv",
    "rtl/cdo_tile_product_sum.sv",
    "build/eco/src/rtl/cdo_top.sv",
    "build/eco/src/rtl/cdo_vector_fifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cdo_tb",
    "files": [
      "tb/cdo_tb_monitor.sv",
      "build/eco/src/tb/cdo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=three_live",
      "+test=backpressure",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=scale_corners",
      "+test=registers",
      "+test=rates",
      "+test=reset_access"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cdo_model.py",
  "macros": [
    "cdo_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cdo_top/settings.tcl",
    "sdc": [
      "constraints/cdo_top/func.sdc"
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
