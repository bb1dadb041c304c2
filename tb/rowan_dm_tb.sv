// ----------------------------------------------------------------------------
// rowan_dm_tb.sv : self-checking top-level testbench of the bank
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module rowan_dm_tb;

  import dm_model_pkg::*;
  import dm_bench_pkg::*;

`ifdef DM_REVISION_B
  localparam bit REVISION_B = 1'b1;
`else
  localparam bit REVISION_B = 1'b0;
`endif

  localparam int  NEVER            = 32'h7fff_ffff;
  localparam int  ENTRY_FREE       = 0;
  localparam int  ENTRY_BUSY       = 1;
  localparam int  ENTRY_UNKNOWN    = 2;
  localparam real REG_CLOCK_HALF   = 5.0;
  localparam real REG_CLOCK_OFFSET = 3.217;
  localparam time FREE_MARGIN      = 10ns;
  localparam time WATCHDOG         = 400us;

  `include "tests/cases/workload.svh"
  `include "tests/cases/exhaust.svh"
  `include "tests/cases/registers.svh"
  `include "tests/cases/starve.svh"
  `include "tests/cases/late.svh"

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] fec_data = '0;
  logic         fec_valid = 1'b0;
  logic         fec_ready;
  logic [127:0] syn_data;
  logic         syn_valid;
  logic         syn_frame;
  logic [2:0]   syn_subcarrier;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;
  logic         scan_en = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;

  rowan_dm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_ready      (fec_ready),
    .syn_data       (syn_data),
    .syn_valid      (syn_valid),
    .syn_frame      (syn_frame),
    .syn_subcarrier (syn_subcarrier),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  dm_reg_master master (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .rst_n     (rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error)
  );

  // ==========================================================================
  // Run selection
  // ==========================================================================

  string test_name = "workload";
  int    seed = 1;
  bit    bench_started = 1'b0;
  bit    trace = 1'b0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clock_period_ns = 1.111;
  int  clock_period_ps = 1111;

  initial begin
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clock_period_ns))
      clock_period_ns = 1.111;
    clock_period_ps = int'(clock_period_ns * 1000.0);
    high_ps = clock_period_ps / 2;
    forever begin
      #(real'(clock_period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // reg_clk starts at an odd offset, so its edges wander across the clk
  // period instead of locking to it.
  initial begin
    #(REG_CLOCK_OFFSET);
    forever begin
      reg_clk = 1'b1;
      #(REG_CLOCK_HALF);
      reg_clk = 1'b0;
      #(REG_CLOCK_HALF);
    end
  end

  // ==========================================================================
  // Register and schedule model
  // ==========================================================================

  typedef struct packed {
    logic             enable;
    logic [3:0]       last;
    logic [15:0][2:0] sched;
    logic [7:0][2:0]  step;
    logic [7:0][7:0]  gain;
  } schedule_config_t;

  // Frames from first_sure on were issued after the write; frames from
  // first_maybe on may have been. first_sure is NEVER until it is read.
  typedef struct {
    int               first_maybe;
    int               first_sure;
    schedule_config_t after;
  } config_change_t;

  schedule_config_t config_now;
  schedule_config_t config_reset;
  config_change_t   changes [$];
  int               enable_frames [$];
  int               issue_limit = 0;
  int               issued_floor = 0;
  bit               enable_requested = 1'b0;
  bit               bracket_open = 1'b0;
  logic [7:0]       rate_table [64];
  composition_t     comp_table [64];
  bit               comp_known [64];
  int               frame_subcarrier [$];
  int               frame_position [$];
  int               position_next = 0;

  function automatic schedule_config_t reset_config_value();
    schedule_config_t value;
    value.enable = 1'b0;
    value.last = '0;
    for (int index = 0; index < 16; index++)
      value.sched[index] = 3'(index % 8);
    for (int sc = 0; sc < 8; sc++) begin
      value.step[sc] = '0;
      value.gain[sc] = 8'(GAIN_RESET);
    end
    return value;
  endfunction

  // Clock-domain registers return to reset values. The composition tables
  // keep their contents.
  function automatic void reset_register_model();
    config_reset = reset_config_value();
    config_now = config_reset;
    changes.delete();
    enable_frames.delete();
    frame_subcarrier.delete();
    frame_position.delete();
    position_next = 0;
    issue_limit = 0;
    issued_floor = 0;
    for (int entry = 0; entry < 64; entry++)
      rate_table[entry] = '0;
  endfunction

  function automatic schedule_config_t apply_config(schedule_config_t value, logic [11:0] address,
                                                    logic [31:0] data);
    int index;
    case (register_kind(address, index))
      REGISTER_CTRL:      value.enable = data[0];
      REGISTER_SCHED_LEN: value.last = data[3:0];
      REGISTER_SC_CFG: begin
        value.step[index] = data[2:0];
        value.gain[index] = data[15:8];
      end
      REGISTER_SCHED:     value.sched[index] = data[2:0];
      default: ;
    endcase
    return value;
  endfunction

  // ==========================================================================
  // Descriptor prediction
  // ==========================================================================

  function automatic void config_for_frame(input  int               frame,
                                           output schedule_config_t sure,
                                           output bit               maybe_valid,
                                           output schedule_config_t maybe);
    sure = config_reset;
    maybe = config_reset;
    maybe_valid = 1'b0;
    foreach (changes[index]) begin
      if (changes[index].first_sure <= frame) begin
        sure = changes[index].after;
      end else if (changes[index].first_maybe <= frame) begin
        maybe_valid = 1'b1;
        maybe = changes[index].after;
      end
    end
  endfunction

  // Subcarrier and table entry of a frame. A change that is still open for
  // the frame gives a second entry.
  function automatic void frame_schedule(input  int frame,
                                         output int subcarrier,
                                         output int entry_sure,
                                         output int entry_maybe);
    schedule_config_t sure;
    schedule_config_t maybe;
    bit maybe_valid;
    int next;
    int position;

    // Walk the schedule position frame by frame
    while (frame_subcarrier.size() <= frame) begin
      next = frame_subcarrier.size();
      config_for_frame(next, sure, maybe_valid, maybe);
      if (maybe_valid && (maybe.last != sure.last || maybe.sched != sure.sched))
        bench_fail($sformatf("bench: schedule change not pinned at frame %0d", next));
      if (next inside {enable_frames})
        position_next = 0;
      position = (position_next > int'(sure.last)) ? 0 : position_next;
      frame_subcarrier.push_back(int'(sure.sched[position]));
      frame_position.push_back(position);
      position_next = (position >= int'(sure.last)) ? 0 : position + 1;
    end

    subcarrier = frame_subcarrier[frame];
    config_for_frame(frame, sure, maybe_valid, maybe);
    entry_sure = 8 * subcarrier + int'(sure.step[subcarrier]);
    entry_maybe = maybe_valid ? 8 * subcarrier + int'(maybe.step[subcarrier]) : entry_sure;
  endfunction

  // A frame uses the gain of its issue, or of any write whose acknowledge
  // it may have followed, up to its output.
  function automatic void gain_choices(input int frame, input int subcarrier, output int gains [$]);
    schedule_config_t sure;
    schedule_config_t maybe;
    bit maybe_valid;
    int value;
    config_for_frame(frame, sure, maybe_valid, maybe);
    gains.delete();
    gains.push_back(int'(sure.gain[subcarrier]));
    foreach (changes[index])
      if (changes[index].first_sure > frame) begin
        value = int'(changes[index].after.gain[subcarrier]);
        if (!(value inside {gains}))
          gains.push_back(value);
      end
  endfunction

  // ==========================================================================
  // Busy entries
  // ==========================================================================

  int  delivered = 0;
  time delivery_time [$];

  function automatic int delivered_by(time moment);
    int count;
    count = delivered;
    while (count > 0 && delivery_time[count - 1] > moment)
      count--;
    return count;
  endfunction

  // An entry is surely busy while it is selected, or while a frame that was
  // surely issued with it is not delivered. It is surely free when no frame
  // that may use it is left, counting deliveries FREE_MARGIN old.
  function automatic int entry_state(int entry, int delivered_now, int delivered_margin);
    int subcarrier;
    int horizon;
    int state;
    int frame_subcarrier_value;
    int entry_sure;
    int entry_maybe;

    subcarrier = entry / 8;
    if (config_now.enable && int'(config_now.step[subcarrier]) == entry % 8)
      return ENTRY_BUSY;

    if (!config_now.enable)
      horizon = issue_limit;
    else
      horizon = (changes.size() > 0) ? changes[$].first_sure : 0;

    state = ENTRY_FREE;
    for (int frame = delivered_margin; frame < horizon; frame++) begin
      frame_schedule(frame, frame_subcarrier_value, entry_sure, entry_maybe);
      if (entry_sure == entry || entry_maybe == entry) begin
        if (entry_sure == entry_maybe && frame >= delivered_now && frame < issued_floor)
          return ENTRY_BUSY;
        state = ENTRY_UNKNOWN;
      end
    end
    return state;
  endfunction

  // ==========================================================================
  // Input stream
  // ==========================================================================

  bit     stream [$];
  bit     stream_open = 1'b0;
  bit     input_paused = 1'b0;
  int     stall_permille = 0;
  longint beats_taken = 0;
  longint stream_pushed = 0;

  // The input holds once the stream reaches hold_bits. With hold_step set,
  // the beat that ends there is drawn so that the held frame's engine runs
  // out of payload at that step.
  bit           hold_armed = 1'b0;
  longint       hold_bits;
  longint       hold_frame_start;
  int           hold_step;
  int           hold_k;
  composition_t hold_composition;

  // ==========================================================================
  // Output check state
  // ==========================================================================

  bit           checking = 1'b0;
  longint       cycle = 0;
  int           frame_out = 0;
  int           beat_out = 0;
  int           current_subcarrier;
  int           current_k;
  int           current_comp_count;
  composition_t current_comp [2];
  amplitudes_t  current_amplitudes [2];
  signs_t       current_signs;
  payload_t     current_payload;
  int           current_gains [$];
  bit           current_alive [$];
  longint       frame_start_cycle [$];
  longint       enable_cycle = 0;
  int           frames_dematched = 0;
  int           frames_total = 0;

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================

  // The reset starts with the simulation, so the first release is counted
  // like every later one.
  int core_fall_edges = 0;
  int core_rise_edges = -1;
  int core_resets = 0;
  bit ready_seen = 1'b0;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_rise_edges = -1;
    core_resets++;
  end

  always @(posedge rst_n)
    core_rise_edges = 0;

  // ==========================================================================
  // Frame prediction and beat check
  // ==========================================================================

  function automatic void prepare_frame(int frame);
    int entry_sure;
    int entry_maybe;
    int shifted;

    if (frame >= issue_limit && !enable_requested)
      bench_fail($sformatf("frame %0d delivered, but only %0d descriptors were issued", frame, issue_limit));
    frame_schedule(frame, current_subcarrier, entry_sure, entry_maybe);
    if (frame >= issued_floor)
      issued_floor = frame + 1;

    current_k = int'(rate_table[entry_sure]);
    if (rate_table[entry_maybe] != rate_table[entry_sure])
      bench_fail($sformatf("bench: frame %0d may use entry %0d or %0d, whose k differ", frame, entry_sure,
                           entry_maybe));
    if (!comp_known[entry_sure] || !comp_known[entry_maybe])
      bench_fail($sformatf("bench: frame %0d uses an unwritten composition entry", frame));
    if (stream.size() < current_k + FRAME_AMPLITUDES)
      bench_fail($sformatf("frame %0d delivered with %0d of its %0d input bits taken", frame, stream.size(),
                           current_k + FRAME_AMPLITUDES));

    cut_frame(stream, current_k, current_payload, current_signs);
    current_comp[0] = comp_table[entry_sure];
    current_comp[1] = comp_table[entry_maybe];
    current_comp_count = (current_comp[1] != current_comp[0]) ? 2 : 1;
    for (int choice = 0; choice < current_comp_count; choice++)
      match_frame(REVISION_B, current_comp[choice], current_payload, current_k, 1'b0,
                  current_amplitudes[choice], shifted);

    gain_choices(frame, current_subcarrier, current_gains);
    current_alive.delete();
    for (int choice = 0; choice < current_comp_count * current_gains.size(); choice++)
      current_alive.push_back(1'b1);
    frame_start_cycle.push_back(cycle);
  endfunction

  function automatic logic [7:0] expected_lane(int choice, int amplitude_index);
    int comp_choice;
    int gain_choice;
    comp_choice = choice / current_gains.size();
    gain_choice = choice % current_gains.size();
    return output_level(int'(current_amplitudes[comp_choice][2 * amplitude_index +: 2]),
                        current_signs[amplitude_index], current_gains[gain_choice]);
  endfunction

  function automatic void check_beat(logic [127:0] data);
    int  amplitude_index;
    bit  any_alive;
    logic [7:0] expected;

    for (int lane = 0; lane < 16; lane++) begin
      amplitude_index = 16 * beat_out + lane;
      for (int choice = 0; choice < current_alive.size(); choice++)
        if (current_alive[choice] && expected_lane(choice, amplitude_index) !== data[8 * lane +: 8])
          current_alive[choice] = 1'b0;
    end

    any_alive = 1'b0;
    foreach (current_alive[choice])
      any_alive |= current_alive[choice];
    if (!any_alive)
      for (int lane = 0; lane < 16; lane++) begin
        amplitude_index = 16 * beat_out + lane;
        expected = expected_lane(0, amplitude_index);
        if (expected !== data[8 * lane +: 8])
          bench_fail($sformatf("frame %0d beat %0d lane %0d: expected level %0d (amplitude %0d, sign %0d, gain %0d), seen %0d",
                               frame_out, beat_out, lane, $signed(expected),
                               current_amplitudes[0][2 * amplitude_index +: 2], current_signs[amplitude_index],
                               current_gains[0], $signed(data[8 * lane +: 8])));
        if (lane == 15)
          bench_fail($sformatf("frame %0d beat %0d: no composition and gain the frame may use gives all its beats",
                               frame_out, beat_out));
      end
  endfunction

  function automatic void finish_frame();
    int       choice;
    payload_t recovered;
    bit       fits;

    choice = 0;
    while (!current_alive[choice])
      choice++;
    choice = choice / current_gains.size();

    if (current_k <= payload_limit(current_comp[choice])) begin
      dematch_frame(REVISION_B, current_comp[choice], current_amplitudes[choice], current_k, recovered, fits);
      for (int index = 0; index < current_k; index++)
        if (!fits || recovered[index] !== current_payload[index])
          bench_fail($sformatf("frame %0d: dematched payload differs at bit %0d (k = %0d)", frame_out, index,
                               current_k));
      frames_dematched++;
    end

    count_tail_frame(current_subcarrier, current_comp[choice], current_amplitudes[choice]);
    delivered++;
    frames_total++;
    delivery_time.push_back($time);
    frame_out++;
    beat_out = 0;
  endfunction

  function automatic void check_output();
    if (syn_valid !== 1'b1) begin
      if (syn_valid !== 1'b0)
        bench_fail("syn_valid is unknown");
      if (syn_data !== '0 || syn_frame !== 1'b0 || syn_subcarrier !== '0)
        bench_fail($sformatf("syn_data, syn_frame or syn_subcarrier not 0 while syn_valid is 0 (frame %b, subcarrier %0d, data %h)",
                             syn_frame, syn_subcarrier, syn_data));
      return;
    end

    if (beat_out == 0) begin
      if (syn_frame !== 1'b1)
        bench_fail($sformatf("syn_frame is not 1 on beat 0 of frame %0d", frame_out));
      prepare_frame(frame_out);
    end else if (syn_frame !== 1'b0) begin
      bench_fail($sformatf("syn_frame on beat %0d of frame %0d", beat_out, frame_out));
    end
    if (int'(syn_subcarrier) != current_subcarrier)
      bench_fail($sformatf("frame %0d beat %0d: syn_subcarrier %0d, expected %0d from SCHED[%0d]", frame_out,
                           beat_out, syn_subcarrier, current_subcarrier, frame_position[frame_out]));
    if (trace)
      $display("[%0t] frame %0d beat %0d, subcarrier %0d, k %0d", $time, frame_out, beat_out, syn_subcarrier,
               current_k);
    check_beat(syn_data);
    beat_out++;
    if (beat_out == 8)
      finish_frame();
  endfunction

  // Bench state that a core reset clears, applied where the bank clears its
  // own state
  function automatic void restart_stream();
    stream.delete();
    stream_pushed = 0;
    reset_register_model();
    frame_out = 0;
    beat_out = 0;
    delivered = 0;
    delivery_time.delete();
    frame_start_cycle.delete();
  endfunction

  // ==========================================================================
  // Held frame
  // ==========================================================================

  // With only the first 63 payload bits of a frame cut, words 0 to 2 reach
  // its engine. A step whose 8-bit window starts at bit 56 or later needs
  // word 3, so the engine stops before it.
  localparam int HELD_WORDS_END = 56;

  function automatic int starved_step(composition_t composition, int k, payload_t payload);
    int counts [4];
    int interval;
    int code;
    int position;
    int amplitude;
    int shifts;
    start_frame(composition, payload, k, 1'b0, counts, interval, code, position);
    for (int step = 0; step < FRAME_AMPLITUDES; step++) begin
      if (position >= HELD_WORDS_END)
        return step;
      match_step(REVISION_B, counts, interval, code, payload, k, 1'b0, position, amplitude, shifts);
    end
    return FRAME_AMPLITUDES;
  endfunction

  // Stream offset of a frame's first bit, from the schedule and the rates
  // as they stand
  function automatic longint frame_offset(int frame);
    int subcarrier;
    int entry_sure;
    int entry_maybe;
    longint offset;
    offset = 0;
    for (int earlier = 0; earlier < frame; earlier++) begin
      frame_schedule(earlier, subcarrier, entry_sure, entry_maybe);
      offset += longint'(rate_table[entry_sure]) + 128;
    end
    return offset;
  endfunction

  function automatic int frame_engine(int frame);
    return 4 * (frame % 4) + (frame / 4) % 4;
  endfunction

  // The held frame starts inside this beat, so its first payload bits are
  // all drawn here.
  function automatic logic [127:0] hold_beat();
    logic [127:0] beat;
    payload_t payload;
    int offset;
    offset = int'(hold_frame_start - (hold_bits - 128));
    for (int attempt = 0; attempt < 10000; attempt++) begin
      beat = random_beat();
      payload = '0;
      for (int index = 0; offset + index < 128; index++)
        payload[index] = beat[offset + index];
      if (starved_step(hold_composition, hold_k, payload) == hold_step)
        return beat;
    end
    bench_fail($sformatf("bench: no beat stops the engine at step %0d", hold_step));
    return beat;
  endfunction

  // ==========================================================================
  // Leading payload bits
  // ==========================================================================

  // From lead_base on, frames of lead_length bits follow a schedule of
  // lead_period. Those at the positions in lead_zero_positions start their
  // payload with TAIL_LEAD_BITS zeros, and those in lead_one_positions with
  // as many ones.
  bit     lead_armed = 1'b0;
  longint lead_base;
  int     lead_length;
  int     lead_period;
  int     lead_zero_positions [$];
  int     lead_one_positions [$];

  function automatic logic [127:0] lead_beat(logic [127:0] beat);
    longint first_bit;
    longint start;
    longint frame;
    int     position;
    bit     lead_one;
    first_bit = stream_pushed;
    frame = (first_bit > lead_base + TAIL_LEAD_BITS) ? (first_bit - lead_base - TAIL_LEAD_BITS) / lead_length : 0;
    for (start = lead_base + frame * lead_length; start < first_bit + 128; start += lead_length) begin
      position = int'(frame % lead_period);
      lead_one = position inside {lead_one_positions};
      if (lead_one || position inside {lead_zero_positions})
        for (longint index = start; index < start + TAIL_LEAD_BITS; index++)
          if (index >= first_bit && index < first_bit + 128)
            beat[index - first_bit] = lead_one;
      frame++;
    end
    return beat;
  endfunction

  // Frames from tail_first up to tail_end are counted by subcarrier, with
  // those whose amplitudes start with the level of count 1 and hold the
  // level of count 127 at every other step.
  int tail_first = 0;
  int tail_end = 0;
  int tail_frames [8];
  int tail_rare_first [8];

  function automatic bit rare_first(composition_t composition, amplitudes_t amplitudes);
    int rare;
    int common;
    rare = -1;
    common = -1;
    for (int level = 0; level < 4; level++) begin
      if (level_count(composition, level) == 1)
        rare = level;
      if (level_count(composition, level) == FRAME_AMPLITUDES - 1)
        common = level;
    end
    if (rare < 0 || common < 0 || int'(amplitudes[1:0]) != rare)
      return 1'b0;
    for (int step = 1; step < FRAME_AMPLITUDES; step++)
      if (int'(amplitudes[2 * step +: 2]) != common)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void count_tail_frame(int subcarrier, composition_t composition, amplitudes_t amplitudes);
    if (frame_out < tail_first || frame_out >= tail_end)
      return;
    tail_frames[subcarrier]++;
    if (rare_first(composition, amplitudes))
      tail_rare_first[subcarrier]++;
  endfunction

  function automatic void check_tail_frames(int subcarrier);
    string counts;
    counts = $sformatf("(%0d,%0d,%0d,%0d)", EXHAUST_COUNTS[subcarrier][0], EXHAUST_COUNTS[subcarrier][1],
                       EXHAUST_COUNTS[subcarrier][2], EXHAUST_COUNTS[subcarrier][3]);
    $display("oversize: %s on subcarrier %0d, rare amplitude first in %0d of %0d frames", counts, subcarrier,
             tail_rare_first[subcarrier], tail_frames[subcarrier]);
    if (tail_frames[subcarrier] == 0 || tail_rare_first[subcarrier] != tail_frames[subcarrier])
      bench_fail($sformatf("bench: %0d of %0d frames of %s take the rare amplitude first", tail_rare_first[subcarrier],
                           tail_frames[subcarrier], counts));
  endfunction

  // ==========================================================================
  // Clock-edge monitor and input driver
  // ==========================================================================

  bit transfer_pending = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (core_fall_edges >= 0)
      core_fall_edges++;
    if (core_rise_edges >= 0)
      core_rise_edges++;
  end

  // Outputs are sampled and inputs driven at the falling edge, half a
  // period away from the rising edge that changes the outputs, so no
  // process races the design. What is seen here was set by the rising edge
  // just before, and the input driven here is taken at the next one.
  always @(negedge clk) begin
    bit blocked;

    // Reset window: 0 from the third rising edge after the fall until the
    // second one after the rise
    blocked = core_fall_edges >= 3 && (!rst_n || core_rise_edges <= 1);
    if (checking && (core_fall_edges == 3 || blocked)) begin
      if (fec_ready !== 1'b0)
        bench_fail($sformatf("fec_ready is not 0 after edge %0d from the fall of rst_n", core_fall_edges));
      if (syn_valid !== 1'b0)
        bench_fail($sformatf("syn_valid is not 0 after edge %0d from the fall of rst_n", core_fall_edges));
    end
    if (core_fall_edges == 3)
      restart_stream();
    if (core_fall_edges >= 3 && rst_n && core_rise_edges >= 2) begin
      core_fall_edges = -1;
      stream_open = 1'b1;
      checking = 1'b1;
      ready_seen = 1'b0;
    end

    // fec_ready returns within 8 cycles of the rise
    if (core_fall_edges < 0 && core_rise_edges >= 0) begin
      ready_seen |= (fec_ready === 1'b1);
      if (core_rise_edges >= 8) begin
        if (checking && !ready_seen)
          bench_fail("fec_ready not 1 within 8 cycles after rst_n rose");
        core_rise_edges = -1;
      end
    end

    // Output beat
    if (checking && !blocked)
      check_output();

    // Input: new data after a transfer, and the beat that the next rising
    // edge takes
    if (transfer_pending && hold_armed && hold_step >= 0 && stream_pushed + 128 == hold_bits)
      fec_data = hold_beat();
    else if (transfer_pending)
      fec_data = random_beat();
    if (transfer_pending && lead_armed)
      fec_data = lead_beat(fec_data);
    fec_valid = !input_paused && (random_below(1000) >= stall_permille);
    transfer_pending = fec_valid && fec_ready === 1'b1;
    if (transfer_pending) begin
      beats_taken++;
      if (trace)
        $display("[%0t] input beat %0d, %0d bits held", $time, beats_taken, stream.size() + 128);
      if (stream_open && core_fall_edges < 0) begin
        for (int index = 0; index < 128; index++)
          stream.push_back(fec_data[index]);
        stream_pushed += 128;
        if (hold_armed && stream_pushed == hold_bits) begin
          input_paused = 1'b1;
          hold_armed = 1'b0;
        end
        if (issue_limit != NEVER && !enable_requested && delivered == issue_limit && stream.size() > 512)
          bench_fail($sformatf("the bank took %0d stream bits that no frame uses", stream.size()));
      end
    end
  end

  // ==========================================================================
  // Register access with checks
  // ==========================================================================

  bit access_crossed_reset = 1'b0;
  bit access_acked = 1'b0;

  function automatic int combined_state(int earlier, int later);
    if (earlier == ENTRY_FREE)
      return ENTRY_FREE;
    if (earlier == ENTRY_BUSY && later == ENTRY_BUSY)
      return ENTRY_BUSY;
    return ENTRY_UNKNOWN;
  endfunction

  function automatic string access_name(bit write, logic [11:0] address, logic [31:0] data);
    return write ? $sformatf("write 0x%08h to 0x%03h", data, address) : $sformatf("read of 0x%03h", address);
  endfunction

  // Config writes with traffic enabled go through config_write, which
  // records the frames that they may reach. Others are exact.
  function automatic void record_config_write(logic [11:0] address, logic [31:0] data);
    schedule_config_t after;
    after = apply_config(config_now, address, data);
    if (bracket_open) begin
      changes[$].after = after;
    end else begin
      if (config_now.enable)
        bench_fail($sformatf("bench: config write to 0x%03h with traffic enabled and no bracket", address));
      changes.push_back('{issue_limit, issue_limit, after});
      if (after.enable) begin
        enable_frames.push_back(issue_limit);
        issue_limit = NEVER;
        enable_cycle = cycle;
      end
    end
    config_now = after;
  endfunction

  // Every access runs through one process, which keeps the checks in one
  // place instead of a copy at every call.
  typedef struct {
    bit          write;
    bit          bracketed;
    logic [11:0] address;
    logic [31:0] data;
  } access_request_t;

  access_request_t access_requests [$];
  int              accesses_posted = 0;
  int              accesses_served = 0;
  logic [31:0]     served_rdata;
  bit              served_error;

  task automatic reg_access(input  bit          write,
                            input  logic [11:0] address,
                            input  logic [31:0] data,
                            output logic [31:0] rdata,
                            output bit          error);
    int ticket;
    ticket = accesses_posted;
    accesses_posted++;
    access_requests.push_back('{write, 1'b0, address, data});
    wait (accesses_served > ticket);
    rdata = served_rdata;
    error = served_error;
  endtask

  // A config write with traffic enabled is bracketed by FRAMES_ISSUED
  // reads, so that the frames it may reach are known.
  task automatic config_write(logic [11:0] address, logic [31:0] data);
    int ticket;
    ticket = accesses_posted;
    accesses_posted++;
    access_requests.push_back('{1'b1, 1'b1, address, data});
    wait (accesses_served > ticket);
  endtask

  initial forever begin
    access_request_t request;
    bit          bracket;
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    int          first_maybe;

    wait (access_requests.size() > 0);
    request = access_requests.pop_front();
    bracket = request.bracketed && config_now.enable;
    for (int phase = bracket ? 0 : 1; phase < (bracket ? 3 : 2); phase++) begin
      write = (phase == 1) ? request.write : 1'b0;
      address = (phase == 1) ? request.address : ADDRESS_FRAMES_ISSUED;
      data = (phase == 1) ? request.data : '0;
      if (bracket && phase == 1) begin
        changes.push_back('{first_maybe, NEVER, apply_config(config_now, address, data)});
        bracket_open = 1'b1;
      end
      serve_access(write, address, data, rdata, error);
      if (bracket && phase == 0)
        first_maybe = int'(rdata);
      if (phase == 1) begin
        bracket_open = 1'b0;
        served_rdata = rdata;
        served_error = error;
      end
      if (bracket && phase == 2) begin
        changes[$].first_sure = int'(rdata);
        if (!config_now.enable)
          issue_limit = int'(rdata);
      end
    end
    accesses_served++;
  end

  task automatic serve_access(input  bit          write,
                              input  logic [11:0] address,
                              input  logic [31:0] data,
                              output logic [31:0] rdata,
                              output bit          error);
    register_kind_t kind;
    int  index;
    int  resets_before;
    int  state_before;
    int  state_after;
    int  state;
    int  delivered_margin;
    int  delivered_before;
    int  floor_before;
    int  bit_state;
    bit  expect_error;
    bit  either;
    logic [31:0] expected;
    string name;

    kind = register_kind(address, index);
    name = access_name(write, address, data);
    resets_before = core_resets;
    delivered_margin = delivered_by($time - FREE_MARGIN);
    delivered_before = delivered;
    floor_before = issued_floor;
    state_before = ENTRY_FREE;
    if (write && (kind == REGISTER_RATE || kind == REGISTER_COMP))
      state_before = entry_state(index, delivered_before, delivered_margin);

    // The enable takes effect before its acknowledge
    enable_requested = write && kind == REGISTER_CTRL && data[0];
    master.access(write, address, data, rdata, error, access_acked);
    enable_requested = 1'b0;
    access_crossed_reset = (core_resets != resets_before);
    if (trace)
      $display("[%0t] %s: reg_error %b, rdata 0x%08h, acknowledged %b", $time, name, error, rdata,
               access_acked);
    if (!access_acked || access_crossed_reset)
      return;

    // Writes
    if (write) begin
      expect_error = (kind == REGISTER_UNDEFINED) || register_read_only(kind);
      either = 1'b0;
      if (kind == REGISTER_RATE || kind == REGISTER_COMP) begin
        state_after = entry_state(index, delivered, delivered);
        state = combined_state(state_before, state_after);
        if ((kind == REGISTER_RATE && data[7:0] > 8'(PAYLOAD_MAX)) ||
            (kind == REGISTER_COMP && !composition_legal(data[27:0])))
          expect_error = 1'b1;
        else if (state == ENTRY_BUSY)
          expect_error = 1'b1;
        else if (state == ENTRY_UNKNOWN)
          either = 1'b1;
      end
      if (!either && error !== expect_error)
        bench_fail($sformatf("%s: reg_error %b, expected %b", name, error, expect_error));
      if (error !== 1'b0)
        return;
      case (kind)
        REGISTER_CTRL, REGISTER_SCHED_LEN, REGISTER_SC_CFG, REGISTER_SCHED:
          record_config_write(address, data);
        REGISTER_RATE:
          rate_table[index] = data[7:0];
        REGISTER_COMP: begin
          comp_table[index] = data[27:0];
          comp_known[index] = 1'b1;
        end
        default: ;
      endcase
      return;
    end

    // Reads
    expect_error = (kind == REGISTER_UNDEFINED);
    if (error !== expect_error)
      bench_fail($sformatf("%s: reg_error %b, expected %b", name, error, expect_error));
    if (error) begin
      if (rdata !== '0)
        bench_fail($sformatf("%s: refused read returned 0x%08h", name, rdata));
      return;
    end

    expected = '0;
    case (kind)
      REGISTER_ID:        expected = ID_VALUE;
      REGISTER_CTRL:      expected = {31'b0, config_now.enable};
      REGISTER_SCHED_LEN: expected = {28'b0, config_now.last};
      REGISTER_SC_CFG:    expected = {16'b0, config_now.gain[index], 5'b0, config_now.step[index]};
      REGISTER_SCHED:     expected = {29'b0, config_now.sched[index]};
      REGISTER_RATE:      expected = {24'b0, rate_table[index]};
      REGISTER_COMP, REGISTER_COMP_COPY:
        expected = comp_known[index] ? {4'b0, comp_table[index]} : rdata;
      REGISTER_STATUS: begin
        expected = {30'b0, config_now.enable, rdata[0]};
        if (issue_limit != NEVER && delivered_margin == issue_limit && !rdata[0])
          bench_fail($sformatf("%s: STATUS.IDLE is 0 with every issued frame delivered", name));
        if (floor_before > delivered && rdata[0])
          bench_fail($sformatf("%s: STATUS.IDLE is 1 while frame %0d is in flight", name, delivered));
      end
      REGISTER_FRAMES_ISSUED: begin
        expected = rdata;
        if (issue_limit != NEVER && int'(rdata) != issue_limit)
          bench_fail($sformatf("%s: FRAMES_ISSUED %0d with traffic stopped at %0d", name, rdata, issue_limit));
        if (int'(rdata) < floor_before || int'(rdata) < delivered_margin)
          bench_fail($sformatf("%s: FRAMES_ISSUED %0d below %0d known issued", name, rdata,
                               (floor_before > delivered_margin) ? floor_before : delivered_margin));
        if (int'(rdata) > issued_floor)
          issued_floor = int'(rdata);
      end
      REGISTER_FRAMES_OUT: begin
        expected = rdata;
        if (int'(rdata) < delivered_margin || int'(rdata) > delivered)
          bench_fail($sformatf("%s: FRAMES_OUT %0d outside %0d to %0d", name, rdata, delivered_margin, delivered));
      end
      REGISTER_BUSY_LO, REGISTER_BUSY_HI: begin
        expected = rdata;
        for (int position = 0; position < 32; position++) begin
          index = position + ((kind == REGISTER_BUSY_HI) ? 32 : 0);
          bit_state = combined_state(entry_state(index, delivered_before, delivered_margin),
                                     entry_state(index, delivered, delivered));
          if (bit_state == ENTRY_FREE && rdata[position])
            bench_fail($sformatf("%s: entry %0d shown busy, but no frame can use it", name, index));
          if (bit_state == ENTRY_BUSY && !rdata[position])
            bench_fail($sformatf("%s: entry %0d shown free, but it is in use", name, index));
        end
      end
      default: ;
    endcase
    if (rdata !== expected)
      bench_fail($sformatf("%s: read 0x%08h, expected 0x%08h", name, rdata, expected));
  endtask

  // ==========================================================================
  // Access shorthands
  // ==========================================================================

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, address, data, rdata, error);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] rdata);
    bit error;
    reg_access(1'b0, address, '0, rdata, error);
  endtask

  task automatic check_register(logic [11:0] address);
    logic [31:0] rdata;
    read_register(address, rdata);
  endtask

  task automatic program_entry(int entry, composition_t composition, int k);
    logic [31:0] rdata;
    bit error;
    reg_access(1'b1, ADDRESS_COMP + 12'(entry), {4'b0, composition}, rdata, error);
    if (error)
      bench_fail($sformatf("bench: composition entry %0d could not be written", entry));
    reg_access(1'b1, ADDRESS_RATE + 12'(entry), 32'(k), rdata, error);
    if (error)
      bench_fail($sformatf("bench: rate entry %0d could not be written", entry));
  endtask

  task automatic program_subcarrier(int subcarrier, int step, int gain);
    config_write(ADDRESS_SC_CFG + 12'(subcarrier), {16'b0, 8'(gain), 5'b0, 3'(step)});
  endtask

  task automatic program_schedule(int subcarriers [$]);
    foreach (subcarriers[position])
      config_write(ADDRESS_SCHED + 12'(position), 32'(subcarriers[position]));
    config_write(ADDRESS_SCHED_LEN, 32'(subcarriers.size() - 1));
  endtask

  task automatic start_traffic();
    config_write(ADDRESS_CTRL, 32'h1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic wait_delivered(int count);
    longint limit;
    limit = cycle + 4000 + 200 * longint'(count - delivered);
    while (delivered < count) begin
      @(posedge clk);
      if (cycle > limit)
        bench_fail($sformatf("only %0d of %0d frames delivered by cycle %0d", delivered, count, cycle));
    end
  endtask

  // Stops descriptors, lets every issued frame out and checks the counts.
  task automatic drain();
    if (config_now.enable)
      config_write(ADDRESS_CTRL, 32'h0);
    input_paused = 1'b0;
    wait_delivered(issue_limit);
    wait_cycles(40);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAMES_ISSUED);
    check_register(ADDRESS_FRAMES_OUT);
    check_register(ADDRESS_BUSY_LO);
    check_register(ADDRESS_BUSY_HI);
  endtask

  // Holds the input until FRAMES_ISSUED stops moving, so that a schedule
  // change lands on a known frame.
  task automatic pause_input(int gap = 100);
    logic [31:0] first;
    logic [31:0] second;
    input_paused = 1'b1;
    wait_cycles(200);
    read_register(ADDRESS_FRAMES_ISSUED, first);
    for (int attempt = 0; attempt < 20; attempt++) begin
      wait_cycles(gap);
      read_register(ADDRESS_FRAMES_ISSUED, second);
      if (second == first)
        return;
      first = second;
    end
    bench_fail("bench: FRAMES_ISSUED kept moving with the input held");
  endtask

  task automatic check_config_registers();
    check_register(ADDRESS_CTRL);
    check_register(ADDRESS_SCHED_LEN);
    for (int subcarrier = 0; subcarrier < 8; subcarrier++)
      check_register(ADDRESS_SC_CFG + 12'(subcarrier));
    for (int position = 0; position < 16; position++)
      check_register(ADDRESS_SCHED + 12'(position));
  endtask

  task automatic check_tables(int first_entry, int last_entry);
    for (int entry = first_entry; entry <= last_entry; entry++) begin
      check_register(ADDRESS_RATE + 12'(entry));
      check_register(ADDRESS_COMP + 12'(entry));
    end
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================

  // Asserts rst_n at a fraction of a clk period after an edge, for a length
  // given in clk periods, so neither edge lines up with clk.
  task automatic core_reset_pulse(real phase, real periods);
    @(posedge clk);
    #(phase * clock_period_ns);
    rst_n = 1'b0;
    #(periods * clock_period_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_core_reset_done();
    while (core_fall_edges >= 0)
      @(posedge clk);
  endtask

  // ==========================================================================
  // Traffic set-up
  // ==========================================================================

  int traffic_subcarriers [$];
  int traffic_steps [8];

  // Random subcarriers with random legal compositions, k within kmax and
  // gains other than 8, in a random schedule
  task automatic program_random_traffic(int subcarrier_count, int schedule_length);
    composition_t composition;
    int subcarrier;
    int schedule [$];
    int limit;
    int k;
    int gain;

    traffic_subcarriers.delete();
    while (traffic_subcarriers.size() < subcarrier_count) begin
      subcarrier = random_below(8);
      if (!(subcarrier inside {traffic_subcarriers}))
        traffic_subcarriers.push_back(subcarrier);
    end

    foreach (traffic_subcarriers[index]) begin
      subcarrier = traffic_subcarriers[index];
      traffic_steps[subcarrier] = random_below(8);
      composition = random_composition();
      limit = payload_limit(composition);
      case (random_below(4))
        0:       k = limit;
        1:       k = random_range(0, 12);
        2:       k = random_range((limit > 10) ? limit - 10 : 0, limit);
        default: k = random_range(0, limit);
      endcase
      do
        gain = random_range(1, 255);
      while (gain == GAIN_RESET);
      program_entry(8 * subcarrier + traffic_steps[subcarrier], composition, k);
      program_subcarrier(subcarrier, traffic_steps[subcarrier], gain);
    end

    for (int position = 0; position < schedule_length; position++)
      schedule.push_back(traffic_subcarriers[position < subcarrier_count ? position : random_below(subcarrier_count)]);
    program_schedule(schedule);
  endtask

  // Another entry of the subcarrier for a rate-step change while frames
  // run. It keeps k and permutes the counts, which keeps kmax.
  task automatic program_spare_step(input int subcarrier, output int spare_step);
    composition_t composition;
    composition_t original;
    int entry;
    entry = 8 * subcarrier + traffic_steps[subcarrier];
    spare_step = (traffic_steps[subcarrier] + 1 + random_below(7)) % 8;
    original = comp_table[entry];
    composition = original;
    for (int rotation = 1; rotation < 4 && composition == original; rotation++)
      composition = make_composition(level_count(original, rotation % 4), level_count(original, (rotation + 1) % 4),
                                     level_count(original, (rotation + 2) % 4), level_count(original, (rotation + 3) % 4));
    if (composition == original)
      composition = make_composition(level_count(original, 1), level_count(original, 0),
                                     level_count(original, 2), level_count(original, 3));
    program_entry(8 * subcarrier + spare_step, composition, int'(rate_table[entry]));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  task automatic run_workload();
    composition_t composition;
    int schedule [$];
    real levels_per_cycle;
    longint window_cycles;

    stall_permille = 0;
    for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
      composition = make_composition(WORKLOAD_COUNTS[subcarrier][0], WORKLOAD_COUNTS[subcarrier][1],
                                     WORKLOAD_COUNTS[subcarrier][2], WORKLOAD_COUNTS[subcarrier][3]);
      program_entry(8 * subcarrier + WORKLOAD_STEP[subcarrier], composition, WORKLOAD_K);
      program_subcarrier(subcarrier, WORKLOAD_STEP[subcarrier], WORKLOAD_GAIN[subcarrier]);
    end
    for (int position = 0; position < WORKLOAD_SCHEDULE_LENGTH; position++)
      schedule.push_back(WORKLOAD_SCHEDULE[position]);
    program_schedule(schedule);

    start_traffic();
    wait_delivered(1);
    $display("workload: first beat %0d cycles after the enable write", frame_start_cycle[0] - enable_cycle);

    // Throughput window in steady state
    wait_delivered(WORKLOAD_WARMUP + WORKLOAD_WINDOW + 1);
    window_cycles = frame_start_cycle[WORKLOAD_WARMUP + WORKLOAD_WINDOW] - frame_start_cycle[WORKLOAD_WARMUP];
    levels_per_cycle = real'(WORKLOAD_WINDOW * FRAME_AMPLITUDES) / real'(window_cycles);
    $display("workload: frames %0d to %0d, %0d levels in %0d cycles", WORKLOAD_WARMUP,
             WORKLOAD_WARMUP + WORKLOAD_WINDOW, WORKLOAD_WINDOW * FRAME_AMPLITUDES, window_cycles);
    $display("FIGURE levels_per_cycle %.3f", levels_per_cycle);
    if (levels_per_cycle < 16.0)
      bench_fail($sformatf("workload delivers %.3f levels per cycle, below 16", levels_per_cycle));

    wait_delivered(WORKLOAD_FRAMES);
    drain();
    check_config_registers();
  endtask

  // ==========================================================================
  // Run: random traffic with input stalls
  // ==========================================================================

  task automatic run_random();
    int subcarrier;
    int spare_step;
    int old_entry;
    int gain;

    stall_permille = random_range(150, 500);
    program_random_traffic(random_range(3, 6), random_range(4, 12));
    subcarrier = traffic_subcarriers[random_below(traffic_subcarriers.size())];
    program_spare_step(subcarrier, spare_step);
    start_traffic();
    wait_delivered(40);

    // Gain and rate step change while the input flows
    do
      gain = random_range(1, 255);
    while (gain == int'(config_now.gain[traffic_subcarriers[0]]));
    program_subcarrier(traffic_subcarriers[0], int'(config_now.step[traffic_subcarriers[0]]), gain);
    wait_delivered(delivered + 30);
    old_entry = 8 * subcarrier + traffic_steps[subcarrier];
    program_subcarrier(subcarrier, spare_step, int'(config_now.gain[subcarrier]));
    traffic_steps[subcarrier] = spare_step;

    // The old entry frees once its last frame is out
    wait_delivered(changes[$].first_sure + 2);
    wait_cycles(20);
    program_entry(old_entry, random_composition(), 0);
    check_register(ADDRESS_BUSY_LO);
    check_register(ADDRESS_BUSY_HI);
    wait_delivered(delivered + 30);
    drain();

    // Second configuration after a stop
    stall_permille = random_range(100, 400);
    program_random_traffic(random_range(2, 5), random_range(2, 16));
    start_traffic();
    wait_delivered(delivered + 60);
    drain();
    check_config_registers();
  endtask

  // ==========================================================================
  // Run: compositions that run a level out early
  // ==========================================================================

  task automatic run_exhaust();
    composition_t composition;
    int schedule [$];
    int k;

    stall_permille = 200;
    for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
      composition = make_composition(EXHAUST_COUNTS[subcarrier][0], EXHAUST_COUNTS[subcarrier][1],
                                     EXHAUST_COUNTS[subcarrier][2], EXHAUST_COUNTS[subcarrier][3]);
      k = (subcarrier == EXHAUST_OVERSIZE) ? PAYLOAD_MAX : payload_limit(composition);
      program_entry(8 * subcarrier + subcarrier, composition, k);
      program_subcarrier(subcarrier, subcarrier, EXHAUST_GAIN[subcarrier]);
    end
    for (int position = 0; position < EXHAUST_SCHEDULE_LENGTH; position++)
      schedule.push_back(EXHAUST_SCHEDULE[position]);
    program_schedule(schedule);
    start_traffic();
    wait_delivered(EXHAUST_FRAMES);
    drain();
  endtask

  // ==========================================================================
  // Run: long input stalls
  // ==========================================================================

  // Large and small k alternate, so later frames are ready before earlier
  // ones, and long stalls leave frames issued and waiting.
  task automatic run_backlog();
    int schedule [$];
    int waiting;

    program_entry(0, make_composition(32, 32, 32, 32), 235);
    program_entry(9, make_composition(64, 64, 0, 0), 0);
    program_entry(18, make_composition(40, 40, 24, 24), 200);
    program_entry(27, make_composition(100, 20, 6, 2), 5);
    for (int subcarrier = 0; subcarrier < 4; subcarrier++)
      program_subcarrier(subcarrier, subcarrier, 8 + 2 * subcarrier);
    schedule = '{0, 1, 2, 3, 1, 0, 3, 2};
    program_schedule(schedule);

    stall_permille = 0;
    start_traffic();
    waiting = 0;
    while (delivered < 150) begin
      pause_input();
      check_register(ADDRESS_FRAMES_OUT);
      check_register(ADDRESS_STATUS);
      check_register(ADDRESS_BUSY_LO);
      if (issued_floor > delivered)
        waiting++;
      wait_cycles(random_range(100, 500));
      input_paused = 1'b0;
      stall_permille = random_range(0, 300);
      wait_cycles(random_range(40, 250));
    end
    $display("backlog: %0d stalls left issued frames waiting", waiting);
    if (waiting == 0)
      bench_fail("bench: no stall left an issued frame waiting");
    drain();
  endtask

  // ==========================================================================
  // Run: payload sizes at both ends with the input never stalled
  // ==========================================================================

  // Levels per cycle from the first beat of one frame to that of another
  task automatic check_window(string name, int first, int frames);
    longint window_cycles;
    real levels_per_cycle;
    wait_delivered(first + frames + 1);
    window_cycles = frame_start_cycle[first + frames] - frame_start_cycle[first];
    levels_per_cycle = real'(frames * FRAME_AMPLITUDES) / real'(window_cycles);
    $display("oversize: %s, frames %0d to %0d at k = %0d, %.3f levels per cycle", name, first, first + frames,
             PAYLOAD_MAX, levels_per_cycle);
    if (levels_per_cycle < 16.0)
      bench_fail($sformatf("%s at k = %0d delivers %.3f levels per cycle, below 16", name, PAYLOAD_MAX,
                           levels_per_cycle));
  endtask

  // Every exhaust composition at k = 245, most of them far above kmax, in a
  // schedule of odd length, so every engine meets every composition. Then
  // the two compositions that keep one level to the end of the frame, which
  // leave the engine most of its words unread. Then k = 0 everywhere, which
  // cuts a frame every two cycles whenever credits have piled up: at the
  // enable and after each pause of the input.
  task automatic run_oversize();
    int schedule [$];
    int first;

    stall_permille = 0;
    for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
      program_entry(8 * subcarrier + subcarrier,
                    make_composition(EXHAUST_COUNTS[subcarrier][0], EXHAUST_COUNTS[subcarrier][1],
                                     EXHAUST_COUNTS[subcarrier][2], EXHAUST_COUNTS[subcarrier][3]),
                    PAYLOAD_MAX);
      program_subcarrier(subcarrier, subcarrier, EXHAUST_GAIN[subcarrier]);
    end
    for (int position = 0; position < OVERSIZE_SCHEDULE_LENGTH; position++)
      schedule.push_back(OVERSIZE_SCHEDULE[position]);
    program_schedule(schedule);
    start_traffic();

    // Throughput windows in steady state
    check_window("all compositions", OVERSIZE_WARMUP, OVERSIZE_WINDOW);
    wait_delivered(OVERSIZE_FRAMES);
    drain();

    schedule.delete();
    lead_zero_positions.delete();
    lead_one_positions.delete();
    for (int position = 0; position < TAIL_SCHEDULE_LENGTH; position++) begin
      schedule.push_back(TAIL_SCHEDULE[position]);
      if (TAIL_SCHEDULE[position] == TAIL_ZEROS_SUBCARRIER)
        lead_zero_positions.push_back(position);
      if (TAIL_SCHEDULE[position] == TAIL_ONES_SUBCARRIER)
        lead_one_positions.push_back(position);
    end
    program_schedule(schedule);
    first = delivered;
    lead_base = frame_offset(first);
    lead_length = PAYLOAD_MAX + FRAME_AMPLITUDES;
    lead_period = TAIL_SCHEDULE_LENGTH;
    lead_armed = 1'b1;
    tail_first = first + OVERSIZE_WARMUP;
    tail_end = tail_first + TAIL_WINDOW;
    start_traffic();
    check_window("one level to the end", tail_first, TAIL_WINDOW);
    lead_armed = 1'b0;
    check_tail_frames(TAIL_ZEROS_SUBCARRIER);
    check_tail_frames(TAIL_ONES_SUBCARRIER);
    drain();

    // Signs only, in bursts
    for (int subcarrier = 0; subcarrier < 8; subcarrier++)
      write_register(ADDRESS_RATE + 12'(8 * subcarrier + subcarrier), 32'd0);
    first = delivered;
    start_traffic();
    wait_delivered(first + 80);
    for (int pause = 0; pause < OVERSIZE_PAUSES; pause++) begin
      input_paused = 1'b1;
      wait_cycles(random_range(120, 300));
      input_paused = 1'b0;
      wait_cycles(random_range(60, 200));
    end
    wait_delivered(delivered + 40);
    drain();
  endtask

  // ==========================================================================
  // Run: engines out of payload while their neighbours run
  // ==========================================================================

  // Holds the input once the stream reaches a beat boundary, and checks that
  // every frame before the given one comes out meanwhile.
  task automatic hold_input_at(longint bits, int frame, int step, int cycles);
    if (stream_pushed > bits)
      bench_fail($sformatf("bench: stream at bit %0d, past the hold at %0d", stream_pushed, bits));
    if (stream_pushed < bits) begin
      hold_bits = bits;
      hold_step = step;
      hold_armed = 1'b1;
      input_paused = 1'b0;
      wait (input_paused);
    end
    wait_delivered(frame);
    wait_cycles(cycles);
    if (delivered != frame)
      bench_fail($sformatf("frame %0d delivered with its input held", frame));
    input_paused = 1'b0;
  endtask

  // First the table's turns: one engine takes its next start word late
  // behind each of its long frames, so after an idle spell its neighbours
  // take two start words each before its second frame, and it asks for the
  // counts of its third right after, with no other engine between. That
  // frame is the cluster's last before the input holds, and it must still
  // come out.
  //
  // Then payload: one subcarrier at one k, and the input holds once the
  // first 63 payload bits of a frame are taken, so its engine stops at a
  // step that ends an amplitude word while the other engines go on.
  task automatic run_starve();
    composition_t composition;
    int schedule [$];
    int k;
    int frame;
    int first;
    int target;
    longint base;
    longint start;
    longint residue;
    longint bits;

    stall_permille = 0;
    input_paused = 1'b1;

    // Table turns, with the cluster idle before the engine's first frame
    program_entry(8 * TURN_LONG_SUBCARRIER,
                  make_composition(TURN_LONG_COUNTS[0], TURN_LONG_COUNTS[1], TURN_LONG_COUNTS[2], TURN_LONG_COUNTS[3]),
                  PAYLOAD_MAX);
    program_entry(8 * TURN_SHORT_SUBCARRIER,
                  make_composition(TURN_SHORT_COUNTS[0], TURN_SHORT_COUNTS[1], TURN_SHORT_COUNTS[2],
                                   TURN_SHORT_COUNTS[3]),
                  0);
    program_subcarrier(TURN_LONG_SUBCARRIER, 0, GAIN_RESET);
    program_subcarrier(TURN_SHORT_SUBCARRIER, 0, GAIN_RESET);
    first = issue_limit;
    frame = first + 4;
    while (frame_engine(frame) != TURN_ENGINE)
      frame++;
    for (int position = 0; position < 16; position++)
      schedule.push_back((position == (frame - first) % 16) ? TURN_LONG_SUBCARRIER : TURN_SHORT_SUBCARRIER);
    program_schedule(schedule);
    start_traffic();
    bits = frame_offset(frame - 3);
    hold_input_at(bits + (128 - bits % 128) % 128, frame - 3, -1, STARVE_HOLD);
    frame += 32;
    bits = frame_offset(frame + 1);
    hold_input_at(bits + (128 - bits % 128) % 128, frame + 1, -1, STARVE_HOLD);
    $display("starve: engine %0d asked for counts twice in turn, and frame %0d came out with the input held",
             TURN_ENGINE, frame);
    wait_delivered(frame + STARVE_GAP);
    drain();

    // Payload
    composition = make_composition(STARVE_COUNTS[0], STARVE_COUNTS[1], STARVE_COUNTS[2], STARVE_COUNTS[3]);
    k = (payload_limit(composition) < STARVE_K) ? payload_limit(composition) : STARVE_K;
    program_entry(8 * STARVE_SUBCARRIER, composition, k);
    program_subcarrier(STARVE_SUBCARRIER, 0, GAIN_RESET);
    schedule = '{STARVE_SUBCARRIER};
    program_schedule(schedule);
    first = issue_limit;
    base = frame_offset(first);
    start_traffic();
    wait_delivered(first + STARVE_WARMUP);

    for (int attempt = 0; attempt < STARVE_ATTEMPTS; attempt++) begin
      // Next frame of the engine whose beat boundary falls in its second
      // 63-bit cut
      target = STARVE_ENGINES[attempt % $size(STARVE_ENGINES)];
      frame = first + int'((stream_pushed + 512 - base) / (k + 128));
      do begin
        frame++;
        start = base + longint'(frame - first) * (k + 128);
        residue = start % 128;
      end while (frame_engine(frame) != target || residue <= 2 || residue > 65);

      hold_frame_start = start;
      hold_k = k;
      hold_composition = composition;
      hold_input_at(start - residue + 128, frame, STARVE_STEP, STARVE_HOLD);
      $display("starve: engine %0d out of payload at step %0d of frame %0d, frames before it delivered",
               target, STARVE_STEP, frame);
      wait_delivered(frame + STARVE_GAP);
    end
    drain();
  endtask

  // ==========================================================================
  // Run: frames that reach the output after their signs
  // ==========================================================================

  // Holds the input at a beat boundary inside a frame: at its first bit, or
  // between the two halves of its signs.
  task automatic hold_frame_at(int frame, bit signs, int cycles);
    int subcarrier;
    int entry_sure;
    int entry_maybe;
    longint bits;
    frame_schedule(frame, subcarrier, entry_sure, entry_maybe);
    bits = frame_offset(frame) + (signs ? longint'(rate_table[entry_sure]) + 64 : 0);
    if (bits % 128 != 0)
      bench_fail($sformatf("bench: hold in frame %0d at stream bit %0d, off a beat boundary", frame, bits));
    hold_input_at(bits, frame, -1, cycles);
  endtask

  // Payload holds first. At k = 128 every frame takes two beats, so each one
  // starts on a beat boundary. The input holds at the first bit of each of 64
  // frames in a row until every earlier frame is out. The frame then arrives
  // with the output waiting for it, and its signs are written long before
  // its amplitudes, in every slot of every cluster.
  //
  // Then sign holds. The schedule adds one frame at k = 64 to two at k = 128,
  // so every other group of three starts half a beat on, and in those groups
  // the boundary between the two sign halves of each frame falls on a beat
  // boundary. The input holds there, so the engine ends the frame with half
  // its signs missing, and the frame must not come out.
  task automatic run_late();
    int schedule [$];
    int first;
    int frame;

    stall_permille = 0;
    input_paused = 1'b1;
    program_entry(8 * LATE_SUBCARRIER,
                  make_composition(LATE_COUNTS[0], LATE_COUNTS[1], LATE_COUNTS[2], LATE_COUNTS[3]), LATE_K);
    program_entry(8 * SPLIT_SUBCARRIER,
                  make_composition(SPLIT_COUNTS[0], SPLIT_COUNTS[1], SPLIT_COUNTS[2], SPLIT_COUNTS[3]), SPLIT_K);
    program_subcarrier(LATE_SUBCARRIER, 0, LATE_GAIN);
    program_subcarrier(SPLIT_SUBCARRIER, 0, LATE_GAIN);

    // Payload holds
    schedule = '{LATE_SUBCARRIER};
    program_schedule(schedule);
    first = issue_limit;
    start_traffic();
    for (frame = first + 1; frame <= first + LATE_FRAMES; frame++)
      hold_frame_at(frame, 1'b0, LATE_HOLD);
    $display("late: input held at the first bit of frames %0d to %0d", first + 1, first + LATE_FRAMES);
    drain();

    // Sign holds. The input is held before the enable, as for the payload
    // holds, because the bank takes beats while the enable's write is
    // acknowledged on reg_clk, and their number grows with the clk rate.
    input_paused = 1'b1;
    schedule.delete();
    for (int position = 0; position < SPLIT_SCHEDULE_LENGTH; position++)
      schedule.push_back(SPLIT_SCHEDULE[position]);
    program_schedule(schedule);
    first = issue_limit;
    start_traffic();
    foreach (SPLIT_FRAMES[index])
      hold_frame_at(first + SPLIT_FRAMES[index], 1'b1, SPLIT_HOLD);
    $display("late: input held between the sign halves of %0d frames", $size(SPLIT_FRAMES));
    drain();
  endtask

  // ==========================================================================
  // Schedule raised from LAST 0
  // ==========================================================================

  // Counts n0 to n3, k, rate step and gain of subcarriers 0 to 7. No two
  // entries share a composition, k or gain. A frame taken from the wrong
  // schedule entry therefore differs in its subcarrier, its input bits and
  // its levels.
  localparam int RAISE_COUNTS [8][4] = '{
    '{34, 34, 30, 30},
    '{64, 32, 16, 16},
    '{16, 48, 48, 16},
    '{90, 20, 10, 8},
    '{24, 24, 40, 40},
    '{50, 50, 14, 14},
    '{10, 30, 40, 48},
    '{100, 16, 8, 4}
  };
  localparam int RAISE_K [8]    = '{220, 150, 200, 100, 190, 170, 130, 60};
  localparam int RAISE_STEP [8] = '{3, 6, 1, 4, 7, 2, 5, 0};
  localparam int RAISE_GAIN [8] = '{11, 14, 9, 20, 26, 17, 31, 40};

  // Second entry of subcarrier 0, and the subcarrier written to SCHED[0]
  localparam int RAISE_SPARE_COUNTS [4] = '{44, 36, 28, 20};
  localparam int RAISE_SPARE_K          = 210;
  localparam int RAISE_SPARE_STEP       = 5;
  localparam int RAISE_SCHED_SUBCARRIER = 7;

  // FRAMES_ISSUED is read 300 cycles apart, three times the gap of the
  // other holds, so that the hub has stopped taking descriptors before
  // LAST moves.
  localparam int RAISE_LAST   = 6;
  localparam int RAISE_FRAMES = 28;
  localparam int RAISE_GAP    = 300;

  task automatic program_raise_traffic();
    for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
      program_entry(8 * subcarrier + RAISE_STEP[subcarrier],
                    make_composition(RAISE_COUNTS[subcarrier][0], RAISE_COUNTS[subcarrier][1],
                                     RAISE_COUNTS[subcarrier][2], RAISE_COUNTS[subcarrier][3]),
                    RAISE_K[subcarrier]);
      program_subcarrier(subcarrier, RAISE_STEP[subcarrier], RAISE_GAIN[subcarrier]);
    end
    program_entry(RAISE_SPARE_STEP,
                  make_composition(RAISE_SPARE_COUNTS[0], RAISE_SPARE_COUNTS[1], RAISE_SPARE_COUNTS[2],
                                   RAISE_SPARE_COUNTS[3]),
                  RAISE_SPARE_K);
    for (int position = 0; position < 16; position++)
      config_write(ADDRESS_SCHED + 12'(position), 32'(position % 8));
    config_write(ADDRESS_SCHED_LEN, 32'd0);
  endtask

  // Frames on SCHED[0] with LAST 0, then the input held until the next
  // descriptor waits for the hub
  task automatic hold_at_last_zero(int frames);
    if (config_now.last != '0) begin
      pause_input(RAISE_GAP);
      config_write(ADDRESS_SCHED_LEN, 32'd0);
      if (changes[$].first_sure != changes[$].first_maybe)
        bench_fail("bench: SCHED_LEN change not pinned");
    end
    input_paused = 1'b0;
    wait_delivered(delivered + frames);
    pause_input(RAISE_GAP);
  endtask

  // The frame before the raise used entry LAST = 0, so the waiting one must
  // take SCHED[0], and the frames after it SCHED[1] to SCHED[LAST].
  task automatic raise_schedule(string name);
    int frame;
    int subcarrier;
    int entry_sure;
    int entry_maybe;

    config_write(ADDRESS_SCHED_LEN, 32'(RAISE_LAST));
    frame = changes[$].first_sure;
    if (frame != changes[$].first_maybe)
      bench_fail("bench: SCHED_LEN raise not pinned");
    frame_schedule(frame, subcarrier, entry_sure, entry_maybe);
    $display("registers: LAST raised from 0 to %0d %s, frame %0d waiting, expected from SCHED[%0d] on subcarrier %0d, entry %0d",
             RAISE_LAST, name, frame, frame_position[frame], subcarrier, entry_sure);
    input_paused = 1'b0;
    wait_delivered(frame + 2 * (RAISE_LAST + 1));
  endtask

  // ==========================================================================
  // Run: register port during matching
  // ==========================================================================

  task automatic run_registers();
    logic [31:0] rdata;
    bit error;
    int schedule [$];
    int spare_steps [3];
    int target;
    int target_step;
    int old_entry;
    int entry_state_seen;
    int entry_maybe;
    composition_t composition;

    // Reset values and every defined register
    check_register(ADDRESS_ID);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAMES_ISSUED);
    check_register(ADDRESS_FRAMES_OUT);
    check_register(ADDRESS_BUSY_LO);
    check_register(ADDRESS_BUSY_HI);
    check_config_registers();
    for (int entry = 0; entry < 64; entry++)
      check_register(ADDRESS_RATE + 12'(entry));

    // Undefined addresses and read-only registers
    foreach (UNDEFINED_ADDRESSES[index]) begin
      reg_access(1'b0, 12'(UNDEFINED_ADDRESSES[index]), '0, rdata, error);
      reg_access(1'b1, 12'(UNDEFINED_ADDRESSES[index]), 32'hffff_ffff, rdata, error);
    end
    foreach (READ_ONLY_ADDRESSES[index])
      reg_access(1'b1, 12'(READ_ONLY_ADDRESSES[index]), 32'h5a5a_5a5a, rdata, error);
    check_register(ADDRESS_ID);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAMES_ISSUED);

    // Unused bits read 0
    write_register(ADDRESS_SC_CFG + 12'd3, 32'hffff_ffff);
    write_register(ADDRESS_SCHED + 12'd5, 32'hffff_fff8);
    write_register(ADDRESS_SCHED_LEN, 32'hffff_fff5);
    write_register(ADDRESS_CTRL, 32'hffff_fffe);
    check_config_registers();

    // Table rules while idle
    foreach (RATE_WORDS[index]) begin
      reg_access(1'b1, ADDRESS_RATE + 12'd44, 32'(RATE_WORDS[index]), rdata, error);
      if (error !== RATE_REFUSED[index])
        bench_fail($sformatf("RATE word 0x%03h: reg_error %b", RATE_WORDS[index], error));
      check_register(ADDRESS_RATE + 12'd44);
    end
    program_entry(44, make_composition(40, 40, 24, 24), 100);
    foreach (REJECTED_COUNTS[index]) begin
      composition = make_composition(REJECTED_COUNTS[index][0], REJECTED_COUNTS[index][1],
                                     REJECTED_COUNTS[index][2], REJECTED_COUNTS[index][3]);
      reg_access(1'b1, ADDRESS_COMP + 12'd44, {4'b0, composition}, rdata, error);
      check_register(ADDRESS_COMP + 12'd44);
    end
    write_register(ADDRESS_COMP + 12'd45, {4'hf, make_composition(1, 2, 3, 122)});
    check_register(ADDRESS_COMP + 12'd45);

    // Traffic on subcarriers 0 to 2, with a spare entry each
    write_register(ADDRESS_SC_CFG + 12'd3, SC_CFG_RESET);
    write_register(ADDRESS_SCHED + 12'd5, 32'd5);
    program_entry(1, make_composition(30, 40, 30, 28), 200);
    program_entry(12, make_composition(60, 30, 20, 18), 150);
    program_entry(23, make_composition(20, 20, 44, 44), 180);
    traffic_steps[0] = 1;
    traffic_steps[1] = 4;
    traffic_steps[2] = 7;
    for (int subcarrier = 0; subcarrier < 3; subcarrier++) begin
      program_spare_step(subcarrier, spare_steps[subcarrier]);
      program_subcarrier(subcarrier, traffic_steps[subcarrier], 6 + 3 * subcarrier);
    end
    schedule = '{0, 1, 2};
    program_schedule(schedule);
    stall_permille = 300;
    start_traffic();
    wait_delivered(20);

    // Selected entries refuse writes, others take them
    for (int subcarrier = 0; subcarrier < 3; subcarrier++) begin
      reg_access(1'b1, ADDRESS_RATE + 12'(8 * subcarrier + traffic_steps[subcarrier]), 32'd3, rdata, error);
      reg_access(1'b1, ADDRESS_COMP + 12'(8 * subcarrier + traffic_steps[subcarrier]),
                 {4'b0, make_composition(32, 32, 32, 32)}, rdata, error);
    end
    check_tables(0, 23);
    program_entry(50, make_composition(10, 20, 30, 68), 90);
    program_entry(41, make_composition(64, 0, 0, 64), 60);
    program_entry(63, make_composition(0, 1, 0, 127), 2);
    foreach (REJECTED_COUNTS[index]) begin
      composition = make_composition(REJECTED_COUNTS[index][0], REJECTED_COUNTS[index][1],
                                     REJECTED_COUNTS[index][2], REJECTED_COUNTS[index][3]);
      reg_access(1'b1, ADDRESS_COMP + 12'd41, {4'b0, composition}, rdata, error);
    end
    foreach (RATE_WORDS[index])
      reg_access(1'b1, ADDRESS_RATE + 12'd41, 32'(RATE_WORDS[index]), rdata, error);
    foreach (UNDEFINED_ADDRESSES[index])
      reg_access(1'b0, 12'(UNDEFINED_ADDRESSES[index]), '0, rdata, error);
    foreach (READ_ONLY_ADDRESSES[index])
      reg_access(1'b1, 12'(READ_ONLY_ADDRESSES[index]), 32'hffff_ffff, rdata, error);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_BUSY_LO);
    check_register(ADDRESS_BUSY_HI);

    // Every cluster holds the same compositions
    for (int entry = 0; entry < 64; entry++)
      if (comp_known[entry])
        for (int copy = 1; copy < 4; copy++)
          check_register(ADDRESS_COMP + 12'(64 * copy + entry));

    // Gain change while frames flow
    program_subcarrier(1, traffic_steps[1], 200);
    wait_delivered(delivered + 12);

    // Rate step change on a frame held in flight: the old entry refuses
    // writes until that frame is out, then takes them.
    pause_input();
    if (issued_floor <= delivered)
      bench_fail("bench: no frame in flight with the input held");
    frame_schedule(delivered, target, old_entry, entry_maybe);
    target_step = spare_steps[target];
    program_subcarrier(target, target_step, int'(config_now.gain[target]));
    traffic_steps[target] = target_step;
    entry_state_seen = entry_state(old_entry, delivered, delivered);
    if (entry_state_seen != ENTRY_BUSY)
      bench_fail($sformatf("bench: entry %0d not known busy with its frame held", old_entry));
    reg_access(1'b1, ADDRESS_COMP + 12'(old_entry), {4'b0, make_composition(32, 32, 32, 32)}, rdata, error);
    reg_access(1'b1, ADDRESS_RATE + 12'(old_entry), 32'd7, rdata, error);
    check_register(ADDRESS_BUSY_LO);
    check_register(ADDRESS_BUSY_HI);
    input_paused = 1'b0;
    wait_delivered(changes[$].first_sure + 1);
    wait_cycles(20);
    check_register(ADDRESS_BUSY_LO);
    check_register(ADDRESS_BUSY_HI);
    if (entry_state(old_entry, delivered, delivered_by($time - FREE_MARGIN)) != ENTRY_FREE)
      bench_fail($sformatf("bench: entry %0d not known free after its frames", old_entry));
    program_entry(old_entry, make_composition(32, 32, 32, 32), 7);

    // Schedule shortened while the input is held: the next frame takes
    // position 0.
    wait_delivered(delivered + 10);
    pause_input();
    config_write(ADDRESS_SCHED_LEN, 32'd0);
    if (changes[$].first_sure != changes[$].first_maybe)
      bench_fail("bench: SCHED_LEN change not pinned");
    input_paused = 1'b0;
    wait_delivered(delivered + 12);
    drain();

    // Schedule raised from LAST 0 while a descriptor waits: with no other
    // write, after a STEP write to subcarrier 0, after a SCHED[0] write
    stall_permille = 0;
    program_raise_traffic();
    start_traffic();
    hold_at_last_zero(RAISE_FRAMES);
    raise_schedule("with no other write");
    hold_at_last_zero(RAISE_FRAMES);
    program_subcarrier(0, RAISE_SPARE_STEP, RAISE_GAIN[0]);
    raise_schedule("after a STEP write to subcarrier 0");
    hold_at_last_zero(RAISE_FRAMES);
    config_write(ADDRESS_SCHED, 32'(RAISE_SCHED_SUBCARRIER));
    raise_schedule("after a SCHED[0] write");

    // Stop and check that everything is free again
    drain();
    check_config_registers();
    check_tables(0, 63);
  endtask

  // ==========================================================================
  // Run: core reset alone in mid-traffic
  // ==========================================================================

  // After a core reset the clock-domain registers hold reset values and the
  // compositions are kept, so only RATE and the configuration are written
  // again.
  task automatic check_after_core_reset(int entries [$]);
    check_register(ADDRESS_ID);
    check_register(ADDRESS_STATUS);
    check_register(ADDRESS_FRAMES_ISSUED);
    check_register(ADDRESS_FRAMES_OUT);
    check_register(ADDRESS_BUSY_LO);
    check_register(ADDRESS_BUSY_HI);
    check_config_registers();
    foreach (entries[index]) begin
      check_register(ADDRESS_RATE + 12'(entries[index]));
      check_register(ADDRESS_COMP + 12'(entries[index]));
    end
  endtask

  task automatic restart_traffic(int frames);
    int schedule [$];
    int entries [$];
    foreach (traffic_subcarriers[index]) begin
      entries.push_back(8 * traffic_subcarriers[index] + traffic_steps[traffic_subcarriers[index]]);
      write_register(ADDRESS_RATE + 12'(entries[index]), 32'(payload_limit(comp_table[entries[index]]) / 2));
      program_subcarrier(traffic_subcarriers[index], traffic_steps[traffic_subcarriers[index]], 9 + index);
    end
    schedule = '{};
    foreach (traffic_subcarriers[index])
      schedule.push_back(traffic_subcarriers[index]);
    program_schedule(schedule);
    start_traffic();
    wait_delivered(frames);
  endtask

  task automatic run_core_reset();
    int entries [$];

    stall_permille = 200;
    program_random_traffic(3, 6);
    start_traffic();
    wait_delivered(30);
    foreach (traffic_subcarriers[index])
      entries.push_back(8 * traffic_subcarriers[index] + traffic_steps[traffic_subcarriers[index]]);

    // Long pulse in mid-traffic, then only a few frames
    core_reset_pulse(0.37, 23.6);
    wait_core_reset_done();
    check_after_core_reset(entries);
    wait_cycles(60);
    restart_traffic(3);

    // Pulse with few frames issued, most engines idle
    core_reset_pulse(0.61, 9.3);
    wait_core_reset_done();
    check_after_core_reset(entries);
    stall_permille = 150;
    restart_traffic(20);

    // Pulse shorter than a clk period
    core_reset_pulse(0.22, 0.3);
    wait_core_reset_done();
    check_after_core_reset(entries);
    restart_traffic(20);
    drain();
  endtask

  // ==========================================================================
  // Run: register port under the core reset
  // ==========================================================================

  // Starts an access and asserts rst_n while it is in flight, delay after
  // the first reg_clk edge that samples the request
  task automatic access_across_core_reset(input  bit          write,
                                          input  logic [11:0] address,
                                          input  logic [31:0] data,
                                          input  real         delay,
                                          output logic [31:0] rdata,
                                          output bit          error);
    fork
      reg_access(write, address, data, rdata, error);
      begin
        @(posedge reg_clk);
        #(delay);
        core_reset_pulse(0.43, 17.2);
      end
    join
    if (!access_crossed_reset)
      bench_fail("bench: access did not cross the core reset");
    wait_core_reset_done();
  endtask

  // After a COMP write that a core reset cut: every copy alike, holding the
  // old or the new counts if the write was refused, the new ones if not
  task automatic check_comp_copies(int entry, logic [31:0] written, bit refused);
    logic [31:0] seen;
    logic [31:0] first;
    bit seen_error;
    bit acked;
    for (int copy = 0; copy < 4; copy++) begin
      master.access(1'b0, ADDRESS_COMP + 12'(64 * copy + entry), '0, seen, seen_error, acked);
      if (copy == 0)
        first = seen;
      if (seen_error || seen !== first || (seen !== written && (!refused || seen !== {4'b0, comp_table[entry]})))
        bench_fail($sformatf("COMP copy %0d of entry %0d reads 0x%08h after a write (reg_error %b) cut by the core reset",
                             copy, entry, seen, refused));
    end
    $display("port reset: COMP write in flight, reg_error %b, 0x%08h in all four copies", refused, first);
    comp_table[entry] = first[27:0];
  endtask

  // Write to SC_CFG[6] with a core reset shorter than a clk period, which
  // falls delay after the reg_clk edge that takes the request. It is
  // refused and not done, or refused and undone, or done once.
  task automatic write_across_short_reset(real delay, logic [31:0] written);
    logic [31:0] rdata;
    logic [31:0] seen;
    bit error;
    bit seen_error;

    // The port must be idle, so that the next edge takes the request
    repeat (4)
      @(negedge reg_clk);
    fork
      reg_access(1'b1, ADDRESS_SC_CFG + 12'd6, written, rdata, error);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        #(delay);
        rst_n = 1'b0;
        #(SHORT_RESET_PERIODS * clock_period_ns);
        rst_n = 1'b1;
      end
    join
    if (!access_crossed_reset)
      bench_fail("bench: access did not cross the core reset");
    wait_core_reset_done();
    master.access(1'b0, ADDRESS_SC_CFG + 12'd6, '0, seen, seen_error, access_acked);
    if (seen_error || (seen !== SC_CFG_RESET && (error || seen !== written)))
      bench_fail($sformatf("SC_CFG[6] reads 0x%08h after a write with reg_error %b across a reset %.1f ns after the request",
                           seen, error, delay));
    if (seen === written)
      record_config_write(ADDRESS_SC_CFG + 12'd6, written);
  endtask

  task automatic run_port_reset();
    logic [31:0] rdata;
    logic [31:0] seen;
    bit error;
    bit seen_error;
    logic [31:0] written;

    stall_permille = 150;
    program_random_traffic(3, 3);
    start_traffic();
    wait_delivered(10);

    // Write in flight: refused, or done once (after the reset, or before it
    // and undone)
    written = 32'h0000_2a05;
    access_across_core_reset(1'b1, ADDRESS_SC_CFG + 12'd6, written, 3.7, rdata, error);
    master.access(1'b0, ADDRESS_SC_CFG + 12'd6, '0, seen, seen_error, access_acked);
    $display("port reset: write in flight, reg_error %b, value after 0x%08h", error, seen);
    if (seen_error || (seen !== SC_CFG_RESET && (error || seen !== written)))
      bench_fail($sformatf("SC_CFG[6] reads 0x%08h after a write with reg_error %b across the core reset",
                           seen, error));
    if (seen === written)
      record_config_write(ADDRESS_SC_CFG + 12'd6, written);
    check_register(ADDRESS_SC_CFG + 12'd6);

    // Short pulses at each point of a write's handshake
    foreach (SHORT_RESET_DELAYS[index])
      write_across_short_reset(SHORT_RESET_DELAYS[index], 32'h0000_1001 + 32'(index) * 32'h0000_0100);
    check_register(ADDRESS_SC_CFG + 12'd6);

    // Read in flight: refused with 0, or old or reset value
    write_register(ADDRESS_SC_CFG + 12'd1, 32'h0000_3302);
    access_across_core_reset(1'b0, ADDRESS_SC_CFG + 12'd1, '0, 3.7, rdata, error);
    $display("port reset: read in flight, reg_error %b, data 0x%08h", error, rdata);
    if (error && rdata !== '0)
      bench_fail($sformatf("read refused by the core reset returned 0x%08h", rdata));
    if (!error && rdata !== 32'h0000_3302 && rdata !== SC_CFG_RESET)
      bench_fail($sformatf("read across the core reset returned 0x%08h", rdata));
    check_register(ADDRESS_SC_CFG + 12'd1);

    // COMP writes in flight, one right behind another access and one from
    // idle: refused with all four copies alike, or done once
    for (int attempt = 0; attempt < 2; attempt++) begin
      program_entry(33, make_composition(20 + attempt, 40, 40, 28 - attempt), 30 + attempt);
      written = {4'b0, make_composition(28 - attempt, 40, 40, 20 + attempt)};
      if (attempt == 1)
        wait_cycles(30);
      access_across_core_reset(1'b1, ADDRESS_COMP + 12'd33, written, (attempt == 0) ? 3.7 : 17.3, rdata, error);
      check_comp_copies(33, written, error);
    end
    check_tables(33, 33);

    // Nothing pending, then a read in the first reg_clk cycle after the
    // reset ends
    write_register(ADDRESS_SC_CFG + 12'd2, 32'h0000_4401);
    core_reset_pulse(0.58, 31.4);
    check_register(ADDRESS_SC_CFG + 12'd2);
    check_config_registers();

    // A write just done is not repeated by a short reset
    write_register(ADDRESS_RATE + 12'd5, 32'd77);
    write_register(ADDRESS_SC_CFG + 12'd4, 32'h0000_1103);
    #(3.1);
    core_reset_pulse(0.5, 0.4);
    wait_core_reset_done();
    wait_cycles(30);
    check_register(ADDRESS_RATE + 12'd5);
    check_register(ADDRESS_SC_CFG + 12'd4);

    // A write in the first reg_clk cycle after the reset ends
    core_reset_pulse(0.29, 12.7);
    write_register(ADDRESS_SC_CFG + 12'd4, 32'h0000_2206);
    check_register(ADDRESS_SC_CFG + 12'd4);

    // Both resets, released in either order
    #(2.3);
    reg_rst_n = 1'b0;
    #(4.9);
    rst_n = 1'b0;
    #(37.1);
    rst_n = 1'b1;
    #(21.7);
    reg_rst_n = 1'b1;
    check_register(ADDRESS_SC_CFG + 12'd4);
    wait_core_reset_done();
    // The request raised while rst_n is still asserted is held, not refused
    #(6.3);
    rst_n = 1'b0;
    #(3.3);
    reg_rst_n = 1'b0;
    #(28.9);
    reg_rst_n = 1'b1;
    fork
      check_register(ADDRESS_CTRL);
      begin
        #(17.5);
        rst_n = 1'b1;
      end
    join
    wait_core_reset_done();
    check_config_registers();

    // Traffic after all of it
    program_random_traffic(3, 4);
    start_traffic();
    wait_delivered(20);
    drain();
  endtask

  // ==========================================================================
  // Run: register port reset alone in mid-traffic
  // ==========================================================================

  task automatic port_reset_pulse(real delay, real length);
    #(delay);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  task automatic run_reg_reset();
    logic [31:0] rdata;
    logic [31:0] old_value;
    logic [31:0] new_value;
    bit error;
    int delivered_before;
    int entry;

    stall_permille = 150;
    program_random_traffic(4, 6);
    start_traffic();
    wait_delivered(15);
    delivered_before = delivered;

    // Nothing pending, then a read in the first reg_clk cycle after release
    @(posedge reg_clk);
    port_reset_pulse(4.1, 27.3);
    check_register(ADDRESS_CTRL);
    check_config_registers();

    // Write in flight to an entry that is not selected: done or not, and
    // never acknowledged
    entry = 40 + (int'(config_now.step[5]) + 4) % 8;
    old_value = {24'b0, rate_table[entry]};
    new_value = 32'd99;
    fork
      master.access(1'b1, ADDRESS_RATE + 12'(entry), new_value, rdata, error, access_acked);
      begin
        @(posedge reg_clk);
        port_reset_pulse(3.3, 33.1);
      end
    join
    if (access_acked)
      bench_fail("write ended by reg_rst_n was acknowledged");
    master.access(1'b0, ADDRESS_RATE + 12'(entry), '0, rdata, error, access_acked);
    $display("port reset alone: write in flight left RATE[%0d] = 0x%08h", entry, rdata);
    if (error || (rdata !== old_value && rdata !== new_value))
      bench_fail($sformatf("RATE[%0d] reads 0x%08h after a write ended by reg_rst_n", entry, rdata));
    rate_table[entry] = rdata[7:0];

    // Read in flight
    fork
      master.access(1'b0, ADDRESS_FRAMES_OUT, '0, rdata, error, access_acked);
      begin
        @(posedge reg_clk);
        port_reset_pulse(6.1, 18.9);
      end
    join
    if (access_acked)
      bench_fail("read ended by reg_rst_n was acknowledged");
    check_register(ADDRESS_FRAMES_OUT);

    // Read of ID with reg_rst_n falling just before each edge from the one
    // that takes the request to the one that would acknowledge it
    for (int edges = 1; edges <= PORT_RESET_EDGES; edges++) begin
      fork
        master.access(1'b0, ADDRESS_ID, '0, rdata, error, access_acked);
        begin
          wait (reg_req === 1'b1);
          repeat (edges)
            @(posedge reg_clk);
          port_reset_pulse(2.0 * REG_CLOCK_HALF - 1.3, 14.2);
        end
      join
      if (access_acked && (error || rdata !== ID_VALUE))
        bench_fail($sformatf("read of ID before reg_rst_n returned 0x%08h, reg_error %b", rdata, error));
    end
    check_register(ADDRESS_ID);
    program_subcarrier(traffic_subcarriers[0], int'(config_now.step[traffic_subcarriers[0]]), 77);

    // Traffic and configuration went on through every pulse
    wait_delivered(delivered + 25);
    check_config_registers();
    foreach (traffic_subcarriers[index])
      check_tables(8 * traffic_subcarriers[index] + traffic_steps[traffic_subcarriers[index]],
                   8 * traffic_subcarriers[index] + traffic_steps[traffic_subcarriers[index]]);
    $display("port reset alone: %0d frames delivered across the pulses", delivered - delivered_before);
    drain();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================


  initial begin
    #(WATCHDOG);
    bench_fail($sformatf("watchdog: run %s still going at %0t", test_name, $time));
  end

  // The design's own assertions are held off until the first reset has
  // acted, because runs on netlists start from random register states.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_random(seed);
    reset_register_model();
    for (int entry = 0; entry < 64; entry++)
      comp_known[entry] = 1'b0;
    fec_data = random_beat();
    $display("run %s, seed %0d, clk %0d ps, revision %0s", test_name, seed, clock_period_ps,
             REVISION_B ? "B" : "base");

    // Both resets from time zero, released off the clock edges
    #(25.3);
    reg_rst_n = 1'b1;
    #(12.9);
    rst_n = 1'b1;
    wait_core_reset_done();
    $asserton;

    if (!(test_name inside {"workload", "random", "exhaust", "oversize", "backlog", "starve", "late",
                            "registers", "core_reset", "port_reset", "reg_reset"}))
      bench_fail($sformatf("unknown test %s", test_name));
    bench_started = 1'b1;
  end

  function automatic void finish_run();
    $display("run %s: %0d frames checked, %0d dematched, %0d register accesses, %0d core resets",
             test_name, frames_total, frames_dematched, master.accesses, core_resets);
    $display("BENCH PASS");
    $finish;
  endfunction

  // One process a run, so that each stays a modest piece of code
  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "random") begin
      run_random();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "exhaust") begin
      run_exhaust();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "oversize") begin
      run_oversize();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "backlog") begin
      run_backlog();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "starve") begin
      run_starve();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "late") begin
      run_late();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "port_reset") begin
      run_port_reset();
      finish_run();
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "reg_reset") begin
      run_reg_reset();
      finish_run();
    end
  end

endmodule
