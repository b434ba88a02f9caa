{
  "top": "whinchat_sopt",
  "files": [
    "build/whinchat_sopt_l4lp/rtl/clock_gate.sv",
    "build/whinchat_sopt_l4lp/rtl/sync_2ff.sv",
    "build/whinchat_sopt_l4lp/rtl/reset_sync.sv",
    "build/whinchat_sopt_l4lp/rtl/reset_control.sv",
    "build/whinchat_sopt_l4lp/rtl/sram_2p_128x64.sv",
    "build/whinchat_sopt_l4lp/rtl/sine_table.sv",
    "build/whinchat_sopt_l4lp/rtl/rotator_lane.sv",
    "build/whinchat_sopt_l4lp/rtl/rotator.sv",
    "build/whinchat_sopt_l4lp/rtl/jones_convert.sv",
    "build/whinchat_sopt_l4lp/rtl/delay_line.sv",
    "build/whinchat_sopt_l4lp/rtl/stokes_vector.sv",
    "build/whinchat_sopt_l4lp/rtl/group_converter.sv",
    "build/whinchat_sopt_l4lp/rtl/stokes_correlator.sv",
    "build/whinchat_sopt_l4lp/rtl/prefix_adder.sv",
    "build/whinchat_sopt_l4lp/rtl/gain_recursion.sv",
    "build/whinchat_sopt_l4lp/rtl/kalman_tracker.sv",
    "build/whinchat_sopt_l4lp/rtl/handshake_source.sv",
    "build/whinchat_sopt_l4lp/rtl/handshake_sink.sv",
    "build/whinchat_sopt_l4lp/rtl/ring_interface.sv",
    "build/whinchat_sopt_l4lp/rtl/whinchat_sopt.sv"
  ],
  "inc": [
    "build/whinchat_sopt_l4lp/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_whinchat",
    "files": [
      "build/whinchat_sopt_l4lp/tests/tb/tb_equalizer.sv",
      "build/whinchat_sopt_l4lp/tests/tb/tb_whinchat.sv"
    ],
    "inc": [],
    "data": [
      "build/whinchat_sopt_l4lp/cases/*.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/whinchat_sopt_l4lp/cases",
      "+test=latency +cases=build/whinchat_sopt_l4lp/cases",
      "+test=core_reset +cases=build/whinchat_sopt_l4lp/cases",
      "+test=ring_reset +cases=build/whinchat_sopt_l4lp/cases",
      "+test=registers +cases=build/whinchat_sopt_l4lp/cases",
      "+test=step +cases=build/whinchat_sopt_l4lp/cases",
      "+test=long_delay +cases=build/whinchat_sopt_l4lp/cases",
      "+test=angles +cases=build/whinchat_sopt_l4lp/cases",
      "+test=odd_delay +cases=build/whinchat_sopt_l4lp/cases",
      "+test=windows +cases=build/whinchat_sopt_l4lp/cases",
      "+test=core_copy +cases=build/whinchat_sopt_l4lp/cases",
      "+test=limit +cases=build/whinchat_sopt_l4lp/cases"
    ],
    "defines": {
      "TB_LANES": "4"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/whinchat_sopt_l4lp/model/whinchat.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "l4lp/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
