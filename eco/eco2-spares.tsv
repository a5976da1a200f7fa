function	cell	pins
SAT_INIT and SAT_UPDATE hold	spare_31_aoi0	A1=_13033_ A2=_12704_ B1=_13506_ B2=_12736_ Y=eco2_init_update_hold
SOLVES holds and the flag is 0	spare_31_mux0	A1=_13645_ A2=eco2_flag_n B1=_00320_ B2=eco2_flag_n Y=eco2_solves_hold_flag_low
flag next state	spare_31_oai0	A1=_12813_ A2=eco2_init_update_hold B1=_12813_ B2=eco2_solves_hold_flag_low Y=eco2_flag_next
flag register error_flags[4]	spare_31_flop0	D=eco2_flag_next QN=eco2_flag_n CLK=clk
first stage next state	spare_30_nor0	A=net4 B=eco2_flag_n Y=eco2_sync_first_next
first stage	spare_30_flop0	D=eco2_sync_first_next QN=eco2_sync_first_n CLK=hclk
second stage next state	spare_30_aoi0	A1=net4 A2=net4 B1=eco2_sync_first_n B2=eco2_sync_first_n Y=eco2_sync_second_next
second stage	spare_26_flop0	D=eco2_sync_second_next QN=eco2_sync_second_n CLK=hclk
read of another word	spare_30_or0	A=_12333_ B=_12328_ Y=eco2_read_other
read of COUNT_WRAP	spare_31_nor0	A=eco2_read_other B=eco2_sync_second_n Y=eco2_read_wrap
read data bit 5	spare_31_or0	A=_12406_ B=eco2_read_wrap Y=eco2_read_data_5
read data register hrdata[5]	u_regs.hrdata\[5\]$_SDFF_PP0_	D=eco2_read_data_5
