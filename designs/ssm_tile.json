{
  "top": "ssm_tile",
  "files": [
    "rtl/common/ssm_pkg.sv",
    "rtl/common/ssm_clock_gate.sv",
    "rtl/lane/ssm_bf16_decode.sv",
    "rtl/lane/ssm_e4m3_decode.sv",
    "rtl/lane/ssm_fp32_decode.sv",
    "rtl/lane/ssm_leading_zeros.sv",
    "rtl/lane/ssm_carry_save_adder.sv",
    "rtl/lane/ssm_six_term_prepare.sv",
    "rtl/lane/ssm_update_terms.sv",
    "rtl/lane/ssm_output_terms.sv",
    "rtl/lane/ssm_six_term_align.sv",
    "rtl/lane/ssm_three_term_align.sv",
    "rtl/lane/ssm_sum_carry.sv",
    "rtl/lane/ssm_sum_round.sv",
    "rtl/lane/ssm_lane.sv",
    "rtl/tile/ssm_ingress.sv",
    "rtl/tile/ssm_pair_buffer.sv",
    "rtl/tile/ssm_column_banks.sv",
    "rtl/tile/ssm_sequencer.sv",
    "rtl/tile/ssm_egress.sv",
    "rtl/tile/ssm_collection.sv",
    "rtl/tile/ssm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ssm_cluster_tb",
    "files": [
      "rtl/common/ssm_clock_mux.sv",
      "rtl/common/ssm_reset_sync.sv",
      "rtl/cluster/ssm_state_in_stage.sv",
      "rtl/cluster/ssm_state_out_stage.sv",
      "rtl/cluster/ssm_operand_distributor.sv",
      "rtl/cluster/ssm_output_pipeline.sv",
      "rtl/cluster/ssm_status_registers.sv",
      "rtl/cluster/ssm_axi_registers.sv",
      "rtl/cluster/ssm_cluster.sv",
      "tb/ssm_model_pkg.sv",
      "tb/ssm_bench_pkg.sv",
      "tb/ssm_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=special",
      "+test=stalls",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=both_resets",
      "+test=crossing",
      "+test=queue_room",
      "+test=dense_order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ssm_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssm_tile/setup.tcl",
    "sdc": [
      "constraints/ssm_tile.flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_cycles_per_update",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
