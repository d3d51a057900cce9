module ksp_ring_registers (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,
  input  logic         ring_reset,

  input  logic         transfer_request,
  input  logic [5:0]   transfer_address,
  input  logic [31:0]  transfer_data,
  output logic         transfer_ack,

  output logic         refresh_request,
  input  logic         refresh_ack,
  output logic [99:0]  snapshot,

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

  logic         request_sync;
  logic         transfer_seen;
  logic         ring_in_reset;
  logic         apply;
  logic         write_control;
  logic         write_clear;
  logic         write_set;
  logic         write_stage;
  logic         write_table;

  logic         table_error;
  logic         packet_error_flag;
  logic [31:0]  pencils_in;
  logic [31:0]  pencils_out;
  logic [31:0]  stalls;

  logic         ack_sync;
  logic         launch;

  // ring-to-core transfer
  // The acknowledge follows the request in every cycle. While either side is
  // in reset a change is taken without a write, which cancels it and leaves
  // the two toggles equal when both sides run again.
  ksp_sync u_transfer_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (transfer_request),
    .data_out (request_sync)
  );

  ksp_sync u_ring_reset_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (ring_reset),
    .data_out (ring_in_reset)
  );

  always_ff @(posedge clk) begin
    transfer_seen <= request_sync;
  end

  assign transfer_ack = transfer_seen;
  assign apply = (request_sync != transfer_seen) & !reset & !ring_in_reset;

  assign write_control = apply & (transfer_address == 6'h01);
  assign write_clear = apply & (transfer_address == 6'h03);
  assign write_set = apply & (transfer_address[5:4] == 2'b01);
  assign write_stage = apply & (transfer_address[5:3] == 3'b100);
  assign write_table = apply & (transfer_address == 6'h28);

  // control and sets
  always_ff @(posedge clk) begin
    if (reset) begin
      hold <= 1'b0;
      set_config <= '0;
    end else begin
      if (write_control)
        hold <= transfer_data[0];
      for (int i = 0; i < 16; i++) begin
        if (write_set & (transfer_address[3:0] == 4'(i)))
          set_config[5*i +: 5] <= transfer_data[4:0];
      end
    end
  end

  // table staging
  for (genvar i = 0; i < 8; i++) begin : g_stage
    logic        stage_clock;
    logic [31:0] stage_word;

    ksp_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (reset | (write_stage & (transfer_address[2:0] == 3'(i)))),
      .test_enable (scan_mode),
      .gated_clk   (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      if (reset)
        stage_word <= '0;
      else
        stage_word <= transfer_data;
    end

    assign table_data[32*i +: 32] = stage_word;
  end

  // table write
  always_ff @(posedge clk) begin
    if (reset)
      table_write <= 1'b0;
    else
      table_write <= write_table & drained;
  end

  always_ff @(posedge clk) begin
    if (write_table) begin
      table_select <= transfer_data[8];
      table_address <= transfer_data[5:0];
    end
  end

  // status and counters
  always_ff @(posedge clk) begin
    if (reset) begin
      table_error <= 1'b0;
      packet_error_flag <= 1'b0;
      pencils_in <= '0;
      pencils_out <= '0;
      stalls <= '0;
    end else begin
      table_error <= (table_error & !(write_clear & transfer_data[2])) | (write_table & !drained);
      packet_error_flag <= (packet_error_flag & !(write_clear & transfer_data[3])) | packet_error;
      pencils_in <= pencils_in + 32'(packet_accepted);
      pencils_out <= pencils_out + 32'(packet_sent);
      stalls <= stalls + 32'(conflict_stall);
    end
  end

  // core-to-ring refresh
  // The acknowledge synchronizer is not reset with the core, so a refresh
  // that was in flight at the reset is still acknowledged before the
  // snapshot changes again. While the ring side is in reset its acknowledge
  // stands at 0, so the request is cleared and the snapshot retaken in every
  // cycle, and the first refresh after the ring reset carries present values.
  ksp_sync u_refresh_ack_sync (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (refresh_ack),
    .data_out (ack_sync)
  );

  assign launch = ack_sync == refresh_request;

  always_ff @(posedge clk) begin
    if (reset | ring_in_reset)
      refresh_request <= 1'b0;
    else if (launch)
      refresh_request <= !refresh_request;
  end

  always_ff @(posedge clk) begin
    if ((launch | ring_in_reset) & !reset)
      snapshot <= {packet_error_flag, table_error, holding, drained, pencils_in, pencils_out, stalls};
  end

endmodule
