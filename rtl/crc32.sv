// ============================================================================
// crc32.sv : bit-serial CRC-32, reflected polynomial
// ============================================================================

module crc32 (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic bit_valid,
  input  logic init,
  input  logic update,
  input  logic check,
  input  logic data_bit,
  output logic crc_bit
);

  localparam logic [31:0] POLY = 32'hEDB88320;

  logic        gclk;
  logic [31:0] remainder;
  logic [31:0] base;
  logic        feedback;
  logic [31:0] folded;

  clock_gate u_gate (
    .clk     (clk),
    .en      (bit_valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // Division step, starting from all ones on a frame's first bit
  assign base     = init ? 32'hFFFFFFFF : remainder;
  assign feedback = base[0] ^ data_bit;
  assign folded   = {1'b0, base[31:1]} ^ (feedback ? POLY : 32'h0);

  // In the check phase the final value leaves bit 0 first, inverted
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 32'hFFFFFFFF;
    end else if (update) begin
      remainder <= folded;
    end else if (check) begin
      remainder <= {1'b0, remainder[31:1]};
    end
  end

  assign crc_bit = ~remainder[0];

endmodule
