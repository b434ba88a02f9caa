{
  "top": "whinchat_sopt",
  "files": [
    "build/whinchat_sopt_eco2/rtl/clock_gate.sv",
    "build/whinchat_sopt_eco2/rtl/sync_2ff.sv",
    "build/whinchat_sopt_eco2/rtl/reset_sync.sv",
    "build/whinchat_sopt_eco2/rtl/reset_control.sv",
    "build/whinchat_sopt_eco2/rtl/sram_2p_128x64.sv",
    "build/whinchat_sopt_eco2/rtl/sine_table.sv",
    "build/whinchat_sopt_eco2/rtl/rotator_lane.sv",
    "build/whinchat_sopt_eco2/rtl/rotator.sv",
    "build/whinchat_sopt_eco2/rtl/jones_convert.sv",
    "build/whinchat_sopt_eco2/rtl/delay_line.sv",
    "build/whinchat_sopt_eco2/rtl/stokes_vector.sv",
    "build/whinchat_sopt_eco2/rtl/group_converter.sv",
    "build/whinchat_sopt_eco2/rtl/stokes_correlator.sv",
    "build/whinchat_sopt_eco2/rtl/prefix_adder.sv",
    "build/whinchat_sopt_eco2/rtl/gain_recursion.sv",
    "build/whinchat_sopt_eco2/rtl/kalman_tracker.sv",
    "build/whinchat_sopt_eco2/rtl/handshake_source.sv",
    "build/whinchat_sopt_eco2/rtl/handshake_sink.sv",
    "build/whinchat_sopt_eco2/rtl/ring_interface.sv",
    "build/whinchat_sopt_eco2/rtl/whinchat_sopt.sv"
  ],
  "inc": [
    "build/whinchat_sopt_eco2/rtl"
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
      "build/whinchat_sopt_eco2/tests/tb/tb_equalizer.sv",
      "build/whinchat_sopt_eco2/tests/tb/tb_whinchat.sv"
    ],
    "inc": [],
    "data": [
      "build/whinchat_sopt_eco2/cases/*.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/whinchat_sopt_eco2/cases",
      "+test=latency +cases=build/whinchat_sopt_eco2/cases",
      "+test=core_reset +cases=build/whinchat_sopt_eco2/cases",
      "+test=ring_reset +cases=build/whinchat_sopt_eco2/cases",
      "+test=registers +cases=build/whinchat_sopt_eco2/cases",
      "+test=step +cases=build/whinchat_sopt_eco2/cases",
      "+test=long_delay +cases=build/whinchat_sopt_eco2/cases",
      "+test=angles +cases=build/whinchat_sopt_eco2/cases",
      "+test=odd_delay +cases=build/whinchat_sopt_eco2/cases",
      "+test=windows +cases=build/whinchat_sopt_eco2/cases",
      "+test=core_copy +cases=build/whinchat_sopt_eco2/cases",
      "+test=limit +cases=build/whinchat_sopt_eco2/cases"
    ],
    "defines": {
      "TB_LANES": "4"
    }
  },
  "spec": "doc/plan.rst",
  "model": "build/whinchat_sopt_eco2/model/whinchat.py",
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
