{
  "top": "rigaudon_vre",
  "files": [
    "rtl/rigaudon_vre.sv",
    "rtl/vre_address_gen.sv",
    "rtl/vre_axi_slave.sv",
    "rtl/vre_bank_channel.sv",
    "rtl/vre_brick_table.sv",
    "rtl/vre_carry_save.sv",
    "rtl/vre_chunk_control.sv",
    "rtl/vre_clock_divider.sv",
    "rtl/vre_clock_gate.sv",
    "rtl/vre_context_file.sv",
    "rtl/vre_crossbar.sv",
    "rtl/vre_direction.sv",
    "rtl/vre_lane.sv",
    "rtl/vre_loader.sv",
    "rtl/vre_max_update.sv",
    "rtl/vre_node_test.sv",
    "rtl/vre_prefix_adder.sv",
    "rtl/vre_ray_setup.sv",
    "rtl/vre_registers.sv",
    "rtl/vre_reset_sync.sv",
    "rtl/vre_result.sv",
    "rtl/vre_round_robin.sv",
    "rtl/vre_skip_decision.sv",
    "rtl/vre_step_unit.sv",
    "rtl/vre_sync.sv",
    "rtl/vre_trilinear.sv",
    "rtl/vre_voxel_bank.sv",
    "rtl/vre_increment.sv",
    "rtl/vre_work_counters.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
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
    "top": "rigaudon_vre_tb",
    "files": [
      "tb/rigaudon_vre_tb.sv",
      "tb/vre_axi_master.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=skips",
      "+test=review",
      "+test=resets +seed=3",
      "+test=axi,axi_reset_core",
      "+test=config,copy_commit",
      "+test=commit_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=commit_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/vre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
