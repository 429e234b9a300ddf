// Suita-FPV testbench stimulus

package fpv_stim_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import fpv_model_pkg::*;

  localparam real TWO_PI = 6.283185307179586;

  // Random source of a run, the same in every simulator
  class random_source;
    logic [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h2545_F491;
      if (state == 0) begin
        state = 32'h1234_5678;
      end
      repeat (8) begin
        void'(next());
      end
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(next() % 32'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // Sum of four uniforms, scaled to unit variance
    function real gaussian();
      real sum;
      sum = uniform() + uniform() + uniform() + uniform() - 2.0;
      return sum * 1.7320508075688772;
    endfunction
  endclass

  // One propagation path into one chain, phase in turns
  typedef struct {
    int  tap;
    real amplitude;
    real turns;
  } path_t;

  // What one chain receives during one segment
  class segment_channel;
    path_t paths[$];
    real noise;
    int clip_per_mille;

    function new();
      noise = 0.8;
      clip_per_mille = 0;
    endfunction

    function void add_path(int tap, real amplitude, real turns);
      path_t path;
      path.tap = tap;
      path.amplitude = amplitude;
      path.turns = turns;
      paths.push_back(path);
    endfunction
  endclass

  // Angle of a geometry table entry in units of a turn / 65536
  function automatic int angle_units(real sine);
    if (sine > 1.0) begin
      sine = 1.0;
    end
    if (sine < -1.0) begin
      sine = -1.0;
    end
    return int'($floor($asin(sine) * 65536.0 / TWO_PI + 0.5));
  endfunction

  // Geometry table: azimuth pairs at half a wavelength, elevation pairs at 0.375 wavelength
  function automatic logic [31:0] geometry_entry(int index);
    int step;
    logic [15:0] azimuth;
    logic [15:0] elevation;
    step = (index >= 128) ? index - 256 : index;
    azimuth = 16'(angle_units(real'(step) / 128.0));
    elevation = 16'(angle_units(real'(step) / 96.0));
    return {elevation, azimuth};
  endfunction

  // One round as the bench plans, drives and predicts it
  class round_plan;
    int id;
    round_params_t params;
    logic [31:0] signs[$];
    segment_channel channel [4][4];
    segment_channel extra [4][4];
    logic [47:0] words [4][$];
    bit words_built;
    int offsets [4];
    int azimuth_step [4];
    int elevation_step [4];
    int first_tap [4][4];
    real first_turns [4][4];
    real early_turns [4][4];
    bit pulse_off [4][4];
    real amplitude;
    real noise;
    int clip_per_mille;

    logic [31:0] cir [4][4][TAPS];
    report_t reports [4][4];
    bit present [4][4];
    group_trace_t trace [4];
    bit table_write;
    bit issued;
    logic [63:0] verdict;
    logic [3:0] intended_reason;
    bit intent_given;

    bit intake_seen;
    bit signs_done;
    realtime signs_done_time;
    longint latency_mark [4];
    bit latency_seen [4];
    bit strobe_seen [4];
    longint strobe_cycle [4];
    int trigger_word;
    bit trigger_seen;

    function new(int round_id, round_params_t round_params, random_source rng);
      id = round_id;
      params = round_params;
      for (int w = 0; w < sign_words_per_round(int'(params.len)); w++) begin
        signs.push_back(rng.next());
      end
      words_built = 0;
      amplitude = 24.0;
      noise = 0.8;
      clip_per_mille = 0;
      for (int c = 0; c < 4; c++) begin
        offsets[c] = 0;
        azimuth_step[c] = 0;
        elevation_step[c] = 0;
        latency_seen[c] = 0;
        strobe_seen[c] = 0;
        latency_mark[c] = 0;
        strobe_cycle[c] = 0;
        for (int s = 0; s < 4; s++) begin
          channel[c][s] = new();
          extra[c][s] = new();
          present[s][c] = 1;
          first_tap[c][s] = 40;
          first_turns[c][s] = 0.0;
          early_turns[c][s] = 0.0;
          pulse_off[c][s] = 0;
        end
      end
      table_write = 0;
      issued = 0;
      verdict = '0;
      intended_reason = REASON_ACCEPT;
      intent_given = 0;
      intake_seen = 0;
      signs_done = 0;
      signs_done_time = 0;
      trigger_word = -1;
      trigger_seen = 0;
    endfunction

    function int len();
      return int'(params.len);
    endfunction

    function void intend(logic [3:0] reason);
      intended_reason = reason;
      intent_given = 1;
    endfunction

    // Phase of chain c in segment s for the segment's pair steps, in turns
    function real chain_turns(int c, int s, real base);
      real azimuth;
      real elevation;
      azimuth = (real'(azimuth_step[s]) + 0.5) / 256.0;
      elevation = (real'(elevation_step[s]) + 0.5) / 256.0;
      return base - real'(c % 2) * azimuth - real'(c / 2) * elevation + real'(offsets[c]) / 4096.0;
    endfunction

    // Put chain 0 at the given phase in segment s and every other chain where the geometry puts it
    function void set_phases(int s, real chain0_turns);
      real base;
      base = chain0_turns - real'(offsets[0]) / 4096.0;
      for (int c = 0; c < 4; c++) begin
        first_turns[c][s] = chain_turns(c, s, base);
      end
    endfunction

    // A first path at tap e on every chain and segment, with reflections behind it
    function void plan_clean(int e, int az_step, int el_step, real path_amplitude, real path_noise,
                             int reflections, random_source rng);
      amplitude = path_amplitude;
      noise = path_noise;
      for (int s = 0; s < 4; s++) begin
        azimuth_step[s] = az_step;
        elevation_step[s] = el_step;
        for (int c = 0; c < 4; c++) begin
          first_tap[c][s] = e;
          extra[c][s].paths.delete();
        end
        set_phases(s, rng.uniform());
        for (int k = 0; k < reflections; k++) begin
          int tap;
          real strength;
          tap = e + 8 * rng.range(1, 5) + rng.range(2, 5);
          strength = amplitude * (0.25 + 0.3 * rng.uniform());
          for (int c = 0; c < 4; c++) begin
            if (tap < TAPS) begin
              extra[c][s].add_path(tap, strength, rng.uniform());
            end
          end
        end
      end
    endfunction

    // Paths of every chain and segment from the plan
    function void compose();
      real shape [4];
      shape = '{0.2, 0.35, 1.0, 0.6};
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++) begin
          channel[c][s].paths.delete();
          channel[c][s].noise = noise;
          channel[c][s].clip_per_mille = clip_per_mille;
          if (!pulse_off[c][s]) begin
            for (int k = 0; k < 4; k++) begin
              if (first_tap[c][s] - 2 + k >= 0) begin
                channel[c][s].add_path(first_tap[c][s] - 2 + k, amplitude * shape[k],
                                       first_turns[c][s] + ((k == 1) ? early_turns[c][s] : 0.0));
              end
            end
          end
          foreach (extra[c][s].paths[n]) begin
            channel[c][s].paths.push_back(extra[c][s].paths[n]);
          end
        end
      end
    endfunction

    // Same signs and samples as another round
    function void copy_samples(round_plan other);
      signs = other.signs;
      for (int c = 0; c < 4; c++) begin
        words[c] = other.words[c];
      end
      words_built = 1;
    endfunction

    // Samples of every chain's round
    function void build_words(random_source rng);
      int per_segment;
      compose();
      per_segment = segment_words(len());
      for (int c = 0; c < 4; c++) begin
        words[c].delete();
        for (int s = 0; s < 4; s++) begin
          real re[];
          real im[];
          int chips;
          chips = 4 * per_segment;
          re = new[chips];
          im = new[chips];
          for (int k = 0; k < chips; k++) begin
            re[k] = channel[c][s].noise * rng.gaussian();
            im[k] = channel[c][s].noise * rng.gaussian();
          end
          foreach (channel[c][s].paths[n]) begin
            path_t path;
            real path_re;
            real path_im;
            path = channel[c][s].paths[n];
            path_re = path.amplitude * $cos(TWO_PI * path.turns);
            path_im = path.amplitude * $sin(TWO_PI * path.turns);
            for (int p = 0; p < 64 * len(); p++) begin
              int chip;
              int n_sign;
              chip = 8 * p + path.tap;
              n_sign = s * 64 * len() + p;
              if (signs[n_sign / 32][n_sign % 32]) begin
                re[chip] -= path_re;
                im[chip] -= path_im;
              end else begin
                re[chip] += path_re;
                im[chip] += path_im;
              end
            end
          end
          for (int w = 0; w < per_segment; w++) begin
            logic [47:0] word;
            for (int i = 0; i < 4; i++) begin
              int value_i;
              int value_q;
              value_i = quantize(re[4 * w + i]);
              value_q = quantize(im[4 * w + i]);
              if (channel[c][s].clip_per_mille > 0 && rng.below(1000) < channel[c][s].clip_per_mille) begin
                if (rng.below(2) == 0) begin
                  value_i = -32;
                end else begin
                  value_q = -32;
                end
              end
              word[12 * i + 6 +: 6] = 6'(value_i);
              word[12 * i +: 6] = 6'(value_q);
            end
            words[c].push_back(word);
          end
        end
      end
      words_built = 1;
    endfunction

    function int quantize(real value);
      int level;
      level = int'($floor(value + 0.5));
      if (level > 31) begin
        level = 31;
      end
      if (level < -32) begin
        level = -32;
      end
      return level;
    endfunction

    // Reports and verdict of the model
    function void predict(const ref logic [31:0] cal_table [256], const ref logic [31:0] geo_table [256]);
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++) begin
          logic [31:0] segment_cir [TAPS];
          correlate(words[c], signs, len(), s, segment_cir);
          cir[c][s] = segment_cir;
          reports[s][c] = first_path(segment_cir, params.nf_log2, params.nf_factor, params.peak_fraction);
        end
      end
      verdict = check_round(reports, present, params, cal_table, geo_table, table_write, issued, trace);
    endfunction

    // Verdict again after the bench learns which reports were lost
    function void repredict(const ref logic [31:0] cal_table [256], const ref logic [31:0] geo_table [256]);
      verdict = check_round(reports, present, params, cal_table, geo_table, table_write, issued, trace);
    endfunction

    function string describe();
      string text;
      text = $sformatf("round %0d (L %0d):", params.number, len());
      for (int s = 0; s < 4; s++) begin
        text = {text, $sformatf(" seg%0d", s)};
        for (int c = 0; c < 4; c++) begin
          text = {text, $sformatf(" c%0d:%0d/%0d/%0d", c, reports[s][c].code, reports[s][c].fp, present[s][c])};
        end
        if (trace[s].evaluated) begin
          text = {text, $sformatf(" [e %0d az %0d,%0d el %0d,%0d early %0d,%0d]", trace[s].e,
                                  $signed(trace[s].ang_az_e), $signed(trace[s].ang_az2_e),
                                  $signed(trace[s].ang_el_e), $signed(trace[s].ang_el2_e),
                                  $signed(trace[s].ang_az_early), $signed(trace[s].ang_el_early))};
        end
      end
      return text;
    endfunction
  endclass

  // Taps of a round placed to the unit: each set tap gets its CIR value exactly, without noise
  class tap_design;
    int sum_i [4][4][TAPS];
    int sum_q [4][4][TAPS];

    function new();
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++) begin
          for (int t = 0; t < TAPS; t++) begin
            sum_i[c][s][t] = 0;
            sum_q[c][s][t] = 0;
          end
        end
      end
    endfunction

    // Aim the accumulators between two CIR steps, so that dropping bits 1:0 gives the value
    function void set_tap(int c, int s, int t, int value_i, int value_q);
      sum_i[c][s][t] = 4 * value_i + 2;
      sum_q[c][s][t] = 4 * value_q + 2;
    endfunction

    // Split a sum over the pulses of a segment, the first pulses taking the remainder
    function int pulse_share(int sum, int pulses, int p);
      int share;
      int rest;
      share = sum / pulses;
      rest = sum - share * pulses;
      if (rest > 0 && p < rest) begin
        return share + 1;
      end
      if (rest < 0 && p < -rest) begin
        return share - 1;
      end
      return share;
    endfunction

    // Samples of every chain's round. Each tap's share rides on its pulse's sign, so the tap sums to the
    // value. Set taps must lie within eight of each other, apart from taps that no other set tap meets
    // modulo 8, because a chip then feeds one set tap only.
    function void build(round_plan plan);
      int pulses;
      int per_segment;
      pulses = 64 * plan.len();
      per_segment = segment_words(plan.len());
      for (int c = 0; c < 4; c++) begin
        plan.words[c].delete();
        for (int s = 0; s < 4; s++) begin
          int chip_i[];
          int chip_q[];
          chip_i = new[4 * per_segment];
          chip_q = new[4 * per_segment];
          foreach (chip_i[k]) begin
            chip_i[k] = 0;
            chip_q[k] = 0;
          end
          for (int t = 0; t < TAPS; t++) begin
            if (sum_i[c][s][t] != 0 || sum_q[c][s][t] != 0) begin
              for (int p = 0; p < pulses; p++) begin
                int n_sign;
                int weight;
                n_sign = s * pulses + p;
                weight = plan.signs[n_sign / 32][n_sign % 32] ? -1 : 1;
                chip_i[8 * p + t] += weight * pulse_share(sum_i[c][s][t], pulses, p);
                chip_q[8 * p + t] += weight * pulse_share(sum_q[c][s][t], pulses, p);
              end
            end
          end
          for (int w = 0; w < per_segment; w++) begin
            logic [47:0] word;
            for (int i = 0; i < 4; i++) begin
              word[12 * i + 6 +: 6] = 6'(chip_i[4 * w + i]);
              word[12 * i +: 6] = 6'(chip_q[4 * w + i]);
            end
            plan.words[c].push_back(word);
          end
        end
      end
      plan.words_built = 1;
    endfunction
  endclass

endpackage
