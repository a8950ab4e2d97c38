{
  "top": "ldc",
  "files": [
    "rtl/ldc_pkg.sv",
    "rtl/ldc.sv",
    "rtl/ldc_clock_gate.sv",
    "rtl/ldc_config_sync.sv",
    "rtl/ldc_demosaic.sv",
    "rtl/ldc_demosaic_chroma.sv",
    "rtl/ldc_demosaic_green.sv",
    "rtl/ldc_input.sv",
    "rtl/ldc_line_buffer.sv",
    "rtl/ldc_mesh.sv",
    "rtl/ldc_mesh_fifo.sv",
    "rtl/ldc_mesh_interp.sv",
    "rtl/ldc_mesh_stepper.sv",
    "rtl/ldc_output.sv",
    "rtl/ldc_patch_file.sv",
    "rtl/ldc_patch_lookup.sv",
    "rtl/ldc_patch_store.sv",
    "rtl/ldc_patch_tags.sv",
    "rtl/ldc_resampler.sv",
    "rtl/ldc_reset_sync.sv",
    "rtl/ldc_rf_128x64.sv",
    "rtl/ldc_ring_node.sv",
    "rtl/ldc_sharpen.sv",
    "rtl/ldc_sram_256x128.sv",
    "rtl/ldc_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "ldc_tb",
    "files": [
      "tb/ldc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=widths +range_error",
      "+test=configs",
      "+test=tallmesh",
      "+test=window",
      "+test=conflicts +seed=5 +victim_in_flight",
      "+test=meshwrite",
      "+test=core_reset +seed=2",
      "+test=ring_reset +seed=4",
      "+test=framing",
      "+test=reset_handover"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/ldc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Pipelined Architecture for Real Time Correction of Barrel Distortion in Wide-Angle Camera Images",
      "Real-Time Lens Distortion Correction: Transformer and Interpolator"
    ]
  }
}
