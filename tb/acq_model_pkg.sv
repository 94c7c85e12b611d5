package acq_model_pkg;

  import acq_pkg::*;
  import acq_test_codes_pkg::*;

  localparam int BINS = LANES * BEATS;
  localparam int BEATS_PER_INTERVAL = BEATS * BLOCKS;
  localparam int KEY_EMPTY = -(1 << (KEY_BITS - 1));
  localparam int CONFIG_RESET = 32'h0000_0200;

  // data channel secondary codes, chip 0 is the leftmost hex digit's top bit
  localparam logic [19:0] CS20 = 20'h842E9;
  localparam logic [3:0] CS4 = 4'hE;

  class acq_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
      if (state == 0) begin
        state = 32'h1;
      end
      repeat (4) begin
        void'(next());
      end
    endfunction

    // xorshift32
    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < 32'(percent);
    endfunction
  endclass

  class acq_config;
    int phase0 = 0;
    int intervals = 2;
    int coh_shift = 0;
    int diff_shift = 0;
    bit [31:0] tag = '0;
    bit [99:0] pilot_a = '0;
    bit [99:0] pilot_b = '0;
    bit [511:0] symbols = '0;

    function acq_config copy();
      acq_config other = new();
      other.phase0 = phase0;
      other.intervals = intervals;
      other.coh_shift = coh_shift;
      other.diff_shift = diff_shift;
      other.tag = tag;
      other.pilot_a = pilot_a;
      other.pilot_b = pilot_b;
      other.symbols = symbols;
      return other;
    endfunction

    function bit [31:0] config_word();
      bit [31:0] word = '0;
      word[6:0] = 7'(phase0);
      word[14:8] = 7'(intervals);
      word[19:16] = 4'(coh_shift);
      word[23:20] = 4'(diff_shift);
      return word;
    endfunction

    function void set_config_word(bit [31:0] word);
      phase0 = int'(word[6:0]);
      intervals = int'(word[14:8]);
      coh_shift = int'(word[19:16]);
      diff_shift = int'(word[23:20]);
    endfunction

    // chip c is bit c mod 32 of word c / 32, word 3 holds chips 96 to 99
    function bit [31:0] pilot_word(int sideband, int index);
      bit [127:0] code = '0;
      code[99:0] = sideband == 0 ? pilot_a : pilot_b;
      return code[32*index +: 32];
    endfunction

    function void set_pilot_word(int sideband, int index, bit [31:0] word);
      bit [127:0] code = '0;
      code[99:0] = sideband == 0 ? pilot_a : pilot_b;
      code[32*index +: 32] = word;
      if (sideband == 0) begin
        pilot_a = code[99:0];
      end else begin
        pilot_b = code[99:0];
      end
    endfunction

    function bit [31:0] symbol_word(int index);
      return symbols[32*index +: 32];
    endfunction

    function void set_symbol_word(int index, bit [31:0] word);
      symbols[32*index +: 32] = word;
    endfunction
  endclass

  // generated test codes, one per satellite and sideband
  function automatic bit [99:0] test_pilot_code(int satellite, int sideband);
    if (satellite < 0 || satellite >= TEST_SATELLITES || sideband < 0 || sideband > 1) begin
      $fatal(1, "no test code for satellite %0d sideband %0d", satellite, sideband);
    end
    return TEST_CODES[sideband][satellite];
  endfunction

  function automatic bit cs20_chip(int chip);
    return CS20[19 - chip];
  endfunction

  function automatic bit cs4_chip(int chip);
    return CS4[3 - chip];
  endfunction

  function automatic bit [5:0] block_signs(acq_config cfg, int block_index);
    int chip = cfg.phase0 + block_index;
    int symbol_a = ((cfg.phase0 % 20) + block_index) / 20;
    int symbol_b = ((cfg.phase0 % 4) + block_index) / 4;
    bit data_a = cs20_chip(chip % 20) ^ cfg.symbols[symbol_a];
    bit data_b = cs4_chip(chip % 4) ^ cfg.symbols[128 + symbol_b];
    bit [5:0] signs;
    signs[SIGN_PILOT_A] = cfg.pilot_a[chip % 100];
    signs[SIGN_PILOT_B] = cfg.pilot_b[chip % 100];
    signs[SIGN_DATA_A_H0] = data_a;
    signs[SIGN_DATA_A_H1] = data_a ^ symbol_a[0];
    signs[SIGN_DATA_B_H0] = data_b;
    signs[SIGN_DATA_B_H1] = data_b ^ symbol_b[0];
    return signs;
  endfunction

  function automatic int round8(int value, int shift);
    int rounded = shift == 0 ? value : (value + (1 << (shift - 1))) >>> shift;
    if (rounded > 127) begin
      return 127;
    end
    if (rounded < -127) begin
      return -127;
    end
    return rounded;
  endfunction

  function automatic int sat16(int value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic int slot_byte(bit [63:0] slot, int index);
    return int'($signed(slot[8*index +: 8]));
  endfunction

  function automatic bit [63:0] report_beat(int key, bit hyp, int bin, int rank, bit [31:0] tag);
    bit [63:0] beat = '0;
    beat[17:0] = 18'(key);
    beat[18] = hyp;
    beat[27:19] = 9'(bin);
    beat[30:28] = 3'(rank);
    beat[31] = rank == LIST_DEPTH - 1;
    beat[63:32] = tag;
    return beat;
  endfunction

  function automatic string beat_text(bit [63:0] beat);
    return $sformatf("rank %0d bin %0d hyp %0d key %0d last %0d tag %08h", beat[30:28], beat[27:19],
                     beat[18], $signed(beat[17:0]), beat[31], beat[63:32]);
  endfunction

  class acq_model;
    acq_config cfg;
    int beat;
    int block;
    int interval;
    int beats_taken;
    bit active;
    bit done;
    bit [5:0] signs;

    int cur_i[BINS][2][2];
    int cur_q[BINS][2][2];
    int prev_i[BINS][2][2];
    int prev_q[BINS][2][2];
    int diff[BINS][2][2];
    int metric[BINS];
    bit metric_hyp[BINS];

    int list_key[LANES][LIST_DEPTH];
    int list_bin[LANES][LIST_DEPTH];
    bit list_hyp[LANES][LIST_DEPTH];
    bit [63:0] report[LIST_DEPTH];
    string failure;

    function void start(acq_config pass_config);
      cfg = pass_config.copy();
      beat = 0;
      block = 0;
      interval = 0;
      beats_taken = 0;
      active = 1;
      done = 0;
      failure = "";
      for (int lane = 0; lane < LANES; lane++) begin
        for (int entry = 0; entry < LIST_DEPTH; entry++) begin
          list_key[lane][entry] = KEY_EMPTY;
          list_bin[lane][entry] = 0;
          list_hyp[lane][entry] = 0;
        end
      end
    endfunction

    function void drop();
      active = 0;
      done = 0;
    endfunction

    function int total_beats();
      return cfg == null ? 0 : BEATS_PER_INTERVAL * cfg.intervals;
    endfunction

    function void accept(bit [255:0] data);
      if (!active || done) begin
        return;
      end
      if (beat == 0) begin
        signs = block_signs(cfg, BLOCKS * interval + block);
      end

      for (int lane = 0; lane < LANES; lane++) begin
        accept_slot(LANES * beat + lane, lane, data[64*lane +: 64]);
      end

      beats_taken++;
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        block++;
        if (block == BLOCKS) begin
          block = 0;
          interval++;
          if (interval == cfg.intervals) begin
            merge();
            done = 1;
          end
        end
      end
    endfunction

    function void accept_slot(int bin, int lane, bit [63:0] slot);
      // wipe and coherent sum
      for (int side = 0; side < 2; side++) begin
        int data_i = slot_byte(slot, 4 * side);
        int data_q = slot_byte(slot, 4 * side + 1);
        int pilot_i = slot_byte(slot, 4 * side + 2);
        int pilot_q = slot_byte(slot, 4 * side + 3);
        int pilot_sign = signs[SIGN_PILOT_A + side] ? -1 : 1;
        for (int hyp = 0; hyp < 2; hyp++) begin
          int data_sign = signs[SIGN_DATA_A_H0 + 2 * side + hyp] ? -1 : 1;
          int wiped_i = data_sign * data_i + pilot_sign * pilot_q;
          int wiped_q = data_sign * data_q - pilot_sign * pilot_i;
          if (block == 0) begin
            cur_i[bin][side][hyp] = wiped_i;
            cur_q[bin][side][hyp] = wiped_q;
          end else begin
            cur_i[bin][side][hyp] += wiped_i;
            cur_q[bin][side][hyp] += wiped_q;
          end
        end
      end

      if (block != BLOCKS - 1) begin
        return;
      end

      // differential combination
      for (int side = 0; side < 2; side++) begin
        for (int hyp = 0; hyp < 2; hyp++) begin
          if (interval > 0) begin
            int product = round8(cur_i[bin][side][hyp], cfg.coh_shift) * round8(prev_i[bin][side][hyp], cfg.coh_shift)
                        + round8(cur_q[bin][side][hyp], cfg.coh_shift) * round8(prev_q[bin][side][hyp], cfg.coh_shift);
            int shifted = product >>> cfg.diff_shift;
            diff[bin][side][hyp] = interval == 1 ? shifted : sat16(diff[bin][side][hyp] + shifted);
          end
          prev_i[bin][side][hyp] = cur_i[bin][side][hyp];
          prev_q[bin][side][hyp] = cur_q[bin][side][hyp];
        end
      end

      if (interval == cfg.intervals - 1) begin
        insert(bin, lane);
      end
    endfunction

    function void insert(int bin, int lane);
      int metric0 = diff[bin][0][0] + diff[bin][1][0];
      int metric1 = diff[bin][0][1] + diff[bin][1][1];
      int key = metric1 > metric0 ? metric1 : metric0;
      bit hyp = metric1 > metric0;
      int position = 0;
      metric[bin] = key;
      metric_hyp[bin] = hyp;
      while (position < LIST_DEPTH && list_key[lane][position] >= key) begin
        position++;
      end
      if (position == LIST_DEPTH) begin
        return;
      end
      for (int entry = LIST_DEPTH - 1; entry > position; entry--) begin
        list_key[lane][entry] = list_key[lane][entry - 1];
        list_bin[lane][entry] = list_bin[lane][entry - 1];
        list_hyp[lane][entry] = list_hyp[lane][entry - 1];
      end
      list_key[lane][position] = key;
      list_bin[lane][position] = bin;
      list_hyp[lane][position] = hyp;
    endfunction

    function void merge();
      int head[LANES];
      bit taken[BINS];
      for (int lane = 0; lane < LANES; lane++) begin
        head[lane] = 0;
      end
      for (int rank = 0; rank < LIST_DEPTH; rank++) begin
        int best = -1;
        for (int lane = 0; lane < LANES; lane++) begin
          if (head[lane] < LIST_DEPTH) begin
            if (best < 0 || list_key[lane][head[lane]] > list_key[best][head[best]]
                || (list_key[lane][head[lane]] == list_key[best][head[best]]
                    && list_bin[lane][head[lane]] < list_bin[best][head[best]])) begin
              best = lane;
            end
          end
        end
        report[rank] = report_beat(list_key[best][head[best]], list_hyp[best][head[best]],
                                   list_bin[best][head[best]], rank, cfg.tag);
        head[best]++;
      end

      // the lists and merge must agree with a plain sort of every bin
      for (int bin = 0; bin < BINS; bin++) begin
        taken[bin] = 0;
      end
      for (int rank = 0; rank < LIST_DEPTH; rank++) begin
        int best = -1;
        for (int bin = 0; bin < BINS; bin++) begin
          if (!taken[bin] && (best < 0 || metric[bin] > metric[best])) begin
            best = bin;
          end
        end
        taken[best] = 1;
        if (report[rank] != report_beat(metric[best], metric_hyp[best], best, rank, cfg.tag)) begin
          failure = $sformatf("lane lists give %s, a full sort gives bin %0d key %0d", beat_text(report[rank]),
                              best, metric[best]);
        end
      end
    endfunction

    function bit holds_bin(int bin);
      for (int rank = 0; rank < LIST_DEPTH; rank++) begin
        if (int'(report[rank][27:19]) == bin) begin
          return 1;
        end
      end
      return 0;
    endfunction
  endclass

  // synthetic correlator output: noise plus satellite bins built from the true signs
  class acq_stimulus;
    acq_config truth;
    acq_random random;
    int noise;
    int signal_i[BINS];
    int signal_q[BINS];
    bit transitions_a[BINS];
    bit transitions_b[BINS];
    bit silent_a[BINS];
    bit silent_b[BINS];
    bit alternate[BINS];
    bit pilot_only[BINS];
    bit fixed[BINS];
    int fixed_value[BINS];
    bit exact[BINS];
    int exact_i[BINS];
    int exact_q[BINS];
    int noise_first_beat;
    int noise_last_beat;

    function new(acq_config satellite, int seed, int noise_amplitude);
      truth = satellite.copy();
      random = new(32'(seed));
      noise = noise_amplitude;
      noise_first_beat = 0;
      noise_last_beat = BEATS - 1;
      for (int bin = 0; bin < BINS; bin++) begin
        signal_i[bin] = 0;
        signal_q[bin] = 0;
        transitions_a[bin] = 0;
        transitions_b[bin] = 0;
        silent_a[bin] = 0;
        silent_b[bin] = 0;
        alternate[bin] = 0;
        pilot_only[bin] = 0;
        fixed[bin] = 0;
        fixed_value[bin] = 0;
        exact[bin] = 0;
        exact_i[bin] = 0;
        exact_q[bin] = 0;
      end
    endfunction

    // a sideband with transitions sends the data that hypothesis 1 assumes, a change against the
    // assistance at each of its symbol boundaries
    function void add_signal(int bin, int amplitude_i, int amplitude_q, bit with_transitions_a = 0,
                             bit with_transitions_b = 0, bit flip_each_interval = 0, bit no_data = 0);
      signal_i[bin] = amplitude_i;
      signal_q[bin] = amplitude_q;
      transitions_a[bin] = with_transitions_a;
      transitions_b[bin] = with_transitions_b;
      alternate[bin] = flip_each_interval;
      pilot_only[bin] = no_data;
    endfunction

    function void silence(int bin, int side);
      if (side == 0) begin
        silent_a[bin] = 1;
      end else begin
        silent_b[bin] = 1;
      end
    endfunction

    function void fill(int bin, int value);
      fixed[bin] = 1;
      fixed_value[bin] = value;
    endfunction

    // every interval's hypothesis 0 sums of both sidebands come to exactly sum_i and sum_q
    function void set_sums(int bin, int sum_i, int sum_q);
      exact[bin] = 1;
      exact_i[bin] = sum_i;
      exact_q[bin] = sum_q;
    endfunction

    // share of a sum carried by one block, so that 20 blocks add up to it exactly
    function int block_share(int sum, int block);
      int base = sum / BLOCKS;
      int rest = sum - BLOCKS * base;
      if (block < (rest < 0 ? -rest : rest)) begin
        return base + (rest < 0 ? -1 : 1);
      end
      return base;
    endfunction

    function bit [255:0] beat_data(int index);
      int beat = index % BEATS;
      int block_index = index / BEATS;
      int interval = block_index / BLOCKS;
      bit [5:0] signs = block_signs(truth, block_index);
      bit [255:0] data;
      for (int slot = 0; slot < 4; slot++) begin
        int bin = LANES * beat + slot;
        bit in_window = beat >= noise_first_beat && beat <= noise_last_beat;
        int level = in_window ? noise : 0;
        for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
          data[64*slot + 8*lane_byte +: 8] = 8'(random.range(-level, level));
        end
        if (slot >= LANES) begin
          data[64*slot +: 64] = {random.next(), random.next()};
        end else if (fixed[bin]) begin
          for (int lane_byte = 0; lane_byte < 8; lane_byte++) begin
            data[64*slot + 8*lane_byte +: 8] = 8'(fixed_value[bin]);
          end
        end else if (exact[bin]) begin
          add_exact(data, slot, signs, block_share(exact_i[bin], block_index % BLOCKS),
                    block_share(exact_q[bin], block_index % BLOCKS));
        end else if (signal_i[bin] != 0 || signal_q[bin] != 0) begin
          int polarity = alternate[bin] && interval % 2 == 1 ? -1 : 1;
          int vector_i = polarity * signal_i[bin];
          int vector_q = polarity * signal_q[bin];
          for (int side = 0; side < 2; side++) begin
            int hyp = side == 0 ? transitions_a[bin] : transitions_b[bin];
            int data_sign = signs[SIGN_DATA_A_H0 + 2 * side + hyp] ? -1 : 1;
            int pilot_sign = signs[SIGN_PILOT_A + side] ? -1 : 1;
            if (side == 0 ? silent_a[bin] : silent_b[bin]) begin
              continue;
            end
            if (!pilot_only[bin]) begin
              add_byte(data, slot, 4 * side, data_sign * vector_i);
              add_byte(data, slot, 4 * side + 1, data_sign * vector_q);
            end
            add_byte(data, slot, 4 * side + 2, -pilot_sign * vector_q);
            add_byte(data, slot, 4 * side + 3, pilot_sign * vector_i);
          end
        end
      end
      return data;
    endfunction

    // up to 127 a block is carried by the pilot alone, so both hypotheses see it; a larger share is
    // split with the data channel, and hypothesis 1 sees only the difference in blocks of odd symbols
    function void add_exact(ref bit [255:0] data, input int slot, input bit [5:0] signs, input int share_i,
                            input int share_q);
      bit wide = share_i > 127 || share_i < -127 || share_q > 127 || share_q < -127;
      int data_i = wide ? share_i / 2 : 0;
      int data_q = wide ? share_q / 2 : 0;
      for (int side = 0; side < 2; side++) begin
        int data_sign = signs[SIGN_DATA_A_H0 + 2 * side] ? -1 : 1;
        int pilot_sign = signs[SIGN_PILOT_A + side] ? -1 : 1;
        data[64*slot + 32*side +: 32] = '0;
        add_byte(data, slot, 4 * side, data_sign * data_i);
        add_byte(data, slot, 4 * side + 1, data_sign * data_q);
        add_byte(data, slot, 4 * side + 2, -pilot_sign * (share_q - data_q));
        add_byte(data, slot, 4 * side + 3, pilot_sign * (share_i - data_i));
      end
    endfunction

    function void add_byte(ref bit [255:0] data, input int slot, input int index, input int value);
      int sum = int'($signed(data[64*slot + 8*index +: 8])) + value;
      if (sum > 127) begin
        sum = 127;
      end
      if (sum < -128) begin
        sum = -128;
      end
      data[64*slot + 8*index +: 8] = 8'(sum);
    endfunction
  endclass

  function automatic acq_config satellite_config(int satellite, int phase0, int intervals, int coh_shift,
                                                 int diff_shift, int seed);
    acq_config cfg = new();
    acq_random random = new(32'(seed));
    cfg.phase0 = phase0;
    cfg.intervals = intervals;
    cfg.coh_shift = coh_shift;
    cfg.diff_shift = diff_shift;
    cfg.tag = random.next();
    cfg.pilot_a = test_pilot_code(satellite, 0);
    cfg.pilot_b = test_pilot_code(satellite, 1);
    for (int word = 0; word < 16; word++) begin
      cfg.symbols[32*word +: 32] = random.next();
    end
    return cfg;
  endfunction

  function automatic int run_model_pass(acq_config cfg, acq_stimulus stimulus, output bit [63:0] report[LIST_DEPTH]);
    acq_model model = new();
    model.start(cfg);
    for (int index = 0; index < model.total_beats(); index++) begin
      model.accept(stimulus.beat_data(index));
    end
    report = model.report;
    return int'($signed(model.report[0][17:0]));
  endfunction

  // a pass run at a wrong code phase must peak lower than one at the right phase, because a
  // 20 ms interval correlates only part of the pilot code ("Galileo E5 Signal Acquisition using
  // Intermediate Coherent Integration Time", sections 2.4 and 3.3)
  function automatic string code_phase_check(output int right_peak, output int wrong_peak);
    int offsets[4] = '{1, 7, 20, 50};
    bit [63:0] report[LIST_DEPTH];
    acq_config truth = satellite_config(11, 37, 2, 4, 2, 5);
    acq_stimulus stimulus = new(truth, 77, 24);
    stimulus.add_signal(301, 18, 12);
    right_peak = run_model_pass(truth, stimulus, report);
    if (int'(report[0][27:19]) != 301) begin
      return $sformatf("right phase reports bin %0d at rank 0, not the signal bin 301", report[0][27:19]);
    end
    wrong_peak = KEY_EMPTY;
    foreach (offsets[index]) begin
      acq_config guess = truth.copy();
      int peak;
      guess.phase0 = (truth.phase0 + offsets[index]) % 100;
      stimulus = new(truth, 77, 24);
      stimulus.add_signal(301, 18, 12);
      peak = run_model_pass(guess, stimulus, report);
      if (peak > wrong_peak) begin
        wrong_peak = peak;
      end
    end
    if (wrong_peak >= right_peak) begin
      return $sformatf("wrong code phase peaks at %0d, right phase at %0d", wrong_peak, right_peak);
    end
    return "";
  endfunction

endpackage
