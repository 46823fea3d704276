// Shared types, sizes and register addresses of the receive combiner.
package cambric_pkg;

  // TIMELINE
  localparam int SYMBOL_SAMPLES   = 1152;
  localparam int PREFIX_SAMPLES   = 128;
  localparam int FFT_SIZE         = 1024;
  localparam int SYMBOL_DP_CYCLES = 2304;
  localparam int SYMBOL_LINK_CYCLES = 1728;
  localparam int CAPTURE_DELAY    = 16;    // samples from the frame marker to timeline position 0
  localparam int CAPTURE_DEPTH    = 32;    // capture FIFO words
  localparam int PAIR_CYCLES      = 5;
  localparam int MAX_BINS         = 816;
  localparam int MAX_PAIRS        = MAX_BINS / 2;

  // COMPLEX SAMPLES
  typedef struct packed {
    logic signed [15:0] re;
    logic signed [15:0] im;
  } cplx16_t;

  typedef struct packed {
    logic signed [11:0] i;
    logic signed [11:0] q;
  } adc_sample_t;

  typedef cplx16_t [3:0] antvec_t;      // antenna 3 in the top bits

  // COVARIANCE WORD
  typedef struct packed {
    logic signed [24:0] re;
    logic signed [24:0] im;
  } cplx25_t;

  typedef struct packed {
    cplx25_t [5:0]    off;              // (1,0) (2,0) (2,1) (3,0) (3,1) (3,2), (1,0) lowest
    logic [3:0][23:0] diag;             // antenna 0 lowest
  } cov_word_t;                         // 396 bits

  // FACTOR WORD
  typedef struct packed {
    logic signed [16:0] re;
    logic signed [16:0] im;
  } cplx17_t;

  typedef struct packed {
    logic signed [5:0] shift;
    cplx17_t [5:0]     off;             // s17.16 terms of L
    logic [3:0][17:0]  inv_pivot;       // u18.10, 1 / L_ii
  } factor_word_t;                      // 282 bits

  localparam int COV_BITS    = $bits(cov_word_t);
  localparam int FACTOR_BITS = $bits(factor_word_t);

  // OUTPUT WORD
  typedef struct packed {
    logic signed [11:0] i;              // s12.10
    logic signed [11:0] q;
    logic [7:0]         sinr;           // 0.25 dB steps, code 40 = 0 dB
  } out_word_t;

  // PASS RECORD
  typedef struct packed {
    logic       first;                  // first pair of the pass
    logic       last;                   // last pair of the pass
    logic [8:0] grid_pair;              // pair q on the 816-bin grid
    logic [7:0] symbol;                 // symbol in frame
    logic [7:0] frame;                  // frame count modulo 256
    logic       pilot;                  // pilot pass, no covariance update
    logic       pilot_index;            // 0 for the first pilot, 1 for the second
    logic       store_bank;             // symbol-store bank holding this symbol
    logic       est_bank;               // channel-estimate bank used for combining
    logic       table_bank;             // allocation-table bank used for slicing
    logic       cov_write;              // data pass with covariance writes enabled
    logic       out_valid;              // outputs of this pass are valid
    logic       band;                   // 0: 768 bins, 1: 816 bins
    logic       edge_zero;              // edge bins of this pass are sent as zero words
  } pass_info_t;

  localparam int EDGE_PAIRS = 12;       // grid pairs below the 768-bin band, and above it

  // Pass pair p of grid pair q, for the units addressed by pass index k
  function automatic logic [8:0] pass_pair(input logic [8:0] q, input logic band);
    return band ? q : q - 9'(EDGE_PAIRS);
  endfunction

  function automatic logic [9:0] fft_bin(input logic [9:0] k, input logic band);
    logic [9:0] half;
    half = band ? 10'd408 : 10'd384;
    return (k < half) ? 10'(k - half) : 10'(k - half + 10'd1);  // wraps modulo 1024
  endfunction

  // TIMELINE STATE
  typedef struct packed {
    logic        tick;                  // sample strobe, every second cycle
    logic        frame_start;           // tick of sample 0 of symbol 0
    logic        symbol_end;            // tick of sample 1151
    logic [10:0] sample;                // sample in symbol
    logic [7:0]  symbol;                // symbol in frame
    logic [7:0]  frame;                 // frame count modulo 256
    logic        store_bank;            // symbol-store bank, flips after every whole symbol
    logic        running;               // a strobe has been seen since reset
  } timeline_t;

  // DATAPATH SETTINGS
  typedef struct packed {
    logic [7:0]  frame_len;             // symbols, multiple of 4
    logic        band;                  // 0: 768 bins, 1: 816 bins
    logic [6:0]  timing_adv1;           // samples the FFT window moves into the prefix
    logic [6:0]  timing_adv0;
    logic [31:0] nco_freq1;             // phase step per sample, 2^32 = one turn
    logic [31:0] nco_freq0;
    logic [9:0]  fft_scale;             // divide by 2 in radix-2 stage i when bit i is set
    logic [3:0]  cov_mu;                // averaging weight 2^-mu
    logic [23:0] loading;               // added to every covariance diagonal term
    logic [17:0] pivot_floor;           // lowest pivot used by the factorization
  } dp_settings_t;

  localparam int PASS_OFFSET = 2400;    // datapath cycles from a symbol's end to its pass
  localparam int STORE_READ  = 3;       // pair strobe to the store outputs at the combiner
  localparam int OUTPUT_REGISTER = 1;   // combiner output to the output strobe
  localparam int COUNT_STEP  = 15;      // first output strobe of a pass to the slot's first count step

  // LINK LATENCY LIMITS
  localparam int LATENCY_MAX_768 = 3621;  // last word three symbol periods after the last sample
  localparam int LATENCY_MAX_816 = 3525;
  localparam int COUNT_LEAD      = 9;     // link cycles from the count's first synchronizer flop to the pins

  // The written count changes (F + COUNT_STEP) datapath cycles after the datapath symbol end, which
  // is half a link cycle ahead of the link's. Counted in quarter link cycles, the lowest latency that
  // takes the change at the first link edge after it is one cycle below the floor, and that cycle
  // is kept as margin because the routed count path may move the capture to the next edge.
  function automatic int latency_floor(input int combiner_latency);
    int first_output;
    int change;
    first_output = PASS_OFFSET - 2 + STORE_READ + combiner_latency + OUTPUT_REGISTER;
    change = 3 * (first_output + COUNT_STEP) - 2;
    return change / 4 + COUNT_LEAD + 2;
  endfunction

  // REGISTER MAP (word addresses)
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_BUILD         = 16'h0001;
  localparam logic [15:0] REG_STATUS        = 16'h0002;
  localparam logic [15:0] REG_FAULT         = 16'h0003;
  localparam logic [15:0] REG_DOMAIN_RESET  = 16'h0004;
  localparam logic [15:0] REG_ERROR_COUNT   = 16'h0005;
  localparam logic [15:0] REG_SCRATCH       = 16'h0006;

  localparam logic [15:0] REG_FRAME_LEN     = 16'h1000;
  localparam logic [15:0] REG_BAND          = 16'h1001;
  localparam logic [15:0] REG_TIMING_ADV    = 16'h1002;
  localparam logic [15:0] REG_NCO_FREQ0     = 16'h1003;
  localparam logic [15:0] REG_NCO_FREQ1     = 16'h1004;
  localparam logic [15:0] REG_FFT_SCALE     = 16'h1005;
  localparam logic [15:0] REG_COV_MU        = 16'h1006;
  localparam logic [15:0] REG_LOADING       = 16'h1007;
  localparam logic [15:0] REG_PIVOT_FLOOR   = 16'h1008;
  localparam logic [15:0] REG_PIVOT_COUNT   = 16'h1009;
  localparam logic [15:0] REG_TABLE_SWAP    = 16'h100A;
  localparam logic [15:0] REG_TABLE_ACTIVE  = 16'h100B;
  localparam logic [15:0] REG_HIST_CTRL     = 16'h100C;
  localparam logic [15:0] REG_HIST_THRESH   = 16'h100D;
  localparam logic [15:0] REG_HIST_STATUS   = 16'h100E;
  localparam logic [15:0] REG_DP_STATUS     = 16'h100F;
  localparam logic [15:0] REG_SLIP_COUNT    = 16'h1010;
  localparam logic [15:0] REG_BIN_MAP       = 16'h1400;   // 0x1400-0x17FF, pass index k
  localparam logic [15:0] REG_TERMINAL      = 16'h1800;   // 0x1800-0x18FF, terminal number
  localparam logic [15:0] REG_HISTORY       = 16'h1C00;   // 0x1C00-0x1FFF, sample index

  localparam logic [15:0] REG_LATENCY       = 16'h2000;
  localparam logic [15:0] REG_LANE_SOURCE   = 16'h2001;
  localparam logic [15:0] REG_LANE_CONSTANT = 16'h2002;
  localparam logic [15:0] REG_PRBS_SEED     = 16'h2003;
  localparam logic [15:0] REG_INVALID_COUNT = 16'h2004;
  localparam logic [15:0] REG_LINK_STATUS   = 16'h2005;

  localparam logic [15:0] REG_SNAP_CTRL     = 16'h3000;
  localparam logic [15:0] REG_SNAP_STATUS   = 16'h3001;
  localparam logic [15:0] REG_SNAP_ADDR     = 16'h3002;
  localparam logic [15:0] REG_SNAP_DATA     = 16'h3003;
  localparam logic [15:0] REG_SNAP_END      = 16'h3004;
  localparam logic [15:0] REG_SNAP_TRIGGER  = 16'h3005;

endpackage
