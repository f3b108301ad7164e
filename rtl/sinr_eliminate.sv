// Elimination updates of one level, or of every level, time-shared over the slots of the interval.
module sinr_eliminate #(
  parameter  int LEVEL = 1,  // 0 runs every level of both branches on two lanes
  parameter  int LANES = 1,
  localparam int INPUTS = (LEVEL == 0) ? 32 : (LEVEL == 1) ? 16 : (LEVEL == 3) ? 8 : 18,
  localparam int OPERATIONS = (LEVEL == 0) ? 30 : (LEVEL == 1) ? 9 : (LEVEL == 2) ? 8 : 4,
  localparam int RESULTS = (LEVEL == 0) ? 26 : (LEVEL == 1) ? 9 : 8,
  localparam int PIVOTS = (LEVEL == 0) ? 8 : (LEVEL == 1) ? 1 : (LEVEL == 2) ? 2 : 4,
  localparam int SLOTS = (LEVEL == 0) ? 26 : (LEVEL == 1) ? (9 + LANES - 1) / LANES : (LEVEL == 2) ? 8 : 6
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        start,       // level input valid from this cycle
  input  logic [INPUTS-1:0][14:0]     entry,
  output logic                        pivot_valid,
  output logic [13:0]                 pivot,
  input  logic [14:0]                 reciprocal,  // five cycles after pivot_valid
  input  logic [4:0]                  shift,
  output logic [RESULTS-1:0][14:0]    result,      // levels 1 and 2, from start + 10 + slot
  output logic [14:0]                 stream,      // level 3, from start + 10 + slot
  output logic                        done         // start + 10, start + 20 for LEVEL 0
);

  // OPERATION TABLE
  // Each update is target - rne((x1 * y1 +/- x2 * y2) * q, r), issued in its slot.
  // Level 1 serves one branch. Its entries are diagonal 0 to 3, then re and im
  // of (0,1), (0,2), (0,3), (1,2), (1,3), (2,3). It eliminates slot 2 and writes
  // 33, 03, 13, 00, 11, 01 in that order, so that level 2 finds each input one
  // cycle before it needs it. Levels 2 and 3 serve both branches, branch Y four
  // slots after branch X with its inputs after those of X. Level 2 eliminates
  // slot 3, and level 3 forms both final Schur complements of each 2x2 result,
  // each with the other diagonal as pivot.
  typedef struct packed {
    logic [5:0] x1;
    logic [5:0] y1;
    logic [5:0] x2;
    logic [5:0] y2;
    logic       subtract;
    logic [5:0] target;
    logic       diagonal;
    logic [2:0] pivot;
    logic [4:0] slot;
    logic       lane;
    logic       early;   // target read with the operands
  } operation_t;

  function automatic operation_t branch_operation(int level, int index);
    operation_t code;
    code = '0;
    if (level == 1) begin
      case (index)
        0: code = '{x1: 14, y1: 14, x2: 15, y2: 15, subtract: 0, target: 3,  diagonal: 1, pivot: 0, slot: 0, default: 0};
        1: code = '{x1: 6,  y1: 14, x2: 7,  y2: 15, subtract: 1, target: 8,  diagonal: 0, pivot: 0, slot: 0, default: 0};
        2: code = '{x1: 6,  y1: 15, x2: 7,  y2: 14, subtract: 0, target: 9,  diagonal: 0, pivot: 0, slot: 0, default: 0};
        3: code = '{x1: 10, y1: 14, x2: 11, y2: 15, subtract: 1, target: 12, diagonal: 0, pivot: 0, slot: 0, default: 0};
        4: code = '{x1: 10, y1: 15, x2: 11, y2: 14, subtract: 0, target: 13, diagonal: 0, pivot: 0, slot: 0, default: 0};
        5: code = '{x1: 6,  y1: 6,  x2: 7,  y2: 7,  subtract: 0, target: 0,  diagonal: 1, pivot: 0, slot: 0, default: 0};
        6: code = '{x1: 10, y1: 10, x2: 11, y2: 11, subtract: 0, target: 1,  diagonal: 1, pivot: 0, slot: 0, default: 0};
        7: code = '{x1: 6,  y1: 10, x2: 7,  y2: 11, subtract: 0, target: 4,  diagonal: 0, pivot: 0, slot: 0, default: 0};
        8: code = '{x1: 7,  y1: 10, x2: 6,  y2: 11, subtract: 1, target: 5,  diagonal: 0, pivot: 0, slot: 0, default: 0};
        default: code = '0;
      endcase
    end else if (level == 2) begin
      case (index)
        0: code = '{x1: 1, y1: 1, x2: 2, y2: 2, subtract: 0, target: 5, diagonal: 1, pivot: 0, slot: 0, default: 0};
        1: code = '{x1: 3, y1: 3, x2: 4, y2: 4, subtract: 0, target: 6, diagonal: 1, pivot: 0, slot: 1, default: 0};
        2: code = '{x1: 1, y1: 3, x2: 2, y2: 4, subtract: 0, target: 7, diagonal: 0, pivot: 0, slot: 2, default: 0};
        3: code = '{x1: 2, y1: 3, x2: 1, y2: 4, subtract: 1, target: 8, diagonal: 0, pivot: 0, slot: 3, default: 0};
        default: code = '0;
      endcase
    end else begin
      case (index)
        0: code = '{x1: 2, y1: 2, x2: 3, y2: 3, subtract: 0, target: 1, diagonal: 1, pivot: 0, slot: 0, default: 0};
        1: code = '{x1: 2, y1: 2, x2: 3, y2: 3, subtract: 0, target: 0, diagonal: 1, pivot: 1, slot: 1, default: 0};
        default: code = '0;
      endcase
    end
    return code;
  endfunction

  // Levels 2 and 3 take branch Y four slots after branch X.
  function automatic operation_t shared_operation(int level, int index);
    operation_t code;
    logic [5:0] inputs;
    int         operations;
    operations = (level == 2) ? 8 : 4;
    inputs = (level == 2) ? 6'd9 : 6'd4;
    code = branch_operation(level, index % (operations / 2));
    if (index >= operations / 2) begin
      code.x1 += inputs;
      code.y1 += inputs;
      code.x2 += inputs;
      code.y2 += inputs;
      code.target += inputs;
      code.pivot += (level == 2) ? 3'd1 : 3'd2;
      code.slot += 5'd4;
    end
    return code;
  endfunction

  // LEVEL 0 issues the updates of both branches on two lanes in the slots below,
  // numbered as at the other levels. Its inputs are the scaled entries, then the
  // same entries relabelled for branch Y, then its own results: level 1 of X and
  // of Y, then level 2 of X and of Y. Levels 1 and 2 of Y run beside those of X
  // in the slots that X leaves free, so that no two updates of a lane and no two
  // pivots fall on one slot modulo 16.
  localparam logic [29:0][4:0] SHARED_SLOT = {
    5'd25, 5'd24, 5'd21, 5'd20,
    5'd16, 5'd15, 5'd14, 5'd13, 5'd13, 5'd12, 5'd11, 5'd10,
    5'd12, 5'd11, 5'd10, 5'd9, 5'd7, 5'd6, 5'd3, 5'd2, 5'd1,
    5'd8, 5'd7, 5'd6, 5'd5, 5'd4, 5'd3, 5'd2, 5'd1, 5'd0
  };
  localparam logic [29:0] SHARED_LANE = 30'b0111_1111_0000_111111111_000000000;

  function automatic operation_t shared_schedule(int index);
    operation_t code;
    logic [5:0] base;
    if (index < 18) begin
      code = branch_operation(1, index % 9);
      base = (index < 9) ? 6'd0 : 6'd16;
      code.pivot = (index < 9) ? 3'd0 : 3'd1;
      code.early = 1'b1;
    end else if (index < 26) begin
      code = branch_operation(2, (index - 18) % 4);
      base = (index < 22) ? 6'd32 : 6'd41;
      code.pivot = (index < 22) ? 3'd2 : 3'd3;
    end else begin
      code = branch_operation(3, (index - 26) % 2);
      base = (index < 28) ? 6'd50 : 6'd54;
      code.pivot += (index < 28) ? 3'd4 : 3'd6;
    end
    code.x1 += base;
    code.y1 += base;
    code.x2 += base;
    code.y2 += base;
    code.target += base;
    code.slot = SHARED_SLOT[index];
    code.lane = SHARED_LANE[index];
    return code;
  endfunction

  function automatic operation_t operation(int index);
    operation_t code;
    case (LEVEL)
      0: code = shared_schedule(index);
      1: begin
        code = branch_operation(1, index);
        code.slot = 5'(index / LANES);
        code.early = 1'b1;
      end
      2: code = shared_operation(2, index);
      default: code = shared_operation(3, index);
    endcase
    return code;
  endfunction

  function automatic operation_t [OPERATIONS-1:0] operation_table();
    operation_t [OPERATIONS-1:0] table_entries;
    for (int n = 0; n < OPERATIONS; n++) begin
      table_entries[n] = operation(n);
    end
    return table_entries;
  endfunction

  // Pivot n: its entry and its slot
  localparam logic [7:0][5:0] SHARED_PIVOT_INPUT = {6'd55, 6'd54, 6'd51, 6'd50, 6'd41, 6'd32, 6'd18, 6'd2};
  localparam logic [7:0][4:0] SHARED_PIVOT_SLOT = {5'd25, 5'd24, 5'd21, 5'd20, 5'd11, 5'd10, 5'd1, 5'd0};

  function automatic logic [PIVOTS-1:0][5:0] pivot_table(bit slot);
    logic [PIVOTS-1:0][5:0] entries;
    for (int n = 0; n < PIVOTS; n++) begin
      case (LEVEL)
        0: entries[n] = slot ? 6'(SHARED_PIVOT_SLOT[n]) : SHARED_PIVOT_INPUT[n];
        1: entries[n] = slot ? 6'd0 : 6'd2;
        2: entries[n] = slot ? 6'(4 * n) : 6'(9 * n);
        default: entries[n] = 6'(n + 2 * (n / 2));
      endcase
    end
    return entries;
  endfunction

  localparam operation_t [OPERATIONS-1:0] OPERATION = operation_table();
  localparam logic [PIVOTS-1:0][5:0]      PIVOT_INPUT = pivot_table(1'b0);
  localparam logic [PIVOTS-1:0][5:0]      PIVOT_SLOT = pivot_table(1'b1);

  // LANE TABLES
  function automatic bit on_lane(int n, int lane);
    if (LEVEL == 0) begin
      return OPERATION[n].lane == 1'(lane);
    end
    return LEVEL != 1 || n % LANES == lane;
  endfunction

  // Level 1 reads its targets with the operands, because its input register is
  // reloaded after INV_INTERVAL cycles. Levels 2 and 3 read them three cycles
  // later, when the previous level has written them.
  function automatic bit lane_has(int lane, bit early);
    for (int n = 0; n < OPERATIONS; n++) begin
      if (on_lane(n, lane) && OPERATION[n].early == early) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A pivot register is needed only where an update issues after the unit's output
  // has moved on to the next pivot.
  function automatic bit pivot_held(int p);
    for (int n = 0; n < OPERATIONS; n++) begin
      if (int'(OPERATION[n].pivot) == p && OPERATION[n].slot != PIVOT_SLOT[p][4:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // LEVEL 0 overlaps candidates that start 16 cycles apart.
  function automatic bit shared_conflict();
    logic [1:0][15:0] lane_used;
    logic [15:0]      pivot_used;
    lane_used = '0;
    pivot_used = '0;
    for (int n = 0; n < OPERATIONS; n++) begin
      if (lane_used[OPERATION[n].lane][OPERATION[n].slot % 16]) begin
        return 1'b1;
      end
      lane_used[OPERATION[n].lane][OPERATION[n].slot % 16] = 1'b1;
    end
    for (int p = 0; p < PIVOTS; p++) begin
      if (pivot_used[PIVOT_SLOT[p] % 16]) begin
        return 1'b1;
      end
      pivot_used[PIVOT_SLOT[p] % 16] = 1'b1;
    end
    return 1'b0;
  endfunction

  if (LEVEL == 0 && shared_conflict()) begin : g_conflict
    $error("two updates of a lane or two pivots share a slot modulo 16");
  end

  localparam int SOURCES = (LEVEL == 0) ? INPUTS + RESULTS : INPUTS;
  localparam int LAST_STAGE = 8 + SLOTS;
  localparam int DONE = (LEVEL == 0) ? 20 : 10;

  // SLOT TIMING
  logic [LAST_STAGE:1] timing;
  logic [LAST_STAGE:0] at;

  always_ff @(posedge clk) begin
    if (rst) begin
      timing <= '0;
    end else begin
      timing <= {timing[LAST_STAGE-1:1], start};
    end
  end

  assign at = {timing, start};
  assign done = timing[DONE];

  // SOURCES
  // LEVEL 0 reads its own results after its 32 inputs.
  logic [SOURCES-1:0][14:0] source;

  if (LEVEL == 0) begin : g_own_results
    assign source = {result, entry};
  end else begin : g_inputs
    assign source = entry;
  end

  // PIVOTS
  logic [PIVOTS-1:0][14:0] pivot_reciprocal;
  logic [PIVOTS-1:0][4:0]  pivot_shift;

  always_comb begin
    pivot_valid = 1'b0;
    pivot = '0;
    for (int n = 0; n < PIVOTS; n++) begin
      if (at[int'(PIVOT_SLOT[n])]) begin
        pivot_valid = 1'b1;
        pivot |= source[PIVOT_INPUT[n]][13:0];
      end
    end
  end

  for (genvar n = 0; n < PIVOTS; n++) begin : g_pivot
    if (pivot_held(n)) begin : g_held
      sinr_gated_register #(
        .WIDTH(20)
      ) u_held (
        .clk    (clk),
        .scan_en(scan_en),
        .enable (at[int'(PIVOT_SLOT[n]) + 5]),
        .d      ({shift, reciprocal}),
        .q      ({pivot_shift[n], pivot_reciprocal[n]})
      );
    end else begin : g_direct
      assign pivot_reciprocal[n] = '0;
      assign pivot_shift[n] = '0;
    end
  end

  logic [LANES-1:0][14:0] lane_update;
  logic [LANES-1:0]       lane_stream;

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [14:0]        target_early_select;
    logic signed [29:0] dot;

    if (LEVEL == 3) begin : g_square
      // Level 3 squares re and im of each branch's off-diagonal entry on one
      // multiplier, re one cycle ahead since it is written first, and keeps
      // the sum for both of that branch's updates.
      logic signed [14:0] square_select;
      logic signed [14:0] square_operand;
      logic [29:0]        square_sum_next;
      logic [29:0]        square_carry_next;
      logic [29:0]        square_sum;
      logic [29:0]        square_carry;
      logic [29:0]        first_sum;
      logic [29:0]        first_carry;
      logic [29:0]        total_sum;
      logic [29:0]        total_carry;

      always_comb begin
        square_select = '0;
        for (int branch = 0; branch < 2; branch++) begin
          if (at[2 + 4 * branch]) begin
            square_select = source[2 + 4 * branch];
          end
          if (at[3 + 4 * branch]) begin
            square_select = source[3 + 4 * branch];
          end
        end
      end

      sinr_multiply #(
        .A_WIDTH(15),
        .B_WIDTH(15),
        .WIDTH  (30)
      ) u_square (
        .a      (square_operand),
        .b      (square_operand),
        .negate (1'b0),
        .addend ('0),
        .sum    (square_sum_next),
        .carry  (square_carry_next)
      );

      sinr_compress #(
        .ROWS (4),
        .WIDTH(30)
      ) u_total (
        .row  ({first_sum, first_carry, square_sum, square_carry}),
        .sum  (total_sum),
        .carry(total_carry)
      );

      always_ff @(posedge clk) begin
        square_operand <= square_select;
        square_sum <= square_sum_next;
        square_carry <= square_carry_next;
        if (at[4] || at[8]) begin
          first_sum <= square_sum;
          first_carry <= square_carry;
        end
        if (at[5] || at[9]) begin
          dot <= total_sum + total_carry;
        end
      end

      assign target_early_select = '0;
    end else begin : g_product
      // Operand select, one slot at a time
      logic signed [14:0] x1_select;
      logic signed [14:0] y1_select;
      logic signed [14:0] x2_select;
      logic signed [14:0] y2_select;
      logic               subtract_select;

      always_comb begin
        x1_select = '0;
        y1_select = '0;
        x2_select = '0;
        y2_select = '0;
        subtract_select = 1'b0;
        target_early_select = '0;
        for (int n = 0; n < OPERATIONS; n++) begin
          if (on_lane(n, lane) && at[3 + int'(OPERATION[n].slot)]) begin
            x1_select |= source[OPERATION[n].x1];
            y1_select |= source[OPERATION[n].y1];
            x2_select |= source[OPERATION[n].x2];
            y2_select |= source[OPERATION[n].y2];
            subtract_select |= OPERATION[n].subtract;
            if (OPERATION[n].early) begin
              target_early_select |= source[OPERATION[n].target];
            end
          end
        end
      end

      logic signed [14:0] x1;
      logic signed [14:0] y1;
      logic signed [14:0] x2;
      logic signed [14:0] y2;
      logic               subtract_operand;

      always_ff @(posedge clk) begin
        x1 <= x1_select;
        y1 <= y1_select;
        x2 <= x2_select;
        y2 <= y2_select;
        subtract_operand <= subtract_select;
      end

      // Products in carry-save form, the second one negated to subtract
      logic [29:0] first_sum_next;
      logic [29:0] first_carry_next;
      logic [29:0] second_sum_next;
      logic [29:0] second_carry_next;
      logic [29:0] first_sum;
      logic [29:0] first_carry;
      logic [29:0] second_sum;
      logic [29:0] second_carry;
      logic [29:0] total_sum;
      logic [29:0] total_carry;

      sinr_multiply #(
        .A_WIDTH(15),
        .B_WIDTH(15),
        .WIDTH  (30)
      ) u_first (
        .a      (x1),
        .b      (y1),
        .negate (1'b0),
        .addend ('0),
        .sum    (first_sum_next),
        .carry  (first_carry_next)
      );

      sinr_multiply #(
        .A_WIDTH(15),
        .B_WIDTH(15),
        .WIDTH  (30)
      ) u_second (
        .a      (x2),
        .b      (y2),
        .negate (subtract_operand),
        .addend ('0),
        .sum    (second_sum_next),
        .carry  (second_carry_next)
      );

      always_ff @(posedge clk) begin
        first_sum <= first_sum_next;
        first_carry <= first_carry_next;
        second_sum <= second_sum_next;
        second_carry <= second_carry_next;
      end

      sinr_compress #(
        .ROWS (4),
        .WIDTH(30)
      ) u_total (
        .row  ({first_sum, first_carry, second_sum, second_carry}),
        .sum  (total_sum),
        .carry(total_carry)
      );

      always_ff @(posedge clk) begin
        dot <= total_sum + total_carry;
      end
    end

    // Scale by the reciprocal, split at bit 15. The reciprocal is selected a
    // cycle ahead, straight from the unit when its pivot was due five cycles
    // before, to keep the select out of the multiplier's cycle.
    logic [14:0]        reciprocal_select;
    logic [4:0]         shift_select;
    logic [14:0]        target_late_select;
    logic [14:0]        reciprocal_operand;
    logic [4:0]         shift_operand;

    always_comb begin
      reciprocal_select = '0;
      shift_select = '0;
      for (int n = 0; n < OPERATIONS; n++) begin
        if (on_lane(n, lane) && at[5 + int'(OPERATION[n].slot)]) begin
          if (OPERATION[n].slot == PIVOT_SLOT[OPERATION[n].pivot][4:0]) begin
            reciprocal_select |= reciprocal;
            shift_select |= shift;
          end else begin
            reciprocal_select |= pivot_reciprocal[OPERATION[n].pivot];
            shift_select |= pivot_shift[OPERATION[n].pivot];
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      reciprocal_operand <= reciprocal_select;
      shift_operand <= shift_select;
    end

    always_comb begin
      target_late_select = '0;
      for (int n = 0; n < OPERATIONS; n++) begin
        if (on_lane(n, lane) && !OPERATION[n].early && at[6 + int'(OPERATION[n].slot)]) begin
          target_late_select |= source[OPERATION[n].target];
        end
      end
    end

    // Scaled product in carry-save form, then its final adder. The shift r - 1
    // is 13 to 26, so bits below 13 only feed the sticky bit.
    logic [44:0] scaled_sum_next;
    logic [44:0] scaled_carry_next;
    logic [44:0] scaled_sum;
    logic [44:0] scaled_carry;
    logic [3:0]  extra_partial;

    sinr_multiply #(
      .A_WIDTH (30),
      .B_WIDTH (15),
      .B_SIGNED(1'b0),
      .WIDTH   (45)
    ) u_scale (
      .a      (dot),
      .b      (reciprocal_operand),
      .negate (1'b0),
      .addend ('0),
      .sum    (scaled_sum_next),
      .carry  (scaled_carry_next)
    );

    always_ff @(posedge clk) begin
      scaled_sum <= scaled_sum_next;
      scaled_carry <= scaled_carry_next;
      extra_partial <= 4'(shift_operand - 5'd14);
    end

    logic signed [44:0] scaled;
    logic [3:0]         extra_shift;

    always_ff @(posedge clk) begin
      scaled <= scaled_sum + scaled_carry;
      extra_shift <= extra_partial;
    end

    // Round to nearest even. Keep the value shifted one bit short of the result
    // with a sticky bit, clamped to 18 bits: beyond that every update saturates.
    logic signed [31:0] scaled_upper;
    logic signed [31:0] half_full;
    logic [12:0]        sticky_mask;
    logic signed [17:0] half;
    logic               sticky;

    assign scaled_upper = scaled[44:13];
    assign half_full = scaled_upper >>> extra_shift;
    assign sticky_mask = (13'd1 << extra_shift) - 13'd1;

    logic half_fits;

    assign half_fits = (&half_full[31:17]) | (~|half_full[31:17]);

    always_ff @(posedge clk) begin
      if (half_fits) begin
        half <= half_full[17:0];
      end else begin
        half <= half_full[31] ? -18'sd131072 : 18'sd131071;
      end
      sticky <= (|scaled[12:0]) | (|(scaled[25:13] & sticky_mask));
    end

    // Target, carried to the update
    logic [14:0] target_partial;
    logic [14:0] target_scaled;
    logic [14:0] target_half;

    // An early target is carried three cycles and then merged with the late one,
    // which is zero in that cycle.
    logic [14:0] target_carried;

    if (lane_has(lane, 1'b1)) begin : g_target_early
      logic [14:0] target_dot;
      logic [14:0] target_product;
      logic [14:0] target_sum;

      always_ff @(posedge clk) begin
        target_dot <= target_early_select;
        target_product <= target_dot;
        target_sum <= target_product;
      end

      assign target_carried = target_sum;
    end else begin : g_target_late
      assign target_carried = '0;
    end

    always_ff @(posedge clk) begin
      target_partial <= target_carried | target_late_select;
    end

    always_ff @(posedge clk) begin
      target_scaled <= target_partial;
      target_half <= target_scaled;
    end

    logic diagonal_select;

    always_comb begin
      diagonal_select = 1'b0;
      for (int n = 0; n < OPERATIONS; n++) begin
        if (on_lane(n, lane) && at[9 + int'(OPERATION[n].slot)]) begin
          diagonal_select |= OPERATION[n].diagonal;
        end
      end
    end

    // Update: target - (half >> 1) - round
    logic               round_up;
    logic signed [18:0] update_full;
    logic        [14:0] update;

    assign round_up = half[0] & (sticky | half[1]);
    assign update_full = {{4{target_half[14]}}, target_half} + ~{{2{half[17]}}, half[17:1]} + {18'd0, ~round_up};

    // Diagonal results never exceed their target, so only the floor of one
    // applies to them.
    logic fits_high;
    logic fits_low;

    assign fits_high = ~|update_full[18:14];
    assign fits_low = &update_full[18:14];

    always_comb begin
      if (diagonal_select) begin
        update = (update_full[18] || update_full == '0) ? 15'd1 : update_full[14:0];
      end else if (!fits_high && !fits_low) begin
        update = update_full[18] ? 15'h4001 : 15'd16383;
      end else if (fits_low && update_full[13:0] == '0) begin
        update = 15'h4001;
      end else begin
        update = update_full[14:0];
      end
    end

    // Results
    logic stream_write;

    always_comb begin
      stream_write = 1'b0;
      for (int n = RESULTS; n < OPERATIONS; n++) begin
        if (on_lane(n, lane) && at[9 + int'(OPERATION[n].slot)]) begin
          stream_write = 1'b1;
        end
      end
    end

    assign lane_stream[lane] = stream_write;
    assign lane_update[lane] = update;

    if (LEVEL != 3) begin : g_registers
      for (genvar n = 0; n < RESULTS; n++) begin : g_operation
        if (on_lane(n, lane)) begin : g_write
          sinr_gated_register #(
            .WIDTH(15)
          ) u_result (
            .clk    (clk),
            .scan_en(scan_en),
            .enable (at[9 + int'(OPERATION[n].slot)]),
            .d      (update),
            .q      (result[n])
          );
        end
      end
    end
  end

  if (LEVEL == 3) begin : g_no_registers
    assign result = '0;
  end

  // The code unit takes level 3 results from this register, and with two lanes
  // from the lane that holds the update.
  if (LEVEL == 0) begin : g_shared_stream
    always_ff @(posedge clk) begin
      stream <= lane_stream[1] ? lane_update[1] : lane_update[0];
    end
  end else if (LEVEL == 3) begin : g_stream
    always_ff @(posedge clk) begin
      stream <= lane_update[0];
    end
  end else begin : g_no_stream
    assign stream = '0;
  end

endmodule
