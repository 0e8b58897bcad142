{
  "top": "mds_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_64x21.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/common/sram_64x28.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/slice/gf_pkg.sv",
    "rtl/slice/chien_forney.sv",
    "rtl/slice/corrector.sv",
    "rtl/slice/encoder.sv",
    "rtl/slice/kes.sv",
    "rtl/slice/matrix_part.sv",
    "rtl/slice/mds_slice.sv",
    "rtl/slice/read_context.sv",
    "rtl/slice/rq.sv",
    "rtl/slice/slice_ctrl.sv",
    "rtl/slice/slot_pick.sv",
    "rtl/slice/syndrome.sv",
    "rtl/slice/wq.sv",
    "rtl/top/csr.sv",
    "rtl/top/iso_clamps.sv",
    "rtl/top/mds_top.sv",
    "rtl/top/request_dist.sv",
    "rtl/top/reset_sync.sv",
    "rtl/top/response_bank.sv",
    "rtl/top/response_merge.sv",
    "rtl/top/slice_clock.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_csr",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb",
    "files": [
      "tb/tb_code_pkg.sv",
      "tb/tb_sb_pkg.sv",
      "tb/tb_memory.sv",
      "tb/tb_host.sv",
      "tb/tb_csr.sv",
      "tb/tb_clear.sv",
      "tb/tb_isolate.sv",
      "tb/tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=device",
      "+test=sweep",
      "+test=resets",
      "+test=power",
      "+test=csr",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=clear",
      "+test=isolate_hold"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mds_model/block.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_64x21",
    "fakeram7_64x28",
    "mds_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/mds_top",
    "sdc": [
      "constraints/mds_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Reference paper on the Reed-Solomon (204,188) encoder and decoder in VHDL (modified Euclidean algorithm, Chien search and Forney)"
    ]
  }
}
