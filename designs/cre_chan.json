{
  "top": "cre_chan",
  "files": [
    "rtl/common/cre_clkgate.sv",
    "rtl/common/cre_rst_sync.sv",
    "rtl/common/cre_sync.sv",
    "rtl/common/ring_hs.sv",
    "rtl/common/ring_node.sv",
    "rtl/common/xfifo.sv",
    "rtl/chan/chan_regs.sv",
    "rtl/chan/chan_reset.sv",
    "rtl/chan/cre_chan.sv",
    "rtl/chan/idelta.sv",
    "rtl/chan/rpack.sv",
    "rtl/chan/rpack_stream.sv",
    "rtl/chan/shr_rx.sv",
    "rtl/chan/snap_ctl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ech_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ech_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cre_tb",
    "files": [
      "rtl/top/bank_sched.sv",
      "rtl/top/bank_slice.sv",
      "rtl/top/cre_top.sv",
      "rtl/top/drain.sv",
      "rtl/top/ingress.sv",
      "rtl/top/log_bank.sv",
      "rtl/top/snap_bank.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/top_reset.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/cre_tb_pkg.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_ch0",
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=reset_chan",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_all",
      "+test=clock_stop",
      "+test=ring",
      "+test=framing",
      "+test=epochs",
      "+test=idle_end",
      "+test=stalls +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cre/decoder.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_chan/config.mk",
    "sdc": [
      "constraints/cre_chan.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
