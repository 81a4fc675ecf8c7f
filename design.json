{
  "top": "spc_top",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/chain/canceller.sv",
    "rtl/chain/chain_regs.sv",
    "rtl/chain/fir_lane.sv",
    "rtl/chain/lms_lane.sv",
    "rtl/chain/ref_window.sv",
    "rtl/chain/rx_capture.sv",
    "rtl/chain/rx_fifo.sv",
    "rtl/chain/spc_chain.sv",
    "rtl/chain/weight_pipe.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_bit.sv",
    "rtl/top/delay_line.sv",
    "rtl/top/delay_ram.sv",
    "rtl/top/out_stage.sv",
    "rtl/top/rate_loop.sv",
    "rtl/top/ref_gen.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/spc_top.sv",
    "rtl/top/weight_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk0",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_fclk1",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_fclk2",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "rx_fclk3",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_tb_pkg.sv",
      "tb/spc_reg_master.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=spur_100",
      "+test=spur_250",
      "+test=spur_267",
      "+test=spur_400",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random +steer",
      "+test=sets",
      "+test=access",
      "+test=fifo_edge",
      "+test=reference"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/spc_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "rtl/sram_models/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "rtl/sram_models/fakeram7_256x32.sv"
      ]
    },
    {
      "name": "spc_chain"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spc_top.mk",
    "sdc": [
      "flow/constraints/spc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msps_min",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
