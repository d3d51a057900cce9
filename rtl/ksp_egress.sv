module ksp_egress (
  input  logic         clk,
  input  logic         reset,

  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [127:0] noc_out_data,
  output logic         noc_out_first,
  output logic         noc_out_last,

  output logic         egress_space,
  input  logic         egress_reserve,
  input  logic         egress_first,
  input  logic [5:0]   egress_column,
  input  logic [7:0]   egress_tag,
  input  logic [3:0]   egress_xset,
  input  logic [3:0]   egress_yset,

  input  logic         unload_valid,
  input  logic         unload_first,
  input  logic [127:0] unload_data,
  input  logic [7:0]   unload_exp,

  output logic         packet_sent
);

  localparam int DEPTH = 8;
  localparam int LATENCY = ksp_pkg::UNLOAD_LAT;

  logic [LATENCY-1:0] reserve_delay;
  logic         accept;

  logic [5:0]   pending_column;
  logic [7:0]   pending_tag;
  logic [3:0]   pending_xset;
  logic [3:0]   pending_yset;

  logic         header_valid;
  logic [31:0]  header;

  logic [127:0] entries [DEPTH];
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   count;
  logic [3:0]   credit;
  logic [3:0]   credit_next;
  logic         one_credit;
  logic         two_credits;

  logic [4:0]   position;
  logic         out_free;
  logic         send_header;
  logic         send_data;

  // unload beats for the noc
  always_ff @(posedge clk) begin
    if (reset)
      reserve_delay <= '0;
    else
      reserve_delay <= {reserve_delay[LATENCY-2:0], egress_reserve};
  end

  assign accept = reserve_delay[LATENCY-1];

  // header build
  always_ff @(posedge clk) begin
    if (egress_reserve & egress_first) begin
      pending_column <= egress_column;
      pending_tag <= egress_tag;
      pending_xset <= egress_xset;
      pending_yset <= egress_yset;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      header_valid <= 1'b0;
    else if (accept & unload_first)
      header_valid <= 1'b1;
    else if (send_header)
      header_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept & unload_first)
      header <= {pending_yset, pending_xset, pending_tag, 2'b00, pending_column, unload_exp};
  end

  // beat buffer
  always_ff @(posedge clk) begin
    if (accept)
      entries[write_pointer] <= unload_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (accept)
        write_pointer <= write_pointer + 3'd1;
      if (send_data)
        read_pointer <= read_pointer + 3'd1;
      count <= count + 4'(accept) - 4'(send_data);
    end
  end

  // credits
  // A credit is taken at the reserve and returned when the beat leaves the
  // buffer. egress_space already counts a reserve made in the same cycle, so
  // it covers a reserve in the next cycle.
  assign credit_next = credit - 4'(egress_reserve) + 4'(send_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 4'(DEPTH);
      one_credit <= 1'b1;
      two_credits <= 1'b1;
    end else begin
      credit <= credit_next;
      one_credit <= credit_next != 4'd0;
      two_credits <= credit_next > 4'd1;
    end
  end

  assign egress_space = egress_reserve ? two_credits : one_credit;

  // port register
  assign out_free = !noc_out_valid | noc_out_ready;
  assign send_header = out_free & (position == 5'd0) & header_valid;
  assign send_data = out_free & (position != 5'd0) & (count != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      noc_out_valid <= 1'b0;
      noc_out_first <= 1'b0;
      noc_out_last <= 1'b0;
      position <= '0;
      packet_sent <= 1'b0;
    end else begin
      if (out_free) begin
        noc_out_valid <= send_header | send_data;
        noc_out_first <= send_header;
      end
      if (send_header)
        noc_out_last <= 1'b0;
      else if (send_data)
        noc_out_last <= position == 5'd16;
      if (send_header)
        position <= 5'd1;
      else if (send_data)
        position <= (position == 5'd16) ? 5'd0 : position + 5'd1;
      packet_sent <= noc_out_valid & noc_out_ready & noc_out_last;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      noc_out_data <= {96'd0, header};
    end else if (send_data) begin
      noc_out_data <= entries[read_pointer];
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(accept & !unload_valid));
      assert (!(accept & unload_first & header_valid & !send_header));
      assert (!(egress_reserve & (credit == 4'd0)));
    end
  end

endmodule
