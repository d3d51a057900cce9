module ksp_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [127:0] noc_in_data,
  input  logic         noc_in_first,
  input  logic         noc_in_last,

  input  logic         hold,
  output logic         holding,

  output logic         pair_ready,
  output logic [7:0]   header_exp,
  output logic [3:0]   header_xset,
  output logic [3:0]   header_yset,
  output logic [7:0]   header_tag,
  input  logic         header_take,

  input  logic         beat_reserve,
  output logic [127:0] load_noc_data,

  output logic         packet_accepted,
  output logic         packet_error
);

  localparam int DEPTH = 32;
  localparam int POP_DELAY = ksp_pkg::LOAD_LAT - 1;

  logic         ready;
  logic         accept;

  // framing of the accepted beats
  logic         searching;
  logic         in_packet;
  logic         tail;
  logic         discard;
  logic [3:0]   beat_count;
  logic [5:0]   rows;
  logic         parked;

  logic         searching_next;
  logic         in_packet_next;
  logic         tail_next;
  logic         discard_next;
  logic [3:0]   beat_count_next;
  logic [5:0]   rows_next;
  logic         parked_next;
  logic         in_header;
  logic         in_data;
  logic         in_error;
  logic         park;
  logic         boundary_next;

  // port register
  logic         port_valid;
  logic         port_header;
  logic         port_last;
  logic [127:0] port_data;
  logic         port_consume;
  logic         next_valid;
  logic         next_header;

  // pencil assembly
  logic         open;
  logic         padding;
  logic [3:0]   data_count;
  logic         open_next;
  logic         padding_next;
  logic         truncate;
  logic         parse_header;
  logic         parse_data;
  logic         room;
  logic         room_next;
  logic         push;
  logic         pop;
  logic         pencil_end;

  // header slots
  logic [23:0]  header_slot [2];
  logic         header_write;
  logic         header_read;
  logic [1:0]   headers_held;
  logic [1:0]   headers_held_next;
  logic [1:0]   complete_rows;

  // pair buffer
  logic [127:0] write_data;
  logic [DEPTH-1:0][127:0] entries;
  logic [4:0]   write_pointer;
  logic [4:0]   read_pointer;
  logic [5:0]   count;
  logic [5:0]   count_next;
  logic [5:0]   unreserved;
  logic [POP_DELAY-1:0] reserve_delay;

  // A registered ready admits a beat only while the port beat is sure to
  // move on in the next cycle, so the port never needs a skid entry. Ready
  // comes out of reset set, so a beat can move in the first cycle after reset.
  assign noc_in_ready = ready & !reset;
  assign accept = noc_in_valid & noc_in_ready;

  // packet framing
  // Beats are classified as they are accepted. Dropped beats never enter the
  // port register, and the row count follows the headers by arrival.
  always_comb begin
    searching_next = searching;
    in_packet_next = in_packet;
    tail_next = tail;
    discard_next = discard;
    beat_count_next = beat_count;
    rows_next = rows;
    in_header = 1'b0;
    in_data = 1'b0;
    in_error = 1'b0;
    if (accept) begin
      if (noc_in_first & (!searching | (noc_in_data[13:8] == 6'd0))) begin
        in_header = 1'b1;
        in_error = in_packet | noc_in_last;
        searching_next = 1'b0;
        in_packet_next = !noc_in_last;
        tail_next = 1'b0;
        discard_next = 1'b0;
        beat_count_next = '0;
        rows_next = rows + 6'd1;
      end else if (searching) begin
        searching_next = 1'b1;
      end else if (in_packet) begin
        in_data = 1'b1;
        beat_count_next = beat_count + 4'd1;
        if (beat_count == 4'd15) begin
          in_packet_next = 1'b0;
          tail_next = !noc_in_last;
          in_error = !noc_in_last;
        end else if (noc_in_last) begin
          in_packet_next = 1'b0;
          in_error = 1'b1;
        end
      end else if (tail) begin
        tail_next = !noc_in_last;
      end else if (!discard) begin
        discard_next = 1'b1;
        in_error = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      searching <= 1'b1;
      in_packet <= 1'b0;
      tail <= 1'b0;
      discard <= 1'b0;
      beat_count <= '0;
      rows <= '0;
    end else begin
      searching <= searching_next;
      in_packet <= in_packet_next;
      tail <= tail_next;
      discard <= discard_next;
      beat_count <= beat_count_next;
      rows <= rows_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_accepted <= 1'b0;
      packet_error <= 1'b0;
    end else begin
      packet_accepted <= in_header;
      packet_error <= in_error;
    end
  end

  // plane boundary
  // The plane ends when row 63's pencil ends: at its 17th beat, whether or
  // not that beat carries last, or at a header that cuts it short. A header
  // accepted under hold after row 63 began (one that cuts it short, or one
  // that follows its 17th beat in the cycle that hold takes effect) is parked
  // in the port register until hold is released, so it is still processed
  // after the boundary.
  assign boundary_next = (rows_next == 6'd0) & !in_packet_next;
  assign park = in_header & hold & (rows == 6'd0) & (in_packet | tail);
  assign parked_next = park | (parked & hold);

  always_ff @(posedge clk) begin
    if (reset)
      parked <= 1'b0;
    else
      parked <= parked_next;
  end

  // port register
  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else if (noc_in_ready)
      port_valid <= in_header | in_data;
    else if (port_consume)
      port_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (noc_in_ready) begin
      port_header <= noc_in_first;
      port_last <= noc_in_last;
      port_data <= noc_in_data;
    end
  end

  // pencil assembly
  // A header that cuts a pencil short waits in the port register while the
  // rest of that pencil is padded with zeros.
  assign pop = reserve_delay[POP_DELAY-1];
  assign room = (count != 6'(DEPTH)) | pop;
  assign truncate = port_valid & port_header & !padding & open;
  assign parse_header = port_valid & port_header & !padding & !open & (headers_held != 2'd2) & !(parked & hold);
  assign parse_data = port_valid & !port_header & !padding & room;
  assign port_consume = parse_header | parse_data;
  assign push = (padding & room) | parse_data;
  assign pencil_end = push & (data_count == 4'd15);

  always_comb begin
    open_next = open;
    padding_next = padding;
    if (truncate)
      padding_next = 1'b1;
    if (parse_header) begin
      open_next = 1'b1;
      padding_next = port_last;
    end
    if (parse_data & port_last & !pencil_end)
      padding_next = 1'b1;
    if (pencil_end) begin
      open_next = 1'b0;
      padding_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      open <= 1'b0;
      padding <= 1'b0;
      data_count <= '0;
    end else begin
      open <= open_next;
      padding <= padding_next;
      if (push)
        data_count <= data_count + 4'd1;
    end
  end

  // header slots, one for each row of the pair
  always_ff @(posedge clk) begin
    if (parse_header)
      header_slot[header_write] <= {port_data[31:16], port_data[7:0]};
  end

  assign headers_held_next = headers_held + 2'(parse_header) - 2'(header_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      header_write <= 1'b0;
      header_read <= 1'b0;
      headers_held <= '0;
      complete_rows <= '0;
    end else begin
      if (parse_header)
        header_write <= !header_write;
      if (header_take)
        header_read <= !header_read;
      headers_held <= headers_held_next;
      complete_rows <= complete_rows + 2'(pencil_end) - 2'(header_take);
    end
  end

  assign header_exp = header_slot[header_read][7:0];
  assign header_tag = header_slot[header_read][15:8];
  assign header_xset = header_slot[header_read][19:16];
  assign header_yset = header_slot[header_read][23:20];

  // Rows complete in order and a pair is taken whole, so two complete rows
  // are always the two rows of the next pair.
  assign pair_ready = (complete_rows == 2'd2) & !header_take;

  // pair buffer
  // The entries are written through their own clock gates and load zeros
  // during reset through the shared write data.
  assign write_data = (padding | reset) ? '0 : port_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clock;
    logic [127:0] entry;

    ksp_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (reset | (push & (write_pointer == 5'(i)))),
      .test_enable (scan_mode),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= write_data;
    end

    assign entries[i] = entry;
  end

  assign count_next = count + 6'(push) - 6'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      unreserved <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 5'd1;
      if (pop)
        read_pointer <= read_pointer + 5'd1;
      count <= count_next;
      unreserved <= unreserved + 6'(push) - 6'(beat_reserve);
    end
  end

  always_ff @(posedge clk) begin
    load_noc_data <= entries[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset)
      reserve_delay <= '0;
    else
      reserve_delay <= {reserve_delay[POP_DELAY-2:0], beat_reserve};
  end

  // ready and holding for the next cycle
  // A beat accepted now is in the port register next cycle, and a beat with
  // first is taken as a header there.
  assign next_valid = accept | (port_valid & !port_consume);
  assign next_header = accept ? noc_in_first : port_header;
  assign room_next = (count_next != 6'(DEPTH)) | reserve_delay[POP_DELAY-2];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b1;
      holding <= 1'b0;
    end else begin
      ready <= !(hold & (boundary_next | parked_next)) & !padding_next
             & (!next_valid | (next_header ? (!open_next & (headers_held_next != 2'd2)) : room_next));
      holding <= hold & (boundary_next | parked_next) & !padding_next & !open_next & (!next_valid | parked_next);
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      assert (!(noc_in_ready & port_valid & !port_consume));
      assert (!(parse_data & !open));
      assert (!(pop & (count == '0)));
      assert (!(beat_reserve & (unreserved == '0)));
      assert (!(header_take & (headers_held == '0)));
      assert (!((complete_rows == 2'd2) & pencil_end));
    end
  end

endmodule
