module tb_egress (
  input  logic         clk,
  input  logic         reset,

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

  output int           sent_pencils,
  output longint       last_send_cycle
);

  import tb_sequencer_pkg::*;

  localparam int DEPTH = 8;
  localparam int LATENCY = ksp_pkg::UNLOAD_LAT;

  typedef struct packed {
    logic [5:0] column;
    logic [7:0] tag;
    logic [3:0] xset;
    logic [3:0] yset;
    logic [7:0] exp;
  } header_t;

  int           credit;
  logic         accept_delay [1:LATENCY];
  logic         first_delay [1:LATENCY];
  header_t      pending [$];
  header_t      headers [$];
  logic [127:0] buffer [$];
  int           position;
  header_t      current;
  header_t      arriving;
  longint       cycle;
  logic         returned;

  assign egress_space = (credit - int'(egress_reserve)) > 0;

  function automatic void check_pencil(input int number, input header_t header, input logic [127:0] beats [16]);
    int p;
    int column;
    p = number / ROWS;
    column = number % ROWS;
    if (header.column != 6'(column) || header.tag != row_tag[p][0] || header.xset != row_xset[p][0]
        || header.yset != row_yset[p][0] || header.exp != plane_max(p))
      fail($sformatf("egress pencil %0d header column %0d tag %h xset %h yset %h exp %0d", number,
                     header.column, header.tag, header.xset, header.yset, signed'(header.exp)));
    for (int b = 0; b < 16; b++) begin
      if (beats[b] !== column_beat(p, column, b))
        fail($sformatf("egress pencil %0d beat %0d is %h, expected %h", number, b, beats[b],
                       column_beat(p, column, b)));
    end
  endfunction

  logic [127:0] current_beats [16];

  always @(posedge clk) begin
    if (reset) begin
      credit <= DEPTH;
      for (int stage = 1; stage <= LATENCY; stage++)
        accept_delay[stage] <= 1'b0;
      pending.delete();
      headers.delete();
      buffer.delete();
      position = 0;
      sent_pencils <= 0;
      cycle = 0;
      last_send_cycle <= 0;
    end else begin
      cycle++;
      if (egress_reserve) begin
        if (credit == 0)
          fail("egress reserve without a credit");
        if (egress_first)
          pending.push_back('{column: egress_column, tag: egress_tag, xset: egress_xset,
                              yset: egress_yset, exp: '0});
      end
      accept_delay[1] <= egress_reserve;
      first_delay[1] <= egress_first;
      for (int stage = 2; stage <= LATENCY; stage++) begin
        accept_delay[stage] <= accept_delay[stage-1];
        first_delay[stage] <= first_delay[stage-1];
      end

      if (accept_delay[LATENCY]) begin
        if (!unload_valid)
          fail("reserved unload beat is missing");
        if (unload_first != first_delay[LATENCY])
          fail("unload_first does not match the reserve");
        if (unload_first) begin
          arriving = pending.pop_front();
          arriving.exp = unload_exp;
          headers.push_back(arriving);
        end
        buffer.push_back(unload_data);
      end

      // noc sink
      returned = 1'b0;
      if ($urandom_range(99) >= egress_stall_percent) begin
        if (position == 0) begin
          if (headers.size() > 0) begin
            current = headers.pop_front();
            position = 1;
            last_send_cycle <= cycle;
          end
        end else if (buffer.size() > 0) begin
          current_beats[position-1] = buffer.pop_front();
          returned = 1'b1;
          last_send_cycle <= cycle;
          position++;
          if (position == 17) begin
            check_pencil(sent_pencils, current, current_beats);
            sent_pencils <= sent_pencils + 1;
            position = 0;
          end
        end
      end
      credit <= credit - int'(egress_reserve) + int'(returned);
    end
  end

endmodule
