{
  "top": "pac_top",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/common/acc_ram.sv",
    "rtl/common/profile_ram.sv",
    "rtl/slice/pac_target_gen.sv",
    "rtl/slice/pac_distributor.sv",
    "rtl/slice/pac_bank_queue.sv",
    "rtl/slice/pac_acc_lane.sv",
    "rtl/slice/pac_dump_reader.sv",
    "rtl/slice/pac_slice.sv",
    "rtl/top/pac_apb_regs.sv",
    "rtl/top/pac_broadcast.sv",
    "rtl/top/pac_cfar.sv",
    "rtl/top/pac_cfg_transfer.sv",
    "rtl/top/pac_dwell_ctrl.sv",
    "rtl/top/pac_front_end.sv",
    "rtl/top/pac_profile_access.sv",
    "rtl/top/pac_profile_store.sv",
    "rtl/top/pac_reset_ctrl.sv",
    "rtl/top/pac_result_queue.sv",
    "rtl/top/pac_status_transfer.sv",
    "rtl/top/pac_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8903,
      "target_ns": 0.8903
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pac_top_tb",
    "files": [
      "tb/models/fakeram7_256x32.v",
      "tb/models/fakeregfile_32x46.v",
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/pac_model_pkg.sv",
      "tb/pac_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases/workload",
      "+test=config +seed=1",
      "+test=boundary +seed=1",
      "+test=results +seed=1",
      "+test=strobes +seed=1",
      "+test=overflow +seed=1",
      "+test=drops +cases=tests/cases/drops",
      "+test=limits +seed=1",
      "+test=resets +seed=1",
      "+test=transfer +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pac_model.py",
  "macros": [
    "pac_slice",
    "fakeram7_256x32",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pac_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kchip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
