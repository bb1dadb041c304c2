// ----------------------------------------------------------------------------
// rounding.svh : rounded output levels at gains with a fraction
// ----------------------------------------------------------------------------

// ============================================================================
// Settings
// ============================================================================

// Gains of subcarriers 0 to 7 in the two phases of the rounding run. Every
// gain of the first phase has a fraction. 252 to 255 put amplitude 0 at
// 31.5 to 31.875, 4 puts it at 0.5, and 204 puts amplitude 2 at 127.5,
// which rounds to 128 and must then be clamped to 127. Gains of 4 mod 8
// put every amplitude on a tie.
localparam int ROUNDING_GAINS [2][8] = '{
  '{252, 253, 254, 255,   4, 204,   3, 131},
  '{  0, 255,  12,   1,   5, 100,   7, 205}
};
localparam int ROUNDING_FRAMES = 48;

// Every gain from 0 to 255 once, eight a phase
localparam int SWEEP_PHASES = 32;
localparam int SWEEP_FRAMES = 16;

// Hand-worked levels: amplitude, sign, gain, level
localparam int ROUNDING_SPOTS [16][4] = '{
  '{0, 0,   4,    1},
  '{0, 1,   4,   -1},
  '{0, 0,   3,    0},
  '{0, 0, 252,   32},
  '{0, 1, 252,  -32},
  '{0, 0, 253,   32},
  '{0, 1, 254,  -32},
  '{0, 1, 255,  -32},
  '{1, 0, 255,   96},
  '{1, 0,  12,    5},
  '{2, 0, 204,  127},
  '{2, 1, 204, -127},
  '{3, 0, 205,  127},
  '{3, 1, 255, -127},
  '{3, 1,   0,    0},
  '{3, 1,   8,   -7}
};

// ============================================================================
// Level tally
// ============================================================================

// Delivered levels by gain, amplitude and sign
int level_tally [256][4][2];
bit tally_enabled  = 1'b0;
int frames_tallied = 0;

// A frame is tallied at the rising edge after its last beat, before the
// next frame's first beat replaces the model's amplitudes and signs.
always @(posedge clk) begin
  int choice;
  int gain;
  int comp_choice;
  if (tally_enabled && frames_total != frames_tallied) begin
    choice = 0;
    while (!current_alive[choice])
      choice++;
    gain = current_gains[choice % current_gains.size()];
    comp_choice = choice / current_gains.size();
    for (int index = 0; index < FRAME_AMPLITUDES; index++)
      level_tally[gain][int'(current_amplitudes[comp_choice][2 * index +: 2])][current_signs[index]]++;
    frames_tallied = frames_total;
  end
end

function automatic void start_tally();
  foreach (level_tally[gain, amplitude, sign])
    level_tally[gain][amplitude][sign] = 0;
  frames_tallied = frames_total;
  tally_enabled = 1'b1;
endfunction

// Every amplitude and sign at each gain
function automatic void check_tally(string name, int gains [$]);
  int levels;
  int ties;
  levels = 0;
  ties = 0;
  tally_enabled = 1'b0;
  foreach (gains[index])
    for (int amplitude = 0; amplitude < 4; amplitude++)
      for (int sign = 0; sign < 2; sign++) begin
        if (level_tally[gains[index]][amplitude][sign] == 0)
          bench_fail($sformatf("bench: no level of amplitude %0d, sign %0d at gain %0d reached the output",
                               amplitude, sign, gains[index]));
        levels += level_tally[gains[index]][amplitude][sign];
        if ((2 * amplitude + 1) * gains[index] % 8 == 4)
          ties += level_tally[gains[index]][amplitude][sign];
      end
  $display("%s: %0d levels checked at %0d gains, %0d of them on a tie", name, levels, gains.size(), ties);
endfunction

// ============================================================================
// Model levels
// ============================================================================

function automatic void check_spot_levels();
  logic [7:0] level;
  foreach (ROUNDING_SPOTS[index]) begin
    level = output_level(ROUNDING_SPOTS[index][0], ROUNDING_SPOTS[index][1] != 0, ROUNDING_SPOTS[index][2]);
    if (level !== 8'(ROUNDING_SPOTS[index][3]))
      bench_fail($sformatf("bench: model level %0d for amplitude %0d, sign %0d, gain %0d, rule gives %0d",
                           $signed(level), ROUNDING_SPOTS[index][0], ROUNDING_SPOTS[index][1],
                           ROUNDING_SPOTS[index][2], ROUNDING_SPOTS[index][3]));
  end
endfunction

// ============================================================================
// Runs: rounding and gain sweep
// ============================================================================

// Workload compositions at kmax, subcarriers in turn
task automatic program_rounding_traffic();
  composition_t composition;
  int schedule [$];
  for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
    composition = make_composition(WORKLOAD_COUNTS[subcarrier][0], WORKLOAD_COUNTS[subcarrier][1],
                                   WORKLOAD_COUNTS[subcarrier][2], WORKLOAD_COUNTS[subcarrier][3]);
    program_entry(8 * subcarrier + WORKLOAD_STEP[subcarrier], composition, payload_limit(composition));
    schedule.push_back(subcarrier);
  end
  program_schedule(schedule);
endtask

// Gains are written with traffic stopped, so every frame has one known gain.
task automatic run_gain_phase(int gains [8], int frames);
  for (int subcarrier = 0; subcarrier < 8; subcarrier++)
    program_subcarrier(subcarrier, WORKLOAD_STEP[subcarrier], gains[subcarrier]);
  for (int subcarrier = 0; subcarrier < 8; subcarrier++)
    check_register(ADDRESS_SC_CFG + 12'(subcarrier));
  stall_permille = random_range(0, 300);
  start_traffic();
  wait_delivered(delivered + frames);
  drain();
endtask

task automatic run_rounding();
  int gains [8];
  int tallied [$];

  check_spot_levels();
  program_rounding_traffic();
  start_tally();

  for (int phase = 0; phase < 2; phase++) begin
    gains = ROUNDING_GAINS[phase];
    run_gain_phase(gains, ROUNDING_FRAMES);
    foreach (gains[subcarrier])
      if (!(gains[subcarrier] inside {tallied}))
        tallied.push_back(gains[subcarrier]);
  end
  check_tally("rounding", tallied);
  check_register(ADDRESS_ID);
endtask

// Phase p gives subcarrier sc the gain 8p + (sc + p) mod 8, so every
// subcarrier meets every gain residue.
task automatic run_gain_sweep();
  int gains [8];
  int tallied [$];

  check_spot_levels();
  program_rounding_traffic();
  start_tally();

  for (int phase = 0; phase < SWEEP_PHASES; phase++) begin
    for (int subcarrier = 0; subcarrier < 8; subcarrier++) begin
      gains[subcarrier] = 8 * phase + (subcarrier + phase) % 8;
      tallied.push_back(gains[subcarrier]);
    end
    run_gain_phase(gains, SWEEP_FRAMES);
  end
  check_tally("gain sweep", tallied);
endtask
