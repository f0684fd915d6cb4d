# Change 1, member priority: loss count of the member's oldest entry (loss_count_q in
# rre_bank_alloc) in two spare flops, the oldest entry of the cycle before (oldest_q) in four,
# and member_first when the next count is three.
# Registers give their complement only (QN). Instance globs are on plain names, with the
# brackets of bus indices taken literally. older_q[i][j] is bit 4i + j of the packed matrix.

spare valid_0 inv
spare valid_1 inv
spare valid_2 inv
spare valid_3 inv
spare ahead_0 oai22
spare ahead_1 oai22
spare ahead_2 oai22
spare ahead_3 oai22
spare alone_0 oai22
spare alone_1 oai22
spare alone_2 oai22
spare alone_3 oai22
spare now_0 nor2
spare now_1 nor2
spare now_2 nor2
spare now_3 nor2
spare held_0 flop
spare held_1 flop
spare held_2 flop
spare held_3 flop
spare left_01 oai22
spare left_23 oai22
spare left ao22
spare count_0 flop
spare count_1 flop
spare keep nor2
spare raise_1 oai22
spare next_1 and2
spare flip_0 xor2
spare full nor2
spare next_0 ao22
spare below ao22
spare first nor2

# oldest entry now: valid, and no valid entry older
connect valid_0/A pin:u_mbr_ingress.u_window.valid_q[0]$*/QN
connect valid_0/Y new:valid_0
connect ahead_0/A1 pin:u_mbr_ingress.u_window.valid_q[1]$*/QN
connect ahead_0/A2 pin:u_mbr_ingress.u_window.older_q[4]$*/QN
connect ahead_0/B1 pin:u_mbr_ingress.u_window.valid_q[2]$*/QN
connect ahead_0/B2 pin:u_mbr_ingress.u_window.older_q[8]$*/QN
connect ahead_0/Y new:ahead_0
connect alone_0/A1 pin:u_mbr_ingress.u_window.valid_q[3]$*/QN
connect alone_0/A2 pin:u_mbr_ingress.u_window.older_q[12]$*/QN
connect alone_0/B1 new:valid_0
connect alone_0/B2 new:valid_0
connect alone_0/Y new:alone_0
connect now_0/A new:ahead_0
connect now_0/B new:alone_0
connect now_0/Y new:now_0

connect valid_1/A pin:u_mbr_ingress.u_window.valid_q[1]$*/QN
connect valid_1/Y new:valid_1
connect ahead_1/A1 pin:u_mbr_ingress.u_window.valid_q[0]$*/QN
connect ahead_1/A2 pin:u_mbr_ingress.u_window.older_q[1]$*/QN
connect ahead_1/B1 pin:u_mbr_ingress.u_window.valid_q[2]$*/QN
connect ahead_1/B2 pin:u_mbr_ingress.u_window.older_q[9]$*/QN
connect ahead_1/Y new:ahead_1
connect alone_1/A1 pin:u_mbr_ingress.u_window.valid_q[3]$*/QN
connect alone_1/A2 pin:u_mbr_ingress.u_window.older_q[13]$*/QN
connect alone_1/B1 new:valid_1
connect alone_1/B2 new:valid_1
connect alone_1/Y new:alone_1
connect now_1/A new:ahead_1
connect now_1/B new:alone_1
connect now_1/Y new:now_1

connect valid_2/A pin:u_mbr_ingress.u_window.valid_q[2]$*/QN
connect valid_2/Y new:valid_2
connect ahead_2/A1 pin:u_mbr_ingress.u_window.valid_q[0]$*/QN
connect ahead_2/A2 pin:u_mbr_ingress.u_window.older_q[2]$*/QN
connect ahead_2/B1 pin:u_mbr_ingress.u_window.valid_q[1]$*/QN
connect ahead_2/B2 pin:u_mbr_ingress.u_window.older_q[6]$*/QN
connect ahead_2/Y new:ahead_2
connect alone_2/A1 pin:u_mbr_ingress.u_window.valid_q[3]$*/QN
connect alone_2/A2 pin:u_mbr_ingress.u_window.older_q[14]$*/QN
connect alone_2/B1 new:valid_2
connect alone_2/B2 new:valid_2
connect alone_2/Y new:alone_2
connect now_2/A new:ahead_2
connect now_2/B new:alone_2
connect now_2/Y new:now_2

connect valid_3/A pin:u_mbr_ingress.u_window.valid_q[3]$*/QN
connect valid_3/Y new:valid_3
connect ahead_3/A1 pin:u_mbr_ingress.u_window.valid_q[0]$*/QN
connect ahead_3/A2 pin:u_mbr_ingress.u_window.older_q[3]$*/QN
connect ahead_3/B1 pin:u_mbr_ingress.u_window.valid_q[1]$*/QN
connect ahead_3/B2 pin:u_mbr_ingress.u_window.older_q[7]$*/QN
connect ahead_3/Y new:ahead_3
connect alone_3/A1 pin:u_mbr_ingress.u_window.valid_q[2]$*/QN
connect alone_3/A2 pin:u_mbr_ingress.u_window.older_q[11]$*/QN
connect alone_3/B1 new:valid_3
connect alone_3/B2 new:valid_3
connect alone_3/Y new:alone_3
connect now_3/A new:ahead_3
connect now_3/B new:alone_3
connect now_3/Y new:now_3

# oldest entry a cycle ago, oldest_q
connect held_0/D new:now_0
connect held_0/QN new:held_0_n
connect held_1/D new:now_1
connect held_1/QN new:held_1_n
connect held_2/D new:now_2
connect held_2/QN new:held_2_n
connect held_3/D new:now_3
connect held_3/QN new:held_3_n

# that entry has left the window
connect left_01/A1 new:held_0_n
connect left_01/A2 new:now_0
connect left_01/B1 new:held_1_n
connect left_01/B2 new:now_1
connect left_01/Y new:left_01
connect left_23/A1 new:held_2_n
connect left_23/A2 new:now_2
connect left_23/B1 new:held_3_n
connect left_23/B2 new:now_3
connect left_23/Y new:left_23
connect left/A1 new:left_01
connect left/A2 new:left_01
connect left/B1 new:left_23
connect left/B2 new:left_23
connect left/Y new:left

# count state, loss_count_q[1:0]
connect count_0/QN new:count_0_n
connect count_1/QN new:count_1_n
connect keep/A pin:u_reset_sync.second_stage_q$*/QN
connect keep/B new:left
connect keep/Y new:keep

# bit 1: set by a loss at count one, then held
connect raise_1/A1 new:count_1_n
connect raise_1/A2 new:count_1_n
connect raise_1/B1 new:count_0_n
connect raise_1/B2 pin:u_alloc.member_lost_q$*/QN
connect raise_1/Y new:raise_1
connect next_1/A new:keep
connect next_1/B new:raise_1
connect next_1/Y new:next_1
connect count_1/D new:next_1

# bit 0: toggled by a loss below three, held at three
connect flip_0/A new:count_0_n
connect flip_0/B pin:u_alloc.member_lost_q$*/QN
connect flip_0/Y new:flip_0
connect full/A new:count_0_n
connect full/B new:count_1_n
connect full/Y new:full
connect next_0/A1 new:keep
connect next_0/A2 new:flip_0
connect next_0/B1 new:keep
connect next_0/B2 new:full
connect next_0/Y new:next_0
connect count_0/D new:next_0

# member_first, in place of its tie: the next count is three
connect below/A1 new:count_1_n
connect below/A2 new:count_1_n
connect below/B1 new:count_0_n
connect below/B2 pin:u_alloc.member_lost_q$*/QN
connect below/Y new:below
connect first/A new:left
connect first/B new:below
redrive pin:u_member_first.u_cell/L first/Y
