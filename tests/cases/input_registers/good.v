// good.v  Read return inputs through buffers, an inverter and a gate
module secchiara_dmc (core_clk, be_rd_valid, be_rd_ready, be_rd_data);
 input core_clk;
 input be_rd_valid;
 output be_rd_ready;
 input [1:0] be_rd_data;
 wire valid_buffered;
 wire valid_inverted;
 wire [1:0] data_buffered;

 BUFx2_ASAP7_75t_R input1 (.A(be_rd_valid), .Y(valid_buffered));
 INVx1_ASAP7_75t_R valid_inverter (.A(valid_buffered), .Y(valid_inverted));
 SDFHx1_ASAP7_75t_L valid_reg (.CLK(core_clk), .D(valid_inverted), .SE(1'b0), .SI(1'b0), .QN(be_rd_ready));
 BUFx2_ASAP7_75t_R input2 (.A(be_rd_data[0]), .Y(data_buffered[0]));
 SDFHx1_ASAP7_75t_L \data_reg[0]  (.CLK(core_clk), .D(data_buffered[0]), .SE(1'b0), .SI(1'b0), .QN());
 HB1xp67_ASAP7_75t_R input3 (.A(be_rd_data[1]), .Y(data_buffered[1]));
 AND2x2_ASAP7_75t_R data_gate (.A(data_buffered[1]), .B(valid_buffered), .Y(data_gated));
 SDFHx1_ASAP7_75t_L \data_reg[1]  (.CLK(core_clk), .D(data_gated), .SE(1'b0), .SI(1'b0), .QN());
endmodule
