module scan_small (rt_clk,
    test_mode,
    scan_en,
    scan_in,
    scan_out);
 input rt_clk;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire gated_clock;
 wire \a.q[0] ;
 wire \a.q[1] ;
 wire \a.q[2] ;
 wire \b.q[0] ;
 wire \b.q[1] ;
 wire lockup_q;
 wire enable;

 TIELOx1_ASAP7_75t_L tie (.L(enable));
 ICGx1_ASAP7_75t_L \b.u_gate.u_icg  (.CLK(rt_clk),
    .ENA(enable),
    .GCLK(gated_clock),
    .SE(scan_en));
 SDFHx1_ASAP7_75t_L \a.q[0]$_DFF_P_  (.CLK(rt_clk),
    .D(\a.q[2] ),
    .QN(\a.q[0] ),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \a.q[1]$_DFF_P_  (.CLK(rt_clk),
    .D(\a.q[0] ),
    .QN(\a.q[1] ),
    .SE(scan_en),
    .SI());
 SDFHx2_ASAP7_75t_SL \a.q[2]$_DFF_P_  (.CLK(rt_clk),
    .D(\a.q[1] ),
    .QN(\a.q[2] ),
    .SE(scan_en),
    .SI(\a.q[1] ));
 BUFx2_ASAP7_75t_L out0 (.A(\a.q[2] ),
    .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_L \b.q[0]$_DFF_P_  (.CLK(rt_clk),
    .D(\b.q[1] ),
    .QN(\b.q[0] ),
    .SE(scan_en),
    .SI(scan_in[1]));
 DLLx1_ASAP7_75t_L scan_lockup_1_0 (.CLK(rt_clk),
    .D(\b.q[0] ),
    .Q(lockup_q));
 SDFHx1_ASAP7_75t_L \b.q[1]$_DFF_P_  (.CLK(gated_clock),
    .D(\b.q[0] ),
    .QN(\b.q[1] ),
    .SE(scan_en),
    .SI(lockup_q));
 BUFx2_ASAP7_75t_L out1 (.A(\b.q[1] ),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_L TAP_0 ();
endmodule
