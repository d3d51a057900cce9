module tb_engine (
  input  logic         clk,
  input  logic         reset,

  input  logic         event_valid,
  input  logic         event_swap,
  input  logic         event_slot,
  input  logic [2:0]   event_pass,
  input  logic [3:0]   event_index,
  input  logic         event_unload,
  input  logic         event_load,
  input  logic         event_load_ct,
  input  logic [7:0]   event_load_exp,

  output logic         unload_valid,
  output logic         unload_first,
  output logic [127:0] unload_data,
  output logic [7:0]   unload_exp,

  input  logic [127:0] load_noc_data,
  input  logic [127:0] load_ct_data,

  output logic         engine_busy,
  output logic         resident
);

  import tb_sequencer_pkg::*;

  localparam int LOOP = ksp_pkg::LOOP;
  localparam int UNLOAD = ksp_pkg::UNLOAD_LAT;
  localparam int LOAD = ksp_pkg::LOAD_LAT;
  localparam int PASS_CYCLES = 160;

  logic [31:0]  slot_data [2][64];
  logic [7:0]   slot_exp [2];
  logic [7:0]   next_exp [2];
  logic         slot_full [2];

  logic         unload_pipe [1:UNLOAD];
  logic         first_pipe [1:UNLOAD];
  logic [127:0] data_pipe [1:UNLOAD];
  logic [7:0]   exp_pipe [1:UNLOAD];

  logic         load_pipe [1:LOAD];
  logic         ct_pipe [1:LOAD];
  logic         slot_pipe [1:LOAD];
  logic [3:0]   index_pipe [1:LOAD];
  logic [127:0] load_data;

  logic [LOOP:1] in_flight;

  int           swap_beat;
  logic         swap_unload;
  logic         swap_load;
  int           pass_step;

  assign unload_valid = unload_pipe[UNLOAD];
  assign unload_first = first_pipe[UNLOAD];
  assign unload_data = data_pipe[UNLOAD];
  assign unload_exp = exp_pipe[UNLOAD];
  assign engine_busy = in_flight != '0;
  assign resident = slot_full[0] | slot_full[1];
  assign load_data = ct_pipe[LOAD] ? load_ct_data : load_noc_data;

  // Passes leave a pencil unchanged, so a pencil is unloaded with the samples
  // and exponent it was loaded with. Only the event order is checked here.
  always @(posedge clk) begin
    if (reset) begin
      swap_beat = -1;
      pass_step = -1;
      slot_full[0] <= 1'b0;
      slot_full[1] <= 1'b0;
    end else begin
      if (pass_step >= 0) begin
        if (!event_valid || event_swap)
          fail($sformatf("pass slot stalled or interrupted at step %0d", pass_step));
        else if (event_slot != 1'((pass_step / 16) % 2) || event_pass != 3'(pass_step / 32)
                 || event_index != 4'(pass_step % 16))
          fail($sformatf("pass event slot %0d pass %0d index %0d at step %0d", event_slot, event_pass,
                         event_index, pass_step));
        pass_step++;
        if (pass_step == PASS_CYCLES)
          pass_step = -1;
      end else if (event_valid && event_swap) begin
        if (swap_beat < 0) begin
          swap_beat = 0;
          swap_unload = event_unload;
          swap_load = event_load;
          if (!event_unload && !event_load)
            fail("swap that neither loads nor unloads");
          if ((slot_full[0] != event_unload) || (slot_full[1] != event_unload))
            fail("swap unload does not match the resident pencils");
        end
        if (event_slot != 1'(swap_beat / 16) || event_index != 4'(swap_beat % 16)
            || event_unload != swap_unload || event_load != swap_load)
          fail($sformatf("swap beat %0d out of order", swap_beat));
        swap_beat++;
        if (swap_beat == 32) begin
          swap_beat = -1;
          slot_full[0] <= swap_load;
          slot_full[1] <= swap_load;
          if (swap_load)
            pass_step = 0;
        end
      end else if (event_valid) begin
        fail("pass event outside a round");
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      in_flight <= '0;
    else
      in_flight <= {in_flight[LOOP-1:1], event_valid};
  end

  // unload at t+3
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= UNLOAD; stage++)
        unload_pipe[stage] <= 1'b0;
    end else begin
      unload_pipe[1] <= event_valid & event_swap & event_unload;
      for (int stage = 2; stage <= UNLOAD; stage++)
        unload_pipe[stage] <= unload_pipe[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    first_pipe[1] <= event_index == 4'd0;
    exp_pipe[1] <= slot_exp[event_slot];
    for (int i = 0; i < 4; i++)
      data_pipe[1][32*i +: 32] <= slot_data[event_slot][4*event_index + i];
    for (int stage = 2; stage <= UNLOAD; stage++) begin
      first_pipe[stage] <= first_pipe[stage-1];
      exp_pipe[stage] <= exp_pipe[stage-1];
      data_pipe[stage] <= data_pipe[stage-1];
    end
  end

  // load at t+11
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= LOAD; stage++)
        load_pipe[stage] <= 1'b0;
    end else begin
      load_pipe[1] <= event_valid & event_swap & event_load;
      for (int stage = 2; stage <= LOAD; stage++)
        load_pipe[stage] <= load_pipe[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    ct_pipe[1] <= event_load_ct;
    slot_pipe[1] <= event_slot;
    index_pipe[1] <= event_index;
    for (int stage = 2; stage <= LOAD; stage++) begin
      ct_pipe[stage] <= ct_pipe[stage-1];
      slot_pipe[stage] <= slot_pipe[stage-1];
      index_pipe[stage] <= index_pipe[stage-1];
    end
    if (event_valid & event_swap & event_load & (event_index == 4'd0))
      next_exp[event_slot] <= event_load_exp;
    if (load_pipe[LOAD]) begin
      for (int i = 0; i < 4; i++)
        slot_data[slot_pipe[LOAD]][4*index_pipe[LOAD] + i] <= load_data[32*i +: 32];
      if (index_pipe[LOAD] == 4'd15)
        slot_exp[slot_pipe[LOAD]] <= next_exp[slot_pipe[LOAD]];
    end
  end

endmodule
