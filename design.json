{
  "top": "sus_node",
  "files": [
    "rtl/sync2.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/ctl_unit.sv",
    "rtl/chw_unit.sv",
    "rtl/gram_lane.sv",
    "rtl/gram_csa_tree.sv",
    "rtl/gram_array.sv",
    "rtl/chain_fifo.sv",
    "rtl/chain_unit.sv",
    "rtl/tail_store.sv",
    "rtl/sel_argmax.sv",
    "rtl/sel_rsqrt.sv",
    "rtl/sel_multiply.sv",
    "rtl/sel_scale.sv",
    "rtl/sel_lane.sv",
    "rtl/sel_index_fifo.sv",
    "rtl/sel_round.sv",
    "rtl/sel_queue.sv",
    "rtl/sel_unit.sv",
    "rtl/ring_segment.sv",
    "rtl/ring_cfg_cdc.sv",
    "rtl/ring_count_cdc.sv",
    "rtl/ring_unit.sv",
    "rtl/sus_node.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "sus_node_tb",
    "files": [
      "tb/sus_node_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=head,gram_rate",
      "+test=middle,settle",
      "+test=alone",
      "+test=extreme",
      "+test=parity",
      "+test=ring",
      "+test=resets,resets_alone",
      "+test=reset_sweep,ring_reset_sweep,update_reset",
      "+test=boundary",
      "+test=power_up +ring_offset_ps=3000 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=shadow +capture_after=6 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sus_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lab Exercise 3, section 2.2 Implementing convergent rounding"
    ]
  }
}