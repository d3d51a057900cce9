module ksp_row_exponent_store (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_mode,

  input  logic        write,
  input  logic        write_parity,
  input  logic [5:0]  write_row,
  input  logic [7:0]  write_exp,

  input  logic        read,
  input  logic        read_parity,
  output logic [31:0] read_exp,
  output logic [15:0] max_exp
);

  // A plane is held as four rings of 16 entries, ring i holding rows 4j+i.
  // Rows are written in order and every y pencil reads rows 0 to 63 in order,
  // so a write shifts its ring, a read beat turns the four rings of its plane
  // by one, and entry 0 always holds the rows of the beat.
  logic [1:0][3:0][7:0] ring_head;
  logic [7:0] plane_max [2];
  logic new_max;

  for (genvar plane = 0; plane < 2; plane++) begin : g_plane
    for (genvar lane = 0; lane < 4; lane++) begin : g_ring
      logic       ring_write;
      logic       ring_clk;
      logic [15:0][7:0] entry;

      assign ring_write = write & (write_parity == 1'(plane)) & (write_row[1:0] == 2'(lane));

      ksp_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (ring_write | (read & (read_parity == 1'(plane))) | reset),
        .test_enable (scan_mode),
        .gated_clk   (ring_clk)
      );

      always_ff @(posedge ring_clk) begin
        for (int position = 0; position < 15; position++)
          entry[position] <= entry[position+1];
        entry[15] <= ring_write ? write_exp : entry[0];
      end

      assign ring_head[plane][lane] = entry[0];
    end
  end

  // Row 0 opens the plane, so its exponent replaces the maximum of the plane
  // that last used this parity.
  assign new_max = (write_row == 6'd0) | (signed'(write_exp) > signed'(plane_max[write_parity]));

  always_ff @(posedge clk) begin
    if (write & new_max)
      plane_max[write_parity] <= write_exp;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      read_exp[8*lane +: 8] = read_parity ? ring_head[1][lane] : ring_head[0][lane];
  end

  assign max_exp = {plane_max[1], plane_max[0]};

endmodule
