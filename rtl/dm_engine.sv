// ----------------------------------------------------------------------------
// dm_engine.sv : matcher loop, one amplitude per cycle
// ----------------------------------------------------------------------------

module dm_engine (
  input  logic        clk,
  input  logic        rst,

  input  logic        word_valid,
  input  logic [20:0] word_data,
  output logic        word_ready,

  output logic        comp_req,
  output logic [5:0]  comp_entry,
  input  logic        comp_ack,
  input  logic [27:0] comp_counts,

  output logic        amp_valid,
  output logic [1:0]  amp_level,
  output logic        amp_last,

  output logic        active
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Word intake
  logic [3:0]  words_pending;
  logic        expecting_start;
  logic        take;
  logic        capture;
  logic        push;
  logic        fifo_accept;

  // Shadow
  logic        shadow_held;
  logic        shadow_counts_valid;
  logic [7:0]  shadow_length;
  logic [6:0]  table_counts [4];
  logic [7:0]  shadow_cumulative [1:3];
  logic [5:0]  first_negative [1:3];
  logic [5:0]  first_single [1:3];
  logic [5:0]  first_double [1:3];
  logic [8:0]  first_shift [4];

  // Frame control
  logic        busy;
  logic [7:0]  remaining;
  logic [7:0]  current_length;
  logic        step;
  logic        final_step;
  logic        load;
  logic        window_ready;
  // The padded payload bits keep their nets, so that a change of their
  // polarity can be made on those nets in the routed layout.
  (* keep *) logic [7:0]  window;
  (* keep *) logic [9:0]  head;
  logic        head_ready;

  // Loop state
  logic [10:0] range_width;
  logic [9:0]  code;
  logic [7:0]  cumulative [1:3];
  logic [5:0]  negative [1:3];
  logic [5:0]  single [1:3];
  logic [5:0]  double [1:3];
  logic [8:0]  shift [4];
  logic [19:0] reciprocal;

  // Loop logic
  logic [3:1]  above;
  logic [9:0]  difference [1:3];
  logic [10:0] high_sum [1:3];
  logic [10:0] high_carry [1:3];
  logic        low_carry [1:3];
  logic [3:0]  choice;
  logic [1:0]  chosen_position;
  logic [1:0]  chosen_level;
  logic [10:0] lower_sum [4];
  logic [10:0] lower_carry [4];
  logic        lower_low_carry [4];
  logic [10:0] upper_sum [4];
  logic [10:0] upper_carry [4];
  logic        upper_low_carry [4];
  logic [9:0]  lower_code [4];
  logic [10:0] width [4];
  logic [10:0] candidate_range [4];
  logic [9:0]  candidate_code [4];
  logic [10:0] threshold [4];
  logic [10:0] short_width [4];
  logic        correct [4];
  logic [10:0] next_range;
  logic [9:0]  next_code;
  logic [5:0]  next_negative [1:3];
  logic [5:0]  next_single [1:3];
  logic [5:0]  next_double [1:3];
  logic [8:0]  next_shift [4];
  logic [6:0]  table_index;
  logic [19:0] table_reciprocal;

  // ==========================================================================
  // Level-to-position mapping
  // ==========================================================================

  // Table counts enter the loop by position, and the chosen position leaves
  // as the amplitude. Nothing else in the engine knows the level order.
  always_comb begin : level_map
    for (int position = 0; position < 4; position++) begin
      table_counts[position] = comp_counts[7 * position +: 7];
    end
    chosen_level = chosen_position;
  end

  // ==========================================================================
  // Word intake
  // ==========================================================================

  assign expecting_start = (words_pending == 4'd0);
  assign word_ready      = expecting_start ? ~shadow_held : fifo_accept;
  assign take            = word_valid & word_ready;
  assign capture         = take & expecting_start;
  assign push            = take & ~expecting_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_pending <= '0;
    end else if (capture) begin
      words_pending <= word_count(word_data[7:0]);
    end else if (push) begin
      words_pending <= words_pending - 4'd1;
    end
  end

  function automatic logic [3:0] word_count(input logic [7:0] length);
    word_count = '0;
    for (int word = 0; word < 13; word++) begin
      word_count = word_count + 4'(length > 8'(21 * word));
    end
  endfunction

  // ==========================================================================
  // Shadow and bit FIFO
  // ==========================================================================

  dm_engine_shadow u_shadow (
    .clk            (clk),
    .rst            (rst),
    .capture        (capture),
    .capture_length (word_data[7:0]),
    .capture_entry  (word_data[13:8]),
    .comp_req       (comp_req),
    .comp_entry     (comp_entry),
    .comp_ack       (comp_ack),
    .table_counts   (table_counts),
    .release_frame  (load),
    .held           (shadow_held),
    .counts_valid   (shadow_counts_valid),
    .length         (shadow_length),
    .cumulative     (shadow_cumulative),
    .first_negative (first_negative),
    .first_single   (first_single),
    .first_double   (first_double),
    .first_shift    (first_shift)
  );

  dm_engine_bit_fifo u_bit_fifo (
    .clk            (clk),
    .rst            (rst),
    .push           (push),
    .push_data      (word_data),
    .mark_head      (capture),
    .accept         (fifo_accept),
    .running        (busy),
    .head_held      (shadow_held),
    .current_length (current_length),
    .head_length    (shadow_length),
    .remaining      (remaining),
    .start          (load),
    .step           (step),
    .choice         (choice),
    .shift          (shift),
    .correct        (correct),
    .window         (window),
    .window_ready   (window_ready),
    .head           (head),
    .head_ready     (head_ready)
  );

  // ==========================================================================
  // Frame control
  // ==========================================================================

  assign step       = busy & window_ready;
  assign final_step = (remaining == 8'd1);
  assign load       = shadow_held & shadow_counts_valid & head_ready & (~busy | (step & final_step));

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (load) begin
      busy <= 1'b1;
    end else if (step & final_step) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remaining      <= 8'd128;
      current_length <= shadow_length;
    end else if (step) begin
      remaining <= remaining - 8'd1;
    end
  end

  assign active = busy | shadow_held | amp_valid;

  // ==========================================================================
  // Boundaries and choice
  // ==========================================================================

  for (genvar k = 1; k < 4; k++) begin : g_boundary
    dm_engine_boundary u_boundary (
      .range_width (range_width),
      .code        (code),
      .negative    (negative[k]),
      .single      (single[k]),
      .double      (double[k]),
      .above       (above[k]),
      .difference  (difference[k]),
      .high_sum    (high_sum[k]),
      .high_carry  (high_carry[k]),
      .low_carry   (low_carry[k])
    );
  end

  assign choice[0] = ~above[1];
  assign choice[1] = above[1] & ~above[2];
  assign choice[2] = above[2] & ~above[3];
  assign choice[3] = above[3];

  assign chosen_position = {above[2], (above[1] & ~above[2]) | above[3]};

  // ==========================================================================
  // Next state
  // ==========================================================================

  // C - Bk for k = 0 to 4 in carry-save form, with B0 = 0 and B4 = R
  always_comb begin
    lower_sum[0]       = {1'b0, code};
    lower_carry[0]     = '0;
    lower_low_carry[0] = 1'b0;
    lower_code[0]      = code;
    for (int position = 1; position < 4; position++) begin
      lower_sum[position]           = high_sum[position];
      lower_carry[position]         = high_carry[position];
      lower_low_carry[position]     = low_carry[position];
      lower_code[position]          = difference[position];
      upper_sum[position - 1]       = high_sum[position];
      upper_carry[position - 1]     = high_carry[position];
      upper_low_carry[position - 1] = low_carry[position];
    end
    upper_sum[3]       = {1'b0, code};
    upper_carry[3]     = 11'd0 - range_width;
    upper_low_carry[3] = 1'b0;
  end

  // Next state of every candidate, formed in parallel with the compares.
  // The one-bit correction is the sign of the width less 2**(9 - p), taken
  // from its own sum, so that it does not wait for the width.
  for (genvar position = 0; position < 4; position++) begin : g_candidate
    always_comb begin
      threshold[position] = '0;
      for (int amount = 0; amount < 9; amount++) begin
        threshold[position][9 - amount] = shift[position][amount];
      end
    end

    assign width[position] = lower_sum[position] + lower_carry[position]
                           + 11'(lower_low_carry[position])
                           - upper_sum[position] - upper_carry[position]
                           - 11'(upper_low_carry[position]);

    assign short_width[position] = lower_sum[position] + lower_carry[position]
                                 + 11'(lower_low_carry[position])
                                 - upper_sum[position] - upper_carry[position]
                                 - 11'(upper_low_carry[position]) - threshold[position];

    assign correct[position] = short_width[position][10];

    dm_engine_renormalize u_renormalize (
      .width      (width[position]),
      .code       (lower_code[position]),
      .shift      (shift[position]),
      .window     (window),
      .correct    (correct[position]),
      .next_range (candidate_range[position]),
      .next_code  (candidate_code[position])
    );
  end

  // Chosen by the compares
  always_comb begin
    next_range = '0;
    next_code  = '0;
    for (int position = 0; position < 4; position++) begin
      next_range = next_range | ({11{choice[position]}} & candidate_range[position]);
      next_code  = next_code  | ({10{choice[position]}} & candidate_code[position]);
    end
  end

  // ==========================================================================
  // Next step's probabilities
  // ==========================================================================

  dm_engine_precompute u_precompute (
    .cumulative    (cumulative),
    .remaining     (remaining),
    .reciprocal    (reciprocal),
    .above         (above),
    .next_negative (next_negative),
    .next_single   (next_single),
    .next_double   (next_double),
    .next_shift    (next_shift)
  );

  // RCP(N - 2) for the step after next, RCP(127) at a frame start
  assign table_index = load ? 7'd127 : 7'(remaining - 8'd2);

  dm_engine_reciprocal u_reciprocal (
    .count      (table_index),
    .reciprocal (table_reciprocal)
  );

  // ==========================================================================
  // Loop registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (load) begin
      range_width <= 11'd1024;
      code        <= head;
      cumulative  <= shadow_cumulative;
      negative    <= first_negative;
      single      <= first_single;
      double      <= first_double;
      shift       <= first_shift;
      reciprocal  <= table_reciprocal;
    end else if (step) begin
      range_width <= next_range;
      code        <= next_code;
      for (int k = 1; k < 4; k++) begin
        cumulative[k] <= cumulative[k] - {7'd0, ~above[k]};
      end
      negative    <= next_negative;
      single      <= next_single;
      double      <= next_double;
      shift       <= next_shift;
      reciprocal  <= table_reciprocal;
    end
  end

  // ==========================================================================
  // Amplitude output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      amp_valid <= 1'b0;
      amp_last  <= 1'b0;
    end else begin
      amp_valid <= step;
      amp_last  <= step & final_step;
    end
  end

  // The level loads every cycle, valid or not, so that its register's D pin
  // carries chosen_level alone and a change of the level mapping can be made
  // at that pin in the routed layout.
  always_ff @(posedge clk) begin
    amp_level <= chosen_level;
  end

endmodule
