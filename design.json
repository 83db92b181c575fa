{
  "top": "imphal_cfi",
  "files": [
    "rtl/cfi_pkg.sv",
    "rtl/cfi_bank_ram.sv",
    "rtl/cfi_clock_gate.sv",
    "rtl/cfi_sync.sv",
    "rtl/cfi_config_sync.sv",
    "rtl/cfi_corner_turn.sv",
    "rtl/cfi_delay_ram.sv",
    "rtl/cfi_egress.sv",
    "rtl/cfi_fft_butterfly.sv",
    "rtl/cfi_fft_delay.sv",
    "rtl/cfi_fft_twiddle_rom.sv",
    "rtl/cfi_fft_twiddle.sv",
    "rtl/cfi_fft64.sv",
    "rtl/cfi_ingress.sv",
    "rtl/cfi_integrator.sv",
    "rtl/cfi_lane_converge.sv",
    "rtl/cfi_lane_exp.sv",
    "rtl/cfi_lane_fit_table.sv",
    "rtl/cfi_lane_fit.sv",
    "rtl/cfi_lane_multiplier.sv",
    "rtl/cfi_lane_cosine.sv",
    "rtl/cfi_lane_log.sv",
    "rtl/cfi_lane_sweep.sv",
    "rtl/cfi_spectrum_ram.sv",
    "rtl/cfi_lane.sv",
    "rtl/cfi_power.sv",
    "rtl/cfi_reset_sync.sv",
    "rtl/cfi_ring.sv",
    "rtl/cfi_sequencer.sv",
    "rtl/cfi_window.sv",
    "rtl/cfi_spectral.sv",
    "rtl/cfi_whiten.sv",
    "rtl/imphal_cfi.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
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
    "top": "imphal_cfi_tb",
    "files": [
      "tb/cfi_tb_pkg.sv",
      "tb/imphal_cfi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=egress_hold",
      "+test=malformed",
      "+test=arithmetic",
      "+test=commit +seed=1",
      "+test=fit_sweep",
      "+test=core_reset",
      "+test=core_reset_phases",
      "+test=ring_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfi_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
