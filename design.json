{
  "top": "eoc_top",
  "files": [
    "rtl/common/eoc_clock_gate.sv",
    "rtl/common/eoc_clock_mux.sv",
    "rtl/common/eoc_reset_sync.sv",
    "rtl/common/eoc_sync.sv",
    "rtl/colgroup/colgroup_arbiter.sv",
    "rtl/colgroup/colgroup_config.sv",
    "rtl/colgroup/colgroup_fifo.sv",
    "rtl/colgroup/colgroup_gray_decoder.sv",
    "rtl/colgroup/colgroup_mux.sv",
    "rtl/colgroup/colgroup_packer.sv",
    "rtl/colgroup/colgroup_receiver.sv",
    "rtl/colgroup/eoc_colgroup.sv",
    "rtl/top/eoc_bist.sv",
    "rtl/top/eoc_buffer.sv",
    "rtl/top/eoc_ecc_checker.sv",
    "rtl/top/eoc_link_arbiter.sv",
    "rtl/top/eoc_link_encoder.sv",
    "rtl/top/eoc_registers.sv",
    "rtl/top/eoc_regport.sv",
    "rtl/top/eoc_sram.sv",
    "rtl/top/eoc_station.sv",
    "rtl/top/eoc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "reg_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "eoc_tb",
    "files": [
      "model/eoc_model_pkg.sv",
      "tb/eoc_link_receiver.sv",
      "tb/eoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=bist +seed=3",
      "+test=bist_traffic +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=7",
      "+test=masks +seed=8",
      "+test=ecc +seed=9",
      "+test=links +seed=10",
      "+test=three_groups +seed=11",
      "+test=far_grants +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/eoc_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "eoc_colgroup"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
