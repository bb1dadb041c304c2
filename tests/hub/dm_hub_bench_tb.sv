// ----------------------------------------------------------------------------
// dm_hub_bench_tb.sv : hub sign-off bench with modelled clusters
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module dm_hub_bench_tb;

  localparam int  ENGINES        = 16;
  localparam int  CREDITS        = 4;
  localparam int  AMPLITUDES     = 128;
  localparam int  WORD_BITS      = 21;
  localparam int  K_MAX          = 245;
  localparam int  HELD_BITS_MAX  = 512;
  localparam int  DRAIN_LIMIT    = 20000;
  localparam int  READY_LIMIT    = 8;
  localparam int  CREDIT_LIMIT   = 8;
  localparam int  SIGN_HOLD      = 200;
  localparam time WATCHDOG       = 100us;

  `include "tests/cases/workload.svh"

  string test_name = "edges";
  int    seed      = 1;

  // ==========================================================================
  // Clock and design
  // ==========================================================================

  real clock_period_ns = 1.111;

  logic         clk            = 1'b0;
  logic         rst            = 1'b1;
  logic         scan_en        = 1'b0;
  logic [15:0]  scan_in        = '0;
  logic [15:0]  scan_out;
  logic [127:0] fec_data       = '0;
  logic         fec_valid      = 1'b0;
  logic         fec_ready;
  logic [127:0] syn_data;
  logic         syn_valid;
  logic         syn_frame;
  logic [2:0]   syn_subcarrier;
  logic [3:0]   pay_valid;
  logic [7:0]   pay_engine;
  logic [3:0]   pay_start;
  logic [83:0]  pay_data;
  logic [15:0]  amp_valid      = '0;
  logic [31:0]  amp_level      = '0;
  logic [15:0]  amp_last       = '0;
  logic         seq_valid      = 1'b0;
  logic         seq_ready;
  logic [2:0]   seq_subcarrier = '0;
  logic [5:0]   seq_entry      = '0;
  logic [7:0]   seq_k          = '0;
  logic         seq_done;
  logic [5:0]   seq_done_entry;
  logic [63:0]  cfg_gain       = {8{8'h08}};

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clock_period_ns)) begin
      clock_period_ns = 1.111;
    end
    period_ps = int'(clock_period_ns * 1000.0);
    high_ps   = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  dm_hub dut (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .fec_data       (fec_data),
    .fec_valid      (fec_valid),
    .fec_ready      (fec_ready),
    .syn_data       (syn_data),
    .syn_valid      (syn_valid),
    .syn_frame      (syn_frame),
    .syn_subcarrier (syn_subcarrier),
    .pay_valid      (pay_valid),
    .pay_engine     (pay_engine),
    .pay_start      (pay_start),
    .pay_data       (pay_data),
    .amp_valid      (amp_valid),
    .amp_level      (amp_level),
    .amp_last       (amp_last),
    .seq_valid      (seq_valid),
    .seq_ready      (seq_ready),
    .seq_subcarrier (seq_subcarrier),
    .seq_entry      (seq_entry),
    .seq_k          (seq_k),
    .seq_done       (seq_done),
    .seq_done_entry (seq_done_entry),
    .cfg_gain       (cfg_gain)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Traffic settings
  int           frames_to_issue   = 0;
  int           fec_percent       = 0;
  int           seq_percent       = 0;
  int           stall_percent     = 0;
  int           late_max          = 0;
  int           k_fixed           = -1;
  int           k_low             = 0;
  int           k_high            = K_MAX;
  bit           k_sign_aligned    = 1'b0;
  bit           engines_held      = 1'b0;
  bit           engines_in_turn   = 1'b0;
  bit           fec_within_frames = 1'b0;
  bit           workload_mix      = 1'b0;
  int           k_list [$];

  // Stream and frames since the last reset
  logic [127:0] stream_beats [int];
  int           beat_next;
  int           frames_issued;
  int           stream_position;
  int           stream_chosen_end;
  int           frame_k [int];
  int           frame_entry [int];
  int           frame_subcarrier [int];
  int           frame_first_bit [int];
  int           frame_issue_cycle [int];
  int           frame_taken_cycle [int];
  int           frame_start_cycle [int];
  int           frame_end_cycle [int];
  logic [255:0] frame_amplitudes [int];
  bit           descriptor_pending;
  int           pending_subcarrier;
  int           pending_entry;
  int           pending_k;

  // Input holds, at stream bits on beat boundaries
  int           hold_bits [$];
  int           hold_cycles [$];
  int           hold_left;

  // Modelled engines, numbered 4c + e
  int           frames_received [ENGINES];
  int           frames_held [ENGINES];
  int           receiving [ENGINES];
  int           words_left [ENGINES];
  int           word_index [ENGINES];
  int           last_word_cycle [ENGINES];
  int           ready_frames [ENGINES][$];
  int           running [ENGINES];
  int           position [ENGINES];
  int           start_delay [ENGINES];

  // Output
  int           frame_out;
  int           beat_out;
  int           last_beat_cycle;
  int           gain_choices [$];
  logic [63:0]  gain_history [$];
  int           gain_history_frame [$];

  // Throughput window on syn_data
  int           window_first      = -1;
  int           window_last       = -1;
  bit           window_open       = 1'b0;
  int           window_start      = 0;
  int           window_cycles     = 0;
  int           window_beats      = 0;
  realtime      window_from_ns;
  realtime      window_to_ns;

  // Reset and credit watch
  bit           rst_last          = 1'b0;
  bit           reset_seen        = 1'b0;
  int           release_cycle     = 0;
  bit           ready_seen        = 1'b1;
  bit           credit_watch      = 1'b0;
  int           credit_delay_max  = 0;
  int           credit_frames     = 0;

  // Results
  int           cycle             = 0;
  int           words_checked     = 0;
  int           beats_checked     = 0;
  int           frames_delivered  = 0;
  int           held_max          = 0;
  int           sign_holds        = 0;
  int           resets_in_traffic = 0;

  // ==========================================================================
  // Checks and waits
  // ==========================================================================

  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d, test %s, seed %0d: %s", cycle, test_name, seed, message);
    $finish;
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [127:0] stream_beat(int index);
    if (!stream_beats.exists(index)) begin
      stream_beats[index] = random_beat();
    end
    return stream_beats[index];
  endfunction

  function automatic bit stream_bit(int index);
    logic [127:0] beat;
    beat = stream_beat(index / 128);
    return beat[index % 128];
  endfunction

  // Frame f runs on engine (f div 4) mod 4 of cluster f mod 4.
  function automatic int engine_of(int frame);
    return 4 * (frame % 4) + (frame / 4) % 4;
  endfunction

  function automatic int output_level(int amplitude, bit sign, int gain);
    int magnitude;
    magnitude = ((2 * amplitude + 1) * gain) >> 3;
    if (magnitude > 127) begin
      magnitude = 127;
    end
    return sign ? -magnitude : magnitude;
  endfunction

  // k that puts a beat boundary 32 bits into the frame's high sign half
  function automatic int sign_aligned_k(int first_bit);
    int k;
    k = ((32 - first_bit) % 128 + 128) % 128;
    if (k + 128 <= K_MAX && $urandom_range(0, 1) == 1) begin
      k += 128;
    end
    return k;
  endfunction

  function automatic int next_k(int first_bit);
    if (k_list.size() != 0) begin
      return k_list.pop_front();
    end
    if (k_sign_aligned) begin
      return sign_aligned_k(first_bit);
    end
    if (k_fixed >= 0) begin
      return k_fixed;
    end
    if (k_high == K_MAX && $urandom_range(0, 7) == 0) begin
      int edges [8] = '{0, 20, 21, 22, 63, 64, 126, 245};
      return edges[$urandom_range(0, 7)];
    end
    return $urandom_range(k_low, k_high);
  endfunction

  function automatic void clear_epoch();
    stream_beats.delete();
    beat_next          = 0;
    frames_issued      = 0;
    stream_position    = 0;
    stream_chosen_end  = 0;
    descriptor_pending = 1'b0;
    frame_k.delete();
    frame_entry.delete();
    frame_subcarrier.delete();
    frame_first_bit.delete();
    frame_issue_cycle.delete();
    frame_taken_cycle.delete();
    frame_start_cycle.delete();
    frame_end_cycle.delete();
    frame_amplitudes.delete();
    hold_bits.delete();
    hold_cycles.delete();
    hold_left = -1;
    for (int engine = 0; engine < ENGINES; engine++) begin
      frames_received[engine] = 0;
      frames_held[engine]     = 0;
      receiving[engine]       = -1;
      words_left[engine]      = 0;
      word_index[engine]      = 0;
      last_word_cycle[engine] = -10;
      running[engine]         = -1;
      position[engine]        = 0;
      start_delay[engine]     = 0;
      ready_frames[engine].delete();
    end
    frame_out       = 0;
    beat_out        = 0;
    last_beat_cycle = -10;
    gain_choices.delete();
    gain_history.delete();
    gain_history_frame.delete();
    gain_history.push_back(cfg_gain);
    gain_history_frame.push_back(0);
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      clear_epoch();
    end
  end

  // ==========================================================================
  // FEC source
  // ==========================================================================

  // A hold stops the input before the beat that starts at its stream bit.
  function automatic bit input_open();
    if (fec_within_frames && 128 * beat_next >= stream_chosen_end) begin
      return 1'b0;
    end
    if (hold_bits.size() != 0 && 128 * beat_next >= hold_bits[0]) begin
      if (hold_left < 0) begin
        hold_left = hold_cycles[0];
      end
      if (hold_left > 0) begin
        hold_left--;
        return 1'b0;
      end
      void'(hold_bits.pop_front());
      void'(hold_cycles.pop_front());
      hold_left = -1;
    end
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      fec_valid <= 1'b0;
      fec_data  <= random_beat();
    end else begin
      if (fec_valid && fec_ready) begin
        beat_next++;
      end
      if (input_open() && $urandom_range(0, 99) < fec_percent) begin
        fec_valid <= 1'b1;
        fec_data  <= stream_beat(beat_next);
      end else begin
        fec_valid <= 1'b0;
        fec_data  <= random_beat();
      end
    end
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  always @(posedge clk) begin
    if (rst) begin
      seq_valid <= 1'b0;
    end else begin
      if (seq_valid && seq_ready) begin
        frame_k[frames_issued]           = int'(seq_k);
        frame_entry[frames_issued]       = int'(seq_entry);
        frame_subcarrier[frames_issued]  = int'(seq_subcarrier);
        frame_first_bit[frames_issued]   = stream_position;
        frame_issue_cycle[frames_issued] = cycle;
        stream_position += int'(seq_k) + AMPLITUDES;
        frames_issued++;
        frames_to_issue--;
        descriptor_pending = 1'b0;
      end

      if (!descriptor_pending && frames_to_issue > 0) begin
        if (workload_mix) begin
          pending_subcarrier = WORKLOAD_SCHEDULE[frames_issued % WORKLOAD_SCHEDULE_LENGTH];
          pending_entry      = 8 * pending_subcarrier + WORKLOAD_STEP[pending_subcarrier];
        end else begin
          pending_subcarrier = $urandom_range(0, 7);
          pending_entry      = 8 * pending_subcarrier + $urandom_range(0, 7);
        end
        pending_k          = next_k(stream_position);
        descriptor_pending = 1'b1;
        stream_chosen_end  = stream_position + pending_k + AMPLITUDES;
        if (k_sign_aligned) begin
          hold_bits.push_back(stream_position + pending_k + 96);
          hold_cycles.push_back(SIGN_HOLD);
          sign_holds++;
        end
      end

      if (descriptor_pending && $urandom_range(0, 99) < seq_percent) begin
        seq_valid      <= 1'b1;
        seq_subcarrier <= 3'(pending_subcarrier);
        seq_entry      <= 6'(pending_entry);
        seq_k          <= 8'(pending_k);
      end else begin
        seq_valid      <= 1'b0;
        seq_subcarrier <= 3'($urandom);
        seq_entry      <= 6'($urandom);
        seq_k          <= 8'($urandom);
      end
    end
  end

  // At most 512 stream bits are taken ahead of the issued frames.
  always @(negedge clk) begin
    if (reset_seen && !rst && 128 * beat_next - stream_position > HELD_BITS_MAX) begin
      fail($sformatf("%0d stream bits taken beyond the issued frames", 128 * beat_next - stream_position));
    end
  end

  // ==========================================================================
  // Cluster links
  // ==========================================================================

  // Amplitudes in random order with the counts of the subcarrier's entry
  function automatic logic [255:0] composed_amplitudes(int subcarrier);
    int           order [AMPLITUDES];
    int           place;
    int           other;
    int           swap;
    logic [255:0] amplitudes;

    place = 0;
    for (int amplitude = 0; amplitude < 4; amplitude++) begin
      repeat (WORKLOAD_COUNTS[subcarrier][amplitude]) begin
        order[place] = amplitude;
        place++;
      end
    end

    for (int index = AMPLITUDES - 1; index > 0; index--) begin
      other        = $urandom_range(0, index);
      swap         = order[index];
      order[index] = order[other];
      order[other] = swap;
    end

    for (int index = 0; index < AMPLITUDES; index++) begin
      amplitudes[2*index +: 2] = 2'(order[index]);
    end
    return amplitudes;
  endfunction

  function automatic void frame_received(int engine);
    int frame;
    frame = receiving[engine];
    if (workload_mix) begin
      frame_amplitudes[frame] = composed_amplitudes(frame_subcarrier[frame]);
    end else begin
      frame_amplitudes[frame] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    ready_frames[engine].push_back(frame);
    receiving[engine] = -1;
    frames_received[engine]++;
  endfunction

  // The frame waited only for its credit when its descriptor, its input bits
  // and the frame before it were all in before the credit came back.
  function automatic void credit_check(int frame);
    int freed;
    if (!credit_watch || frame < CREDITS * ENGINES || !frame_end_cycle.exists(frame - CREDITS * ENGINES)) begin
      return;
    end
    freed = frame_end_cycle[frame - CREDITS * ENGINES];
    if (frame_issue_cycle[frame] < freed && frame_taken_cycle.exists(frame)
        && frame_taken_cycle[frame] < freed && frame_start_cycle.exists(frame - 1)
        && frame_start_cycle[frame - 1] < freed) begin
      credit_frames++;
      if (cycle - freed > credit_delay_max) begin
        credit_delay_max = cycle - freed;
      end
      if (cycle - freed > CREDIT_LIMIT) begin
        fail($sformatf("frame %0d start word %0d cycles after frame %0d freed its credit",
                       frame, cycle - freed, frame - CREDITS * ENGINES));
      end
    end
  endfunction

  function automatic void link_word(int cluster, int engine_in_cluster, bit start, logic [20:0] data);
    int          engine;
    int          frame;
    int          k;
    logic [20:0] expected;

    engine = 4 * cluster + engine_in_cluster;
    if (last_word_cycle[engine] == cycle - 1) begin
      fail($sformatf("link %0d sent engine %0d words in two consecutive cycles", cluster, engine_in_cluster));
    end
    last_word_cycle[engine] = cycle;
    words_checked++;

    if (start) begin
      if (receiving[engine] >= 0) begin
        fail($sformatf("engine %0d got a start word inside frame %0d", engine, receiving[engine]));
      end
      frame = cluster + 4 * engine_in_cluster + 16 * frames_received[engine];
      if (frame >= frames_issued) begin
        fail($sformatf("engine %0d got a start word for frame %0d, never issued", engine, frame));
      end
      k = frame_k[frame];
      if (data !== {7'd0, 6'(frame_entry[frame]), 8'(k)}) begin
        fail($sformatf("frame %0d start word %h, expected k %0d entry %0d", frame, data, k, frame_entry[frame]));
      end
      frames_held[engine]++;
      if (frames_held[engine] > held_max) begin
        held_max = frames_held[engine];
      end
      if (frames_held[engine] > CREDITS) begin
        fail($sformatf("engine %0d holds %0d frames", engine, frames_held[engine]));
      end
      frame_start_cycle[frame] = cycle;
      credit_check(frame);
      receiving[engine]  = frame;
      words_left[engine] = (k + WORD_BITS - 1) / WORD_BITS;
      word_index[engine] = 0;
      if (words_left[engine] == 0) begin
        frame_received(engine);
      end
      return;
    end

    if (receiving[engine] < 0) begin
      fail($sformatf("engine %0d got a payload word outside a frame", engine));
    end
    frame = receiving[engine];
    k = frame_k[frame];
    for (int index = 0; index < WORD_BITS; index++) begin
      int place;
      place = WORD_BITS * word_index[engine] + index;
      expected[index] = place < k ? stream_bit(frame_first_bit[frame] + place) : 1'b0;
    end
    if (data !== expected) begin
      fail($sformatf("frame %0d payload word %0d is %h, expected %h", frame, word_index[engine], data, expected));
    end
    word_index[engine]++;
    words_left[engine]--;
    if (words_left[engine] == 0) begin
      frame_received(engine);
    end
  endfunction

  always @(posedge clk) begin
    if (!rst) begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (pay_valid[cluster]) begin
          link_word(cluster, int'(pay_engine[2*cluster +: 2]), pay_start[cluster], pay_data[21*cluster +: 21]);
        end
      end
    end
  end

  // Input bits of each frame all taken
  always @(negedge clk) begin
    if (!rst) begin
      for (int frame = frames_issued - 1; frame >= 0; frame--) begin
        if (frame_taken_cycle.exists(frame)) begin
          break;
        end
        if (128 * beat_next >= frame_first_bit[frame] + frame_k[frame] + AMPLITUDES) begin
          frame_taken_cycle[frame] = cycle;
        end
      end
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================

  // An engine starts a frame once all of its words are in, after a random
  // delay when late_max is set, and runs one amplitude a cycle with random
  // pauses. Engines in turn also wait until every earlier frame is out, so
  // the mapper waits on each frame with its signs long written.
  always @(posedge clk) begin
    logic [15:0] valid_next;
    logic [31:0] level_next;
    logic [15:0] last_next;

    valid_next = '0;
    level_next = $urandom;
    last_next  = 16'($urandom);
    if (!rst && !engines_held) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (running[engine] < 0 && ready_frames[engine].size() != 0) begin
          running[engine]     = ready_frames[engine].pop_front();
          position[engine]    = 0;
          start_delay[engine] = late_max > 0 ? $urandom_range(0, late_max) : 0;
        end
        if (running[engine] >= 0 && position[engine] == 0 && engines_in_turn && frame_out < running[engine]) begin
          start_delay[engine] = late_max > 0 ? $urandom_range(0, late_max) : 0;
        end else if (running[engine] >= 0 && start_delay[engine] > 0) begin
          start_delay[engine]--;
        end else if (running[engine] >= 0 && $urandom_range(0, 99) >= stall_percent) begin
          valid_next[engine]        = 1'b1;
          level_next[2*engine +: 2] = frame_amplitudes[running[engine]][2*position[engine] +: 2];
          position[engine]++;
          if (position[engine] == AMPLITUDES) begin
            running[engine] = -1;
          end
        end
      end
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (valid_next[engine]) begin
        last_next[engine] = running[engine] < 0;
      end
    end
    amp_valid <= valid_next;
    amp_level <= level_next;
    amp_last  <= last_next;
  end

  // ==========================================================================
  // Output
  // ==========================================================================

  function automatic logic [127:0] expected_levels(int frame, int beat, logic [63:0] gains);
    logic [127:0] levels;
    int           amplitude;
    int           gain;
    bit           sign;
    gain = int'(gains[8*frame_subcarrier[frame] +: 8]);
    for (int lane = 0; lane < 16; lane++) begin
      amplitude = 16 * beat + lane;
      sign      = stream_bit(frame_first_bit[frame] + frame_k[frame] + amplitude);
      levels[8*lane +: 8] = 8'(output_level(int'(frame_amplitudes[frame][2*amplitude +: 2]), sign, gain));
    end
    return levels;
  endfunction

  // A frame may take any gain set from the last one before its issue on, but
  // only one for all its beats.
  function automatic void output_beat();
    int frame;
    int first_gain;
    int kept [$];

    frame = frame_out;
    if (frame >= frames_issued) begin
      fail($sformatf("output beat of frame %0d, never issued", frame));
    end
    if (!frame_amplitudes.exists(frame)) begin
      fail($sformatf("output beat of frame %0d before its engine ran it", frame));
    end
    if (beat_out != 0 && last_beat_cycle != cycle - 1) begin
      fail($sformatf("frame %0d beat %0d is not next to the one before", frame, beat_out));
    end
    last_beat_cycle = cycle;

    if (beat_out == 0) begin
      first_gain = 0;
      for (int index = 0; index < gain_history.size(); index++) begin
        if (gain_history_frame[index] <= frame) begin
          first_gain = index;
        end
      end
      gain_choices.delete();
      for (int index = first_gain; index < gain_history.size(); index++) begin
        gain_choices.push_back(index);
      end
    end

    foreach (gain_choices[choice]) begin
      if (syn_data === expected_levels(frame, beat_out, gain_history[gain_choices[choice]])) begin
        kept.push_back(gain_choices[choice]);
      end
    end
    if (kept.size() == 0) begin
      fail($sformatf("frame %0d beat %0d levels %h, expected %h", frame, beat_out, syn_data,
                     expected_levels(frame, beat_out, gain_history[gain_choices[gain_choices.size() - 1]])));
    end
    gain_choices = kept;

    if (syn_frame !== (beat_out == 0)) begin
      fail($sformatf("frame %0d beat %0d has syn_frame %b", frame, beat_out, syn_frame));
    end
    if (syn_subcarrier !== 3'(frame_subcarrier[frame])) begin
      fail($sformatf("frame %0d subcarrier %0d, expected %0d", frame, syn_subcarrier, frame_subcarrier[frame]));
    end
    if (seq_done !== (beat_out == 7) || (seq_done && seq_done_entry !== 6'(frame_entry[frame]))) begin
      fail($sformatf("frame %0d beat %0d seq_done %b entry %0d", frame, beat_out, seq_done, seq_done_entry));
    end
    beats_checked++;

    // Window from the first beat of one frame to the first beat of another
    if (beat_out == 0 && frame == window_first) begin
      window_open    = 1'b1;
      window_start   = cycle;
      window_from_ns = $realtime;
    end
    if (beat_out == 0 && frame == window_last && window_open) begin
      window_open    = 1'b0;
      window_cycles  = cycle - window_start;
      window_to_ns   = $realtime;
    end
    if (window_open) begin
      window_beats++;
    end

    beat_out++;
    if (beat_out == 8) begin
      frames_held[engine_of(frame)]--;
      frame_end_cycle[frame] = cycle;
      frames_delivered++;
      frame_out++;
      beat_out = 0;
    end
  endfunction

  always @(posedge clk) begin
    if (!rst && reset_seen) begin
      if ($isunknown({fec_ready, seq_ready, syn_valid, pay_valid, seq_done})) begin
        fail("a handshake output is unknown");
      end
      if (syn_valid) begin
        output_beat();
      end else begin
        if ({syn_data, syn_frame, syn_subcarrier} !== '0) begin
          fail("syn_data, syn_frame or syn_subcarrier not 0 while syn_valid is 0");
        end
        if (seq_done !== 1'b0) begin
          fail("seq_done without an output beat");
        end
        if (window_open) begin
          fail($sformatf("syn_valid low %0d beats into the steady-state window", window_beats));
        end
      end
    end
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  // Outputs after an edge that sampled rst are at rest, and fec_ready rises
  // soon after the release.
  always @(posedge clk) begin
    if (rst_last) begin
      if ({fec_ready, seq_ready, syn_valid, pay_valid, seq_done} !== '0) begin
        fail("handshake outputs active after an edge in reset");
      end
      if ({syn_data, syn_frame, syn_subcarrier} !== '0) begin
        fail("syn_data, syn_frame or syn_subcarrier not 0 after an edge in reset");
      end
    end
    if (rst_last && !rst) begin
      release_cycle = cycle;
      ready_seen    = 1'b0;
    end
    if (!rst && !ready_seen) begin
      if (fec_ready === 1'b1) begin
        ready_seen = 1'b1;
      end else if (cycle - release_cycle > READY_LIMIT) begin
        fail($sformatf("fec_ready still 0 %0d cycles after the reset", cycle - release_cycle));
      end
    end
    if (rst) begin
      reset_seen = 1'b1;
    end
    rst_last = rst;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  task automatic traffic(int frames, int fec, int seq, int stall);
    fec_percent     = fec;
    seq_percent     = seq;
    stall_percent   = stall;
    frames_to_issue = frames;
  endtask

  task automatic drain(string phase);
    int waited;
    waited = 0;
    while ((frames_to_issue > 0 || frame_out < frames_issued) && waited < DRAIN_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= DRAIN_LIMIT) begin
      fail($sformatf("%s: %0d of %0d frames out after %0d cycles", phase, frame_out, frames_issued, waited));
    end
    repeat (20) @(negedge clk);
    $display("%s: %0d frames since the reset, cycle %0d", phase, frames_issued, cycle);
  endtask

  task automatic set_gains(logic [63:0] gains);
    @(negedge clk);
    cfg_gain = gains;
    gain_history.push_back(gains);
    gain_history_frame.push_back(frames_issued);
    repeat (2) @(negedge clk);
  endtask

  task automatic core_reset(int length);
    @(negedge clk);
    rst = 1'b1;
    frames_to_issue = 0;
    repeat (length) @(negedge clk);
    rst = 1'b0;
  endtask

  function automatic logic [63:0] random_gains();
    return {$urandom, $urandom};
  endfunction

  // Gains of 8 to 145 give every amplitude and sign its own level, so a
  // wrong amplitude or sign always shows.
  function automatic logic [63:0] telling_gains();
    logic [63:0] gains;
    for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
      gains[8*subcarrier +: 8] = 8'($urandom_range(8, 145));
    end
    return gains;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // k at the word and row edges, then random k with stalls and gains
  task automatic run_edges();
    k_list = '{0, 1, 2, 20, 21, 22, 41, 42, 43, 62, 63, 64, 65, 84, 104, 105, 106, 125, 126, 127,
               128, 146, 147, 148, 189, 200, 231, 232, 244, 245, 0, 0, 245, 1};
    traffic(k_list.size(), 100, 100, 0);
    drain("edges of k");

    set_gains({8'd255, 8'd0, 8'd1, 8'd37, 8'd8, 8'd128, 8'd19, 8'd200});
    traffic(200, 60, 50, 10);
    drain("random k with stalls");

    traffic(200, 90, 80, 5);
    for (int change = 0; change < 6; change++) begin
      repeat ($urandom_range(1, 200)) @(negedge clk);
      set_gains(random_gains());
    end
    drain("gain writes in traffic");
  endtask

  // Engines held until the hub stops at four frames each, then released
  // with the time from each last beat to the start word that it frees
  // watched, then engines slow enough that every credit is in use.
  task automatic run_credits();
    int waited;

    engines_held = 1'b1;
    k_low        = 0;
    k_high       = 21;
    traffic(CREDITS * ENGINES + 48, 100, 100, 0);
    waited = 0;
    while (frame_start_cycle.num() < CREDITS * ENGINES && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    repeat (300) @(negedge clk);
    if (frame_start_cycle.num() != CREDITS * ENGINES) begin
      fail($sformatf("%0d frames started with the engines held, expected %0d",
                     frame_start_cycle.num(), CREDITS * ENGINES));
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      if (frames_held[engine] != CREDITS) begin
        fail($sformatf("engine %0d holds %0d frames with the engines held", engine, frames_held[engine]));
      end
    end
    $display("engines held: %0d frames started, cycle %0d", frame_start_cycle.num(), cycle);

    credit_watch = 1'b1;
    engines_held = 1'b0;
    drain("engines released");
    credit_watch = 1'b0;
    if (credit_frames < 32) begin
      fail($sformatf("only %0d frames waited on a credit alone", credit_frames));
    end
    $display("credit return: %0d frames, start word at most %0d cycles after the last beat",
             credit_frames, credit_delay_max);

    k_low  = 0;
    k_high = K_MAX;
    traffic(240, 100, 100, 70);
    drain("slow engines");
  endtask

  // Each frame's input held inside its high sign half, then each frame's
  // amplitudes held until the frames before it are out, then engines that
  // start late. The first two take 72 frames, so that every slot of every
  // cluster has a turn.
  task automatic run_late();
    fec_within_frames = 1'b1;
    k_sign_aligned    = 1'b1;
    traffic(72, 100, 100, 0);
    drain("signs held");
    k_sign_aligned    = 1'b0;
    fec_within_frames = 1'b0;

    engines_in_turn = 1'b1;
    late_max        = 20;
    set_gains(telling_gains());
    traffic(72, 100, 100, 0);
    drain("amplitudes in turn");
    engines_in_turn = 1'b0;

    late_max = 300;
    set_gains(telling_gains());
    traffic(200, 100, 100, 0);
    drain("late engines");
    late_max = 0;
  endtask

  // Resets in traffic, sustained rate at k = 245, gain corners
  task automatic run_reset();
    int base;
    int cycles;

    for (int round = 0; round < 5; round++) begin
      traffic(400, 80, 80, 5);
      repeat ($urandom_range(20, 800)) @(negedge clk);
      core_reset($urandom_range(1, 6));
      resets_in_traffic++;
      set_gains(telling_gains());
      traffic(24, 80, 80, 5);
      drain($sformatf("reset in traffic %0d", round));
    end

    core_reset(2);
    set_gains({8{8'h08}});
    k_fixed = K_MAX;
    traffic(100, 100, 100, 0);
    drain("sustained k = 245");
    cycles = frame_end_cycle[90] - frame_end_cycle[20];
    if (cycles != 70 * 8) begin
      fail($sformatf("70 frames at k = 245 took %0d cycles, not %0d", cycles, 70 * 8));
    end
    k_fixed = -1;

    core_reset(3);
    set_gains({8'd0, 8'd1, 8'd7, 8'd8, 8'd36, 8'd37, 8'd127, 8'd255});
    traffic(40, 100, 100, 0);
    drain("gain corners");
  endtask

  // The bank's workload at full rate, with input and descriptors offered in
  // every cycle and every engine giving one amplitude a cycle
  task automatic run_workload();
    logic [63:0] gains;
    real         levels_per_cycle;

    for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
      gains[8*subcarrier +: 8] = 8'(WORKLOAD_GAIN[subcarrier]);
    end
    set_gains(gains);

    workload_mix = 1'b1;
    k_fixed      = WORKLOAD_K;
    credit_watch = 1'b1;
    window_first = WORKLOAD_WARMUP;
    window_last  = WORKLOAD_WARMUP + WORKLOAD_WINDOW;
    traffic(WORKLOAD_FRAMES, 100, 100, 0);
    drain("workload");
    credit_watch = 1'b0;
    k_fixed      = -1;
    workload_mix = 1'b0;

    levels_per_cycle = real'(16 * window_beats) / real'(window_cycles);
    $display("workload: frames %0d to %0d, %0d beats in %0d cycles, %0d frames waited on a credit alone",
             window_first, window_last, window_beats, window_cycles, credit_frames);
    $display("FIGURE levels_per_cycle %.3f", levels_per_cycle);
    $display("FIGURE workload_from_ns %.3f", window_from_ns);
    $display("FIGURE workload_to_ns %.3f", window_to_ns);
  endtask

  // Sparse input, sparse descriptors, random stalls
  task automatic run_random();
    set_gains(telling_gains());
    traffic(80, 15, 100, 0);
    drain("sparse input");
    traffic(80, 100, 20, 30);
    drain("sparse descriptors");
    late_max = 40;
    traffic(300, 70, 70, 20);
    drain("random traffic");
    late_max = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog at %0t", $time));
  end

  // The design's own assertions wait for the first reset to act, because
  // runs on netlists start from random register states.
  initial begin
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    clear_epoch();

    repeat (4) @(negedge clk);
    $asserton;
    rst = 1'b0;

    case (test_name)
      "edges":    run_edges();
      "credits":  run_credits();
      "late":     run_late();
      "reset":    run_reset();
      "random":   run_random();
      "workload": run_workload();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("test %s, seed %0d: %0d link words, %0d beats, %0d frames, at most %0d frames an engine, %0d sign holds, %0d resets in traffic",
             test_name, seed, words_checked, beats_checked, frames_delivered, held_max, sign_holds, resets_in_traffic);
    if (words_checked == 0 || beats_checked == 0) begin
      fail("nothing checked");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
