package ksp_pkg;

  localparam int LOOP = 12;
  localparam int UNLOAD_LAT = 3;
  localparam int LOAD_LAT = 11;
  localparam int CT_R_OFF = 7;
  localparam int CT_W_OFF = 4;

  localparam logic [31:0] SLICE_ID = 32'h4B535001;

  // work-buffer macro and address of sample n
  function automatic logic [1:0] wb_macro(input logic [5:0] n);
    wb_macro = n[5:4] + n[3:2] + n[1:0];
  endfunction

  function automatic logic [4:0] wb_address(input logic slot, input logic [5:0] n);
    wb_address = {slot, n[5:2]};
  endfunction

  // corner-turn physical address: rotate left by 5 * rotation mod 11
  function automatic logic [10:0] ct_physical(input logic [10:0] logical, input logic [3:0] rotation);
    logic [21:0] doubled;
    logic [3:0] amount;
    amount = 4'((5 * int'(rotation)) % 11);
    doubled = {logical, logical} << amount;
    ct_physical = doubled[21:11];
  endfunction

  // bank bit j is the parity of the address bits i with i mod 3 = j
  function automatic logic [2:0] ct_bank(input logic [10:0] physical);
    ct_bank[0] = physical[0] ^ physical[3] ^ physical[6] ^ physical[9];
    ct_bank[1] = physical[1] ^ physical[4] ^ physical[7] ^ physical[10];
    ct_bank[2] = physical[2] ^ physical[5] ^ physical[8];
  endfunction

  function automatic logic [7:0] ct_row(input logic [10:0] physical);
    ct_row = physical[10:3];
  endfunction

endpackage
