{
  "top": "eoc_colgroup",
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
    "rtl/colgroup/eoc_colgroup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "eoc_tb",
    "files": [
      "rtl/top/eoc_bist.sv",
      "rtl/top/eoc_buffer.sv",
      "rtl/top/eoc_ecc_checker.sv",
      "rtl/top/eoc_link_arbiter.sv",
      "rtl/top/eoc_link_encoder.sv",
      "rtl/top/eoc_registers.sv",
      "rtl/top/eoc_regport.sv",
      "rtl/top/eoc_sram.sv",
      "rtl/top/eoc_station.sv",
      "rtl/top/eoc_top.sv",
      "model/sram_fault_pkg.sv",
      "model/sky130_sram_2kbyte_1rw1r_32x512_8.sv",
      "model/eoc_model_pkg.sv",
      "tb/eoc_link_receiver.sv",
      "tb/eoc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_colgroup_0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=far_grants +seed=12",
      "+test=masks +seed=8",
      "+test=reset_core +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/eoc_model_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/colgroup.sdc"
    ]
  },
  "goal": {
    "figure": "width_um",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
