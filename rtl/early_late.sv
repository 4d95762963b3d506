// ============================================================================
// early_late.sv : early and late mid-chip sums of finger 0
// ============================================================================

module early_late (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [111:0] line_mid_i,
  input  logic [111:0] line_mid_q,
  input  logic         on,
  input  logic [3:0]   window,
  input  logic         sym_acc,
  input  logic         chunk_first,
  input  logic         chunk_last,
  input  logic [3:0]   chunk_code,
  output logic         el_valid,
  output logic [11:0]  el_err
);

  // --------------------------------------------------------------------------
  // Window select
  // --------------------------------------------------------------------------

  // Five samples from one chip older than the on-time window: slots 0 to 3
  // are the early window, slots 1 to 4 the late window.
  function automatic logic [34:0] window_samples(input logic [111:0] line,
                                                 input logic [3:0]   sel);
    logic [6:0] level3 [16];
    logic [6:0] level2 [16];
    logic [6:0] level1 [16];
    logic [6:0] sample [16];
    for (int x = 0; x < 16; x++) begin
      sample[x] = line[7*((x + 15) % 16) +: 7];
    end
    for (int x = 0; x < 16; x++) begin
      level3[x] = sel[3] ? sample[(x + 8) % 16] : sample[x];
    end
    for (int x = 0; x < 16; x++) begin
      level2[x] = sel[2] ? level3[(x + 4) % 16] : level3[x];
    end
    for (int x = 0; x < 16; x++) begin
      level1[x] = sel[1] ? level2[(x + 2) % 16] : level2[x];
    end
    for (int i = 0; i < 5; i++) begin
      window_samples[7*i +: 7] = sel[0] ? level1[i + 1] : level1[i];
    end
  endfunction

  function automatic logic signed [8:0] despread(input logic [27:0] samples,
                                                 input logic [3:0]  code);
    logic signed [8:0] sum;
    sum = 9'(code[0]) + 9'(code[1]) + 9'(code[2]) + 9'(code[3]);
    for (int i = 0; i < 4; i++) begin
      sum = sum + 9'($signed(samples[7*i +: 7] ^ {7{code[i]}}));
    end
    despread = sum;
  endfunction

  // --------------------------------------------------------------------------
  // Window register at the advance
  // --------------------------------------------------------------------------

  logic        gclk_window;
  logic        take;
  logic [34:0] slot_i;
  logic [34:0] slot_q;
  logic        slot_valid;

  assign take = sym_acc & on;

  clock_gate u_gate_window (
    .clk     (clk),
    .en      (take),
    .scan_en (scan_en),
    .gclk    (gclk_window)
  );

  always_ff @(posedge gclk_window or negedge rst_n) begin
    if (!rst_n) begin
      slot_i <= '0;
      slot_q <= '0;
    end else begin
      slot_i <= window_samples(line_mid_i, window);
      slot_q <= window_samples(line_mid_q, window);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= take;
    end
  end

  // --------------------------------------------------------------------------
  // Early and late sums
  // --------------------------------------------------------------------------

  logic               gclk_acc;
  logic signed [8:0]  early_chunk_i;
  logic signed [8:0]  early_chunk_q;
  logic signed [8:0]  late_chunk_i;
  logic signed [8:0]  late_chunk_q;
  logic signed [10:0] early_i;
  logic signed [10:0] early_q;
  logic signed [10:0] late_i;
  logic signed [10:0] late_q;
  logic               sum_valid;

  assign early_chunk_i = despread(slot_i[27:0], chunk_code);
  assign early_chunk_q = despread(slot_q[27:0], chunk_code);
  assign late_chunk_i  = despread(slot_i[34:7], chunk_code);
  assign late_chunk_q  = despread(slot_q[34:7], chunk_code);

  clock_gate u_gate_acc (
    .clk     (clk),
    .en      (slot_valid),
    .scan_en (scan_en),
    .gclk    (gclk_acc)
  );

  always_ff @(posedge gclk_acc or negedge rst_n) begin
    if (!rst_n) begin
      early_i <= '0;
      early_q <= '0;
      late_i  <= '0;
      late_q  <= '0;
    end else if (chunk_first) begin
      early_i <= 11'(early_chunk_i);
      early_q <= 11'(early_chunk_q);
      late_i  <= 11'(late_chunk_i);
      late_q  <= 11'(late_chunk_q);
    end else begin
      early_i <= early_i + 11'(early_chunk_i);
      early_q <= early_q + 11'(early_chunk_q);
      late_i  <= late_i + 11'(late_chunk_i);
      late_q  <= late_q + 11'(late_chunk_q);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= slot_valid & chunk_last;
    end
  end

  // --------------------------------------------------------------------------
  // Energies and error
  // --------------------------------------------------------------------------

  function automatic logic [9:0] magnitude(input logic signed [10:0] value);
    magnitude = value[10] ? 10'(-value) : 10'(value);
  endfunction

  logic        gclk_energy;
  logic [10:0] early_energy;
  logic [10:0] late_energy;
  logic        energy_valid;

  clock_gate u_gate_energy (
    .clk     (clk),
    .en      (sum_valid),
    .scan_en (scan_en),
    .gclk    (gclk_energy)
  );

  always_ff @(posedge gclk_energy or negedge rst_n) begin
    if (!rst_n) begin
      early_energy <= '0;
      late_energy  <= '0;
    end else begin
      early_energy <= 11'(magnitude(early_i)) + 11'(magnitude(early_q));
      late_energy  <= 11'(magnitude(late_i)) + 11'(magnitude(late_q));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy_valid <= 1'b0;
    end else begin
      energy_valid <= sum_valid;
    end
  end

  logic gclk_err;

  clock_gate u_gate_err (
    .clk     (clk),
    .en      (energy_valid),
    .scan_en (scan_en),
    .gclk    (gclk_err)
  );

  always_ff @(posedge gclk_err or negedge rst_n) begin
    if (!rst_n) begin
      el_err <= '0;
    end else begin
      el_err <= 12'(early_energy) - 12'(late_energy);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      el_valid <= 1'b0;
    end else begin
      el_valid <= energy_valid;
    end
  end

endmodule
