{
  "top": "tsu_top",
  "files": [
    "rtl/lib/tsu_pkg.sv",
    "rtl/lib/tsu_ecc_pkg.sv",
    "rtl/lib/tsu_clock_gate.sv",
    "rtl/lib/tsu_sync.sv",
    "rtl/lib/tsu_regfile_64x64.sv",
    "rtl/lib/tsu_ram_128x64.sv",
    "rtl/slice/tsu_slice.sv",
    "rtl/slice/tsu_slice_addrgen.sv",
    "rtl/slice/tsu_slice_check.sv",
    "rtl/slice/tsu_slice_ecc_gen.sv",
    "rtl/slice/tsu_slice_gather.sv",
    "rtl/slice/tsu_slice_permute.sv",
    "rtl/slice/tsu_slice_staging.sv",
    "rtl/top/tsu_apb_regs.sv",
    "rtl/top/tsu_completion.sv",
    "rtl/top/tsu_descriptor_queue.sv",
    "rtl/top/tsu_line_assembly.sv",
    "rtl/top/tsu_read_scheduler.sv",
    "rtl/top/tsu_reset.sv",
    "rtl/top/tsu_return_router.sv",
    "rtl/top/tsu_top.sv",
    "rtl/top/tsu_write_combiner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6667,
      "target_ns": 0.6667
    },
    {
      "port": "apb_pclk",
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "rtl/models/fakeregfile_64x64.sv",
      "rtl/models/fakeram7_128x64.sv",
      "tb/tsu_tb_pkg.sv",
      "tb/tsu_smem_model.sv",
      "tb/tsu_fabric_model.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=backpressure",
      "+test=grants",
      "+test=ecc",
      "+test=apb",
      "+test=queue",
      "+test=mixed",
      "+test=refusal,reset_snapshot"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/tsu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "tsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/tsu_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}