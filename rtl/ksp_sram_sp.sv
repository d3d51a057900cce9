module ksp_sram_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 64
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(WORDS)-1:0] address,
  input  logic [BITS-1:0]          write_data,
  output logic [BITS-1:0]          read_data
);

  // both branches share the block name, so the macro is always g_macro.u_mem
  if (WORDS == 256 && BITS == 64) begin : g_macro
    fakeram_256x64 u_mem (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_macro
    fakeram7_64x256 u_mem (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );
  end else begin : g_size_unsupported
    // a zero-size array stops elaboration, because the kit has no other macro
    logic size_supported [WORDS == 256 && BITS == 64 ? 1 : 0];
  end

endmodule
