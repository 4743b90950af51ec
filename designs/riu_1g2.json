{
  "top": "riu",
  "files": [
    "rtl/riu_clock_gate.sv",
    "rtl/riu_sync.sv",
    "rtl/riu_reset_sync.sv",
    "rtl/riu_sram_256x256.sv",
    "rtl/riu_sram_256x128.sv",
    "rtl/riu_regfile_128x64.sv",
    "rtl/riu_slice_match.sv",
    "rtl/riu_slice_ingress.sv",
    "rtl/riu_slice_idbuf.sv",
    "rtl/riu_slice_table.sv",
    "rtl/riu_slice_store.sv",
    "rtl/riu_slice_dedup.sv",
    "rtl/riu_slice_relabel.sv",
    "rtl/riu_slice_ulist.sv",
    "rtl/riu_slice_control.sv",
    "rtl/riu_slice.sv",
    "rtl/riu_ctrl_pkg.sv",
    "rtl/riu_cdc_handshake.sv",
    "rtl/riu_ahb_slave.sv",
    "rtl/riu_ctrl_regs.sv",
    "rtl/riu_ctrl_status.sv",
    "rtl/riu_sensor_if.sv",
    "rtl/riu_ctrl.sv",
    "rtl/riu_sequencer.sv",
    "rtl/riu_hub_ingress.sv",
    "rtl/riu_hub_buffer.sv",
    "rtl/riu_hub_reader.sv",
    "rtl/riu_hub_extract.sv",
    "rtl/riu_hub_queue.sv",
    "rtl/riu_hub_issue.sv",
    "rtl/riu_spine_forward.sv",
    "rtl/riu_spine_credit.sv",
    "rtl/riu_spine_status.sv",
    "rtl/riu_spine_response.sv",
    "rtl/riu_spine_lanes.sv",
    "rtl/riu_spine_reassembly.sv",
    "rtl/riu_spine_unique.sv",
    "rtl/riu.sv",
    "rtl/riu_sensor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "riu_tb",
    "files": [
      "views/riu_sensor/riu_sensor_stim.sv",
      "tb/riu_tb_pkg.sv",
      "tb/riu_tb.sv"
    ],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=small_odd",
      "+test=back_to_back",
      "+test=skew +seed=5",
      "+test=overflow,spill_found",
      "+test=registers",
      "+test=alarm,throttle_hold,throttle_random",
      "+test=reset_core +seed=2",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=6",
      "+test=reset_sweep +seed=7"
    ],
    "data": [
      "tests/cases/bench"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/riu_ref.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "riu_sensor",
    "riu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/riu/config.mk",
    "sdc": [
      "sdc/riu_1g2_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
