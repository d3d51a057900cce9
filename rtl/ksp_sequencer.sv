module ksp_sequencer (
  input  logic        clk,
  input  logic        reset,

  output logic        event_valid,
  output logic        event_swap,
  output logic        event_slot,
  output logic [2:0]  event_pass,
  output logic [3:0]  event_index,
  output logic        event_unload,
  output logic        event_load,
  output logic        event_load_ct,
  output logic [7:0]  event_load_exp,
  output logic [3:0]  event_load_set,
  input  logic        engine_busy,

  input  logic        pair_ready,
  input  logic [7:0]  header_exp,
  input  logic [3:0]  header_xset,
  input  logic [3:0]  header_yset,
  input  logic [7:0]  header_tag,
  output logic        header_take,
  output logic        beat_reserve,
  input  logic        holding,

  input  logic        egress_space,
  output logic        egress_reserve,
  output logic        egress_first,
  output logic [5:0]  egress_column,
  output logic [7:0]  egress_tag,
  output logic [3:0]  egress_xset,
  output logic [3:0]  egress_yset,

  output logic        ct_read,
  output logic        ct_read_half,
  output logic [4:0]  ct_read_pair,
  output logic [3:0]  ct_read_beat,
  output logic [3:0]  ct_read_rotation,
  output logic        ct_read_parity,
  output logic        ct_write,
  output logic [5:0]  ct_write_row,
  output logic [3:0]  ct_write_beat,
  output logic [3:0]  ct_write_rotation,
  output logic        ct_write_parity,
  input  logic [15:0] ct_exp_max,

  output logic        conflict_stall,
  output logic        drained
);

  localparam logic [5:0] PAIRS = 6'd32;
  localparam logic [7:0] LAST_PASS_STEP = 8'd159;

  typedef enum logic [1:0] {
    SELECT,
    SWAP,
    PASS
  } phase_t;

  function automatic logic [2:0] bank_of(input logic [5:0] row, input logic [4:0] pair, input logic [3:0] rotation);
    bank_of = ksp_pkg::ct_bank(ksp_pkg::ct_physical({row, pair}, rotation));
  endfunction

  phase_t phase;
  logic [7:0] step;

  // planes in the corner-turn
  logic read_valid;
  logic [5:0] read_count;
  logic [3:0] read_rotation;
  logic read_parity;
  logic [7:0] read_tag;
  logic [3:0] read_xset;
  logic [3:0] read_yset;

  logic [5:0] write_count;
  logic [5:0] write_done;
  logic [3:0] write_rotation;
  logic write_parity;
  logic [7:0] write_tag;
  logic [3:0] write_xset;
  logic [3:0] write_yset;

  // resident pair and the pair coming in
  logic resident_valid;
  logic resident_y;
  logic [4:0] resident_pair;
  logic [3:0] resident_rotation;
  logic resident_parity;
  logic [7:0] resident_tag;
  logic [3:0] resident_xset;
  logic [3:0] resident_yset;

  logic incoming_y;
  logic [4:0] incoming_pair;
  logic [3:0] incoming_rotation;
  logic incoming_parity;
  logic [7:0] incoming_tag;
  logic [3:0] incoming_xset;
  logic [3:0] incoming_yset;

  logic swap_unload;
  logic swap_load;

  logic promote;
  logic x_ready;
  logic y_ready;
  logic select;

  logic [4:0] beat;
  logic slot;
  logic [3:0] index;
  logic noc_load;
  logic ct_load;
  logic noc_unload;
  logic ct_unload;
  logic conflict;
  logic beat_ready;
  logic issue;
  logic last_beat;
  logic pass_issue;
  logic [3:0] pass_slot;

  logic [4:0] next_beat;
  logic [1:0][2:0] next_write_bank;
  logic [1:0][2:0] write_bank;
  logic [3:0][2:0] issued_read_bank;
  logic history_valid [1:2];
  logic [3:0][2:0] history_bank_1;
  logic [3:0][2:0] history_bank_2;

  // pair readiness
  assign promote = (write_done == PAIRS) & (!read_valid | (read_count == PAIRS));
  assign x_ready = pair_ready & (write_count != PAIRS) & (!read_valid | (read_count > write_count));
  assign y_ready = read_valid & (read_count != PAIRS);
  assign select = (phase == SELECT) & !promote;

  // swap beat
  assign beat = step[4:0];
  assign slot = beat[4];
  assign index = beat[3:0];
  assign noc_load = swap_load & !incoming_y;
  assign ct_load = swap_load & incoming_y;
  assign noc_unload = swap_unload & resident_y;
  assign ct_unload = swap_unload & !resident_y;

  // A write meets the reads of the beat issued three cycles earlier, since
  // writes are driven four and reads seven cycles after their beat.
  always_comb begin
    conflict = 1'b0;
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < 4; r++) begin
        if (write_bank[w] == history_bank_2[r])
          conflict = 1'b1;
      end
    end
    conflict = conflict & ct_unload & history_valid[2];
  end

  // an x pair is complete in the ingress before it is selected
  assign beat_ready = (!noc_unload | egress_space) & !conflict;
  assign issue = (phase == SWAP) & beat_ready;
  assign last_beat = beat == 5'd31;

  // pass slot
  assign pass_issue = phase == PASS;
  assign pass_slot = step[7:4];

  // schedule
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= SELECT;
      step <= '0;
    end else begin
      case (phase)
        SELECT: begin
          step <= '0;
          if (select & (resident_valid | x_ready | y_ready))
            phase <= SWAP;
        end
        SWAP: begin
          if (issue) begin
            step <= last_beat ? '0 : step + 8'd1;
            if (last_beat & swap_load)
              phase <= PASS;
            else if (last_beat)
              phase <= SELECT;
          end
        end
        default: begin
          step <= step + 8'd1;
          if (step == LAST_PASS_STEP)
            phase <= SELECT;
        end
      endcase
    end
  end

  // pair selection, x pairs first
  always_ff @(posedge clk) begin
    if (select) begin
      swap_unload <= resident_valid;
      swap_load <= x_ready | y_ready;
      incoming_y <= !x_ready;
      if (x_ready) begin
        incoming_pair <= write_count[4:0];
        incoming_rotation <= write_rotation;
        incoming_parity <= write_parity;
      end else begin
        incoming_pair <= read_count[4:0];
        incoming_rotation <= read_rotation;
        incoming_parity <= read_parity;
      end
      incoming_tag <= read_tag;
      incoming_xset <= read_xset;
      incoming_yset <= read_yset;
    end
  end

  // resident pair
  always_ff @(posedge clk) begin
    if (reset)
      resident_valid <= 1'b0;
    else if (issue & last_beat)
      resident_valid <= swap_load;
  end

  always_ff @(posedge clk) begin
    if (issue & last_beat) begin
      resident_y <= incoming_y;
      resident_pair <= incoming_pair;
      resident_rotation <= incoming_rotation;
      resident_parity <= incoming_parity;
      resident_tag <= incoming_tag;
      resident_xset <= incoming_xset;
      resident_yset <= incoming_yset;
    end
  end

  // read plane
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_count <= '0;
    end else if ((phase == SELECT) & promote) begin
      read_valid <= 1'b1;
      read_count <= '0;
    end else if (select & !x_ready & y_ready) begin
      read_count <= read_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == SELECT) & promote) begin
      read_rotation <= write_rotation;
      read_parity <= write_parity;
      read_tag <= write_tag;
      read_xset <= write_xset;
      read_yset <= write_yset;
    end
  end

  // write plane
  always_ff @(posedge clk) begin
    if (reset) begin
      write_count <= '0;
      write_done <= '0;
      write_rotation <= '0;
      write_parity <= 1'b0;
    end else if ((phase == SELECT) & promote) begin
      write_count <= '0;
      write_done <= '0;
      write_rotation <= (write_rotation == 4'd10) ? 4'd0 : write_rotation + 4'd1;
      write_parity <= !write_parity;
    end else begin
      if (select & x_ready)
        write_count <= write_count + 6'd1;
      if (issue & last_beat & ct_unload)
        write_done <= write_done + 6'd1;
    end
  end

  // the header of row 0 names the plane
  always_ff @(posedge clk) begin
    if (issue & noc_load & (beat == 5'd0) & (incoming_pair == 5'd0)) begin
      write_tag <= header_tag;
      write_xset <= header_xset;
      write_yset <= header_yset;
    end
  end

  // write banks of the beat to be issued next
  assign next_beat = (phase == SWAP) ? beat + 5'd1 : 5'd0;

  always_comb begin
    for (int w = 0; w < 2; w++)
      next_write_bank[w] = bank_of({resident_pair, next_beat[4]}, {next_beat[3:0], w[0]}, resident_rotation);
  end

  always_ff @(posedge clk) begin
    if ((phase != SWAP) | issue)
      write_bank <= next_write_bank;
  end

  // read banks of the beats issued one and two cycles ago
  always_comb begin
    for (int r = 0; r < 4; r++)
      issued_read_bank[r] = bank_of({ct_read_beat, r[1:0]}, ct_read_pair, ct_read_rotation);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid[1] <= 1'b0;
      history_valid[2] <= 1'b0;
    end else begin
      history_valid[1] <= ct_read;
      history_valid[2] <= history_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    history_bank_1 <= issued_read_bank;
    history_bank_2 <= history_bank_1;
  end

  // event and stream outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      event_valid <= 1'b0;
      header_take <= 1'b0;
      beat_reserve <= 1'b0;
      egress_reserve <= 1'b0;
      ct_read <= 1'b0;
      ct_write <= 1'b0;
      conflict_stall <= 1'b0;
      drained <= 1'b0;
    end else begin
      event_valid <= issue | pass_issue;
      header_take <= issue & noc_load & (index == 4'd0);
      beat_reserve <= issue & noc_load;
      egress_reserve <= issue & noc_unload;
      ct_read <= issue & ct_load;
      ct_write <= issue & ct_unload;
      conflict_stall <= (phase == SWAP) & conflict;
      drained <= holding & select & !x_ready & !y_ready & !resident_valid & !event_valid & !engine_busy;
    end
  end

  always_ff @(posedge clk) begin
    event_swap <= !pass_issue;
    event_slot <= pass_issue ? pass_slot[0] : slot;
    event_pass <= pass_slot[3:1];
    event_index <= index;
    event_unload <= swap_unload & !pass_issue;
    event_load <= swap_load & !pass_issue;
    event_load_ct <= incoming_y;
    event_load_exp <= !incoming_y ? header_exp : incoming_parity ? ct_exp_max[15:8] : ct_exp_max[7:0];
    event_load_set <= incoming_y ? incoming_yset : header_xset;

    egress_first <= index == 4'd0;
    egress_column <= {resident_pair, slot};
    egress_tag <= resident_tag;
    egress_xset <= resident_xset;
    egress_yset <= resident_yset;

    ct_read_half <= slot;
    ct_read_pair <= incoming_pair;
    ct_read_beat <= index;
    ct_read_rotation <= incoming_rotation;
    ct_read_parity <= incoming_parity;

    ct_write_row <= {resident_pair, slot};
    ct_write_beat <= index;
    ct_write_rotation <= resident_rotation;
    ct_write_parity <= resident_parity;
  end

endmodule
