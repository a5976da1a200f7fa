module izumo_mdet (clk);
 input clk;
 NOR2x1_ASAP7_75t_R _72143_ (.A(a), .B(b), .Y(c));
 INVx1_ASAP7_75t_R _72008_ (.A(d), .Y(e));
 SDFHx1_ASAP7_75t_L \u_regs.u_armed_sync.first_stage$_SDFF_PP0_  (.CLK(clk), .D(f), .QN(a));
endmodule
