// ============================================================================
// demap_model_pkg.sv  Bit-exact reference model of the demapper
// ============================================================================

package demap_model_pkg;

  import demap_modcod_pkg::*;

  // Candidates of the design's default build
  localparam int     CANDIDATES     = 12;
  localparam int     SIDE_SLOTS     = (5 * CANDIDATES) / 16;
  localparam int     CENTRE_SLOTS   = CANDIDATES - 2 * SIDE_SLOTS;
  localparam int     LOOP_DISTANCE  = 7;
  localparam int     PADDED_BITS    = 64806;
  localparam int     FRAME_WORDS    = 2700;
  localparam int     WORD_LLRS      = 24;
  localparam longint RADIUS_MAX     = (64'd1 << 19) - 1;
  localparam longint DISTANCE_MAX   = (64'd1 << 20) - 1;
  localparam longint WINDOW_MAX     = (64'd1 << 18) - 1;
  localparam longint PHASE_MASK     = (64'd1 << 18) - 1;
  localparam int     NEVER_TRACKED  = 1 << 16;

  // ==========================================================================
  // Integer arithmetic
  // ==========================================================================

  function automatic longint modulo(longint value, longint base);
    longint result;
    result = value % base;
    if (result < 0)
      result += base;
    return result;
  endfunction

  function automatic longint as_signed(longint value, int width);
    longint half;
    half = 64'd1 << (width - 1);
    if (value >= half)
      return value - 2 * half;
    return value;
  endfunction

  function automatic longint min2(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  // ==========================================================================
  // Noise scale code
  // ==========================================================================

  function automatic int noise_exponent(int code);
    return (code >> 12) & 15;
  endfunction

  function automatic int noise_mantissa(int code);
    return code & 4095;
  endfunction

  // {15 - E, M}, which orders normalized codes by value
  function automatic int noise_key(int code);
    return ((15 - noise_exponent(code)) << 12) | noise_mantissa(code);
  endfunction

  function automatic bit noise_normal(int code);
    return noise_mantissa(code) >= 2048;
  endfunction

  // The code as the block samples it: M doubled and E raised until M has
  // its top bit, E reaches 15 or M is zero
  function automatic int noise_normalized(int code);
    int exponent;
    int mantissa;
    exponent = noise_exponent(code);
    mantissa = noise_mantissa(code);
    while (mantissa != 0 && mantissa < 2048 && exponent < 15) begin
      mantissa = 2 * mantissa;
      exponent++;
    end
    return (exponent << 12) | mantissa;
  endfunction

  // Key of the smallest normalized code whose value M * 2^-(7 + E) reaches
  // both 2^32 / (radius * gate) and 2^29 / (0.55 gate)^2, or of the largest
  // code where that lies above it. The mantissa bounds are
  // ceil(2^(39 + E) / (radius * gate)) and ceil(400 * 2^(36 + E) / (121 gate^2)).
  function automatic int track_threshold(longint radius, longint gate);
    longint bias;
    longint spread;
    longint mantissa;
    bias   = radius * gate;
    spread = 121 * gate * gate;
    for (int exponent = 15; exponent >= 0; exponent--) begin
      mantissa = 2048;
      if (((64'd1 << (39 + exponent)) + bias - 1) / bias > mantissa)
        mantissa = ((64'd1 << (39 + exponent)) + bias - 1) / bias;
      if ((400 * (64'd1 << (36 + exponent)) + spread - 1) / spread > mantissa)
        mantissa = (400 * (64'd1 << (36 + exponent)) + spread - 1) / spread;
      if (mantissa <= 4095)
        return noise_key((exponent << 12) | int'(mantissa));
    end
    return noise_key(16'h0FFF);
  endfunction

  // Key of the smallest normalized code at or above 2^17 / (1.35 R GATE_P)^2,
  // R in amplitude LSBs and GATE_P in radians, or of the largest code where
  // that lies above it. The bound is a double taken in the operation order of the
  // MODCOD generator, so that a bound lying on a code rounds the same way.
  function automatic int phase_threshold(longint radius, longint gate);
    real    spread;
    real    bound;
    real    scaled;
    longint mantissa;
    spread = 1.35 * real'(radius) / 64.0 * real'(gate) * 2.0 * 3.141592653589793 / 4096.0;
    bound  = 131072.0 / (spread * spread);
    for (int exponent = 15; exponent >= 0; exponent--) begin
      scaled   = $ceil(bound * real'(64'd1 << (7 + exponent)));
      mantissa = (scaled > 2048.0) ? longint'(scaled) : 2048;
      if (mantissa <= 4095)
        return noise_key((exponent << 12) | int'(mantissa));
    end
    return noise_key(16'h0FFF);
  endfunction

  function automatic longint atan_step(int i);
    case (i)
      0:       return 8192;
      1:       return 4836;
      2:       return 2555;
      3:       return 1297;
      4:       return 651;
      5:       return 326;
      6:       return 163;
      7:       return 81;
      8:       return 41;
      9:       return 20;
      10:      return 10;
      11:      return 5;
      12:      return 3;
      13:      return 1;
      14:      return 1;
      default: return 0;
    endcase
  endfunction

  // ==========================================================================
  // Constellation access
  // ==========================================================================

  function automatic int rings_of(int constellation);
    return int'(ring_count(3'(constellation)));
  endfunction

  function automatic int points_of(int constellation, int ring);
    return int'(ring_points(3'(constellation), 3'(ring)));
  endfunction

  function automatic longint radius_init(int constellation, int ring);
    return longint'(ring_radius(3'(constellation), 3'(ring)));
  endfunction

  function automatic int point_label(int constellation, int ring, int index);
    logic [19:0] entry;
    entry = point_entry(3'(constellation), 3'(ring), 6'(index));
    return int'(entry[19:12]);
  endfunction

  function automatic int point_phase(int constellation, int ring, int index);
    logic [19:0] entry;
    entry = point_entry(3'(constellation), 3'(ring), 6'(index));
    return int'(entry[11:0]);
  endfunction

  function automatic int column_of(modcod_t entry, int bit_index);
    logic [23:0] columns;
    columns = {entry.perm7, entry.perm6, entry.perm5, entry.perm4,
               entry.perm3, entry.perm2, entry.perm1, entry.perm0};
    return int'(columns[3 * bit_index +: 3]);
  endfunction

  // Codeword position of LLR bit_index of row
  function automatic int llr_position(modcod_t entry, int row, int bit_index);
    if (entry.bits == 2)
      return 2 * row + bit_index;
    return column_of(entry, bit_index) * int'(entry.frame_symbols) + row;
  endfunction

  // ==========================================================================
  // Polar front end
  // ==========================================================================

  function automatic void polar(input int sample_i, input int sample_q,
                                output int amplitude, output int theta);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;

    if (sample_i < 0) begin
      x = -4 * longint'(sample_i);
      y = -4 * longint'(sample_q);
      z = 32768;
    end else begin
      x = 4 * longint'(sample_i);
      y = 4 * longint'(sample_q);
      z = 0;
    end

    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = (z + atan_step(i)) & 65535;
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = (z - atan_step(i)) & 65535;
      end
      x = x_next;
      y = y_next;
    end

    amplitude = int'(min2(8191, (x + 2) >>> 2));
    theta     = int'(((z + 8) >>> 4) & 4095);
  endfunction

  // ==========================================================================
  // Expected frame
  // ==========================================================================

  class demap_frame;
    int         number;
    logic [7:0] code;
    modcod_t    entry;
    int         noise;
    int         clip;
    int         gain_radius;
    int         gain_phase;
    int         rows;
    int         captured;
    longint     first_edge;
    longint     first_word_edge;
    longint     last_edge;
    byte        llr [PADDED_BITS];

    function new();
      foreach (llr[position])
        llr[position] = 0;
    endfunction

    function logic [119:0] word(int index);
      logic [119:0] packed_word;
      packed_word = '0;
      for (int k = 0; k < WORD_LLRS; k++)
        packed_word[5 * k +: 5] = 5'(llr[WORD_LLRS * index + k]);
      return packed_word;
    endfunction
  endclass

  // ==========================================================================
  // Demapper model
  // ==========================================================================

  typedef struct {
    longint cycle;
    int     ring;
    int     last_ring;
    longint radius_step;
    longint phase_step;
  } tracker_update_t;

  class demap_model;

    // Tracker
    longint          radius [8];
    longint          correction [8];
    tracker_update_t in_flight [$];
    bit              epoch_open;
    int              epoch_constellation;

    // Frames
    demap_frame open_frame;
    demap_frame completed [$];
    int         next_number;

    // Last symbol of a supported frame: its LLRs by bit, its nearest
    // candidate's label and its candidate set
    int symbol_llr [8];
    int symbol_nearest;
    int symbol_label [CANDIDATES];
    bit symbol_valid [CANDIDATES];

    // Skips candidates and LLRs, for long runs that only watch the rings
    bit tracker_only;

    // Counters
    longint frames_truncated;
    longint frames_unsupported;
    longint symbols_ignored;

    // Tables
    int     sine [256];
    int     ring_total [8];
    int     ring_size [8][8];
    int     label_table [8][8][64];
    int     phase_table [8][8][64];
    int     pair_lower [8];
    longint gate_radius [8][8];
    longint gate_phase [8][8];
    int     track_key [8][8];
    int     phase_key [8][8];

    function new();
      tracker_only = 0;
      for (int k = 0; k < 256; k++)
        sine[k] = int'(4096.0 * $sin(3.14159265358979323846 * real'(8 * k + 4) / 4096.0));
      for (int c = 0; c < 8; c++) begin
        logic [3:0] pair;
        pair          = ring_pair(3'(c));
        pair_lower[c] = pair[3] ? int'(pair[2:0]) : -1;
        ring_total[c] = rings_of(c);
        for (int r = 0; r < 8; r++) begin
          ring_size[c][r] = points_of(c, r);
          for (int p = 0; p < 64; p++) begin
            label_table[c][r][p] = point_label(c, r, p);
            phase_table[c][r][p] = point_phase(c, r, p);
          end
        end
        radius_gates(c);
        phase_gates(c);
        for (int r = 0; r < 8; r++) begin
          track_key[c][r] = (ring_total[c] < 2 || r >= ring_total[c]) ? NEVER_TRACKED
                            : track_threshold(radius_init(c, r), gate_radius[c][r]);
          phase_key[c][r] = (ring_total[c] < 2 || r >= ring_total[c]) ? NEVER_TRACKED
                            : phase_threshold(radius_init(c, r), gate_phase[c][r]);
        end
        if (pair_lower[c] >= 0) begin
          if (track_key[c][pair_lower[c]] < track_key[c][pair_lower[c] + 1])
            track_key[c][pair_lower[c]] = track_key[c][pair_lower[c] + 1];
          track_key[c][pair_lower[c] + 1] = track_key[c][pair_lower[c]];
          if (phase_key[c][pair_lower[c]] < phase_key[c][pair_lower[c] + 1])
            phase_key[c][pair_lower[c]] = phase_key[c][pair_lower[c] + 1];
          phase_key[c][pair_lower[c] + 1] = phase_key[c][pair_lower[c]];
        end
      end
      reset();
    endfunction

    // A quarter of the smaller start-radius gap to the neighbouring levels,
    // a close pair being one level, and 2^19 for a ring with no neighbour
    function void radius_gates(int constellation);
      int     low;
      int     high;
      longint gap;
      for (int r = 0; r < 8; r++) begin
        gate_radius[constellation][r] = 0;
        if (r >= ring_total[constellation])
          continue;
        low  = r;
        high = r;
        if (pair_lower[constellation] >= 0 && (r == pair_lower[constellation] || r == pair_lower[constellation] + 1)) begin
          low  = pair_lower[constellation];
          high = pair_lower[constellation] + 1;
        end
        gap = -1;
        if (low > 0)
          gap = radius_init(constellation, low) - radius_init(constellation, low - 1);
        if (high < ring_total[constellation] - 1)
          if (gap < 0 || radius_init(constellation, high + 1) - radius_init(constellation, high) < gap)
            gap = radius_init(constellation, high + 1) - radius_init(constellation, high);
        gate_radius[constellation][r] = (gap < 0) ? (64'd1 << 19) : gap / 4;
      end
    endfunction

    // A quarter of the smallest phase gap between neighbouring points of
    // each ring, the points being listed in increasing phase
    function void phase_gates(int constellation);
      int count;
      int gap;
      int step;
      for (int r = 0; r < 8; r++) begin
        gate_phase[constellation][r] = 0;
        if (r >= ring_total[constellation])
          continue;
        count = ring_size[constellation][r];
        gap   = 4096;
        for (int p = 0; p < count; p++) begin
          step = (phase_table[constellation][r][(p + 1) % count] - phase_table[constellation][r][p]) & 4095;
          if (step < gap)
            gap = step;
        end
        gate_phase[constellation][r] = gap / 4;
      end
    endfunction

    function void reset();
      epoch_open         = 0;
      open_frame         = null;
      frames_truncated   = 0;
      frames_unsupported = 0;
      symbols_ignored    = 0;
      in_flight.delete();
      completed.delete();
      foreach (radius[ring]) begin
        radius[ring]     = 0;
        correction[ring] = 0;
      end
    endfunction

    // A twin that shares the completed frames and copies the rest, for a frame
    // that may run with one of several configurations
    function demap_model copy();
      demap_model twin;
      twin                     = new();
      twin.radius              = radius;
      twin.correction          = correction;
      twin.in_flight           = in_flight;
      twin.epoch_open          = epoch_open;
      twin.epoch_constellation = epoch_constellation;
      twin.open_frame          = open_frame;
      twin.completed           = completed;
      twin.next_number         = next_number;
      twin.frames_truncated    = frames_truncated;
      twin.frames_unsupported  = frames_unsupported;
      twin.symbols_ignored     = symbols_ignored;
      return twin;
    endfunction

    // Whether label was a valid candidate of the last symbol
    function bit has_candidate(int label);
      for (int c = 0; c < CANDIDATES; c++)
        if (symbol_valid[c] && symbol_label[c] == label)
          return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Frame rules
    // ------------------------------------------------------------------------

    // A symbol captured after a core reset and before the core holds its
    // configuration, sym_sof and code regardless
    function void capture_unconfigured();
      symbols_ignored++;
    endfunction

    function void capture(longint cycle, bit sof, int sample_i, int sample_q,
                          logic [7:0] code, int noise,
                          logic [31:0] gain_word, logic [31:0] clip_word);
      modcod_t entry;

      if (sof) begin
        entry = modcod_lookup(code);

        if (open_frame != null) begin
          frames_truncated++;
          open_frame = null;
        end

        if (!entry.supported) begin
          frames_unsupported++;
          symbols_ignored++;
          return;
        end

        if (!epoch_open || int'(entry.constellation) != epoch_constellation)
          start_epoch(int'(entry.constellation));

        open_frame                 = new();
        open_frame.number        = next_number++;
        open_frame.code            = {code[7:1], 1'b0};
        open_frame.entry           = entry;
        open_frame.noise           = noise_normalized(noise);
        open_frame.clip            = int'(clip_word[4 * int'(entry.order_class) +: 4]);
        if (noise_mantissa(noise) == 0)
          open_frame.clip = 0;
        open_frame.gain_radius     = int'(gain_word[7:0]);
        open_frame.gain_phase      = int'(gain_word[15:8]);
        open_frame.rows            = int'(entry.frame_symbols);
        open_frame.captured        = 0;
        open_frame.first_edge      = cycle;
        open_frame.first_word_edge = cycle;
      end else if (open_frame == null) begin
        symbols_ignored++;
        return;
      end

      demap(cycle, sample_i, sample_q);

      open_frame.last_edge = cycle;
      if (open_frame.captured == WORD_LLRS - 1)
        open_frame.first_word_edge = cycle;
      open_frame.captured++;
      if (open_frame.captured == open_frame.rows) begin
        completed.push_back(open_frame);
        open_frame = null;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Tracker
    // ------------------------------------------------------------------------

    function void start_epoch(int constellation);
      epoch_open          = 1;
      epoch_constellation = constellation;
      in_flight.delete();
      for (int ring = 0; ring < 8; ring++) begin
        radius[ring]     = (ring < ring_total[constellation]) ? radius_init(constellation, ring) : 0;
        correction[ring] = 0;
      end
    endfunction

    function void land_updates(longint cycle);
      tracker_update_t update;
      while (in_flight.size() > 0 && in_flight[0].cycle <= cycle - LOOP_DISTANCE) begin
        update = in_flight.pop_front();
        for (int ring = update.ring; ring <= update.last_ring; ring++) begin
          radius[ring] = radius[ring] + update.radius_step;
          if (radius[ring] < 0)
            radius[ring] = 0;
          if (radius[ring] > RADIUS_MAX)
            radius[ring] = RADIUS_MAX;
          correction[ring] = (correction[ring] + update.phase_step) & PHASE_MASK;
        end
      end
    endfunction

    // Phase error from point index of the ring, in whole LSBs
    function int phase_error(int constellation, int ring, int theta, int index);
      return int'(as_signed((theta - (correction[ring] >>> 6) - phase_table[constellation][ring][index]) & 4095, 12));
    endfunction

    // Nearest point in phase, searched within one index of the evenly
    // spaced guess, the guess first on ties
    function int nearest_index(int constellation, int ring, int theta);
      longint offset;
      longint count;
      int     guess;
      int     best;
      int     index;
      int     error;
      int     best_error;
      count  = ring_size[constellation][ring];
      offset = (theta - (correction[ring] >>> 6) - phase_table[constellation][ring][0]) & 4095;
      guess  = int'(modulo((offset * count + 2048) >>> 12, count));
      best   = guess;
      best_error = phase_error(constellation, ring, theta, guess);
      best_error = (best_error < 0) ? -best_error : best_error;
      for (int step = 1; step >= -1; step -= 2) begin
        index = int'(modulo(guess + step, count));
        error = phase_error(constellation, ring, theta, index);
        error = (error < 0) ? -error : error;
        if (error < best_error) begin
          best       = index;
          best_error = error;
        end
      end
      return best;
    endfunction

    // ------------------------------------------------------------------------
    // Candidate distance
    // ------------------------------------------------------------------------

    function longint distance(int amplitude, int theta, int ring, int psi, int exponent);
      longint delta;
      longint index;
      longint half_chord;
      longint chord_square;
      longint ring_amplitude;
      longint radial;
      longint product;

      delta          = as_signed((theta - (correction[ring] >>> 6) - psi) & 4095, 12);
      index          = min2((delta < 0) ? -delta : delta, 2047) >>> 3;
      half_chord     = sine[index];
      chord_square   = (half_chord * half_chord) >>> 11;
      ring_amplitude = radius[ring] >>> 6;
      radial         = amplitude - ring_amplitude;
      product        = (amplitude * ring_amplitude) >>> 10;
      return min2(DISTANCE_MAX, (radial * radial + ((product * chord_square) >>> 1)) >>> (4 + exponent));
    endfunction

    // ------------------------------------------------------------------------
    // One symbol of a supported frame
    // ------------------------------------------------------------------------

    function void demap(longint cycle, int sample_i, int sample_q);
      int     constellation;
      int     rings;
      int     bits;
      int     amplitude;
      int     theta;
      longint scaled;
      int     decided;
      int     centre;
      int     ring;
      int     offset;
      int     count;
      int     nearest;
      int     index;
      int     position;
      bit     valid [CANDIDATES];
      int     label [CANDIDATES];
      longint cost [CANDIDATES];
      int     best;
      longint threshold;
      longint nearest_gap;
      longint magnitude;
      int     own;
      longint error_radius;
      longint error_phase;
      int     psi;
      int     updated;
      int     other;
      int     lower;
      int     own_error;
      int     other_error;
      bit     pair_below;
      bit     pair_above;
      int     exponent;
      longint mantissa;
      int     noise;
      int     clip;
      int     row;
      modcod_t entry;

      // Frame fields are read once, since each access through the handle
      // costs the simulator a reference count
      entry         = open_frame.entry;
      noise         = open_frame.noise;
      clip          = open_frame.clip;
      row           = open_frame.captured;
      constellation = int'(entry.constellation);
      rings         = ring_total[constellation];
      bits          = int'(entry.bits);
      lower         = pair_lower[constellation];
      exponent      = noise_exponent(noise);
      mantissa      = noise_mantissa(noise);

      polar(sample_i, sample_q, amplitude, theta);
      land_updates(cycle);

      // Ring decision
      scaled  = longint'(amplitude) << 6;
      decided = 0;
      for (int k = 0; k <= rings - 2; k++)
        if (2 * scaled > radius[k] + radius[k + 1])
          decided++;
      centre = nearest_index(constellation, decided, theta);

      if (!tracker_only) begin
        // Candidates. A close pair counts as one level: below it, its far ring
        // takes the last SIDE_SLOTS of the decided ring's slots, and above it,
        // the slots of the missing ring above.
        pair_below = lower >= 0 && decided == lower - 1;
        pair_above = lower >= 0 && decided == lower + 2;
        for (int c = 0; c < CANDIDATES; c++) begin
          int group;
          int s;
          if (c < CENTRE_SLOTS) begin
            group = (pair_below && c >= CENTRE_SLOTS - SIDE_SLOTS) ? 3 : 0;
            s     = (group == 3) ? c - (CENTRE_SLOTS - SIDE_SLOTS) : c;
          end else if (c < CENTRE_SLOTS + SIDE_SLOTS) begin
            group = 1;
            s     = c - CENTRE_SLOTS;
          end else begin
            group = pair_above ? 3 : 2;
            s     = c - CENTRE_SLOTS - SIDE_SLOTS;
          end
          case (group)
            0:       ring = decided;
            1:       ring = decided - 1;
            2:       ring = decided + 1;
            default: ring = pair_below ? decided + 2 : decided - 2;
          endcase
          offset   = (s % 2 == 1) ? (s + 1) / 2 : -(s / 2);
          valid[c] = 0;
          label[c] = 0;
          cost[c]  = 0;
          if (ring >= 0 && ring < rings) begin
            count = ring_size[constellation][ring];
            if (s < count) begin
              nearest  = nearest_index(constellation, ring, theta);
              index    = int'(modulo(nearest + offset, count));
              valid[c] = 1;
              label[c] = label_table[constellation][ring][index];
              cost[c]  = distance(amplitude, theta, ring, phase_table[constellation][ring][index], exponent);
            end
          end
        end

        // Minima, window and clipping
        best = -1;
        for (int c = 0; c < CANDIDATES; c++)
          if (valid[c] && (best < 0 || cost[c] < cost[best]))
            best = c;

        if (mantissa == 0)
          threshold = DISTANCE_MAX;
        else
          threshold = min2(WINDOW_MAX, (longint'(clip) << 21) / mantissa);

        for (int b = 0; b < bits; b++) begin
          own         = (label[best] >> (bits - 1 - b)) & 1;
          nearest_gap = -1;
          for (int c = 0; c < CANDIDATES; c++)
            if (valid[c] && cost[c] - cost[best] <= threshold && ((label[c] >> (bits - 1 - b)) & 1) != own)
              if (nearest_gap < 0 || cost[c] - cost[best] < nearest_gap)
                nearest_gap = cost[c] - cost[best];
          if (nearest_gap < 0)
            magnitude = clip;
          else
            magnitude = min2(clip, (nearest_gap * mantissa + (64'd1 << 20)) >>> 21);
          position = llr_position(entry, row, b);
          open_frame.llr[position] = byte'((own != 0) ? -magnitude : magnitude);
          symbol_llr[b]            = int'((own != 0) ? -magnitude : magnitude);
        end
        symbol_nearest = label[best];
        symbol_label   = label;
        symbol_valid   = valid;
      end

      // Close pair: the ring nearer in phase is decided, and both are updated
      updated = decided;
      if (lower >= 0 && (decided == lower || decided == lower + 1)) begin
        other       = (decided == lower) ? lower + 1 : lower;
        own_error   = phase_error(constellation, decided, theta, centre);
        other_error = phase_error(constellation, other, theta, nearest_index(constellation, other, theta));
        own_error   = (own_error < 0) ? -own_error : own_error;
        other_error = (other_error < 0) ? -other_error : other_error;
        if (other_error < own_error) begin
          updated = other;
          centre  = nearest_index(constellation, other, theta);
        end
      end

      // Tracker update, from the decision state. An error of a quarter of
      // the gap to the next level or point, or more, drops that step. The
      // radius and the phase each move only in frames whose normalized code
      // reaches the ring's threshold for it, which a constellation of one
      // ring never does.
      psi          = phase_table[constellation][updated][centre];
      error_radius = scaled - radius[updated];
      error_phase  = as_signed(((longint'(theta) << 6) - correction[updated] - (longint'(psi) << 6)) & PHASE_MASK, 18);
      if ((error_radius < 0 ? -error_radius : error_radius) >= gate_radius[constellation][updated])
        error_radius = 0;
      if (!noise_normal(noise) || noise_key(noise) < track_key[constellation][updated])
        error_radius = 0;
      if ((error_phase < 0 ? -error_phase : error_phase) >= (longint'(ring_gate_phase(3'(constellation), 3'(updated))) << 6))
        error_phase = 0;
      if (!noise_normal(noise) || noise_key(noise) < phase_key[constellation][updated])
        error_phase = 0;
      in_flight.push_back('{cycle:        cycle,
                            ring:        (lower >= 0 && (updated == lower || updated == lower + 1)) ? lower : updated,
                            last_ring:   (lower >= 0 && (updated == lower || updated == lower + 1)) ? lower + 1 : updated,
                            radius_step: (error_radius * open_frame.gain_radius + 2048) >>> 12,
                            phase_step:  (error_phase * open_frame.gain_phase + 2048) >>> 12});
    endfunction

  endclass

endpackage
