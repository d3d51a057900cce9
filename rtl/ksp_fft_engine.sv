module ksp_fft_engine
  import ksp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  // events from the sequencer
  input  logic         event_valid,
  input  logic         event_swap,
  input  logic         event_slot,
  input  logic [2:0]   event_pass,
  input  logic [3:0]   event_index,
  input  logic         event_unload,
  input  logic         event_load,
  input  logic         event_load_ct,
  input  logic [7:0]   event_load_exp,
  input  logic [3:0]   event_load_set,

  // beats
  output logic         unload_valid,
  output logic         unload_first,
  output logic [127:0] unload_data,
  output logic [7:0]   unload_exp,
  input  logic [127:0] load_noc_data,
  input  logic [127:0] load_ct_data,

  // sets and tables
  input  logic [79:0]  set_config,
  input  logic         table_write,
  input  logic         table_select,
  input  logic [5:0]   table_address,
  input  logic [255:0] table_data,

  output logic         engine_busy
);

  if (LANES != 4) begin : g_lanes_unsupported
    // a zero-size array stops elaboration, because only four lanes are built
    logic lanes_supported [LANES == 4 ? 1 : 0];
  end

  localparam logic [2:0] PASS_F1 = 3'd0;
  localparam logic [2:0] PASS_F2 = 3'd1;
  localparam logic [2:0] PASS_MIDDLE = 3'd2;
  localparam logic [2:0] PASS_I2 = 3'd3;
  localparam logic [2:0] PASS_I3 = 3'd4;

  typedef struct packed {
    logic       swap;
    logic       slot;
    logic [2:0] pass;
    logic [3:0] index;
    logic       unload;
    logic       load;
    logic       load_ct;
  } event_t;

  // position j of a butterfly or beat lies in macro (j + rotation) mod 4
  function automatic logic [1:0] rotation(input logic [3:0] index);
    rotation = index[3:2] + index[1:0];
  endfunction

  function automatic logic [3:0][4:0] buffer_address(input event_t step);
    logic [1:0] position;
    for (int m = 0; m < 4; m++) begin
      position = 2'(m) - rotation(step.index);
      if (step.swap || step.pass == PASS_MIDDLE) begin
        buffer_address[m] = {step.slot, step.index};
      end else if (step.pass == PASS_F1 || step.pass == PASS_I3) begin
        buffer_address[m] = {step.slot, position, step.index[3:2]};
      end else begin
        buffer_address[m] = {step.slot, step.index[3:2], position};
      end
    end
  endfunction

  function automatic logic [39:0] scale(input logic [45:0] word, input logic [1:0] shift);
    scale = {20'(signed'(word[39:20]) >>> shift), 20'(signed'(word[19:0]) >>> shift)};
  endfunction

  function automatic logic [15:0] round_part(input logic [19:0] part);
    logic [16:0] rounded;
    rounded = {part[19], part[19:4]} + 17'(part[3]);
    round_part = rounded == 17'h08000 ? 16'h7fff : rounded[15:0];
  endfunction

  function automatic logic [31:0] round_sample(input logic [39:0] sample);
    round_sample = {round_part(sample[39:20]), round_part(sample[19:0])};
  endfunction

  function automatic logic [19:0] widen(input logic [15:0] part);
    widen = {{2{part[15]}}, part, 2'b00};
  endfunction

  function automatic logic [7:0] saturate(input logic [9:0] value);
    if (signed'(value) > 10'sd127) begin
      saturate = 8'h7f;
    end else if (signed'(value) < -10'sd128) begin
      saturate = 8'h80;
    end else begin
      saturate = value[7:0];
    end
  endfunction

  // clock gate and event pipeline
  logic [12:1]   stage_valid;
  event_t [12:1] stage_event;
  event_t        issued;
  logic          scale_busy;
  logic          gated_clk;

  assign issued = {event_swap, event_slot, event_pass, event_index, event_unload, event_load, event_load_ct};
  assign engine_busy = event_valid || stage_valid != '0 || scale_busy;

  ksp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (engine_busy || reset),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[11:1], event_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    stage_event[1] <= issued;
    for (int k = 2; k <= 12; k++) begin
      stage_event[k] <= stage_event[k - 1];
    end
  end

  // work buffer
  logic             buffer_read;
  logic             buffer_write;
  logic [3:0][4:0]  read_address;
  logic [3:0][45:0] read_word;
  logic [3:0][4:0]  write_address;
  logic [3:0][39:0] write_sample;

  assign buffer_read = event_valid && (!event_swap || event_unload);
  assign read_address = buffer_address(issued);
  assign buffer_write = stage_valid[12] && (!stage_event[12].swap || stage_event[12].load);

  for (genvar m = 0; m < 4; m++) begin : g_work_buffer
    ksp_regfile_1r1w u_work_buffer (
      .clk           (clk),
      .read_enable   (buffer_read),
      .read_address  (read_address[m]),
      .read_data     (read_word[m]),
      .write_enable  (buffer_write),
      .write_address (write_address[m]),
      .write_data    ({6'b0, write_sample[m]})
    );
  end

  // block scaling
  logic [1:0][1:0] slot_shift;

  ksp_block_scale u_block_scale (
    .clk            (gated_clk),
    .reset          (reset),
    .measure_valid  (buffer_write),
    .measure_slot   (stage_event[12].slot),
    .measure_first  (stage_event[12].index == 4'd0),
    .measure_sample (write_sample),
    .decide         (event_valid && !event_swap && event_index == 4'd0),
    .decide_slot    (event_slot),
    .decide_middle  (event_pass == PASS_MIDDLE),
    .shift          (slot_shift),
    .busy           (scale_busy)
  );

  // t+1: reorder by position and shift
  logic [1:0]       rotation_1;
  logic [1:0]       shift_1;
  logic [3:0][39:0] sample_2;

  assign rotation_1 = rotation(stage_event[1].index);
  assign shift_1 = stage_event[1].swap ? 2'd0 : slot_shift[stage_event[1].slot];

  always_ff @(posedge gated_clk) begin
    for (int j = 0; j < 4; j++) begin
      sample_2[j] <= scale(read_word[2'(j) + rotation_1], shift_1);
    end
  end

  // t+1: exponent, set and odd flag of each slot
  logic [15:0][4:0] set_field;
  logic [1:0][9:0]  accumulator;
  logic [1:0][3:0]  slot_set;
  logic [1:0]       slot_odd;
  logic [7:0]       load_exponent_1;
  logic [3:0]       load_set_1;
  logic             first_1;
  logic [4:0]       set_entry_1;
  logic [9:0]       increment_1;
  logic [7:0]       exponent_1;
  logic [7:0]       exponent_hold;
  logic [7:0]       exponent_2;

  assign set_field = set_config;
  assign first_1 = stage_event[1].index == 4'd0;
  assign set_entry_1 = set_field[slot_set[stage_event[1].slot]];
  assign increment_1 = 10'(shift_1) + (stage_event[1].pass == PASS_MIDDLE ? 10'(signed'(set_entry_1[3:0])) : 10'd0);
  assign exponent_1 = saturate(accumulator[stage_event[1].slot] - 10'd4);

  always_ff @(posedge gated_clk) begin
    load_exponent_1 <= event_load_exp;
    load_set_1 <= event_load_set;
  end

  always_ff @(posedge gated_clk) begin
    if (stage_valid[1] && first_1) begin
      if (stage_event[1].swap) begin
        if (stage_event[1].load) begin
          accumulator[stage_event[1].slot] <= 10'(signed'(load_exponent_1));
          slot_set[stage_event[1].slot] <= load_set_1;
        end
        if (stage_event[1].unload) begin
          exponent_hold <= exponent_1;
        end
      end else begin
        accumulator[stage_event[1].slot] <= accumulator[stage_event[1].slot] + increment_1;
        if (stage_event[1].pass == PASS_MIDDLE) begin
          slot_odd[stage_event[1].slot] <= set_entry_1[4];
        end
      end
    end
    exponent_2 <= first_1 ? exponent_1 : exponent_hold;
  end

  // t+2: unload
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      unload_valid <= 1'b0;
    end else begin
      unload_valid <= stage_valid[2] && stage_event[2].swap && stage_event[2].unload;
    end
  end

  always_ff @(posedge gated_clk) begin
    unload_first <= stage_event[2].index == 4'd0;
    unload_exp <= exponent_2;
    for (int i = 0; i < 4; i++) begin
      unload_data[32 * i +: 32] <= round_sample(sample_2[i]);
    end
  end

  // t+2: table reads, with a table write taking the port
  logic         twiddle_write;
  logic         coefficient_write;
  logic         twiddle_read_2;
  logic         coefficient_read_2;
  logic [5:0]   twiddle_address_2;
  logic [5:0]   coefficient_address_2;
  logic [255:0] twiddle_word_3;
  logic [255:0] coefficient_word_3;

  assign twiddle_write = table_write && !table_select;
  assign coefficient_write = table_write && table_select;
  assign twiddle_read_2 = stage_valid[2] && !stage_event[2].swap && stage_event[2].pass != PASS_MIDDLE;
  assign coefficient_read_2 = stage_valid[2] && !stage_event[2].swap && stage_event[2].pass == PASS_MIDDLE;
  assign twiddle_address_2 = {2'b00, stage_event[2].pass == PASS_F2 || stage_event[2].pass == PASS_I2, stage_event[2].index[3:1]};
  assign coefficient_address_2 = {slot_set[stage_event[2].slot], stage_event[2].index[1:0]};

  ksp_sram_sp #(
    .WORDS (64),
    .BITS  (256)
  ) u_twiddle (
    .clk        (clk),
    .enable     (twiddle_write || twiddle_read_2),
    .write      (twiddle_write),
    .address    (twiddle_write ? table_address : twiddle_address_2),
    .write_data (table_data),
    .read_data  (twiddle_word_3)
  );

  ksp_sram_sp #(
    .WORDS (64),
    .BITS  (256)
  ) u_coefficient (
    .clk        (clk),
    .enable     (coefficient_write || coefficient_read_2),
    .write      (coefficient_write),
    .address    (coefficient_write ? table_address : coefficient_address_2),
    .write_data (table_data),
    .read_data  (coefficient_word_3)
  );

  // t+3: table fields beside the multipliers
  logic [95:0] twiddle_4;
  logic [63:0] coefficient_4;

  always_ff @(posedge gated_clk) begin
    twiddle_4 <= stage_event[3].index[0] ? twiddle_word_3[191:96] : twiddle_word_3[95:0];
    coefficient_4 <= coefficient_word_3[64 * stage_event[3].index[3:2] +: 64];
  end

  // t+2 and t+3: forward butterfly
  logic [3:0][39:0] sample_4;

  ksp_butterfly #(
    .INVERSE (1'b0)
  ) u_forward_butterfly (
    .clk        (gated_clk),
    .transform  (stage_event[2].pass == PASS_F1 || stage_event[2].pass == PASS_F2 || stage_event[2].pass == PASS_MIDDLE),
    .in_sample  (sample_2),
    .out_sample (sample_4)
  );

  // t+4 and t+5: twiddle multipliers and operator lanes
  logic [3:0][39:0] twiddled_6;
  logic [3:0][39:0] lane_product_6;
  logic [39:0]      bypass_5;
  logic             conjugate_4;
  logic             odd_4;

  assign conjugate_4 = stage_event[4].pass == PASS_I2 || stage_event[4].pass == PASS_I3;
  assign odd_4 = slot_odd[stage_event[4].slot];

  always_ff @(posedge gated_clk) begin
    bypass_5 <= sample_4[0];
    twiddled_6[0] <= bypass_5;
  end

  for (genvar k = 1; k < 4; k++) begin : g_twiddle_multiplier
    ksp_complex_multiplier u_multiplier (
      .clk       (gated_clk),
      .conjugate (conjugate_4),
      .sample    (sample_4[k]),
      .twiddle   (twiddle_4[32 * (k - 1) +: 32]),
      .product   (twiddled_6[k])
    );
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    ksp_operator_lane u_lane (
      .clk         (gated_clk),
      .odd         (odd_4),
      .sample      (sample_4[j]),
      .coefficient (coefficient_4[16 * j +: 16]),
      .product     (lane_product_6[j])
    );
  end

  // t+6 and t+7: inverse butterfly
  logic [3:0][39:0] operand_6;
  logic [3:0][39:0] result_8;
  logic [3:0][39:0] result_9;
  logic [3:0][39:0] result_10;
  logic [3:0][39:0] result_11;

  assign operand_6 = stage_event[6].pass == PASS_MIDDLE ? lane_product_6 : twiddled_6;

  ksp_butterfly #(
    .INVERSE (1'b1)
  ) u_inverse_butterfly (
    .clk        (gated_clk),
    .transform  (stage_event[6].pass == PASS_MIDDLE || stage_event[6].pass == PASS_I2 || stage_event[6].pass == PASS_I3),
    .in_sample  (operand_6),
    .out_sample (result_8)
  );

  // t+8 to t+10: wait for the loop latency the swap load needs
  always_ff @(posedge gated_clk) begin
    result_9 <= result_8;
    result_10 <= result_9;
    result_11 <= result_10;
  end

  // t+11: load or result, in macro order
  logic [127:0]     load_beat_11;
  logic [3:0][39:0] chosen_11;
  logic [1:0]       rotation_11;

  assign load_beat_11 = stage_event[11].load_ct ? load_ct_data : load_noc_data;
  assign rotation_11 = rotation(stage_event[11].index);

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (stage_event[11].swap) begin
        chosen_11[j] = {widen(load_beat_11[32 * j + 16 +: 16]), widen(load_beat_11[32 * j +: 16])};
      end else begin
        chosen_11[j] = result_11[j];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int m = 0; m < 4; m++) begin
      write_sample[m] <= chosen_11[2'(m) - rotation_11];
    end
    write_address <= buffer_address(stage_event[11]);
  end

  // read-to-write check from the sample positions, independent of the rotation above
  function automatic logic [5:0] position(input logic swap, input logic [2:0] pass, input logic [3:0] index, input logic [1:0] j);
    if (swap || pass == PASS_MIDDLE) begin
      position = {index, j};
    end else if (pass == PASS_F1 || pass == PASS_I3) begin
      position = {j, index};
    end else begin
      position = {index[3:2], j, index[1:0]};
    end
  endfunction

  logic [3:0][4:0] issued_address;
  logic [3:0]      issued_macros;
  logic [LOOP:1]   expected_valid;
  logic [LOOP:1]   expected_write;
  logic [LOOP:1]   expected_distinct;
  logic [3:0][4:0] expected_address [1:LOOP];

  always_comb begin : build_expectation
    logic [5:0] place;
    logic [1:0] macro;
    issued_macros = '0;
    issued_address = '0;
    for (int j = 0; j < 4; j++) begin
      place = position(event_swap, event_pass, event_index, 2'(j));
      macro = wb_macro(place);
      issued_macros[macro] = 1'b1;
      issued_address[macro] = wb_address(event_slot, place);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      expected_valid <= '0;
    end else begin
      expected_valid <= {expected_valid[LOOP-1:1], event_valid};
    end
    expected_write <= {expected_write[LOOP-1:1], !event_swap || event_load};
    expected_distinct <= {expected_distinct[LOOP-1:1], issued_macros == 4'b1111};
    expected_address[1] <= issued_address;
    for (int k = 2; k <= LOOP; k++) begin
      expected_address[k] <= expected_address[k - 1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!reset && (buffer_write || (expected_valid[LOOP] && expected_write[LOOP]))) begin
      assert (buffer_write && expected_valid[LOOP] && expected_write[LOOP] && expected_distinct[LOOP] && write_address == expected_address[LOOP]);
    end
  end

endmodule
