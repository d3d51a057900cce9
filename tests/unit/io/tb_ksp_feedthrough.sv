module tb_ksp_feedthrough;

  logic         clk_fab = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         fab_reset;
  logic         synchronized;
  logic [511:0] ft_in_data = '0;
  logic [31:0]  ft_in_ctrl = '0;
  logic [511:0] ft_out_data;
  logic [31:0]  ft_out_ctrl;

  always #0.5 clk_fab = !clk_fab;

  // reset release as in the slice
  ksp_sync u_reset_sync (
    .clk      (clk_fab),
    .reset    (1'b0),
    .data_in  (rst_fab_n),
    .data_out (synchronized)
  );

  assign fab_reset = !synchronized;

  ksp_feedthrough dut (
    .clk         (clk_fab),
    .reset       (fab_reset),
    .ft_in_data  (ft_in_data),
    .ft_in_ctrl  (ft_in_ctrl),
    .ft_out_data (ft_out_data),
    .ft_out_ctrl (ft_out_ctrl)
  );

  // the inputs driven after edge e are seen at edge e + 1
  logic [511:0] data_history [int];
  logic [31:0]  ctrl_history [int];
  bit           reset_history [int];
  int           edge_count = 0;
  int           checked = 0;
  int           reset_fall_edge = -1;

  always @(posedge clk_fab) begin
    logic [511:0] data;
    logic [31:0]  ctrl;
    bit           cleared;

    reset_history[edge_count] = fab_reset;

    // outputs after edge k - 1 hold the inputs seen at edge k - 3
    if (edge_count >= 8) begin
      cleared = reset_history[edge_count - 3] || reset_history[edge_count - 2] || reset_history[edge_count - 1];
      if (ft_out_data !== data_history[edge_count - 4])
        $error("edge %0d: data %h, expected %h", edge_count, ft_out_data[31:0], data_history[edge_count - 4][31:0]);
      if (ft_out_ctrl !== (cleared ? 32'd0 : ctrl_history[edge_count - 4]))
        $error("edge %0d: ctrl %h, expected %h", edge_count, ft_out_ctrl, cleared ? 32'd0 : ctrl_history[edge_count - 4]);
      if (reset_fall_edge >= 0 && edge_count >= reset_fall_edge + 4 && !rst_fab_n && ft_out_ctrl !== 32'd0)
        $error("ctrl not cleared by the third edge after the reset input fell");
      checked <= checked + 1;
    end

    for (int i = 0; i < 16; i++)
      data[32*i +: 32] = $urandom;
    ctrl = $urandom | 32'h1;
    ft_in_data <= data;
    ft_in_ctrl <= ctrl;
    data_history[edge_count] = data;
    ctrl_history[edge_count] = ctrl;
    edge_count <= edge_count + 1;
  end

  initial begin
    repeat (8)
      @(posedge clk_fab);
    #0.1;
    rst_fab_n = 1'b1;
    repeat (200)
      @(posedge clk_fab);

    // edge_count already names the next edge here
    for (int length = 1; length < 8; length++) begin
      #0.1;
      reset_fall_edge = edge_count - 1;
      rst_fab_n = 1'b0;
      repeat (length)
        @(posedge clk_fab);
      #0.1;
      reset_fall_edge = -1;
      rst_fab_n = 1'b1;
      repeat (20 + $urandom % 20)
        @(posedge clk_fab);
    end

    $display("feedthrough: %0d cycles checked", checked);
    $finish;
  end

endmodule
