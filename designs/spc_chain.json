{
  "top": "spc_chain",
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
    "rtl/common/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "rx_fclk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "rtl/top/delay_line.sv",
      "rtl/top/delay_ram.sv",
      "rtl/top/out_stage.sv",
      "rtl/top/rate_loop.sv",
      "rtl/top/ref_gen.sv",
      "rtl/top/reg_port.sv",
      "rtl/top/spc_top.sv",
      "rtl/top/weight_ram.sv",
      "tb/spc_tb_pkg.sv",
      "tb/spc_reg_master.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_chain0",
    "plusargs": [
      "+test=workload",
      "+test=spur_100",
      "+test=spur_250",
      "+test=spur_267",
      "+test=spur_400",
      "+test=resets",
      "+test=reset_sweep",
      "+test=reset_random",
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
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/spc_chain.mk",
    "sdc": [
      "flow/constraints/spc_chain.sdc"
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
