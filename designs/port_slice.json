{
  "top": "port_slice",
  "files": [
    "rtl/rockwood_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/regfile_64x64.sv",
    "rtl/client_adapter_fill.sv",
    "rtl/client_adapter_queue.sv",
    "rtl/client_adapter.sv",
    "rtl/calendar_mapper.sv",
    "rtl/slot_retimer_bank.sv",
    "rtl/slot_retimer.sv",
    "rtl/client_rebuilder.sv",
    "rtl/slice_registers_word.sv",
    "rtl/slice_registers.sv",
    "rtl/port_slice.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "rockwood_tb",
    "files": [
      "rtl/slot_switch_lane.sv",
      "rtl/slot_switch.sv",
      "rtl/calendar_controller.sv",
      "rtl/register_hub.sv",
      "rtl/rockwood.sv",
      "tb/rockwood_tb_pkg.sv",
      "tb/rockwood_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=resize",
      "+test=pause",
      "+test=burst",
      "+test=ppm",
      "+test=errors",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=counts",
      "+test=rates",
      "+test=queues"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0"
  },
  "macros": [
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/port_slice.mk",
    "sdc": [
      "constraints/port_slice_func.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/rockwood.py",
  "platform": "asap7",
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
