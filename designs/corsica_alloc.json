{
  "top": "corsica_alloc",
  "files": [
    "rtl/corsica_pkg.sv",
    "rtl/corsica_alloc.sv",
    "rtl/corsica_alloc_arbiter.sv",
    "rtl/corsica_alloc_group.sv",
    "rtl/corsica_alloc_subbank.sv",
    "rtl/corsica_free_list_ram.sv",
    "rtl/corsica_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "corsica_pb_tb",
    "files": [
      "rtl/corsica_arbiter.sv",
      "rtl/corsica_bank.sv",
      "rtl/corsica_cell_ram.sv",
      "rtl/corsica_clock_divider.sv",
      "rtl/corsica_counter.sv",
      "rtl/corsica_egress_lane.sv",
      "rtl/corsica_ingress_lane.sv",
      "rtl/corsica_pb.sv",
      "rtl/corsica_read_combine.sv",
      "rtl/corsica_register_block.sv",
      "rtl/corsica_reset_control.sv",
      "rtl/corsica_sync.sv",
      "tb/corsica_pb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_alloc",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=overflow",
      "+test=group_read",
      "+test=stranded",
      "+test=bad_free",
      "+test=reset_alone",
      "+test=reset_joint",
      "+test=registers",
      "+test=churn",
      "+test=refill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/corsica_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corsica_alloc/settings.tcl",
    "sdc": [
      "constraints/corsica_alloc.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}