{
  "top": "fragment_engine",
  "files": [
    "rtl/fragment_engine_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/request_input.sv",
    "rtl/stream_state_unit.sv",
    "rtl/descriptor_queue.sv",
    "rtl/header_builder.sv",
    "rtl/template_reader.sv",
    "rtl/byte_rotator.sv",
    "rtl/frame_packer.sv",
    "rtl/crc32_unit.sv",
    "rtl/fcs_inserter.sv",
    "rtl/ahb_slave.sv",
    "rtl/config_bridge.sv",
    "rtl/mbist_controller.sv",
    "rtl/template_ram.sv",
    "rtl/header_ram.sv",
    "rtl/state_ram.sv",
    "rtl/fragment_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "ahb_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fragment_engine_tb",
    "files": [
      "tb/models/sram_fault_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/fragment_model_pkg.sv",
      "tb/fragment_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +ahb_phase_ns=0.371",
      "+test=latency +ahb_phase_ns=1.133",
      "+test=same_stream +ahb_phase_ns=0.717 +seed=2",
      "+test=ahb +ahb_phase_ns=1.591",
      "+test=config_traffic +ahb_phase_ns=0.229 +seed=3",
      "+test=reset_core +ahb_phase_ns=1.867",
      "+test=reset_ahb +ahb_phase_ns=0.503",
      "+test=reset_both +ahb_phase_ns=0.949 +verilator+rand+reset+2",
      "+test=mbist +ahb_phase_ns=1.249",
      "+test=stuck +ahb_phase_ns=0.611"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fragment_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/fragment_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
