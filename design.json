{
  "top": "wear_evm",
  "files": [
    "rtl/wear_evm_pkg.sv",
    "rtl/basis_generator.sv",
    "rtl/booth_multiplier.sv",
    "rtl/bin_accumulator.sv",
    "rtl/capture_control.sv",
    "rtl/clock_gate.sv",
    "rtl/complex_multiplier.sv",
    "rtl/correlation_array.sv",
    "rtl/correlation_column.sv",
    "rtl/decimator.sv",
    "rtl/egress_port.sv",
    "rtl/fft_engine.sv",
    "rtl/halfband_stage.sv",
    "rtl/lane_ingress.sv",
    "rtl/rb_unit.sv",
    "rtl/reference_delay.sv",
    "rtl/register_file.sv",
    "rtl/release_unpack.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/result_port.sv",
    "rtl/ring_node.sv",
    "rtl/sequential_divider.sv",
    "rtl/signed_multiplier.sv",
    "rtl/spectral_unit.sv",
    "rtl/sram_128x64.sv",
    "rtl/sram_2048x39.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/synchronizer.sv",
    "rtl/wear_evm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "lane_rclk0",
      "period_ns": 8.13802,
      "target_ns": 8.13802
    },
    {
      "port": "lane_rclk1",
      "period_ns": 8.13802,
      "target_ns": 8.13802
    },
    {
      "port": "lane_rclk2",
      "period_ns": 8.13802,
      "target_ns": 8.13802
    },
    {
      "port": "lane_rclk3",
      "period_ns": 8.13802,
      "target_ns": 8.13802
    },
    {
      "port": "ring_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wear_evm_tb",
    "files": [
      "tb/wear_evm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=linear",
      "+test=inverted",
      "+test=earliest_capture",
      "+test=latest_capture",
      "+test=collisions",
      "+test=skew",
      "+test=resets +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=ring",
      "+test=reference",
      "+test=phase",
      "+test=faults"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wear_evm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/wear_evm_func.sdc"
    ]
  },
  "goal": {
    "figure": "batch_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
