{
  "top": "ivtc",
  "files": [
    "rtl/ivtc_sync.sv",
    "rtl/ivtc_reset_sync.sv",
    "rtl/ivtc_clock_gate.sv",
    "rtl/ivtc_sram_1024x8.sv",
    "rtl/ivtc_sram_256x32.sv",
    "rtl/ivtc_sram_512x32.sv",
    "rtl/ivtc_ring.sv",
    "rtl/ivtc_det_front.sv",
    "rtl/ivtc_region_acc.sv",
    "rtl/ivtc_region_mask.sv",
    "rtl/ivtc_cadence_dec.sv",
    "rtl/ivtc_recon_ctrl.sv",
    "rtl/ivtc_recon_path.sv",
    "rtl/ivtc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.12,
      "target_ns": 12.12
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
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
    }
  ],
  "bench": {
    "top": "ivtc_tb",
    "files": [
      "tb/ivtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=cadence +stall=1 +seed=3",
      "+test=mixed",
      "+test=mixed +stall=1 +seed=5",
      "+test=review",
      "+test=firstline",
      "+test=leftover",
      "+test=regions",
      "+test=resets",
      "+test=resets +stall=1 +seed=7",
      "+test=ring"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ivtc_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ivtc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_enc_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
