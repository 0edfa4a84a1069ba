{
  "top": "xcor",
  "files": [
    "rtl/xcor.v",
    "rtl/xcor_input.v",
    "rtl/xcor_model_port.v",
    "rtl/xcor_delay_nco.v",
    "rtl/xcor_delay_buffer.v",
    "rtl/xcor_interpolator.v",
    "rtl/xcor_pair_out.v",
    "rtl/xcor_subint_table.v",
    "rtl/xcor_lag_array.v",
    "rtl/xcor_lag_group.v",
    "rtl/xcor_lag_cell.v",
    "rtl/xcor_bank_rmw.v",
    "rtl/xcor_tracker.v",
    "rtl/xcor_loop_mac.v",
    "rtl/xcor_readout.v",
    "rtl/xcor_ring_node.v",
    "rtl/xcor_config_cdc.v",
    "rtl/xcor_sram_1024x8.v",
    "rtl/xcor_sram_256x32.v",
    "rtl/xcor_clock_gate.v",
    "rtl/xcor_sync.v",
    "rtl/xcor_reset_sync.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 80.0,
      "target_ns": 80.0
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
    "top": "xcor_tb",
    "files": [
      "tb/xcor_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=gaps +seed=2",
      "+test=centre +seed=3 +then=tail",
      "+test=pullin +seed=4",
      "+test=fraction +seed=5",
      "+test=stall +seed=6",
      "+test=stall_edge +seed=7",
      "+test=clamp +seed=8",
      "+test=records +seed=9 +then=clip",
      "+test=commit +seed=10",
      "+test=ring +seed=11 +verilator+rand+reset+1",
      "+test=reset +seed=12 +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/xcor_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/synth.mk",
    "sdc": [
      "constraints/xcor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "FPGA temperature-controller thesis, sections 3.3.3 and 3.4.1"
    ]
  }
}
