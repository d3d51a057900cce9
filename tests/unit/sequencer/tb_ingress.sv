module tb_ingress (
  input  logic         clk,
  input  logic         reset,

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

  output int           arrived_items
);

  import tb_sequencer_pkg::*;

  localparam int LATENCY = ksp_pkg::LOAD_LAT;

  int           item;
  int           pause_left;
  int           pushed;
  int           reserved;
  int           popped;
  int           header_pencil;
  logic [127:0] delivery [1:LATENCY];
  logic         pop_delay [1:LATENCY-1];
  logic         boundary;
  logic         arrive;
  logic         arrive_header;
  logic [127:0] next_header;

  assign arrived_items = item;
  assign beat_available = (pushed - reserved - int'(beat_reserve)) > 0;
  assign load_noc_data = delivery[LATENCY];

  // hold stops the stream in front of the header of an even row
  assign boundary = (item % ITEMS_PER_PENCIL == 0) & ((item / ITEMS_PER_PENCIL) % 2 == 0);

  always_comb begin
    arrive = 1'b0;
    arrive_header = item % ITEMS_PER_PENCIL == 0;
    next_header = header_beat(item / ITEMS_PER_PENCIL);
    if (item < pencils() * ITEMS_PER_PENCIL && pause_left == 0) begin
      if (arrive_header)
        arrive = !(hold & boundary) & (!header_valid | header_take);
      else
        arrive = (pushed - popped) < ingress_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      item <= 0;
      pause_left <= pause_before[0];
      pushed <= 0;
      reserved <= 0;
      popped <= 0;
      header_valid <= 1'b0;
      header_pencil <= -1;
      holding <= 1'b0;
      for (int stage = 1; stage < LATENCY; stage++)
        pop_delay[stage] <= 1'b0;
    end else begin
      holding <= hold & boundary;

      // source
      if (pause_left > 0) begin
        pause_left <= pause_left - 1;
      end else if (arrive) begin
        item <= item + 1;
        pause_left <= pause_before[item + 1];
        if (!arrive_header)
          pushed <= pushed + 1;
      end

      // header register
      if (arrive & arrive_header) begin
        header_valid <= 1'b1;
        header_pencil <= item / ITEMS_PER_PENCIL;
        header_exp <= next_header[7:0];
        header_tag <= next_header[23:16];
        header_xset <= next_header[27:24];
        header_yset <= next_header[31:28];
      end else if (header_take) begin
        header_valid <= 1'b0;
      end

      // reservations and delivery
      if (beat_reserve) begin
        if (pushed == reserved)
          fail($sformatf("beat reserved with none buffered at item %0d", item));
        if (header_take != (reserved % 16 == 0))
          fail($sformatf("header take %0b at data beat %0d", header_take, reserved));
        reserved <= reserved + 1;
      end
      if (header_take) begin
        if (!header_valid)
          fail("header taken while none is valid");
        if (header_pencil != reserved / 16)
          fail($sformatf("header of pencil %0d taken with beat %0d", header_pencil, reserved));
      end
      // as in the ingress, a reserved beat keeps its entry until it is delivered
      delivery[1] <= beat_reserve ? data_beat(reserved / 16, reserved % 16) : 'x;
      for (int stage = 2; stage <= LATENCY; stage++)
        delivery[stage] <= delivery[stage-1];
      pop_delay[1] <= beat_reserve;
      for (int stage = 2; stage < LATENCY; stage++)
        pop_delay[stage] <= pop_delay[stage-1];
      if (pop_delay[LATENCY-1])
        popped <= popped + 1;
    end
  end

endmodule
