module ksp_slice #(
  parameter int LANES = 4
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         clk_ring,
  input  logic         rst_ring_n,

  input  logic         noc_in_valid,
  output logic         noc_in_ready,
  input  logic [127:0] noc_in_data,
  input  logic         noc_in_first,
  input  logic         noc_in_last,

  output logic         noc_out_valid,
  input  logic         noc_out_ready,
  output logic [127:0] noc_out_data,
  output logic         noc_out_first,
  output logic         noc_out_last,

  input  logic [511:0] ft_in_data,
  input  logic [31:0]  ft_in_ctrl,
  output logic [511:0] ft_out_data,
  output logic [31:0]  ft_out_ctrl,

  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_first,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_first,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic         core_synchronized;
  logic         fab_synchronized;
  logic         ring_synchronized;
  logic         core_reset;
  logic         fab_reset;
  logic         ring_reset;

  logic         ingress_ready;
  logic         egress_valid;
  logic         node_valid;

  logic         event_valid;
  logic         event_swap;
  logic         event_slot;
  logic [2:0]   event_pass;
  logic [3:0]   event_index;
  logic         event_unload;
  logic         event_load;
  logic         event_load_ct;
  logic [7:0]   event_load_exp;
  logic [3:0]   event_load_set;
  logic         engine_busy;

  logic         unload_valid;
  logic         unload_first;
  logic [127:0] unload_data;
  logic [7:0]   unload_exp;
  logic [127:0] load_noc_data;
  logic [127:0] load_ct_data;

  logic         pair_ready;
  logic [7:0]   header_exp;
  logic [3:0]   header_xset;
  logic [3:0]   header_yset;
  logic [7:0]   header_tag;
  logic         header_take;
  logic         beat_reserve;
  logic         holding;

  logic         egress_space;
  logic         egress_reserve;
  logic         egress_first;
  logic [5:0]   egress_column;
  logic [7:0]   egress_tag;
  logic [3:0]   egress_xset;
  logic [3:0]   egress_yset;

  logic         ct_read;
  logic         ct_read_half;
  logic [4:0]   ct_read_pair;
  logic [3:0]   ct_read_beat;
  logic [3:0]   ct_read_rotation;
  logic         ct_read_parity;
  logic         ct_write;
  logic [5:0]   ct_write_row;
  logic [3:0]   ct_write_beat;
  logic [3:0]   ct_write_rotation;
  logic         ct_write_parity;
  logic [15:0]  ct_exp_max;

  logic         packet_accepted;
  logic         packet_error;
  logic         packet_sent;
  logic         conflict_stall;
  logic         drained;
  logic         hold;
  logic [79:0]  set_config;
  logic         table_write;
  logic         table_select;
  logic [5:0]   table_address;
  logic [255:0] table_data;

  // reset release
  // In scan mode the reset inputs bypass the synchronizers.
  ksp_sync u_reset_sync_core (
    .clk      (clk_core),
    .reset    (1'b0),
    .data_in  (rst_core_n),
    .data_out (core_synchronized)
  );

  ksp_sync u_reset_sync_fab (
    .clk      (clk_fab),
    .reset    (1'b0),
    .data_in  (rst_fab_n),
    .data_out (fab_synchronized)
  );

  ksp_sync u_reset_sync_ring (
    .clk      (clk_ring),
    .reset    (1'b0),
    .data_in  (rst_ring_n),
    .data_out (ring_synchronized)
  );

  assign core_reset = scan_mode ? !rst_core_n : !core_synchronized;
  assign fab_reset = scan_mode ? !rst_fab_n : !fab_synchronized;
  assign ring_reset = scan_mode ? !rst_ring_n : !ring_synchronized;

  // handshakes fall with the reset inputs
  // The units see the same gated handshakes as the pins, so no beat moves on
  // one side only in the cycles before the synchronized reset arrives, and no
  // ring word is taken while the ring reset input is low.
  assign noc_in_ready = ingress_ready & rst_core_n;
  assign noc_out_valid = egress_valid & rst_core_n;
  assign ring_out_valid = node_valid & rst_ring_n;

  // chains are stitched after synthesis
  assign scan_out = '0;

  ksp_ingress u_ingress (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_mode       (scan_mode),
    .noc_in_valid    (noc_in_valid & rst_core_n),
    .noc_in_ready    (ingress_ready),
    .noc_in_data     (noc_in_data),
    .noc_in_first    (noc_in_first),
    .noc_in_last     (noc_in_last),
    .hold            (hold),
    .holding         (holding),
    .pair_ready      (pair_ready),
    .header_exp      (header_exp),
    .header_xset     (header_xset),
    .header_yset     (header_yset),
    .header_tag      (header_tag),
    .header_take     (header_take),
    .beat_reserve    (beat_reserve),
    .load_noc_data   (load_noc_data),
    .packet_accepted (packet_accepted),
    .packet_error    (packet_error)
  );

  ksp_egress u_egress (
    .clk            (clk_core),
    .reset          (core_reset),
    .noc_out_valid  (egress_valid),
    .noc_out_ready  (noc_out_ready & rst_core_n),
    .noc_out_data   (noc_out_data),
    .noc_out_first  (noc_out_first),
    .noc_out_last   (noc_out_last),
    .egress_space   (egress_space),
    .egress_reserve (egress_reserve),
    .egress_first   (egress_first),
    .egress_column  (egress_column),
    .egress_tag     (egress_tag),
    .egress_xset    (egress_xset),
    .egress_yset    (egress_yset),
    .unload_valid   (unload_valid),
    .unload_first   (unload_first),
    .unload_data    (unload_data),
    .unload_exp     (unload_exp),
    .packet_sent    (packet_sent)
  );

  ksp_sequencer u_sequencer (
    .clk               (clk_core),
    .reset             (core_reset),
    .event_valid       (event_valid),
    .event_swap        (event_swap),
    .event_slot        (event_slot),
    .event_pass        (event_pass),
    .event_index       (event_index),
    .event_unload      (event_unload),
    .event_load        (event_load),
    .event_load_ct     (event_load_ct),
    .event_load_exp    (event_load_exp),
    .event_load_set    (event_load_set),
    .engine_busy       (engine_busy),
    .pair_ready        (pair_ready),
    .header_exp        (header_exp),
    .header_xset       (header_xset),
    .header_yset       (header_yset),
    .header_tag        (header_tag),
    .header_take       (header_take),
    .beat_reserve      (beat_reserve),
    .holding           (holding),
    .egress_space      (egress_space),
    .egress_reserve    (egress_reserve),
    .egress_first      (egress_first),
    .egress_column     (egress_column),
    .egress_tag        (egress_tag),
    .egress_xset       (egress_xset),
    .egress_yset       (egress_yset),
    .ct_read           (ct_read),
    .ct_read_half      (ct_read_half),
    .ct_read_pair      (ct_read_pair),
    .ct_read_beat      (ct_read_beat),
    .ct_read_rotation  (ct_read_rotation),
    .ct_read_parity    (ct_read_parity),
    .ct_write          (ct_write),
    .ct_write_row      (ct_write_row),
    .ct_write_beat     (ct_write_beat),
    .ct_write_rotation (ct_write_rotation),
    .ct_write_parity   (ct_write_parity),
    .ct_exp_max        (ct_exp_max),
    .conflict_stall    (conflict_stall),
    .drained           (drained)
  );

  ksp_fft_engine #(
    .LANES (LANES)
  ) u_fft_engine (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_mode      (scan_mode),
    .event_valid    (event_valid),
    .event_swap     (event_swap),
    .event_slot     (event_slot),
    .event_pass     (event_pass),
    .event_index    (event_index),
    .event_unload   (event_unload),
    .event_load     (event_load),
    .event_load_ct  (event_load_ct),
    .event_load_exp (event_load_exp),
    .event_load_set (event_load_set),
    .unload_valid   (unload_valid),
    .unload_first   (unload_first),
    .unload_data    (unload_data),
    .unload_exp     (unload_exp),
    .load_noc_data  (load_noc_data),
    .load_ct_data   (load_ct_data),
    .set_config     (set_config),
    .table_write    (table_write),
    .table_select   (table_select),
    .table_address  (table_address),
    .table_data     (table_data),
    .engine_busy    (engine_busy)
  );

  ksp_corner_turn u_corner_turn (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_mode         (scan_mode),
    .ct_read           (ct_read),
    .ct_read_half      (ct_read_half),
    .ct_read_pair      (ct_read_pair),
    .ct_read_beat      (ct_read_beat),
    .ct_read_rotation  (ct_read_rotation),
    .ct_read_parity    (ct_read_parity),
    .ct_write          (ct_write),
    .ct_write_row      (ct_write_row),
    .ct_write_beat     (ct_write_beat),
    .ct_write_rotation (ct_write_rotation),
    .ct_write_parity   (ct_write_parity),
    .unload_valid      (unload_valid),
    .unload_first      (unload_first),
    .unload_data       (unload_data),
    .unload_exp        (unload_exp),
    .load_ct_data      (load_ct_data),
    .ct_exp_max        (ct_exp_max)
  );

  ksp_ring_node u_ring_node (
    .clk_ring        (clk_ring),
    .ring_reset      (ring_reset),
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .scan_mode       (scan_mode),
    .ring_in_valid   (ring_in_valid & rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_first   (ring_in_first),
    .ring_out_valid  (node_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_first  (ring_out_first),
    .packet_accepted (packet_accepted),
    .packet_error    (packet_error),
    .packet_sent     (packet_sent),
    .conflict_stall  (conflict_stall),
    .drained         (drained),
    .holding         (holding),
    .hold            (hold),
    .set_config      (set_config),
    .table_write     (table_write),
    .table_select    (table_select),
    .table_address   (table_address),
    .table_data      (table_data)
  );

  ksp_feedthrough u_feedthrough (
    .clk         (clk_fab),
    .reset       (fab_reset),
    .ft_in_data  (ft_in_data),
    .ft_in_ctrl  (ft_in_ctrl),
    .ft_out_data (ft_out_data),
    .ft_out_ctrl (ft_out_ctrl)
  );

endmodule
