module ksp_corner_turn (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_mode,

  input  logic         ct_read,
  input  logic         ct_read_half,
  input  logic [4:0]   ct_read_pair,
  input  logic [3:0]   ct_read_beat,
  input  logic [3:0]   ct_read_rotation,
  input  logic         ct_read_parity,

  input  logic         ct_write,
  input  logic [5:0]   ct_write_row,
  input  logic [3:0]   ct_write_beat,
  input  logic [3:0]   ct_write_rotation,
  input  logic         ct_write_parity,

  input  logic         unload_valid,
  input  logic         unload_first,
  input  logic [127:0] unload_data,
  input  logic [7:0]   unload_exp,

  output logic [127:0] load_ct_data,
  output logic [15:0]  ct_exp_max
);

  localparam int BANKS = 8;
  localparam int LANES = 4;
  localparam int READ_DELAY = ksp_pkg::CT_R_OFF - 2;
  localparam int WRITE_DELAY = ksp_pkg::CT_W_OFF - 2;

  typedef struct packed {
    logic       half;
    logic [4:0] pair;
    logic [3:0] beat;
    logic [3:0] rotation;
    logic       parity;
  } read_command_t;

  typedef struct packed {
    logic [5:0] row;
    logic [3:0] beat;
    logic [3:0] rotation;
    logic       parity;
  } write_command_t;

  function automatic logic [31:0] align(input logic [31:0] sample, input logic [3:0] shift);
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    real_part = sample[15:0];
    imag_part = sample[31:16];
    align = {16'(imag_part >>> shift), 16'(real_part >>> shift)};
  endfunction

  // read command, t+1 to t+5
  logic read_valid_delay [1:READ_DELAY];
  read_command_t read_delay [1:READ_DELAY];
  read_command_t read_command;

  logic [LANES-1:0][10:0] lane_address;
  logic [LANES-1:0][2:0] lane_bank_next;
  logic [LANES-1:0][7:0] lane_word_next;
  logic [LANES-1:0][2:0] lane_bank;
  logic [LANES-1:0][7:0] lane_word;
  logic [BANKS-1:0] lane_enable;
  logic lane_clash;
  logic [BANKS-1:0][7:0] lane_steered_word;

  // read steering, t+6
  logic read_valid_6;
  logic [BANKS-1:0] read_enable_6;
  logic [BANKS-1:0][7:0] read_word_6;
  logic [LANES-1:0][2:0] lane_bank_6;
  logic half_6;
  logic parity_6;

  // exponents and read data, t+7 to t+10
  logic read_valid_7;
  logic [LANES-1:0][2:0] lane_bank_7;
  logic half_7;
  logic parity_7;
  logic [31:0] row_exp;
  logic [15:0] max_exp;

  logic [LANES-1:0][2:0] lane_bank_8;
  logic half_8;
  logic [7:0] row_exp_8 [LANES];
  logic [7:0] max_exp_8;
  logic [8:0] exp_difference [LANES];

  logic [BANKS-1:0] lane_select_9 [LANES];
  logic [LANES-1:0][3:0] shift_9;
  logic [BANKS-1:0][31:0] bank_data_9;

  logic [LANES-1:0][31:0] lane_data;
  logic [LANES-1:0][3:0] shift_10;
  logic [LANES-1:0][31:0] lane_data_10;

  // write command, t+1 to t+2
  logic write_valid_delay [1:WRITE_DELAY];
  write_command_t write_delay [1:WRITE_DELAY];
  write_command_t write_command;

  logic [1:0][10:0] word_address;
  logic [1:0][2:0] word_bank;

  // write steering, t+3
  logic write_valid_3;
  logic [BANKS-1:0] write_enable_3;
  logic [BANKS-1:0] write_upper_3;
  logic [BANKS-1:0][7:0] write_word_3;
  logic [5:0] write_row_3;
  logic write_parity_3;

  // bank pins
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [BANKS-1:0][63:0] bank_write_data;
  logic [63:0] bank_read_data [BANKS];

  // read command delay
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= READ_DELAY; stage++)
        read_valid_delay[stage] <= 1'b0;
    end else begin
      read_valid_delay[1] <= ct_read;
      for (int stage = 2; stage <= READ_DELAY; stage++)
        read_valid_delay[stage] <= read_valid_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    read_delay[1] <= {ct_read_half, ct_read_pair, ct_read_beat, ct_read_rotation, ct_read_parity};
    for (int stage = 2; stage <= READ_DELAY; stage++)
      read_delay[stage] <= read_delay[stage-1];
  end

  assign read_command = read_delay[READ_DELAY];

  // rows 4c to 4c+3 of column pair K
  // The rotation and bank function are taken from the stage before the last and registered, because
  // together with the crossbar they do not fit in one cycle.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_address[lane] = ksp_pkg::ct_physical({read_delay[READ_DELAY-1].beat, lane[1:0], read_delay[READ_DELAY-1].pair},
                                                read_delay[READ_DELAY-1].rotation);
      lane_bank_next[lane] = ksp_pkg::ct_bank(lane_address[lane]);
      lane_word_next[lane] = ksp_pkg::ct_row(lane_address[lane]);
    end
  end

  always_ff @(posedge clk) begin
    lane_bank <= lane_bank_next;
    lane_word <= lane_word_next;
  end

  // 4-to-8 read address crossbar
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      lane_enable[bank] = 1'b0;
      lane_steered_word[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_bank[lane] == 3'(bank)) begin
          lane_enable[bank] = 1'b1;
          lane_steered_word[bank] = lane_steered_word[bank] | lane_word[lane];
        end
      end
    end
  end

  always_comb begin
    lane_clash = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if ((other < lane) && (lane_bank[lane] == lane_bank[other]))
          lane_clash = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid_6 <= 1'b0;
      read_valid_7 <= 1'b0;
      read_enable_6 <= '0;
    end else begin
      read_valid_6 <= read_valid_delay[READ_DELAY];
      read_valid_7 <= read_valid_6;
      read_enable_6 <= read_valid_delay[READ_DELAY] ? lane_enable : '0;
    end
  end

  always_ff @(posedge clk) begin
    read_word_6 <= lane_steered_word;
    lane_bank_6 <= lane_bank;
    half_6 <= read_command.half;
    parity_6 <= read_command.parity;
  end

  // write command delay
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= WRITE_DELAY; stage++)
        write_valid_delay[stage] <= 1'b0;
    end else begin
      write_valid_delay[1] <= ct_write;
      for (int stage = 2; stage <= WRITE_DELAY; stage++)
        write_valid_delay[stage] <= write_valid_delay[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    write_delay[1] <= {ct_write_row, ct_write_beat, ct_write_rotation, ct_write_parity};
    for (int stage = 2; stage <= WRITE_DELAY; stage++)
      write_delay[stage] <= write_delay[stage-1];
  end

  assign write_command = write_delay[WRITE_DELAY];

  // words 2c and 2c+1 of the row
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      word_address[half] = ksp_pkg::ct_physical({write_command.row, write_command.beat, half[0]},
                                                write_command.rotation);
      word_bank[half] = ksp_pkg::ct_bank(word_address[half]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid_3 <= 1'b0;
      write_enable_3 <= '0;
    end else begin
      write_valid_3 <= write_valid_delay[WRITE_DELAY];
      for (int bank = 0; bank < BANKS; bank++)
        write_enable_3[bank] <= write_valid_delay[WRITE_DELAY]
                              & ((word_bank[0] == 3'(bank)) | (word_bank[1] == 3'(bank)));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_upper_3[bank] <= word_bank[1] == 3'(bank);
      write_word_3[bank] <= ksp_pkg::ct_row((word_bank[1] == 3'(bank)) ? word_address[1] : word_address[0]);
    end
    write_row_3 <= write_command.row;
    write_parity_3 <= write_command.parity;
  end

  // bank pins, reads at t+7 and writes at t+4
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= write_enable_3 | read_enable_6;
      bank_write <= write_enable_3;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_address[bank] <= write_enable_3[bank] ? write_word_3[bank] : read_word_6[bank];
      bank_write_data[bank] <= write_upper_3[bank] ? unload_data[127:64] : unload_data[63:0];
    end
  end

  for (genvar n = 0; n < BANKS; n++) begin : g_bank
    ksp_sram_sp #(
      .WORDS (256),
      .BITS  (64)
    ) u_bank (
      .clk        (clk),
      .enable     (bank_enable[n]),
      .write      (bank_write[n]),
      .address    (bank_address[n]),
      .write_data (bank_write_data[n]),
      .read_data  (bank_read_data[n])
    );
  end

  // row exponents
  ksp_row_exponent_store u_row_exponent_store (
    .clk          (clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .write        (write_valid_3 & unload_valid & unload_first),
    .write_parity (write_parity_3),
    .write_row    (write_row_3),
    .write_exp    (unload_exp),
    .read         (read_valid_7),
    .read_parity  (parity_7),
    .read_exp     (row_exp),
    .max_exp      (max_exp)
  );

  assign ct_exp_max = max_exp;

  // read pipeline after the pins
  always_ff @(posedge clk) begin
    lane_bank_7 <= lane_bank_6;
    half_7 <= half_6;
    parity_7 <= parity_6;

    lane_bank_8 <= lane_bank_7;
    half_8 <= half_7;
    for (int lane = 0; lane < LANES; lane++)
      row_exp_8[lane] <= row_exp[8*lane +: 8];
    max_exp_8 <= parity_7 ? max_exp[15:8] : max_exp[7:0];
  end

  // half select at the macro outputs
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++)
      bank_data_9[bank] <= half_8 ? bank_read_data[bank][63:32] : bank_read_data[bank][31:0];
  end

  // shift of min(e_max - e_row, 15)
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      exp_difference[lane] = {max_exp_8[7], max_exp_8} - {row_exp_8[lane][7], row_exp_8[lane]};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++)
        lane_select_9[lane][bank] <= lane_bank_8[lane] == 3'(bank);
      shift_9[lane] <= (exp_difference[lane][8:4] != 5'd0) ? 4'd15 : exp_difference[lane][3:0];
    end
  end

  // 8-to-4 read crossbar
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++)
        lane_data[lane] = lane_data[lane] | ({32{lane_select_9[lane][bank]}} & bank_data_9[bank]);
    end
  end

  always_ff @(posedge clk) begin
    lane_data_10 <= lane_data;
    shift_10 <= shift_9;
  end

  // alignment
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      load_ct_data[32*lane +: 32] <= align(lane_data_10[lane], shift_10[lane]);
  end

  // port rules of the single-port banks
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((write_enable_3 & read_enable_6) == '0);
      assert (!write_valid_3 | unload_valid);
      assert (!read_valid_delay[READ_DELAY] | !lane_clash);
      assert (!write_valid_delay[WRITE_DELAY] | (word_bank[0] != word_bank[1]));
    end
  end

endmodule
