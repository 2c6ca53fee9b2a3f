{
  "top": "bojnurd_ims",
  "files": [
    "rtl/ims_carry_save.sv",
    "rtl/ims_sync.sv",
    "rtl/ims_cdc.sv",
    "rtl/ims_clock_gate.sv",
    "rtl/ims_complex_multiply.sv",
    "rtl/ims_power.sv",
    "rtl/ims_excise.sv",
    "rtl/ims_fft_butterfly.sv",
    "rtl/ims_fft_delay.sv",
    "rtl/ims_fft_twiddle.sv",
    "rtl/ims_sram_32x46.sv",
    "rtl/ims_fft_fwd.sv",
    "rtl/ims_fft_inv.sv",
    "rtl/ims_rank.sv",
    "rtl/ims_sram_256x32.sv",
    "rtl/ims_floor.sv",
    "rtl/ims_sram_128x64.sv",
    "rtl/ims_framer.sv",
    "rtl/ims_saturate.sv",
    "rtl/ims_ola.sv",
    "rtl/ims_regs.sv",
    "rtl/ims_reset_sync.sv",
    "rtl/ims_sequencer.sv",
    "rtl/ims_sram_256x128.sv",
    "rtl/ims_spectrum.sv",
    "rtl/bojnurd_ims.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bojnurd_ims_tb",
    "files": [
      "tb/ims_tb_pkg.sv",
      "tb/bojnurd_ims_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=clean",
      "+test=clip",
      "+test=rank",
      "+test=stalls +seed=1",
      "+test=outduty",
      "+test=rst",
      "+test=hrst",
      "+test=sync",
      "+test=square",
      "+test=tone",
      "+test=regs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ims_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
