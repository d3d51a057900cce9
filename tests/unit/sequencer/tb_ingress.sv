module tb_ingress (
  input  logic         clk,
  input  logic         reset,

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

  output int           arrived_items
);

  import tb_sequencer_pkg::*;

  localparam int LATENCY = ksp_pkg::LOAD_LAT;
  localparam int PLANE_ITEMS = ROWS * ITEMS_PER_PENCIL;

  int           item;
  int           pause_left;
  int           headers;
  int           pushed;
  int           reserved;
  int           popped;
  int           taken;
  logic [127:0] delivery [1:LATENCY];
  logic         pop_delay [1:LATENCY-1];
  logic         boundary;
  logic         arrive;
  logic         arrive_header;
  logic [127:0] next_header;

  assign arrived_items = item;
  assign load_noc_data = delivery[LATENCY];

  // hold stops the stream in front of the header of row 0
  assign boundary = item % PLANE_ITEMS == 0;

  // two complete rows whose headers are not taken are the next pair
  assign pair_ready = (pushed / 16 - taken - int'(header_take)) == 2;

  assign next_header = header_beat(taken);
  assign header_exp = next_header[7:0];
  assign header_tag = next_header[23:16];
  assign header_xset = next_header[27:24];
  assign header_yset = next_header[31:28];

  always_comb begin
    arrive = 1'b0;
    arrive_header = item % ITEMS_PER_PENCIL == 0;
    if (item < pencils() * ITEMS_PER_PENCIL && pause_left == 0) begin
      if (arrive_header)
        arrive = !(hold & boundary) & (headers - taken < 2);
      else
        arrive = (pushed - popped) < ingress_depth;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      item <= 0;
      pause_left <= pause_before[0];
      headers <= 0;
      pushed <= 0;
      reserved <= 0;
      popped <= 0;
      taken <= 0;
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
        if (arrive_header)
          headers <= headers + 1;
        else
          pushed <= pushed + 1;
      end

      // reservations and delivery
      if (beat_reserve) begin
        if (pushed == reserved)
          fail($sformatf("beat reserved with none buffered at item %0d", item));
        if (reserved / 32 >= pushed / 32)
          fail($sformatf("beat %0d reserved before its pair was complete", reserved));
        if (header_take != (reserved % 16 == 0))
          fail($sformatf("header take %0b at data beat %0d", header_take, reserved));
        reserved <= reserved + 1;
      end
      if (header_take) begin
        if (taken == headers)
          fail("header taken while none is held");
        if (taken != reserved / 16)
          fail($sformatf("header of pencil %0d taken with beat %0d", taken, reserved));
        taken <= taken + 1;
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
