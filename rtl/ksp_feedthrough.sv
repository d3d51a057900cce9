module ksp_feedthrough (
  input  logic         clk,
  input  logic         reset,
  input  logic [511:0] ft_in_data,
  input  logic [31:0]  ft_in_ctrl,
  output logic [511:0] ft_out_data,
  output logic [31:0]  ft_out_ctrl
);

  logic [511:0] west_data;
  logic [511:0] mid_data;
  logic [511:0] east_data;
  logic [31:0]  west_ctrl;
  logic [31:0]  mid_ctrl;
  logic [31:0]  east_ctrl;

  always_ff @(posedge clk) begin
    west_data <= ft_in_data;
    mid_data <= west_data;
    east_data <= mid_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      west_ctrl <= '0;
      mid_ctrl <= '0;
      east_ctrl <= '0;
    end else begin
      west_ctrl <= ft_in_ctrl;
      mid_ctrl <= west_ctrl;
      east_ctrl <= mid_ctrl;
    end
  end

  assign ft_out_data = east_data;
  assign ft_out_ctrl = east_ctrl;

endmodule
