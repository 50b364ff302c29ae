{
  "top": "corsica_pb",
  "files": [
    "rtl/corsica_pkg.sv",
    "rtl/corsica_alloc.sv",
    "rtl/corsica_alloc_arbiter.sv",
    "rtl/corsica_alloc_group.sv",
    "rtl/corsica_alloc_subbank.sv",
    "rtl/corsica_arbiter.sv",
    "rtl/corsica_bank.sv",
    "rtl/corsica_cell_ram.sv",
    "rtl/corsica_clock_divider.sv",
    "rtl/corsica_clock_gate.sv",
    "rtl/corsica_counter.sv",
    "rtl/corsica_egress_lane.sv",
    "rtl/corsica_free_list_ram.sv",
    "rtl/corsica_ingress_lane.sv",
    "rtl/corsica_pb.sv",
    "rtl/corsica_read_combine.sv",
    "rtl/corsica_register_block.sv",
    "rtl/corsica_reset_control.sv",
    "rtl/corsica_sync.sv"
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "corsica_pb_tb",
    "files": [
      "tb/corsica_pb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeram_256x128",
    "fakeregfile_128x64",
    "corsica_bank",
    "corsica_alloc"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corsica_pb/settings.tcl",
    "sdc": [
      "constraints/corsica_pb.sdc"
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