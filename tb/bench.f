rtl/common/clock_gate.sv
rtl/common/sync_cell.sv
rtl/common/acc_ram.sv
rtl/common/profile_ram.sv
rtl/slice/pac_target_gen.sv
rtl/slice/pac_distributor.sv
rtl/slice/pac_bank_queue.sv
rtl/slice/pac_acc_lane.sv
rtl/slice/pac_dump_reader.sv
rtl/slice/pac_slice.sv
rtl/top/pac_apb_regs.sv
rtl/top/pac_broadcast.sv
rtl/top/pac_cfar.sv
rtl/top/pac_cfg_transfer.sv
rtl/top/pac_dwell_ctrl.sv
rtl/top/pac_front_end.sv
rtl/top/pac_profile_access.sv
rtl/top/pac_profile_store.sv
rtl/top/pac_reset_ctrl.sv
rtl/top/pac_result_queue.sv
rtl/top/pac_status_transfer.sv
rtl/top/pac_top.sv
tb/models/fakeram7_256x32.v
tb/models/fakeregfile_32x46.v
tb/models/ICGx1_ASAP7_75t_L.v
tb/pac_model_pkg.sv
tb/pac_top_tb.sv
