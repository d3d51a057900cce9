module ksp_ring_node (
  input  logic         clk_ring,
  input  logic         ring_reset,
  input  logic         clk_core,
  input  logic         core_reset,
  input  logic         scan_mode,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_first,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_first,

  input  logic         packet_accepted,
  input  logic         packet_error,
  input  logic         packet_sent,
  input  logic         conflict_stall,
  input  logic         drained,
  input  logic         holding,

  output logic         hold,
  output logic [79:0]  set_config,
  output logic         table_write,
  output logic         table_select,
  output logic [5:0]   table_address,
  output logic [255:0] table_data
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_CLEAR = 8'h03;
  localparam logic [7:0] ADDRESS_PENCILS_IN = 8'h04;
  localparam logic [7:0] ADDRESS_PENCILS_OUT = 8'h05;
  localparam logic [7:0] ADDRESS_STALLS = 8'h06;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h07;
  localparam logic [7:0] ADDRESS_TABLE = 8'h28;

  logic         data_phase;
  logic         command_word;
  logic         data_word;
  logic         addressed;
  logic         write_command;
  logic [7:0]   address;
  logic         read_hit;
  logic         write_hit;
  logic [31:0]  read_value;

  logic         set_address;
  logic         stage_address;
  logic         core_address;
  logic         core_write;
  logic         start;

  logic         control_copy;
  logic [4:0]   set_copy [16];
  logic         set_clock;
  logic         overrun;
  logic         core_in_reset;

  logic         transfer_request;
  logic         transfer_ack;
  logic         busy;
  logic [5:0]   transfer_address;
  logic [31:0]  transfer_data;
  logic         core_transfer_ack;

  logic         refresh_request;
  logic         refresh_seen;
  logic         core_refresh_request;
  logic [99:0]  snapshot;
  logic [3:0]   status_shadow;
  logic [31:0]  pencils_in_shadow;
  logic [31:0]  pencils_out_shadow;
  logic [31:0]  stalls_shadow;

  // framing and command decode
  // A data word is taken only right after a command, so words before the
  // first command after reset, and stray data words, are dropped. A command
  // that follows a command replaces the decode of the first one, which is
  // then forwarded without effect.
  assign command_word = ring_in_valid & ring_in_first;
  assign data_word = ring_in_valid & !ring_in_first & data_phase;

  always_ff @(posedge clk_ring) begin
    if (ring_reset)
      data_phase <= 1'b0;
    else if (ring_in_valid)
      data_phase <= ring_in_first;
  end

  always_ff @(posedge clk_ring) begin
    if (command_word) begin
      addressed <= ring_in_data[31:24] == 8'd0;
      write_command <= ring_in_data[23];
      address <= ring_in_data[7:0];
    end
  end

  assign read_hit = data_word & addressed & !write_command;
  assign write_hit = data_word & addressed & write_command;

  // register read
  always_comb begin
    read_value = '0;
    case (address)
      ADDRESS_ID: read_value = ksp_pkg::SLICE_ID;
      ADDRESS_CONTROL: read_value[0] = control_copy;
      ADDRESS_STATUS: read_value[3:0] = status_shadow;
      ADDRESS_PENCILS_IN: read_value = pencils_in_shadow;
      ADDRESS_PENCILS_OUT: read_value = pencils_out_shadow;
      ADDRESS_STALLS: read_value = stalls_shadow;
      ADDRESS_RING_STATUS: read_value[1:0] = {core_in_reset, overrun};
      default: begin
        if (set_address)
          read_value[4:0] = set_copy[address[3:0]];
      end
    endcase
  end

  // ring output stage
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
    end else begin
      ring_out_valid <= command_word | data_word;
      ring_out_first <= ring_in_first;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (command_word)
      ring_out_data <= {ring_in_data[31:24] - 8'd1, ring_in_data[23:0]};
    else if (read_hit)
      ring_out_data <= read_value;
    else
      ring_out_data <= ring_in_data;
  end

  // writes that go to the core
  assign set_address = address[7:4] == 4'h1;
  assign stage_address = address[7:3] == 5'b00100;
  assign core_address = (address == ADDRESS_CONTROL) | (address == ADDRESS_CLEAR) | set_address | stage_address | (address == ADDRESS_TABLE);
  assign core_write = write_hit & core_address;
  assign busy = transfer_request != transfer_ack;
  assign start = core_write & !core_in_reset & !busy;

  always_ff @(posedge clk_ring) begin
    if (ring_reset)
      transfer_request <= 1'b0;
    else if (start)
      transfer_request <= !transfer_request;
  end

  always_ff @(posedge clk_ring) begin
    if (start) begin
      transfer_address <= address[5:0];
      transfer_data <= ring_in_data;
    end
  end

  ksp_sync u_transfer_ack_sync (
    .clk      (clk_ring),
    .reset    (ring_reset),
    .data_in  (core_transfer_ack),
    .data_out (transfer_ack)
  );

  // ring-side registers
  always_ff @(posedge clk_ring) begin
    if (ring_reset) begin
      control_copy <= 1'b0;
      overrun <= 1'b0;
    end else begin
      if (start & (address == ADDRESS_CONTROL))
        control_copy <= ring_in_data[0];
      if (core_write & !core_in_reset & busy)
        overrun <= 1'b1;
      else if (write_hit & (address == ADDRESS_RING_STATUS) & ring_in_data[0])
        overrun <= 1'b0;
    end
  end

  ksp_clock_gate u_set_gate (
    .clk         (clk_ring),
    .enable      (ring_reset | (start & set_address)),
    .test_enable (scan_mode),
    .gated_clk   (set_clock)
  );

  always_ff @(posedge set_clock) begin
    for (int i = 0; i < 16; i++) begin
      if (ring_reset)
        set_copy[i] <= '0;
      else if (start & set_address & (address[3:0] == 4'(i)))
        set_copy[i] <= ring_in_data[4:0];
    end
  end

  // core reset seen from the ring
  ksp_sync u_core_reset_sync (
    .clk      (clk_ring),
    .reset    (1'b0),
    .data_in  (core_reset),
    .data_out (core_in_reset)
  );

  // shadows of the core registers
  ksp_sync u_refresh_sync (
    .clk      (clk_ring),
    .reset    (ring_reset),
    .data_in  (core_refresh_request),
    .data_out (refresh_request)
  );

  always_ff @(posedge clk_ring) begin
    if (ring_reset)
      refresh_seen <= 1'b0;
    else
      refresh_seen <= refresh_request;
  end

  always_ff @(posedge clk_ring) begin
    if (ring_reset | core_in_reset) begin
      status_shadow <= '0;
      pencils_in_shadow <= '0;
      pencils_out_shadow <= '0;
      stalls_shadow <= '0;
    end else if (refresh_request != refresh_seen) begin
      status_shadow <= snapshot[99:96];
      pencils_in_shadow <= snapshot[95:64];
      pencils_out_shadow <= snapshot[63:32];
      stalls_shadow <= snapshot[31:0];
    end
  end

  // core side
  ksp_ring_registers u_registers (
    .clk              (clk_core),
    .reset            (core_reset),
    .scan_mode        (scan_mode),
    .ring_reset       (ring_reset),
    .transfer_request (transfer_request),
    .transfer_address (transfer_address),
    .transfer_data    (transfer_data),
    .transfer_ack     (core_transfer_ack),
    .refresh_request  (core_refresh_request),
    .refresh_ack      (refresh_seen),
    .snapshot         (snapshot),
    .packet_accepted  (packet_accepted),
    .packet_error     (packet_error),
    .packet_sent      (packet_sent),
    .conflict_stall   (conflict_stall),
    .drained          (drained),
    .holding          (holding),
    .hold             (hold),
    .set_config       (set_config),
    .table_write      (table_write),
    .table_select     (table_select),
    .table_address    (table_address),
    .table_data       (table_data)
  );

endmodule
