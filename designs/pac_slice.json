{
  "top": "pac_slice",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/acc_ram.sv",
    "rtl/slice/pac_target_gen.sv",
    "rtl/slice/pac_distributor.sv",
    "rtl/slice/pac_bank_queue.sv",
    "rtl/slice/pac_acc_lane.sv",
    "rtl/slice/pac_dump_reader.sv",
    "rtl/slice/pac_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8903,
      "target_ns": 0.8903
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pac_top_tb",
    "files": [
      "rtl/common/sync_cell.sv",
      "rtl/common/profile_ram.sv",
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
      "rtl/top/pac_top.sv",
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/pac_model.py",
  "macros": [
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/pac_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
