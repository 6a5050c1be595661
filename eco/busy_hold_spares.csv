# Spare cell connections of ECO 2 (busy held four fab_clk cycles). A net written as CELL/PIN is the net on
# that pin in release 2.1's final database. An output names the net that it drives. Each group combines its
# own two stages, so that no flip-flop output leaves its group: a flop's QN cannot drive the 17.8 um to the
# next group within the slew limit.
instance,pin,net
spare_g06_flop0,D,u_ahb_regs.busy_q$_SDFF_PP0_/D
spare_g06_flop0,QN,eco2_hold1_n
spare_g06_flop1,D,eco2_hold1_n
spare_g06_flop1,QN,eco2_hold2
spare_g06_buf,A,eco2_hold2
spare_g06_buf,Y,eco2_hold2_far
spare_g06_inv0,A,eco2_hold2
spare_g06_inv0,Y,eco2_hold2_n
spare_g06_nand2,A,eco2_hold1_n
spare_g06_nand2,B,eco2_hold2_n
spare_g06_nand2,Y,eco2_hold12
spare_g07_flop0,D,eco2_hold2_far
spare_g07_flop0,QN,eco2_hold3_n
spare_g07_flop1,D,eco2_hold3_n
spare_g07_flop1,QN,eco2_hold4
spare_g07_inv0,A,eco2_hold4
spare_g07_inv0,Y,eco2_hold4_n
spare_g07_nand2,A,eco2_hold3_n
spare_g07_nand2,B,eco2_hold4_n
spare_g07_nand2,Y,eco2_hold34
spare_g06_oai22,A1,eco2_hold12
spare_g06_oai22,A2,eco2_hold34
spare_g06_oai22,B1,u_event_sync.u_sync_core_reset.q$_DFF_P_/QN
spare_g06_oai22,B2,u_event_sync.u_sync_core_reset.q$_DFF_P_/QN
spare_g06_oai22,Y,eco2_busy_held_n
spare_g06_inv1,A,u_ahb_regs.busy_q$_SDFF_PP0_/D
spare_g06_inv1,Y,eco2_busy_next_n
spare_g06_aoi22,A1,eco2_busy_next_n
spare_g06_aoi22,A2,eco2_busy_held_n
spare_g06_aoi22,Y,eco2_busy_d
u_ahb_regs.busy_q$_SDFF_PP0_,D,eco2_busy_d
