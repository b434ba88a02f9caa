{
  "top": "whinchat_sopt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sine_table.sv",
    "rtl/rotator_lane.sv",
    "rtl/rotator.sv",
    "rtl/jones_convert.sv",
    "rtl/delay_line.sv",
    "rtl/stokes_vector.sv",
    "rtl/group_converter.sv",
    "rtl/stokes_correlator.sv",
    "rtl/prefix_adder.sv",
    "rtl/gain_recursion.sv",
    "rtl/kalman_tracker.sv",
    "rtl/handshake_source.sv",
    "rtl/handshake_sink.sv",
    "rtl/ring_interface.sv",
    "rtl/whinchat_sopt.sv"
  ],
  "inc": ["rtl"],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "ring_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_whinchat",
    "files": ["tests/tb/tb_equalizer.sv", "tests/tb/tb_whinchat.sv"],
    "inc": [],
    "data": ["tests/cases/*.hex"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=latency", "+test=core_reset", "+test=ring_reset",
                 "+test=registers", "+test=step", "+test=long_delay", "+test=angles",
                 "+test=odd_delay", "+test=windows", "+test=core_copy"]
  },
  "spec": "doc/plan.rst",
  "model": "model/whinchat.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
