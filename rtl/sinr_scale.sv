// Noise loading and per-slot power-of-two scaling of a candidate matrix, four entries a cycle.
module sinr_scale (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 valid,        // gathered entries present
  input  logic [3:0][19:0]     diagonal,
  input  logic [5:0][39:0]     off_diagonal, // (0,1) (0,2) (0,3) (1,2) (1,3) (2,3), {im, re}
  input  logic [5:0]           conjugate,
  input  logic [3:0]           real_slot,
  input  logic [19:0]          noise_floor,  // max(noise, 1)
  output logic [3:0][3:0]      exponent,     // one cycle after valid
  output logic                 scaled_valid, // three cycles after valid
  output logic [15:0][14:0]    scaled        // entries 4g to 4g + 3 from g cycles after scaled_valid
);

  localparam int PAIR_FIRST [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_SECOND [6] = '{1, 2, 3, 2, 3, 3};

  // VALID AND GROUP PIPELINE
  // Group g holds entries 4g to 4g + 3. It is shifted g + 1 cycles after valid and
  // rounded one cycle later.
  logic [3:0] shift_group;
  logic [3:0] round_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_group <= '0;
      round_group <= '0;
      scaled_valid <= 1'b0;
    end else begin
      shift_group <= {shift_group[2:0], valid};
      round_group <= shift_group;
      scaled_valid <= round_group[0];
    end
  end

  // NOISE LOADING AND EXPONENTS
  logic [3:0][20:0]         loaded_next;
  logic [3:0][3:0]          exponent_next;
  logic [5:0][1:0][19:0]    pair_next;

  // The exponent ceil((msb - 12) / 2) follows from the pair of bits that holds
  // the leading one: pair k is bits 2k - 1 and 2k, pair 0 is bit 0, and the
  // exponent is k - 6.
  logic [3:0][10:0] pair_bits;
  logic [3:0][3:0]  leading_pair;

  for (genvar i = 0; i < 4; i++) begin : g_exponent
    assign loaded_next[i] = {1'b0, diagonal[i]} + {1'b0, noise_floor};
    assign pair_bits[i][0] = loaded_next[i][0];

    for (genvar k = 1; k < 11; k++) begin : g_pair
      assign pair_bits[i][k] = loaded_next[i][2 * k - 1] | loaded_next[i][2 * k];
    end

    sinr_leading_one #(
      .WIDTH         (11),
      .POSITION_WIDTH(4)
    ) u_leading_one (
      .value   (pair_bits[i]),
      .position(leading_pair[i])
    );

    assign exponent_next[i] = real_slot[i] ? leading_pair[i] - 4'd6 : 4'd0;
  end

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      pair_next[p][0] = off_diagonal[p][19:0];
      pair_next[p][1] = conjugate[p] ? -off_diagonal[p][39:20] : off_diagonal[p][39:20];
    end
  end

  // CAPTURE
  // The gathered entries change in the cycle after valid, and the groups read them
  // for four cycles.
  logic [3:0][20:0]      loaded;
  logic [3:0]            real_loaded;
  logic [5:0][1:0][19:0] pair;

  sinr_gated_register #(
    .WIDTH(104)
  ) u_capture_diagonal (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (valid),
    .d      ({loaded_next, exponent_next, real_slot}),
    .q      ({loaded, exponent, real_loaded})
  );

  sinr_gated_register #(
    .WIDTH(240)
  ) u_capture_pair (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (valid),
    .d      (pair_next),
    .q      (pair)
  );

  // SHIFT WITH ROUND AND STICKY BITS
  // Returns the value scaled by 2^-amount to one bit below the result, and the
  // sticky bit. Right shifts are at most 7 and left shifts at most 13, and every
  // result fits in 15 bits, so only the low 17 bits of a left shift are kept.
  function automatic logic [17:0] shift_half(input logic signed [21:0] value, input logic signed [4:0] amount);
    logic [2:0]         right;
    logic [3:0]         left;
    logic signed [21:0] shifted;
    logic [6:0]         mask;
    if (amount > 5'sd0) begin
      right = 3'(amount - 5'sd1);
      shifted = value >>> right;
      mask = (7'd1 << right) - 7'd1;
      return {shifted[16:0], |(value[6:0] & mask)};
    end else begin
      left = 4'(5'sd1 - amount);
      return {value[16:0] << left, 1'b0};
    end
  endfunction

  // GROUP SELECT
  logic [5:0][4:0]         pair_amount;
  logic [3:0][21:0]        value;
  logic [3:0][4:0]         amount;
  logic [3:0]              pad;

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      pair_amount[p] = {exponent[PAIR_FIRST[p]][3], exponent[PAIR_FIRST[p]]} + {exponent[PAIR_SECOND[p]][3], exponent[PAIR_SECOND[p]]};
    end
    for (int j = 0; j < 4; j++) begin
      value[j] = {22{shift_group[0]}} & {1'b0, loaded[j]};
      amount[j] = {5{shift_group[0]}} & {exponent[j], 1'b0};
      pad[j] = shift_group[0] & !real_loaded[j];
      for (int g = 1; g < 4; g++) begin
        value[j] |= {22{shift_group[g]}} & {{2{pair[2 * g - 2 + j / 2][j % 2][19]}}, pair[2 * g - 2 + j / 2][j % 2]};
        amount[j] |= {5{shift_group[g]}} & pair_amount[2 * g - 2 + j / 2];
      end
    end
  end

  // SHIFT
  logic [3:0][17:0] half_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      half_next[j] = pad[j] ? {17'd16384, 1'b0} : shift_half(value[j], amount[j]);
    end
  end

  logic [3:0][17:0] half;

  sinr_gated_register #(
    .WIDTH(72)
  ) u_half (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (|shift_group),
    .d      (half_next),
    .q      (half)
  );

  // ROUND
  logic [3:0][14:0] rounded;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      rounded[j] = half[j][16:2] + {14'd0, half[j][1] & (half[j][0] | half[j][2])};
    end
  end

  // One clock gate of 60 flops a group
  logic [239:0] scaled_bits;

  assign scaled = scaled_bits;

  for (genvar g = 0; g < 4; g++) begin : g_scaled
    logic gated_clk;

    sinr_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (round_group[g]),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    logic [59:0] value;

    always_ff @(posedge gated_clk) begin
      value <= rounded;
    end

    assign scaled_bits[60 * g +: 60] = value;
  end

endmodule
