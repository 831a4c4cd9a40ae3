// unknown_cell.v  Read data bit 1 through a cell the kit lacks
module secchiara_dmc (core_clk, be_rd_valid, be_rd_ready, be_rd_data);
 input core_clk;
 input be_rd_valid;
 output be_rd_ready;
 input [1:0] be_rd_data;
 wire valid_buffered;
 wire [1:0] data_buffered;

 BUFx2_ASAP7_75t_R input1 (.A(be_rd_valid), .Y(valid_buffered));
 SDFHx1_ASAP7_75t_L valid_reg (.CLK(core_clk), .D(valid_buffered), .SE(1'b0), .SI(1'b0), .QN(be_rd_ready));
 BUFx2_ASAP7_75t_R input2 (.A(be_rd_data[0]), .Y(data_buffered[0]));
 SDFHx1_ASAP7_75t_L \data_reg[0]  (.CLK(core_clk), .D(data_buffered[0]), .SE(1'b0), .SI(1'b0), .QN());
 PADBUFx1_ASAP7_75t_R input3 (.A(be_rd_data[1]), .Y(data_buffered[1]));
 SDFHx1_ASAP7_75t_L \data_reg[1]  (.CLK(core_clk), .D(data_buffered[1]), .SE(1'b0), .SI(1'b0), .QN());
endmodule
