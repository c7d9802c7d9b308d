{
  "top": "ssm_tile",
  "files": [
    "build/eco2/src/rtl/common/ssm_pkg.sv",
    "build/eco2/src/rtl/common/ssm_clock_gate.sv",
    "build/eco2/src/rtl/lane/ssm_bf16_decode.sv",
    "build/eco2/src/rtl/lane/ssm_e4m3_decode.sv",
    "build/eco2/src/rtl/lane/ssm_fp32_decode.sv",
    "build/eco2/src/rtl/lane/ssm_leading_zeros.sv",
    "build/eco2/src/rtl/lane/ssm_carry_save_adder.sv",
    "build/eco2/src/rtl/lane/ssm_six_term_prepare.sv",
    "build/eco2/src/rtl/lane/ssm_update_terms.sv",
    "build/eco2/src/rtl/lane/ssm_output_terms.sv",
    "build/eco2/src/rtl/lane/ssm_six_term_align.sv",
    "build/eco2/src/rtl/lane/ssm_three_term_align.sv",
    "build/eco2/src/rtl/lane/ssm_sum_carry.sv",
    "build/eco2/src/rtl/lane/ssm_sum_round.sv",
    "build/eco2/src/rtl/lane/ssm_lane.sv",
    "build/eco2/src/rtl/tile/ssm_ingress.sv",
    "build/eco2/src/rtl/tile/ssm_pair_buffer.sv",
    "build/eco2/src/rtl/tile/ssm_column_banks.sv",
    "build/eco2/src/rtl/tile/ssm_sequencer.sv",
    "build/eco2/src/rtl/tile/ssm_egress.sv",
    "build/eco2/src/rtl/tile/ssm_collection.sv",
    "build/eco2/src/rtl/tile/ssm_tile.sv"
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
      "build/eco2/src/rtl/common/ssm_clock_mux.sv",
      "build/eco2/src/rtl/common/ssm_reset_sync.sv",
      "build/eco2/src/rtl/cluster/ssm_state_in_stage.sv",
      "build/eco2/src/rtl/cluster/ssm_state_out_stage.sv",
      "build/eco2/src/rtl/cluster/ssm_operand_distributor.sv",
      "build/eco2/src/rtl/cluster/ssm_output_pipeline.sv",
      "build/eco2/src/rtl/cluster/ssm_status_registers.sv",
      "build/eco2/src/rtl/cluster/ssm_axi_registers.sv",
      "build/eco2/src/rtl/cluster/ssm_cluster.sv",
      "build/eco2/src/tb/ssm_model_pkg.sv",
      "build/eco2/src/tb/ssm_bench_pkg.sv",
      "build/eco2/src/tb/ssm_cluster_tb.sv"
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
      "+test=dense_order",
      "+test=saturate"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/tb/ssm_model_pkg.sv",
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
