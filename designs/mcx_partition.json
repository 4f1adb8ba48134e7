{
  "top": "mcx_partition",
  "files": [
    "rtl/mcx_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/overlay_ram.sv",
    "rtl/lib/queue_ram.sv",
    "rtl/lib/reset_synchronizer.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/partition/mcx_bist.sv",
    "rtl/partition/mcx_config_regs.sv",
    "rtl/partition/mcx_event_counter.sv",
    "rtl/partition/mcx_hold.sv",
    "rtl/partition/mcx_input_fifo.sv",
    "rtl/partition/mcx_lanes.sv",
    "rtl/partition/mcx_order_table.sv",
    "rtl/partition/mcx_overlay_stage.sv",
    "rtl/partition/mcx_port_queue.sv",
    "rtl/partition/mcx_slot_tracker.sv",
    "rtl/mcx_partition.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mcx_tb",
    "files": [
      "rtl/top/mcx_adder.sv",
      "rtl/top/mcx_ahb_slave.sv",
      "rtl/top/mcx_bist_request.sv",
      "rtl/top/mcx_ingress.sv",
      "rtl/top/mcx_launch.sv",
      "rtl/top/mcx_registers.sv",
      "rtl/top/mcx_slots.sv",
      "rtl/top/mcx_spine.sv",
      "rtl/top/mcx_tap.sv",
      "rtl/top/mcx_window.sv",
      "rtl/mcx_top.sv",
      "tb/mcx_bench_random.sv",
      "tb/mcx_ref_model.sv",
      "tb/mcx_ingress_arbiter.sv",
      "tb/mcx_egress_links.sv",
      "tb/mcx_ahb_master.sv",
      "tb/mcx_tap_driver.sv",
      "tb/mcx_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_partition0",
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2 +stress",
      "+test=ordering",
      "+test=slots",
      "+test=config",
      "+test=bist",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=crossing",
      "+test=window",
      "+test=shift",
      "+test=faults +ram_fault0=u_partition0.u_overlay_ram:141:0:7500 +ram_fault1=u_partition0.gen_port[1].u_ram2:60:1:3000 +ram_fault2=u_partition5.gen_port[2].u_ram0:17:flip"
    ],
    "timescale": "1ns/1ps"
  },
  "flow": {
    "config": "flow/partition.mk",
    "sdc": [
      "constraints/mcx_partition_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "tb/mcx_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}