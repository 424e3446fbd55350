# RELEASE 1.3 SPARE PLAN
# Read by eco/status_edit.tcl, which also writes the distances of the plan. Net names are those of the 1.2 final
# netlist, or new nets declared by 'net'. Each spare input leaves its tie net for the net given, and
# each output drives a new net.
#
# net   NAME                             meaning
# cell  SPARE               PIN=NET ...  function
# flop  SPARE  REGISTER     D=NET QN=NET CLK=LEAF SCAN_AHEAD_OF=FLOP; REGISTER is its name in synthesis
# data  FLOP   OLD_NET      NEW_NET      the flop's D pin moves from OLD_NET to NEW_NET

# PILOT_LOST AND THE RECORD OF THE LAST SLOT
# Both registers sit on a leaf of the frame tracker's counter gate, whose enable covers the core
# reset, CLEAR_COUNTS and every slot. regular_slot and !out_sof come from the copies beside g065.
net   u_frame.last_slot_missing_n
net   u_frame.last_slot_missing
net   u_frame.last_slot_missing_next
net   u_frame.pilot_lost_n
net   u_frame.pilot_lost
net   u_frame.pilot_lost_next
net   u_frame.pilot_n
net   u_frame.pilot_n_west
net   u_frame.last_slot_run_n
net   u_frame.missing_pilot_n
net   u_frame.missing_after_missing
net   u_frame.pilot_lost_hold_n
net   u_frame.counts_clear
net   u_frame.counts_clear_n
net   u_frame.status_take_first
net   u_frame.status_take_second

flop  spare_g065_flop0  u_frame.last_slot_missing$_SDFFE_PP0P_  D=u_frame.last_slot_missing_next QN=u_frame.last_slot_missing_n CLK=clknet_leaf_0_u_frame__0136_ SCAN_AHEAD_OF=u_frame.counts[73]$_SDFFE_PP0P_
flop  spare_g065_flop1  u_frame.pilot_lost$_SDFFE_PP0P_         D=u_frame.pilot_lost_next QN=u_frame.pilot_lost_n CLK=clknet_leaf_0_u_frame__0136_ SCAN_AHEAD_OF=u_frame.counts[73]$_SDFFE_PP0P_

cell  spare_g067_inv0   A=u_frame._0520_ Y=u_frame.pilot_n
cell  spare_g066_buf0   A=u_frame.pilot_n Y=u_frame.pilot_n_west
cell  spare_g065_inv0   A=u_frame.last_slot_missing_n Y=u_frame.last_slot_missing
cell  spare_g065_aoi0   A1=net2307 A2=net588 B1=u_frame.last_slot_missing B2=u_frame.pilot_n_west Y=u_frame.last_slot_run_n
cell  spare_g065_nor0   A=net5347 B=u_frame.last_slot_run_n Y=u_frame.last_slot_missing_next
cell  spare_g065_nand0  A=net2307 B=net588 Y=u_frame.missing_pilot_n
cell  spare_g059_nor0   A=u_frame.missing_pilot_n B=u_frame.last_slot_missing_n Y=u_frame.missing_after_missing
cell  spare_g065_inv1   A=u_frame.pilot_lost_n Y=u_frame.pilot_lost
cell  spare_g059_nor1   A=u_frame.pilot_lost B=u_frame.missing_after_missing Y=u_frame.pilot_lost_hold_n
cell  spare_g065_nor1   A=u_frame.counts_clear B=u_frame.pilot_lost_hold_n Y=u_frame.pilot_lost_next

# The counters' own clear net runs on M6 and M7, so the clear is formed again from the core reset
# and the terms of clear_counts beside the status handshake.
cell  spare_g072_nor0   A=u_regs._0599_ B=u_regs._0600_ Y=u_frame.status_take_first
cell  spare_g072_nor1   A=_1109_ B=_1106_ Y=u_frame.status_take_second
cell  spare_g072_aoi0   A1=net5347 A2=net5347 B1=u_frame.status_take_first B2=u_frame.status_take_second Y=u_frame.counts_clear_n
cell  spare_g072_inv0   A=u_frame.counts_clear_n Y=u_frame.counts_clear

# STOPPED
# The OR of the seven stop flags, in the snapshot on the snapshot gate's leaf. Flags 1 and 2 are
# taken in true polarity from the inverters that the counters already have.
net   u_frame.stopped_4_5
net   u_frame.stopped_1_2_n
net   u_frame.stopped_1_2_6
net   u_frame.stopped_0
net   u_frame.stopped_3
net   u_frame.stopped_0_3_n
net   u_frame.stopped_others_n
net   u_frame.stopped
net   u_regs.u_core.stopped_snapshot_n
net   u_regs.u_core.stopped_snapshot
net   u_regs.u_core.pilot_lost_snapshot_n
net   u_regs.u_core.pilot_lost_snapshot

cell  spare_g065_nand1  A=u_frame._0083_ B=u_frame._0084_ Y=u_frame.stopped_4_5
cell  spare_g082_nor0   A=u_frame._0216_ B=u_frame._0274_ Y=u_frame.stopped_1_2_n
cell  spare_g073_nand1  A=u_frame.stopped_1_2_n B=u_frame._0085_ Y=u_frame.stopped_1_2_6
cell  spare_g067_inv1   A=u_frame._0079_ Y=u_frame.stopped_0
cell  spare_g059_inv0   A=u_frame._0082_ Y=u_frame.stopped_3
cell  spare_g066_nor0   A=u_frame.stopped_0 B=u_frame.stopped_3 Y=u_frame.stopped_0_3_n
cell  spare_g073_nor0   A=u_frame.stopped_4_5 B=u_frame.stopped_1_2_6 Y=u_frame.stopped_others_n
cell  spare_g066_nand0  A=u_frame.stopped_others_n B=u_frame.stopped_0_3_n Y=u_frame.stopped

flop  spare_g066_flop0  u_regs.u_core.stopped_snapshot$_DFF_P_     D=u_frame.stopped QN=u_regs.u_core.stopped_snapshot_n CLK=clknet_leaf_0_u_regs_u_core__003_ SCAN_AHEAD_OF=u_regs.u_core.snapshot[113]$_DFF_P_
flop  spare_g066_flop1  u_regs.u_core.pilot_lost_snapshot$_DFF_P_  D=u_frame.pilot_lost QN=u_regs.u_core.pilot_lost_snapshot_n CLK=clknet_leaf_0_u_regs_u_core__003_ SCAN_AHEAD_OF=u_regs.u_core.snapshot[113]$_DFF_P_
cell  spare_g066_inv0   A=u_regs.u_core.stopped_snapshot_n Y=u_regs.u_core.stopped_snapshot
cell  spare_g066_inv3   A=u_regs.u_core.pilot_lost_snapshot_n Y=u_regs.u_core.pilot_lost_snapshot

# READ DATA
# Each new bit is an OR into the 1.2 next state of its read-data register, which is zero there:
# bits 2 and 3 in a status answer at reg_addr[3:0] = 9, bit 8 in a local answer at reg_addr = 0.
# The local answer's enable holds no address term, so the whole address is decoded here.
net   u_regs.frame_status_answer
net   u_regs.answer_2_n
net   u_regs.answer_2
net   u_regs.answer_3_n
net   u_regs.answer_3
net   u_regs.id_low_n
net   u_regs.id_low
net   u_regs.id_answer_n
net   u_regs.answer_8_old_n
net   u_regs.answer_8

cell  spare_g073_nor1   A=u_regs._0296_ B=u_regs._0305_ Y=u_regs.frame_status_answer
cell  spare_g073_aoi0   A1=u_regs._0344_ A2=u_regs._0344_ B1=u_regs.frame_status_answer B2=u_regs.u_core.stopped_snapshot Y=u_regs.answer_2_n
cell  spare_g073_inv0   A=u_regs.answer_2_n Y=u_regs.answer_2
data  u_regs.rdata_register[2]$_SDFF_PP0_  u_regs._0344_  u_regs.answer_2
cell  spare_g066_aoi0   A1=u_regs._0365_ A2=u_regs._0365_ B1=u_regs.frame_status_answer B2=u_regs.u_core.pilot_lost_snapshot Y=u_regs.answer_3_n
cell  spare_g066_inv1   A=u_regs.answer_3_n Y=u_regs.answer_3
data  u_regs.rdata_register[3]$_SDFF_PP0_  u_regs._0365_  u_regs.answer_3
cell  spare_g081_nand0  A=u_regs._0257_ B=u_regs._0272_ Y=u_regs.id_low_n
cell  spare_g081_nor1   A=net3014 B=u_regs.id_low_n Y=u_regs.id_low
cell  spare_g073_nand0  A=u_regs.id_low B=u_regs._0275_ Y=u_regs.id_answer_n
cell  spare_g066_inv2   A=u_regs._0402_ Y=u_regs.answer_8_old_n
cell  spare_g066_nand1  A=u_regs.answer_8_old_n B=u_regs.id_answer_n Y=u_regs.answer_8
data  u_regs.rdata_register[8]$_SDFF_PP0_  u_regs._0402_  u_regs.answer_8
