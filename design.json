{
  "top": "krh",
  "files": [
    "rtl/krh_pkg.sv",
    "rtl/krh.sv",
    "rtl/krh_axi_reader.sv",
    "rtl/krh_clock_gate.sv",
    "rtl/krh_core.sv",
    "rtl/krh_correlator.sv",
    "rtl/krh_engine.sv",
    "rtl/krh_front.sv",
    "rtl/krh_mac_lane.sv",
    "rtl/krh_match_queue.sv",
    "rtl/krh_noc_pipe.sv",
    "rtl/krh_out_fifo.sv",
    "rtl/krh_output.sv",
    "rtl/krh_regs.sv",
    "rtl/krh_requant.sv",
    "rtl/krh_reset_sync.sv",
    "rtl/krh_sequencer.sv",
    "rtl/krh_sigmoid.sv",
    "rtl/krh_sram_128x64.sv",
    "rtl/krh_sram_256x128.sv",
    "rtl/krh_sram_64x256.sv",
    "rtl/krh_tile_buffers.sv",
    "rtl/krh_tile_gather.sv",
    "rtl/krh_weight_store.sv",
    "models/ICGx1_ASAP7_75t_R.sv",
    "models/fakeram7_128x64.sv",
    "models/fakeram7_64x256.sv",
    "models/fakeram_256x128.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ctl_clk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "krh_tb",
    "files": [
      "tb/krh_tb_axi_slave.sv",
      "tb/krh_tb_axil_master.sv",
      "tb/krh_tb_match_source.sv",
      "tb/krh_tb_match_checker.sv",
      "tb/krh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 25,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_rate",
      "+test=quarter_rate",
      "+test=idle",
      "+test=bursts",
      "+test=pair_switch",
      "+test=backpressure",
      "+test=stop_restart",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=both_resets +seed=7",
      "+test=edges",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/krh_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/krh.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_match",
    "claimed": 28
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
