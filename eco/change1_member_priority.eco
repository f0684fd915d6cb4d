# Change 1, member priority: loss count of the member's oldest entry (loss_count_q in
# rre_bank_alloc) in three spare flops, and member_first from its bit 2.
# Registers give their complement only (QN). Instance globs are on plain names, with the
# brackets of bus indices taken literally.

spare count_0 flop
spare count_1 flop
spare count_2 flop
spare granted_01 nand2
spare idle_23 and2
spare idle_45 and2
spare granted_25 nand2
spare keep oai22
spare shut nand2
spare open nor2
spare step_0 xor2
spare next_0 and2
spare carry nor2
spare bit_1 inv
spare step_1 xor2
spare next_1 and2
spare oldest_01 oai22
spare oldest_23 oai22
spare oldest_45 oai22
spare none_03 nor2
spare stay_4 nor2
spare leave_2 aoi22
spare next_2 nor2
spare first inv

# count state, loss_count_q[2:0]
connect count_0/QN new:count_0_n
connect count_1/QN new:count_1_n
connect count_2/QN new:count_2_n

# member grant on any bank
connect granted_01/A pin:u_alloc.mbr_issue_bank_q[0]$*/QN
connect granted_01/B pin:u_alloc.mbr_issue_bank_q[1]$*/QN
connect granted_01/Y new:granted_01
connect idle_23/A pin:u_alloc.mbr_issue_bank_q[2]$*/QN
connect idle_23/B pin:u_alloc.mbr_issue_bank_q[3]$*/QN
connect idle_23/Y new:idle_23
connect idle_45/A pin:u_alloc.mbr_issue_bank_q[4]$*/QN
connect idle_45/B pin:u_alloc.mbr_issue_bank_q[5]$*/QN
connect idle_45/Y new:idle_45
connect granted_25/A new:idle_23
connect granted_25/B new:idle_45
connect granted_25/Y new:granted_25

# below four: kept unless a member grant without a loss, then the reset
# keep/A2 stays tied low.
connect keep/A1 pin:u_alloc.member_lost_q$*/QN
connect keep/B1 new:granted_01
connect keep/B2 new:granted_25
connect keep/Y new:keep
connect shut/A new:count_2_n
connect shut/B new:keep
connect shut/Y new:shut
connect open/A pin:u_reset_sync.second_stage_q$*/QN
connect open/B new:shut
connect open/Y new:open

# bits 1 and 0: count up on a loss, else hold
connect step_0/A pin:u_alloc.member_lost_q$*/QN
connect step_0/B new:count_0_n
connect step_0/Y new:step_0
connect next_0/A new:open
connect next_0/B new:step_0
connect next_0/Y new:next_0
connect count_0/D new:next_0
connect carry/A pin:u_alloc.member_lost_q$*/QN
connect carry/B new:count_0_n
connect carry/Y new:carry
connect bit_1/A new:count_1_n
connect bit_1/Y new:bit_1
connect step_1/A new:bit_1
connect step_1/B new:carry
connect step_1/Y new:step_1
connect next_1/A new:open
connect next_1/B new:step_1
connect next_1/Y new:next_1
connect count_1/D new:next_1

# member grant on the masked bank
connect oldest_01/A1 pin:u_alloc.mbr_issue_bank_q[0]$*/QN
connect oldest_01/A2 pin:u_alloc.host_mask_q[0]$*/QN
connect oldest_01/B1 pin:u_alloc.mbr_issue_bank_q[1]$*/QN
connect oldest_01/B2 pin:u_alloc.host_mask_q[1]$*/QN
connect oldest_01/Y new:oldest_01
connect oldest_23/A1 pin:u_alloc.mbr_issue_bank_q[2]$*/QN
connect oldest_23/A2 pin:u_alloc.host_mask_q[2]$*/QN
connect oldest_23/B1 pin:u_alloc.mbr_issue_bank_q[3]$*/QN
connect oldest_23/B2 pin:u_alloc.host_mask_q[3]$*/QN
connect oldest_23/Y new:oldest_23
connect oldest_45/A1 pin:u_alloc.mbr_issue_bank_q[4]$*/QN
connect oldest_45/A2 pin:u_alloc.host_mask_q[4]$*/QN
connect oldest_45/B1 pin:u_alloc.mbr_issue_bank_q[5]$*/QN
connect oldest_45/B2 pin:u_alloc.host_mask_q[5]$*/QN
connect oldest_45/Y new:oldest_45
connect none_03/A new:oldest_01
connect none_03/B new:oldest_23
connect none_03/Y new:none_03

# bit 2: stays at four until that grant, or reached from three on a loss
connect stay_4/A new:count_2_n
connect stay_4/B new:oldest_45
connect stay_4/Y new:stay_4
connect leave_2/A1 new:stay_4
connect leave_2/A2 new:none_03
connect leave_2/B1 new:carry
connect leave_2/B2 new:bit_1
connect leave_2/Y new:leave_2
connect next_2/A pin:u_reset_sync.second_stage_q$*/QN
connect next_2/B new:leave_2
connect next_2/Y new:next_2
connect count_2/D new:next_2

# member_first, in place of its tie
connect first/A new:count_2_n
redrive pin:u_member_first.u_cell/L first/Y
