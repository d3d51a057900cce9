package tb_sequencer_pkg;

  localparam int MAX_PLANES = 16;
  localparam int ROWS = 64;
  localparam int ITEMS_PER_PENCIL = 17;
  localparam int MAX_ITEMS = MAX_PLANES * ROWS * ITEMS_PER_PENCIL;

  // stream contents
  int          planes;
  logic [31:0] sample [MAX_PLANES][ROWS][ROWS];
  logic [7:0]  row_exp [MAX_PLANES][ROWS];
  logic [3:0]  row_xset [MAX_PLANES][ROWS];
  logic [3:0]  row_yset [MAX_PLANES][ROWS];
  logic [7:0]  row_tag [MAX_PLANES][ROWS];

  // ingress pauses in cycles before each stream item, and pencils that hold stops in front of
  int          pause_before [MAX_ITEMS + 1];
  int          hold_before [$];

  // egress back-pressure in percent of cycles, ingress buffer entries
  int          egress_stall_percent;
  int          ingress_depth;

  int          errors;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR: %s", message);
  endfunction

  function automatic int pencils();
    return planes * ROWS;
  endfunction

  function automatic logic [127:0] header_beat(input int pencil);
    int p;
    int r;
    p = pencil / ROWS;
    r = pencil % ROWS;
    return {96'd0, row_yset[p][r], row_xset[p][r], row_tag[p][r], 2'b00, 6'(r), row_exp[p][r]};
  endfunction

  function automatic logic [127:0] data_beat(input int pencil, input int beat);
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32*i +: 32] = sample[pencil / ROWS][pencil % ROWS][4*beat + i];
    return data;
  endfunction

  function automatic logic signed [7:0] plane_max(input int p);
    logic signed [7:0] largest;
    largest = row_exp[p][0];
    for (int r = 1; r < ROWS; r++) begin
      if (signed'(row_exp[p][r]) > largest)
        largest = row_exp[p][r];
    end
    return largest;
  endfunction

  // sample of a y pencil after alignment to the plane maximum
  function automatic logic [31:0] aligned(input int p, input int row, input int column);
    int shift;
    logic signed [15:0] real_part;
    logic signed [15:0] imag_part;
    shift = int'(plane_max(p)) - int'(signed'(row_exp[p][row]));
    if (shift > 15)
      shift = 15;
    real_part = sample[p][row][column][15:0];
    imag_part = sample[p][row][column][31:16];
    return {16'(imag_part >>> shift), 16'(real_part >>> shift)};
  endfunction

  function automatic logic [127:0] column_beat(input int p, input int column, input int beat);
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32*i +: 32] = aligned(p, 4*beat + i, column);
    return data;
  endfunction

  // corner-turn bank of a logical word of a plane
  function automatic logic [2:0] bank(input int row, input int pair, input int plane);
    return ksp_pkg::ct_bank(ksp_pkg::ct_physical({6'(row), 5'(pair)}, 4'(plane % 11)));
  endfunction

  function automatic logic [10:0] physical(input int row, input int pair, input int plane);
    return ksp_pkg::ct_physical({6'(row), 5'(pair)}, 4'(plane % 11));
  endfunction

  // Conflict cycles of a swap that loads y pair k of a plane and unloads x
  // pair j of the next one, when every beat is issued at the first cycle
  // whose writes miss the reads of the beat issued three cycles before.
  function automatic int enumerated_conflicts(input int plane, input int k, input int j);
    logic [7:0] reads_at [int];
    int cycle;
    int count;
    logic [7:0] reads;
    logic [7:0] writes;
    cycle = 0;
    count = 0;
    for (int n = 0; n < 32; n++) begin
      reads = '0;
      writes = '0;
      for (int i = 0; i < 4; i++)
        reads[bank(4*(n % 16) + i, k, plane)] = 1'b1;
      for (int h = 0; h < 2; h++)
        writes[bank(2*j + n / 16, 2*(n % 16) + h, plane + 1)] = 1'b1;
      while (reads_at.exists(cycle - 3) && ((reads_at[cycle - 3] & writes) != '0)) begin
        cycle++;
        count++;
      end
      reads_at[cycle] = reads;
      cycle++;
    end
    return count;
  endfunction

endpackage
