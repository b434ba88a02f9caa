{
  "top": "whinchat_sopt",
  "files": [
    "build/whinchat_sopt_eco1/rtl/clock_gate.sv",
    "build/whinchat_sopt_eco1/rtl/sync_2ff.sv",
    "build/whinchat_sopt_eco1/rtl/reset_sync.sv",
    "build/whinchat_sopt_eco1/rtl/reset_control.sv",
    "build/whinchat_sopt_eco1/rtl/sram_2p_128x64.sv",
    "build/whinchat_sopt_eco1/rtl/sine_table.sv",
    "build/whinchat_sopt_eco1/rtl/rotator_lane.sv",
    "build/whinchat_sopt_eco1/rtl/rotator.sv",
    "build/whinchat_sopt_eco1/rtl/jones_convert.sv",
    "build/whinchat_sopt_eco1/rtl/delay_line.sv",
    "build/whinchat_sopt_eco1/rtl/stokes_vector.sv",
    "build/whinchat_sopt_eco1/rtl/group_converter.sv",
    "build/whinchat_sopt_eco1/rtl/stokes_correlator.sv",
    "build/whinchat_sopt_eco1/rtl/prefix_adder.sv",
    "build/whinchat_sopt_eco1/rtl/gain_recursion.sv",
    "build/whinchat_sopt_eco1/rtl/kalman_tracker.sv",
    "build/whinchat_sopt_eco1/rtl/handshake_source.sv",
    "build/whinchat_sopt_eco1/rtl/handshake_sink.sv",
    "build/whinchat_sopt_eco1/rtl/ring_interface.sv",
    "build/whinchat_sopt_eco1/rtl/whinchat_sopt.sv"
  ],
  "inc": [
    "build/whinchat_sopt_eco1/rtl"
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
      "build/whinchat_sopt_eco1/tests/tb/tb_equalizer.sv",
      "build/whinchat_sopt_eco1/tests/tb/tb_whinchat.sv"
    ],
    "inc": [],
    "data": [
      "build/whinchat_sopt_eco1/tests/cases/*.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=latency +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=core_reset +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=ring_reset +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=registers +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=step +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=long_delay +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=angles +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=odd_delay +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=windows +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=core_copy +cases=build/whinchat_sopt_eco1/tests/cases",
      "+test=limit +cases=build/whinchat_sopt_eco1/tests/cases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/whinchat_sopt_eco1/model/whinchat.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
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
