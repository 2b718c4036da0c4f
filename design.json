{
  "top": "felsite_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1024x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/dft_ctrl.sv",
    "rtl/jtag_tap.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/pix_rx.sv",
    "rtl/cfg_regs.sv",
    "rtl/line_buffer.sv",
    "rtl/tile_accum.sv",
    "rtl/field_smoother.sv",
    "rtl/pass2_timing.sv",
    "rtl/field_interp.sv",
    "rtl/mpi_subtract.sv",
    "rtl/cordic_vector.sv",
    "rtl/phase_unwrap.sv",
    "rtl/pix_tx.sv",
    "rtl/felsite_core.sv",
    "rtl/felsite_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_in_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "felsite_tb",
    "files": [
      "tests/tb/felsite_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=edge_480",
      "+test=edge_472",
      "+test=errors",
      "+test=reset_pixel",
      "+test=reset_tap",
      "+test=reset_both +seed=1",
      "+test=jtag",
      "+test=mbist",
      "+test=mbist_fault +sram_fault=u_lbuf.u_bank_10.u_macro +sram_fault_addr=1023 +sram_fault_writes=5",
      "+test=bist_crossing +sram_fault=u_field.u_macro"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/felsite_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
