# ------------------------------------------------------------------------
# change.txt
# Erratum 1: STATUS.DETECTED and ID revision 0x02
# ------------------------------------------------------------------------

# Each register's QN carries its complement, so most sources below are
# named for what they are low on. A port is taken after its buffer.

# core side
source result_valid_n   qn   u_cfar.result_valid
source found_n          qn   u_cfar.result[61]
source clear_seen_n     qn   u_status_transfer.u_clear_sync.stage2
source clear_done_n     qn   u_status_transfer.clear_done
source core_reset       qn   u_reset_ctrl.u_core_sync.stage2
source request_n        qn   u_status_transfer.request
source acknowledge_seen_n qn u_status_transfer.u_acknowledge_sync.stage2

# APB side
source request_seen_n   qn   u_status_transfer.u_request_sync.stage2
source acknowledge_n    qn   u_status_transfer.acknowledge
source held_clear_n     qn   u_status_transfer.held[16]
source clear_request_n  qn   u_status_transfer.clear_request
source apb_reset        qn   u_reset_ctrl.u_apb_sync.stage2
source core_absent      qn   u_reset_ctrl.u_core_seen_sync.stage2
source pready_n         qn   u_apb_regs.apb_pready
source pslverr_n        qn   u_apb_regs.apb_pslverr
source psel             port apb_psel
source penable          port apb_penable
source pwrite           port apb_pwrite
source pstrb0           port apb_pstrb[0]
source pwdata0          port apb_pwdata[0]
source paddr2           port apb_paddr[2]
source paddr3           port apb_paddr[3]
source paddr4           port apb_paddr[4]
source paddr5           port apb_paddr[5]
source paddr6           port apb_paddr[6]
source paddr7           port apb_paddr[7]
source paddr8           port apb_paddr[8]
source paddr9           port apb_paddr[9]
source paddr10          port apb_paddr[10]
source paddr11          port apb_paddr[11]

# The clear command is a decode of the APB write that the release has as
# one net already
match clear psel & penable & ~pready_n & pwrite & pslverr_n & paddr5 & ~paddr4 & paddr3 & ~paddr2 & ~(paddr6 | paddr7 | paddr8 | paddr9 | paddr10 | paddr11) & pstrb0 & pwdata0

# ------------------------------------------------------------------------
# Detection event, registered with the result queue's overrun event
# ------------------------------------------------------------------------

gate nor2  event         result_valid_n found_n
gate inv   event_n       event
gate nor2  event_next    event_n core_reset
flop flop_clk event_q_n event_next

# ------------------------------------------------------------------------
# Sticky flag, set by the event, cleared by the clear
# ------------------------------------------------------------------------

gate xor2  clear_flags   clear_seen_n clear_done_n
gate nor2  kept          clear_flags detected_n
gate inv   kept_n        kept
gate nand2 set           event_q_n kept_n
gate inv   set_n         set
gate nor2  detected_next set_n core_reset
flop flop_clk detected_n detected_next

# ------------------------------------------------------------------------
# Snapshot bit, taken while no transfer is open
# ------------------------------------------------------------------------

gate xor2  busy          request_n acknowledge_seen_n
gate inv   idle          busy
gate aoi22 held_next     busy held_n idle detected_n
flop flop_clk held_n held_next

# ------------------------------------------------------------------------
# APB copy, emptied by a clear and filled by a status after it
# ------------------------------------------------------------------------

gate xor2  capture       request_seen_n acknowledge_n
gate xor2  before_clear  held_clear_n clear_request_n
gate inv   no_capture    capture
gate nor2  take          no_capture before_clear
gate inv   keep          take
gate aoi22 status_next   take held_n keep status_n
gate nor2  link_up       apb_reset core_absent
gate nand2 status_held_n status_next link_up
gate nor2  status_d      status_held_n clear
flop flop_pclk status_n status_d

# ------------------------------------------------------------------------
# Read data: STATUS bit 22, and ID bits 0 and 1 swapped
# ------------------------------------------------------------------------

gate nor2  top_a         paddr11 paddr10
gate nor2  top_b         paddr9 paddr8
gate nor2  top_c         paddr7 paddr6
gate nor2  word_low      paddr4 paddr3
gate nor2  read_phase    penable pwrite
gate nand2 top_n         top_a top_b
gate nand2 middle_n      top_c word_low
gate nand2 access_n      read_phase psel
gate nor2  offset_ok     top_n middle_n
gate nor2  access_ok     access_n apb_reset
gate nand2 register_n    offset_ok access_ok
gate nand2 status_word_n paddr5 paddr2
gate nor2  read_status   register_n status_word_n
gate inv   read_status_n read_status
gate nor2  id_word       paddr5 paddr2
gate inv   id_word_n     id_word
gate nor2  read_id       register_n id_word_n
gate inv   read_id_n     read_id
gate inv   status_bit    status_n

tap   data0   u_apb_regs.apb_prdata[0]  D
tap   data1   u_apb_regs.apb_prdata[1]  D
tap   data22  u_apb_regs.apb_prdata[22] D
gate mux2  data0_next    read_id data1 read_id_n data0
gate mux2  data1_next    read_id data0 read_id_n data1
gate mux2  data22_next   read_status status_bit read_status_n data22
drive u_apb_regs.apb_prdata[0]  D data0_next
drive u_apb_regs.apb_prdata[1]  D data1_next
drive u_apb_regs.apb_prdata[22] D data22_next
