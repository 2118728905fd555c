// ============================================================================
// demap_reference_pkg.sv  Floating-point max-log reference from the standards
// ============================================================================

package demap_reference_pkg;

  localparam real PI              = 3.14159265358979323846;
  localparam real CORDIC_GAIN     = 1.6467602581;
  localparam real OUTER_AMPLITUDE = 1536.0;
  localparam int  CONSTELLATIONS  = 8;
  localparam int  MODCODS         = 9;
  localparam int  CODEWORD_BITS   = 64800;

  // Saleh, "Frequency-Independent and Frequency-Dependent Nonlinear Models of
  // TWT Amplifiers", IEEE Transactions on Communications, 1981, section II
  localparam real SALEH_ALPHA_A   = 2.1587;
  localparam real SALEH_BETA_A    = 1.1517;
  localparam real SALEH_ALPHA_P   = 4.0033;
  localparam real SALEH_BETA_P    = 9.1040;

  // ==========================================================================
  // MODCODs
  // ==========================================================================

  function automatic string modcod_name(int index);
    case (index)
      0:       return "QPSK_1/2";
      1:       return "8PSK_3/5";
      2:       return "8PSK_2/3";
      3:       return "16APSK_2/3";
      4:       return "16APSK_3/4";
      5:       return "32APSK_3/4";
      6:       return "64APSK_32/45-L";
      7:       return "128APSK_3/4";
      default: return "256APSK_29/45-L";
    endcase
  endfunction

  function automatic logic [7:0] modcod_code(int index);
    case (index)
      0:       return 8'd16;
      1:       return 8'd48;
      2:       return 8'd52;
      3:       return 8'd72;
      4:       return 8'd76;
      5:       return 8'd96;
      6:       return 8'd184;
      7:       return 8'd200;
      default: return 8'd204;
    endcase
  endfunction

  function automatic int modcod_constellation(int index);
    case (index)
      0:       return 0;
      1, 2:    return 1;
      default: return index - 1;
    endcase
  endfunction

  // Ideal Es/N0 for quasi-error-free operation in AWGN: ETSI EN 302 307-1,
  // clause 6, Table 13 (QPSK to 32APSK), and ETSI EN 302 307-2, clause 6,
  // Table 20a (64APSK to 256APSK, normal FECFRAME)
  function automatic real modcod_esn0_db(int index);
    case (index)
      0:       return 1.00;
      1:       return 5.50;
      2:       return 6.62;
      3:       return 8.97;
      4:       return 10.21;
      5:       return 12.73;
      6:       return 13.98;
      7:       return 17.73;
      default: return 16.98;
    endcase
  endfunction

  function automatic int modcod_rows(int index);
    case (index)
      0:       return 32400;
      1, 2:    return 21600;
      3, 4:    return 16200;
      5:       return 12960;
      6:       return 10800;
      7:       return 9258;
      default: return 8100;
    endcase
  endfunction

  // Column supplying bit y_b, perm[0] first
  function automatic int modcod_column(int index, int bit_index);
    string columns;
    case (index)
      1:       columns = "210";
      2:       columns = "012";
      3, 4:    columns = "0123";
      5:       columns = "01234";
      6:       columns = "305214";
      7:       columns = "4250316";
      default: columns = "40372156";
    endcase
    return int'(columns[bit_index]) - int'("0");
  endfunction

  // Codeword position of LLR bit_index of a row, CODEWORD_BITS or above for
  // the padding of 128APSK
  function automatic int codeword_position(int index, int row, int bit_index);
    if (index == 0)
      return 2 * row + bit_index;
    return modcod_column(index, bit_index) * modcod_rows(index) + row;
  endfunction

  // ==========================================================================
  // Constellations
  // ==========================================================================

  function automatic string constellation_name(int constellation);
    case (constellation)
      0:       return "QPSK";
      1:       return "8PSK";
      2:       return "16APSK-3.15";
      3:       return "16APSK-2.85";
      4:       return "32APSK";
      5:       return "64APSK";
      6:       return "128APSK";
      default: return "256APSK";
    endcase
  endfunction

  function automatic int ring_total(int constellation);
    case (constellation)
      0, 1:    return 1;
      2, 3:    return 2;
      4:       return 3;
      5:       return 4;
      6:       return 6;
      default: return 8;
    endcase
  endfunction

  function automatic int constellation_bits(int constellation);
    case (constellation)
      0:       return 2;
      1:       return 3;
      2, 3:    return 4;
      default: return constellation + 1;
    endcase
  endfunction

  function automatic real ring_ratio(int constellation, int ring);
    real ratios [8];
    case (constellation)
      0, 1:    ratios = '{1.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
      2:       ratios = '{1.0, 3.15, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
      3:       ratios = '{1.0, 2.85, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0};
      4:       ratios = '{1.0, 2.84, 5.27, 0.0, 0.0, 0.0, 0.0, 0.0};
      5:       ratios = '{1.0, 1.88, 2.72, 3.95, 0.0, 0.0, 0.0, 0.0};
      6:       ratios = '{1.0, 1.715, 2.118, 2.681, 2.75, 3.819, 0.0, 0.0};
      default: ratios = '{1.0, 1.791, 2.405, 2.98, 3.569, 4.235, 5.078, 6.536};
    endcase
    return ratios[ring];
  endfunction

  // 128APSK labels 0 to 31 (first quadrant): ring, and phase as a fraction
  // of pi. Labels 32 to 127 mirror them through bits 5 and 6.
  function automatic void apsk128_point(int label, output int ring, output real angle);
    int table_ring [32];
    int numerator [32];
    int denominator [32];
    table_ring  = '{0, 5, 5, 5, 1, 2, 4, 3,   0, 5, 5, 5, 1, 2, 4, 3,
                    0, 5, 5, 5, 1, 2, 4, 3,   0, 5, 5, 5, 1, 2, 4, 3};
    numerator   = '{83, 11, 37, 11, 121, 23, 19, 61,
                    103, 61, 383, 929, 113, 169, 563, 139,
                    243, 1993, 43, 73, 1139, 117, 341, 349,
                    177, 1789, 49, 53, 167, 239, 199, 281};
    denominator = '{1260, 105, 1680, 168, 2520, 280, 720, 720,
                    560, 420, 1680, 5040, 560, 1008, 2520, 840,
                    560, 5040, 90, 168, 2520, 280, 720, 840,
                    560, 5040, 180, 168, 560, 720, 720, 840};
    ring  = table_ring[label % 32];
    angle = PI * real'(numerator[label % 32]) / real'(denominator[label % 32]);
    case (label / 32)
      1:       angle = PI - angle;
      2:       angle = -angle;
      3:       angle = PI + angle;
      default: ;
    endcase
  endfunction

  // Ring (innermost 0) and phase of a label, from the bit mappings of
  // EN 302 307-1 clause 5.4 and EN 302 307-2 clause 5.4
  function automatic void standard_point(int constellation, int label, output int ring, output real angle);
    int steps [8];
    int quarter [4];
    int turn;
    ring = 0;
    case (constellation)
      0: begin
        steps = '{1, 7, 3, 5, 0, 0, 0, 0};
        angle = PI / 4.0 * real'(steps[label]);
      end
      1: begin
        steps = '{1, 0, 4, 5, 2, 7, 3, 6};
        angle = PI / 4.0 * real'(steps[label]);
      end
      2, 3: begin
        // Units of pi/12, bit 0 mirrors about the I axis, bit 1 about the Q axis
        steps = '{3, 1, 5, 3, 0, 0, 0, 0};
        ring  = (label / 4 == 3) ? 0 : 1;
        turn  = steps[label / 4];
        if (label & 2)
          turn = 12 - turn;
        if (label & 1)
          turn = -turn;
        angle = PI / 12.0 * real'(turn);
      end
      4: begin
        // Units of pi/24
        int rings [32];
        int turns [32];
        rings = '{1, 1, 1, 1, 1, 1, 1, 1,   2, 2, 2, 2, 2, 2, 2, 2,
                  1, 0, 1, 0, 1, 0, 1, 0,   2, 2, 2, 2, 2, 2, 2, 2};
        turns = '{6, 10, -6, -10, 18, 14, -18, -14,   3, 9, -6, -12, 18, 12, -21, -15,
                  2, 6, -2, -6, 22, 18, -22, -18,     0, 6, -3, -9, 21, 15, 24, -18};
        ring  = rings[label];
        angle = PI / 24.0 * real'(turns[label]);
      end
      5: begin
        // Units of pi/16
        quarter = '{1, 3, 7, 5};
        steps   = '{0, 1, 3, 2, 0, 0, 0, 0};
        ring    = steps[label / 16];
        turn    = quarter[label % 4];
        if (label & 4)
          turn = 16 - turn;
        if (label & 8)
          turn = -turn;
        angle = PI / 16.0 * real'(turn);
      end
      6:
        apsk128_point(label, ring, angle);
      default: begin
        // Units of pi/32
        quarter = '{1, 3, 7, 5};
        steps   = '{0, 1, 3, 2, 7, 6, 4, 5};
        ring    = steps[label / 32];
        turn    = quarter[label % 4];
        if (label & 4)
          turn = 16 - turn;
        if (label & 8)
          turn = 32 - turn;
        if (label & 16)
          turn = -turn;
        angle = PI / 32.0 * real'(turn);
      end
    endcase
  endfunction

  // Exact noise scale for a noise density n0 in input LSBs squared, the
  // value that the header decoder codes into sym_noise
  function automatic real noise_scale(real n0);
    return 262144.0 / (CORDIC_GAIN * CORDIC_GAIN * n0);
  endfunction

  // ==========================================================================
  // Saleh amplifier
  // ==========================================================================

  function automatic real saleh_amplitude(real r);
    return SALEH_ALPHA_A * r / (1.0 + SALEH_BETA_A * r * r);
  endfunction

  function automatic real saleh_phase(real r);
    return SALEH_ALPHA_P * r * r / (1.0 + SALEH_BETA_P * r * r);
  endfunction

  // ==========================================================================
  // Constellation at the demapper input
  // ==========================================================================

  class reference_constellation;
    int  id;
    int  points;
    int  bits;
    int  rings;
    real radius [8];
    real turn [8];
    real spacing [8];
    int  ring_of [256];
    real angle [256];
    real x [256];
    real y [256];
    real energy;
    real min_distance;

    // Ideal points, outermost ring at OUTER_AMPLITUDE
    function new(int constellation);
      real outer;
      id     = constellation;
      rings  = ring_total(constellation);
      bits   = constellation_bits(constellation);
      points = 1 << bits;
      outer  = ring_ratio(constellation, rings - 1);
      for (int r = 0; r < 8; r++) begin
        radius[r] = (r < rings) ? OUTER_AMPLITUDE * ring_ratio(constellation, r) / outer : 0.0;
        turn[r]   = 0.0;
      end
      for (int label = 0; label < points; label++)
        standard_point(constellation, label, ring_of[label], angle[label]);
      place();
      measure();
    endfunction

    function void place();
      for (int label = 0; label < points; label++) begin
        x[label] = radius[ring_of[label]] * $cos(angle[label] + turn[ring_of[label]]);
        y[label] = radius[ring_of[label]] * $sin(angle[label] + turn[ring_of[label]]);
      end
    endfunction

    // Mean energy, minimum distance and the smallest phase step of each ring
    function void measure();
      real d;
      real step;
      energy       = 0.0;
      min_distance = 1.0e9;
      for (int r = 0; r < 8; r++)
        spacing[r] = 2.0 * PI;
      for (int a = 0; a < points; a++) begin
        energy += x[a] * x[a] + y[a] * y[a];
        for (int b = a + 1; b < points; b++) begin
          d = $sqrt((x[a] - x[b]) * (x[a] - x[b]) + (y[a] - y[b]) * (y[a] - y[b]));
          if (d < min_distance)
            min_distance = d;
          if (ring_of[a] == ring_of[b]) begin
            step = $atan2($sin(angle[a] - angle[b]), $cos(angle[a] - angle[b]));
            step = (step < 0.0) ? -step : step;
            if (step < spacing[ring_of[a]])
              spacing[ring_of[a]] = step;
          end
        end
      end
      energy /= real'(points);
    endfunction

    // N0 at an Es/N0, in input LSBs squared
    function real noise_density(real esn0_db);
      return energy / $pow(10.0, esn0_db / 10.0);
    endfunction

    // Through the amplifier at backoff_db of input back-off (mean input
    // power below the input saturation power), then an AGC that returns the
    // outer ring to OUTER_AMPLITUDE and a carrier loop that removes its turn
    function void compress(real backoff_db);
      real drive;
      real level [8];
      drive = $sqrt(1.0 / SALEH_BETA_A) * $pow(10.0, -backoff_db / 20.0) / $sqrt(energy);
      for (int r = 0; r < rings; r++)
        level[r] = drive * radius[r];
      for (int r = 0; r < rings; r++) begin
        radius[r] = OUTER_AMPLITUDE * saleh_amplitude(level[r]) / saleh_amplitude(level[rings - 1]);
        turn[r]   = saleh_phase(level[r]) - saleh_phase(level[rings - 1]);
      end
      place();
    endfunction

    // Max-log LLRs of a sample, (d_opp^2 - d_near^2) / n0 with the squared
    // distances and n0 in input LSBs squared, clipped to +-clip. Also the
    // nearest label and, for each bit, the nearest label of the other value.
    function void llrs(real sample_i, real sample_q, real n0, int clip, ref real llr [8],
                       output int nearest, ref int opposite [8]);
      real cost;
      real zero [8];
      real one [8];
      int  zero_label [8];
      int  one_label [8];
      real best;
      real value;
      best    = 1.0e30;
      nearest = 0;
      for (int b = 0; b < bits; b++) begin
        zero[b] = 1.0e30;
        one[b]  = 1.0e30;
      end
      for (int label = 0; label < points; label++) begin
        cost = (sample_i - x[label]) * (sample_i - x[label]) + (sample_q - y[label]) * (sample_q - y[label]);
        if (cost < best) begin
          best    = cost;
          nearest = label;
        end
        for (int b = 0; b < bits; b++)
          if ((label >> (bits - 1 - b)) & 1) begin
            if (cost < one[b]) begin
              one[b]       = cost;
              one_label[b] = label;
            end
          end else if (cost < zero[b]) begin
            zero[b]       = cost;
            zero_label[b] = label;
          end
      end
      for (int b = 0; b < bits; b++) begin
        value       = (one[b] - zero[b]) / n0;
        llr[b]      = (value > real'(clip)) ? real'(clip) : (value < -real'(clip)) ? -real'(clip) : value;
        opposite[b] = ((nearest >> (bits - 1 - b)) & 1) ? zero_label[b] : one_label[b];
      end
    endfunction
  endclass

endpackage
