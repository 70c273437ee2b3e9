{
  "top": "rigaudon_vre",
  "files": [
    "build/counters/src/rtl/rigaudon_vre.sv",
    "build/counters/src/rtl/vre_address_gen.sv",
    "build/counters/src/rtl/vre_axi_slave.sv",
    "build/counters/src/rtl/vre_bank_channel.sv",
    "build/counters/src/rtl/vre_brick_table.sv",
    "build/counters/src/rtl/vre_carry_save.sv",
    "build/counters/src/rtl/vre_chunk_control.sv",
    "build/counters/src/rtl/vre_clock_divider.sv",
    "build/counters/src/rtl/vre_clock_gate.sv",
    "build/counters/src/rtl/vre_context_file.sv",
    "build/counters/src/rtl/vre_crossbar.sv",
    "build/counters/src/rtl/vre_direction.sv",
    "build/counters/src/rtl/vre_lane.sv",
    "build/counters/src/rtl/vre_loader.sv",
    "build/counters/src/rtl/vre_max_update.sv",
    "build/counters/src/rtl/vre_node_test.sv",
    "build/counters/src/rtl/vre_prefix_adder.sv",
    "build/counters/src/rtl/vre_ray_setup.sv",
    "build/counters/src/rtl/vre_registers.sv",
    "build/counters/src/rtl/vre_reset_sync.sv",
    "build/counters/src/rtl/vre_result.sv",
    "build/counters/src/rtl/vre_round_robin.sv",
    "build/counters/src/rtl/vre_skip_decision.sv",
    "build/counters/src/rtl/vre_step_unit.sv",
    "build/counters/src/rtl/vre_sync.sv",
    "build/counters/src/rtl/vre_trilinear.sv",
    "build/counters/src/rtl/vre_voxel_bank.sv",
    "build/counters/src/rtl/vre_increment.sv",
    "build/counters/src/rtl/vre_work_counters.sv"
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
      "build/counters/src/tb/rigaudon_vre_tb.sv",
      "build/counters/src/tb/vre_axi_master.sv"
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
      "+test=axi",
      "+test=config",
      "+test=commit_reset +verilator+rand+reset+2 +verilator+seed+3",
      "+test=commit_reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=config +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=counters"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/counters/src/model/vre_model.py",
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
