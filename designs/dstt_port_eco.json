{
  "top": "dstt_port",
  "files": [
    "build/eco/src/rtl/common/dstt_pkg.sv",
    "build/eco/src/rtl/common/dstt_clock_gate.sv",
    "build/eco/src/rtl/common/dstt_rf_64x64.sv",
    "build/eco/src/rtl/common/dstt_sram_256x128.sv",
    "build/eco/src/rtl/common/dstt_sram_256x64.sv",
    "build/eco/src/rtl/common/dstt_sync.sv",
    "build/eco/src/rtl/port/dstt_port_pkg.sv",
    "build/eco/src/rtl/port/dstt_buffer_manager.sv",
    "build/eco/src/rtl/port/dstt_correction.sv",
    "build/eco/src/rtl/port/dstt_egress.sv",
    "build/eco/src/rtl/port/dstt_heap.sv",
    "build/eco/src/rtl/port/dstt_heap_stage.sv",
    "build/eco/src/rtl/port/dstt_port.sv",
    "build/eco/src/rtl/port/dstt_port_ingress.sv",
    "build/eco/src/rtl/port/dstt_port_registers.sv",
    "build/eco/src/rtl/port/dstt_release.sv",
    "build/eco/src/rtl/port/dstt_skid_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dstt_tb",
    "files": [
      "build/eco/src/rtl/top/dstt_apb_bridge.sv",
      "build/eco/src/rtl/top/dstt_band_stage.sv",
      "build/eco/src/rtl/top/dstt_distribute.sv",
      "build/eco/src/rtl/top/dstt_flop_fifo.sv",
      "build/eco/src/rtl/top/dstt_ingress.sv",
      "build/eco/src/rtl/top/dstt_registers.sv",
      "build/eco/src/rtl/top/dstt_release_adder.sv",
      "build/eco/src/rtl/top/dstt_stream_table.sv",
      "build/eco/src/rtl/top/dstt_time_translator.sv",
      "build/eco/src/rtl/top/dstt_top.sv",
      "build/eco/src/model/dstt_model_pkg.sv",
      "build/eco/src/tb/dstt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gptp +seed=2",
      "+test=heap_order +seed=3",
      "+test=late_stall +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=deviation +seed=8",
      "+test=errors +seed=9",
      "+test=time_step +seed=10",
      "+test=registers +seed=11",
      "+test=heap_fill +seed=12"
    ],
    "instance": "dut.u_port0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/dstt_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dstt_port/config.mk",
    "sdc": [
      "constraints/dstt_port.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
