module ksp_ingress #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         reset,

  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [127:0] noc_in_data,
  input  logic         noc_in_last,

  input  logic         hold,
  output logic         holding,

  output logic         header_valid,
  output logic [7:0]   header_exp,
  output logic [3:0]   header_xset,
  output logic [3:0]   header_yset,
  output logic [7:0]   header_tag,
  input  logic         header_take,

  output logic         beat_available,
  input  logic         beat_reserve,
  output logic [127:0] load_noc_data,

  output logic         packet_accepted,
  output logic         packet_error
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int POP_DELAY = ksp_pkg::LOAD_LAT - 1;

  logic         ready;
  logic         accept;

  logic         port_valid;
  logic [127:0] port_data;
  logic         port_last;
  logic         port_consume;

  logic         odd_row;
  logic         in_packet;
  logic         boundary_next;

  logic         expect_header;
  logic         dropping;
  logic         padding;
  logic [3:0]   data_count;

  logic         header_full;
  logic         header_beat;
  logic         data_beat;
  logic         drop_beat;
  logic         room;
  logic         push;
  logic         pop;
  logic         pencil_end;

  logic [127:0] entries [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS-1:0] unreserved;
  logic [COUNT_BITS-1:0] unreserved_next;
  logic         one_unreserved;
  logic         two_unreserved;
  logic [POP_DELAY-1:0] reserve_delay;

  logic         expect_header_next;
  logic         dropping_next;
  logic         padding_next;

  // port register
  // A registered ready admits one beat per cycle only while the port beat is
  // sure to move on in the same cycle, so the port never needs a skid entry.
  // Ready comes out of reset set, so a beat can move in the first cycle after
  // reset ends.
  assign noc_in_ready = ready & !reset;
  assign accept = noc_in_valid & noc_in_ready;

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else if (noc_in_ready)
      port_valid <= noc_in_valid;
    else if (port_consume)
      port_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (noc_in_ready) begin
      port_data <= noc_in_data;
      port_last <= noc_in_last;
    end
  end

  // row pairs at the port
  // The pair boundary is tracked on the accepted beats themselves, so ready
  // falls right after the last beat of an odd row while hold is set.
  always_ff @(posedge clk) begin
    if (reset) begin
      odd_row <= 1'b0;
      in_packet <= 1'b0;
    end else if (accept) begin
      in_packet <= !noc_in_last;
      if (noc_in_last)
        odd_row <= !odd_row;
    end
  end

  assign boundary_next = accept ? (noc_in_last & odd_row) : (!in_packet & !odd_row);

  // A packet counts as accepted with its last beat at the port, because that
  // beat can wait in the port register while the buffer is full.
  always_ff @(posedge clk) begin
    if (reset)
      packet_accepted <= 1'b0;
    else
      packet_accepted <= accept & noc_in_last;
  end

  always_ff @(posedge clk) begin
    if (reset)
      holding <= 1'b0;
    else
      holding <= hold & boundary_next;
  end

  // packet parse and repair
  assign header_beat = port_valid & !padding & !dropping & expect_header;
  assign data_beat = port_valid & !padding & !dropping & !expect_header;
  assign drop_beat = port_valid & !padding & dropping;

  assign pop = reserve_delay[POP_DELAY-1];
  assign room = (count != COUNT_BITS'(DEPTH)) | pop;
  assign push = (padding | data_beat) & room;
  assign port_consume = header_beat | drop_beat | (data_beat & room);
  assign pencil_end = push & (data_count == 4'd15);

  always_comb begin
    expect_header_next = expect_header;
    dropping_next = dropping;
    padding_next = padding;
    if (header_beat) begin
      expect_header_next = port_last;
      padding_next = port_last;
    end
    if (data_beat & room) begin
      if (pencil_end) begin
        expect_header_next = port_last;
        dropping_next = !port_last;
      end else if (port_last) begin
        padding_next = 1'b1;
      end
    end
    if (padding & pencil_end) begin
      padding_next = 1'b0;
      expect_header_next = 1'b1;
    end
    if (drop_beat & port_last) begin
      dropping_next = 1'b0;
      expect_header_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      expect_header <= 1'b1;
      dropping <= 1'b0;
      padding <= 1'b0;
      data_count <= '0;
      packet_error <= 1'b0;
    end else begin
      expect_header <= expect_header_next;
      dropping <= dropping_next;
      padding <= padding_next;
      if (push)
        data_count <= data_count + 4'd1;
      packet_error <= (header_beat & port_last) | (data_beat & room & (pencil_end ^ port_last));
    end
  end

  // header register
  // header_valid already drops in the cycle of a take, like beat_available.
  always_ff @(posedge clk) begin
    if (reset)
      header_full <= 1'b0;
    else if (header_beat)
      header_full <= 1'b1;
    else if (header_take)
      header_full <= 1'b0;
  end

  assign header_valid = header_full & !header_take;

  always_ff @(posedge clk) begin
    if (header_beat) begin
      header_exp <= port_data[7:0];
      header_tag <= port_data[23:16];
      header_xset <= port_data[27:24];
      header_yset <= port_data[31:28];
    end
  end

  // beat buffer
  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= padding ? '0 : port_data;
  end

  assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    load_noc_data <= entries[read_pointer];
  end

  // reservations
  // beat_available already counts a reserve made in the same cycle, so it
  // tells the sequencer whether a reserve in the next cycle is covered.
  always_ff @(posedge clk) begin
    if (reset)
      reserve_delay <= '0;
    else
      reserve_delay <= {reserve_delay[POP_DELAY-2:0], beat_reserve};
  end

  assign unreserved_next = unreserved + COUNT_BITS'(push) - COUNT_BITS'(beat_reserve);

  always_ff @(posedge clk) begin
    if (reset) begin
      unreserved <= '0;
      one_unreserved <= 1'b0;
      two_unreserved <= 1'b0;
    end else begin
      unreserved <= unreserved_next;
      one_unreserved <= unreserved_next != '0;
      two_unreserved <= unreserved_next > COUNT_BITS'(1);
    end
  end

  assign beat_available = beat_reserve ? two_unreserved : one_unreserved;

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (reset)
      ready <= 1'b1;
    else
      ready <= !padding_next & ((count_next != COUNT_BITS'(DEPTH)) | reserve_delay[POP_DELAY-2]) & !(hold & boundary_next);
  end

  // a depth of 16 or more could bring a header while the previous one waits
  always @(posedge clk) begin
    if (!reset) begin
      assert (DEPTH < 16);
      assert (!(noc_in_ready & port_valid & !port_consume));
      assert (!(header_beat & header_valid));
      assert (!(pop & (count == '0)));
      assert (!(beat_reserve & (unreserved == '0)));
    end
  end

endmodule
