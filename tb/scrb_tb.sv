// Self-checking testbench of the scrub engine, driven and judged at its ports.
module scrb_tb;

  // SIZES AND CODES
  localparam int SLOTS = 8;                   // requests whose beats the bench keeps
  localparam int SPECS = 192;
  localparam int LOG = 16;                    // records kept per stripe description
  localparam int OPS = 1024;
  localparam int QUEUE = 64;
  localparam int MANUAL = 2048;
  localparam int CASES = 32;
  localparam int CASE_WORDS = 4352;
  localparam int DUT_HOP = 1;                 // the bench's own ring node stands before dut
  localparam logic [31:0] BLOCK_ID = 32'h5343_5242;
  localparam logic [127:0] UNLOADED = {4{32'hdead_beef}};

  localparam int MEMBER_P = 14;
  localparam int MEMBER_Q = 15;
  localparam int ALL_MEMBERS = 16;

  localparam int ORDER_WORST = 0;             // each port its own granule, member-major
  localparam int ORDER_STAGGER = 1;           // as worst, port 1 starts halfway through the members
  localparam int ORDER_BEAT = 2;              // each port its own granule, beat-major
  localparam int ORDER_OFFSET = 3;            // shared granules, one beat offset after the other
  localparam int ORDER_RANDOM = 4;            // shared granules, random beat order
  localparam int ORDER_PAIRED = 5;            // two granules at once, member-major over eight offsets
  localparam int ORDER_PORT0 = 6;             // member-major, every beat on port 0
  localparam int ORDER_PORT1 = 7;             // member-major, every beat on port 1
  localparam int ORDER_ROLLING = 8;           // as paired, each granule opened as soon as the older one is sent
  localparam int SHARED = 2;

  localparam int ERROR_STRIP = 0;             // nonzero bytes xored into one stored strip
  localparam int ERROR_PHANTOM = 1;           // e into P and 2^z e into Q at the same bytes

  localparam int VERDICT_CLEAN = 0;
  localparam int VERDICT_P = 1;
  localparam int VERDICT_Q = 2;
  localparam int VERDICT_DATA = 3;
  localparam int VERDICT_UNCORRECTABLE = 4;
  localparam int VERDICT_STALE = 5;
  localparam int VERDICT_DROPPED = 6;
  localparam int VERDICT_PROTOCOL = 7;

  localparam logic [4:0] FLAG_MEMBER = 5'b00001;
  localparam logic [4:0] FLAG_LATE = 5'b00010;
  localparam logic [4:0] FLAG_DUPLICATE = 5'b00100;
  localparam logic [4:0] FLAG_ORDER = 5'b01000;
  localparam logic [4:0] FLAG_TIMEOUT = 5'b10000;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_ENTRY_TIMEOUT = 8'h02;
  localparam logic [7:0] REG_STRIPE_TIMEOUT = 8'h03;
  localparam logic [7:0] REG_RETRY_LIMIT = 8'h04;
  localparam logic [7:0] REG_DESC_STRIPE = 8'h05;
  localparam logic [7:0] REG_DESC_PUSH = 8'h06;
  localparam logic [7:0] REG_STATUS = 8'h07;
  localparam logic [7:0] REG_RING_STATUS = 8'h08;
  localparam logic [7:0] REG_STRIPES = 8'h10;
  localparam logic [7:0] REG_NOTIFY_HITS = 8'h19;
  localparam logic [7:0] REG_FOREIGN_BEATS = 8'h1A;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_FIXED = 2;

  localparam int OP_QUEUED = 0;
  localparam int OP_SENT = 1;
  localparam int OP_DONE = 2;
  localparam int OP_LOST = 3;

  localparam int KIND_PLAIN = 0;
  localparam int KIND_DESC_STRIPE = 1;
  localparam int KIND_DESC_PUSH = 2;

  // RUN SELECTION
  string test_name;
  bit    verbose;
  bit    failed = 1'b0;
  real   period_ns;
  real   quarter_ns;

  // CLOCKS
  // Both start low before time zero. A clock that started high or unknown
  // would fall at time zero and run the bench steps on values that no edge
  // has sampled yet (random ones in a gate-level run).
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    core_clk = 1'b0;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at a random phase 120 to 220 ps past a quarter of
  // the core period. Its edges then never meet a core edge or a bench step,
  // and each seed sees the crossings at another phase.
  initial begin
    int unsigned draw;
    draw = $urandom;
    ring_clk = 1'b0;
    #(3.12 + 0.25 * (draw % 4) + 0.001 * ((draw / 4) % 100));
    forever #5.0 ring_clk = ~ring_clk;
  end

  // DUT
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         in_valid [2];
  logic [127:0] in_data [2];
  logic [13:0]  in_user [2];
  logic         wn_valid [2];
  logic [31:0]  wn_stripe [2];
  logic         fr_ready;
  logic         eg_tready;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_ready;

  wire          in0_tready;
  wire          in1_tready;
  wire          fr_valid;
  wire  [31:0]  fr_stripe;
  wire  [3:0]   fr_members;
  wire  [1:0]   fr_tag;
  wire          eg_tvalid;
  wire  [127:0] eg_tdata;
  wire  [0:0]   eg_tuser;
  wire          eg_tlast;
  wire          wn0_ready;
  wire          wn0_ack;
  wire          wn0_hit;
  wire          wn1_ready;
  wire          wn1_ack;
  wire          wn1_hit;
  wire          ring_in_ready;
  wire          ring_out_valid;
  wire  [31:0]  ring_out_data;
  wire  [39:0]  scan_out;

  scrb dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in0_tvalid     (in_valid[0]),
    .in0_tready     (in0_tready),
    .in0_tdata      (in_data[0]),
    .in0_tuser      (in_user[0]),
    .in1_tvalid     (in_valid[1]),
    .in1_tready     (in1_tready),
    .in1_tdata      (in_data[1]),
    .in1_tuser      (in_user[1]),
    .fr_valid       (fr_valid),
    .fr_ready       (fr_ready),
    .fr_stripe      (fr_stripe),
    .fr_members     (fr_members),
    .fr_tag         (fr_tag),
    .eg_tvalid      (eg_tvalid),
    .eg_tready      (eg_tready),
    .eg_tdata       (eg_tdata),
    .eg_tuser       (eg_tuser),
    .eg_tlast       (eg_tlast),
    .wn0_valid      (wn_valid[0]),
    .wn0_ready      (wn0_ready),
    .wn0_stripe     (wn_stripe[0]),
    .wn0_ack        (wn0_ack),
    .wn0_hit        (wn0_hit),
    .wn1_valid      (wn_valid[1]),
    .wn1_ready      (wn1_ready),
    .wn1_stripe     (wn_stripe[1]),
    .wn1_ack        (wn1_ack),
    .wn1_hit        (wn1_hit),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (40'b0),
    .scan_out       (scan_out)
  );

  // CORE SAMPLES
  // Every port is sampled at the rising edge, and the core bench step at the
  // falling edge works from these copies.
  int           edge_count;
  logic         s_core_rst_n;
  logic         s_in_valid [2];
  logic         s_in_ready [2];
  logic         s_fr_valid;
  logic         s_fr_ready;
  logic [31:0]  s_fr_stripe;
  logic [3:0]   s_fr_members;
  logic [1:0]   s_fr_tag;
  logic         s_eg_valid;
  logic         s_eg_ready;
  logic [127:0] s_eg_data;
  logic         s_eg_user;
  logic         s_eg_last;
  logic         s_wn_valid [2];
  logic         s_wn_ready [2];
  logic [31:0]  s_wn_stripe [2];
  logic         s_wn_ack [2];
  logic         s_wn_hit [2];

  always_ff @(posedge core_clk) begin
    edge_count <= edge_count + 1;
    s_core_rst_n <= core_rst_n;
    s_in_valid[0] <= in_valid[0];
    s_in_valid[1] <= in_valid[1];
    s_in_ready[0] <= in0_tready;
    s_in_ready[1] <= in1_tready;
    s_fr_valid <= fr_valid;
    s_fr_ready <= fr_ready;
    s_fr_stripe <= fr_stripe;
    s_fr_members <= fr_members;
    s_fr_tag <= fr_tag;
    s_eg_valid <= eg_tvalid;
    s_eg_ready <= eg_tready;
    s_eg_data <= eg_tdata;
    s_eg_user <= eg_tuser[0];
    s_eg_last <= eg_tlast;
    s_wn_valid[0] <= wn_valid[0];
    s_wn_valid[1] <= wn_valid[1];
    s_wn_ready[0] <= wn0_ready;
    s_wn_ready[1] <= wn1_ready;
    s_wn_stripe[0] <= wn_stripe[0];
    s_wn_stripe[1] <= wn_stripe[1];
    s_wn_ack[0] <= wn0_ack;
    s_wn_ack[1] <= wn1_ack;
    s_wn_hit[0] <= wn0_hit;
    s_wn_hit[1] <= wn1_hit;
  end

  // RING SAMPLES
  int           ring_edge;
  logic         rs_rst_n;
  logic         rs_feed_valid;
  logic         rs_feed_ready;
  logic         rs_in_valid;
  logic         rs_in_ready;
  logic         rs_out_valid;
  logic         rs_out_ready;
  logic [31:0]  rs_out_data;
  logic         feed_valid;                   // bench controller to the bench node
  logic [31:0]  feed_data;
  logic         feed_ready;

  always_ff @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
    rs_rst_n <= ring_rst_n;
    rs_feed_valid <= feed_valid;
    rs_feed_ready <= feed_ready;
    rs_in_valid <= ring_in_valid;
    rs_in_ready <= ring_in_ready;
    rs_out_valid <= ring_out_valid;
    rs_out_ready <= ring_out_ready;
    rs_out_data <= ring_out_data;
  end

  // FAILURE
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (core edge %0d, ring edge %0d, %0t ps)", test_name, message, edge_count,
               ring_edge, $time);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      $display("[%0d] %s", edge_count, message);
    end
  endfunction

  // GF(2^8)
  logic [7:0] gf_exp [0:509];
  int         gf_log [0:255];

  function automatic void gf_build();
    logic [8:0] value;
    value = 9'd1;
    for (int i = 0; i < 255; i++) begin
      gf_exp[i] = value[7:0];
      gf_exp[i + 255] = value[7:0];
      gf_log[value[7:0]] = i;
      value = value << 1;
      if (value[8]) begin
        value = value ^ 9'h11d;
      end
    end
    gf_log[0] = 0;
  endfunction

  function automatic logic [7:0] gf_mul(logic [7:0] a, logic [7:0] b);
    if (a == 8'h00 || b == 8'h00) begin
      return 8'h00;
    end
    return gf_exp[gf_log[a] + gf_log[b]];
  endfunction

  function automatic logic [7:0] gf_mul_slow(logic [7:0] a, logic [7:0] b);
    logic [7:0] product;
    logic [8:0] shifted;
    product = 8'h00;
    shifted = {1'b0, a};
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted[7:0];
      end
      shifted = shifted << 1;
      if (shifted[8]) begin
        shifted = shifted ^ 9'h11d;
      end
    end
    return product;
  endfunction

  // bytes times 2^power
  function automatic logic [127:0] gf_scale(int power, logic [127:0] word);
    logic [127:0] result;
    for (int k = 0; k < 16; k++) begin
      if (word[8*k +: 8] == 8'h00) begin
        result[8*k +: 8] = 8'h00;
      end else begin
        result[8*k +: 8] = gf_exp[gf_log[word[8*k +: 8]] + (power % 255)];
      end
    end
    return result;
  endfunction

  // The tables are checked against a shift-and-add multiply and two values
  // worked by hand (2^8 = 0x1D, log 3 = 25) before any stripe is judged.
  function automatic void gf_check();
    logic [7:0] factors [6];
    factors = '{8'h02, 8'h03, 8'h1d, 8'h53, 8'h8e, 8'hff};
    if (gf_exp[8] != 8'h1d || gf_log[8'h03] != 25 || gf_exp[255] != 8'h01) begin
      fail("GF(2^8) tables disagree with the worked values");
    end
    for (int a = 0; a < 256; a++) begin
      for (int f = 0; f < 6; f++) begin
        if (gf_mul(8'(a), factors[f]) != gf_mul_slow(8'(a), factors[f])) begin
          fail($sformatf("GF(2^8) product %02h * %02h differs between table and shift-and-add", a, factors[f]));
        end
      end
    end
  endfunction

  // STRIPE DESCRIPTIONS
  int          spec_count = 0;              // written by the test only
  int          spec_members [SPECS];
  logic [31:0] spec_seed [SPECS];
  logic [31:0] spec_stripe [SPECS];
  int          spec_case [SPECS];
  int          spec_order [SPECS];
  int          spec_terms [SPECS];
  int          term_kind [SPECS][3];
  int          term_target [SPECS][3];
  int          term_first [SPECS][3];
  int          term_count [SPECS][3];
  int          term_stride [SPECS][3];
  logic [4:0]  spec_flags [SPECS];
  bit          spec_flags_free [SPECS];       // the record may show the entry timeout race
  bit          spec_check_bad [SPECS];
  int          spec_skip_member [SPECS];
  int          spec_skip_first [SPECS];
  int          spec_skip_last [SPECS];
  int          spec_intent [SPECS];           // verdict the description was written for, -1 if none
  int          spec_requests [SPECS];
  int          spec_last_request [SPECS];
  int          spec_records [SPECS];
  int          spec_verdict_log [SPECS][LOG];
  int          spec_retry_log [SPECS][LOG];
  int          spec_commit_log [SPECS][LOG];
  logic [4:0]  spec_flag_log [SPECS][LOG];

  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value >> 16);
    value = value * 32'h7feb_352d;
    value = value ^ (value >> 15);
    value = value * 32'h846c_a68b;
    value = value ^ (value >> 16);
    return value;
  endfunction

  function automatic logic [127:0] source_word(logic [31:0] seed, int member, int beat);
    logic [127:0] word;
    for (int j = 0; j < 4; j++) begin
      word[32*j +: 32] = mix32(seed ^ mix32({8'(member), 8'(beat), 8'(j), 8'h5a}));
    end
    return word;
  endfunction

  function automatic bit stripe_in_use(logic [31:0] stripe, int count);
    for (int s = 0; s < count; s++) begin
      if (spec_stripe[s] == stripe) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int new_spec(int members, int order);
    int s;
    if (spec_count >= SPECS) begin
      fail("too many stripe descriptions");
      return 0;
    end
    s = spec_count;
    spec_count++;
    spec_members[s] = members;
    spec_seed[s] = $urandom;
    do begin
      spec_stripe[s] = $urandom;
    end while (stripe_in_use(spec_stripe[s], s) || spec_stripe[s] == 32'h0);
    spec_case[s] = -1;
    spec_order[s] = order;
    spec_terms[s] = 0;
    spec_flags[s] = 5'b0;
    spec_flags_free[s] = 1'b0;
    spec_check_bad[s] = 1'b1;
    spec_skip_member[s] = -1;
    spec_skip_first[s] = 0;
    spec_skip_last[s] = -1;
    spec_intent[s] = -1;
    spec_requests[s] = 0;
    spec_last_request[s] = -1;
    spec_records[s] = 0;
    return s;
  endfunction

  function automatic void add_error(int s, int kind, int target, int first, int count, int stride);
    int t;
    t = spec_terms[s];
    if (t >= 3) begin
      fail("too many error terms in one stripe description");
      return;
    end
    term_kind[s][t] = kind;
    term_target[s][t] = target;
    term_first[s][t] = first;
    term_count[s][t] = count;
    term_stride[s][t] = stride;
    spec_terms[s] = t + 1;
  endfunction

  function automatic void skip_beats(int s, int member, int first, int last);
    spec_skip_member[s] = member;
    spec_skip_first[s] = first;
    spec_skip_last[s] = last;
  endfunction

  function automatic bit skipped(int s, int member, int beat);
    if (spec_skip_member[s] < 0 || beat < spec_skip_first[s] || beat > spec_skip_last[s]) begin
      return 1'b0;
    end
    return spec_skip_member[s] == ALL_MEMBERS || spec_skip_member[s] == member;
  endfunction

  function automatic logic [7:0] term_byte(int s, int t, int position);
    logic [31:0] hash;
    hash = mix32(spec_seed[s] ^ mix32(32'(position) ^ (32'(t) << 20) ^ 32'h00e7_0000));
    return (hash[7:0] == 8'h00) ? 8'h01 : hash[7:0];
  endfunction

  function automatic bit term_covers(int s, int t, int position);
    int offset;
    offset = position - term_first[s][t];
    if (offset < 0 || offset % term_stride[s][t] != 0) begin
      return 1'b0;
    end
    return offset / term_stride[s][t] < term_count[s][t];
  endfunction

  // error word of a stored beat
  function automatic logic [127:0] error_word(int s, int member, int beat);
    logic [127:0] word;
    logic [7:0]   value;
    int           position;
    word = '0;
    for (int t = 0; t < spec_terms[s]; t++) begin
      for (int k = 0; k < 16; k++) begin
        position = 16 * beat + k;
        if (term_covers(s, t, position)) begin
          value = term_byte(s, t, position);
          if (term_kind[s][t] == ERROR_STRIP && term_target[s][t] == member) begin
            word[8*k +: 8] = word[8*k +: 8] ^ value;
          end
          if (term_kind[s][t] == ERROR_PHANTOM && member == MEMBER_P) begin
            word[8*k +: 8] = word[8*k +: 8] ^ value;
          end
          if (term_kind[s][t] == ERROR_PHANTOM && member == MEMBER_Q) begin
            word[8*k +: 8] = word[8*k +: 8] ^ gf_mul(gf_exp[term_target[s][t] % 255], value);
          end
        end
      end
    end
    return word;
  endfunction

  function automatic int member_code(int members, int index);
    if (index < members - 2) begin
      return index;
    end
    return (index == members - 2) ? MEMBER_P : MEMBER_Q;
  endfunction

  // REFERENCE CASES
  logic [127:0] case_records [0:CASES-1];
  logic [127:0] case_words [0:CASE_WORDS-1];
  int           case_total = 0;

  task automatic load_case_records();
    for (int i = 0; i < CASES; i++) begin
      case_records[i] = UNLOADED;
    end
    $readmemh("tests/cases/cases.hex", case_records);
    case_total = 0;
    while (case_total < CASES && case_records[case_total] != UNLOADED && case_records[case_total] != '0) begin
      case_total++;
    end
    if (case_total == 0 || case_total == CASES || case_records[case_total] != '0) begin
      fail("tests/cases/cases.hex is missing or has no end word");
    end
  endtask

  task automatic load_case(int index);
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_words[i] = UNLOADED;
    end
    $readmemh($sformatf("tests/cases/case_%02d.hex", index), case_words);
  endtask

  function automatic int new_case_spec(int index, int order);
    int s;
    logic [127:0] record;
    record = case_records[index];
    s = new_spec(int'(record[35:32]) + 1, order);
    spec_stripe[s] = record[31:0];
    spec_case[s] = index;
    spec_intent[s] = int'(record[39:36]);
    return s;
  endfunction

  // REQUESTS
  // Each accepted fetch request keeps its beats and expected syndromes in
  // slot (request number mod SLOTS) until its strip has left.
  int           request_count;
  int           record_head;
  int           request_number [SLOTS];
  int           request_spec [SLOTS];
  int           request_tag [SLOTS];
  logic [31:0]  request_stripe [SLOTS];
  int           request_retry [SLOTS];
  bit           request_stale [SLOTS];
  bit           request_lost [SLOTS];
  bit           request_auto [SLOTS];        // the fetch engine model delivers its beats
  int           request_alloc_edge [SLOTS];
  int           request_first_edge [SLOTS];
  int           request_last_edge [SLOTS];
  int           request_commit_edge [SLOTS];
  int           commit_log [1024];            // commit edge by request number
  int           request_todo [SLOTS];
  int           request_verdict [SLOTS];
  int           request_z [SLOTS];
  int           request_bad [SLOTS];
  logic [127:0] slot_beats [SLOTS][16][256];
  logic [127:0] slot_syndrome_p [SLOTS][256];
  logic [127:0] slot_syndrome_q [SLOTS][256];

  // stored beats and expected syndromes
  task automatic fill_slot(int slot, int s);
    int           members;
    int           code;
    logic [127:0] parity_p;
    logic [127:0] parity_q;
    logic [127:0] data;
    logic [127:0] syndrome_p;
    logic [127:0] syndrome_q;
    members = spec_members[s];
    if (spec_case[s] >= 0) begin
      load_case(spec_case[s]);
      for (int i = 0; i < members; i++) begin
        code = member_code(members, i);
        for (int b = 0; b < 256; b++) begin
          if (case_words[256 * code + b] == UNLOADED) begin
            fail($sformatf("case file %0d lacks member %0d beat %0d", spec_case[s], code, b));
          end
          slot_beats[slot][code][b] = case_words[256 * code + b];
        end
      end
    end else begin
      for (int b = 0; b < 256; b++) begin
        parity_p = '0;
        parity_q = '0;
        for (int i = 0; i < members - 2; i++) begin
          data = source_word(spec_seed[s], i, b);
          parity_p = parity_p ^ data;
          parity_q = parity_q ^ gf_scale(i, data);
          slot_beats[slot][i][b] = data ^ error_word(s, i, b);
        end
        slot_beats[slot][MEMBER_P][b] = parity_p ^ error_word(s, MEMBER_P, b);
        slot_beats[slot][MEMBER_Q][b] = parity_q ^ error_word(s, MEMBER_Q, b);
      end
    end

    for (int b = 0; b < 256; b++) begin
      syndrome_p = slot_beats[slot][MEMBER_P][b];
      syndrome_q = slot_beats[slot][MEMBER_Q][b];
      for (int i = 0; i < members - 2; i++) begin
        syndrome_p = syndrome_p ^ slot_beats[slot][i][b];
        syndrome_q = syndrome_q ^ gf_scale(i, slot_beats[slot][i][b]);
      end
      slot_syndrome_p[slot][b] = syndrome_p;
      slot_syndrome_q[slot][b] = syndrome_q;
    end
  endtask

  // verdict from the syndromes alone
  function automatic void judge_slot(int slot, int members, output int verdict, output int z, output int bad);
    int         p_only;
    int         q_only;
    int         both;
    int         first_z;
    int         byte_z;
    bit         z_differs;
    logic [7:0] sp;
    logic [7:0] sq;
    p_only = 0;
    q_only = 0;
    both = 0;
    bad = 0;
    first_z = -1;
    z_differs = 1'b0;
    for (int b = 0; b < 256; b++) begin
      for (int k = 0; k < 16; k++) begin
        sp = slot_syndrome_p[slot][b][8*k +: 8];
        sq = slot_syndrome_q[slot][b][8*k +: 8];
        if (sp != 8'h00 || sq != 8'h00) begin
          bad++;
          if (sq == 8'h00) begin
            p_only++;
          end else if (sp == 8'h00) begin
            q_only++;
          end else begin
            both++;
            byte_z = (gf_log[sq] - gf_log[sp] + 255) % 255;
            if (first_z < 0) begin
              first_z = byte_z;
            end else if (byte_z != first_z) begin
              z_differs = 1'b1;
            end
          end
        end
      end
    end
    z = 0;
    if (bad == 0) begin
      verdict = VERDICT_CLEAN;
    end else if (p_only > 0 && q_only == 0 && both == 0) begin
      verdict = VERDICT_P;
    end else if (q_only > 0 && p_only == 0 && both == 0) begin
      verdict = VERDICT_Q;
    end else if (both > 0 && p_only == 0 && q_only == 0 && !z_differs && first_z < members - 2) begin
      verdict = VERDICT_DATA;
      z = first_z;
    end else begin
      verdict = VERDICT_UNCORRECTABLE;
    end
  endfunction

  // LOCK TABLE AND QUEUE MODELS
  bit          lock_valid [4];
  logic [31:0] lock_stripe [4];
  int          lock_request [4];
  int          next_tag;
  int          core_retry_limit;

  int          descriptor_count;
  int          descriptor_spec [QUEUE];
  logic [31:0] descriptor_stripe [QUEUE];
  bit          descriptor_maybe [QUEUE];   // its push met a ring reset
  int          requeue_count;
  int          requeue_spec [QUEUE];
  logic [31:0] requeue_stripe [QUEUE];
  int          requeue_retry [QUEUE];
  int          requeue_edge [QUEUE];

  function automatic void add_descriptor(int s, bit maybe);
    if (descriptor_count >= QUEUE) begin
      fail("descriptor model overflow");
      return;
    end
    descriptor_spec[descriptor_count] = s;
    descriptor_stripe[descriptor_count] = spec_stripe[s];
    descriptor_maybe[descriptor_count] = maybe;
    descriptor_count++;
  endfunction

  function automatic void remove_descriptor(int index);
    for (int i = index; i < descriptor_count - 1; i++) begin
      descriptor_spec[i] = descriptor_spec[i + 1];
      descriptor_stripe[i] = descriptor_stripe[i + 1];
      descriptor_maybe[i] = descriptor_maybe[i + 1];
    end
    descriptor_count--;
  endfunction

  function automatic void remove_requeue();
    for (int i = 0; i < requeue_count - 1; i++) begin
      requeue_spec[i] = requeue_spec[i + 1];
      requeue_stripe[i] = requeue_stripe[i + 1];
      requeue_retry[i] = requeue_retry[i + 1];
      requeue_edge[i] = requeue_edge[i + 1];
    end
    requeue_count--;
  endfunction

  // COUNTERS SEEN AT THE PORTS
  int records_seen;
  int verdicts_seen [8];
  int hits_seen;
  int foreign_sent = 0;                      // written by the test only
  int foreign_base;                          // foreign_sent at the latest core reset
  int records_total;

  // CORE BENCH STATE
  bit bench_active = 1'b0;
  bit checks_on;
  int core_reset_ticket = 0;                 // the test asks for a core reset
  int core_reset_length = 0;
  int core_reset_served;
  int core_reset_left;
  int core_low_edges;
  int core_release_edge;
  int core_reset_edge;                       // first edge of the latest core reset
  int core_resets;

  int eg_ready_mode = READY_ALWAYS;
  int eg_ready_percent = 100;
  bit eg_ready_value = 1'b0;
  int fr_ready_mode = READY_ALWAYS;
  int fr_ready_percent = 100;
  bit fr_ready_value = 1'b0;
  bit fetch_enabled = 1'b1;
  bit fetch_hold = 1'b0;
  int gap_percent = 0;
  bit expect_no_fetch = 1'b0;
  int maybe_wait;
  int retry_limit_other = -1;                // a stale record may also follow this limit

  // egress monitor
  int           egress_beat;                 // -1 while a record is due
  bit           egress_shown;
  bit           egress_stalled;
  logic [127:0] egress_held_data;
  logic         egress_held_user;
  logic         egress_held_last;
  int           egress_request;
  bit           egress_follows;
  bit           egress_q;

  // fetch request monitor
  bit           fr_shown;
  bit           fr_stalled;
  int           fr_rise_edge;
  logic [31:0]  fr_held_stripe;
  logic [3:0]   fr_held_members;
  logic [1:0]   fr_held_tag;

  // notify pipeline
  bit           notify_valid [2][4];
  int           notify_edge [2][4];
  logic [31:0]  notify_stripe [2][4];
  bit           notify_hit [2][4];
  int           notify_accepts [2];
  int           notify_accept_edge [2];
  int           notify_answer_edge [2];
  bit           notify_answer_hit [2];
  int           notify_answers [2];

  // notify driver
  bit           notify_presented [2];
  logic [31:0]  notify_present_stripe [2];
  int           notify_head [2];
  int           notify_tail [2];
  logic [31:0]  notify_fifo [2][16];
  int           notify_random_percent = 0;
  int           notify_target_per_10000 = 0;
  logic [31:0]  recent_stripe [4];

  // ingress driver
  bit           present_valid [2];
  bit           present_manual [2];
  int           present_request [2];
  int           present_window [2];
  logic [13:0]  present_user [2];
  logic [127:0] present_data [2];
  int           manual_head [2];
  int           manual_tail [2];
  logic [13:0]  manual_user [2][MANUAL];
  logic [127:0] manual_data [2][MANUAL];
  bit           manual_pair [2][MANUAL];
  int           manual_edge [2][MANUAL];

  // open granules
  bit           window_open [2];
  int           window_request [2];
  int           window_granule [2];
  int           window_owner [2];
  int           window_order [2];
  int           window_size [2];
  int           window_next [2];
  int           window_todo [2];
  int           window_age [2];
  int           window_list [2][64];
  int           window_sequence;
  int           cursor_request;
  int           cursor_granule;

  // ring side
  logic [31:0]  dut_config [0:5];
  int           ring_reset_ticket = 0;
  int           ring_reset_length = 0;
  int           ring_reset_served;
  int           ring_reset_left;
  int           ring_low_edges;
  int           ring_release_edge;
  int           ring_reset_edge;
  bit           ring_checks_on;
  bit           ring_reset_alone = 1'b0;     // a ring reset of dut alone, the bench's nodes keep running
  int           ring_ready_percent = 0;
  bit           ring_pipeline = 1'b0;
  bit           push_pause = 1'b0;
  int           push_limit = 8;              // descriptors held, the one on fr_* included
  bit           push_refusal = 1'b0;         // the next pushes must be refused
  int           push_tail = 0;               // firmware pushes asked for by the test
  int           push_head;
  int           push_fifo [QUEUE];

  // test ring requests by ticket
  int           post_tail = 0;
  logic [31:0]  post_header [OPS];
  logic [31:0]  post_data [OPS];
  int           post_taken;
  int           ticket_done [OPS];
  int           ticket_start [OPS];
  bit           ticket_lost [OPS];
  logic [31:0]  ticket_header [OPS];
  logic [31:0]  ticket_data [OPS];
  int           ticket_sent_edge [OPS];
  int           ticket_done_edge [OPS];
  int           ticket_start_core [OPS];     // core edge at which the request is started
  int           op_ticket [OPS];

  logic [31:0]  op_header [OPS];
  logic [31:0]  op_data [OPS];
  int           op_state [OPS];
  int           op_kind [OPS];
  int           op_spec [OPS];
  bit           op_expect_error [OPS];
  bit           op_cancel [OPS];
  logic [31:0]  op_reply_header [OPS];
  logic [31:0]  op_reply_data [OPS];
  int           op_sent_edge [OPS];          // ring edge of the header flit
  int           op_start_core [OPS];
  int           arrival_core;                // core edge of the latest request taken by dut
  int           arrival_ring;                // ring edge of the same
  int           op_done_edge [OPS];
  int           op_next;
  int           op_send;
  int           op_wait;

  bit           tx_busy;
  int           tx_phase;
  bit           rx_half;
  logic [31:0]  rx_header;
  bit           out_stalled;
  logic [31:0]  out_held_data;

  logic [31:0]  node_register [0:5];
  int           node_level;
  bit           node_half;
  logic [31:0]  node_in_header;
  bit           node_hold;
  int           node_phase;
  logic [31:0]  node_out_header;
  logic [31:0]  node_out_data;
  int           node_replies;
  logic [31:0]  node_reply_header [16];
  logic [31:0]  node_reply_data [16];

  // CONFIGURATION VALUES
  function automatic logic [31:0] config_reset(int address);
    case (address)
      1: return 32'h1;
      2: return 32'h1000;
      3: return 32'h10000;
      4: return 32'h3;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] config_mask(int address);
    case (address)
      1: return 32'h1;
      2: return 32'hffff;
      3: return 32'hff_ffff;
      4: return 32'hf;
      default: return 32'hffff_ffff;
    endcase
  endfunction

  // RECORD COMMIT
  function automatic void expect_field(string field, int r, logic [63:0] seen, logic [63:0] expected);
    if (seen != expected) begin
      fail($sformatf("record of request %0d (stripe %h, spec %0d): %s is %0h, expected %0h", r,
                     request_stripe[r % SLOTS], request_spec[r % SLOTS], field, seen, expected));
    end
  endfunction

  task automatic commit_record(int commit_edge, logic [127:0] record);
    int r;
    int slot;
    int s;
    int verdict;
    int z;
    bit follows;
    int tag;
    logic [4:0] flags;
    if (record_head >= request_count) begin
      fail($sformatf("status record %h with no fetch request outstanding", record));
      return;
    end
    r = record_head;
    slot = r % SLOTS;
    s = request_spec[slot];
    tag = request_tag[slot];
    flags = spec_flags[s];
    if (spec_flags_free[s]) begin
      flags = record[60:56];
      if (flags != 5'b0 && flags != FLAG_TIMEOUT && flags != (FLAG_TIMEOUT | FLAG_LATE)) begin
        fail($sformatf("record of stripe %h has flags %b where only the entry timeout may meet its beat",
                       request_stripe[slot], flags));
      end
    end
    if (request_stale[slot]) begin
      verdict = (request_retry[slot] >= core_retry_limit) ? VERDICT_DROPPED : VERDICT_STALE;
      if (retry_limit_other >= 0 &&
          int'(record[39:36]) == ((request_retry[slot] >= retry_limit_other) ? VERDICT_DROPPED : VERDICT_STALE)) begin
        verdict = int'(record[39:36]);
      end
    end else if (flags != 5'b0) begin
      verdict = VERDICT_PROTOCOL;
    end else begin
      verdict = request_verdict[slot];
    end
    z = (verdict == VERDICT_DATA) ? request_z[slot] : 0;
    follows = verdict >= VERDICT_P && verdict <= VERDICT_DATA;
    note($sformatf("record %h for request %0d spec %0d, expected verdict %0d", record, r, s, verdict));

    expect_field("stripe", r, 64'(record[31:0]), 64'(request_stripe[slot]));
    expect_field("N-1", r, 64'(record[35:32]), 64'(spec_members[s] - 1));
    expect_field("verdict", r, 64'(record[39:36]), 64'(verdict));
    expect_field("z", r, 64'(record[43:40]), 64'(z));
    expect_field("retry count", r, 64'(record[47:44]), 64'(request_retry[slot]));
    expect_field("tag", r, 64'(record[49:48]), 64'(tag));
    expect_field("strip-follows bit", r, 64'(record[50]), 64'(follows));
    expect_field("flags", r, 64'(record[60:56]), 64'(flags));
    if (spec_check_bad[s] || (spec_flags_free[s] && flags == 5'b0)) begin
      expect_field("bad-byte count", r, 64'(record[76:64]), 64'(request_bad[slot]));
    end
    expect_field("reserved bits 55:51", r, 64'(record[55:51]), 64'h0);
    expect_field("reserved bits 63:61", r, 64'(record[63:61]), 64'h0);
    expect_field("reserved bits 127:77", r, 64'(record[127:77]), 64'h0);

    // lock entry released
    if (!lock_valid[tag] || lock_request[tag] != r) begin
      fail($sformatf("record for tag %0d whose lock entry the bench does not hold", tag));
    end
    lock_valid[tag] = 1'b0;
    request_commit_edge[slot] = commit_edge;
    commit_log[r % 1024] = commit_edge;
    recent_stripe[tag] = request_stripe[slot];

    records_seen++;
    records_total++;
    verdicts_seen[verdict]++;
    if (spec_records[s] < LOG) begin
      spec_verdict_log[s][spec_records[s]] = verdict;
      spec_retry_log[s][spec_records[s]] = request_retry[slot];
      spec_commit_log[s][spec_records[s]] = commit_edge;
      spec_flag_log[s][spec_records[s]] = flags;
    end
    spec_records[s]++;

    if (verdict == VERDICT_STALE) begin
      if (requeue_count >= QUEUE) begin
        fail("requeue model overflow");
      end
      requeue_spec[requeue_count] = s;
      requeue_stripe[requeue_count] = request_stripe[slot];
      requeue_retry[requeue_count] = request_retry[slot] + 1;
      requeue_edge[requeue_count] = commit_edge;
      requeue_count++;
    end

    egress_request = r;
    egress_follows = follows;
    egress_q = verdict == VERDICT_Q;
    record_head++;
  endtask

  // EGRESS MONITOR
  task automatic observe_egress(int k);
    int           slot;
    logic [127:0] expected;
    if (!checks_on || core_low_edges >= 3) begin
      return;
    end
    if (egress_stalled && core_low_edges == 0) begin
      if (!s_eg_valid) begin
        fail("eg_tvalid fell before the beat was taken");
      end else if (s_eg_data != egress_held_data || s_eg_user != egress_held_user ||
                   s_eg_last != egress_held_last) begin
        fail("egress beat changed before it was taken");
      end
    end
    egress_stalled = 1'b0;
    if (!s_eg_valid) begin
      return;
    end
    if ($isunknown({s_eg_data, s_eg_user, s_eg_last})) begin
      fail("unknown bits on a valid egress beat");
    end

    if (egress_beat < 0) begin
      if (!egress_shown) begin
        if (!s_eg_user) begin
          fail($sformatf("egress beat %h with eg_tuser low where a status record is due", s_eg_data));
        end
        commit_record(k - 1, s_eg_data);
        egress_shown = 1'b1;
      end
      if (s_eg_ready) begin
        if (s_eg_last != !egress_follows) begin
          fail($sformatf("eg_tlast is %0d on a record that %s a strip", s_eg_last,
                         egress_follows ? "precedes" : "does not precede"));
        end
        egress_shown = 1'b0;
        if (egress_follows) begin
          egress_beat = 0;
        end
      end
    end else if (s_eg_ready) begin
      slot = egress_request % SLOTS;
      expected = egress_q ? slot_syndrome_q[slot][egress_beat] : slot_syndrome_p[slot][egress_beat];
      if (s_eg_user) begin
        fail($sformatf("eg_tuser high on correction beat %0d", egress_beat));
      end
      if (s_eg_data != expected) begin
        fail($sformatf("correction beat %0d of request %0d is %h, expected %h", egress_beat, egress_request,
                       s_eg_data, expected));
      end
      if (s_eg_last != (egress_beat == 255)) begin
        fail($sformatf("eg_tlast is %0d on correction beat %0d", s_eg_last, egress_beat));
      end
      egress_beat++;
      if (egress_beat == 256) begin
        egress_beat = -1;
      end
    end

    if (!s_eg_ready) begin
      egress_stalled = 1'b1;
      egress_held_data = s_eg_data;
      egress_held_user = s_eg_user;
      egress_held_last = s_eg_last;
    end
  endtask

  // NOTIFY MONITOR
  function automatic bit lock_lookup(logic [31:0] stripe);
    bit hit;
    hit = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (lock_valid[t] && lock_stripe[t] == stripe) begin
        hit = 1'b1;
        request_stale[lock_request[t] % SLOTS] = 1'b1;
      end
    end
    return hit;
  endfunction

  // notifies accepted at edge k-1
  task automatic evaluate_notifies(int k);
    int index;
    index = (k - 1) & 3;
    for (int p = 0; p < 2; p++) begin
      if (notify_valid[p][index] && notify_edge[p][index] == k - 1) begin
        notify_hit[p][index] = lock_lookup(notify_stripe[p][index]);
      end
    end
  endtask

  task automatic check_answers(int k);
    int index;
    bit expected;
    index = (k - 3) & 3;
    for (int p = 0; p < 2; p++) begin
      expected = notify_valid[p][index] && notify_edge[p][index] == k - 3;
      if (checks_on) begin
        if ($isunknown(p == 0 ? {s_wn_ack[0], s_wn_hit[0]} : {s_wn_ack[1], s_wn_hit[1]})) begin
          fail($sformatf("unknown wn%0d_ack or wn%0d_hit", p, p));
        end
        if (s_wn_ack[p] != expected) begin
          fail(expected ? $sformatf("notify on port %0d accepted at edge %0d has no answer at edge %0d", p, k - 3, k)
                        : $sformatf("wn%0d_ack high at edge %0d with no notify accepted 3 cycles before", p, k));
        end
        if (expected && s_wn_hit[p] != notify_hit[p][index]) begin
          fail($sformatf("notify on port %0d for stripe %h accepted at edge %0d answered hit=%0d, expected %0d", p,
                         notify_stripe[p][index], k - 3, s_wn_hit[p], notify_hit[p][index]));
        end
      end
      if (expected) begin
        notify_answer_edge[p] = k;
        notify_answer_hit[p] = s_wn_hit[p];
        notify_answers[p]++;
        if (s_wn_hit[p] && core_low_edges == 0 && k > core_release_edge + 1) begin
          hits_seen++;
        end
      end
      notify_valid[p][index] = 1'b0;
    end
  endtask

  task automatic record_notifies(int k);
    for (int p = 0; p < 2; p++) begin
      if (s_wn_valid[p] && s_wn_ready[p]) begin
        if (!notify_presented[p]) begin
          fail("bench fault: a notify was taken that the bench did not present");
        end
        notify_valid[p][k & 3] = 1'b1;
        notify_edge[p][k & 3] = k;
        notify_stripe[p][k & 3] = s_wn_stripe[p];
        notify_accepts[p]++;
        notify_accept_edge[p] = k;
        notify_presented[p] = 1'b0;
      end
    end
  endtask

  // FETCH REQUEST MONITOR
  task automatic allocate(int k);
    int r;
    int slot;
    int s;
    int retry;
    int found;
    int tag;
    int verdict;
    int z;
    int bad;
    logic [127:0] model;
    tag = int'(s_fr_tag);
    if (tag != next_tag) begin
      fail($sformatf("fetch request with tag %0d, expected tag %0d", tag, next_tag));
    end
    if (lock_valid[tag]) begin
      fail($sformatf("fetch request for tag %0d while its lock entry still holds stripe %h", tag, lock_stripe[tag]));
    end

    // requeued stripes first
    s = -1;
    retry = 0;
    if (requeue_count > 0 && requeue_stripe[0] == s_fr_stripe) begin
      s = requeue_spec[0];
      retry = requeue_retry[0];
      remove_requeue();
    end else begin
      found = -1;
      for (int i = 0; i < descriptor_count && found < 0; i++) begin
        if (descriptor_stripe[i] == s_fr_stripe) begin
          found = i;
        end else if (!descriptor_maybe[i]) begin
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("fetch request for stripe %h that is not next in either queue", s_fr_stripe));
        return;
      end
      // A requeue that commits at edge c goes ahead of every request raised
      // from edge c+1 on, which the bench first sees at edge c+2.
      if (requeue_count > 0 && fr_rise_edge > requeue_edge[0] + 1) begin
        fail($sformatf("firmware stripe %h requested while requeued stripe %h waited since edge %0d", s_fr_stripe,
                       requeue_stripe[0], requeue_edge[0]));
      end
      s = descriptor_spec[found];
      for (int i = 0; i <= found; i++) begin
        remove_descriptor(0);
      end
    end
    if (int'(s_fr_members) != spec_members[s] - 1) begin
      fail($sformatf("fetch request for stripe %h gives N-1 = %0d, expected %0d", s_fr_stripe, s_fr_members,
                     spec_members[s] - 1));
    end

    r = request_count;
    slot = r % SLOTS;
    if (r >= SLOTS && record_head <= r - SLOTS) begin
      fail("more requests outstanding than the bench keeps");
    end
    if (r >= SLOTS && egress_beat >= 0 && egress_request <= r - SLOTS) begin
      fail("a request reuses the slot of a strip still being sent");
    end
    request_number[slot] = r;
    request_spec[slot] = s;
    request_tag[slot] = tag;
    request_stripe[slot] = s_fr_stripe;
    request_retry[slot] = retry;
    request_stale[slot] = 1'b0;
    request_lost[slot] = 1'b0;
    request_alloc_edge[slot] = k;
    request_first_edge[slot] = -1;
    request_last_edge[slot] = -1;
    request_commit_edge[slot] = -1;
    request_auto[slot] = fetch_enabled;
    request_todo[slot] = 0;
    for (int m = 0; m < spec_members[s] && fetch_enabled; m++) begin
      for (int b = 0; b < 256; b++) begin
        if (!skipped(s, member_code(spec_members[s], m), b)) begin
          request_todo[slot]++;
        end
      end
    end
    fill_slot(slot, s);
    judge_slot(slot, spec_members[s], verdict, z, bad);
    request_verdict[slot] = verdict;
    request_z[slot] = z;
    request_bad[slot] = bad;

    // reference model record and strip
    if (spec_case[s] >= 0) begin
      model = case_records[spec_case[s]];
      if (int'(model[39:36]) != verdict || int'(model[43:40]) != z || int'(model[76:64]) != bad ||
          model[50] != (verdict >= VERDICT_P && verdict <= VERDICT_DATA)) begin
        fail($sformatf("case %0d: the bench judges verdict %0d z %0d bad %0d, the reference model %0d %0d %0d",
                       spec_case[s], verdict, z, bad, model[39:36], model[43:40], model[76:64]));
      end
      if (model[50]) begin
        for (int b = 0; b < 256; b++) begin
          if (case_words[4096 + b] != (verdict == VERDICT_Q ? slot_syndrome_q[slot][b] : slot_syndrome_p[slot][b])) begin
            fail($sformatf("case %0d: correction beat %0d of the reference model differs from the bench's",
                           spec_case[s], b));
          end
        end
      end
    end

    lock_valid[tag] = 1'b1;
    lock_stripe[tag] = s_fr_stripe;
    lock_request[tag] = r;
    next_tag = (next_tag + 1) % 4;
    request_count++;
    spec_requests[s]++;
    spec_last_request[s] = r;
    note($sformatf("request %0d: stripe %h spec %0d tag %0d retry %0d, verdict %0d z %0d bad %0d", r, s_fr_stripe, s,
                   tag, retry, verdict, z, bad));
  endtask

  task automatic observe_fetch_request(int k);
    if (!checks_on) begin
      return;
    end
    if (fr_stalled && core_low_edges == 0) begin
      if (!s_fr_valid) begin
        fail("fr_valid fell before the request was accepted");
      end else if (s_fr_stripe != fr_held_stripe || s_fr_members != fr_held_members || s_fr_tag != fr_held_tag) begin
        fail("fetch request changed before it was accepted");
      end
    end
    fr_stalled = 1'b0;
    if (!s_fr_valid) begin
      return;
    end
    if ($isunknown({s_fr_stripe, s_fr_members, s_fr_tag})) begin
      fail("unknown bits on a valid fetch request");
    end
    if (!fr_shown) begin
      fr_shown = 1'b1;
      fr_rise_edge = k;
      if (expect_no_fetch) begin
        fail("fetch request raised while CONTROL.ENABLE is 0");
      end
    end
    if (s_fr_ready) begin
      allocate(k);
      fr_shown = 1'b0;
    end else begin
      fr_stalled = 1'b1;
      fr_held_stripe = s_fr_stripe;
      fr_held_members = s_fr_members;
      fr_held_tag = s_fr_tag;
    end
  endtask

  // INGRESS MONITOR
  function automatic bit request_complete(int r);
    int slot;
    slot = r % SLOTS;
    return request_number[slot] != r || request_lost[slot] || request_todo[slot] == 0;
  endfunction

  task automatic observe_ingress(int k);
    int slot;
    int w;
    for (int p = 0; p < 2; p++) begin
      if (s_in_valid[p] && s_in_ready[p]) begin
        if (!present_valid[p]) begin
          fail("bench fault: an ingress beat was taken that the bench did not present");
        end
        if (present_manual[p]) begin
          note($sformatf("test beat %h taken on port %0d", present_user[p], p));
          manual_edge[p][manual_head[p] % MANUAL] = k;
          manual_head[p]++;
        end else begin
          slot = present_request[p] % SLOTS;
          if (request_number[slot] == present_request[p] && !request_lost[slot]) begin
            if (request_first_edge[slot] < 0) begin
              request_first_edge[slot] = k;
              note($sformatf("request %0d: first beat", present_request[p]));
            end
            request_todo[slot]--;
            if (request_todo[slot] == 0) begin
              request_last_edge[slot] = k;
              note($sformatf("request %0d: last beat", present_request[p]));
            end
          end
          w = present_window[p];
          window_todo[w]--;
          if (window_todo[w] == 0) begin
            window_open[w] = 1'b0;
          end
        end
        present_valid[p] = 1'b0;
      end
    end
  endtask

  // FETCH ENGINE MODEL
  function automatic void decode_position(int order, int members, int owner, int position, output int index,
                                          output int offset);
    if (order == ORDER_WORST || order == ORDER_STAGGER || order == ORDER_PAIRED || order == ORDER_ROLLING ||
        order == ORDER_PORT0 || order == ORDER_PORT1) begin
      index = position / 4;
      offset = position % 4;
      if (order == ORDER_STAGGER && owner == 1) begin
        index = (index + members / 2) % members;
      end
    end else begin
      index = position % members;
      offset = position / members;
    end
  endfunction

  function automatic bit own_order(int order);
    return order == ORDER_WORST || order == ORDER_STAGGER || order == ORDER_BEAT || order == ORDER_PORT0 ||
           order == ORDER_PORT1;
  endfunction

  // next granule for port p, or -1
  function automatic int open_granule(int p);
    int w;
    int r;
    int slot;
    int s;
    int members;
    int index;
    int offset;
    w = window_open[0] ? (window_open[1] ? -1 : 1) : 0;
    if (w < 0) begin
      return -1;
    end
    for (int attempt = 0; attempt < 70; attempt++) begin
      r = cursor_request;
      if (r >= request_count) begin
        return -1;
      end
      slot = r % SLOTS;
      if (request_number[slot] != r || request_lost[slot] || !request_auto[slot]) begin
        cursor_request++;
        cursor_granule = 0;
        continue;
      end
      if (r >= 2 && !request_complete(r - 2)) begin
        return -1;
      end
      s = request_spec[slot];
      members = spec_members[s];
      if (own_order(spec_order[s]) &&
          ((window_open[0] && window_owner[0] == p) || (window_open[1] && window_owner[1] == p))) begin
        return -1;
      end
      if ((spec_order[s] == ORDER_PORT0 && p != 0) || (spec_order[s] == ORDER_PORT1 && p != 1)) begin
        return -1;
      end
      window_size[w] = 0;
      for (int position = 0; position < 4 * members; position++) begin
        decode_position(spec_order[s], members, p, position, index, offset);
        if (!skipped(s, member_code(members, index), 4 * cursor_granule + offset)) begin
          window_list[w][window_size[w]] = position;
          window_size[w]++;
        end
      end
      window_request[w] = r;
      window_granule[w] = cursor_granule;
      window_order[w] = spec_order[s];
      window_owner[w] = own_order(spec_order[s]) ? p : SHARED;
      cursor_granule++;
      if (cursor_granule == 64) begin
        cursor_granule = 0;
        cursor_request++;
      end
      if (window_size[w] > 0) begin
        window_open[w] = 1'b1;
        window_next[w] = 0;
        window_todo[w] = window_size[w];
        window_age[w] = window_sequence;
        window_sequence++;
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void pick_beat(int p);
    int w;
    int pick;
    int position;
    int index;
    int offset;
    int slot;
    int members;
    int member;
    int beat;
    bit paired;

    // paired granules open together
    paired = (window_open[0] && window_order[0] == ORDER_PAIRED) ||
             (window_open[1] && window_order[1] == ORDER_PAIRED) ||
             (cursor_request < request_count && request_number[cursor_request % SLOTS] == cursor_request &&
              spec_order[request_spec[cursor_request % SLOTS]] == ORDER_PAIRED);
    if (paired && !window_open[0] && !window_open[1]) begin
      void'(open_granule(p));
      void'(open_granule(p));
    end
    if (((window_open[0] && window_order[0] == ORDER_ROLLING) || (window_open[1] && window_order[1] == ORDER_ROLLING) ||
         (cursor_request < request_count && request_number[cursor_request % SLOTS] == cursor_request &&
          spec_order[request_spec[cursor_request % SLOTS]] == ORDER_ROLLING)) &&
        (!window_open[0] || !window_open[1])) begin
      void'(open_granule(p));
    end
    w = -1;
    for (int i = 0; i < 2; i++) begin
      if (window_open[i] && window_next[i] < window_size[i] && (window_owner[i] == p || window_owner[i] == SHARED) &&
          (w < 0 || window_age[i] < window_age[w])) begin
        w = i;
      end
    end
    // lowest member first across both
    if (w >= 0 && (window_order[w] == ORDER_PAIRED || window_order[w] == ORDER_ROLLING) && window_open[1 - w] &&
        window_order[1 - w] == window_order[w] &&
        window_next[1 - w] < window_size[1 - w] &&
        window_list[1 - w][window_next[1 - w]] / 4 < window_list[w][window_next[w]] / 4) begin
      w = 1 - w;
    end
    if (w < 0 && !paired) begin
      w = open_granule(p);
    end
    if (w < 0) begin
      return;
    end
    if (window_order[w] == ORDER_RANDOM) begin
      pick = window_next[w] + int'($urandom_range(0, window_size[w] - 1 - window_next[w]));
      position = window_list[w][pick];
      window_list[w][pick] = window_list[w][window_next[w]];
      window_list[w][window_next[w]] = position;
    end
    position = window_list[w][window_next[w]];
    window_next[w]++;
    slot = window_request[w] % SLOTS;
    members = spec_members[request_spec[slot]];
    decode_position(window_order[w], members, window_owner[w], position, index, offset);
    member = member_code(members, index);
    beat = 4 * window_granule[w] + offset;
    present_valid[p] = 1'b1;
    present_manual[p] = 1'b0;
    present_request[p] = window_request[w];
    present_window[p] = w;
    present_user[p] = {2'(request_tag[slot]), 4'(member), 8'(beat)};
    present_data[p] = slot_beats[slot][member][beat];
  endfunction

  function automatic void present_manual_beat(int p);
    present_valid[p] = 1'b1;
    present_manual[p] = 1'b1;
    present_user[p] = manual_user[p][manual_head[p] % MANUAL];
    present_data[p] = manual_data[p][manual_head[p] % MANUAL];
  endfunction

  function automatic void fetch_reset();
    for (int p = 0; p < 2; p++) begin
      if (!present_manual[p]) begin
        present_valid[p] = 1'b0;
      end
    end
    window_open[0] = 1'b0;
    window_open[1] = 1'b0;
    cursor_request = request_count;
    cursor_granule = 0;
    for (int i = 0; i < SLOTS; i++) begin
      request_lost[i] = 1'b1;
    end
  endfunction

  task automatic drive_fetch();
    bit pending [2];
    for (int p = 0; p < 2; p++) begin
      pending[p] = manual_head[p] != manual_tail[p];
    end
    // paired test beats together
    if (!present_valid[0] && !present_valid[1] && pending[0] && pending[1] && manual_pair[0][manual_head[0] % MANUAL] &&
        manual_pair[1][manual_head[1] % MANUAL]) begin
      present_manual_beat(0);
      present_manual_beat(1);
    end
    for (int p = 0; p < 2; p++) begin
      if (!present_valid[p]) begin
        if (pending[p]) begin
          if (!manual_pair[p][manual_head[p] % MANUAL]) begin
            present_manual_beat(p);
          end
        end else if (fetch_enabled && checks_on && core_low_edges == 0 && !fetch_hold &&
                     (gap_percent == 0 || $urandom_range(0, 99) >= gap_percent)) begin
          pick_beat(p);
        end
      end
      in_valid[p] = present_valid[p];
      in_user[p] = present_valid[p] ? present_user[p] : 14'h0;
      in_data[p] = present_valid[p] ? present_data[p] : '0;
    end
  endtask

  // NOTIFY DRIVER
  function automatic logic [31:0] random_notify_stripe();
    int t;
    if ($urandom_range(0, 9999) < notify_target_per_10000) begin
      t = int'($urandom_range(0, 3));
      for (int i = 0; i < 4; i++) begin
        if (lock_valid[(t + i) % 4]) begin
          return lock_stripe[(t + i) % 4];
        end
      end
    end
    t = int'($urandom_range(0, 3));
    if ($urandom_range(0, 99) < 10 && !lock_valid[t]) begin
      return recent_stripe[t];
    end
    return $urandom;
  endfunction

  task automatic drive_notify();
    for (int p = 0; p < 2; p++) begin
      if (!notify_presented[p]) begin
        if (notify_head[p] != notify_tail[p]) begin
          notify_presented[p] = 1'b1;
          notify_present_stripe[p] = notify_fifo[p][notify_head[p] % 16];
          notify_head[p]++;
        end else if (bench_active && checks_on && notify_random_percent > 0 &&
                     $urandom_range(0, 99) < notify_random_percent) begin
          notify_presented[p] = 1'b1;
          notify_present_stripe[p] = random_notify_stripe();
        end
      end
      wn_valid[p] = notify_presented[p];
      wn_stripe[p] = notify_presented[p] ? notify_present_stripe[p] : 32'h0;
    end
  endtask

  // CORE BENCH STEP
  task automatic flush_core_models();
    for (int t = 0; t < 4; t++) begin
      lock_valid[t] = 1'b0;
    end
    record_head = request_count;
    next_tag = 0;
    descriptor_count = 0;
    requeue_count = 0;
    egress_beat = -1;
    egress_shown = 1'b0;
    egress_stalled = 1'b0;
    fr_shown = 1'b0;
    fr_stalled = 1'b0;
    records_seen = 0;
    for (int v = 0; v < 8; v++) begin
      verdicts_seen[v] = 0;
    end
    hits_seen = 0;
    foreign_base = foreign_sent;
    maybe_wait = 0;
    core_retry_limit = int'(dut_config[4]);
  endtask

  task automatic core_step();
    int k;
    k = edge_count;

    // RESET WINDOW
    if (!s_core_rst_n) begin
      core_low_edges++;
      if (core_low_edges == 1) begin
        core_reset_edge = k;
      end
    end else if (core_low_edges > 0) begin
      core_release_edge = k;
      core_low_edges = 0;
      core_resets++;
    end
    if (core_low_edges >= 2 || k == core_release_edge) begin
      if (s_in_ready[0] || s_in_ready[1]) begin
        fail("inK_tready high while the core is in reset");
      end
      if (s_wn_ready[0] || s_wn_ready[1]) begin
        fail("wnK_ready high while the core is in reset");
      end
      if (s_fr_valid) begin
        fail("fr_valid high while the core is in reset");
      end
    end
    if ((core_low_edges >= 3 || k == core_release_edge) && s_eg_valid) begin
      fail("eg_tvalid high while the core is in reset");
    end
    if (core_low_edges >= 2 && s_eg_valid) begin
      fail("eg_tvalid high after the first edge that sampled core_rst_n low");
    end
    if (k == core_release_edge + 1) begin
      if (!s_in_ready[0] || !s_in_ready[1]) begin
        fail("an ingress port is not ready in the first cycle after the core reset");
      end
      if (!s_wn_ready[0] || !s_wn_ready[1]) begin
        fail("a notify port is not ready in the first cycle after the core reset");
      end
      if (bench_active) begin
        checks_on = 1'b1;
      end
    end
    if (checks_on && core_low_edges == 0 && k > core_release_edge + 1) begin
      if ($isunknown({s_in_ready[0], s_in_ready[1], s_fr_valid, s_eg_valid, s_wn_ready[0], s_wn_ready[1]})) begin
        fail("unknown value on a control output");
      end
    end

    // MONITORS
    observe_egress(k);
    evaluate_notifies(k);
    check_answers(k);
    observe_fetch_request(k);
    record_notifies(k);
    observe_ingress(k);

    // A push that met a ring reset and never reached the queue is dropped
    // once nothing else is left for a long time.
    if (descriptor_count > 0 && descriptor_maybe[0] && requeue_count == 0 && record_head == request_count) begin
      maybe_wait++;
      if (maybe_wait > 3000) begin
        remove_descriptor(0);
        maybe_wait = 0;
      end
    end else begin
      maybe_wait = 0;
    end

    // The fetch engine model resets with the first edge that samples the
    // pin low, and the bench's models of the block one edge later, as the
    // block's own logic does.
    if (core_low_edges == 1) begin
      fetch_reset();
    end
    if (core_low_edges == 2) begin
      flush_core_models();
    end

    // DRIVE
    if (core_reset_ticket != core_reset_served) begin
      core_reset_served = core_reset_ticket;
      core_reset_left = core_reset_length;
    end
    if (core_reset_left > 0) begin
      core_rst_n = 1'b0;
      core_reset_left--;
    end else begin
      core_rst_n = 1'b1;
    end
    drive_fetch();
    drive_notify();
    case (eg_ready_mode)
      READY_ALWAYS: eg_tready = bench_active;
      READY_RANDOM: eg_tready = bench_active && $urandom_range(0, 99) < eg_ready_percent;
      default: eg_tready = eg_ready_value;
    endcase
    case (fr_ready_mode)
      READY_ALWAYS: fr_ready = bench_active;
      READY_RANDOM: fr_ready = bench_active && $urandom_range(0, 99) < fr_ready_percent;
      default: fr_ready = fr_ready_value;
    endcase
  endtask

  always @(negedge core_clk) begin
    if (!failed) begin
      core_step();
    end
  end

  // RING CONTROLLER AND NODE
  function automatic logic [31:0] ring_header(bit write, int hop, logic [7:0] address);
    return {1'b0, write, 1'b0, 5'b0, 8'(hop), 8'h00, address};
  endfunction

  function automatic int new_op(logic [31:0] header, logic [31:0] data, int kind, int s, bit expect_error);
    int id;
    id = op_next;
    if (op_next - op_wait >= OPS) begin
      fail("ring operation log overflow");
    end
    op_header[id % OPS] = header;
    op_data[id % OPS] = data;
    op_state[id % OPS] = OP_QUEUED;
    op_kind[id % OPS] = kind;
    op_spec[id % OPS] = s;
    op_expect_error[id % OPS] = expect_error;
    op_cancel[id % OPS] = 1'b0;
    op_ticket[id % OPS] = -1;
    op_next++;
    return id;
  endfunction

  function automatic void node_reset();
    for (int a = 0; a < 6; a++) begin
      node_register[a] = config_reset(a);
    end
    node_level = 0;
    node_half = 1'b0;
    node_hold = 1'b0;
    node_phase = 0;
    node_replies = 0;
  endfunction

  // bench node with an idle core behind it
  function automatic void node_serve(logic [31:0] header, logic [31:0] data, output logic [31:0] reply_header,
                                     output logic [31:0] reply_data);
    logic [7:0]  address;
    bit          write;
    bit          error;
    logic [31:0] value;
    address = header[7:0];
    write = header[30];
    error = 1'b0;
    value = 32'h0;
    if (address == REG_ID) begin
      error = write;
      value = BLOCK_ID;
    end else if (address >= REG_CONTROL && address <= REG_DESC_STRIPE) begin
      if (write) begin
        node_register[address] = data & config_mask(address);
      end
      value = node_register[address];
    end else if (address == REG_DESC_PUSH) begin
      if (!write || data[3:0] < 4'd3 || node_level >= 8) begin
        error = 1'b1;
      end else begin
        node_level++;
      end
    end else if (address == REG_STATUS) begin
      error = write;
      value = 32'(node_level);
    end else if (address == REG_RING_STATUS || (address >= REG_STRIPES && address <= REG_FOREIGN_BEATS)) begin
      error = write;
    end else begin
      error = 1'b1;
    end
    reply_header = {1'b1, write, error, 5'b0, 8'h00, 8'h00, address};
    reply_data = write ? data : value;
  endfunction

  task automatic node_take(logic [31:0] header, logic [31:0] data);
    if (header[31]) begin
      node_out_header = header;
      node_out_data = data;
    end else if (header[23:16] != 8'h00) begin
      node_out_header = {header[31:24], header[23:16] - 8'd1, header[15:0]};
      node_out_data = data;
    end else begin
      node_serve(header, data, node_out_header, node_out_data);
      node_reply_header[node_replies] = node_out_header;
      node_reply_data[node_replies] = node_out_data;
      node_replies++;
    end
    node_hold = 1'b1;
    node_phase = 0;
  endtask

  task automatic receive_packet(logic [31:0] header, logic [31:0] data);
    int          id;
    logic [31:0] sent;
    int          hop;
    int          address;
    if (op_wait == op_send) begin
      fail($sformatf("ring packet %h %h arrived with no request outstanding", header, data));
      return;
    end
    id = op_wait % OPS;
    op_wait++;
    sent = op_header[id];
    hop = int'(sent[23:16]);
    address = int'(sent[7:0]);
    if (sent[31]) begin
      if (header != sent || data != op_data[id]) begin
        fail($sformatf("reply packet %h %h came back as %h %h", sent, op_data[id], header, data));
      end
    end else if (hop == 0) begin
      if (node_replies == 0) begin
        fail("a reply arrived for the bench's node, which has not answered");
      end else begin
        if (header != node_reply_header[0] || data != node_reply_data[0]) begin
          fail($sformatf("the bench node's reply %h %h passed dut as %h %h", node_reply_header[0], node_reply_data[0],
                         header, data));
        end
        for (int i = 0; i < node_replies - 1; i++) begin
          node_reply_header[i] = node_reply_header[i + 1];
          node_reply_data[i] = node_reply_data[i + 1];
        end
        node_replies--;
      end
    end else if (hop == DUT_HOP) begin
      if (!header[31] || header[30] != sent[30] || header[28:24] != 5'b0 || header[23:16] != 8'h00 ||
          header[15:8] != 8'h00 || header[7:0] != sent[7:0]) begin
        fail($sformatf("reply header %h does not answer request %h", header, sent));
      end
      if (sent[30] && !header[29] && data != op_data[id]) begin
        fail($sformatf("write reply for register %02h carries %h, the written value was %h", address, data,
                       op_data[id]));
      end
      if (sent[30] && !header[29] && address >= 1 && address <= 5) begin
        dut_config[address] = op_data[id] & config_mask(address);
      end
      if (op_kind[id] == KIND_DESC_STRIPE && header[29]) begin
        fail("write of DESC_STRIPE refused");
      end
      if (op_kind[id] == KIND_DESC_PUSH && header[29] != op_expect_error[id]) begin
        fail($sformatf("push of stripe %h %s", spec_stripe[op_spec[id]], header[29] ? "refused" : "accepted"));
      end
      if (op_kind[id] == KIND_DESC_PUSH && header[29]) begin
        for (int i = 0; i < descriptor_count; i++) begin
          if (descriptor_spec[i] == op_spec[id]) begin
            remove_descriptor(i);
            break;
          end
        end
      end
    end else begin
      if (header != {sent[31:24], 8'(hop - 2), sent[15:0]} || data != op_data[id]) begin
        fail($sformatf("request %h %h for hop %0d came back as %h %h", sent, op_data[id], hop, header, data));
      end
    end
    op_reply_header[id] = header;
    op_reply_data[id] = data;
    op_state[id] = OP_DONE;
    op_done_edge[id] = ring_edge;
    if (op_ticket[id] >= 0) begin
      ticket_header[op_ticket[id] % OPS] = header;
      ticket_data[op_ticket[id] % OPS] = data;
      ticket_lost[op_ticket[id] % OPS] = 1'b0;
      ticket_done_edge[op_ticket[id] % OPS] = ring_edge;
      ticket_done[op_ticket[id] % OPS] = op_ticket[id];
    end
  endtask

  function automatic void lose_op(int id);
    int index;
    index = id % OPS;
    op_state[index] = OP_LOST;
    if (op_ticket[index] >= 0) begin
      ticket_lost[op_ticket[index] % OPS] = 1'b1;
      ticket_done_edge[op_ticket[index] % OPS] = ring_edge;
      ticket_done[op_ticket[index] % OPS] = op_ticket[index];
    end
    if (op_kind[index] == KIND_DESC_STRIPE) begin
      op_cancel[(id + 1) % OPS] = 1'b1;
    end
    if (op_kind[index] == KIND_DESC_PUSH) begin
      for (int i = 0; i < descriptor_count; i++) begin
        if (descriptor_spec[i] == op_spec[index]) begin
          descriptor_maybe[i] = 1'b1;
        end
      end
    end
  endfunction

  task automatic ring_step();
    int  k;
    bit  feed_taken;
    bit  node_taken;
    bit  out_taken;
    int  s;
    int  id;
    k = ring_edge;
    feed_taken = rs_feed_valid && rs_feed_ready;
    node_taken = rs_in_valid && rs_in_ready;
    out_taken = rs_out_valid && rs_out_ready;

    // RESET WINDOW
    if (!rs_rst_n) begin
      ring_low_edges++;
      if (ring_low_edges == 1) begin
        ring_reset_edge = k;
      end
    end else if (ring_low_edges > 0) begin
      ring_release_edge = k;
      ring_low_edges = 0;
      if (bench_active) begin
        ring_checks_on = 1'b1;
      end
    end
    if ((ring_low_edges >= 2 || k == ring_release_edge) && rs_in_ready) begin
      fail("ring_in_ready high while the ring domain is in reset");
    end
    if ((ring_low_edges >= 3 || k == ring_release_edge) && rs_out_valid) begin
      fail("ring_out_valid high while the ring domain is in reset");
    end
    if (ring_low_edges >= 2 && rs_out_valid) begin
      fail("ring_out_valid high after the first edge that sampled ring_rst_n low");
    end
    if (ring_checks_on && ring_low_edges == 0 && k != ring_release_edge &&
        $isunknown({rs_in_ready, rs_out_valid})) begin
      fail("unknown value on a ring control output");
    end

    // DUT OUTPUT RULES
    if (ring_checks_on && out_stalled && ring_low_edges == 0 && (!rs_out_valid || rs_out_data != out_held_data)) begin
      fail("ring_out flit dropped or changed before it was accepted");
    end
    out_stalled = ring_checks_on && rs_out_valid && !rs_out_ready;
    out_held_data = rs_out_data;

    if (ring_low_edges >= 1 && !ring_reset_alone) begin
      // The bench's side of the ring is reset with dut's ring domain.
      for (id = op_wait; id < op_send; id++) begin
        lose_op(id);
      end
      if (tx_busy) begin
        lose_op(op_send);
        op_send++;
      end
      op_wait = op_send;
      tx_busy = 1'b0;
      rx_half = 1'b0;
      out_stalled = 1'b0;
      node_reset();
      if (ring_low_edges == 1) begin
        for (int a = 0; a < 6; a++) begin
          dut_config[a] = config_reset(a);
        end
      end
    end else if (ring_checks_on) begin
      // CONTROLLER RECEIVE
      if (out_taken) begin
        if (!rx_half) begin
          rx_header = rs_out_data;
          rx_half = 1'b1;
        end else begin
          rx_half = 1'b0;
          receive_packet(rx_header, rs_out_data);
        end
      end

      // NODE
      if (node_taken) begin
        node_phase++;
        if (node_phase == 2) begin
          node_hold = 1'b0;
          arrival_core = edge_count;
          arrival_ring = k;
        end
      end
      if (feed_taken) begin
        if (!node_half) begin
          node_in_header = feed_data;
          node_half = 1'b1;
        end else begin
          node_half = 1'b0;
          node_take(node_in_header, feed_data);
        end
      end

      // CONTROLLER SEND
      if (feed_taken) begin
        tx_phase++;
        if (tx_phase == 2) begin
          op_state[op_send % OPS] = OP_SENT;
          op_send++;
          tx_busy = 1'b0;
        end
      end
      while (post_taken != post_tail) begin
        id = new_op(post_header[post_taken % OPS], post_data[post_taken % OPS], KIND_PLAIN, 0, 1'b0);
        op_ticket[id % OPS] = post_taken;
        post_taken++;
      end
      if (!tx_busy && push_head != push_tail && !push_pause && op_send == op_next && op_wait == op_send &&
          descriptor_count < push_limit) begin
        s = push_fifo[push_head % QUEUE];
        push_head++;
        void'(new_op(ring_header(1'b1, DUT_HOP, REG_DESC_STRIPE), spec_stripe[s], KIND_DESC_STRIPE, s, 1'b0));
        void'(new_op(ring_header(1'b1, DUT_HOP, REG_DESC_PUSH), 32'(spec_members[s] - 1), KIND_DESC_PUSH, s,
                     push_refusal));
        add_descriptor(s, 1'b0);
      end
      // A push whose DESC_STRIPE write was lost is not sent, because the
      // register holds its reset value again.
      while (!tx_busy && op_send != op_next && op_cancel[op_send % OPS]) begin
        op_state[op_send % OPS] = OP_LOST;
        for (int i = 0; i < descriptor_count; i++) begin
          if (descriptor_spec[i] == op_spec[op_send % OPS]) begin
            remove_descriptor(i);
            break;
          end
        end
        op_send++;
        if (op_wait == op_send - 1) begin
          op_wait = op_send;
        end
      end
      if (!tx_busy && op_send != op_next && (ring_pipeline || op_wait == op_send)) begin
        tx_busy = 1'b1;
        tx_phase = 0;
        op_sent_edge[op_send % OPS] = k + 1;
        op_start_core[op_send % OPS] = edge_count;
        if (op_ticket[op_send % OPS] >= 0) begin
          ticket_start[op_ticket[op_send % OPS] % OPS] = op_ticket[op_send % OPS];
          ticket_sent_edge[op_ticket[op_send % OPS] % OPS] = k + 1;
          ticket_start_core[op_ticket[op_send % OPS] % OPS] = edge_count;
        end
      end
    end

    // NODE RESET ALONE
    // The interface allows it only while no packet is on the node's links,
    // so the test places it where dut holds a whole request, which is lost.
    if (ring_low_edges == 1 && ring_reset_alone) begin
      if (op_wait == op_send || node_hold || rx_half) begin
        fail("the node reset alone held no whole request, or a packet was on its links");
      end
      for (id = op_wait; id < op_send; id++) begin
        lose_op(id);
      end
      op_wait = op_send;
      for (int a = 0; a < 6; a++) begin
        dut_config[a] = config_reset(a);
      end
    end

    // DRIVE
    if (ring_reset_ticket != ring_reset_served) begin
      ring_reset_served = ring_reset_ticket;
      ring_reset_left = ring_reset_length;
    end
    if (ring_reset_left > 0) begin
      ring_rst_n = 1'b0;
      ring_reset_left--;
    end else begin
      ring_rst_n = 1'b1;
    end
    feed_valid = tx_busy;
    feed_data = (tx_phase == 0) ? op_header[op_send % OPS] : op_data[op_send % OPS];
    feed_ready = ring_checks_on && ring_low_edges == 0 && !node_hold;
    ring_in_valid = node_hold;
    ring_in_data = (node_phase == 0) ? node_out_header : node_out_data;
    ring_out_ready = ring_checks_on && ($urandom_range(0, 99) >= ring_ready_percent);
  endtask

  always @(negedge ring_clk) begin
    if (!failed) begin
      ring_step();
    end
  end

  // STEPS OF A TEST
  // A test acts a quarter period after each rising edge, between the
  // sampling edge and the bench step.
  task automatic cycles(int count);
    repeat (count) begin
      @(posedge core_clk);
      #(quarter_ns);
    end
  endtask

  task automatic wait_edge(int target);
    while (edge_count < target) begin
      cycles(1);
    end
  endtask

  task automatic guard(int start, int limit, string what);
    if (edge_count - start > limit) begin
      fail($sformatf("no progress after %0d cycles: %s", limit, what));
    end
    cycles(1);
  endtask

  task automatic wait_requests(int s, int count, int limit);
    int start;
    start = edge_count;
    while (spec_requests[s] < count) begin
      guard(start, limit, $sformatf("fetch request %0d of stripe %h", count, spec_stripe[s]));
    end
  endtask

  task automatic wait_records(int s, int count, int limit);
    int start;
    start = edge_count;
    while (spec_records[s] < count) begin
      guard(start, limit, $sformatf("record %0d of stripe %h", count, spec_stripe[s]));
    end
  endtask

  function automatic int latest_slot(int s);
    return spec_last_request[s] % SLOTS;
  endfunction

  task automatic wait_first_beat(int s, int limit);
    int start;
    start = edge_count;
    while (spec_last_request[s] < 0 || request_first_edge[latest_slot(s)] < 0) begin
      guard(start, limit, $sformatf("first beat of stripe %h", spec_stripe[s]));
    end
  endtask

  task automatic wait_last_beat(int s, int limit);
    int start;
    start = edge_count;
    while (spec_last_request[s] < 0 || request_last_edge[latest_slot(s)] < 0) begin
      guard(start, limit, $sformatf("last beat of stripe %h", spec_stripe[s]));
    end
  endtask

  function automatic bit bench_idle();
    return push_head == push_tail && post_taken == post_tail && op_wait == op_next && !tx_busy &&
           descriptor_count == 0 && requeue_count == 0 &&
           record_head == request_count && egress_beat < 0 && !egress_shown && !lock_valid[0] && !lock_valid[1] &&
           !lock_valid[2] && !lock_valid[3] && !present_valid[0] && !present_valid[1] &&
           manual_head[0] == manual_tail[0] && manual_head[1] == manual_tail[1] && notify_head[0] == notify_tail[0] &&
           notify_head[1] == notify_tail[1] && !fr_shown;
  endfunction

  task automatic wait_idle(int limit);
    int start;
    int quiet;
    start = edge_count;
    quiet = 0;
    while (quiet < 40) begin
      quiet = bench_idle() ? quiet + 1 : 0;
      guard(start, limit, "the bench to become idle");
    end
  endtask

  function automatic void push(int s);
    push_fifo[push_tail % QUEUE] = s;
    push_tail++;
  endfunction

  task automatic wait_pushes(int limit);
    int start;
    start = edge_count;
    while (push_head != push_tail || post_taken != post_tail || op_wait != op_next || tx_busy) begin
      guard(start, limit, "firmware pushes");
    end
  endtask

  function automatic void notify_now(int p, logic [31:0] stripe);
    notify_fifo[p][notify_tail[p] % 16] = stripe;
    notify_tail[p]++;
  endfunction

  // notify sampled at the given edge
  task automatic notify_at(int p, logic [31:0] stripe, int target);
    wait_edge(target - 1);
    if (edge_count != target - 1) begin
      fail($sformatf("notify for edge %0d placed too late", target));
    end
    notify_now(p, stripe);
  endtask

  task automatic expect_answer(int p, int accepted, bit hit);
    int start;
    start = edge_count;
    while (notify_answer_edge[p] < accepted + 3) begin
      guard(start, 50, "a notify answer");
    end
    if (notify_accept_edge[p] < accepted || notify_answer_edge[p] != accepted + 3) begin
      fail($sformatf("notify on port %0d was not accepted at edge %0d", p, accepted));
    end
    if (notify_answer_hit[p] != hit) begin
      fail($sformatf("notify on port %0d at edge %0d answered %s, the test expects %s", p, accepted,
                     notify_answer_hit[p] ? "hit" : "miss", hit ? "hit" : "miss"));
    end
  endtask

  // notify with a checked answer
  task automatic notify_expect(int p, logic [31:0] stripe, bit hit);
    int target;
    target = edge_count + 2;
    notify_at(p, stripe, target);
    expect_answer(p, target, hit);
  endtask

  task automatic expect_record(int s, int index, int verdict, int retry);
    if (spec_records[s] <= index) begin
      fail($sformatf("stripe %h has %0d records, the test expects record %0d", spec_stripe[s], spec_records[s], index));
    end else if (spec_verdict_log[s][index] != verdict || spec_retry_log[s][index] != retry) begin
      fail($sformatf("record %0d of stripe %h has verdict %0d retry %0d, the test expects verdict %0d retry %0d",
                     index, spec_stripe[s], spec_verdict_log[s][index], spec_retry_log[s][index], verdict, retry));
    end
  endtask

  task automatic core_reset(int length);
    core_reset_length = length;
    core_reset_ticket++;
  endtask

  // RING ACCESSES FROM A TEST
  function automatic int post(logic [31:0] header, logic [31:0] data);
    int ticket;
    ticket = post_tail;
    post_header[ticket % OPS] = header;
    post_data[ticket % OPS] = data;
    post_tail = ticket + 1;
    return ticket;
  endfunction

  task automatic ring_wait(int ticket, int limit);
    int start;
    start = edge_count;
    while (ticket_done[ticket % OPS] != ticket) begin
      guard(start, limit, $sformatf("reply to ring request %h", post_header[ticket % OPS]));
    end
  endtask

  task automatic ring_access(int hop, bit write, logic [7:0] address, logic [31:0] data, output bit error,
                             output logic [31:0] value);
    int ticket;
    ticket = post(ring_header(write, hop, address), data);
    ring_wait(ticket, 20000);
    if (ticket_lost[ticket % OPS]) begin
      fail($sformatf("ring request %h was lost", post_header[ticket % OPS]));
    end
    error = ticket_header[ticket % OPS][29];
    value = ticket_data[ticket % OPS];
  endtask

  task automatic check_read(int hop, logic [7:0] address, logic [31:0] expected);
    bit          error;
    logic [31:0] value;
    ring_access(hop, 1'b0, address, 32'h0, error, value);
    if (error || value != expected) begin
      fail($sformatf("read of register %02h at hop %0d gave %h%s, expected %h", address, hop, value,
                     error ? " with the error bit" : "", expected));
    end
  endtask

  task automatic check_write(int hop, logic [7:0] address, logic [31:0] data);
    bit          error;
    logic [31:0] value;
    ring_access(hop, 1'b1, address, data, error, value);
    if (error) begin
      fail($sformatf("write of %h to register %02h at hop %0d was refused", data, address, hop));
    end
  endtask

  task automatic check_refused(int hop, bit write, logic [7:0] address, logic [31:0] data);
    bit          error;
    logic [31:0] value;
    ring_access(hop, write, address, data, error, value);
    if (!error) begin
      fail($sformatf("%s of register %02h at hop %0d has no error bit", write ? "write" : "read", address, hop));
    end
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    bit error;
    ring_access(DUT_HOP, 1'b0, address, 32'h0, error, value);
    if (error) begin
      fail($sformatf("read of register %02h has the error bit", address));
    end
  endtask

  // configuration used by the core
  task automatic configure(logic [7:0] address, logic [31:0] value);
    check_write(DUT_HOP, address, value);
    cycles(60);
    if (address == REG_RETRY_LIMIT) begin
      core_retry_limit = int'(value);
    end
  endtask

  // BRING-UP AND FINISH
  task automatic start_run(int core_length, int ring_length);
    core_reset(core_length);
    ring_reset(ring_length);
    bench_active = 1'b1;
    wait_edge(core_length + 4);
    while (!ring_checks_on || !checks_on) begin
      cycles(1);
    end
    check_read(DUT_HOP, REG_ID, BLOCK_ID);
  endtask

  task automatic check_counters();
    logic [31:0] value;
    read_register(REG_STRIPES, value);
    if (value != 32'(records_seen)) begin
      fail($sformatf("STRIPES reads %0d, %0d records were seen", value, records_seen));
    end
    for (int v = 0; v < 8; v++) begin
      read_register(8'(REG_STRIPES + 1 + v), value);
      if (value != 32'(verdicts_seen[v])) begin
        fail($sformatf("counter of verdict %0d reads %0d, %0d such records were seen", v, value, verdicts_seen[v]));
      end
    end
    read_register(REG_NOTIFY_HITS, value);
    if (value != 32'(hits_seen)) begin
      fail($sformatf("NOTIFY_HITS reads %0d, %0d hits were answered", value, hits_seen));
    end
    read_register(REG_FOREIGN_BEATS, value);
    if (value != 32'(foreign_sent - foreign_base)) begin
      fail($sformatf("FOREIGN_BEATS reads %0d, %0d foreign beats were sent", value, foreign_sent - foreign_base));
    end
    read_register(REG_STATUS, value);
    if (value[10:0] != 11'h0) begin
      fail($sformatf("STATUS reads %h on an idle block", value));
    end
  endtask

  task automatic finish_run();
    notify_random_percent = 0;
    wait_idle(40000);
    check_counters();
    check_read(DUT_HOP, REG_ID, BLOCK_ID);
    $display("%s: %0d records, %0d core cycles, %0d core resets", test_name, records_total, edge_count, core_resets);
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // mean commit interval
  function automatic int commit_interval(int first, int last);
    int start;
    int finish;
    start = commit_log[first % 1024];
    finish = commit_log[last % 1024];
    if (last >= request_count || start < 0 || finish < 0) begin
      fail($sformatf("commit edges of requests %0d to %0d are not known", first, last));
      return 0;
    end
    return (finish - start + (last - first) / 2) / (last - first);
  endfunction

  // BENCH STATE AT TIME ZERO
  // Only this block and the bench steps write these. The test thread must
  // not, because Verilator 5.046 lets a thread read its own last write back
  // after a while loop that waits, and it would then miss the steps' updates.
  initial begin
    edge_count = 0;
    ring_edge = 0;
    request_count = 0;
    record_head = 0;
    for (int i = 0; i < SLOTS; i++) begin
      request_number[i] = -1;
      request_lost[i] = 1'b1;
      request_commit_edge[i] = -1;
    end
    for (int i = 0; i < 1024; i++) begin
      commit_log[i] = -1;
    end
    for (int t = 0; t < 4; t++) begin
      lock_valid[t] = 1'b0;
      recent_stripe[t] = 32'h0;
    end
    next_tag = 0;
    core_retry_limit = 3;
    descriptor_count = 0;
    requeue_count = 0;
    maybe_wait = 0;
    records_seen = 0;
    records_total = 0;
    for (int v = 0; v < 8; v++) begin
      verdicts_seen[v] = 0;
    end
    hits_seen = 0;
    foreign_base = 0;
    checks_on = 1'b0;
    core_reset_served = 0;
    core_reset_left = 0;
    core_low_edges = 0;
    core_release_edge = -10;
    core_reset_edge = -10;
    core_resets = 0;
    egress_beat = -1;
    egress_shown = 1'b0;
    egress_stalled = 1'b0;
    egress_request = -1;
    fr_shown = 1'b0;
    fr_stalled = 1'b0;
    fr_rise_edge = 0;
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < 4; i++) begin
        notify_valid[p][i] = 1'b0;
        notify_edge[p][i] = -10;
      end
      notify_accepts[p] = 0;
      notify_accept_edge[p] = -10;
      notify_answer_edge[p] = -10;
      notify_answer_hit[p] = 1'b0;
      notify_answers[p] = 0;
      notify_presented[p] = 1'b0;
      notify_head[p] = 0;
      notify_tail[p] = 0;
      present_valid[p] = 1'b0;
      present_manual[p] = 1'b0;
      manual_head[p] = 0;
      manual_tail[p] = 0;
      window_open[p] = 1'b0;
      in_valid[p] = 1'b0;
      in_data[p] = '0;
      in_user[p] = '0;
      wn_valid[p] = 1'b0;
      wn_stripe[p] = '0;
    end
    window_sequence = 0;
    cursor_request = 0;
    cursor_granule = 0;
    for (int a = 0; a < 6; a++) begin
      dut_config[a] = config_reset(a);
    end
    ring_reset_served = 0;
    ring_reset_left = 0;
    ring_low_edges = 0;
    ring_release_edge = -10;
    ring_reset_edge = -10;
    ring_checks_on = 1'b0;
    push_head = 0;
    post_taken = 0;
    for (int i = 0; i < OPS; i++) begin
      ticket_done[i] = -1;
      ticket_start[i] = -1;
      ticket_lost[i] = 1'b0;
      op_ticket[i] = -1;
    end
    op_next = 0;
    op_send = 0;
    op_wait = 0;
    arrival_core = -1;
    arrival_ring = -1;
    tx_busy = 1'b0;
    tx_phase = 0;
    rx_half = 1'b0;
    out_stalled = 1'b0;
    node_reset();
    fr_ready = 1'b0;
    eg_tready = 1'b0;
    feed_valid = 1'b0;
    feed_data = '0;
    feed_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // TEST HELPERS
  function automatic void send_beat(int p, int tag, int member, int beat, logic [127:0] data, bit pair);
    manual_user[p][manual_tail[p] % MANUAL] = {2'(tag), 4'(member), 8'(beat)};
    manual_data[p][manual_tail[p] % MANUAL] = data;
    manual_pair[p][manual_tail[p] % MANUAL] = pair;
    manual_edge[p][manual_tail[p] % MANUAL] = -1;
    manual_tail[p]++;
  endfunction

  task automatic wait_manual(int limit);
    int start;
    start = edge_count;
    while (manual_head[0] != manual_tail[0] || manual_head[1] != manual_tail[1]) begin
      guard(start, limit, "beats sent by the test");
    end
  endtask

  function automatic int last_manual_edge(int p);
    return manual_edge[p][(manual_tail[p] - 1) % MANUAL];
  endfunction

  function automatic int latest_tag(int s);
    return request_tag[latest_slot(s)];
  endfunction

  function automatic logic [127:0] stored_beat(int s, int member, int beat);
    return slot_beats[latest_slot(s)][member][beat];
  endfunction

  task automatic wait_total_records(int count, int limit);
    int start;
    start = edge_count;
    while (records_total < count) begin
      guard(start, limit, $sformatf("%0d records in all", count));
    end
  endtask

  task automatic ring_reset(int length);
    ring_reset_length = length;
    ring_reset_ticket++;
  endtask

  task automatic wait_ring_edge(int target);
    while (ring_edge < target) begin
      cycles(1);
    end
  endtask

  task automatic wait_core_running();
    int start;
    start = edge_count;
    while (core_reset_served != core_reset_ticket || core_reset_left > 0 || core_low_edges > 0 ||
           edge_count < core_release_edge + 2) begin
      guard(start, 5000, "the end of the core reset");
    end
  endtask

  task automatic wait_ring_running();
    int start;
    start = edge_count;
    while (ring_reset_served != ring_reset_ticket || ring_reset_left > 0 || ring_low_edges > 0 ||
           ring_edge < ring_release_edge + 2) begin
      guard(start, 5000, "the end of the ring reset");
    end
  endtask

  task automatic check_config_defaults();
    for (int a = 1; a <= 5; a++) begin
      check_read(DUT_HOP, 8'(a), config_reset(a));
    end
  endtask

  // fetch request taken at the given edge and no other
  task automatic place_transfer(int target);
    wait_edge(target - 1);
    if (edge_count != target - 1) begin
      fail($sformatf("fetch request transfer for edge %0d placed too late", target));
    end
    fr_ready_value = 1'b1;
    wait_edge(target);
    fr_ready_value = 1'b0;
  endtask

  // egress beat taken at the given edge and no other
  task automatic place_release(int target);
    wait_edge(target - 1);
    if (edge_count != target - 1) begin
      fail($sformatf("egress release for edge %0d placed too late", target));
    end
    eg_ready_value = 1'b1;
    wait_edge(target);
    eg_ready_value = 1'b0;
  endtask

  // A 4-member stripe with a correction strip is held on egress with
  // eg_tready low, at its record for a count of 0, else after about that
  // many correction beats. A core reset starts, and eg_tready rises at the
  // reset's first edge, so a beat still valid after that edge would be
  // taken at the next one.
  task automatic reset_held_beat(int beats);
    int s;
    int start;
    int target;
    s = new_spec(4, ORDER_WORST);
    add_error(s, ERROR_STRIP, MEMBER_P, 5, 60, 11);
    eg_ready_mode = READY_FIXED;
    eg_ready_value = 1'b0;
    push(s);
    wait_records(s, 1, 8000);
    if (beats > 0) begin
      eg_ready_value = 1'b1;
      start = edge_count;
      while (egress_beat < beats) begin
        guard(start, 2000, $sformatf("correction beat %0d of stripe %h", beats, spec_stripe[s]));
      end
      eg_ready_value = 1'b0;
    end
    start = edge_count;
    while (!egress_stalled) begin
      guard(start, 200, "a beat held on egress");
    end

    target = edge_count + 1;
    core_reset(64);
    cycles(1);
    eg_ready_value = 1'b1;
    wait_core_running();
    if (core_reset_edge != target) begin
      fail("the core reset did not start at the edge the test set");
    end
    eg_ready_mode = READY_ALWAYS;
  endtask

  // request from the controller to dut, or a firmware push for DESC_PUSH
  task automatic send_request(logic [7:0] address, output int id);
    int start;
    if (address == REG_DESC_PUSH) begin
      push(new_spec(4, ORDER_WORST));
    end else begin
      void'(post(ring_header(1'b0, DUT_HOP, address), 32'h0));
    end
    start = edge_count;
    while (!tx_busy || op_header[op_send % OPS] != ring_header(address == REG_DESC_PUSH, DUT_HOP, address)) begin
      guard(start, 8000, $sformatf("the request for register %02h to start", address));
    end
    id = op_send;
  endtask

  // The node is reset alone at each ring edge from the one that takes the
  // request's data flit to the one that raises the reply, with
  // ring_out_ready high. The request is lost and the next one is answered.
  task automatic reset_held_request(logic [7:0] address);
    int id;
    int first;
    int last;
    int start;
    int target;
    send_request(address, id);
    start = edge_count;
    while (op_state[id % OPS] != OP_DONE) begin
      guard(start, 8000, $sformatf("the reply to the request for register %02h", address));
    end
    first = arrival_ring - op_sent_edge[id % OPS];
    last = op_done_edge[id % OPS] - 2 - op_sent_edge[id % OPS];
    if (first < 1 || last < first) begin
      fail($sformatf("request for register %02h taken %0d and answered %0d ring edges after it was sent", address,
                     first, last + 2));
    end

    for (int offset = first; offset <= last; offset++) begin
      send_request(address, id);
      target = op_sent_edge[id % OPS] + offset;
      wait_ring_edge(target - 1);
      if (ring_edge != target - 1) begin
        fail("the ring reset could not be placed");
      end
      ring_reset_alone = 1'b1;
      ring_reset(4);
      wait_ring_running();
      ring_reset_alone = 1'b0;
      if (ring_reset_edge != target || op_state[id % OPS] != OP_LOST) begin
        fail($sformatf("the request for register %02h was not lost to the ring reset at edge %0d", address, target));
      end
      check_read(DUT_HOP, REG_ID, BLOCK_ID);
    end
    note($sformatf("register %02h: node reset alone at %0d to %0d ring edges after the request", address, first, last));
  endtask

  // A STATUS read or a push, sent while eight descriptors wait behind a
  // stalled fetch request. The request is taken at start + offset, or two
  // edges after the reply for a negative offset, and lag is the number of
  // edges from that transfer to the next stripe's leaving the queue.
  task automatic queue_trial(bit push_trial, bit refusal, int offset, output bit full, output int start,
                             output int arrival, output int transfer, output int lag);
    int          s;
    int          ticket;
    int          begun;
    int          missing;
    logic [31:0] value;
    wait_pushes(20000);
    missing = 9 - descriptor_count;
    push_limit = 9;
    for (int i = 0; i < missing; i++) begin
      push(new_spec(4, ORDER_WORST));
    end
    wait_pushes(20000);
    begun = edge_count;
    while (!fr_shown || lock_valid[(next_tag + 1) % 4]) begin
      guard(begun, 8000, "a stalled fetch request with the next lock entry free");
    end

    if (push_trial) begin
      s = new_spec(4, ORDER_WORST);
      push_limit = 10;
      push_refusal = refusal;
      push(s);
      while (!(tx_busy && op_kind[op_send % OPS] == KIND_DESC_PUSH && op_spec[op_send % OPS] == s)) begin
        guard(begun, 8000, "the push to start");
      end
      start = op_start_core[op_send % OPS];
    end else begin
      ticket = post(ring_header(1'b0, DUT_HOP, REG_STATUS), 32'h0);
      while (ticket_start[ticket % OPS] != ticket) begin
        guard(begun, 8000, "the STATUS read to start");
      end
      start = ticket_start_core[ticket % OPS];
    end

    if (offset < 0) begin
      if (push_trial) begin
        wait_pushes(5000);
      end else begin
        ring_wait(ticket, 5000);
      end
      transfer = edge_count + 2;
    end else begin
      transfer = start + offset;
    end
    place_transfer(transfer);
    if (push_trial) begin
      wait_pushes(5000);
    end else begin
      ring_wait(ticket, 5000);
    end
    arrival = arrival_core - start;
    push_refusal = 1'b0;
    push_limit = 8;

    cycles(2);
    begun = edge_count;
    while (!fr_shown) begin
      guard(begun, 100, "the next stripe on fr_*");
    end
    if (request_alloc_edge[(request_count - 1) % SLOTS] != transfer) begin
      fail($sformatf("the fetch request was not taken at edge %0d", transfer));
    end
    lag = fr_rise_edge - 1 - transfer;
    full = 1'b0;
    if (!push_trial) begin
      value = ticket_data[ticket % OPS];
      if (ticket_lost[ticket % OPS] || ticket_header[ticket % OPS][29] || (value[3:0] != 4'd7 && value[3:0] != 4'd8)) begin
        fail($sformatf("STATUS read %h beside a full descriptor queue", value));
      end
      full = value[3:0] == 4'd8;
    end
  endtask

  // A stale stripe commits behind a record that egress holds, while a
  // RETRY_LIMIT write changes the limit from 1 to 0. The held record is
  // taken so that the commit falls at start + offset, or just after the
  // write's reply for a negative offset. newer tells which limit the record
  // followed; the bench's queue model holds the requeue to the record.
  task automatic retry_trial(int offset, int lag, output bit newer, output int start, output int arrival,
                             output int commit, output int release_edge);
    int held;
    int stale;
    int ticket;
    eg_ready_mode = READY_FIXED;
    eg_ready_value = 1'b0;
    held = new_spec(4, ORDER_WORST);
    stale = new_spec(4, ORDER_WORST);
    push(held);
    push(stale);
    wait_first_beat(stale, 5000);
    cycles(30);
    notify_expect(0, spec_stripe[stale], 1'b1);
    wait_last_beat(stale, 5000);
    wait_records(held, 1, 5000);
    cycles(800);

    retry_limit_other = 0;
    ticket = post(ring_header(1'b1, DUT_HOP, REG_RETRY_LIMIT), 32'h0);
    while (ticket_start[ticket % OPS] != ticket) begin
      cycles(1);
    end
    start = ticket_start_core[ticket % OPS];
    if (offset < 0) begin
      ring_wait(ticket, 5000);
      release_edge = edge_count + 2;
    end else begin
      release_edge = start + offset - lag;
    end
    place_release(release_edge);
    ring_wait(ticket, 5000);
    arrival = arrival_core - start;
    if (ticket_lost[ticket % OPS] || ticket_header[ticket % OPS][29]) begin
      fail("the RETRY_LIMIT write was refused");
    end
    wait_records(stale, 1, 5000);
    core_retry_limit = 0;
    retry_limit_other = -1;
    commit = spec_commit_log[stale][0];
    newer = spec_verdict_log[stale][0] == VERDICT_DROPPED;
    if (offset >= 0 && commit != start + offset) begin
      fail($sformatf("the stale record committed at edge %0d, the test placed it at %0d", commit, start + offset));
    end
    eg_ready_mode = READY_ALWAYS;
    wait_idle(8000);
    configure(REG_RETRY_LIMIT, 32'h1);
  endtask

  function automatic int random_error_spec(int members, int order, bit always_strip);
    int s;
    int kind;
    int first;
    int count;
    int stride;
    s = new_spec(members, order);
    kind = int'($urandom_range(always_strip ? 1 : 0, 4));
    first = int'($urandom_range(0, 4000));
    count = int'($urandom_range(1, 90));
    stride = 1 + int'($urandom_range(0, 40));
    case (kind)
      1: add_error(s, ERROR_STRIP, MEMBER_P, first, count, stride);
      2: add_error(s, ERROR_STRIP, MEMBER_Q, first, count, stride);
      3, 4: add_error(s, ERROR_STRIP, int'($urandom_range(0, members - 3)), first, count, stride);
      default: ;
    endcase
    return s;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    int s;
    int interval;
    start_run(100, 6);
    for (int i = 0; i < 8; i++) begin
      s = new_spec(16, ORDER_WORST);
      if (i == 2) begin
        add_error(s, ERROR_STRIP, 5, 100, 40, 37);
      end
      if (i == 5) begin
        add_error(s, ERROR_STRIP, MEMBER_P, 7, 300, 11);
      end
      push(s);
    end
    wait_total_records(8, 40000);
    interval = commit_interval(2, 7);
    $display("workload: 16-member stripes, worst legal order, %0d core cycles per stripe", interval);
    $display("FIGURE stripe_cycles %0d", interval);
    if (interval > 2100) begin
      fail($sformatf("%0d cycles per 16-member stripe, the limit is 2100", interval));
    end
  endtask

  // FETCH ORDERS
  task automatic test_orders();
    int    order [6];
    string name [6];
    int    interval [6];
    int    worst;
    order = '{ORDER_STAGGER, ORDER_BEAT, ORDER_OFFSET, ORDER_RANDOM, ORDER_PAIRED, ORDER_ROLLING};
    name = '{"staggered member-major", "beat-major", "offset by offset, shared", "random, shared",
             "two granules member-major, opened in pairs", "two granules member-major, opened in turn"};
    start_run(100, 6);
    push(new_spec(16, ORDER_WORST));
    for (int o = 0; o < 6; o++) begin
      push(new_spec(16, order[o]));
      push(random_error_spec(16, order[o], 1'b0));
    end

    // single-port stripes on both pairs
    push(random_error_spec(4, ORDER_PORT0, 1'b1));
    push(new_spec(5, ORDER_PORT0));
    push(random_error_spec(4, ORDER_PORT1, 1'b1));
    push(new_spec(6, ORDER_PORT1));
    wait_total_records(17, 50000);
    wait_idle(5000);

    worst = 0;
    for (int o = 0; o < 6; o++) begin
      interval[o] = commit_interval(2 * o, 2 * o + 2);
      $display("orders: %s, %0d core cycles per stripe", name[o], interval[o]);
      worst = (interval[o] > worst) ? interval[o] : worst;
    end
    $display("FIGURE stripe_cycles %0d", worst);
    for (int o = 0; o < 6; o++) begin
      if (interval[o] > 2100) begin
        fail($sformatf("%0d cycles per 16-member stripe with the %s order, the limit is 2100", interval[o], name[o]));
      end
    end
  endtask

  // SHORT STRIPES
  // A 4-member stripe takes 513 cycles without a strip and 641 with one, plus
  // a few cycles at each boundary, which is taken as 4 percent.
  task automatic test_short();
    int s;
    int plain;
    int corrected;
    start_run(100, 6);
    configure(REG_CONTROL, 32'h0);
    expect_no_fetch = 1'b1;
    for (int i = 0; i < 8; i++) begin
      push(new_spec(4, ORDER_WORST));
    end
    wait_pushes(20000);
    cycles(200);
    expect_no_fetch = 1'b0;
    configure(REG_CONTROL, 32'h1);
    for (int i = 0; i < 8; i++) begin
      s = new_spec(4, ORDER_WORST);
      add_error(s, ERROR_STRIP, MEMBER_P, int'($urandom_range(0, 99)), 50, 61);
      push(s);
    end
    wait_total_records(16, 40000);
    plain = commit_interval(2, 7);
    corrected = commit_interval(10, 15);
    $display("short: 4-member stripes without a strip, %0d core cycles per stripe (table 513)", plain);
    $display("short: 4-member stripes with a strip, %0d core cycles per stripe (table 641)", corrected);
    if (plain > 533 || corrected > 666) begin
      fail("4-member stripes run slower than the throughput table allows");
    end
  endtask

  // VERDICTS
  task automatic test_verdicts();
    int s;
    int order [4];
    int first_own;
    int total;
    int stale;
    int dropped;
    int protocol;
    int seen [8];
    order = '{ORDER_WORST, ORDER_OFFSET, ORDER_RANDOM, ORDER_BEAT};
    load_case_records();
    start_run(100, 6);

    // reference model cases
    for (int i = 0; i < case_total; i++) begin
      push(new_case_spec(i, order[i % 4]));
    end

    // own cases
    first_own = spec_count;
    s = new_spec(16, ORDER_WORST);
    add_error(s, ERROR_STRIP, 0, 0, 1366, 3);
    spec_intent[s] = VERDICT_DATA;
    push(s);
    s = new_spec(12, ORDER_OFFSET);
    add_error(s, ERROR_STRIP, 9, 0, 1, 1);
    spec_intent[s] = VERDICT_DATA;
    push(s);
    s = new_spec(16, ORDER_RANDOM);
    add_error(s, ERROR_PHANTOM, 14, 33, 70, 53);
    spec_intent[s] = VERDICT_UNCORRECTABLE;
    push(s);
    s = new_spec(7, ORDER_WORST);
    add_error(s, ERROR_PHANTOM, 254, 4000, 96, 1);
    spec_intent[s] = VERDICT_UNCORRECTABLE;
    push(s);
    s = new_spec(5, ORDER_BEAT);
    add_error(s, ERROR_STRIP, MEMBER_P, 0, 4096, 1);
    spec_intent[s] = VERDICT_P;
    push(s);
    s = new_spec(11, ORDER_STAGGER);
    add_error(s, ERROR_STRIP, MEMBER_Q, 4095, 1, 1);
    spec_intent[s] = VERDICT_Q;
    push(s);
    s = new_spec(9, ORDER_RANDOM);
    add_error(s, ERROR_STRIP, 2, 10, 20, 7);
    add_error(s, ERROR_STRIP, MEMBER_Q, 2000, 3, 5);
    spec_intent[s] = VERDICT_UNCORRECTABLE;
    push(s);
    s = new_spec(14, ORDER_OFFSET);
    add_error(s, ERROR_STRIP, 11, 1, 2048, 2);
    spec_intent[s] = VERDICT_DATA;
    push(s);

    // two z inside one 8-byte group
    for (int i = 0; i < 3; i++) begin
      s = new_spec(8, ORDER_WORST);
      add_error(s, ERROR_STRIP, 1, (i == 0) ? 5 : ((i == 1) ? 13 : 1), 256, 16);
      add_error(s, ERROR_STRIP, 2 + i, (i == 0) ? 7 : ((i == 1) ? 15 : 3), 256, 16);
      spec_intent[s] = VERDICT_UNCORRECTABLE;
      push(s);
    end
    total = spec_count;
    wait_total_records(total, 60000);
    wait_idle(10000);
    for (int i = 0; i < total; i++) begin
      if (spec_records[i] != 1) begin
        fail($sformatf("stripe %h has %0d records", spec_stripe[i], spec_records[i]));
      end else if (spec_intent[i] >= 0 && spec_verdict_log[i][0] != spec_intent[i]) begin
        fail($sformatf("stripe %h was written for verdict %0d and got %0d", spec_stripe[i], spec_intent[i],
                       spec_verdict_log[i][0]));
      end
    end

    // stale, dropped and protocol error records
    stale = new_spec(4, ORDER_WORST);
    push(stale);
    wait_first_beat(stale, 5000);
    cycles(100);
    notify_expect(0, spec_stripe[stale], 1'b1);
    wait_records(stale, 2, 6000);
    expect_record(stale, 0, VERDICT_STALE, 0);
    expect_record(stale, 1, VERDICT_CLEAN, 1);
    configure(REG_RETRY_LIMIT, 32'h0);
    dropped = new_spec(6, ORDER_WORST);
    add_error(dropped, ERROR_STRIP, 3, 5, 5, 5);
    push(dropped);
    wait_first_beat(dropped, 5000);
    cycles(100);
    notify_expect(1, spec_stripe[dropped], 1'b1);
    wait_records(dropped, 1, 6000);
    expect_record(dropped, 0, VERDICT_DROPPED, 0);
    configure(REG_RETRY_LIMIT, 32'h3);
    protocol = new_spec(6, ORDER_WORST);
    spec_flags[protocol] = FLAG_MEMBER;
    push(protocol);
    wait_first_beat(protocol, 5000);
    send_beat(1, latest_tag(protocol), 4, 3, '1, 1'b0);
    wait_records(protocol, 1, 6000);
    wait_idle(10000);

    for (int v = 0; v < 8; v++) begin
      seen[v] = 0;
    end
    for (int i = 0; i < spec_count; i++) begin
      for (int j = 0; j < spec_records[i] && j < LOG; j++) begin
        seen[spec_verdict_log[i][j]]++;
      end
    end
    for (int v = 0; v < 8; v++) begin
      if (seen[v] == 0) begin
        fail($sformatf("no record with verdict %0d", v));
      end
    end
    $display("verdicts: %0d reference cases and %0d own cases agree, every verdict seen", case_total,
             total - first_own);
  endtask

  // STALE STRIPES
  task automatic test_stale();
    int s;
    int learned [2];
    int slot;
    int predicted;
    int target;
    bit newer;
    int start;
    int arrival;
    int commit;
    int release_edge;
    int lag;
    int low;
    int high;
    int middle;
    start_run(100, 6);

    // a hit before the first beat
    fetch_hold = 1'b1;
    s = new_spec(4, ORDER_WORST);
    add_error(s, ERROR_STRIP, MEMBER_P, 11, 60, 17);
    push(s);
    wait_requests(s, 1, 3000);
    cycles(5);
    notify_expect(0, spec_stripe[s], 1'b1);
    cycles(20);
    fetch_hold = 1'b0;
    wait_records(s, 2, 6000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_P, 1);

    // a hit during the fill
    s = new_spec(6, ORDER_WORST);
    push(s);
    wait_first_beat(s, 3000);
    cycles(150);
    notify_expect(1, spec_stripe[s], 1'b1);
    wait_records(s, 2, 8000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_CLEAN, 1);

    // a hit while localizing
    s = new_spec(5, ORDER_WORST);
    add_error(s, ERROR_STRIP, 1, 0, 200, 19);
    push(s);
    wait_last_beat(s, 4000);
    cycles(200);
    notify_expect(0, spec_stripe[s], 1'b1);
    wait_records(s, 2, 8000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_DATA, 1);

    // notify during the correction strip
    s = new_spec(4, ORDER_WORST);
    add_error(s, ERROR_STRIP, MEMBER_Q, 3, 100, 41);
    push(s);
    wait_records(s, 1, 5000);
    cycles(80);
    if (egress_beat < 0) begin
      fail("the correction strip ended before the notify");
    end
    notify_expect(1, spec_stripe[s], 1'b0);
    wait_idle(5000);
    expect_record(s, 0, VERDICT_Q, 0);
    if (spec_records[s] != 1) begin
      fail("a stripe notified during its correction strip was scrubbed again");
    end

    // notifies around the commit edge
    // The latency from the last beat to the commit is learned on each buffer
    // pair first.
    for (int n = 0; n < 2; n++) begin
      s = new_spec(4, ORDER_WORST);
      push(s);
      wait_records(s, 1, 5000);
      wait_idle(5000);
      slot = latest_slot(s);
      learned[request_tag[slot] & 1] = spec_commit_log[s][0] - request_last_edge[slot];
    end
    for (int delta = -1; delta <= 1; delta++) begin
      s = new_spec(4, ORDER_WORST);
      push(s);
      wait_last_beat(s, 5000);
      slot = latest_slot(s);
      predicted = request_last_edge[slot] + learned[request_tag[slot] & 1];
      notify_at(0, spec_stripe[s], predicted + delta);
      expect_answer(0, predicted + delta, delta < 0);
      wait_records(s, 1, 5000);
      if (spec_commit_log[s][0] != predicted) begin
        fail($sformatf("commit at edge %0d, %0d after the last beat was learned, so the notify missed its place",
                       spec_commit_log[s][0], predicted - request_last_edge[slot]));
      end
      expect_record(s, 0, (delta < 0) ? VERDICT_STALE : VERDICT_CLEAN, 0);
      wait_idle(6000);
    end

    // notifies around the allocation edge
    for (int delta = 0; delta >= -1; delta--) begin
      fr_ready_mode = READY_FIXED;
      fr_ready_value = 1'b0;
      s = new_spec(4, ORDER_WORST);
      push(s);
      while (!fr_shown) begin
        guard(edge_count, 5000, "a fetch request");
      end
      target = edge_count + 4;
      notify_at(1, spec_stripe[s], target + delta);
      wait_edge(target - 1);
      fr_ready_value = 1'b1;
      wait_edge(target);
      fr_ready_value = 1'b0;
      fr_ready_mode = READY_ALWAYS;
      expect_answer(1, target + delta, delta == 0);
      if (request_alloc_edge[latest_slot(s)] != target) begin
        fail("the fetch request was not accepted at the edge the test set");
      end
      wait_idle(6000);
      expect_record(s, 0, (delta == 0) ? VERDICT_STALE : VERDICT_CLEAN, 0);
    end

    // both ports on one entry
    s = new_spec(4, ORDER_WORST);
    push(s);
    wait_first_beat(s, 5000);
    cycles(40);
    target = edge_count + 2;
    notify_at(0, spec_stripe[s], target);
    notify_now(1, spec_stripe[s]);
    expect_answer(0, target, 1'b1);
    expect_answer(1, target, 1'b1);
    wait_requests(s, 2, 6000);
    wait_first_beat(s, 5000);
    cycles(30);
    notify_expect(1, spec_stripe[s], 1'b1);
    cycles(25);
    notify_expect(0, spec_stripe[s], 1'b1);
    wait_records(s, 3, 10000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_STALE, 1);
    expect_record(s, 2, VERDICT_CLEAN, 2);

    // two entries hold one stripe
    s = new_spec(4, ORDER_WORST);
    push(s);
    push(s);
    wait_requests(s, 2, 6000);
    cycles(10);
    notify_expect(0, spec_stripe[s], 1'b1);
    wait_records(s, 4, 10000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_STALE, 0);
    expect_record(s, 2, VERDICT_CLEAN, 1);
    expect_record(s, 3, VERDICT_CLEAN, 1);

    // retry limits 1, 0 and the default 3
    configure(REG_RETRY_LIMIT, 32'h1);
    s = new_spec(4, ORDER_WORST);
    push(s);
    for (int n = 1; n <= 2; n++) begin
      wait_requests(s, n, 6000);
      wait_first_beat(s, 5000);
      cycles(30);
      notify_expect(n % 2, spec_stripe[s], 1'b1);
    end
    wait_records(s, 2, 6000);
    wait_idle(6000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_DROPPED, 1);
    if (spec_requests[s] != 2) begin
      fail("a dropped stripe was requested again");
    end
    configure(REG_RETRY_LIMIT, 32'h0);
    s = new_spec(4, ORDER_WORST);
    push(s);
    wait_first_beat(s, 5000);
    cycles(30);
    notify_expect(0, spec_stripe[s], 1'b1);
    wait_idle(6000);
    expect_record(s, 0, VERDICT_DROPPED, 0);
    configure(REG_RETRY_LIMIT, 32'h3);
    s = new_spec(4, ORDER_WORST);
    push(s);
    for (int n = 1; n <= 4; n++) begin
      wait_requests(s, n, 6000);
      wait_first_beat(s, 5000);
      cycles(30);
      notify_expect(n % 2, spec_stripe[s], 1'b1);
    end
    wait_idle(8000);
    for (int n = 0; n < 3; n++) begin
      expect_record(s, n, VERDICT_STALE, n);
    end
    expect_record(s, 3, VERDICT_DROPPED, 3);

    // retry count at its largest value
    // With RETRY_LIMIT 15 the count reaches 15 and the stripe is dropped
    // there, so the 4-bit field never wraps.
    configure(REG_RETRY_LIMIT, 32'hf);
    s = new_spec(4, ORDER_WORST);
    push(s);
    for (int n = 1; n <= 16; n++) begin
      wait_requests(s, n, 6000);
      wait_first_beat(s, 5000);
      cycles(30);
      notify_expect(n % 2, spec_stripe[s], 1'b1);
    end
    wait_idle(8000);
    for (int n = 0; n < 15; n++) begin
      expect_record(s, n, VERDICT_STALE, n);
    end
    expect_record(s, 15, VERDICT_DROPPED, 15);
    if (spec_requests[s] != 16) begin
      fail("a stripe dropped at retry count 15 was requested again");
    end

    // RETRY_LIMIT written in a commit cycle
    // The ports do not show the edge at which the core takes the write, so
    // the commit is moved across the write by bisection, from a commit after
    // the reply (new limit) to one before the request reaches the node (old
    // limit). The last two trials are one edge apart, so one of them commits
    // in the cycle of the write. In every trial the record and the requeue
    // must follow the same limit.
    configure(REG_RETRY_LIMIT, 32'h1);
    retry_trial(-1, 0, newer, start, arrival, commit, release_edge);
    if (!newer) begin
      fail("a stale record committed after the RETRY_LIMIT write's reply followed the old limit");
    end
    lag = commit - release_edge;
    high = commit - start;
    low = arrival - 10;
    retry_trial(low, lag, newer, start, arrival, commit, release_edge);
    if (newer) begin
      fail("a stale record committed before the RETRY_LIMIT write reached the node followed the new limit");
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      retry_trial(middle, lag, newer, start, arrival, commit, release_edge);
      if (newer) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    $display("stale: a RETRY_LIMIT write holds from the commit %0d core edges after the bench starts it", high);
    configure(REG_RETRY_LIMIT, 32'h3);
  endtask

  // PROTOCOL ERRORS
  task automatic test_protocol();
    int          s;
    int          tag;
    int          hold [4];
    int          slot;
    int          port;
    bit          blocked [2];
    logic [127:0] data;
    int          first [2];
    int          last;
    int          boundary;
    logic [4:0]  race [9];
    start_run(100, 6);

    // foreign tags
    send_beat(0, 1, 0, 0, {4{$urandom}}, 1'b0);
    foreign_sent++;
    wait_manual(200);

    // foreign beats on both ports in one cycle count twice
    send_beat(0, 2, 0, 5, {4{$urandom}}, 1'b1);
    send_beat(1, 3, 1, 5, {4{$urandom}}, 1'b1);
    foreign_sent += 2;
    wait_manual(200);
    if (last_manual_edge(0) != last_manual_edge(1)) begin
      fail("the paired foreign beats were not taken in one cycle");
    end
    check_read(DUT_HOP, REG_FOREIGN_BEATS, 32'h3);
    s = new_spec(6, ORDER_WORST);
    push(s);
    wait_first_beat(s, 5000);
    cycles(20);
    send_beat(1, (latest_tag(s) + 2) % 4, 3, 17, {4{$urandom}}, 1'b0);
    foreign_sent++;
    wait_records(s, 1, 5000);

    // members outside the stripe
    s = new_spec(6, ORDER_WORST);
    spec_flags[s] = FLAG_MEMBER;
    push(s);
    wait_first_beat(s, 5000);
    cycles(10);
    send_beat(0, latest_tag(s), 4, 10, {4{$urandom}}, 1'b0);
    send_beat(1, latest_tag(s), 13, 11, {4{$urandom}}, 1'b0);
    wait_records(s, 1, 5000);

    // late beats
    s = new_spec(4, ORDER_WORST);
    spec_flags[s] = FLAG_LATE;
    push(s);
    wait_first_beat(s, 5000);
    cycles(80);
    send_beat(0, latest_tag(s), 0, 1, {4{$urandom}}, 1'b0);
    wait_records(s, 1, 5000);
    s = new_spec(4, ORDER_WORST);
    spec_flags[s] = FLAG_LATE;
    push(s);
    wait_last_beat(s, 5000);
    cycles(40);
    send_beat(1, latest_tag(s), 1, 7, {4{$urandom}}, 1'b0);
    wait_records(s, 1, 5000);

    // duplicate member
    s = new_spec(6, ORDER_WORST);
    spec_flags[s] = FLAG_DUPLICATE;
    skip_beats(s, 2, 100, 100);
    push(s);
    wait_requests(s, 1, 5000);
    send_beat(0, latest_tag(s), 2, 100, stored_beat(s, 2, 100), 1'b0);
    send_beat(0, latest_tag(s), 2, 100, ~stored_beat(s, 2, 100), 1'b0);
    wait_records(s, 1, 5000);

    // one beat on both ports
    // Port 1's copy is dropped, so the wrong data on port 0 shows in the
    // bad-byte count.
    s = new_spec(6, ORDER_WORST);
    spec_flags[s] = FLAG_DUPLICATE;
    add_error(s, ERROR_STRIP, 3, 16 * 120, 5, 3);
    skip_beats(s, 3, 120, 120);
    push(s);
    wait_requests(s, 1, 5000);
    data = stored_beat(s, 3, 120);
    send_beat(0, latest_tag(s), 3, 120, data, 1'b1);
    send_beat(1, latest_tag(s), 3, 120, data ^ error_word(s, 3, 120), 1'b1);
    wait_manual(500);
    if (last_manual_edge(0) != last_manual_edge(1)) begin
      fail("the paired beats were not taken in one cycle");
    end
    wait_records(s, 1, 5000);

    // two members of one offset at once
    s = new_spec(6, ORDER_WORST);
    skip_beats(s, ALL_MEMBERS, 50, 50);
    push(s);
    wait_requests(s, 1, 5000);
    for (int i = 0; i < 6; i += 2) begin
      send_beat(0, latest_tag(s), member_code(6, i), 50, stored_beat(s, member_code(6, i), 50), 1'b1);
      send_beat(1, latest_tag(s), member_code(6, i + 1), 50, stored_beat(s, member_code(6, i + 1), 50), 1'b1);
    end
    wait_manual(500);
    if (last_manual_edge(0) != last_manual_edge(1)) begin
      fail("the paired beats were not taken in one cycle");
    end
    wait_records(s, 1, 5000);
    wait_idle(5000);

    // first beats of two stripes in one cycle
    // Each port carries a stripe of its own, so both buffer pairs are claimed
    // in one cycle.
    fetch_enabled = 1'b0;
    hold[0] = new_spec(4, ORDER_WORST);
    hold[1] = new_spec(4, ORDER_WORST);
    add_error(hold[1], ERROR_STRIP, 1, 40, 20, 33);
    push(hold[0]);
    push(hold[1]);
    wait_requests(hold[1], 1, 5000);
    for (int i = 0; i < 2; i++) begin
      first[i] = manual_tail[i];
    end
    for (int b = 0; b < 256; b++) begin
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < 2; i++) begin
          send_beat(i, latest_tag(hold[i]), member_code(4, m), b, stored_beat(hold[i], member_code(4, m), b),
                    b == 0 && m == 0);
        end
      end
    end
    wait_manual(3000);
    if (manual_edge[0][first[0] % MANUAL] != manual_edge[1][first[1] % MANUAL]) begin
      fail("the first beats of the two stripes were not taken in one cycle");
    end
    wait_records(hold[1], 1, 5000);
    wait_idle(5000);

    // a beat in the cycle its entry or stripe times out
    // The last member of offset 255 comes later and later after the entry's
    // (or the stripe's) other beats. Up to 40 cycles it is in time. One cycle
    // later it meets the timeout and is taken without a flag, and the stripe
    // has the timeout flag. After that the beat is late.
    for (int kind = 0; kind < 2; kind++) begin
      configure(REG_ENTRY_TIMEOUT, (kind == 0) ? 32'd40 : 32'd0);
      configure(REG_STRIPE_TIMEOUT, (kind == 0) ? 32'd0 : 32'd40);
      for (int gap = 37; gap <= 45; gap++) begin
        s = new_spec(4, ORDER_WORST);
        spec_flags_free[s] = 1'b1;
        spec_check_bad[s] = 1'b0;
        push(s);
        wait_requests(s, 1, 5000);
        for (int b = 0; b < 256; b++) begin
          for (int m = 0; m < 4; m++) begin
            if (b < 255 || m < 3) begin
              send_beat(b % 2, latest_tag(s), member_code(4, m), b, stored_beat(s, member_code(4, m), b), 1'b0);
            end
          end
        end
        wait_manual(3000);
        last = last_manual_edge(1);
        if (kind == 1 && last_manual_edge(0) > last) begin
          last = last_manual_edge(0);
        end
        wait_edge(last + gap - 1);
        send_beat(1, latest_tag(s), MEMBER_Q, 255, stored_beat(s, MEMBER_Q, 255), 1'b0);
        wait_manual(100);
        if (last_manual_edge(1) != last + gap) begin
          fail($sformatf("the beat for a gap of %0d cycles was taken %0d cycles after the others", gap,
                         last_manual_edge(1) - last));
        end
        wait_records(s, 1, 5000);
        race[gap - 37] = spec_flag_log[s][0];
      end
      boundary = -1;
      for (int i = 0; i < 9; i++) begin
        if (race[i] == FLAG_TIMEOUT) begin
          boundary = (boundary < 0) ? 37 + i : 1000;
        end
      end
      if (boundary != 41) begin
        fail($sformatf("the beat met the %s timeout at gap %0d, expected exactly at 41", (kind == 0) ? "entry" : "stripe",
                       boundary));
      end
      for (int i = 0; i < 9; i++) begin
        if ((37 + i < boundary && race[i] != 5'b0) || (37 + i > boundary && race[i] != (FLAG_TIMEOUT | FLAG_LATE))) begin
          fail($sformatf("a beat %0d cycles after the others gave flags %b", 37 + i, race[i]));
        end
      end
    end
    wait_idle(5000);
    fetch_enabled = 1'b1;

    // missing offset, stripe timeout
    configure(REG_ENTRY_TIMEOUT, 32'd0);
    configure(REG_STRIPE_TIMEOUT, 32'd600);
    s = new_spec(6, ORDER_WORST);
    spec_flags[s] = FLAG_TIMEOUT;
    spec_check_bad[s] = 1'b0;
    skip_beats(s, ALL_MEMBERS, 200, 200);
    push(s);
    wait_records(s, 1, 8000);

    // missing member, entry timeout
    configure(REG_ENTRY_TIMEOUT, 32'd300);
    configure(REG_STRIPE_TIMEOUT, 32'd0);
    s = new_spec(6, ORDER_WORST);
    spec_flags[s] = FLAG_TIMEOUT;
    spec_check_bad[s] = 1'b0;
    skip_beats(s, 1, 37, 37);
    push(s);
    wait_records(s, 1, 8000);
    wait_idle(5000);

    // eight entries time out
    configure(REG_ENTRY_TIMEOUT, 32'd300);
    configure(REG_STRIPE_TIMEOUT, 32'd0);
    s = new_spec(4, ORDER_PAIRED);
    spec_flags[s] = FLAG_TIMEOUT;
    spec_check_bad[s] = 1'b0;
    skip_beats(s, 1, 248, 255);
    push(s);
    wait_records(s, 1, 8000);
    wait_idle(5000);

    // eight entries held open
    // Member 1 of offsets 0 to 7 never comes, so eight entries stay open
    // until the stripe times out, and every later offset must pass through
    // the ninth entry without a wait as long as the stripe timeout. The first
    // two offsets start in one cycle on both ports, so the free entry is not
    // the top one. One stripe runs on each buffer pair.
    configure(REG_ENTRY_TIMEOUT, 32'd0);
    configure(REG_STRIPE_TIMEOUT, 32'd300);
    fetch_enabled = 1'b0;
    for (int n = 0; n < 2; n++) begin
      s = new_spec(4, ORDER_WORST);
      spec_flags[s] = FLAG_TIMEOUT;
      spec_check_bad[s] = 1'b0;
      push(s);
      wait_requests(s, 1, 5000);
      tag = latest_tag(s);
      send_beat(0, tag, 0, 0, stored_beat(s, 0, 0), 1'b1);
      send_beat(1, tag, 0, 1, stored_beat(s, 0, 1), 1'b1);
      for (int b = 2; b < 8; b++) begin
        send_beat(0, tag, 0, b, stored_beat(s, 0, b), 1'b0);
      end
      for (int b = 0; b < 8; b++) begin
        send_beat(0, tag, MEMBER_P, b, stored_beat(s, MEMBER_P, b), 1'b0);
        send_beat(0, tag, MEMBER_Q, b, stored_beat(s, MEMBER_Q, b), 1'b0);
      end
      for (int b = 8; b < 256; b++) begin
        for (int m = 0; m < 4; m++) begin
          send_beat(0, tag, member_code(4, m), b, stored_beat(s, member_code(4, m), b), 1'b0);
        end
      end
      wait_records(s, 1, 8000);
      wait_idle(5000);
    end
    fetch_enabled = 1'b1;

    // short entry timeout, slow entries
    // Each entry fills for longer than the timeout, with short gaps between
    // its beats, so none may time out.
    configure(REG_ENTRY_TIMEOUT, 32'd40);
    configure(REG_STRIPE_TIMEOUT, 32'h10000);
    push(new_spec(16, ORDER_WORST));
    push(new_spec(16, ORDER_PAIRED));
    wait_idle(10000);

    // stripe timeout beside open entries
    // The first stripe times out while the other pair's stripe holds all
    // eight entries, whose last beats are sent only after the first record.
    configure(REG_ENTRY_TIMEOUT, 32'h1000);
    configure(REG_STRIPE_TIMEOUT, 32'd1000);
    hold[0] = new_spec(4, ORDER_WORST);
    spec_flags[hold[0]] = FLAG_TIMEOUT;
    spec_check_bad[hold[0]] = 1'b0;
    skip_beats(hold[0], ALL_MEMBERS, 100, 100);
    hold[1] = new_spec(4, ORDER_WORST);
    skip_beats(hold[1], MEMBER_Q, 248, 255);
    push(hold[0]);
    push(hold[1]);
    wait_last_beat(hold[1], 5000);
    wait_records(hold[0], 1, 3000);
    for (int b = 248; b < 256; b++) begin
      send_beat(b % 2, latest_tag(hold[1]), MEMBER_Q, b, stored_beat(hold[1], MEMBER_Q, b), 1'b0);
    end
    wait_records(hold[1], 1, 5000);
    wait_idle(5000);

    // timers held behind a waiting beat
    // The second stripe's last beats queue behind the third stripe's first
    // beat, which waits while the first stripe's buffer is sending.
    configure(REG_ENTRY_TIMEOUT, 32'd100);
    configure(REG_STRIPE_TIMEOUT, 32'd150);
    eg_ready_mode = READY_FIXED;
    eg_ready_value = 1'b0;
    fetch_enabled = 1'b0;
    for (int i = 0; i < 3; i++) begin
      hold[i] = new_spec(4, ORDER_WORST);
      push(hold[i]);
    end
    add_error(hold[0], ERROR_STRIP, MEMBER_P, 9, 30, 101);
    for (int i = 0; i < 3; i++) begin
      wait_requests(hold[i], 1, 5000);
      for (int b = 0; b < 256; b++) begin
        for (int m = 0; m < 4; m++) begin
          if (i == 1 && m == 3 && b >= 252) begin
            continue;
          end
          send_beat((m + b) % 2, latest_tag(hold[i]), member_code(4, m), b,
                    stored_beat(hold[i], member_code(4, m), b), 1'b0);
          if (i == 2 && m == 0 && b == 0) begin
            for (int late = 252; late < 256; late++) begin
              send_beat(0, latest_tag(hold[1]), MEMBER_Q, late, stored_beat(hold[1], MEMBER_Q, late), 1'b0);
            end
          end
        end
      end
    end
    wait_records(hold[0], 1, 5000);
    cycles(1500);
    eg_ready_mode = READY_ALWAYS;
    wait_records(hold[2], 1, 8000);
    wait_idle(5000);
    fetch_enabled = 1'b1;

    // egress held past both timeouts
    // The next stripe waits for its buffer, and nothing may time out.
    configure(REG_ENTRY_TIMEOUT, 32'd100);
    configure(REG_STRIPE_TIMEOUT, 32'd150);
    eg_ready_mode = READY_FIXED;
    eg_ready_value = 1'b0;
    for (int i = 0; i < 4; i++) begin
      hold[i] = new_spec(4, ORDER_WORST);
    end
    add_error(hold[0], ERROR_STRIP, MEMBER_P, 9, 30, 101);
    for (int i = 0; i < 4; i++) begin
      push(hold[i]);
    end
    wait_records(hold[0], 1, 6000);
    wait_requests(hold[2], 1, 6000);
    cycles(2000);
    slot = latest_slot(hold[2]);
    if (request_todo[slot] < 4 * 256 - 8) begin
      fail("the stripe behind the held egress was not held back");
    end
    eg_ready_mode = READY_ALWAYS;
    wait_records(hold[3], 1, 8000);
    wait_idle(5000);

    // order flag
    // A beat that comes before the stripe two before it has had one is
    // dropped, and the same beat sent again later counts.
    configure(REG_ENTRY_TIMEOUT, 32'h1000);
    configure(REG_STRIPE_TIMEOUT, 32'h10000);
    fetch_hold = 1'b1;
    for (int i = 0; i < 3; i++) begin
      hold[i] = new_spec(4, ORDER_WORST);
      push(hold[i]);
    end
    spec_flags[hold[2]] = FLAG_ORDER;
    wait_requests(hold[2], 1, 5000);
    send_beat(0, latest_tag(hold[2]), 0, 0, stored_beat(hold[2], 0, 0), 1'b0);
    wait_manual(200);
    cycles(10);
    fetch_hold = 1'b0;
    wait_records(hold[2], 1, 8000);
    wait_idle(5000);

    // stripe with no beat
    configure(REG_STRIPE_TIMEOUT, 32'd400);
    s = new_spec(5, ORDER_WORST);
    spec_flags[s] = FLAG_TIMEOUT;
    spec_check_bad[s] = 1'b0;
    skip_beats(s, ALL_MEMBERS, 0, 255);
    push(s);
    wait_records(s, 1, 5000);
    wait_idle(5000);

    // three stripes interleaved
    // The third stripe's beats wait while the first still fills, so both
    // ports stall until the first stripe times out. Its later beats then
    // find no lock entry.
    configure(REG_STRIPE_TIMEOUT, 32'd1500);
    fetch_enabled = 1'b0;
    for (int i = 0; i < 3; i++) begin
      hold[i] = new_spec(4, ORDER_WORST);
      push(hold[i]);
    end
    spec_flags[hold[0]] = FLAG_TIMEOUT;
    spec_check_bad[hold[0]] = 1'b0;
    wait_requests(hold[2], 1, 5000);
    blocked[0] = 1'b0;
    blocked[1] = 1'b0;
    for (int g = 0; g < 64; g++) begin
      for (int i = 0; i < 3; i++) begin
        for (int m = 0; m < 4; m++) begin
          for (int b = 0; b < 4; b++) begin
            port = (m + b) % 2;
            if (i == 2) begin
              blocked[port] = 1'b1;
            end else if (i == 0 && blocked[port]) begin
              foreign_sent++;
            end
            send_beat(port, latest_tag(hold[i]), member_code(4, m), 4 * g + b,
                      stored_beat(hold[i], member_code(4, m), 4 * g + b), 1'b0);
          end
        end
      end
    end
    wait_records(hold[2], 1, 20000);
    wait_idle(5000);

    // entry timeout at its largest setting
    // The timer stops at 65,535 and must still time out. The Q beats of
    // offsets 254 and 255 come 65,535 and 65,536 cycles after their
    // entries' previous beats, so the first is in time, the second meets the
    // timeout, and the record has the timeout flag alone.
    configure(REG_ENTRY_TIMEOUT, 32'hffff);
    configure(REG_STRIPE_TIMEOUT, 32'd0);
    s = new_spec(4, ORDER_WORST);
    spec_flags[s] = FLAG_TIMEOUT;
    spec_check_bad[s] = 1'b0;
    push(s);
    wait_requests(s, 1, 5000);
    for (int b = 0; b < 256; b++) begin
      for (int m = 0; m < 4; m++) begin
        if (b < 254 || m < 3) begin
          send_beat(b % 2, latest_tag(s), member_code(4, m), b, stored_beat(s, member_code(4, m), b), 1'b0);
        end
      end
    end
    wait_manual(3000);
    first[0] = last_manual_edge(0) + 65535;
    first[1] = last_manual_edge(1) + 65536;
    port = (first[0] <= first[1]) ? 0 : 1;
    for (int i = 0; i < 2; i++) begin
      wait_edge(first[port] - 1);
      send_beat(port, latest_tag(s), MEMBER_Q, 254 + port, stored_beat(s, MEMBER_Q, 254 + port),
                first[0] == first[1]);
      if (first[0] == first[1]) begin
        send_beat(1 - port, latest_tag(s), MEMBER_Q, 255 - port, stored_beat(s, MEMBER_Q, 255 - port), 1'b1);
        break;
      end
      port = 1 - port;
    end
    wait_manual(100);
    if (last_manual_edge(0) != first[0] || last_manual_edge(1) != first[1]) begin
      fail("the Q beats of offsets 254 and 255 were not taken at the edges the test set");
    end
    wait_records(s, 1, 5000);
    wait_idle(5000);
    fetch_enabled = 1'b1;
    configure(REG_ENTRY_TIMEOUT, 32'h1000);
    configure(REG_STRIPE_TIMEOUT, 32'h10000);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int          s;
    int          x [4];
    int          target;
    int          id;
    int          span;
    int          step;
    int          start;
    logic [31:0] value;
    start_run(100, 6);
    configure(REG_RETRY_LIMIT, 32'h1);
    configure(REG_ENTRY_TIMEOUT, 32'h0c00);
    configure(REG_STRIPE_TIMEOUT, 32'h00c000);

    // reset of minimum length in traffic
    for (int i = 0; i < 4; i++) begin
      x[i] = new_spec(16, ORDER_WORST);
    end
    add_error(x[1], ERROR_STRIP, 4, 0, 400, 9);
    add_error(x[2], ERROR_STRIP, MEMBER_P, 3, 400, 9);
    for (int i = 0; i < 4; i++) begin
      push(x[i]);
    end
    wait_pushes(20000);
    wait_first_beat(x[1], 8000);
    cycles(333);
    target = edge_count + 2;
    notify_at(0, spec_stripe[x[1]], target);
    core_reset(64);
    id = post(ring_header(1'b0, DUT_HOP, REG_STRIPES), 32'h0);
    wait_edge(target + 1);
    if (core_reset_edge != target) begin
      fail("the core reset did not start at the edge the test set");
    end

    // first transfers after the reset
    send_beat(0, 0, 0, 0, {4{$urandom}}, 1'b0);
    notify_now(1, spec_stripe[x[2]]);
    expect_answer(0, target, 1'b1);
    wait_core_running();
    cycles(4);
    if (last_manual_edge(0) != target + 65) begin
      fail($sformatf("the first beat after the reset was taken at edge %0d, expected %0d", last_manual_edge(0),
                     target + 65));
    end
    expect_answer(1, target + 65, 1'b0);
    foreign_sent++;
    ring_wait(id, 5000);
    if (ticket_lost[id % OPS]) begin
      fail("a ring access that met the core reset got no reply");
    end

    // state after the reset
    check_read(DUT_HOP, REG_STATUS, 32'h0);
    check_read(DUT_HOP, REG_STRIPES, 32'h0);
    check_read(DUT_HOP, REG_FOREIGN_BEATS, 32'h1);
    check_read(DUT_HOP, REG_RETRY_LIMIT, 32'h1);
    check_read(DUT_HOP, REG_ENTRY_TIMEOUT, 32'h0c00);
    check_read(DUT_HOP, REG_STRIPE_TIMEOUT, 32'h00c000);
    core_retry_limit = 1;

    // clean stripes on both pairs
    for (int i = 0; i < 4; i++) begin
      push(new_spec(16, ORDER_WORST));
    end
    wait_idle(20000);

    // programmed retry limit
    s = new_spec(4, ORDER_WORST);
    push(s);
    for (int n = 1; n <= 2; n++) begin
      wait_requests(s, n, 6000);
      wait_first_beat(s, 5000);
      cycles(30);
      notify_expect(n % 2, spec_stripe[s], 1'b1);
    end
    wait_idle(8000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_DROPPED, 1);

    // ring accesses during a long core reset
    core_reset(400);
    cycles(60);
    check_refused(DUT_HOP, 1'b0, REG_STRIPES, 32'h0);
    check_refused(DUT_HOP, 1'b1, REG_DESC_PUSH, 32'h3);
    check_read(DUT_HOP, REG_RING_STATUS, 32'h1);
    check_write(DUT_HOP, REG_ENTRY_TIMEOUT, 32'h0a00);
    if (core_low_edges == 0) begin
      fail("the ring accesses outlasted the core reset");
    end
    wait_core_running();
    check_read(DUT_HOP, REG_RING_STATUS, 32'h0);
    check_read(DUT_HOP, REG_ENTRY_TIMEOUT, 32'h0a00);

    // reset swept over a transfer
    id = post(ring_header(1'b0, DUT_HOP, REG_STATUS), 32'h0);
    start = edge_count;
    ring_wait(id, 5000);
    span = edge_count - start;
    step = (span + 31) / 32;
    for (int offset = 0; offset <= span; offset += step) begin
      id = post(ring_header(1'b0, DUT_HOP, REG_STATUS), 32'h0);
      cycles(offset);
      core_reset(64);
      ring_wait(id, 5000);
      if (ticket_lost[id % OPS]) begin
        fail($sformatf("a ring access met by a core reset %0d cycles in got no reply", offset));
      end
      if (!ticket_header[id % OPS][29] && ticket_data[id % OPS][10:0] != 11'h0) begin
        fail($sformatf("STATUS read %h around a core reset", ticket_data[id % OPS]));
      end
      wait_core_running();
    end
    check_read(DUT_HOP, REG_STATUS, 32'h0);
    push(new_spec(6, ORDER_WORST));

    // beat held on egress at the first edge of a reset
    wait_idle(20000);
    reset_held_beat(0);
    reset_held_beat(40);
    check_read(DUT_HOP, REG_STATUS, 32'h0);
    s = new_spec(4, ORDER_WORST);
    add_error(s, ERROR_STRIP, MEMBER_Q, 0, 30, 17);
    push(s);
    wait_records(s, 1, 8000);
  endtask

  // RING RESET
  task automatic test_ring_reset();
    int s;
    int id;
    int span;
    int target;
    start_run(100, 6);
    configure(REG_RETRY_LIMIT, 32'h1);
    configure(REG_ENTRY_TIMEOUT, 32'h0900);
    configure(REG_STRIPE_TIMEOUT, 32'h9000);

    // traffic through the resets
    for (int i = 0; i < 6; i++) begin
      s = new_spec(8, (i % 2) ? ORDER_RANDOM : ORDER_WORST);
      if (i % 2) begin
        add_error(s, ERROR_STRIP, i, 64 * i, 30, 13);
      end
      push(s);
    end
    wait_pushes(20000);
    wait_first_beat(s - 4, 8000);
    cycles(100);

    // ring reset alone in mid-traffic
    ring_reset(4);
    wait_ring_running();
    core_retry_limit = 3;
    check_read(DUT_HOP, REG_ID, BLOCK_ID);
    check_config_defaults();

    // default retry limit in the core
    s = new_spec(4, ORDER_WORST);
    push(s);
    for (int n = 1; n <= 2; n++) begin
      wait_requests(s, n, 12000);
      wait_first_beat(s, 8000);
      cycles(30);
      notify_expect(n % 2, spec_stripe[s], 1'b1);
    end
    wait_records(s, 3, 12000);
    expect_record(s, 0, VERDICT_STALE, 0);
    expect_record(s, 1, VERDICT_STALE, 1);
    expect_record(s, 2, VERDICT_CLEAN, 2);

    // reset swept over a transfer
    for (int i = 0; i < 3; i++) begin
      push(random_error_spec(16, ORDER_WORST, 1'b0));
    end
    wait_pushes(20000);
    id = post(ring_header(1'b0, DUT_HOP, REG_STRIPES), 32'h0);
    ring_wait(id, 5000);
    span = ticket_done_edge[id % OPS] - ticket_sent_edge[id % OPS];
    for (int offset = 0; offset <= span + 1; offset++) begin
      id = post(ring_header(1'b0, DUT_HOP, REG_STRIPES), 32'h0);
      while (ticket_start[id % OPS] != id) begin
        cycles(1);
      end
      target = ticket_sent_edge[id % OPS] + offset;
      wait_ring_edge(target - 1);
      if (ring_edge != target - 1) begin
        fail("the ring reset could not be placed");
      end
      ring_reset(4);
      wait_ring_running();
      ring_wait(id, 5000);
      if (!ticket_lost[id % OPS] && ticket_header[id % OPS][29]) begin
        fail("a core register read met by a ring reset returned the error bit");
      end
    end
    wait_idle(30000);
    check_read(DUT_HOP, REG_STRIPES, 32'(records_seen));

    // pushes met by a reset
    for (int offset = 0; offset < 6; offset++) begin
      push(new_spec(4, ORDER_WORST));
      while (!(tx_busy && op_kind[op_send % OPS] == KIND_DESC_PUSH)) begin
        cycles(1);
      end
      target = op_sent_edge[op_send % OPS] + 2 * offset;
      wait_ring_edge(target - 1);
      ring_reset(4);
      wait_ring_running();
    end
    check_config_defaults();

    // node reset alone while it holds a request
    reset_held_request(REG_ID);
    reset_held_request(REG_STATUS);
    reset_held_request(REG_DESC_PUSH);
    check_config_defaults();
  endtask

  // BOTH RESETS
  task automatic test_resets();
    int s;
    int lead;

    // random start state
    cycles(int'($urandom_range(20, 300)));
    bench_active = 1'b1;
    core_reset(64);
    ring_reset(4);
    wait_core_running();
    wait_ring_running();
    while (!checks_on || !ring_checks_on) begin
      cycles(1);
    end
    check_read(DUT_HOP, REG_ID, BLOCK_ID);
    check_config_defaults();
    check_read(DUT_HOP, REG_STATUS, 32'h0);
    for (int i = 0; i < 3; i++) begin
      push(random_error_spec(6, ORDER_RANDOM, 1'b1));
    end
    wait_idle(20000);

    // resets together and overlapping
    for (int n = 0; n < 4; n++) begin
      configure(REG_RETRY_LIMIT, 32'h2);
      for (int i = 0; i < 3; i++) begin
        s = random_error_spec(8, ORDER_WORST, 1'b0);
        push(s);
      end
      wait_pushes(20000);
      wait_first_beat(s - 1, 8000);
      cycles(int'($urandom_range(0, 300)));
      lead = (n == 0) ? 0 : int'($urandom_range(1, 60));
      if (n % 2) begin
        core_reset(64);
        cycles(lead);
        ring_reset(4);
      end else begin
        ring_reset(4);
        cycles(lead);
        core_reset(64);
      end
      wait_core_running();
      wait_ring_running();
      core_retry_limit = 3;
      check_config_defaults();
      check_read(DUT_HOP, REG_STATUS, 32'h0);
      check_read(DUT_HOP, REG_STRIPES, 32'h0);
      push(random_error_spec(6, ORDER_WORST, 1'b1));
      wait_idle(20000);
    end
  endtask

  // TWO-NODE RING
  task automatic test_ring();
    bit          full;
    int          start;
    int          arrival;
    int          transfer;
    int          lag;
    int          shift;
    int          low;
    int          high;
    int          middle;
    int          id [6];
    logic [31:0] values [6];
    logic [7:0]  unknown [6];
    logic [7:0]  read_only [6];
    start_run(100, 6);
    unknown = '{8'h09, 8'h0f, 8'h1b, 8'h40, 8'h7f, 8'hff};
    read_only = '{REG_ID, REG_STATUS, REG_RING_STATUS, REG_STRIPES, 8'h15, REG_FOREIGN_BEATS};

    // reset values of both nodes
    for (int hop = 0; hop <= 1; hop++) begin
      check_read(hop, REG_ID, BLOCK_ID);
      for (int a = 1; a <= 5; a++) begin
        check_read(hop, 8'(a), config_reset(a));
      end
    end

    // writes and reads of both nodes
    values = '{32'h0, 32'h1, 32'h00ab, 32'h00ef01, 32'h5, 32'h1111_2222};
    for (int a = 1; a <= 5; a++) begin
      check_write(0, 8'(a), values[a]);
    end
    check_write(DUT_HOP, REG_ENTRY_TIMEOUT, 32'h0cd0);
    check_write(DUT_HOP, REG_STRIPE_TIMEOUT, 32'h12_3456);
    check_write(DUT_HOP, REG_RETRY_LIMIT, 32'h7);
    check_write(DUT_HOP, REG_DESC_STRIPE, 32'h3333_4444);
    check_write(DUT_HOP, REG_CONTROL, 32'h1);
    for (int a = 1; a <= 5; a++) begin
      check_read(0, 8'(a), values[a]);
    end
    check_read(DUT_HOP, REG_ENTRY_TIMEOUT, 32'h0cd0);
    check_read(DUT_HOP, REG_STRIPE_TIMEOUT, 32'h12_3456);
    check_read(DUT_HOP, REG_RETRY_LIMIT, 32'h7);
    check_read(DUT_HOP, REG_DESC_STRIPE, 32'h3333_4444);
    check_read(DUT_HOP, REG_CONTROL, 32'h1);
    configure(REG_ENTRY_TIMEOUT, 32'h1000);
    configure(REG_STRIPE_TIMEOUT, 32'h10000);
    configure(REG_RETRY_LIMIT, 32'h3);

    // writes that only pass dut
    for (int a = 1; a <= 5; a++) begin
      check_write(0, 8'(a), (a == 1) ? 32'h0 : 32'h0000_0009 + 32'(a));
      id[0] = post(ring_header(1'b1, 2, 8'(a)), 32'h0000_0001);
      ring_wait(id[0], 5000);
    end
    for (int a = 1; a <= 5; a++) begin
      check_read(DUT_HOP, 8'(a), dut_config[a]);
    end
    check_read(DUT_HOP, REG_DESC_STRIPE, 32'h3333_4444);

    // requests past both nodes
    id[0] = post(ring_header(1'b0, 2, REG_ID), 32'h0);
    id[1] = post(ring_header(1'b1, 9, REG_CONTROL), 32'h5a5a_0001);
    id[2] = post({1'b1, 1'b0, 1'b1, 5'b0, 8'd3, 8'h00, REG_STRIPES}, 32'hfeed_f00d);
    ring_wait(id[2], 5000);

    // packet order
    ring_pipeline = 1'b1;
    id[0] = post(ring_header(1'b0, DUT_HOP, REG_STATUS), 32'h0);
    id[1] = post(ring_header(1'b0, 3, REG_ID), 32'h0);
    id[2] = post(ring_header(1'b0, 0, REG_DESC_STRIPE), 32'h0);
    id[3] = post(ring_header(1'b1, DUT_HOP, REG_DESC_STRIPE), 32'h0bad_cafe);
    id[4] = post(ring_header(1'b0, DUT_HOP, REG_DESC_STRIPE), 32'h0);
    id[5] = post(ring_header(1'b0, 0, REG_ID), 32'h0);
    ring_wait(id[5], 8000);
    ring_pipeline = 1'b0;
    if (ticket_data[id[2] % OPS] != node_register[5] || ticket_data[id[4] % OPS] != 32'h0bad_cafe ||
        ticket_data[id[0] % OPS][10:0] != 11'h0) begin
      fail("pipelined ring accesses returned the wrong values");
    end

    // error cases at both nodes
    for (int hop = 0; hop <= 1; hop++) begin
      for (int i = 0; i < 6; i++) begin
        check_refused(hop, 1'b0, unknown[i], 32'h0);
        check_refused(hop, 1'b1, read_only[i], 32'h1234_5678);
      end
      check_refused(hop, 1'b1, unknown[0], 32'h1);
      check_refused(hop, 1'b0, REG_DESC_PUSH, 32'h0);
      check_refused(hop, 1'b1, REG_DESC_PUSH, 32'h2);
      check_refused(hop, 1'b1, REG_DESC_PUSH, 32'h0);
      check_read(hop, REG_ID, BLOCK_ID);
      check_read(hop, REG_STATUS, 32'h0);
    end
    check_read(DUT_HOP, REG_STRIPES, 32'h0);

    // full descriptor queue
    configure(REG_CONTROL, 32'h0);
    expect_no_fetch = 1'b1;
    for (int i = 0; i < 8; i++) begin
      push(new_spec(4, ORDER_WORST));
    end
    wait_pushes(20000);
    check_read(DUT_HOP, REG_STATUS, 32'h8);
    check_write(DUT_HOP, REG_DESC_STRIPE, 32'h7777_0001);
    check_refused(DUT_HOP, 1'b1, REG_DESC_PUSH, 32'h3);
    for (int i = 0; i < 8; i++) begin
      check_write(0, REG_DESC_PUSH, 32'h3);
    end
    check_refused(0, 1'b1, REG_DESC_PUSH, 32'h3);
    check_read(0, REG_STATUS, 32'h8);
    cycles(300);
    expect_no_fetch = 1'b0;
    ring_ready_percent = 40;
    configure(REG_CONTROL, 32'h1);
    for (int i = 0; i < 6; i++) begin
      check_read(0, REG_DESC_STRIPE, node_register[5]);
      cycles(100);
    end
    ring_ready_percent = 0;
    wait_idle(20000);

    // push as a stripe leaves a full queue
    // The ports do not show the edge at which the core takes a ring access.
    // STATUS reads find it first: each is sent with eight descriptors queued
    // behind a stalled fetch request, whose transfer lets the next stripe
    // leave the queue at an edge the test moves by bisection. A push is
    // taken as a read is, so a push placed where the read first saw eight
    // descriptors meets the leaving stripe and must be refused, and one
    // placed an edge earlier must be accepted.
    fr_ready_mode = READY_FIXED;
    fr_ready_value = 1'b0;
    queue_trial(1'b0, 1'b0, -1, full, start, arrival, transfer, lag);
    if (!full) begin
      fail("a STATUS read answered before a stripe left the full queue shows fewer than eight descriptors");
    end
    high = transfer - start;
    low = arrival - 10;
    queue_trial(1'b0, 1'b0, low, full, start, arrival, transfer, shift);
    if (full || shift != lag) begin
      fail("a STATUS read sent after a stripe left the full queue shows eight descriptors");
    end
    while (high - low > 1) begin
      middle = (low + high) / 2;
      queue_trial(1'b0, 1'b0, middle, full, start, arrival, transfer, shift);
      if (shift != lag) begin
        fail($sformatf("a stripe left the queue %0d edges after the transfer, before %0d", shift, lag));
      end
      if (full) begin
        high = middle;
      end else begin
        low = middle;
      end
    end
    queue_trial(1'b1, 1'b0, low, full, start, arrival, transfer, shift);
    queue_trial(1'b1, 1'b1, high, full, start, arrival, transfer, shift);
    if (shift != lag) begin
      fail("the stripe did not leave the queue in the cycle of the push");
    end
    $display("ring: the core takes a ring access %0d core edges after the bench starts it", high + lag);
    fr_ready_mode = READY_ALWAYS;
  endtask

  // NOTIFY STRESS
  // A counter read in traffic returns its count at one core edge between the
  // request and the reply, so it lies between the bench's counts at those two
  // times.
  task automatic check_counter_reads();
    int          id [2];
    int          low [2];
    int          high [2];
    logic [31:0] value;
    low[0] = records_seen;
    low[1] = hits_seen;
    id[0] = post(ring_header(1'b0, DUT_HOP, REG_STRIPES), 32'h0);
    id[1] = post(ring_header(1'b0, DUT_HOP, REG_NOTIFY_HITS), 32'h0);
    ring_wait(id[0], 5000);
    high[0] = records_seen;
    ring_wait(id[1], 5000);
    high[1] = hits_seen;
    for (int i = 0; i < 2; i++) begin
      value = ticket_data[id[i] % OPS];
      if (ticket_lost[id[i] % OPS] || ticket_header[id[i] % OPS][29]) begin
        fail("a counter read in traffic failed");
      end else if (value < 32'(low[i]) || value > 32'(high[i])) begin
        fail($sformatf("%s read %0d in traffic, between %0d and %0d were counted", (i == 0) ? "STRIPES" : "NOTIFY_HITS",
                       value, low[i], high[i]));
      end
    end
  endtask

  task automatic test_notify();
    int start;
    int t;
    int reads;
    start_run(100, 6);
    configure(REG_RETRY_LIMIT, 32'h2);
    notify_random_percent = 100;
    notify_target_per_10000 = 3;
    for (int i = 0; i < 10; i++) begin
      push(random_error_spec(int'($urandom_range(4, 16)), int'($urandom_range(0, 4)), 1'b0));
    end
    start = edge_count;
    reads = 0;
    while (!bench_idle()) begin
      // every cycle at first, then gaps
      notify_random_percent = (records_total < 8) ? 100 : 80;
      cycles(int'($urandom_range(300, 900)));

      // counters read and written while they count
      check_counter_reads();
      reads++;
      if (reads == 2) begin
        check_refused(DUT_HOP, 1'b1, REG_NOTIFY_HITS, 32'h0);
        check_refused(DUT_HOP, 1'b1, REG_STRIPES, 32'hffff_ffff);
      end

      t = int'($urandom_range(0, 3));
      if (lock_valid[t] && notify_head[0] == notify_tail[0]) begin
        notify_now(int'($urandom_range(0, 1)), lock_stripe[t]);
      end
      if (edge_count - start > 60000) begin
        fail("notify stress did not finish");
      end
    end
    notify_random_percent = 0;
    if (hits_seen < 3) begin
      fail($sformatf("only %0d notify hits, the run needs a few", hits_seen));
    end
    $display("notify: %0d notifies on port 0, %0d on port 1, %0d hits", notify_accepts[0], notify_accepts[1],
             hits_seen);
  endtask

  // RANDOM BACKPRESSURE
  task automatic test_backpressure();
    start_run(100, 6);
    eg_ready_mode = READY_RANDOM;
    eg_ready_percent = 55;
    fr_ready_mode = READY_RANDOM;
    fr_ready_percent = 60;
    gap_percent = 25;
    ring_ready_percent = 30;
    for (int i = 0; i < 10; i++) begin
      push(random_error_spec(int'($urandom_range(4, 16)), (i % 2) ? ORDER_RANDOM : ORDER_WORST, 1'b1));
    end

    // CONTROL.ENABLE cleared in traffic
    // A request raised before the core takes the write may stand, but none
    // is raised once the write's reply has come back.
    wait_total_records(3, 60000);
    check_write(DUT_HOP, REG_CONTROL, 32'h0);
    expect_no_fetch = 1'b1;
    cycles(400);
    expect_no_fetch = 1'b0;
    check_write(DUT_HOP, REG_CONTROL, 32'h1);
    wait_total_records(10, 60000);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "orders": test_orders();
      "short": test_short();
      "verdicts": test_verdicts();
      "stale": test_stale();
      "protocol": test_protocol();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "resets": test_resets();
      "ring": test_ring();
      "notify": test_notify();
      "backpressure": test_backpressure();
      default: fail("unknown test");
    endcase
    finish_run();
  endtask

  // MAIN
  initial begin
    verbose = $test$plusargs("verbose");
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    quarter_ns = period_ns / 4.0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    gf_build();
    gf_check();
    run_test();
  end

  // WATCHDOG
  // The protocol run waits 65,536 cycles for the largest entry timeout.
  initial begin
    int    limit_us;
    string name;
    limit_us = 120;
    if ($value$plusargs("test=%s", name) && name == "protocol") begin
      limit_us = 240;
    end
    void'($value$plusargs("limit_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish within %0d us", limit_us));
  end

endmodule
