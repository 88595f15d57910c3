// Netlist of tests/flow/slew_pin_test.tcl: a memory macro with bus pins, and a register whose instance
// name holds brackets, as the flow's flattened netlist names them
module slew_pin_test (input clk, input d, input [31:0] wd, output q);
  wire [31:0] rd;
  fakeram7_256x32 \u_inv_ram.u_macro (.clk(clk), .wd_in(wd), .addr_in(8'd0),
                                       .we_in(1'b0), .ce_in(1'b1), .rd_out(rd));
  DFFHQNx1_ASAP7_75t_R \u_tracker.g_ring[1].row[46]$_DFF_P_ (.CLK(clk), .D(d), .QN(q));
endmodule
