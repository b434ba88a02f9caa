{
  "top": "whinchat_sopt",
  "files": [
    "build/whinchat_sopt_l4sp/rtl/clock_gate.sv",
    "build/whinchat_sopt_l4sp/rtl/sync_2ff.sv",
    "build/whinchat_sopt_l4sp/rtl/reset_sync.sv",
    "build/whinchat_sopt_l4sp/rtl/reset_control.sv",
    "build/whinchat_sopt_l4sp/rtl/sram_2p_128x64.sv",
    "build/whinchat_sopt_l4sp/rtl/sine_table.sv",
    "build/whinchat_sopt_l4sp/rtl/rotator_lane.sv",
    "build/whinchat_sopt_l4sp/rtl/rotator.sv",
    "build/whinchat_sopt_l4sp/rtl/jones_convert.sv",
    "build/whinchat_sopt_l4sp/rtl/delay_line.sv",
    "build/whinchat_sopt_l4sp/rtl/stokes_vector.sv",
    "build/whinchat_sopt_l4sp/rtl/group_converter.sv",
    "build/whinchat_sopt_l4sp/rtl/stokes_correlator.sv",
    "build/whinchat_sopt_l4sp/rtl/prefix_adder.sv",
    "build/whinchat_sopt_l4sp/rtl/gain_recursion.sv",
    "build/whinchat_sopt_l4sp/rtl/kalman_tracker.sv",
    "build/whinchat_sopt_l4sp/rtl/handshake_source.sv",
    "build/whinchat_sopt_l4sp/rtl/handshake_sink.sv",
    "build/whinchat_sopt_l4sp/rtl/ring_interface.sv",
    "build/whinchat_sopt_l4sp/rtl/whinchat_sopt.sv"
  ],
  "inc": [
    "build/whinchat_sopt_l4sp/rtl"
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
      "build/whinchat_sopt_l4sp/tests/tb/tb_equalizer.sv",
      "build/whinchat_sopt_l4sp/tests/tb/tb_whinchat.sv"
    ],
    "inc": [],
    "data": [
      "build/whinchat_sopt_l4sp/cases/*.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/whinchat_sopt_l4sp/cases",
      "+test=latency +cases=build/whinchat_sopt_l4sp/cases",
      "+test=core_reset +cases=build/whinchat_sopt_l4sp/cases",
      "+test=ring_reset +cases=build/whinchat_sopt_l4sp/cases",
      "+test=registers +cases=build/whinchat_sopt_l4sp/cases",
      "+test=step +cases=build/whinchat_sopt_l4sp/cases",
      "+test=long_delay +cases=build/whinchat_sopt_l4sp/cases",
      "+test=angles +cases=build/whinchat_sopt_l4sp/cases",
      "+test=odd_delay +cases=build/whinchat_sopt_l4sp/cases",
      "+test=windows +cases=build/whinchat_sopt_l4sp/cases",
      "+test=core_copy +cases=build/whinchat_sopt_l4sp/cases",
      "+test=limit +cases=build/whinchat_sopt_l4sp/cases"
    ],
    "defines": {
      "TB_LANES": "4"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/whinchat_sopt_l4sp/model/whinchat.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "l4sp/config.mk",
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
