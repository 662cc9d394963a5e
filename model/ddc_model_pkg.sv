// ===========================================================================
// ddc_model_pkg.sv : bit-exact reference model of the channelizer
// ===========================================================================

package ddc_model_pkg;

  // ==========================================================================
  // Part
  // ==========================================================================

  // The bench define DDC16 selects the 16-tap derivative
`ifdef DDC16
  localparam int          TAPS    = 16;
  localparam logic [31:0] PART_ID = 32'h4B44_3136;
`else
  localparam int          TAPS    = 32;
  localparam logic [31:0] PART_ID = 32'h4B44_4443;
`endif

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int  LANES_USED   = TAPS / 4;
  localparam int  ROW_BITS     = 16 * LANES_USED;
  localparam int  ROW_WORDS    = ROW_BITS / 32;
  localparam int  FRAME_PAIRS  = 16;
  localparam int  Y2_PER_FRAME = 8;
  localparam real PI           = 3.14159265358979323846;

  // Pairs before a frame's first pair that its polyphase output still uses
  localparam int  HISTORY_PAIRS = 2 * TAPS - 4;

  // Halfband 2 outputs before a frame's first that the delay line still holds
  localparam int  LINE_HISTORY = TAPS - 8;

  // Whole frames of history: after the framing of the pairs changes, the
  // output of the frame this many frames on is the first whose pairs all
  // follow the new framing
  localparam int  HISTORY_FRAMES = (HISTORY_PAIRS + FRAME_PAIRS - 1) / FRAME_PAIRS;

  // Polyphase sum: TAPS products of at most 2^15 * 2^12, signed
  localparam int  SUM_BITS = $clog2(TAPS) + 29;

  typedef logic [ROW_BITS-1:0] row_t;

  const int H1 [7]  = '{-1, 0, 9, 16, 9, 0, -1};
  const int H2 [11] = '{3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3};

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic int line_position(int multiplier);
    return 8 * (multiplier / 2) + (multiplier % 2);
  endfunction

  function automatic bit fits_signed(longint value, int width);
    longint limit;
    limit = longint'(1) <<< (width - 1);
    return (value >= -limit) && (value < limit);
  endfunction

  // Taps of one set into its four rows
  function automatic void pack_rows(input int taps [TAPS], output row_t rows [4]);
    for (int phase = 0; phase < 4; phase++) begin
      rows[phase] = '0;
      for (int lane = 0; lane < LANES_USED; lane++)
        rows[phase][16*lane +: 16] = 16'(taps[line_position(lane) + 6 - 2*phase]);
    end
  endfunction

  // One polyphase sum of a set's four rows, by rows and line positions
  // as the band computes it, with y2[base] holding y2[8s] of the output
  function automatic longint polyphase_sum(row_t rows [4], int y2 [], int base);
    longint acc;
    acc = 0;
    for (int phase = 0; phase < 4; phase++)
      for (int lane = 0; lane < LANES_USED; lane++)
        acc += longint'($signed(rows[phase][16*lane +: 16])) * y2[base + 2 * phase + 1 - line_position(lane)];
    return acc;
  endfunction

  // ==========================================================================
  // Sine and cosine table
  // ==========================================================================

  class sincos_table;
    int quarter [256];

    function new();
      for (int i = 0; i < 256; i++)
        quarter[i] = int'(255.0 * $sin(2.0 * PI * (real'(i) + 0.5) / 1024.0));
    endfunction

    function void lookup(input logic [31:0] phase, output int sine, output int cosine);
      logic [1:0] quadrant;
      int         offset;
      quadrant = phase[31:30];
      offset   = int'(phase[29:22]);
      case (quadrant)
        2'd0: begin sine =  quarter[offset];       cosine =  quarter[255 - offset]; end
        2'd1: begin sine =  quarter[255 - offset]; cosine = -quarter[offset];       end
        2'd2: begin sine = -quarter[offset];       cosine = -quarter[255 - offset]; end
        default: begin sine = -quarter[255 - offset]; cosine = quarter[offset];    end
      endcase
    endfunction
  endclass

  // ==========================================================================
  // NCO
  // ==========================================================================

  // One strobe: the frame whose first pair it reaches, and what it loads
  typedef struct {
    int          frame;
    bit          armed;
    logic [31:0] phase;
    logic [31:0] freq;
  } strobe_t;

  class nco_model;
    strobe_t strobes [$];

    function void clear();
      strobes.delete();
    endfunction

    function void add_strobe(int frame, bit armed, logic [31:0] phase, logic [31:0] freq);
      strobe_t entry;
      entry.frame = frame;
      entry.armed = armed;
      entry.phase = phase;
      entry.freq  = freq;
      strobes.push_back(entry);
      strobes.sort(item) with (item.frame);
    endfunction

    // Phase of sample 0 of pair e and the word in effect; 0 and 0 after reset
    function void phase_of_pair(input int pair, output logic [31:0] phase, output logic [31:0] freq);
      longint      base_pair;
      logic [31:0] base_phase;
      logic [31:0] word;
      base_pair  = 0;
      base_phase = '0;
      word       = '0;
      foreach (strobes[k]) begin
        longint first;
        first = longint'(strobes[k].frame) * FRAME_PAIRS;
        if (first > pair) break;
        if (strobes[k].armed)
          base_phase = strobes[k].phase;
        else
          base_phase = 32'(base_phase + 64'(2) * word * 64'(first - base_pair));
        base_pair = first;
        word      = strobes[k].freq;
      end
      phase = 32'(base_phase + 64'(2) * word * 64'(longint'(pair) - base_pair));
      freq  = word;
    endfunction
  endclass

  // ==========================================================================
  // Band datapath: blanking, mixer, halfbands, polyphase
  // ==========================================================================

  // Captured pairs since the last reset-release sync, pair 0 first in frame 0
  class pair_store;
    int sample0 [$];
    int sample1 [$];
    bit overrange [$];

    function void clear();
      sample0.delete();
      sample1.delete();
      overrange.delete();
    endfunction

    function void push(int x0, int x1, bit ovr);
      sample0.push_back(x0);
      sample1.push_back(x1);
      overrange.push_back(ovr);
    endfunction
  endclass

  typedef struct {
    int frame;
    int set;
  } set_change_t;

  // A one-bit setting from a pair or an output frame on
  typedef struct {
    int from;
    bit value;
  } flag_change_t;

  class band_model;
    sincos_table table_ref;
    pair_store   store;
    nco_model    nco;
    bit          blank;
    bit          qinv;

    // CTRL changes while the band runs: blank by pair, QINV by output frame
    flag_change_t blank_changes [$];
    flag_change_t qinv_changes [$];

    // Rows of every set, and the set of each output frame
    row_t        rows [64][4];
    int          default_set;
    set_change_t set_changes [$];

    // Largest polyphase sum in magnitude that the model has formed
    longint      largest_sum;

    function new(sincos_table table_in, pair_store store_in);
      table_ref   = table_in;
      store       = store_in;
      nco         = new();
      blank       = 0;
      qinv        = 0;
      default_set = 0;
      largest_sum = 0;
      foreach (rows[set, phase]) rows[set][phase] = '0;
    endfunction

    function int set_for(int frame);
      int set;
      set = default_set;
      foreach (set_changes[k])
        if (set_changes[k].frame <= frame) set = set_changes[k].set;
      return set;
    endfunction

    function bit blank_for(int pair);
      bit value;
      value = blank;
      foreach (blank_changes[k])
        if (blank_changes[k].from <= pair) value = blank_changes[k].value;
      return value;
    endfunction

    function bit qinv_for(int frame);
      bit value;
      value = qinv;
      foreach (qinv_changes[k])
        if (qinv_changes[k].from <= frame) value = qinv_changes[k].value;
      return value;
    endfunction

    // Mixer output of sample n (pairs before the epoch are 0)
    function void mix(input int sample, output int out_i, output int out_q);
      int          pair;
      int          x;
      int          sine;
      int          cosine;
      logic [31:0] phase;
      logic [31:0] word;
      pair = sample >>> 1;
      if (pair < 0 || pair >= store.sample0.size()) begin
        out_i = 0;
        out_q = 0;
        return;
      end
      x = (sample & 1) ? store.sample1[pair] : store.sample0[pair];
      if (blank_for(pair) && store.overrange[pair]) x = 0;
      nco.phase_of_pair(pair, phase, word);
      if (sample & 1) phase = phase + word;
      table_ref.lookup(phase, sine, cosine);
      out_i = (x * cosine) >>> 4;
      out_q = (x * (-sine)) >>> 4;
    endfunction

    // Polyphase outputs z[s] for frames first .. last. A band whose counter
    // runs one count ahead frames its pairs one earlier (shift = 1), so that
    // halfband 2 takes y1[2r - j] in place of y1[2r + 1 - j].
    function void filter(input int first, input int last,
                         output longint z_i [], output longint z_q [], input int shift = 0);
      int pair_lo;
      int pair_hi;
      int m_i [];
      int m_q [];
      int y1_i [];
      int y1_q [];
      int y2_i [];
      int y2_q [];
      int y2_lo;
      int y2_hi;

      // Mixer
      pair_lo = FRAME_PAIRS * first - HISTORY_PAIRS - 4;
      pair_hi = FRAME_PAIRS * last + FRAME_PAIRS - 1;
      m_i = new[2 * (pair_hi - pair_lo + 1)];
      m_q = new[2 * (pair_hi - pair_lo + 1)];
      for (int n = 0; n < m_i.size(); n++)
        mix(2 * pair_lo + n, m_i[n], m_q[n]);

      // Halfband 1, one output per pair
      y1_i = new[pair_hi - pair_lo + 1];
      y1_q = new[pair_hi - pair_lo + 1];
      for (int e = pair_lo + 3; e <= pair_hi; e++) begin
        int acc_i;
        int acc_q;
        acc_i = 0;
        acc_q = 0;
        for (int j = 0; j < 7; j++) begin
          acc_i += H1[j] * m_i[2 * (e - pair_lo) + 1 - j];
          acc_q += H1[j] * m_q[2 * (e - pair_lo) + 1 - j];
        end
        y1_i[e - pair_lo] = acc_i >>> 5;
        y1_q[e - pair_lo] = acc_q >>> 5;
        if (!fits_signed(y1_i[e - pair_lo], 13) || !fits_signed(y1_q[e - pair_lo], 13))
          $display("BENCH FAIL: model halfband 1 output of pair %0d exceeds 13 bits", e);
      end

      // Halfband 2, one output per two pairs
      y2_lo = FRAME_PAIRS / 2 * first - LINE_HISTORY;
      y2_hi = FRAME_PAIRS / 2 * last + 7;
      y2_i = new[y2_hi - y2_lo + 1];
      y2_q = new[y2_hi - y2_lo + 1];
      for (int r = y2_lo; r <= y2_hi; r++) begin
        int acc_i;
        int acc_q;
        acc_i = 0;
        acc_q = 0;
        for (int j = 0; j < 11; j++) begin
          acc_i += H2[j] * y1_i[2 * r + 1 - j - shift - pair_lo];
          acc_q += H2[j] * y1_q[2 * r + 1 - j - shift - pair_lo];
        end
        y2_i[r - y2_lo] = acc_i >>> 9;
        y2_q[r - y2_lo] = acc_q >>> 9;
        if (!fits_signed(y2_i[r - y2_lo], 13) || !fits_signed(y2_q[r - y2_lo], 13))
          $display("BENCH FAIL: model halfband 2 output %0d exceeds 13 bits", r);
      end

      // Polyphase
      z_i = new[last - first + 1];
      z_q = new[last - first + 1];
      for (int s = first; s <= last; s++) begin
        longint acc_i;
        longint acc_q;
        int     set;
        row_t   set_rows [4];
        set = set_for(s);
        foreach (set_rows[phase]) set_rows[phase] = rows[set][phase];
        acc_i = polyphase_sum(set_rows, y2_i, Y2_PER_FRAME * s - y2_lo);
        acc_q = polyphase_sum(set_rows, y2_q, Y2_PER_FRAME * s - y2_lo);
        if (!fits_signed(acc_i, SUM_BITS) || !fits_signed(acc_q, SUM_BITS))
          $display("BENCH FAIL: model polyphase sum of frame %0d exceeds %0d bits", s, SUM_BITS);
        if (acc_i > largest_sum || -acc_i > largest_sum) largest_sum = (acc_i < 0) ? -acc_i : acc_i;
        if (acc_q > largest_sum || -acc_q > largest_sum) largest_sum = (acc_q < 0) ? -acc_q : acc_q;
        z_i[s - first] = acc_i >>> 15;
        z_q[s - first] = acc_q >>> 15;
      end
    endfunction
  endclass

  // ==========================================================================
  // Requantizer
  // ==========================================================================

  typedef struct {
    int qwin;
    int qtarget;
    int qstep;
    int qthr_init;
  } quant_cfg_t;

  class requantizer_model;
    quant_cfg_t cfg;
    int         threshold;
    int         count;
    int         done;
    int         window;
    int         target;
    int         step;

    function void start(quant_cfg_t cfg_in);
      cfg       = cfg_in;
      threshold = cfg.qthr_init;
      open_window();
    endfunction

    function void open_window();
      window = (cfg.qwin == 0) ? 1 : cfg.qwin;
      target = cfg.qtarget;
      step   = cfg.qstep;
      count  = 0;
      done   = 0;
    endfunction

    // QINV requantizes ~z for Q: the sign inverts and the magnitude, and so
    // the threshold loop, stays as it is
    function logic [3:0] quantize(longint z_i, longint z_q, bit qinv = 1'b0);
      logic [17:0] mag_i;
      logic [17:0] mag_q;
      logic        bit_i;
      logic        bit_q;
      if (qinv) z_q = ~z_q;
      mag_i = (z_i >= 0) ? 18'(z_i) : 18'(~z_i);
      mag_q = (z_q >= 0) ? 18'(z_q) : 18'(~z_q);
      bit_i = int'(mag_i) >= threshold;
      bit_q = int'(mag_q) >= threshold;
      count += bit_i + bit_q;
      done++;
      if (done == window) begin
        if (count > target)      threshold = (threshold + step > 262143) ? 262143 : threshold + step;
        else if (count < target) threshold = (threshold - step < 0) ? 0 : threshold - step;
        open_window();
      end
      return {z_i < 0, bit_i, z_q < 0, bit_q};
    endfunction
  endclass

  // ==========================================================================
  // Wideband AGC
  // ==========================================================================

  function automatic int agc_bin(int sample);
    logic [6:0] mag;
    mag = (sample >= 0) ? 7'(sample) : 7'(~sample);
    return int'(mag[6:4]);
  endfunction

  // Bin counts of pairs first .. first + length - 1, before blanking
  function automatic void agc_histogram(input pair_store store, input int first, input int length,
                                        output int counts [8]);
    foreach (counts[k]) counts[k] = 0;
    for (int e = first; e < first + length; e++) begin
      counts[agc_bin(store.sample0[e])]++;
      counts[agc_bin(store.sample1[e])]++;
    end
  endfunction

  function automatic int agc_occupancy(int counts [8], int upper);
    int total;
    total = 0;
    for (int k = upper; k < 8; k++) total += counts[k];
    return total;
  endfunction

endpackage
