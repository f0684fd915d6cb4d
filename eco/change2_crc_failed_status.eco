# Change 2, status bit 15 CRC_FAILED (status_crc_failed_q in rre_cfg_decoder) in one spare
# flop. The clear strobe is code 5 in the completion queue's write data, where only a
# COMMAND record has a code, and packet bit 31 is the member port's head, selected again
# from the port and skid registers. Registers give their complement only (QN).

spare sticky flop
spare word_01 oai22
spare word_2 nor2
spare code_02 and2
spare code_13 nor2
spare clear_code and2
spare clear ao22
spare next oai22
spare next_bar inv
spare load nor2
spare status_15 inv

connect sticky/QN new:sticky_n

# packet bit 31 at the member port's head
connect word_01/A1 pin:u_mbr_ingress.u_port_buffer.head_port_q$*/QN
connect word_01/A2 pin:u_mbr_ingress.u_port_buffer.port_payload_q[31]$*/QN
connect word_01/B1 pin:u_mbr_ingress.u_port_buffer.head_skid_q[0]$*/QN
connect word_01/B2 pin:u_mbr_ingress.u_port_buffer.skid_payload_q[0][31]$*/QN
connect word_01/Y new:word_01
connect word_2/A pin:u_mbr_ingress.u_port_buffer.head_skid_q[1]$*/QN
connect word_2/B pin:u_mbr_ingress.u_port_buffer.skid_payload_q[1][31]$*/QN
connect word_2/Y new:word_2

# STATUS_CLEAR record written now: code 5 in entry bits 7 to 4
connect code_02/A pin:u_egress.u_cpl_queue.u_macro/wdata_in[4]
connect code_02/B pin:u_egress.u_cpl_queue.u_macro/wdata_in[6]
connect code_02/Y new:code_02
connect code_13/A pin:u_egress.u_cpl_queue.u_macro/wdata_in[5]
connect code_13/B pin:u_egress.u_cpl_queue.u_macro/wdata_in[7]
connect code_13/Y new:code_13
connect clear_code/A new:code_02
connect clear_code/B new:code_13
connect clear_code/Y new:clear_code
connect clear/A1 new:clear_code
connect clear/A2 new:word_01
connect clear/B1 new:clear_code
connect clear/B2 new:word_2
connect clear/Y new:clear

# set one cycle after the CRC_FAILED record, held until a clear, then the reset
connect next/A1 pin:u_egress.crc_failed_q$*/QN
connect next/A2 pin:u_egress.job_done_q$*/QN
connect next/B1 new:sticky_n
connect next/B2 new:clear
connect next/Y new:next
connect next_bar/A new:next
connect next_bar/Y new:next_bar
connect load/A pin:u_reset_sync.second_stage_q$*/QN
connect load/B new:next_bar
connect load/Y new:load
connect sticky/D new:load

# status bit 15, in place of its tie
connect status_15/A new:sticky_n
redrive pin:u_status_reserved.u_cell/L status_15/Y
