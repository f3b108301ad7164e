// Frame sequencer: pool starts, result-slot credits and every fixed offset of the frame.
module sinr_sequencer #(
  parameter int LANE_LATENCY = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 pool_ready,
  input  logic                 pool_scored,
  input  logic                 slot_release,
  input  logic                 cfg_table_select,
  output logic                 frame_start,          // cycle F(k)
  output logic                 gate_open,
  output logic                 pool_parity,          // SRAM half and H buffer copy of the newest pool
  output logic                 predictor_read,       // offset c
  output logic [7:0]           predictor_address,
  output logic [1:0]           predictor_ue,         // offset c + 1
  output logic [1:0]           predictor_tap,
  output logic                 predictor_first,      // offset c + 3
  output logic                 hbuffer_write,        // offset c + 5
  output logic                 hbuffer_parity,
  output logic [1:0]           hbuffer_ue,
  output logic [3:0]           hbuffer_port,
  output logic                 correlator_parity,    // H buffer read cycle
  output logic [3:0]           correlator_port,
  output logic                 correlator_first,
  output logic                 correlator_last,
  output logic [1:0][2:0]      correlator_ue_a,
  output logic [1:0][2:0]      correlator_ue_b,
  output logic [1:0][5:0]      correlator_entry,
  output logic                 gram_load,
  output logic                 inv_start,
  output logic [1:0]           bank_in_use
);

  localparam int FRAME = 288;
  localparam int LATE_START = FRAME + 10;
  localparam int GATE_OFFSET = 12;
  localparam int PREDICTOR_READS = 256;
  localparam int CORRELATOR_OFFSET = 112 + LANE_LATENCY;
  localparam int LOAD_OFFSET = 405 + LANE_LATENCY;
  localparam int PREDICTOR_STAGES = 5;
  localparam int TAIL = LOAD_OFFSET - (CORRELATOR_OFFSET + FRAME - 1) + 1;

  // Correlator order by UE availability as {a, b, entry}, lane 0 on even and lane 1 on
  // odd positions. The entry number of (a, b) is 8a - a(a - 1)/2 + b - a.
  function automatic logic [11:0] order_step(input logic [5:0] position);
    case (position)
      6'd0: order_step = {3'd0, 3'd0, 6'd0};
      6'd1: order_step = {3'd0, 3'd4, 6'd4};
      6'd2: order_step = {3'd4, 3'd4, 6'd26};
      6'd3: order_step = {3'd0, 3'd1, 6'd1};
      6'd4: order_step = {3'd0, 3'd5, 6'd5};
      6'd5: order_step = {3'd1, 3'd1, 6'd8};
      6'd6: order_step = {3'd1, 3'd4, 6'd11};
      6'd7: order_step = {3'd1, 3'd5, 6'd12};
      6'd8: order_step = {3'd4, 3'd5, 6'd27};
      6'd9: order_step = {3'd5, 3'd5, 6'd30};
      6'd10: order_step = {3'd0, 3'd2, 6'd2};
      6'd11: order_step = {3'd0, 3'd6, 6'd6};
      6'd12: order_step = {3'd1, 3'd2, 6'd9};
      6'd13: order_step = {3'd1, 3'd6, 6'd13};
      6'd14: order_step = {3'd2, 3'd2, 6'd15};
      6'd15: order_step = {3'd2, 3'd4, 6'd17};
      6'd16: order_step = {3'd2, 3'd5, 6'd18};
      6'd17: order_step = {3'd2, 3'd6, 6'd19};
      6'd18: order_step = {3'd4, 3'd6, 6'd28};
      6'd19: order_step = {3'd5, 3'd6, 6'd31};
      6'd20: order_step = {3'd6, 3'd6, 6'd33};
      6'd21: order_step = {3'd0, 3'd3, 6'd3};
      6'd22: order_step = {3'd0, 3'd7, 6'd7};
      6'd23: order_step = {3'd1, 3'd3, 6'd10};
      6'd24: order_step = {3'd1, 3'd7, 6'd14};
      6'd25: order_step = {3'd2, 3'd3, 6'd16};
      6'd26: order_step = {3'd2, 3'd7, 6'd20};
      6'd27: order_step = {3'd3, 3'd3, 6'd21};
      6'd28: order_step = {3'd3, 3'd4, 6'd22};
      6'd29: order_step = {3'd3, 3'd5, 6'd23};
      6'd30: order_step = {3'd3, 3'd6, 6'd24};
      6'd31: order_step = {3'd3, 3'd7, 6'd25};
      6'd32: order_step = {3'd4, 3'd7, 6'd29};
      6'd33: order_step = {3'd5, 3'd7, 6'd32};
      6'd34: order_step = {3'd6, 3'd7, 6'd34};
      6'd35: order_step = {3'd7, 3'd7, 6'd35};
      default: order_step = '0;
    endcase
  endfunction

  logic [8:0] frame_count;
  logic [1:0] credits;
  logic       start;

  // POOL START
  // A pool starts once it is written, a result slot is free and the previous frame has
  // run exactly 288 cycles or at least LATE_START. The inverse unit's shared lanes
  // would meet the previous frame's last candidate at a frame spacing of 289 to 297.
  // The counter rests at LATE_START - 1 between pools.
  assign start = pool_ready && (credits != 2'd0) &&
                 (frame_count == 9'(FRAME - 1) || frame_count == 9'(LATE_START - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= 9'(LATE_START - 1);
      frame_start <= 1'b0;
      pool_parity <= 1'b1;
      credits <= 2'd3;
    end else begin
      frame_start <= start;
      credits <= credits - 2'(start) + 2'(slot_release);
      if (start) begin
        frame_count <= '0;
        pool_parity <= !pool_parity;
      end else if (frame_count != 9'(LATE_START - 1)) begin
        frame_count <= frame_count + 9'd1;
      end
    end
  end

  assign gate_open = (frame_count >= 9'(GATE_OFFSET));

  // PREDICTOR
  // Reads run UE-major, then port, then snapshot, so the address is the offset itself.
  typedef struct packed {
    logic       valid;
    logic       parity;
    logic [1:0] ue;
    logic [3:0] port;
    logic [1:0] tap;
  } predictor_step_t;

  predictor_step_t [PREDICTOR_STAGES:1] predictor_step;

  assign predictor_read = (frame_count < 9'(PREDICTOR_READS));
  assign predictor_address = frame_count[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      predictor_step <= '0;
    end else begin
      predictor_step[1] <= {predictor_read, pool_parity, predictor_address};
      for (int stage = 2; stage <= PREDICTOR_STAGES; stage++) begin
        predictor_step[stage] <= predictor_step[stage-1];
      end
    end
  end

  assign predictor_ue = predictor_step[1].ue;
  assign predictor_tap = predictor_step[1].tap;
  assign predictor_first = (predictor_step[3].tap == 2'd0);
  assign hbuffer_write = predictor_step[5].valid && (predictor_step[5].tap == 2'd3);
  assign hbuffer_parity = predictor_step[5].parity;
  assign hbuffer_ue = predictor_step[5].ue;
  assign hbuffer_port = predictor_step[5].port;

  // CORRELATOR
  // The slot counter runs one cycle ahead of the H buffer read, which starts at
  // F + 112 + P, and the controls of the read cycle are registered from it.
  logic [8:0] slot_count;
  logic       slot_running;
  logic       slot_parity;
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= '0;
      slot_running <= 1'b0;
      slot_parity <= 1'b0;
    end else if (frame_count == 9'(CORRELATOR_OFFSET - 2)) begin
      slot_count <= '0;
      slot_running <= 1'b1;
      slot_parity <= pool_parity;
    end else if (slot_running && slot_count == 9'(FRAME - 1)) begin
      slot_running <= 1'b0;
    end else if (slot_running) begin
      slot_count <= slot_count + 9'd1;
    end
  end

  assign slot = slot_count[8:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      correlator_first <= 1'b0;
      correlator_last <= 1'b0;
    end else begin
      correlator_first <= slot_running && (slot_count[3:0] == 4'd0);
      correlator_last <= slot_running && (slot_count[3:0] == 4'd15);
    end
  end

  always_ff @(posedge clk) begin
    correlator_parity <= slot_parity;
    correlator_port <= slot_count[3:0];
    for (int lane = 0; lane < 2; lane++) begin
      {correlator_ue_a[lane], correlator_ue_b[lane], correlator_entry[lane]} <=
          order_step({slot, 1'(lane)});
    end
  end

  // GRAM LOAD AND INVERSE START
  // tail[0] marks the last H buffer read of the frame, at F + 399 + P.
  logic [TAIL:0] tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
    end else begin
      tail <= {tail[TAIL-1:0], slot_running && (slot_count == 9'(FRAME - 1))};
    end
  end

  assign gram_load = tail[TAIL-1];
  assign inv_start = tail[TAIL];

  // TABLE BANKS IN USE
  // Banks of started pools, oldest first, and pool_scored retires the oldest.
  logic [2:0] unscored_bank;
  logic [1:0] unscored_count;
  logic [2:0] bank_kept;
  logic [1:0] count_kept;
  logic [2:0] bank_next;
  logic [1:0] count_next;
  logic       retire;

  assign retire = pool_scored && (unscored_count != 2'd0);
  assign bank_kept = retire ? {1'b0, unscored_bank[2:1]} : unscored_bank;
  assign count_kept = unscored_count - 2'(retire);
  assign count_next = count_kept + 2'(frame_start);

  for (genvar entry = 0; entry < 3; entry++) begin : g_bank_next
    assign bank_next[entry] = (frame_start && count_kept == 2'(entry)) ? cfg_table_select
                                                                       : bank_kept[entry];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unscored_bank <= '0;
      unscored_count <= '0;
    end else begin
      unscored_bank <= bank_next;
      unscored_count <= count_next;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_in_use
    assign bank_in_use[bank] = ((unscored_count > 2'd0) && (unscored_bank[0] == 1'(bank))) ||
                               ((unscored_count > 2'd1) && (unscored_bank[1] == 1'(bank))) ||
                               ((unscored_count > 2'd2) && (unscored_bank[2] == 1'(bank)));
  end

endmodule
