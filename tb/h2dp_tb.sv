// Self-checking top-level testbench of h2dp_top
`timescale 1ns/1ps

module h2dp_tb;

  // Run options
  string test_name;
  int    seed;
  real   link_ns;
  int    sweep_count;
  bit    random_start;
  real   rx_forced_ns;
  real   watchdog_us;

  // Ports
  logic        clk_link;
  logic        clk_rx;
  logic        rst_link_n;
  logic        rst_rx_n;
  logic [79:0] rx_ch0;
  logic [79:0] rx_ch1;
  logic [79:0] rx_ch2;
  logic [39:0] tx_lane0;
  logic [39:0] tx_lane1;
  logic [39:0] tx_lane2;
  logic [39:0] tx_lane3;
  logic        cfg_req_valid;
  logic        cfg_req_ready;
  logic [31:0] cfg_req_data;
  logic        cfg_req_first;
  logic        cfg_req_last;
  logic        cfg_rsp_valid;
  logic        cfg_rsp_ready;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_first;
  logic        cfg_rsp_last;
  logic        cfg_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  h2dp_top dut (
    .clk_rx        (clk_rx),
    .rx_ch0        (rx_ch0),
    .rx_ch1        (rx_ch1),
    .rx_ch2        (rx_ch2),
    .tx_lane0      (tx_lane0),
    .tx_lane1      (tx_lane1),
    .tx_lane2      (tx_lane2),
    .tx_lane3      (tx_lane3),
    .cfg_req_valid (cfg_req_valid),
    .cfg_req_ready (cfg_req_ready),
    .cfg_req_data  (cfg_req_data),
    .cfg_req_first (cfg_req_first),
    .cfg_req_last  (cfg_req_last),
    .cfg_rsp_valid (cfg_rsp_valid),
    .cfg_rsp_ready (cfg_rsp_ready),
    .cfg_rsp_data  (cfg_rsp_data),
    .cfg_rsp_first (cfg_rsp_first),
    .cfg_rsp_last  (cfg_rsp_last),
    .cfg_irq       (cfg_irq),
    .clk_link      (clk_link),
    .rst_link_n    (rst_link_n),
    .rst_rx_n      (rst_rx_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------

  // Formats in the order of tests/cases/h2dp_cases.json
  localparam int FMT_UHD60   = 0;
  localparam int FMT_FHD60   = 1;
  localparam int FMT_FHD30   = 2;
  localparam int FMT_FHD5994 = 3;
  localparam int FMT_HD60    = 4;
  localparam int FMT_UHD60N  = 5;
  localparam int FMT_FHD50   = 6;
  localparam int MAX_FORMATS = 10;
  localparam int MAX_PAIRS   = 16;
  localparam int MAX_SWITCHES = 8;
  localparam int MAX_ROWS     = 8;

  localparam logic [9:0] CONTROL_TOKEN [4] = '{10'h354, 10'h0AB, 10'h154, 10'h2AB};
  localparam logic [9:0] TERC4 [16] = '{10'h29C, 10'h263, 10'h2E4, 10'h2E2, 10'h171, 10'h11E,
                                        10'h18E, 10'h13C, 10'h2CC, 10'h139, 10'h19C, 10'h2C6,
                                        10'h28E, 10'h271, 10'h163, 10'h2C3};
  localparam logic [9:0] VIDEO_GUARD [3] = '{10'h2CC, 10'h133, 10'h2CC};
  localparam logic [9:0] ISLAND_GUARD = 10'h133;

  // HDMI scrambler seeds of channels 0 to 2 and length of the unscrambled control
  // period (HDMI Specification 2.0b, section 6.1.2)
  localparam logic [15:0] HDMI_SEED [3] = '{16'hFFFF, 16'hFFFE, 16'hFFFD};
  localparam int UCP_LENGTH = 8;

  localparam logic [5:0] CODE_5B6B [32] = '{
    6'h39, 6'h2e, 6'h2d, 6'h23, 6'h2b, 6'h25, 6'h26, 6'h07, 6'h27, 6'h29, 6'h2a, 6'h0b,
    6'h2c, 6'h0d, 6'h0e, 6'h3a, 6'h36, 6'h31, 6'h32, 6'h13, 6'h34, 6'h15, 6'h16, 6'h17,
    6'h33, 6'h19, 6'h1a, 6'h1b, 6'h1c, 6'h1d, 6'h1e, 6'h35};
  localparam logic [3:0] CODE_3B4B [8] = '{4'hd, 4'h9, 4'ha, 4'h3, 4'hb, 4'h5, 4'h6, 4'h7};
  localparam logic [3:0] CODE_A7 = 4'he;

  localparam logic [7:0] K_BS = 8'hBC;
  localparam logic [7:0] K_BE = 8'hFB;
  localparam logic [7:0] K_SS = 8'h5C;
  localparam logic [7:0] K_SE = 8'hFD;
  localparam logic [7:0] K_FS = 8'hFE;
  localparam logic [7:0] K_FE = 8'hF7;
  localparam logic [7:0] K_SR = 8'h1C;
  localparam logic [7:0] D10_2 = 8'h4A;
  localparam logic [7:0] D11_6 = 8'hCB;

  // Registers
  localparam logic [7:0] REG_ID            = 8'h00;
  localparam logic [7:0] REG_VERSION       = 8'h01;
  localparam logic [7:0] REG_CONTROL       = 8'h02;
  localparam logic [7:0] REG_STATUS        = 8'h03;
  localparam logic [7:0] REG_EVENT         = 8'h04;
  localparam logic [7:0] REG_IRQ_ENABLE    = 8'h05;
  localparam logic [7:0] REG_H_SIZE        = 8'h06;
  localparam logic [7:0] REG_H_SYNC        = 8'h07;
  localparam logic [7:0] REG_V_SIZE        = 8'h08;
  localparam logic [7:0] REG_V_SYNC        = 8'h09;
  localparam logic [7:0] REG_SYNC_POLARITY = 8'h0A;
  localparam logic [7:0] REG_MVID          = 8'h0B;
  localparam logic [7:0] REG_MAUD          = 8'h0C;
  localparam logic [7:0] REG_ACR_N         = 8'h0D;
  localparam logic [7:0] REG_ACR_CTS       = 8'h0E;
  localparam logic [7:0] REG_TU_FILL       = 8'h0F;
  localparam logic [7:0] REG_BCH_CORRECTED = 8'h10;
  localparam logic [7:0] REG_BCH_UNCORRECTABLE = 8'h11;
  localparam logic [7:0] REG_OVERFLOW_WORDS = 8'h12;
  localparam logic [7:0] REG_UNDERFLOWS    = 8'h13;
  localparam logic [7:0] REG_FLUSHES       = 8'h14;
  localparam logic [7:0] REG_PACKETS_DROPPED = 8'h15;
  localparam int REGISTER_COUNT = 22;

  localparam int EV_LINK_RESET    = 0;
  localparam int EV_TIMING_CHANGE = 1;
  localparam int EV_ALIGN_LOST    = 2;
  localparam int EV_DESKEW_FAIL   = 3;
  localparam int EV_OVERFLOW      = 4;
  localparam int EV_UNDERFLOW     = 5;
  localparam int EV_RATE_CHANGE   = 6;
  localparam int EV_RX_STOPPED    = 7;
  localparam int EV_FRAMING       = 8;

  localparam int STATUS_OK          = 0;
  localparam int STATUS_BAD_OPCODE  = 1;
  localparam int STATUS_BAD_ADDRESS = 2;
  localparam int STATUS_LENGTH      = 3;
  localparam int STATUS_READ_ONLY   = 4;

  // ------------------------------------------------------------------
  // Failure reporting
  // ------------------------------------------------------------------
  int fail_count = 0;

  function automatic void fail(input string reason);
    if (fail_count > 0) return;
    $display("BENCH FAIL %s at %t (test %s)", reason, $realtime, test_name);
    fail_count++;
    if (trace_lanes) trace_tail = 1;
    else $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%t] %s", $realtime, text);
  endfunction

  // Bench random numbers, reproducible from +seed
  logic [31:0] prng;

  function automatic int unsigned random32();
    prng ^= prng << 13;
    prng ^= prng >> 17;
    prng ^= prng << 5;
    return prng;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % limit);
  endfunction

  // ------------------------------------------------------------------
  // Coding functions, checked against the model's values at start
  // ------------------------------------------------------------------
  function automatic logic [9:0] tmds_encode(input logic [7:0] data, inout int count);
    int ones;
    logic [8:0] q_m;
    int n1;
    int n0;
    logic [9:0] q;
    logic use_xnor;
    ones = $countones(data);
    use_xnor = (ones > 4) || (ones == 4 && data[0] == 1'b0);
    q_m[0] = data[0];
    for (int i = 1; i < 8; i++) begin
      q_m[i] = use_xnor ? ~(q_m[i-1] ^ data[i]) : (q_m[i-1] ^ data[i]);
    end
    q_m[8] = ~use_xnor;
    n1 = $countones(q_m[7:0]);
    n0 = 8 - n1;
    if (count == 0 || n1 == n0) begin
      if (q_m[8]) begin
        q = {2'b01, q_m[7:0]};
        count += n1 - n0;
      end else begin
        q = {2'b10, ~q_m[7:0]};
        count += n0 - n1;
      end
    end else if ((count > 0 && n1 > n0) || (count < 0 && n0 > n1)) begin
      q = {1'b1, q_m[8], ~q_m[7:0]};
      count += (q_m[8] ? 2 : 0) + (n0 - n1);
    end else begin
      q = {1'b0, q_m[8], q_m[7:0]};
      count += (q_m[8] ? 0 : -2) + (n1 - n0);
    end
    return q;
  endfunction

  // x^16 + x^5 + x^4 + x^3 + 1, first output bit in bit 0, for HDMI (section 6.1.2) and DP
  function automatic logic [7:0] next_byte(inout logic [15:0] lfsr);
    logic [7:0] out;
    logic bit_out;
    out = 8'd0;
    for (int i = 0; i < 8; i++) begin
      bit_out = lfsr[15];
      out[i] = bit_out;
      lfsr = {lfsr[14:0], 1'b0};
      if (bit_out) lfsr ^= 16'h0039;
    end
    return out;
  endfunction

  function automatic logic [7:0] bch_parity(input logic [55:0] data, input int count);
    logic [7:0] parity;
    logic feedback;
    parity = 8'd0;
    for (int i = 0; i < count; i++) begin
      feedback = parity[0] ^ data[i];
      parity = parity >> 1;
      if (feedback) parity ^= 8'h83;
    end
    return parity;
  endfunction

  function automatic logic [3:0] gmul(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = 7'd0;
    for (int i = 0; i < 4; i++) begin
      if (b[i]) product ^= 7'(a) << i;
    end
    for (int i = 6; i >= 4; i--) begin
      if (product[i]) product ^= 7'h13 << (i - 4);
    end
    return product[3:0];
  endfunction

  // RS(15,13) parity of one to four bytes, first byte in [7:0]
  function automatic logic [7:0] rs_parity(input logic [31:0] data, input int count);
    logic [3:0] r1;
    logic [3:0] r0;
    logic [3:0] feedback;
    logic [3:0] nibble;
    r1 = 4'd0;
    r0 = 4'd0;
    for (int i = 0; i < 2 * count; i++) begin
      nibble = data[4*i +: 4];
      feedback = nibble ^ r1;
      r1 = r0 ^ gmul(feedback, 4'd6);
      r0 = gmul(feedback, 4'd8);
    end
    return {r1, r0};
  endfunction

  // 8b/10b encode, returns {rd after (1 = positive), code with bit a at 0}
  function automatic logic [10:0] enc8b10b(input logic [7:0] value, input logic k, input logic rd_pos);
    logic [5:0] six;
    logic [3:0] four;
    logic [9:0] code;
    logic rd;
    int x;
    int y;
    rd = rd_pos;
    if (k) begin
      case (value)
        8'h1C: code = 10'h0bc;
        8'h3C: code = 10'h27c;
        8'h5C: code = 10'h2bc;
        8'h7C: code = 10'h33c;
        8'h9C: code = 10'h13c;
        8'hBC: code = 10'h17c;
        8'hDC: code = 10'h1bc;
        8'hFC: code = 10'h07c;
        8'hF7: code = 10'h057;
        8'hFB: code = 10'h05b;
        8'hFD: code = 10'h05d;
        default: code = 10'h05e;
      endcase
      if (rd) code = ~code;
      if ($countones(code) != 5) rd = ~rd;
      return {rd, code};
    end
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = CODE_5B6B[x];
    if (rd && ($countones(six) != 3 || x == 7)) six = ~six;
    if ($countones(six) != 3) rd = ~rd;
    if (y == 7 && ((!rd && (x == 17 || x == 18 || x == 20)) || (rd && (x == 11 || x == 13 || x == 14)))) begin
      four = CODE_A7;
    end else begin
      four = CODE_3B4B[y];
    end
    if (rd && ($countones(four) != 2 || y == 3)) four = ~four;
    if ($countones(four) != 2) rd = ~rd;
    return {rd, four, six};
  endfunction

  function automatic logic [23:0] pixel_value(input int pattern, input int frame, input int line, input int x);
    logic [31:0] h;
    h = 32'(pattern) * 32'h9E3779B1 + 32'(frame) * 32'h85EBCA77 + 32'(line) * 32'hC2B2AE3D + 32'(x) * 32'h27D4EB2F;
    h ^= h >> 15;
    h = h * 32'h2C1B3C6D;
    h ^= h >> 12;
    h = h * 32'h297A2D39;
    h ^= h >> 15;
    return h[23:0];
  endfunction

  // 8b/10b decode table: {valid, k, rd after, byte} per disparity and code
  logic [10:0] decode_table [2][1024];

  task automatic build_decode_table();
    logic [10:0] result;
    for (int rd = 0; rd < 2; rd++) begin
      for (int code = 0; code < 1024; code++) decode_table[rd][code] = 11'd0;
      for (int value = 0; value < 256; value++) begin
        result = enc8b10b(8'(value), 1'b0, rd[0]);
        decode_table[rd][result[9:0]] = {1'b1, 1'b0, result[10], 8'(value)};
      end
      foreach (K_LIST[i]) begin
        result = enc8b10b(K_LIST[i], 1'b1, rd[0]);
        decode_table[rd][result[9:0]] = {1'b1, 1'b1, result[10], K_LIST[i]};
      end
    end
  endtask

  localparam logic [7:0] K_LIST [12] = '{8'h1C, 8'h3C, 8'h5C, 8'h7C, 8'h9C, 8'hBC, 8'hDC,
                                          8'hFC, 8'hF7, 8'hFB, 8'hFD, 8'hFE};

  // ------------------------------------------------------------------
  // Model data
  // ------------------------------------------------------------------
  typedef struct {
    int rx_ps;
    int htotal;
    int hactive;
    int hstart;
    int hsw;
    int vtotal;
    int vactive;
    int vstart;
    int vsw;
    int hsp;
    int vsp;
    int mvid_low;
    int mvid_high;
  } format_t;

  typedef struct {
    int format;
    int n;
    int cts;
    int maud_low;
    int maud_high;
  } audio_pair_t;

  // How late the design may see a format switch: the receive clocks of the new
  // format to the end of its first line, the link clocks to the end of the
  // second part window of the rate check, and a margin for the crossings
  typedef struct {
    int from;
    int to;
    int line_rx;
    int rate_link;
    int margin_link;
  } switch_rule_t;

  // Packets of one island row (bit i set for an InfoFrame, clear for a full
  // audio packet) and the ones the staging buffers drop
  typedef struct {
    int          count;
    logic [31:0] infoframes;
    logic [31:0] dropped;
  } staging_row_t;

  format_t      formats [MAX_FORMATS];
  int           format_count;
  audio_pair_t  pairs [MAX_PAIRS];
  int           pair_count;
  switch_rule_t switch_rules [MAX_SWITCHES];
  int           switch_count;
  staging_row_t staging_rows [MAX_ROWS];
  int           staging_count;

  logic [127:0] model_check [0:1023];
  logic [255:0] model_cases [0:63];

  task automatic load_model();
    int errors;
    int reported;
    int index;
    logic [127:0] v;
    logic [255:0] c;
    int count;
    logic [9:0] q;
    logic [10:0] code;
    logic [15:0] lfsr;
    logic [7:0] byte_out;
    longint numerator;
    longint acc_total;
    for (int i = 0; i < 1024; i++) model_check[i] = '0;
    for (int i = 0; i < 64; i++) model_cases[i] = '0;
    $readmemh("tb/vectors/model_check.hex", model_check);
    $readmemh("tb/vectors/cases.hex", model_cases);
    errors = 0;
    reported = 0;
    index = 0;
    while (model_check[index][127:120] != 8'hFF) begin
      v = model_check[index];
      case (v[127:120])
        8'h01: begin
          count = int'($signed(v[119:112]));
          q = tmds_encode(v[111:104], count);
          if (q != v[103:94] || 8'(count) != v[93:86]) errors++;
        end
        8'h02: begin
          code = enc8b10b(v[117:110], v[118], v[119]);
          if (code != {v[99], v[109:100]}) errors++;
        end
        8'h03: if (bch_parity(v[119:64], 56) != v[63:56]) errors++;
        8'h04: if (rs_parity(v[119:88], 4) != v[87:80]) errors++;
        8'h05: begin
          lfsr = v[119:104];
          byte_out = next_byte(lfsr);
          if (byte_out != v[103:96] || lfsr != v[95:80]) errors++;
        end
        8'h06: begin
          numerator = 4 * longint'(v[119:100]) * longint'(v[79:56]) + longint'(v[55:36]);
          if (numerator / longint'(v[99:80]) != longint'(v[35:12])) errors++;
        end
        8'h07: begin
          acc_total = longint'(v[95:85]) + 3 * longint'(v[119:96]);
          if (acc_total / 2048 != longint'(v[84:78]) || acc_total % 2048 != longint'(v[77:67])) errors++;
        end
        8'h08: if (pixel_value(int'(v[119:104]), int'(v[103:96]), int'(v[95:84]), int'(v[83:72])) != v[71:48]) errors++;
        default: errors++;
      endcase
      if (errors > reported) begin
        if (reported < 4) note($sformatf("model value %0d (kind %0d) differs: %032x", index, v[127:120], v));
        reported = errors;
      end
      index++;
      if (index >= 1024) break;
    end
    if (index < 100) fail("model vectors missing (tb/vectors/model_check.hex)");
    if (errors != 0) fail($sformatf("bench coding functions disagree with the model in %0d of %0d values", errors, index));
    format_count = 0;
    pair_count = 0;
    switch_count = 0;
    staging_count = 0;
    for (int i = 0; i < 64; i++) begin
      c = model_cases[i];
      if (c[255:248] == 8'h01 && format_count < MAX_FORMATS) begin
        formats[format_count].rx_ps = int'(c[239:208]);
        formats[format_count].htotal = int'(c[207:192]);
        formats[format_count].hactive = int'(c[191:176]);
        formats[format_count].hstart = int'(c[175:160]);
        formats[format_count].hsw = int'(c[159:144]);
        formats[format_count].vtotal = int'(c[143:128]);
        formats[format_count].vactive = int'(c[127:112]);
        formats[format_count].vstart = int'(c[111:96]);
        formats[format_count].vsw = int'(c[95:80]);
        formats[format_count].hsp = int'(c[79:72]);
        formats[format_count].vsp = int'(c[71:64]);
        formats[format_count].mvid_low = int'(c[63:40]);
        formats[format_count].mvid_high = int'(c[39:16]);
        format_count++;
      end else if (c[255:248] == 8'h02 && pair_count < MAX_PAIRS) begin
        pairs[pair_count].format = int'(c[247:240]);
        pairs[pair_count].n = int'(c[239:208]);
        pairs[pair_count].cts = int'(c[207:176]);
        pairs[pair_count].maud_low = int'(c[175:152]);
        pairs[pair_count].maud_high = int'(c[151:128]);
        pair_count++;
      end else if (c[255:248] == 8'h03 && switch_count < MAX_SWITCHES) begin
        switch_rules[switch_count].from = int'(c[247:240]);
        switch_rules[switch_count].to = int'(c[239:232]);
        switch_rules[switch_count].line_rx = int'(c[231:208]);
        switch_rules[switch_count].rate_link = int'(c[207:184]);
        switch_rules[switch_count].margin_link = int'(c[183:160]);
        switch_count++;
      end else if (c[255:248] == 8'h04 && staging_count < MAX_ROWS) begin
        staging_rows[staging_count].count = int'(c[247:240]);
        staging_rows[staging_count].infoframes = c[239:208];
        staging_rows[staging_count].dropped = c[207:176];
        staging_count++;
      end
    end
    if (format_count < 7 || pair_count < 1 || switch_count < 1 || staging_count < 1) begin
      fail("model cases missing (tb/vectors/cases.hex)");
    end
    note($sformatf("model vectors: %0d values agree, %0d formats, %0d audio pairs, %0d switches, %0d staging rows", index,
                   format_count, pair_count, switch_count, staging_count));
  endtask

  // The model's Mvid and Maud ranges are for a 7.407 ns link clock and each format's own
  // clk_rx. Recompute them for the periods the run applies (+period_ns, +rx_ns).
  task automatic adjust_rates();
    real cycles;
    longint low;
    longint high;
    for (int i = 0; i < format_count; i++) begin
      cycles = 8192.0 * real'(link_high_ps + link_low_ps) / real'(source_period_ps(i));
      low = 8 * longint'($floor(cycles));
      high = 8 * longint'($ceil(cycles));
      if (low != formats[i].mvid_low || high != formats[i].mvid_high) begin
        formats[i].mvid_low = int'(low);
        formats[i].mvid_high = int'(high);
      end
    end
    for (int i = 0; i < pair_count; i++) begin
      low = 4 * longint'(pairs[i].n) * longint'(formats[pairs[i].format].mvid_low) / longint'(pairs[i].cts);
      high = 4 * longint'(pairs[i].n) * longint'(formats[pairs[i].format].mvid_high) / longint'(pairs[i].cts) + 1;
      pairs[i].maud_low = int'(low);
      pairs[i].maud_high = int'(high);
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------
  int link_high_ps;
  int link_low_ps;
  int rx_period_ps;
  bit rx_running = 1'b0;
  bit link_running = 1'b0;
  longint link_cycle = 0;
  longint rx_cycle = 0;

  initial begin
    clk_link = 1'b0;
    wait (link_running);
    forever begin
      #(real'(link_low_ps) / 1000.0);
      clk_link = 1'b1;
      #(real'(link_high_ps) / 1000.0);
      clk_link = 1'b0;
    end
  end

  initial begin
    clk_rx = 1'b0;
    forever begin
      wait (rx_running);
      #(real'(rx_period_ps - rx_period_ps / 2) / 1000.0);
      clk_rx = 1'b1;
      #(real'(rx_period_ps / 2) / 1000.0);
      clk_rx = 1'b0;
    end
  end

  always @(posedge clk_link) link_cycle <= link_cycle + 1;
  always @(posedge clk_rx) rx_cycle <= rx_cycle + 1;

  // ------------------------------------------------------------------
  // HDMI source
  // ------------------------------------------------------------------
  typedef struct packed {
    logic [255:0] sub_mask;
    logic [31:0]  head_mask;
    logic [223:0] body;
    logic [23:0]  header;
  } packet_t;

  typedef struct {
    int frame;
    int line;
    int format;
    int pattern;
  } line_t;

  localparam int RING = 65536;
  logic [9:0] ring [3][RING];
  int ring_write [3];
  int ring_read [3];
  int bit_phase [3];
  logic [79:0] previous_word [3];

  int       src_format;
  int       src_next_format;
  int       src_frame;
  int       src_line;
  int       src_pattern;
  bit       src_scramble;
  int       tmds_count [3];
  logic [15:0] src_lfsr [3];
  logic [7:0]  src_key [3];
  int       ucp_lengthened;
  longint   chars_sent;

  // Decoy UCP and false island guard band of the scramble run
  localparam int DECOY_LENGTH = 8;
  bit       decoy_armed;
  bit       decoy_pending;
  bit       decoy_sent;
  int       decoy_frame;
  int       decoy_ring [3];
  logic [3:0] decoy_ctl [DECOY_LENGTH];
  bit       false_guard_pending;
  bit       false_guard_sent;
  int       false_guard_frame;
  logic [287:0] false_guard_entry;

  packet_t  packet_queue [$];
  int       acr_pending_index;
  int       acr_pending_n;
  int       acr_marker;
  int       island_acr_count;
  int       island_shift;
  bit       island_sweep;
  int       island_offset;
  int       island_limit;

  line_t    expected_lines [$];
  logic [31:0] expected_audio [$];
  logic [287:0] expected_infoframes [$];
  realtime  expected_audio_time [$];
  realtime  expected_infoframe_time [$];
  realtime  disruption_end_time;

  // Per-frame source content
  bit       send_acr;
  int       acr_pair;
  bit       send_infoframes;
  int       infoframes_per_frame;
  int       audio_per_line_x100;
  int       audio_accumulator;
  int       audio_sample;
  bit       full_audio_packets;
  int       line_packets;
  bit       send_gcp;
  bit       avmute_set;
  int       audio_packets_sent;
  int       infoframes_sent;

  // Lines sent per frame, for the throughput figure
  int       measure_from_frame;
  int       measure_frames;

  function automatic int format_bytes_per_lane(input int f);
    return (formats[f].hactive + 3) / 4 * 3;
  endfunction

  function automatic logic [31:0] audio_word(input logic [23:0] sample, input logic [3:0] flags,
                                             input logic right, input logic b_flag);
    return {2'b00, b_flag, right, flags, sample};
  endfunction

  // Packets and the values the link must carry for them
  task automatic queue_acr(input int n, input int cts, input bit expect_it);
    packet_t p;
    logic [55:0] sub;
    p = '0;
    p.header = 24'h000001;
    sub = {8'(n), 8'(n >> 8), 8'(n >> 16) & 8'h0F, 8'(cts), 8'(cts >> 8), 8'(cts >> 16) & 8'h0F, 8'h00};
    for (int i = 0; i < 4; i++) p.body[56*i +: 56] = sub;
    packet_queue.push_back(p);
  endtask

  task automatic queue_gcp(input bit set_mute);
    packet_t p;
    p = '0;
    p.header = 24'h000003;
    p.body[7:0] = set_mute ? 8'h01 : 8'h10;
    packet_queue.push_back(p);
  endtask

  // Audio sample packet with count samples; error masks go with it
  task automatic queue_audio(input int count, input logic [31:0] head_mask, input logic [255:0] sub_mask,
                             input bit expect_it);
    packet_t p;
    logic [23:0] left;
    logic [23:0] right;
    logic [3:0] flags_left;
    logic [3:0] flags_right;
    logic b_flag;
    p = '0;
    p.head_mask = head_mask;
    p.sub_mask = sub_mask;
    for (int n = 0; n < count; n++) begin
      left = pixel_value(32'hA0D1, 0, 0, audio_sample);
      right = pixel_value(32'hA0D2, 0, 0, audio_sample);
      flags_left = 4'(random32());
      flags_right = 4'(random32());
      b_flag = (audio_sample % 192) == 0;
      audio_sample++;
      p.header[8 + n] = 1'b1;
      p.header[20 + n] = b_flag;
      p.body[56*n +: 56] = {flags_right, flags_left, right, left};
      if (expect_it) begin
        expected_audio.push_back(audio_word(left, flags_left, 1'b0, b_flag));
        expected_audio.push_back(audio_word(right, flags_right, 1'b1, b_flag));
        expected_audio_time.push_back($realtime);
        expected_audio_time.push_back($realtime);
      end
    end
    p.header[7:0] = 8'h02;
    packet_queue.push_back(p);
    audio_packets_sent++;
  endtask

  // InfoFrame from PB1 onwards, with its checksum and the SDP the link must carry for it
  task automatic make_infoframe(input logic [7:0] kind, input logic [7:0] version, input int length,
                                input logic [7:0] payload [28], input logic [31:0] head_mask, input logic [255:0] sub_mask,
                                input bit expect_it, output packet_t p, output logic [287:0] entry);
    logic [7:0] pb [28];
    logic [7:0] sum;
    p = '0;
    p.head_mask = head_mask;
    p.sub_mask = sub_mask;
    p.header = {8'(length), version, kind};
    pb = payload;
    sum = kind + version + 8'(length);
    for (int i = 1; i <= length; i++) sum += pb[i];
    pb[0] = -sum;
    for (int i = 0; i < 28; i++) p.body[56*(i/7) + 8*(i%7) +: 8] = pb[i];
    entry = '0;
    entry[31:0] = {version[5:0], 2'b00, 8'h1B, kind, 8'h00};
    for (int i = 0; i < 28; i++) entry[32 + 8*i +: 8] = pb[i];
    if (expect_it) begin
      expected_infoframes.push_back(entry);
      expected_infoframe_time.push_back($realtime);
    end
    infoframes_sent++;
  endtask

  task automatic queue_infoframe(input logic [7:0] kind, input logic [7:0] version, input int length,
                                 input logic [31:0] head_mask, input logic [255:0] sub_mask, input bit expect_it);
    packet_t p;
    logic [7:0] pb [28];
    logic [287:0] entry;
    for (int i = 0; i < 28; i++) pb[i] = 8'd0;
    for (int i = 1; i <= length; i++) pb[i] = 8'(random32());
    make_infoframe(kind, version, length, pb, head_mask, sub_mask, expect_it, p, entry);
    packet_queue.push_back(p);
  endtask

  // VSIF whose first character carries the TERC4 values value1 and value2 on channels 1
  // and 2. Bit 0 of every subpacket goes to channel 1 and bit 1 to channel 2, and in
  // subpacket 0 these are checksum bits, which PB1 sets.
  task automatic false_guard_infoframe(input logic [3:0] value1, input logic [3:0] value2, output packet_t p);
    logic [7:0] pb [28];
    logic [7:0] sum;
    for (int i = 0; i < 28; i++) pb[i] = 8'd0;
    for (int i = 1; i <= 27; i++) pb[i] = 8'(random32());
    for (int n = 1; n < 4; n++) pb[7*n][1:0] = {value2[n], value1[n]};
    sum = 8'h81 + 8'h01 + 8'd27;
    for (int i = 2; i <= 27; i++) sum += pb[i];
    pb[1][1:0] = 2'(8'd0 - sum - 8'({value2[0], value1[0]}));
    make_infoframe(8'h81, 8'h01, 27, pb, '0, '0, 1'b1, p, false_guard_entry);
  endtask

  // Null packet (HB0 0), which the receiver ignores apart from its BCH counters
  task automatic queue_null(input logic [31:0] head_mask, input logic [255:0] sub_mask);
    packet_t p;
    p = '0;
    p.head_mask = head_mask;
    p.sub_mask = sub_mask;
    packet_queue.push_back(p);
  endtask

  function automatic logic [31:0] packet_header_bits(input packet_t p);
    logic [31:0] bits;
    bits[23:0] = p.header;
    bits[31:24] = bch_parity({32'd0, p.header}, 24);
    return bits ^ p.head_mask;
  endfunction

  function automatic logic [63:0] packet_sub_bits(input packet_t p, input int n);
    logic [63:0] bits;
    bits[55:0] = p.body[56*n +: 56];
    bits[63:56] = bch_parity(bits[55:0], 56);
    return bits ^ p.sub_mask[64*n +: 64];
  endfunction

  function automatic void put_chars(input logic [9:0] c0, input logic [9:0] c1, input logic [9:0] c2);
    ring[0][ring_write[0] % RING] = c0;
    ring[1][ring_write[1] % RING] = c1;
    ring[2][ring_write[2] % RING] = c2;
    ring_write[0]++;
    ring_write[1]++;
    ring_write[2]++;
    chars_sent++;
  endfunction

  // Once per frame, at the vsync leading edge line
  task automatic start_frame();
    if (src_next_format >= 0) begin
      open_switch(src_format, src_next_format);
      src_format = src_next_format;
      src_next_format = -1;
      rx_period_ps = source_period_ps(src_format);
    end
    if (decoy_armed) begin
      decoy_armed = 1'b0;
      decoy_pending = 1'b1;
      false_guard_pending = 1'b1;
    end
    if (send_acr) queue_acr(pairs[acr_pair].n, pairs[acr_pair].cts, 1'b1);
    if (send_gcp) queue_gcp(avmute_set);
    if (send_infoframes) begin
      for (int i = 0; i < infoframes_per_frame; i++) begin
        case (i % 3)
          0: queue_infoframe(8'h82, 8'h02, 13, '0, '0, 1'b1);
          1: queue_infoframe(8'h84, 8'h01, 10, '0, '0, 1'b1);
          default: queue_infoframe(8'h81, 8'h01, 27, '0, '0, 1'b1);
        endcase
      end
    end
  endtask

  // Array elements are copied around next_byte and tmds_encode, not passed as inout
  function automatic void source_keys();
    logic [15:0] state;
    for (int c = 0; c < 3; c++) begin
      state = src_lfsr[c];
      src_key[c] = next_byte(state);
      src_lfsr[c] = state;
    end
  endfunction

  function automatic logic [9:0] scrambled_control(input int channel, input logic [1:0] value);
    return CONTROL_TOKEN[value ^ src_key[channel][1:0]];
  endfunction

  function automatic logic [9:0] scrambled_terc4(input int channel, input logic [3:0] value);
    return TERC4[value ^ src_key[channel][3:0]];
  endfunction

  // 0x2CC and 0x133 are complements, so an inverted guard band token is the other one
  function automatic logic [9:0] scrambled_guard(input int channel, input logic [9:0] token);
    return src_key[channel][0] ? ~token : token;
  endfunction

  // The last character of every channel is the same as the first of the UCP
  function automatic bit matches_ucp(input logic vs, input logic hs);
    if (chars_sent == 0) return 1'b0;
    return ring[0][(ring_write[0] - 1) % RING] == CONTROL_TOKEN[{vs, hs}]
           && ring[1][(ring_write[1] - 1) % RING] == CONTROL_TOKEN[0] && ring[2][(ring_write[2] - 1) % RING] == CONTROL_TOKEN[0];
  endfunction

  // Key byte of character x of the line about to be generated, from the LFSR at its start
  function automatic logic [7:0] key_ahead(input int channel, input int x);
    logic [15:0] state;
    logic [7:0] key;
    int steps;
    state = src_lfsr[channel];
    steps = x;
    if (src_line == 0) begin
      state = HDMI_SEED[channel];
      steps = x - UCP_LENGTH;
    end
    key = 8'd0;
    for (int i = 0; i <= steps; i++) key = next_byte(state);
    return key;
  endfunction

  function automatic bit infoframe_queued();
    foreach (packet_queue[i]) begin
      if (packet_queue[i].header[7:0] >= 8'h80 && packet_queue[i].header[7:0] <= 8'h8F) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The decoy as sent, with UCP_LENGTH characters either side. Runs of 0x354 on
  // channels 1 and 2 count once with any channel 0 character, and once only with one
  // control token throughout on channel 0, as the receiver's rule takes them.
  function automatic void check_decoy(input int line, input int start);
    logic [9:0] c [3];
    logic [9:0] previous;
    bit pair;
    bit token;
    int run_any;
    int run_rule;
    int longest_any;
    int longest_rule;
    int changes;
    int video_run;
    int island_run;
    int longest_preamble;
    run_any = 0;
    run_rule = 0;
    longest_any = 0;
    longest_rule = 0;
    changes = 0;
    previous = 10'd0;
    for (int n = -UCP_LENGTH; n < DECOY_LENGTH + UCP_LENGTH; n++) begin
      for (int ch = 0; ch < 3; ch++) c[ch] = ring[ch][(decoy_ring[ch] + n) % RING];
      pair = c[1] == CONTROL_TOKEN[0] && c[2] == CONTROL_TOKEN[0];
      token = c[0] inside {CONTROL_TOKEN[0], CONTROL_TOKEN[1], CONTROL_TOKEN[2], CONTROL_TOKEN[3]};
      run_any = pair ? run_any + 1 : 0;
      if (pair && token) run_rule = (run_rule > 0 && c[0] == previous) ? run_rule + 1 : 1;
      else run_rule = 0;
      if (run_any > longest_any) longest_any = run_any;
      if (run_rule > longest_rule) longest_rule = run_rule;
      if (n > 0 && n < DECOY_LENGTH && c[0] != previous) changes++;
      if (n >= 0 && n < DECOY_LENGTH && !(pair && token)) begin
        fail($sformatf("decoy character %0d is not 0x354 on channels 1 and 2", n));
      end
      previous = c[0];
    end
    if (changes == 0) fail("decoy UCP has one token throughout on channel 0");
    if (longest_any < UCP_LENGTH) fail($sformatf("decoy UCP gives a run of only %0d characters of 0x354", longest_any));
    if (longest_rule >= UCP_LENGTH) begin
      fail($sformatf("decoy UCP gives a run of %0d characters by the receiver's rule", longest_rule));
    end

    // Descrambled, the decoy carries the key bits as CTL on channels 1 and 2. A preamble
    // needs 8 characters of CTL 01, 00 or 01, 01, and the rest of the period is 00, 00.
    video_run = 0;
    island_run = 0;
    longest_preamble = 0;
    for (int n = 0; n < DECOY_LENGTH; n++) begin
      video_run = (decoy_ctl[n] == 4'b0001) ? video_run + 1 : 0;
      island_run = (decoy_ctl[n] == 4'b0101) ? island_run + 1 : 0;
      if (video_run > longest_preamble) longest_preamble = video_run;
      if (island_run > longest_preamble) longest_preamble = island_run;
    end
    if (longest_preamble >= 8) fail("decoy UCP descrambles to a preamble");
    note($sformatf("decoy UCP at character %0d of line %0d of frame %0d, %0d changes on channel 0", start, line, src_frame, changes));
    note($sformatf("decoy UCP runs: %0d of 0x354 on channels 1 and 2, %0d by the receiver's rule, %0d of one preamble", longest_any,
                   longest_rule, longest_preamble));
  endfunction

  function automatic logic [9:0] source_tmds(input int channel, input logic [7:0] data);
    int count;
    logic [9:0] q;
    count = tmds_count[channel];
    q = tmds_encode(data, count);
    tmds_count[channel] = count;
    return q;
  endfunction

  task automatic generate_line();
    format_t f;
    bit active;
    int active_line;
    logic vs;
    logic hs;
    int island_start;
    int island_packets;
    int island_acrs;
    int island_end;
    int limit;
    logic [31:0] head_bits [20];
    logic [63:0] sub_bits [20][4];
    int x;
    int k;
    int j;
    logic [3:0] t0;
    logic [3:0] t1;
    logic [3:0] t2;
    logic [23:0] pixel;
    line_t entry;
    logic [7:0] key1;
    logic [7:0] key2;
    logic [7:0] key_low;
    logic [7:0] key_high;
    packet_t crafted;
    int false_guard_at;
    int decoy_start;

    if (src_line == 0) start_frame();
    f = formats[src_format];
    active = src_line >= f.vstart && src_line < f.vstart + f.vactive;
    active_line = src_line - f.vstart;
    vs = logic'(src_line < f.vsw) ^ logic'(f.vsp);

    // Audio samples due in this line
    audio_accumulator += audio_per_line_x100;
    if (full_audio_packets) begin
      while (audio_accumulator >= 400) begin
        queue_audio(4, '0, '0, 1'b1);
        audio_accumulator -= 400;
      end
    end else if (audio_accumulator >= 100) begin
      k = audio_accumulator / 100;
      if (k > 4) k = 4;
      queue_audio(k, '0, '0, 1'b1);
      audio_accumulator -= 100 * k;
    end

    // Packets topped up for every line: one-sample audio, and an InfoFrame in
    // about one of ten but never two in a row, which the staging always takes
    while (packet_queue.size() < line_packets) begin
      if (random_below(10) == 0 && (packet_queue.size() == 0 || packet_queue[$].header[7:0] != 8'h82)) begin
        queue_infoframe(8'h82, 8'h02, 13, '0, '0, 1'b1);
      end else begin
        queue_audio(1, '0, '0, 1'b1);
      end
    end

    // Island in the blanking ahead of the video preamble
    if (island_sweep) island_start = 16 + island_shift % 8;
    else if (island_offset >= 0) island_start = 16 + island_offset;
    else island_start = 16 + random_below(8);
    island_shift++;
    limit = active ? f.hstart - 10 - 4 : f.htotal - 16;
    island_packets = 0;
    island_acrs = 0;
    false_guard_at = -1;
    while ((packet_queue.size() > 0 || false_guard_pending) && island_packets < island_limit
           && island_start + 12 + 32 * (island_packets + 1) <= limit) begin

      // False guard band, in a slot whose first character has key bit 0 set on channels
      // 1 and 2, and away from other InfoFrames, which the crafted one would overtake
      if (false_guard_pending && src_scramble && src_line != 0 && !infoframe_queued()) begin
        key1 = key_ahead(1, island_start + 10 + 32 * island_packets);
        key2 = key_ahead(2, island_start + 10 + 32 * island_packets);
        if (key1[0] && key2[0]) begin
          false_guard_infoframe(4'h8 ^ key1[3:0], 4'h8 ^ key2[3:0], crafted);
          head_bits[island_packets] = packet_header_bits(crafted);
          for (int n = 0; n < 4; n++) sub_bits[island_packets][n] = packet_sub_bits(crafted, n);
          false_guard_at = island_start + 10 + 32 * island_packets;
          false_guard_pending = 1'b0;
          island_packets++;
          continue;
        end
      end
      if (packet_queue.size() == 0) break;

      if (packet_queue[0].header[7:0] == 8'h01) begin
        acr_pending_index = ring_write[0] + island_start + 12 + 32 * (island_packets + 1);
        acr_pending_n = int'({packet_queue[0].body[35:32], packet_queue[0].body[47:40], packet_queue[0].body[55:48]});
        island_acrs++;
      end
      head_bits[island_packets] = packet_header_bits(packet_queue[0]);
      for (int n = 0; n < 4; n++) sub_bits[island_packets][n] = packet_sub_bits(packet_queue[0], n);
      void'(packet_queue.pop_front());
      island_packets++;
    end
    island_end = island_start + 12 + 32 * island_packets;
    if (island_acrs > 0) island_acr_count = island_acrs;
    if (!src_scramble) src_key = '{8'd0, 8'd0, 8'd0};

    // Decoy in the front porch of the middle active line, placed where the channel 0
    // token changes between its two halves
    decoy_start = -1;
    if (decoy_pending && src_scramble && active && active_line == f.vactive / 2) begin
      for (int x0 = f.hstart + f.hactive + 2 * UCP_LENGTH; x0 + DECOY_LENGTH + 2 * UCP_LENGTH <= f.htotal; x0++) begin
        key_low = key_ahead(0, x0 + DECOY_LENGTH / 2 - 1);
        key_high = key_ahead(0, x0 + DECOY_LENGTH / 2);
        if (key_low[1:0] != key_high[1:0]) begin
          decoy_start = x0;
          break;
        end
      end
      if (decoy_start < 0) fail("no place for the decoy UCP in the front porch");
      decoy_pending = 1'b0;
    end

    for (x = 0; x < f.htotal; x++) begin
      hs = logic'(x < f.hsw) ^ logic'(f.hsp);

      // UCP at the vsync leading edge, the seeds for the character after it. Islands
      // start at character 16 or later, so nothing else is placed here.
      if (src_scramble && src_line == 0 && x < UCP_LENGTH) begin
        if (x == 0 && matches_ucp(vs, hs)) ucp_lengthened++;
        put_chars(CONTROL_TOKEN[{vs, hs}], CONTROL_TOKEN[0], CONTROL_TOKEN[0]);
        tmds_count = '{0, 0, 0};
        if (x == UCP_LENGTH - 1) src_lfsr = HDMI_SEED;
        continue;
      end
      if (src_scramble) source_keys();

      // Data island
      if (island_packets > 0 && x >= island_start && x < island_end) begin
        k = x - island_start;
        if (k < 8) begin
          put_chars(scrambled_control(0, {vs, hs}), scrambled_control(1, 2'b01), scrambled_control(2, 2'b01));
          tmds_count = '{0, 0, 0};
          continue;
        end
        if (k < 10 || k >= island_end - island_start - 2) begin
          put_chars(scrambled_terc4(0, {2'b11, vs, hs}), scrambled_guard(1, ISLAND_GUARD), scrambled_guard(2, ISLAND_GUARD));
          continue;
        end
        j = (k - 10) % 32;
        t0 = {logic'(j != 0), head_bits[(k - 10) / 32][j], vs, hs};
        for (int n = 0; n < 4; n++) begin
          t1[n] = sub_bits[(k - 10) / 32][n][2*j];
          t2[n] = sub_bits[(k - 10) / 32][n][2*j + 1];
        end
        if (x == false_guard_at) begin
          if (scrambled_terc4(1, t1) != ~ISLAND_GUARD || scrambled_terc4(2, t2) != ~ISLAND_GUARD
              || !src_key[1][0] || !src_key[2][0] || t0[3]) begin
            fail($sformatf("false guard band sent as 0x%03x 0x%03x with keys 0x%02x 0x%02x", scrambled_terc4(1, t1),
                           scrambled_terc4(2, t2), src_key[1], src_key[2]));
          end
          false_guard_sent = 1'b1;
          false_guard_frame = src_frame;
          note($sformatf("false guard band at character %0d of line %0d of frame %0d", x, src_line, src_frame));
        end
        put_chars(scrambled_terc4(0, t0), scrambled_terc4(1, t1), scrambled_terc4(2, t2));
        continue;
      end

      // Video preamble, guard band and pixels
      if (active && x >= f.hstart - 10 && x < f.hstart - 2) begin
        put_chars(scrambled_control(0, {vs, hs}), scrambled_control(1, 2'b01), scrambled_control(2, 2'b00));
        tmds_count = '{0, 0, 0};
        continue;
      end
      if (active && x >= f.hstart - 2 && x < f.hstart) begin
        put_chars(scrambled_guard(0, VIDEO_GUARD[0]), scrambled_guard(1, VIDEO_GUARD[1]), scrambled_guard(2, VIDEO_GUARD[2]));
        continue;
      end
      if (active && x >= f.hstart && x < f.hstart + f.hactive) begin
        pixel = pixel_value(src_pattern, src_frame, active_line, x - f.hstart);
        put_chars(source_tmds(0, pixel[7:0] ^ src_key[0]), source_tmds(1, pixel[15:8] ^ src_key[1]),
                  source_tmds(2, pixel[23:16] ^ src_key[2]));
        continue;
      end

      // Decoy UCP, with the keys still advancing
      if (decoy_start >= 0 && x >= decoy_start && x < decoy_start + DECOY_LENGTH) begin
        if (x == decoy_start) decoy_ring = ring_write;
        decoy_ctl[x - decoy_start] = {src_key[2][1:0], src_key[1][1:0]};
        put_chars(scrambled_control(0, {vs, hs}), CONTROL_TOKEN[0], CONTROL_TOKEN[0]);
        tmds_count = '{0, 0, 0};
        continue;
      end

      put_chars(scrambled_control(0, {vs, hs}), scrambled_control(1, 2'b00), scrambled_control(2, 2'b00));
      tmds_count = '{0, 0, 0};
    end

    if (decoy_start >= 0) begin
      check_decoy(src_line, decoy_start);
      decoy_sent = 1'b1;
      decoy_frame = src_frame;
    end

    if (active) begin
      entry.frame = src_frame;
      entry.line = active_line;
      entry.format = src_format;
      entry.pattern = src_pattern;
      expected_lines.push_back(entry);
      if (expected_lines.size() > 4096) void'(expected_lines.pop_front());
    end
    src_line++;
    if (src_line >= f.vtotal) begin
      src_line = 0;
      src_frame++;
    end
  endtask

  // Token streams in place of the source for the aligner and deskew checks. A choice
  // of -1 gives runs of 15 tokens between two guard characters, and -2 runs of 38,
  // so that a marker comes every 40 characters. A channel can lag by token_skew
  // characters.
  bit     token_mode;
  int     token_choice [3];
  int     token_skew [3];
  longint token_position;

  function automatic logic [9:0] token_char(input int channel, input longint position);
    if (token_choice[channel] >= 0) return CONTROL_TOKEN[token_choice[channel]];
    if (token_choice[channel] == -2) return (position % 40 < 38) ? CONTROL_TOKEN[0] : VIDEO_GUARD[0];
    return (position % 17 < 15) ? CONTROL_TOKEN[0] : VIDEO_GUARD[0];
  endfunction

  // Receive PHY: eight characters per channel a clock, at each channel's bit phase
  logic [79:0] word_now [3];
  bit rx_data_enable = 1'b0;

  always @(posedge clk_rx) begin
    logic [79:0] out_word;
    if (rx_data_enable) begin
      while (!token_mode && (ring_write[0] - ring_read[0] < 16 || ring_write[1] - ring_read[1] < 16
                             || ring_write[2] - ring_read[2] < 16)) begin
        generate_line();
      end
      if (acr_pending_index > 0 && ring_read[0] >= acr_pending_index) begin
        acr_marker = acr_pending_n;
        acr_pending_index = 0;
      end
      for (int c = 0; c < 3; c++) begin
        if (token_mode) begin
          for (int i = 0; i < 8; i++) word_now[c][10*i +: 10] = token_char(c, token_position + i - token_skew[c]);
        end else begin
          for (int i = 0; i < 8; i++) word_now[c][10*i +: 10] = ring[c][(ring_read[c] + i) % RING];
          ring_read[c] += 8;
        end
        if (bit_phase[c] == 0) out_word = word_now[c];
        else out_word = (word_now[c] << bit_phase[c]) | (previous_word[c] >> (80 - bit_phase[c]));
        previous_word[c] = word_now[c];
        case (c)
          0: rx_ch0 <= out_word;
          1: rx_ch1 <= out_word;
          default: rx_ch2 <= out_word;
        endcase
      end
      if (token_mode) token_position += 8;
    end
  end

  // Delay one channel by whole characters (skew), or change its bit phase
  task automatic set_skew(input int channel, input int characters);
    logic [9:0] filler;
    filler = CONTROL_TOKEN[0];
    for (int i = 0; i < characters; i++) begin
      ring[channel][ring_write[channel] % RING] = filler;
      ring_write[channel]++;
    end
  endtask

  // Ten bits more or fewer on one channel, at the end of the line that the source
  // wrote last, so the bit phase is kept. A character is repeated, or dropped and
  // written over by the next line.
  task automatic slip_channel(input int channel, input int characters);
    logic [9:0] last;
    last = ring[channel][(ring_write[channel] - 1) % RING];
    if (characters > 0) begin
      for (int i = 0; i < characters; i++) begin
        ring[channel][ring_write[channel] % RING] = last;
        ring_write[channel]++;
      end
    end else begin
      ring_write[channel] += characters;
    end
  endtask

  // ------------------------------------------------------------------
  // Configuration port driver and response monitor
  // ------------------------------------------------------------------
  typedef struct packed {
    logic        first;
    logic        last;
    logic [31:0] data;
  } cfg_word_t;

  cfg_word_t request_queue [$];
  cfg_word_t response_queue [$];
  int        request_stall_pct;
  int        response_stall_pct;
  int        cfg_tag;
  longint    requests_taken;
  longint    last_taken_cycle;
  longint    irq_rise_cycle;
  longint    irq_fall_cycle;
  logic      irq_previous;
  logic [31:0] control_value;
  bit        hold_request;
  bit        link_reset_before;
  logic [33:0] last_response_offer;
  bit        response_was_stalled;

  always @(posedge clk_link) begin
    bit taken;
    taken = cfg_req_valid && cfg_req_ready;
    if (taken) begin
      void'(request_queue.pop_front());
      requests_taken++;
      if (cfg_req_last) last_taken_cycle = link_cycle;
    end
    if (!rst_link_n && !link_reset_before && (cfg_req_ready || cfg_rsp_valid || cfg_irq)) begin
      fail($sformatf("configuration outputs not low in link reset (ready %0d, response valid %0d, irq %0d)", cfg_req_ready, cfg_rsp_valid, cfg_irq));
    end
    link_reset_before = rst_link_n;
    if (cfg_req_valid && !taken && request_queue.size() > 0) begin
      cfg_req_valid <= 1'b1;
    end else if (request_queue.size() > 0 && !hold_request
                 && (request_stall_pct == 0 || random_below(100) >= request_stall_pct)) begin
      cfg_req_valid <= 1'b1;
      cfg_req_first <= request_queue[0].first;
      cfg_req_last <= request_queue[0].last;
      cfg_req_data <= request_queue[0].data;
    end else begin
      cfg_req_valid <= 1'b0;
    end
  end

  always @(posedge clk_link) begin
    if (cfg_irq && !irq_previous) irq_rise_cycle = link_cycle;
    if (!cfg_irq && irq_previous) irq_fall_cycle = link_cycle;
    irq_previous = cfg_irq;
  end

  always @(posedge clk_link) begin
    if (cfg_rsp_valid && cfg_rsp_ready) begin
      response_queue.push_back({cfg_rsp_first, cfg_rsp_last, cfg_rsp_data});
    end
    if (rst_link_n && response_was_stalled) begin
      if (!cfg_rsp_valid || {cfg_rsp_first, cfg_rsp_last, cfg_rsp_data} != last_response_offer) begin
        fail("response word changed or withdrawn before it was taken");
      end
    end
    response_was_stalled = rst_link_n && cfg_rsp_valid && !cfg_rsp_ready;
    last_response_offer = {cfg_rsp_first, cfg_rsp_last, cfg_rsp_data};
    cfg_rsp_ready <= (response_stall_pct == 0) || (random_below(100) >= response_stall_pct);
  end

  task automatic wait_link(input int cycles);
    repeat (cycles) @(posedge clk_link);
  endtask

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge clk_rx);
  endtask

  function automatic logic [31:0] header_word(input int opcode, input int tag, input int count, input int address);
    return {4'(opcode), 4'd0, 8'(tag), 8'(count), 8'(address)};
  endfunction

  task automatic get_response(output cfg_word_t word);
    int timeout;
    timeout = 0;
    while (response_queue.size() == 0) begin
      @(posedge clk_link);
      timeout++;
      if (timeout > 20000) fail("no configuration response");
    end
    word = response_queue.pop_front();
  endtask

  // One packet and its response; returns the status and the data words of a read
  task automatic cfg_packet(input int opcode, input int address, input int count, input logic [31:0] data [$],
                            output int status, output logic [31:0] read_data [$]);
    cfg_word_t word;
    int tag;
    int words;
    tag = cfg_tag & 8'hFF;
    cfg_tag++;
    read_data = {};
    words = (opcode == 1) ? data.size() : 0;
    request_queue.push_back({1'b1, words == 0, header_word(opcode, tag, count, address)});
    for (int i = 0; i < words; i++) request_queue.push_back({1'b0, i == words - 1, data[i]});
    get_response(word);
    if (!word.first) fail($sformatf("response header without first (0x%08x)", word.data));
    if (word.data[31:28] != 4'(opcode) || word.data[23:16] != 8'(tag) || word.data[7:0] != 8'(address)) begin
      fail($sformatf("response header 0x%08x does not match request opcode %0d tag %0d address 0x%02x",
                     word.data, opcode, tag, address));
    end
    status = int'(word.data[27:24]);
    if (opcode == 2 && status == STATUS_OK) begin
      if (word.data[15:8] != 8'(count) || word.last) fail($sformatf("read response header 0x%08x", word.data));
      for (int i = 0; i < count; i++) begin
        get_response(word);
        if (word.first || word.last != (i == count - 1)) fail("read response framing");
        read_data.push_back(word.data);
      end
    end else if (!word.last || word.data[15:8] != 8'd0) begin
      fail($sformatf("response header 0x%08x should be a single word", word.data));
    end
  endtask

  task automatic cfg_write(input logic [7:0] address, input logic [31:0] value);
    int status;
    logic [31:0] data [$];
    logic [31:0] unused [$];
    data = {value};
    cfg_packet(1, int'(address), 1, data, status, unused);
    if (status != STATUS_OK) fail($sformatf("write of register 0x%02x gave status %0d", address, status));
    if (address == REG_CONTROL) control_value = value & 32'h0000FF1F;
  endtask

  task automatic cfg_read(input logic [7:0] address, output logic [31:0] value);
    int status;
    logic [31:0] none [$];
    logic [31:0] data [$];
    none = {};
    cfg_packet(2, int'(address), 1, none, status, data);
    if (status != STATUS_OK) fail($sformatf("read of register 0x%02x gave status %0d", address, status));
    value = data[0];
  endtask

  task automatic set_control(input logic [31:0] value);
    cfg_write(REG_CONTROL, value);
    dp_scramble_off = value[3];
  endtask

  // ------------------------------------------------------------------
  // Link lanes: decode, descramble and check
  // ------------------------------------------------------------------
  localparam int ST_SYNC  = 0;
  localparam int ST_BLANK = 1;
  localparam int ST_MSA   = 2;
  localparam int ST_SDP   = 3;
  localparam int ST_LINE  = 4;

  int          link_state;
  logic        rd_pos [4];
  logic [15:0] dp_lfsr [4];
  bit          dp_scramble_off;
  bit          checker_enable = 1'b0;
  bit          disrupt_ok;
  bit          fresh;
  bit          video_on;
  bit          expect_bs;
  int          bs_since_sr;
  bit          sr_seen;
  longint      sync_wait;

  logic        raw_k [4][4];
  logic [7:0]  raw_b [4][4];
  logic        sym_k [4][4];
  logic [7:0]  sym_b [4][4];

  // Collected MSA and SDP symbols per lane
  logic        col_k [4][16];
  logic [7:0]  col_b [4][16];
  int          col_count;

  // Active line state
  line_t       cur_line;
  bit          cur_matched;
  int          line_symbols;
  int          line_length;
  int          tu_pos;
  int          tu_data;
  bit          tu_stuffing;
  logic [7:0]  lane_bytes [4][3];
  int          line_pixels_ok;
  int          mismatch_clocks;

  // Frame state
  int          frame_format;
  bit          vblank;
  int          lines_in_frame;
  int          msa_count;
  bit          msa_needed;
  int          frames_done;
  int          last_frame_id;
  longint      pixels_ok_total;
  longint      lines_ok_total;
  longint      measure_pixels;
  longint      measure_lines;
  int          measure_frames_done;

  // Fill candidates: two Mvid values, each with and without the last TU of a line counted
  localparam int FILL_CANDIDATES = 40;

  int          fill_mvid [FILL_CANDIDATES];
  int          fill_acc [FILL_CANDIDATES];
  bit          fill_alive [FILL_CANDIDATES];
  int          fill_count;
  int          tu_index;
  bit          fill_known;

  // Secondary data
  longint      msa_mvid_sum;
  int          msa_mvid_count;
  int          timestamps;
  int          audio_sdps;
  int          infoframe_sdps;
  int          last_maud;
  bit          maud_any;
  bit          timestamp_after_msa;
  int          maud_pair;
  int          maud_pair_previous;
  int          maud_pair_interim;
  bit          maud_exact;
  int          bs_mvid;
  int          bs_mvid_previous;
  bit          avmute_known;
  bit          avmute_expected;
  longint      vbid_nvs_count;
  longint      vblank_group_cycle;
  int          vblank_groups_checked;
  int          training_expected;
  bit          training_seen;
  int          tps2_phase [4];
  int          training_clocks;

  // Format switch, open from the frame start where the source changes until the
  // first NoVideoStream group
  bit          switch_open;
  int          switch_from;
  int          switch_to;
  realtime     switch_time;
  realtime     switch_limit;

  function automatic bit is_tps1_clock();
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        if (raw_k[l][s] || raw_b[l][s] != D10_2) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit is_tps2_clock();
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        if (raw_k[l][s] != raw_k[0][s] || raw_b[l][s] != raw_b[0][s]) return 1'b0;
        if (!((raw_k[l][s] && raw_b[l][s] == K_BS) || (!raw_k[l][s] && (raw_b[l][s] == D11_6 || raw_b[l][s] == D10_2)))) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // TPS2 per lane: K28.5, D11.6, K28.5, D11.6, then D10.2 six times
  function automatic bit tps2_symbol(input int phase, input logic k, input logic [7:0] b);
    case (phase)
      0, 2: return k && b == K_BS;
      1, 3: return !k && b == D11_6;
      default: return !k && b == D10_2;
    endcase
  endfunction

  function automatic void restart_checker();
    link_state = ST_SYNC;
    sync_wait = 0;
    fresh = 1'b1;
    video_on = 1'b0;
    expect_bs = 1'b0;
    sr_seen = 1'b0;
    bs_since_sr = 0;
    fill_known = 1'b0;
    msa_needed = 1'b0;
    training_seen = 1'b0;
    mismatch_clocks = -1;
    vblank_group_cycle = -1;
  endfunction

  // Lines lost to a disruption are dropped from the expected list when the next frame is found
  task automatic begin_disruption();
    disrupt_ok = 1'b1;
  endtask

  task automatic end_disruption();
    disrupt_ok = 1'b0;
    disruption_end_time = $realtime;
  endtask

  // Pixels past Hactive in the last group of a line are zero padding
  function automatic bit pixel_matches(input line_t line, input int x, input logic [23:0] value);
    if (x >= formats[line.format].hactive) return value == 24'd0;
    return pixel_value(line.pattern, line.frame, line.line, x) == value;
  endfunction

  // Find the frame start that the link resumed with, from its first four pixels
  function automatic bit match_fresh_line(input logic [23:0] first [4]);
    int found;
    found = -1;
    for (int i = 0; i < expected_lines.size(); i++) begin
      if (expected_lines[i].line == 0) begin
        if (pixel_matches(expected_lines[i], 0, first[0]) && pixel_matches(expected_lines[i], 1, first[1])
            && pixel_matches(expected_lines[i], 2, first[2]) && pixel_matches(expected_lines[i], 3, first[3])) begin
          found = i;
          break;
        end
      end
    end
    if (found < 0) return 1'b0;
    for (int i = 0; i < found; i++) void'(expected_lines.pop_front());
    cur_line = expected_lines.pop_front();
    return 1'b1;
  endfunction

  // Every Mvid that the window sums can give is followed until the TUs rule it out
  function automatic void fill_start(input int f);
    int count;
    fill_count = 0;
    count = formats[f].mvid_high - formats[f].mvid_low + 1;
    if (count > FILL_CANDIDATES) count = FILL_CANDIDATES;
    for (int i = 0; i < count; i++) begin
      fill_mvid[fill_count] = formats[f].mvid_low + i;
      fill_acc[fill_count] = 0;
      fill_alive[fill_count] = 1'b1;
      fill_count++;
    end
    fill_known = 1'b1;
    tu_index = 0;
  endfunction

  // A whole TU (partial = 0) or the last TU of a line (partial = 1) carried count data symbols
  function automatic void fill_observe(input int count, input bit partial);
    int expected;
    int total;
    bit any;
    if (!fill_known) return;
    any = 1'b0;
    tu_index++;
    for (int i = 0; i < fill_count; i++) begin
      if (!fill_alive[i]) continue;
      total = fill_acc[i] + 3 * fill_mvid[i];
      expected = total / 2048;
      if (expected > 64) expected = 64;
      if (partial ? (count > expected) : (count != expected)) begin
        fill_alive[i] = 1'b0;
        continue;
      end
      fill_acc[i] = total % 2048;
      any = 1'b1;
    end
    if (!any) begin
      fail($sformatf("TU %0d of the frame (line %0d) has %0d data symbols, which no Mvid from %0d to %0d gives",
                     tu_index, cur_line.line, count, fill_mvid[0], fill_mvid[fill_count - 1]));
    end
  endfunction

  // Maud follows the Mvid of the format on the link, whatever format the N and CTS were chosen for
  function automatic bit maud_in_range(input int value, input int pair);
    return maud_in_format(value, pair, frame_format) || (src_format != frame_format && maud_in_format(value, pair, src_format));
  endfunction

  // While the source changes format, Maud may follow either format's Mvid
  function automatic bit maud_in_format(input int value, input int pair, input int f);
    longint low;
    longint high;
    low = 4 * longint'(pairs[pair].n) * longint'(formats[f].mvid_low) / longint'(pairs[pair].cts);
    high = 4 * longint'(pairs[pair].n) * longint'(formats[f].mvid_high) / longint'(pairs[pair].cts) + 1;
    return value >= low && value <= high;
  endfunction

  function automatic bit maud_byte_in_range(input logic [7:0] value, input int pair);
    longint low;
    low = 4 * longint'(pairs[pair].n) * longint'(formats[frame_format].mvid_low) / longint'(pairs[pair].cts);
    for (longint m = low; m < low + 256; m++) begin
      if (8'(m) == value && maud_in_range(int'(m), pair)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Floor or ceiling of 4 x N x Mvid / CTS, for either of two Mvid values (0 for none)
  function automatic bit maud_exact_for(input int value, input int pair, input int mvid, input int mvid_other);
    longint cts;
    longint product;
    cts = longint'(pairs[pair].cts);
    for (int k = 0; k < 2; k++) begin
      product = 4 * longint'(pairs[pair].n) * longint'(k == 0 ? mvid : mvid_other);
      if (product > 0 && longint'(value) >= product / cts && longint'(value) <= (product + cts - 1) / cts) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Each group in vertical blanking follows the one before it, starting with the
  // group of the last active line, by one source line. The pop of a blank entry
  // is seen one receive clock early or late, and its pointer crossing adds a few
  // link clocks.
  function automatic void check_vblank_cadence();
    real line_clocks;
    real slack;
    real spacing;
    if (disrupt_ok || src_next_format >= 0 || src_format != frame_format) begin
      vblank_group_cycle = -1;
      return;
    end
    if (vblank_group_cycle >= 0) begin
      line_clocks = real'(formats[frame_format].htotal) * real'(rx_period_ps) / 8.0 / real'(link_high_ps + link_low_ps);
      slack = real'(rx_period_ps) / real'(link_high_ps + link_low_ps) + 3.0;
      spacing = real'(link_cycle - vblank_group_cycle);
      if (spacing < line_clocks - slack || spacing > line_clocks + slack) begin
        fail($sformatf("group in vertical blanking %0.0f link clocks after the one before, the source line is %0.1f",
                       spacing, line_clocks));
      end
      vblank_groups_checked++;
    end
    vblank_group_cycle = link_cycle;
  endfunction

  // From the frame start where the source changes format, the link must send
  // NoVideoStream within the model's bound. The frames of the new format are
  // checked against its own Mvid, fill and MSA alone, so the link has to stay
  // idle until it has them.
  function automatic void open_switch(input int from, input int to);
    int rule;
    real line_ns;
    real rate_ns;
    real bound_ns;
    rule = -1;
    for (int i = 0; i < switch_count; i++) begin
      if (switch_rules[i].from == from && switch_rules[i].to == to) rule = i;
    end
    if (rule < 0) begin
      fail($sformatf("the model has no rule for a switch from format %0d to %0d", from, to));
      return;
    end
    line_ns = real'(switch_rules[rule].line_rx) * real'(source_period_ps(to)) / 1000.0;
    rate_ns = real'(switch_rules[rule].rate_link) * real'(link_high_ps + link_low_ps) / 1000.0;
    if (switch_rules[rule].line_rx == 0 || (switch_rules[rule].rate_link != 0 && rate_ns < line_ns)) bound_ns = rate_ns;
    else bound_ns = line_ns;
    bound_ns += real'(switch_rules[rule].margin_link) * real'(link_high_ps + link_low_ps) / 1000.0;
    switch_open = 1'b1;
    switch_from = from;
    switch_to = to;
    switch_time = $realtime;
    switch_limit = $realtime + bound_ns;
  endfunction

  always @(posedge clk_link) begin
    if (switch_open && $realtime > switch_limit) begin
      fail($sformatf("no NoVideoStream within %0.2f us of the switch from format %0d to %0d", (switch_limit - switch_time) / 1000.0,
                     switch_from, switch_to));
    end
  end

  function automatic void check_bs_group();
    logic [7:0] vbid;
    logic [7:0] mvid_low;
    logic [7:0] maud_low;
    bit ok;
    for (int l = 1; l < 4; l++) begin
      for (int s = 1; s < 4; s++) begin
        if (sym_k[l][s] || sym_b[l][s] != sym_b[0][s]) fail("BS group differs between lanes");
      end
    end
    if (sym_k[0][1] || sym_k[0][2] || sym_k[0][3]) fail("K symbol inside the BS group");
    vbid = sym_b[0][1];
    mvid_low = sym_b[0][2];
    maud_low = sym_b[0][3];

    // Scrambler reset every 512th group
    if (sym_b[0][0] == K_SR) begin
      if (sr_seen && bs_since_sr != 511) fail($sformatf("SR after %0d BS, expected 511", bs_since_sr));
      if (!sr_seen && bs_since_sr > 511) fail("first SR too late");
      sr_seen = 1'b1;
      bs_since_sr = 0;
    end else begin
      bs_since_sr++;
      if (bs_since_sr > 511) fail("more than 511 BS without SR");
    end

    if ((vbid & 8'hE6) != 8'd0) fail($sformatf("VB-ID 0x%02x has reserved bits set", vbid));
    if (avmute_known && vbid[4] != avmute_expected) fail($sformatf("VB-ID AudioMute %0d, expected %0d", vbid[4], avmute_expected));
    if (vbid[3]) begin
      vbid_nvs_count++;
      if (switch_open) begin
        switch_open = 1'b0;
        note($sformatf("NoVideoStream %0.2f us after the switch", ($realtime - switch_time) / 1000.0));
      end
      vblank_group_cycle = -1;
      if (video_on && !disrupt_ok) fail("NoVideoStream while video was running");
      if (!vbid[0]) fail("VB-ID NoVideoStream without vertical blanking");
      if (mvid_low != 8'd0 || maud_low != 8'd0) fail("idle BS group with nonzero Mvid or Maud");
      if (video_on) begin
        video_on = 1'b0;
        fresh = 1'b1;
      end
      return;
    end
    if (!video_on) begin
      // A stream that carries video flags but has not sent a line yet
      return;
    end
    if (vbid[0] != vblank) fail($sformatf("VB-ID vertical blanking %0d, expected %0d", vbid[0], vblank));
    if (vbid[0]) check_vblank_cadence();
    ok = 1'b0;
    for (int m = formats[frame_format].mvid_low; m <= formats[frame_format].mvid_high; m++) begin
      if (8'(m) == mvid_low) begin
        ok = 1'b1;
        if (m != bs_mvid) begin
          bs_mvid_previous = bs_mvid;
          bs_mvid = m;
        end
      end
    end
    if (!ok) fail($sformatf("BS Mvid[7:0] 0x%02x outside Mvid %0d to %0d", mvid_low, formats[frame_format].mvid_low,
                            formats[frame_format].mvid_high));
    if (maud_any && !disrupt_ok) begin
      ok = maud_byte_in_range(maud_low, maud_pair) || (maud_pair_previous >= 0 && maud_byte_in_range(maud_low, maud_pair_previous))
           || (maud_pair_interim >= 0 && maud_byte_in_range(maud_low, maud_pair_interim));
      if (!ok) fail($sformatf("BS Maud[7:0] 0x%02x outside the range for N %0d CTS %0d", maud_low,
                              pairs[maud_pair].n, pairs[maud_pair].cts));
    end
  endfunction

  function automatic void check_msa();
    format_t f;
    logic [7:0] field [4][9];
    int mvid;
    for (int l = 0; l < 4; l++) begin
      if (!col_k[l][0] || col_b[l][0] != K_SS || !col_k[l][1] || col_b[l][1] != K_SS) fail("MSA does not start with SS SS");
      if (!col_k[l][11] || col_b[l][11] != K_SE) fail("MSA does not end with SE");
      for (int i = 0; i < 9; i++) begin
        if (col_k[l][2 + i]) fail("K symbol inside the MSA");
        field[l][i] = col_b[l][2 + i];
      end
    end
    msa_count++;
    timestamp_after_msa = 1'b0;
    if (!video_on) return;
    f = formats[frame_format];
    for (int l = 0; l < 3; l++) begin
      if (field[l][0] != field[0][0] || field[l][1] != field[0][1] || field[l][2] != field[0][2]) fail("MSA Mvid differs between lanes");
    end
    mvid = int'({field[0][0], field[0][1], field[0][2]});
    if (mvid < f.mvid_low || mvid > f.mvid_high) fail($sformatf("MSA Mvid %0d outside %0d to %0d", mvid, f.mvid_low, f.mvid_high));
    msa_mvid_sum += mvid;
    msa_mvid_count++;
    if ({field[0][3], field[0][4]} != 16'(f.htotal) || {field[0][5], field[0][6]} != 16'(f.vtotal)
        || {field[0][7], field[0][8]} != {1'(f.hsp), 15'(f.hsw)}) begin
      fail($sformatf("MSA lane 0 Htotal %0d Vtotal %0d HSP/HSW 0x%04x", {field[0][3], field[0][4]}, {field[0][5], field[0][6]},
                     {field[0][7], field[0][8]}));
    end
    if ({field[1][3], field[1][4]} != 16'(f.hstart) || {field[1][5], field[1][6]} != 16'(f.vstart)
        || {field[1][7], field[1][8]} != {1'(f.vsp), 15'(f.vsw)}) begin
      fail($sformatf("MSA lane 1 Hstart %0d Vstart %0d VSP/VSW 0x%04x", {field[1][3], field[1][4]}, {field[1][5], field[1][6]},
                     {field[1][7], field[1][8]}));
    end
    if ({field[2][3], field[2][4]} != 16'(f.hactive) || {field[2][5], field[2][6]} != 16'(f.vactive)
        || field[2][7] != 8'd0 || field[2][8] != 8'd0) begin
      fail($sformatf("MSA lane 2 Hwidth %0d Vheight %0d", {field[2][3], field[2][4]}, {field[2][5], field[2][6]}));
    end
    if ({field[3][0], field[3][1], field[3][2]} != 24'h008000 || field[3][3] != 8'h20 || field[3][4] != 8'h00
        || field[3][5] != 8'd0 || field[3][6] != 8'd0 || field[3][7] != 8'd0 || field[3][8] != 8'd0) begin
      fail("MSA lane 3 Nvid, MISC0 or MISC1 wrong");
    end
  endfunction

  function automatic int find_audio(input logic [31:0] words [8]);
    bit ok;
    for (int i = 0; i + 8 <= expected_audio.size(); i++) begin
      ok = 1'b1;
      for (int w = 0; w < 8; w++) begin
        if (expected_audio[i + w] != words[w]) begin
          ok = 1'b0;
          break;
        end
      end
      if (ok) return i;
    end
    return -1;
  endfunction

  function automatic void check_sdp();
    logic [7:0] hb [4];
    logic [7:0] db [32];
    logic [31:0] group;
    logic [31:0] words [8];
    logic [287:0] entry;
    int maud;
    int at;
    bit found;
    for (int l = 0; l < 4; l++) begin
      if (!col_k[l][0] || col_b[l][0] != K_SS) fail("SDP without SS");
      if (!col_k[l][13] || col_b[l][13] != K_SE) fail("SDP without SE in clock 3 symbol 1");
      for (int i = 1; i < 16; i++) begin
        if (i != 13 && col_k[l][i]) fail("K symbol inside an SDP");
      end
      if (col_b[l][14] != 8'd0 || col_b[l][15] != 8'd0) fail("SDP padding not zero");
      hb[l] = col_b[l][1];
      if (rs_parity({24'd0, hb[l]}, 1) != col_b[l][2]) fail($sformatf("SDP header parity lane %0d: 0x%02x for HB 0x%02x", l, col_b[l][2], hb[l]));
      db[l] = col_b[l][3];
      db[4 + l] = col_b[l][4];
      db[8 + l] = col_b[l][5];
      db[12 + l] = col_b[l][6];
      group = {db[12 + l], db[8 + l], db[4 + l], db[l]};
      if (rs_parity(group, 4) != col_b[l][7]) fail($sformatf("SDP data parity P0 lane %0d", l));
      db[16 + l] = col_b[l][8];
      db[20 + l] = col_b[l][9];
      db[24 + l] = col_b[l][10];
      db[28 + l] = col_b[l][11];
      group = {db[28 + l], db[24 + l], db[20 + l], db[16 + l]};
      if (rs_parity(group, 4) != col_b[l][12]) fail($sformatf("SDP data parity P1 lane %0d", l));
    end
    for (int w = 0; w < 8; w++) words[w] = {db[4*w + 3], db[4*w + 2], db[4*w + 1], db[4*w]};
    if (hb[0] != 8'h00) fail($sformatf("SDP HB0 0x%02x", hb[0]));
    if (hb[1] == 8'h01) begin
      if (hb[2] != 8'h17 || hb[3] != 8'h44) fail("timestamp SDP header");
      maud = int'({db[0], db[1], db[2]});
      if ({db[4], db[5], db[6]} != 24'h008000) fail("timestamp Naud is not 32768");
      for (int i = 0; i < 32; i++) begin
        if (!(i < 3 || (i >= 4 && i < 7)) && db[i] != 8'd0) fail("timestamp SDP reserved byte not zero");
      end
      timestamps++;
      if (maud_exact && !disrupt_ok && !maud_exact_for(maud, maud_pair, bs_mvid, bs_mvid_previous)
          && !(maud_pair_previous >= 0 && maud_exact_for(maud, maud_pair_previous, bs_mvid, bs_mvid_previous))) begin
        fail($sformatf("timestamp Maud %0d is not 4 x N %0d x Mvid (%0d or %0d) / CTS %0d rounded", maud, pairs[maud_pair].n,
                       bs_mvid, bs_mvid_previous, pairs[maud_pair].cts));
      end
      if (timestamp_after_msa) fail($sformatf("timestamp SDP (Maud %0d) before the first MSA after the receive reset", maud));
      if (maud_any) begin
        if (!maud_in_range(maud, maud_pair) && !(maud_pair_previous >= 0 && maud_in_range(maud, maud_pair_previous))
            && !(maud_pair_interim >= 0 && maud_in_range(maud, maud_pair_interim)) && !(disrupt_ok && maud == 0)) begin
          fail($sformatf("timestamp Maud %0d out of range for N %0d CTS %0d and Mvid %0d..%0d", maud, pairs[maud_pair].n,
                         pairs[maud_pair].cts, formats[frame_format].mvid_low, formats[frame_format].mvid_high));
        end
        if (maud_in_range(maud, maud_pair)) begin
          maud_pair_previous = -1;
          maud_pair_interim = -1;
        end
      end
      last_maud = maud;
    end else if (hb[1] == 8'h02) begin
      if (hb[2] != 8'h00 || hb[3] != 8'h01) fail("audio stream SDP header");
      audio_sdps++;
      at = find_audio(words);
      if (at < 0 || (at > 0 && !disrupt_ok && expected_audio_time[at - 1] >= disruption_end_time)) begin
        fail($sformatf("audio SDP words %08x %08x ... not the next expected samples (%0d queued, found at %0d)",
                       words[0], words[1], expected_audio.size(), at));
      end
      for (int i = 0; i < at + 8; i++) begin
        void'(expected_audio.pop_front());
        void'(expected_audio_time.pop_front());
      end
    end else if (hb[1] >= 8'h80 && hb[1] <= 8'h8F) begin
      infoframe_sdps++;
      entry = '0;
      entry[31:0] = {hb[3], hb[2], hb[1], hb[0]};
      for (int i = 0; i < 32; i++) entry[32 + 8*i +: 8] = db[i];
      found = 1'b0;
      for (int i = 0; i < expected_infoframes.size(); i++) begin
        if (expected_infoframes[i] == entry) begin
          // Entries sent before the last disruption ended may have been flushed
          if (i > 0 && !disrupt_ok && expected_infoframe_time[i - 1] >= disruption_end_time) begin
            fail($sformatf("InfoFrame SDP out of order, %0d expected ones skipped", i));
          end
          for (int j = 0; j <= i; j++) begin
            void'(expected_infoframes.pop_front());
            void'(expected_infoframe_time.pop_front());
          end
          found = 1'b1;
          break;
        end
      end
      if (!found) fail($sformatf("InfoFrame SDP type 0x%02x does not match any InfoFrame sent", hb[1]));
    end else begin
      fail($sformatf("SDP of unknown type HB1 0x%02x", hb[1]));
    end
  endfunction

  // Data symbol of the active line, all lanes together
  function automatic void line_data_symbol();
    logic [23:0] first [4];
    int x;
    for (int l = 0; l < 4; l++) lane_bytes[l][line_symbols % 3] = sym_b[l][0];
    line_symbols++;
    if (line_symbols % 3 != 0) return;
    x = 4 * (line_symbols / 3 - 1);
    if (!cur_matched) begin
      for (int l = 0; l < 4; l++) first[l] = {lane_bytes[l][0], lane_bytes[l][1], lane_bytes[l][2]};
      if (!match_fresh_line(first)) begin
        for (int i = 0; i < expected_lines.size(); i++) begin
          if (expected_lines[i].line == 0) begin
            note($sformatf("frame %0d line 0 starts %06x %06x %06x %06x", expected_lines[i].frame,
                           pixel_value(expected_lines[i].pattern, expected_lines[i].frame, 0, 0),
                           pixel_value(expected_lines[i].pattern, expected_lines[i].frame, 0, 1),
                           pixel_value(expected_lines[i].pattern, expected_lines[i].frame, 0, 2),
                           pixel_value(expected_lines[i].pattern, expected_lines[i].frame, 0, 3)));
          end
        end
        fail($sformatf("first line after a start (%06x %06x %06x %06x) is not the first line of any frame sent", first[0],
                       first[1], first[2], first[3]));
      end
      cur_matched = 1'b1;
      fill_start(cur_line.format);
      frame_format = cur_line.format;
      line_length = format_bytes_per_lane(cur_line.format);
    end
    for (int l = 0; l < 4; l++) begin
      if (!pixel_matches(cur_line, x + l, {lane_bytes[l][0], lane_bytes[l][1], lane_bytes[l][2]})) begin
        // An underflow or flush sends its last clock as it is and then stops the line
        if (disrupt_ok) begin
          if (mismatch_clocks < 0) mismatch_clocks = 0;
          return;
        end
        fail($sformatf("pixel %0d of line %0d frame %0d: got %06x expected %06x", x + l, cur_line.line, cur_line.frame,
                       {lane_bytes[l][0], lane_bytes[l][1], lane_bytes[l][2]},
                       pixel_value(cur_line.pattern, cur_line.frame, cur_line.line, x + l)));
      end
    end
    line_pixels_ok += 4;
  endfunction

  function automatic void line_done();
    format_t f;
    if (mismatch_clocks >= 0) fail($sformatf("line %0d of frame %0d completed with wrong pixels", cur_line.line, cur_line.frame));
    f = formats[cur_line.format];
    pixels_ok_total += line_pixels_ok;
    lines_ok_total++;
    if (measure_frames > 0 && cur_line.frame >= measure_from_frame && cur_line.frame < measure_from_frame + measure_frames) begin
      measure_pixels += line_pixels_ok;
      measure_lines++;
    end
    lines_in_frame++;
    if (cur_line.line == f.vactive - 1) begin
      vblank = 1'b1;
      frames_done++;
      msa_count = 0;
      msa_needed = 1'b1;
      if (measure_frames > 0 && cur_line.frame >= measure_from_frame && cur_line.frame < measure_from_frame + measure_frames) begin
        measure_frames_done++;
      end
    end
    last_frame_id = cur_line.frame;
  endfunction

  // Start of an active line at BE
  function automatic void line_begin();
    line_t next;
    if (!video_on || fresh) begin
      cur_matched = 1'b0;
      fresh = 1'b0;
      video_on = 1'b1;
      msa_needed = 1'b0;
    end else begin
      if (expected_lines.size() == 0) fail("line on the link that was never sent");
      next = expected_lines.pop_front();
      if (vblank && next.line != 0) fail($sformatf("line %0d after vertical blanking, expected line 0", next.line));
      if (!vblank && next.line == 0) fail("vertical blanking missing before line 0");
      if (next.line == 0) begin
        if (msa_needed && msa_count != 1) fail($sformatf("%0d MSA in the vertical blanking, expected 1", msa_count));
        fill_start(next.format);
        frame_format = next.format;
      end
      cur_line = next;
      cur_matched = 1'b1;
      line_length = format_bytes_per_lane(cur_line.format);
    end
    vblank = 1'b0;
    vblank_group_cycle = -1;
    line_symbols = 0;
    line_pixels_ok = 0;
    mismatch_clocks = -1;
    tu_pos = 0;
    tu_data = 0;
    tu_stuffing = 1'b0;
    link_state = ST_LINE;
  endfunction

  function automatic void abort_line(input string why);
    if (!disrupt_ok) fail($sformatf("active line broken: %s (line %0d, %0d of %0d symbols)", why, cur_line.line,
                                    line_symbols, line_length));
    fresh = 1'b1;
    video_on = 1'b0;
    link_state = ST_BLANK;
    fill_known = 1'b0;
    mismatch_clocks = -1;
    vblank_group_cycle = -1;
  endfunction

  // One clock of blanking: BS group, start of MSA or SDP, BE, or dummy symbols
  function automatic void blank_clock();
    if (sym_k[0][0] && (sym_b[0][0] == K_BS || sym_b[0][0] == K_SR)) begin
      expect_bs = 1'b0;
      check_bs_group();
      return;
    end
    if (expect_bs) fail("no BS group in the clock after the last pixel of a line");
    if (sym_k[0][0] && sym_b[0][0] == K_SS) begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 4; s++) begin
          col_k[l][s] = sym_k[l][s];
          col_b[l][s] = sym_b[l][s];
        end
      end
      col_count = 4;
      link_state = (sym_k[0][1] && sym_b[0][1] == K_SS) ? ST_MSA : ST_SDP;
      return;
    end
    if (sym_k[0][3] && sym_b[0][3] == K_BE) begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 3; s++) begin
          if (sym_k[l][s] || sym_b[l][s] != 8'd0) fail("symbols before BE are not dummy zeros");
        end
      end
      line_begin();
      return;
    end
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) begin
        if (sym_k[l][s] || sym_b[l][s] != 8'd0) begin
          fail($sformatf("blanking symbol lane %0d symbol %0d is %s 0x%02x, expected dummy 0x00", l, s,
                         sym_k[l][s] ? "K" : "D", sym_b[l][s]));
        end
      end
    end
  endfunction

  function automatic void line_clock();
    if (mismatch_clocks >= 0) begin
      mismatch_clocks++;
      if (mismatch_clocks > 3) fail($sformatf("wrong pixels in line %0d of frame %0d, and the line went on", cur_line.line,
                                              cur_line.frame));
    end
    for (int s = 0; s < 4; s++) begin
      // Once the line is complete the rest of the clock is dummy
      if (line_symbols == line_length && cur_matched) begin
        for (int l = 0; l < 4; l++) begin
          if (sym_k[l][s] || sym_b[l][s] != 8'd0) fail("symbols after the last pixel are not dummy zeros");
        end
        continue;
      end
      for (int l = 0; l < 4; l++) begin
        sym_k[l][0] = sym_k[l][s];
        sym_b[l][0] = sym_b[l][s];
      end
      if (!tu_stuffing) begin
        if (!sym_k[0][0]) begin
          line_data_symbol();
          tu_data++;
        end else if (sym_b[0][0] == K_FS && tu_pos < 63) begin
          fill_observe(tu_data, 1'b0);
          tu_stuffing = 1'b1;
        end else if (sym_b[0][0] == K_FE && tu_pos == 63) begin
          fill_observe(tu_data, 1'b0);
        end else begin
          abort_line($sformatf("K 0x%02x at TU position %0d", sym_b[0][0], tu_pos));
          return;
        end
      end else begin
        if (tu_pos == 63) begin
          if (!sym_k[0][0] || sym_b[0][0] != K_FE) begin
            abort_line("TU does not end with FE");
            return;
          end
        end else if (sym_k[0][0] || sym_b[0][0] != 8'd0) begin
          abort_line("stuffing symbol is not a dummy zero");
          return;
        end
      end
      tu_pos++;
      if (tu_pos == 64) begin
        if (!tu_stuffing) fill_observe(tu_data, 1'b0);
        tu_pos = 0;
        tu_data = 0;
        tu_stuffing = 1'b0;
      end
      if (cur_matched && line_symbols == line_length) begin
        fill_observe(tu_data, 1'b1);
        line_done();
      end
    end
    if (cur_matched && line_symbols == line_length) begin
      link_state = ST_BLANK;
      expect_bs = 1'b1;
    end
  endfunction

  bit trace_lanes;
  int trace_tail;

  function automatic string lane_text();
    string text;
    text = "";
    for (int l = 0; l < 4; l++) begin
      for (int s = 0; s < 4; s++) text = {text, $sformatf("%s%02x ", raw_k[l][s] ? "K" : "", raw_b[l][s])};
      text = {text, "| "};
    end
    return text;
  endfunction

  function automatic bit sync_scrambler_reset(input int lane, input bit sr);
    logic [7:0] key;
    if (!sr) return 1'b0;
    dp_lfsr[lane] = 16'hFFFF;
    for (int s = 1; s < 4; s++) begin
      key = link_key(lane);
      if (!dp_scramble_off && s >= 2 && (raw_b[lane][s] ^ key) != 8'd0) fail("idle SR group with nonzero Mvid or Maud");
    end
    return 1'b1;
  endfunction

  function automatic logic [7:0] link_key(input int lane);
    logic [15:0] state;
    logic [7:0] key;
    state = dp_lfsr[lane];
    key = next_byte(state);
    dp_lfsr[lane] = state;
    return key;
  endfunction

  // Descrambled view of the clock, for tracing
  function automatic string plain_text();
    string text;
    logic [15:0] state;
    logic [7:0] key;
    text = "";
    for (int l = 0; l < 4; l++) begin
      state = dp_lfsr[l];
      for (int s = 0; s < 4; s++) begin
        if (raw_k[l][s] && raw_b[l][s] == K_SR) state = 16'hFFFF;
        else begin
          key = next_byte(state);
          text = {text, $sformatf("%s%02x ", raw_k[l][s] ? "K" : "", raw_k[l][s] ? raw_b[l][s] : raw_b[l][s] ^ key)};
        end
      end
      text = {text, "| "};
    end
    return text;
  endfunction

  // Find the scrambler state from two known zero data symbols after the first idle BS
  function automatic bit sync_scrambler(input int lane, input logic [7:0] first, input logic [7:0] second);
    logic [15:0] state;
    logic [15:0] probe;
    for (int candidate = 1; candidate < 65536; candidate++) begin
      probe = 16'(candidate);
      if (next_byte(probe) != first) continue;
      state = probe;
      if (next_byte(probe) != second) continue;
      dp_lfsr[lane] = probe;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk_link) begin
    logic [39:0] lane_word [4];
    logic [9:0] code;
    logic [10:0] entry;
    logic [7:0] key;
    bit training_clock;
    bit sync_sr;
    lane_word[0] = tx_lane0;
    lane_word[1] = tx_lane1;
    lane_word[2] = tx_lane2;
    lane_word[3] = tx_lane3;
    if (!checker_enable || !rst_link_n || !rst_rx_n) begin
      if (!rst_link_n || !rst_rx_n) restart_checker();
    end else if (link_state == ST_SYNC) begin
      // Wait for BS on all lanes, then lock disparity and scrambler
      sync_wait++;
      if (sync_wait > 20000) fail("no BS on the lanes after reset");
      if ((lane_word[0][9:0] == 10'h17C || lane_word[0][9:0] == 10'h283 || lane_word[0][9:0] == 10'h0BC
           || lane_word[0][9:0] == 10'h343) && lane_word[1][9:0] == lane_word[0][9:0]
          && lane_word[2][9:0] == lane_word[0][9:0] && lane_word[3][9:0] == lane_word[0][9:0]) begin
        sync_sr = lane_word[0][9:0] == 10'h0BC || lane_word[0][9:0] == 10'h343;
        for (int l = 0; l < 4; l++) begin
          entry = decode_table[lane_word[l][9:0] == 10'h283 || lane_word[l][9:0] == 10'h343][lane_word[l][9:0]];
          rd_pos[l] = entry[8];
          for (int s = 1; s < 4; s++) begin
            code = lane_word[l][10*s +: 10];
            entry = decode_table[rd_pos[l]][code];
            if (!entry[10] || entry[9]) fail("bad symbol in the first BS group");
            rd_pos[l] = entry[8];
            raw_b[l][s] = entry[7:0];
          end
          if (sync_scrambler_reset(l, sync_sr)) begin
            // SR seeds the LFSR before symbol 1
          end else if (dp_scramble_off) begin
            if (raw_b[l][2] != 8'd0 || raw_b[l][3] != 8'd0) fail("idle BS group with nonzero Mvid or Maud");
          end else if (!sync_scrambler(l, raw_b[l][2], raw_b[l][3])) begin
            fail($sformatf("lane %0d scrambler state not found from the idle BS group", l));
          end
        end
        if (trace_lanes) $display("[%t] sync BS %02x %02x %02x lfsr %04x", $realtime, raw_b[0][1], raw_b[0][2], raw_b[0][3], dp_lfsr[0]);
        link_state = ST_BLANK;
        bs_since_sr = sync_sr ? 0 : 1;
        sr_seen = sync_sr;
      end
    end else begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 4; s++) begin
          code = lane_word[l][10*s +: 10];
          entry = decode_table[rd_pos[l]][code];
          if (!entry[10]) fail($sformatf("lane %0d symbol %0d: code 0x%03x invalid or wrong disparity", l, s, code));
          rd_pos[l] = entry[8];
          raw_k[l][s] = entry[9];
          raw_b[l][s] = entry[7:0];
        end
      end
      if (trace_lanes) begin
        $display("[%t] lanes %s | %s", $realtime, lane_text(), plain_text());
        if (trace_tail > 0) trace_tail++;
        if (trace_tail > 60) $finish;
      end
      training_clock = (training_expected != 0 || training_seen) && (is_tps1_clock() || is_tps2_clock());
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 4; s++) begin
          sym_k[l][s] = raw_k[l][s];
          sym_b[l][s] = raw_b[l][s];
          if (raw_k[l][s] && raw_b[l][s] == K_SR) begin
            dp_lfsr[l] = 16'hFFFF;
          end else begin
            key = link_key(l);
            if (!raw_k[l][s] && !dp_scramble_off && !training_clock) sym_b[l][s] = raw_b[l][s] ^ key;
          end
        end
      end
      if (training_clock) begin
        training_step();
      end else begin
        if (training_expected != 0 && training_seen) fail("training pattern interrupted");
        training_seen = 1'b0;
        for (int s = 0; s < 4; s++) begin
          for (int l = 1; l < 4; l++) begin
            if (sym_k[l][s] != sym_k[0][s] || (sym_k[0][s] && sym_b[l][s] != sym_b[0][s])) begin
              fail($sformatf("control symbols differ between lanes at symbol %0d", s));
            end
          end
        end
        case (link_state)
          ST_BLANK: blank_clock();
          ST_LINE: line_clock();
          default: begin
            for (int l = 0; l < 4; l++) begin
              for (int s = 0; s < 4; s++) begin
                col_k[l][col_count + s] = sym_k[l][s];
                col_b[l][col_count + s] = sym_b[l][s];
              end
            end
            col_count += 4;
            if (link_state == ST_MSA && col_count == 12) begin
              check_msa();
              link_state = ST_BLANK;
            end else if (link_state == ST_SDP && col_count == 16) begin
              check_sdp();
              link_state = ST_BLANK;
            end
          end
        endcase
      end
    end
  end

  function automatic void training_step();
    if (training_expected == 0 && !training_seen) fail("training pattern without training selected");
    if (!training_seen) begin
      if (link_state == ST_LINE) abort_line("training pattern");
      training_seen = 1'b1;
      sr_seen = 1'b0;
      bs_since_sr = 0;
      for (int l = 0; l < 4; l++) tps2_phase[l] = -1;
      link_state = ST_BLANK;
      video_on = 1'b0;
      fresh = 1'b1;
    end
    training_clocks++;
    if (training_expected == 1 && !is_tps1_clock() && training_clocks > 8) fail("TPS1 expected");
    if (training_expected == 2 && is_tps2_clock()) begin
      for (int l = 0; l < 4; l++) begin
        for (int s = 0; s < 4; s++) begin
          if (tps2_phase[l] < 0) begin
            // Lock on the first K28.5 that is followed by D11.6 and K28.5 two symbols later
            if (raw_k[l][s] && raw_b[l][s] == K_BS) tps2_phase[l] = -2;
            continue;
          end
          tps2_phase[l] = (tps2_phase[l] + 1) % 10;
          if (!tps2_symbol(tps2_phase[l], raw_k[l][s], raw_b[l][s])) begin
            fail($sformatf("TPS2 sequence broken on lane %0d", l));
          end
        end
        if (tps2_phase[l] == -2) tps2_phase[l] = -1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Test steps
  // ------------------------------------------------------------------
  task automatic wait_frames(input int count, input int timeout_frames);
    int start;
    longint limit;
    start = frames_done;
    limit = 0;
    while (frames_done < start + count) begin
      @(posedge clk_link);
      limit++;
      if (limit > longint'(timeout_frames) * frame_link_clocks()) begin
        report_status();
        fail($sformatf("video did not reach %0d frames (%0d done)", count, frames_done - start));
      end
    end
  endtask

  task automatic report_status();
    logic [31:0] value;
    string text;
    text = "";
    foreach (STATUS_REGISTERS[i]) begin
      cfg_read(STATUS_REGISTERS[i], value);
      text = {text, $sformatf(" %02x:%08x", STATUS_REGISTERS[i], value)};
    end
    note({"registers", text, $sformatf(", %0d BS with NoVideoStream seen", vbid_nvs_count)});
  endtask

  localparam logic [7:0] STATUS_REGISTERS [11] = '{REG_STATUS, REG_EVENT, REG_H_SIZE, REG_V_SIZE, REG_MVID, REG_MAUD,
                                                   REG_TU_FILL, REG_OVERFLOW_WORDS, REG_UNDERFLOWS, REG_FLUSHES,
                                                   REG_PACKETS_DROPPED};

  function automatic longint frame_link_clocks();
    format_t f;
    f = formats[src_format];
    return longint'(f.htotal) / 8 * f.vtotal * f.rx_ps / (link_high_ps + link_low_ps) + 1;
  endfunction

  task automatic reset_pulse(input bit link, input bit rx, input int length_ps);
    reset_pulse_keep(link, rx, length_ps, 1'b0);
  endtask

  // keep: the word on offer stays valid through the reset, as a controller that holds it would
  task automatic reset_pulse_keep(input bit link, input bit rx, input int length_ps, input bit keep);
    cfg_word_t head;
    #0.3;
    if (link) rst_link_n = 1'b0;
    if (rx) rst_rx_n = 1'b0;
    #(real'(length_ps) / 1000.0);
    rst_link_n = 1'b1;
    rst_rx_n = 1'b1;
    if (link) begin
      head = request_queue.size() > 0 ? request_queue[0] : '0;
      request_queue = {};
      if (keep && cfg_req_valid) request_queue.push_back(head);
      response_queue = {};
      control_value = 32'h0000_1000;
      dp_scramble_off = 1'b0;
      training_expected = 0;
    end
  endtask

  function automatic int minimum_reset_ps();
    int slow;
    slow = rx_period_ps > (link_high_ps + link_low_ps) ? rx_period_ps : (link_high_ps + link_low_ps);
    return 4 * slow + 10;
  endfunction

  // The receive clock of a format, or the one forced by +rx_ns (the fastest allowed clk_rx is 13.333 ns)
  function automatic int source_period_ps(input int f);
    return rx_forced_ns > 0.0 ? int'(rx_forced_ns * 1000.0) : formats[f].rx_ps;
  endfunction

  task automatic start_source(input int f, input bit scramble);
    src_format = f;
    src_next_format = -1;
    rx_period_ps = source_period_ps(f);
    src_scramble = scramble;
    frame_format = f;
  endtask

  task automatic clear_events();
    cfg_write(REG_EVENT, 32'h0000_01FF);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] got;
    cfg_read(address, got);
    if ((got & mask) != (value & mask)) fail($sformatf("%s: register 0x%02x is 0x%08x, expected 0x%08x (mask 0x%08x)", what,
                                                       address, got, value, mask));
  endtask

  task automatic expect_event(input int bit_index, input bit value, input string what);
    logic [31:0] got;
    cfg_read(REG_EVENT, got);
    if (got[bit_index] != value) fail($sformatf("%s: EVENT bit %0d is %0d (EVENT 0x%08x)", what, bit_index, got[bit_index], got));
  endtask

  // Common start: resets at minimum length, video enabled, first frames checked
  task automatic bring_up(input int f, input bit scramble, input int frames);
    start_source(f, scramble);
    begin_disruption();
    rx_data_enable = 1'b1;
    rx_running = 1'b1;
    link_running = 1'b1;
    checker_enable = 1'b1;
    wait_link(4);
    reset_pulse(1'b1, 1'b1, minimum_reset_ps());
    wait_link(4);
    clear_events();
    set_control({16'd0, 8'd16, 3'd0, scramble, 4'b0000});
    wait_receive_ready();
    set_control({16'd0, 8'd16, 3'd0, scramble, 4'b0001});
    wait_frames(frames, 8);
    end_disruption();
    expect_event(EV_OVERFLOW, 1'b0, "FIFO overflow while the link waited for ENABLE");
    note($sformatf("video running, %0d frames, %0d lines checked", frames_done, lines_ok_total));
  endtask

  // The controller enables the link once the receive side reports a measured, locked stream
  task automatic wait_receive_ready();
    logic [31:0] value;
    longint start;
    start = link_cycle;
    value = 32'd0;
    while ((value & 32'hF) != 32'hB && (value & 32'hF) != 32'hF) begin
      wait_link(500);
      cfg_read(REG_STATUS, value);
      if (link_cycle - start > 8 * frame_link_clocks()) fail($sformatf("receive side not ready, STATUS 0x%08x", value));
    end
  endtask

  task automatic finish_run();
    if (fail_count == 0) begin
      note($sformatf("lines %0d, pixels %0d, timestamps %0d, audio SDPs %0d, InfoFrame SDPs %0d",
                     lines_ok_total, pixels_ok_total, timestamps, audio_sdps, infoframe_sdps));
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ------------------------------------------------------------------
  // Runs
  // ------------------------------------------------------------------
  // A new threshold for the last active line of a frame moves its group against the
  // source line, and the groups of the blank lines after it must move with it
  task automatic threshold_for_last_line(input int words);
    int last;
    last = formats[src_format].vactive - 1;
    while (!(link_state == ST_LINE && cur_matched && cur_line.line == last - 1)) @(posedge clk_link);
    wait_link(300);
    set_control((control_value & ~32'hFF00) | 32'(words << 8));
  endtask

  task automatic run_workload();
    real figure;
    send_acr = 1'b1;
    acr_pair = 0;
    maud_pair = 0;
    maud_pair_previous = -1;
    maud_any = 1'b1;
    send_infoframes = 1'b1;
    infoframes_per_frame = 2;
    send_gcp = 1'b1;
    avmute_set = 1'b0;
    avmute_known = 1'b1;
    avmute_expected = 1'b0;
    audio_per_line_x100 = 36;
    bring_up(FMT_UHD60, 1'b1, 2);
    measure_from_frame = src_frame + 1;
    measure_frames = 4;
    while (measure_frames_done < measure_frames) begin
      threshold_for_last_line(control_value[15:8] == 8'd16 ? 48 : 16);
      wait_frames(1, 4);
    end
    figure = real'(measure_pixels) / (real'(measure_frames * formats[FMT_UHD60].vactive) * real'(formats[FMT_UHD60].hactive) / 8.0);
    $display("FIGURE pixels_per_rx_clock %0.3f", figure);
    if (timestamps == 0 || audio_sdps == 0 || infoframe_sdps == 0) fail("workload carried no timestamp, audio or InfoFrame SDP");
    if (vblank_groups_checked < 4 * (formats[FMT_UHD60].vtotal - formats[FMT_UHD60].vactive)) begin
      fail($sformatf("only %0d groups in vertical blanking checked against the source line", vblank_groups_checked));
    end
    expect_register(REG_H_SIZE, 32'hFFFF_FFFF, {16'd3840, 16'd4400}, "H_SIZE");
    expect_register(REG_ACR_N, 32'h000F_FFFF, 32'd6144, "ACR_N");
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Configuration run
  // ------------------------------------------------------------------
  task automatic expect_response(input int opcode, input int tag, input int address, input int status, input int count,
                                 output logic [31:0] data [$]);
    cfg_word_t word;
    data = {};
    get_response(word);
    if (!word.first) fail($sformatf("response word 0x%08x where a header was expected", word.data));
    if (word.data[31:28] != 4'(opcode) || word.data[23:16] != 8'(tag) || word.data[7:0] != 8'(address)
        || word.data[27:24] != 4'(status) || word.data[15:8] != 8'(count)) begin
      fail($sformatf("response header 0x%08x, expected opcode %0d status %0d tag %0d count %0d address 0x%02x",
                     word.data, opcode, status, tag, count, address));
    end
    if (count == 0) begin
      if (!word.last) fail("single-word response without last");
    end else begin
      if (word.last) fail("read response header with last");
      for (int i = 0; i < count; i++) begin
        get_response(word);
        if (word.first || word.last != (i == count - 1)) fail("read response data framing");
        data.push_back(word.data);
      end
    end
  endtask

  function automatic int next_tag();
    cfg_tag++;
    return (cfg_tag - 1) & 8'hFF;
  endfunction

  task automatic push_word(input bit first, input bit last, input logic [31:0] data);
    request_queue.push_back({first, last, data});
  endtask

  task automatic wait_requests_sent();
    int timeout;
    timeout = 0;
    while (request_queue.size() > 0) begin
      @(posedge clk_link);
      timeout++;
      if (timeout > 20000) fail("configuration requests not taken");
    end
  endtask

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      0: return 32'h4832_4450;
      1: return 32'h0000_0100;
      2: return 32'h0000_1000;
      4: return 32'h0000_0001;
      5: return 32'h0000_0001;
      default: return 32'h0;
    endcase
  endfunction

  // Error and framing cases of the packet format
  task automatic config_errors();
    logic [31:0] data [$];
    logic [31:0] value;
    int tag;

    tag = next_tag();
    push_word(1'b1, 1'b1, header_word(3, tag, 1, 0));
    expect_response(3, tag, 0, STATUS_BAD_OPCODE, 0, data);

    tag = next_tag();
    push_word(1'b1, 1'b1, header_word(2, tag, 0, 0));
    expect_response(2, tag, 0, STATUS_LENGTH, 0, data);

    tag = next_tag();
    push_word(1'b1, 1'b1, header_word(2, tag, 2, REGISTER_COUNT - 1));
    expect_response(2, tag, REGISTER_COUNT - 1, STATUS_BAD_ADDRESS, 0, data);

    tag = next_tag();
    push_word(1'b1, 1'b1, header_word(2, tag, 1, REGISTER_COUNT - 1));
    expect_response(2, tag, REGISTER_COUNT - 1, STATUS_OK, 1, data);

    // Bad address on a write: nothing written
    tag = next_tag();
    push_word(1'b1, 1'b0, header_word(1, tag, 1, REGISTER_COUNT));
    push_word(1'b0, 1'b1, 32'h0);
    expect_response(1, tag, REGISTER_COUNT, STATUS_BAD_ADDRESS, 0, data);

    // The last register is read only
    tag = next_tag();
    push_word(1'b1, 1'b0, header_word(1, tag, 1, REGISTER_COUNT - 1));
    push_word(1'b0, 1'b1, 32'hFFFF_FFFF);
    expect_response(1, tag, REGISTER_COUNT - 1, STATUS_READ_ONLY, 0, data);

    // CONTROL, STATUS (read only) and EVENT: the other two are written
    tag = next_tag();
    push_word(1'b1, 1'b0, header_word(1, tag, 3, 2));
    push_word(1'b0, 1'b0, 32'h0000_2000);
    push_word(1'b0, 1'b0, 32'hFFFF_FFFF);
    push_word(1'b0, 1'b1, 32'h0000_0001);
    expect_response(1, tag, 2, STATUS_READ_ONLY, 0, data);
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, 32'h0000_2000, "CONTROL after a READ_ONLY write");
    cfg_write(REG_CONTROL, 32'h0000_1000);

    // Write header with last: nothing written
    tag = next_tag();
    push_word(1'b1, 1'b1, header_word(1, tag, 1, 5));
    expect_response(1, tag, 5, STATUS_LENGTH, 0, data);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after a write without data");

    // Last on data word 0 of 2: EVENT written, IRQ_ENABLE not
    tag = next_tag();
    push_word(1'b1, 1'b0, header_word(1, tag, 2, 4));
    push_word(1'b0, 1'b1, 32'h0);
    expect_response(1, tag, 4, STATUS_LENGTH, 0, data);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h1, "IRQ_ENABLE after a short write");

    // More data words than count: the first is written, the rest dropped
    tag = next_tag();
    push_word(1'b1, 1'b0, header_word(1, tag, 1, 5));
    push_word(1'b0, 1'b0, 32'h0000_0003);
    push_word(1'b0, 1'b0, 32'h0000_0007);
    push_word(1'b0, 1'b1, 32'h0000_000F);
    expect_response(1, tag, 5, STATUS_LENGTH, 0, data);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE after a long write");

    // Read header without last: words dropped up to last, no data
    tag = next_tag();
    push_word(1'b1, 1'b0, header_word(2, tag, 1, 0));
    push_word(1'b0, 1'b0, 32'h1234_5678);
    push_word(1'b0, 1'b1, 32'h9ABC_DEF0);
    expect_response(2, tag, 0, STATUS_LENGTH, 0, data);

    // A header before the open packet's last word ends it
    tag = next_tag();
    push_word(1'b1, 1'b0, header_word(1, tag, 2, 4));
    push_word(1'b0, 1'b0, 32'h0);
    expect_response_later(1, tag, 4, STATUS_LENGTH);
    tag = next_tag();
    push_word(1'b1, 1'b1, header_word(2, tag, 1, 0));
    wait_pending_response();
    expect_response(2, tag, 0, STATUS_OK, 1, data);
    if (data[0] != 32'h4832_4450) fail("ID read after a cut packet");

    // A word outside any packet: FRAMING, no response
    cfg_write(REG_EVENT, 32'h0000_01FF);
    push_word(1'b0, 1'b1, 32'hDEAD_BEEF);
    wait_requests_sent();
    wait_link(20);
    if (response_queue.size() != 0) fail("response to a word outside a packet");
    expect_event(EV_FRAMING, 1'b1, "stray word");
    cfg_write(REG_EVENT, 32'h0000_0100);
    expect_event(EV_FRAMING, 1'b0, "FRAMING cleared by writing 1");
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0001);
  endtask

  int pending_opcode;
  int pending_tag;
  int pending_address;
  int pending_status;
  bit pending_valid;

  task automatic expect_response_later(input int opcode, input int tag, input int address, input int status);
    pending_opcode = opcode;
    pending_tag = tag;
    pending_address = address;
    pending_status = status;
    pending_valid = 1'b1;
  endtask

  task automatic wait_pending_response();
    logic [31:0] data [$];
    if (pending_valid) expect_response(pending_opcode, pending_tag, pending_address, pending_status, 0, data);
    pending_valid = 1'b0;
  endtask

  typedef struct {
    int opcode;
    int tag;
    int address;
    int count;
    logic [31:0] expect_data [6];
    bit [5:0] expect_valid;
  } pending_t;

  // Back-to-back packets under random ready on both streams: every word once and in order
  task automatic config_stalls(input int packets);
    pending_t pending [$];
    pending_t p;
    logic [31:0] irq_enable;
    logic [31:0] control;
    logic [31:0] data [$];
    logic [31:0] value;
    int kind;
    request_stall_pct = 40;
    response_stall_pct = 50;
    irq_enable = 32'h1;
    control = 32'h0000_1000;
    for (int i = 0; i < packets; i++) begin
      kind = random_below(4);
      p.tag = next_tag();
      if (kind == 0) begin
        value = random32() & 32'h0000_01FF;
        p.opcode = 1;
        p.address = 5;
        p.count = 1;
        push_word(1'b1, 1'b0, header_word(1, p.tag, 1, 5));
        push_word(1'b0, 1'b1, value);
        irq_enable = value;
      end else if (kind == 1) begin
        value = {16'd0, 8'(random32()), 8'd0};
        p.opcode = 1;
        p.address = 2;
        p.count = 1;
        push_word(1'b1, 1'b0, header_word(1, p.tag, 1, 2));
        push_word(1'b0, 1'b1, value);
        control = value;
      end else begin
        p.opcode = 2;
        p.address = kind == 2 ? 0 : 2;
        p.count = kind == 2 ? 6 : 4;
        push_word(1'b1, 1'b1, header_word(2, p.tag, p.count, p.address));
        p.expect_valid = '0;
        for (int r = 0; r < p.count; r++) begin
          p.expect_valid[r] = 1'b1;
          case (p.address + r)
            0, 1: p.expect_data[r] = reset_value(p.address + r);
            2: p.expect_data[r] = control;
            5: p.expect_data[r] = irq_enable;
            default: p.expect_valid[r] = 1'b0;
          endcase
        end
      end
      pending.push_back(p);
    end
    while (pending.size() > 0) begin
      p = pending.pop_front();
      expect_response(p.opcode, p.tag, p.address, STATUS_OK, p.opcode == 2 ? p.count : 0, data);
      for (int r = 0; r < data.size(); r++) begin
        if (p.expect_valid[r] && data[r] != p.expect_data[r]) begin
          fail($sformatf("read of register 0x%02x under stalls gave 0x%08x, expected 0x%08x", p.address + r, data[r],
                         p.expect_data[r]));
        end
      end
    end
    request_stall_pct = 0;
    response_stall_pct = 0;
    cfg_write(REG_CONTROL, 32'h0000_1000);
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0001);
  endtask

  // Link reset in each word of a write and of a read response
  task automatic config_reset_in_packet();
    logic [31:0] data [$];
    logic [31:0] value;
    longint base;
    int tag;
    int cut_tag;
    for (int word = 0; word < 4; word++) begin
      for (int hold = 0; hold < 2; hold++) begin
        tag = next_tag();
        base = requests_taken;
        push_word(1'b1, 1'b0, header_word(1, tag, 3, 2));
        push_word(1'b0, 1'b0, 32'h0000_2001);
        push_word(1'b0, 1'b0, 32'h0);
        push_word(1'b0, 1'b1, 32'h0000_01FF);
        @(negedge clk_link);
        while (requests_taken < base + word) @(negedge clk_link);
        reset_pulse_keep(1'b1, 1'b0, minimum_reset_ps(), hold != 0);
        wait_requests_sent();
        wait_link(8);
        if (response_queue.size() != 0) fail("response from before the link reset completed after it");
        cut_tag = tag;
        tag = next_tag();
        push_word(1'b1, 1'b1, header_word(2, tag, 4, 2));
        // A header held through the reset opens a packet that the next header ends
        if (hold != 0 && word == 0) expect_response(1, cut_tag, 2, STATUS_LENGTH, 0, data);
        expect_response(2, tag, 2, STATUS_OK, 4, data);
        if (data[0] != 32'h0000_1000 || data[3] != 32'h0000_0001) begin
          fail($sformatf("write cut by a link reset at word %0d: CONTROL 0x%08x IRQ_ENABLE 0x%08x after the reset",
                         word, data[0], data[3]));
        end
        if (data[2][EV_LINK_RESET] != 1'b1) fail("EVENT.LINK_RESET not set after a link reset");
        if (hold != 0 && word > 0 && data[2][EV_FRAMING] != 1'b1) begin
          fail($sformatf("data word %0d held through a link reset did not set EVENT.FRAMING (EVENT 0x%08x)", word, data[2]));
        end
        if (hold != 0 && word == 0 && data[2][EV_FRAMING] != 1'b0) fail("held header after a link reset set FRAMING");
        if (!cfg_irq) fail("cfg_irq low after a link reset");
        cfg_write(REG_EVENT, 32'h0000_01FF);
      end
    end
    for (int word = 0; word < 5; word++) begin
      tag = next_tag();
      response_queue = {};
      push_word(1'b1, 1'b1, header_word(2, tag, 4, 0));
      if (word == 0) wait_requests_sent();
      @(negedge clk_link);
      while (response_queue.size() < word) @(negedge clk_link);
      reset_pulse_keep(1'b1, 1'b0, minimum_reset_ps(), 1'b0);
      wait_link(4);
      tag = next_tag();
      push_word(1'b1, 1'b1, header_word(2, tag, 1, 1));
      expect_response(2, tag, 1, STATUS_OK, 1, data);
      if (data[0] != 32'h0000_0100) fail("VERSION read after a read cut by a link reset");
      cfg_write(REG_EVENT, 32'h0000_01FF);
    end
  endtask

  // A write of 1 to EVENT.RX_STOPPED in, before and after the cycle that hardware sets it
  task automatic config_event_race();
    longint write_cycle;
    longint event_cycle;
    longint stop_cycle;
    longint release_cycle;
    int latency;
    int offset;
    int delta;
    int target;
    int tag;
    bit covered [5];
    logic [31:0] value;
    logic [31:0] data [$];

    // Write latency from the clearing of FRAMING, seen on cfg_irq
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0100);
    push_word(1'b0, 1'b1, 32'h0);
    wait_requests_sent();
    wait_link(8);
    if (!cfg_irq) fail("cfg_irq did not rise for FRAMING");
    cfg_write(REG_EVENT, 32'h0000_0100);
    wait_link(6);
    if (cfg_irq) fail("cfg_irq did not fall after EVENT was cleared");
    latency = int'(irq_fall_cycle - last_taken_cycle);
    note($sformatf("EVENT write reaches cfg_irq %0d clocks after its last word", latency));

    // Event time after clk_rx stops, seen on cfg_irq
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0080);
    for (int attempt = 0; attempt < 15; attempt++) begin
      cfg_write(REG_EVENT, 32'h0000_01FF);
      rx_running = 1'b1;
      wait_rx(40);
      cfg_write(REG_EVENT, 32'h0000_01FF);
      if (cfg_irq) fail("cfg_irq high with clk_rx running");
      @(negedge clk_rx);
      @(negedge clk_link);
      rx_running = 1'b0;
      stop_cycle = link_cycle;
      if (attempt == 0) begin
        irq_rise_cycle = 0;
        while (!cfg_irq) begin
          @(negedge clk_link);
          if (link_cycle > stop_cycle + 400) fail("RX_STOPPED event not seen on cfg_irq");
        end
        wait_link(2);
        offset = int'(irq_rise_cycle - stop_cycle);
        note($sformatf("RX_STOPPED reaches cfg_irq %0d clocks after clk_rx stops", offset));
        continue;
      end
      // Aim the write from four clocks before the event to two after. The aim is
      // taken from the first attempt, which can run two clocks late at 13.333 ns.
      delta = (attempt - 1) % 7 - 4;
      target = offset - latency + delta;
      tag = next_tag();
      hold_request = 1'b1;
      push_word(1'b1, 1'b0, header_word(1, tag, 1, 4));
      push_word(1'b0, 1'b1, 32'h0000_0080);
      while (link_cycle < stop_cycle + target - 2) @(posedge clk_link);
      @(negedge clk_link);
      hold_request = 1'b0;
      irq_rise_cycle = 0;
      expect_response(1, tag, 4, STATUS_OK, 0, data);
      wait_link(12);
      write_cycle = last_taken_cycle + latency;
      event_cycle = irq_rise_cycle;
      cfg_read(REG_EVENT, value);
      if (irq_rise_cycle == 0 && value[EV_RX_STOPPED]) fail("RX_STOPPED set without cfg_irq rising");
      if (irq_rise_cycle == 0) continue;
      if (write_cycle - event_cycle >= -2 && write_cycle - event_cycle <= 2) covered[write_cycle - event_cycle + 2] = 1'b1;
      if (value[EV_RX_STOPPED] != (write_cycle <= event_cycle)) begin
        fail($sformatf("EVENT.RX_STOPPED is %0d after a clearing write %0d clocks from the hardware set",
                       value[EV_RX_STOPPED], write_cycle - event_cycle));
      end
    end
    rx_running = 1'b1;
    if (!covered[2]) fail("the clearing write never met the hardware set in one cycle");
    note($sformatf("EVENT write against hardware set covered offsets -2..2: %0d%0d%0d%0d%0d", covered[0], covered[1],
                   covered[2], covered[3], covered[4]));
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    cfg_write(REG_EVENT, 32'h0000_01FF);
  endtask

  // Every control token locks every aligner at every bit phase, and a run of 15
  // tokens never does. The aligners keep a comparator per phase and position.
  task automatic config_aligners();
    token_position = 0;
    token_mode = 1'b1;
    for (int step = 0; step < 70; step++) begin
      for (int c = 0; c < 3; c++) begin
        bit_phase[c] = (step + 3 * c) % 10;
        if (step < 40) token_choice[c] = (step / 10 + c) % 4;
        else token_choice[c] = (c == (step - 40) / 10) ? -1 : 0;
      end
      reset_pulse(1'b0, 1'b1, minimum_reset_ps());
      wait_rx(40);
      if (step < 40) begin
        expect_register(REG_STATUS, 32'h1, 32'h1, $sformatf("LOCKED with tokens 0x%03x 0x%03x 0x%03x at phases %0d %0d %0d",
                                                          CONTROL_TOKEN[token_choice[0]], CONTROL_TOKEN[token_choice[1]],
                                                          CONTROL_TOKEN[token_choice[2]], bit_phase[0], bit_phase[1],
                                                          bit_phase[2]));
      end else begin
        expect_register(REG_STATUS, 32'h1, 32'h0, $sformatf("LOCKED with runs of 15 tokens on channel %0d at phase %0d",
                                                          (step - 40) / 10, bit_phase[(step - 40) / 10]));
      end
    end

    // A marker every 5 words with one channel a whole word late leaves the
    // DEPTH quiet words that a search needs between the groups, and no more
    for (int late = 0; late < 3; late++) begin
      token_choice = '{-2, -2, -2};
      token_skew = '{0, 0, 0};
      token_skew[late] = 8;
      bit_phase = '{late + 2, 9 - late, 4};
      reset_pulse(1'b0, 1'b1, minimum_reset_ps());
      wait_rx(80);
      expect_register(REG_STATUS, 32'h3, 32'h3, $sformatf("LOCKED and DESKEW_VALID with a marker every 40 characters, channel %0d 8 late",
                                                        late));
    end
    token_mode = 1'b0;
    token_skew = '{0, 0, 0};
    bit_phase = '{0, 0, 0};
  endtask

  task automatic run_config();
    logic [31:0] data [$];
    longint release_cycle;
    int tag;
    start_source(FMT_FHD60, 1'b0);
    begin_disruption();
    rx_data_enable = 1'b1;
    rx_running = 1'b1;
    link_running = 1'b1;
    checker_enable = 1'b1;
    wait_link(20);

    // Reset values with the receive side held in reset, read by a header offered during the reset
    tag = next_tag();
    push_word(1'b1, 1'b1, header_word(2, tag, REGISTER_COUNT, 0));
    wait_link(4);
    @(negedge clk_link);
    irq_rise_cycle = 0;
    rst_link_n = 1'b1;
    release_cycle = link_cycle;
    while (requests_taken == 0) begin
      @(negedge clk_link);
      if (link_cycle > release_cycle + 4 && !cfg_req_ready) fail("cfg_req_ready not high at the fourth edge after reset");
      if (link_cycle < release_cycle + 4 && (cfg_req_ready || cfg_irq)) fail("cfg_req_ready or cfg_irq before the fourth edge");
    end
    if (last_taken_cycle != release_cycle + 4) fail($sformatf("header offered during reset taken %0d edges after the release",
                                                               last_taken_cycle - release_cycle + 1));
    wait_link(4);
    if (irq_rise_cycle != release_cycle + 4) begin
      fail($sformatf("cfg_irq rose at edge %0d after the link reset, expected the fourth", irq_rise_cycle - release_cycle));
    end
    expect_response(2, tag, 0, STATUS_OK, REGISTER_COUNT, data);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (data[i] != reset_value(i)) fail($sformatf("reset value of register 0x%02x is 0x%08x, expected 0x%08x", i, data[i],
                                                    reset_value(i)));
    end
    cfg_write(REG_EVENT, 32'h0000_0001);
    wait_link(4);
    if (cfg_irq) fail("cfg_irq high after LINK_RESET was cleared");
    rst_rx_n = 1'b1;

    config_errors();
    config_stalls(48);
    config_reset_in_packet();
    config_event_race();
    config_aligners();
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Video runs
  // ------------------------------------------------------------------
  task automatic av_content(input int pair);
    send_acr = 1'b1;
    acr_pair = pair;
    maud_pair = pair;
    maud_pair_previous = -1;
    maud_any = 1'b1;
    send_infoframes = 1'b1;
    infoframes_per_frame = 2;
    send_gcp = 1'b1;
    avmute_set = 1'b0;
    avmute_known = 1'b1;
    avmute_expected = 1'b0;
    audio_per_line_x100 = 36;
  endtask

  task automatic video_control(input bit scramble);
    set_control({16'd0, 8'd16, 3'd0, scramble, 4'b0001});
  endtask

  // The source sends no ACR or audio sample packet from here on, queued ones included
  task automatic stop_audio();
    packet_t kept [$];
    send_acr = 1'b0;
    audio_per_line_x100 = 0;
    audio_accumulator = 0;
    maud_any = 1'b0;
    foreach (packet_queue[i]) begin
      if (packet_queue[i].header[7:0] != 8'h01 && packet_queue[i].header[7:0] != 8'h02) kept.push_back(packet_queue[i]);
    end
    packet_queue = kept;
  endtask

  task automatic expect_recovery(input string what, input longint idle_before);
    wait_frames(1, 10);
    if (vbid_nvs_count == idle_before) fail($sformatf("%s: the link did not return to the idle pattern", what));
    end_disruption();
    wait_frames(1, 4);
    note($sformatf("%s: video back, %0d frames checked", what, frames_done));
  endtask

  task automatic run_resets();
    longint idle_before;
    logic [31:0] value;
    int length;
    int timestamps_before;
    int line_end;
    av_content(0);
    bring_up(FMT_UHD60, 1'b1, 1);

    // Link reset alone in mid-line, a register read in the first cycle after it
    wait_link(200 + random_below(800));
    idle_before = vbid_nvs_count;
    begin_disruption();
    push_word(1'b1, 1'b1, header_word(2, 8'hA5, 1, REG_EVENT));
    reset_pulse_keep(1'b1, 1'b0, minimum_reset_ps(), 1'b1);
    check_first_access(8'hA5, 32'h1);
    wait_link(200);
    expect_register(REG_H_SIZE, 32'hFFFF_FFFF, {16'd3840, 16'd4400}, "H_SIZE resent after a link reset");
    expect_register(REG_ACR_N, 32'hF_FFFF, pairs[0].n, "ACR_N resent after a link reset");
    clear_events();
    video_control(1'b1);
    expect_recovery("link reset", idle_before);

    // Minimum-length resets, link then receive, at a sweep of offsets from the ACR change
    for (int step = 0; step < sweep_count; step++) begin
      acr_pair = (step % 2 == 0) ? 1 : 2;
      maud_pair_previous = maud_pair;
      maud_pair = acr_pair;
      acr_marker = 0;
      while (acr_marker != pairs[acr_pair].n) @(posedge clk_link);
      wait_link(step * 3);
      idle_before = vbid_nvs_count;
      begin_disruption();
      reset_pulse(step % 3 != 1, step % 3 != 0, minimum_reset_ps());
      if (step % 3 != 1) begin
        wait_link(4);
        video_control(1'b1);
      end
      expect_recovery($sformatf("reset %0d link clocks after the ACR change", step * 3), idle_before);
      expect_register(REG_ACR_N, 32'hF_FFFF, pairs[acr_pair].n, "ACR_N after a reset during its crossing");
      expect_register(REG_ACR_CTS, 32'hF_FFFF, pairs[acr_pair].cts, "ACR_CTS after a reset during its crossing");
      maud_pair_previous = -1;
    end

    // Receive reset alone in mid-audio, registers usable during it. The source
    // sends no ACR or audio from then on, so Maud stays 0 and the first
    // timestamp after the reset waits for the first MSA.
    // No event may come from the reset itself, although it clears the event
    // crossings with their toggles at 1 after the start's first TIMING_CHANGE
    idle_before = vbid_nvs_count;
    timestamps_before = timestamps;
    clear_events();
    begin_disruption();
    rst_rx_n = 1'b0;
    stop_audio();
    timestamp_after_msa = 1'b1;
    line_end = ring_write[0];
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0003);
    expect_register(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 32'h3, "IRQ_ENABLE written during a receive reset");
    expect_register(REG_EVENT, 32'hFFFF_FFFF, 32'h0, "EVENT during a receive reset");
    if (cfg_irq) fail("cfg_irq high during a receive reset");
    expect_register(REG_STATUS, 32'h0000_FF3F, 32'h0, "STATUS during a receive reset");
    expect_register(REG_MVID, 32'hFFFF_FFFF, 32'h0, "MVID during a receive reset");
    // Hold the reset until the line already in the source ring has gone out,
    // since it may carry an ACR packet
    while (ring_read[0] < line_end) @(posedge clk_rx);
    rst_rx_n = 1'b1;
    expect_register(REG_CONTROL, 32'hFFFF_FFFF, control_value, "CONTROL kept through a receive reset");
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    expect_recovery("receive reset", idle_before);
    if (timestamps == timestamps_before) fail("no timestamp SDP after the MSA that followed the receive reset");
    finish_run();
  endtask

  // The header that was offered while the link was in reset must be the first word taken
  task automatic check_first_access(input int tag, input logic [31:0] value);
    logic [31:0] data [$];
    expect_response(2, tag, int'(REG_EVENT), STATUS_OK, 1, data);
    if ((data[0] & 32'h1) != value) fail($sformatf("EVENT read right after the link reset: 0x%08x", data[0]));
  endtask

  task automatic run_islands();
    logic [31:0] corrected;
    logic [31:0] uncorrectable;
    logic [31:0] dropped;
    int drops;
    int timestamps_before;
    logic [31:0] value;
    logic [255:0] mask;
    av_content(0);
    island_sweep = 1'b1;
    bring_up(FMT_UHD60, 1'b1, 1);
    cfg_read(REG_BCH_CORRECTED, corrected);
    cfg_read(REG_BCH_UNCORRECTABLE, uncorrectable);

    // Packets at every character offset come from the sweep; add errors and bursts
    for (int round = 0; round < 2; round++) begin
      queue_infoframe(8'h83, 8'h01, 25, 32'h1 << random_below(32), '0, 1'b1);
      mask = '0;
      mask[64 + random_below(64)] = 1'b1;
      queue_audio(4, '0, mask, 1'b1);
      queue_infoframe(8'h85, 8'h01, 10, 32'h3 << random_below(30), '0, 1'b0);
      mask = '0;
      mask[128 + 5] = 1'b1;
      mask[128 + 40] = 1'b1;
      queue_audio(4, '0, mask, 1'b0);
      wait_frames(1, 4);
    end

    // A single error at every parity bit of the five blocks and at every header data bit
    for (int b = 24; b < 32; b++) queue_null(32'h1 << b, '0);
    for (int n = 0; n < 4; n++) begin
      for (int b = 56; b < 64; b++) begin
        mask = '0;
        mask[64*n + b] = 1'b1;
        queue_null('0, mask);
      end
    end
    for (int b = 0; b < 24; b++) queue_null(32'h1 << b, '0);

    // Rows of InfoFrames and full audio packets in one island each, alone in it.
    // The packets that the model has the staging buffers drop must not arrive,
    // and PACKETS_DROPPED must count them.
    cfg_read(REG_PACKETS_DROPPED, dropped);
    drops = 0;
    for (int r = 0; r < staging_count; r++) begin
      wait (packet_queue.size() == 0);
      audio_per_line_x100 = 0;
      send_infoframes = 1'b0;
      for (int i = 0; i < staging_rows[r].count; i++) begin
        if (staging_rows[r].infoframes[i]) queue_infoframe(8'h81 + 8'(i % 4), 8'h01, 10 + 2 * i, '0, '0, !staging_rows[r].dropped[i]);
        else queue_audio(4, '0, '0, !staging_rows[r].dropped[i]);
        if (staging_rows[r].dropped[i]) drops++;
      end
      wait (packet_queue.size() == 0);
    end

    // Two ACR packets with different N and CTS back to back in one island. The
    // frame ACR stops for the rest of the run, so the registers and the
    // timestamps must end on the second pair. Maud may pass through the first
    // pair on the way.
    send_acr = 1'b0;
    wait (packet_queue.size() == 0);
    maud_pair_previous = maud_pair;
    maud_pair_interim = 1;
    maud_pair = 2;
    acr_marker = 0;
    timestamps_before = timestamps;
    queue_acr(pairs[1].n, pairs[1].cts, 1'b1);
    queue_acr(pairs[2].n, pairs[2].cts, 1'b1);
    while (acr_marker != pairs[2].n) @(posedge clk_link);
    if (island_acr_count != 2) fail($sformatf("%0d ACR packets in the island, expected 2", island_acr_count));
    // No latency is specified for the ACR registers, so they are read long
    // after the second packet has crossed
    wait_link(200);
    expect_register(REG_ACR_N, 32'hF_FFFF, pairs[2].n, "ACR_N after two ACR packets in one island");
    expect_register(REG_ACR_CTS, 32'hF_FFFF, pairs[2].cts, "ACR_CTS after two ACR packets in one island");

    // Normal content again, then the checks of the whole run
    audio_per_line_x100 = 36;
    send_infoframes = 1'b1;
    wait_frames(2, 6);
    if (timestamps == timestamps_before) fail("no timestamp SDP after two ACR packets in one island");
    if (!maud_in_range(last_maud, 2)) begin
      fail($sformatf("Maud %0d after two ACR packets in one island, expected the range for N %0d CTS %0d", last_maud,
                     pairs[2].n, pairs[2].cts));
    end
    expect_register(REG_BCH_CORRECTED, 32'hFFFF, corrected + 68, "BCH_CORRECTED after 68 single errors");
    expect_register(REG_BCH_UNCORRECTABLE, 32'hFFFF, uncorrectable + 4, "BCH_UNCORRECTABLE after four double errors");
    expect_register(REG_PACKETS_DROPPED, 32'hFFFF_FFFF, dropped + 32'(drops),
                    $sformatf("PACKETS_DROPPED after %0d drops in the staging rows", drops));
    if (island_shift < 16) fail("too few islands for every character offset");
    flushes_in_islands();
    finish_run();
  endtask

  // Software flushes at random points of a load of 18 packets in the island of
  // every line. A packet that arrives just after a flush must wait for the FIFO
  // to reopen and must not be counted in PACKETS_DROPPED.
  task automatic flushes_in_islands();
    int f;
    int gap;
    int read_delay;
    int audio_before;
    int infoframes_before;
    longint written;
    longint idle_before;
    logic [31:0] dropped;
    logic [31:0] flushes;

    av_content(0);
    maud_pair_interim = -1;
    f = add_line_format(1920, 88, 44, 700);

    // Both resets go low before the source changes format, so that no MSA of
    // the old format reaches the checker of the new one
    rst_link_n = 1'b0;
    rst_rx_n = 1'b0;
    bring_up(f, 1'b1, 1);

    // The load starts once video runs, because the link sends audio only then
    send_infoframes = 1'b0;
    audio_per_line_x100 = 0;
    island_limit = 18;
    line_packets = 18;
    wait_frames(1, 4);
    expect_register(REG_PACKETS_DROPPED, 32'hFFFF_FFFF, 32'd0, "PACKETS_DROPPED with 18 packets an island");

    // Each gap is at most 3,200 link clocks (about 6 islands of 36 words), so the
    // audio FIFO never fills while video waits for its frame start
    cfg_read(REG_FLUSHES, flushes);
    idle_before = vbid_nvs_count;
    begin_disruption();
    written = link_cycle;
    gap = 300 + random_below(2901);
    for (int i = 0; i < 30; i++) begin
      while (link_cycle < written + gap) @(posedge clk_link);
      read_delay = 100 + random_below(401);
      gap = (read_delay + 100 > 300) ? read_delay + 100 : 300;
      gap += random_below(3201 - gap);
      written = link_cycle;
      set_control(control_value | 32'h20);
      while (link_cycle < written + read_delay) @(posedge clk_link);
      cfg_read(REG_PACKETS_DROPPED, dropped);
      if (dropped != 32'd0) begin
        fail($sformatf("PACKETS_DROPPED %0d link clocks after flush %0d of 30 in islands of 18 packets: register 0x15 is 0x%08x",
                       read_delay, i + 1, dropped));
      end
    end

    // Normal content again before the audio FIFO can fill
    line_packets = 0;
    island_limit = 10;
    av_content(0);
    expect_register(REG_FLUSHES, 32'hFFFF, flushes + 30, "FLUSHES after 30 flushes in islands");
    audio_before = audio_sdps;
    infoframes_before = infoframe_sdps;
    expect_recovery("flushes in islands", idle_before);
    if (audio_sdps == audio_before || infoframe_sdps == infoframes_before) fail("no audio or InfoFrame SDP after the flushes in islands");
    expect_register(REG_PACKETS_DROPPED, 32'hFFFF_FFFF, 32'd0, "PACKETS_DROPPED after the flushes in islands");
  endtask

  task automatic switch_format(input int f, input int pair, input string what);
    longint idle_before;
    idle_before = vbid_nvs_count;
    begin_disruption();
    src_next_format = f;
    acr_pair = pair;
    maud_pair_previous = maud_pair;
    maud_pair = pair;
    while (src_format != f) @(posedge clk_link);
    expect_recovery(what, idle_before);
    maud_pair_previous = -1;
  endtask

  task automatic run_formats();
    av_content(3);
    bring_up(FMT_FHD60, 1'b0, 1);
    switch_format(FMT_FHD30, 3, "1080p60 to 1080p30");
    switch_format(FMT_UHD60, 0, "1080p30 to 4K60");
    change_audio(1);
    change_audio(2);
    switch_format(FMT_FHD60, 3, "4K60 to 1080p60");
    switch_format(FMT_FHD50, 3, "1080p60 to 1080p50");
    finish_run();
  endtask

  // New N and CTS: the timestamps must follow, and the registers too
  task automatic change_audio(input int pair);
    int timestamps_before;
    acr_pair = pair;
    maud_pair_previous = maud_pair;
    maud_pair = pair;
    wait_frames(2, 6);
    timestamps_before = timestamps;
    wait_frames(1, 4);
    if (timestamps == timestamps_before) fail("no timestamp SDP in a frame");
    maud_pair_previous = -1;
    expect_register(REG_ACR_N, 32'hF_FFFF, pairs[pair].n, "ACR_N");
    expect_register(REG_ACR_CTS, 32'hF_FFFF, pairs[pair].cts, "ACR_CTS");
    if (!maud_in_range(last_maud, pair)) fail($sformatf("Maud %0d for N %0d CTS %0d", last_maud, pairs[pair].n, pairs[pair].cts));
    note($sformatf("Maud %0d for N %0d CTS %0d", last_maud, pairs[pair].n, pairs[pair].cts));
  endtask

  task automatic run_rates();
    logic [31:0] value;
    av_content(3);
    bring_up(FMT_FHD5994, 1'b0, 1);
    wait_frames(1, 4);
    change_audio(4);
    switch_format(FMT_HD60, 5, "1080p59.94 to 720p60");
    wait_frames(1, 4);
    expect_register(REG_H_SIZE, 32'hFFFF_FFFF, {16'd1280, 16'd1650}, "720p H_SIZE");
    finish_run();
  endtask

  // Mvid of a single window at the given clk_rx period: 8 x the floor or the ceiling of its cycle count
  function automatic bit window_mvid_ok(input int value, input int period_ps);
    real cycles;
    cycles = 8192.0 * real'(link_high_ps + link_low_ps) / real'(period_ps);
    return value == 8 * int'($floor(cycles)) || value == 8 * int'($ceil(cycles));
  endfunction

  // Both resets at their minimum length, then EVENT cleared and only RX_STOPPED enabled
  task automatic reset_for_rate(output longint release_cycle);
    reset_pulse(1'b1, 1'b1, minimum_reset_ps());
    release_cycle = link_cycle;
    wait_link(4);
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0080);
    clear_events();
    irq_rise_cycle = 0;
  endtask

  task automatic run_rate_start();
    int periods [4];
    int mvid_low;
    int mvid_high;
    longint release_cycle;
    longint next_read;
    longint first_mvid_cycle;
    logic [31:0] status;
    logic [31:0] mvid;
    bit ready_seen;
    periods = '{320000, 160000, 123077, 95785};

    // Steady slow clk_rx: no RX_STOPPED, and the first Mvid in time from a whole window
    foreach (periods[i]) begin
      rx_period_ps = periods[i];
      wait_rx(2);
      reset_for_rate(release_cycle);
      status = '0;
      while (!status[4]) begin
        cfg_read(REG_STATUS, status);
        if (status[5]) fail($sformatf("STATUS.RX_STOPPED %0d link clocks after the resets with clk_rx at %0d ps",
                                      link_cycle - release_cycle, periods[i]));
        // The first Mvid comes 8,215 link clocks after the fifth clk_rx edge, and a read adds up to 16
        if (link_cycle > release_cycle + 8215 + 5 * periods[i] / (link_high_ps + link_low_ps) + 16) begin
          fail($sformatf("no MVID_READY %0d link clocks after the resets with clk_rx at %0d ps", link_cycle - release_cycle,
                         periods[i]));
        end
      end
      first_mvid_cycle = link_cycle;
      cfg_read(REG_MVID, mvid);
      if (!window_mvid_ok(int'(mvid), periods[i])) fail($sformatf("first MVID %0d with clk_rx at %0d ps", mvid, periods[i]));
      if (cfg_irq || irq_rise_cycle != 0) fail($sformatf("cfg_irq rose after the resets with clk_rx at %0d ps", periods[i]));
      expect_event(EV_RX_STOPPED, 1'b0, $sformatf("resets with clk_rx at %0d ps", periods[i]));
      note($sformatf("clk_rx %0d ps: MVID %0d, MVID_READY seen %0d link clocks after the resets", periods[i], mvid,
                     first_mvid_cycle - release_cycle));
    end

    // 720p60 clock at three reset phases, MVID read every 1,000 link clocks
    rx_period_ps = source_period_ps(FMT_HD60);
    mvid_low = formats[FMT_HD60].mvid_low;
    mvid_high = formats[FMT_HD60].mvid_high;
    for (int phase = 0; phase < 3; phase++) begin
      @(posedge clk_rx);
      #(real'(phase * rx_period_ps / 3) / 1000.0);
      reset_for_rate(release_cycle);
      cfg_write(REG_IRQ_ENABLE, 32'h0000_00C0);
      ready_seen = 1'b0;
      first_mvid_cycle = 0;
      next_read = release_cycle + 1000;
      while (next_read < release_cycle + 18000) begin
        while (link_cycle < next_read) @(posedge clk_link);
        next_read += 1000;
        cfg_read(REG_MVID, mvid);
        cfg_read(REG_STATUS, status);
        if (first_mvid_cycle == 0 && mvid != 0) begin
          first_mvid_cycle = link_cycle;
          if (mvid < mvid_low || mvid > mvid_high) begin
            fail($sformatf("first MVID %0d at 720p60 (reset phase %0d), expected %0d to %0d", mvid, phase, mvid_low, mvid_high));
          end
        end
        if (ready_seen && !status[4]) fail($sformatf("MVID_READY fell at 720p60 (reset phase %0d, MVID %0d)", phase, mvid));
        ready_seen |= status[4];
      end
      if (!ready_seen) fail($sformatf("no MVID_READY at 720p60 (reset phase %0d)", phase));
      expect_event(EV_RATE_CHANGE, 1'b0, $sformatf("first windows at 720p60 (reset phase %0d)", phase));
      expect_event(EV_RX_STOPPED, 1'b0, $sformatf("resets at 720p60 (reset phase %0d)", phase));
      if (cfg_irq || irq_rise_cycle != 0) fail($sformatf("cfg_irq rose after the resets at 720p60 (reset phase %0d)", phase));
      note($sformatf("720p60, reset phase %0d: MVID %0d, first one read %0d link clocks after the resets", phase, mvid,
                     first_mvid_cycle - release_cycle));
    end

    // A clk_rx that never runs after the resets is still reported
    rx_running = 1'b0;
    wait_link(50);
    reset_for_rate(release_cycle);
    while (!cfg_irq) begin
      @(posedge clk_link);
      if (link_cycle > release_cycle + 1000) fail("RX_STOPPED not reported with clk_rx stopped through the resets");
    end
    expect_register(REG_STATUS, 32'h20, 32'h20, "STATUS.RX_STOPPED with clk_rx stopped through the resets");
    expect_event(EV_RX_STOPPED, 1'b1, "clk_rx stopped through the resets");
    note($sformatf("clk_rx stopped through the resets: cfg_irq %0d link clocks after them", irq_rise_cycle - release_cycle));
    rx_running = 1'b1;
    wait_rx(8);
    expect_register(REG_STATUS, 32'h20, 32'h0, "STATUS.RX_STOPPED once clk_rx runs");
  endtask

  // CTS dithering between 594,000 and 594,001, as from a source whose audio
  // clock is not locked to its video clock, at 4K60 with N 6,144. MVID, MAUD
  // and ACR_CTS are read once per window for 96 windows, about 1,000 link
  // clocks after the window ends. After every eleventh read (0.67 ms) the
  // source sends one ACR packet with the other CTS, and half a window later
  // the Maud of that packet is read as well, so that the mean takes in every
  // result exactly once. With the remainder carried the sum of the results is
  // then exact to within one count, 0.0096 on the mean of 104. Dropping it at
  // each change of CTS loses about half a count per change, 0.04 on the mean,
  // so the bound is 0.02.
  task automatic maud_dither();
    localparam int WINDOWS = 96;
    localparam int WINDOW_CLOCKS = 8192;
    localparam int ACR_WINDOWS = 11;
    localparam real MEAN_BOUND = 0.02;
    int pair;
    int status;
    int reads;
    int acr_count;
    int expected_cts;
    bit acr_window;
    longint start;
    real maud_sum;
    real exact_sum;
    real maud_mean;
    real exact_mean;
    logic [31:0] first [$];
    logic [31:0] none [$];
    logic [31:0] data [$];
    pair = pair_count;
    pairs[pair] = '{FMT_UHD60, 6144, 594001, 0, 0};
    pair_count++;
    send_acr = 1'b0;
    maud_exact = 1'b1;
    none = {};

    // The 96 windows take 5.8 ms, more than a whole run is otherwise given
    watchdog_us += 6000.0;

    // Window phase: MVID or MAUD moves within 67 link clocks of a window end
    start = link_cycle;
    cfg_packet(2, int'(REG_MVID), 2, none, status, first);
    data = first;
    while (data[0] == first[0] && data[1] == first[1]) begin
      wait_link(100);
      cfg_packet(2, int'(REG_MVID), 2, none, status, data);
      if (link_cycle > start + 16 * WINDOW_CLOCKS) fail("MVID and MAUD did not change for 16 windows at 4K60");
    end
    start = link_cycle + 900;

    // One read per window and one after each ACR packet
    reads = 0;
    acr_count = 0;
    expected_cts = pairs[0].cts;
    maud_sum = 0.0;
    exact_sum = 0.0;
    for (int window = 0; window < WINDOWS; window++) begin
      acr_window = (window + 1) % ACR_WINDOWS == 0;
      for (int part = 0; part < (acr_window ? 2 : 1); part++) begin
        while (link_cycle < start + longint'(window) * WINDOW_CLOCKS + part * WINDOW_CLOCKS / 2) @(posedge clk_link);
        cfg_packet(2, int'(REG_MVID), 4, none, status, data);
        if (status != STATUS_OK) fail($sformatf("read of MVID to ACR_CTS gave status %0d", status));
        if (data[3][19:0] != 20'(expected_cts)) begin
          fail($sformatf("ACR_CTS %0d in window %0d, expected %0d", data[3][19:0], window, expected_cts));
        end
        if (!maud_exact_for(int'(data[1]), acr_pair, int'(data[0]), 0)) begin
          fail($sformatf("MAUD %0d is not 4 x N x MVID %0d / CTS %0d rounded", data[1], data[0], expected_cts));
        end
        maud_sum += real'(data[1]);
        exact_sum += 4.0 * real'(pairs[0].n) * real'(data[0]) / real'(data[3][19:0]);
        reads++;
        if (acr_window && part == 0) begin
          acr_pair = (acr_pair == 0) ? pair : 0;
          queue_acr(pairs[acr_pair].n, pairs[acr_pair].cts, 1'b1);
          expected_cts = pairs[acr_pair].cts;
          acr_count++;
        end
      end
    end

    maud_mean = maud_sum / real'(reads);
    exact_mean = exact_sum / real'(reads);
    if (maud_mean > exact_mean + MEAN_BOUND || maud_mean < exact_mean - MEAN_BOUND) begin
      fail($sformatf("mean MAUD %0.4f over %0d windows with CTS dithering, expected %0.4f within %0.2f", maud_mean, WINDOWS,
                     exact_mean, MEAN_BOUND));
    end
    note($sformatf("CTS dithering, %0d ACR packets: mean MAUD %0.4f against %0.4f from %0d reads", acr_count, maud_mean,
                   exact_mean, reads));
    acr_pair = 0;
    send_acr = 1'b1;
  endtask

  // N 6,144 with a dithering CTS, then with CTS 594,000 and 1,000. After the
  // change MAUD is read with the MVID before it, and each Maud must fit that
  // Mvid or the one read before.
  task automatic run_maud_cts();
    int pair;
    int old_pair;
    int status;
    int mvid_before;
    int timestamps_before;
    longint start;
    logic [31:0] value;
    logic [31:0] none [$];
    logic [31:0] data [$];
    av_content(0);
    bring_up(FMT_UHD60, 1'b1, 1);
    maud_dither();

    pair = pair_count;
    pairs[pair] = '{FMT_UHD60, 6144, 1000, 0, 0};
    pair_count++;
    old_pair = maud_pair;
    maud_exact = 1'b1;
    acr_pair = pair;
    maud_pair_previous = maud_pair;
    maud_pair = pair;
    timestamps_before = timestamps;
    cfg_read(REG_MVID, value);
    mvid_before = int'(value);
    none = {};
    start = link_cycle;
    while (link_cycle < start + 2 * frame_link_clocks()) begin
      cfg_packet(2, int'(REG_MVID), 2, none, status, data);
      if (status != STATUS_OK) fail($sformatf("read of MVID and MAUD gave status %0d", status));
      if (!maud_exact_for(int'(data[1]), pair, int'(data[0]), mvid_before)
          && !maud_exact_for(int'(data[1]), old_pair, int'(data[0]), mvid_before)) begin
        fail($sformatf("MAUD %0d is not 4 x N x MVID (%0d or %0d) / CTS rounded, for CTS %0d or %0d", data[1], data[0],
                       mvid_before, pairs[pair].cts, pairs[old_pair].cts));
      end
      mvid_before = int'(data[0]);
      wait_link(150);
    end
    expect_register(REG_ACR_CTS, 32'hF_FFFF, 1000, "ACR_CTS after the change");
    if (timestamps == timestamps_before) fail("no timestamp SDP after the change of CTS");
    note($sformatf("Maud %0d for N 6144 CTS 1000", last_maud));
    finish_run();
  endtask

  task automatic run_deskew();
    longint lines_before;
    logic [31:0] value;
    av_content(0);

    // Skew of exactly 8 characters, the most that DESKEW_DEPTH 2 can correct
    bit_phase = '{3, 7, 0};
    set_skew(1, 8);
    set_skew(2, 3);
    bring_up(FMT_UHD60, 1'b1, 1);
    expect_register(REG_STATUS, 32'h2, 32'h2, "DESKEW_VALID with a skew of 8 characters");

    // One character beyond the tolerance: fail reported, no video
    begin_disruption();
    rst_rx_n = 1'b0;
    wait_rx(2);
    set_skew(1, 1);
    bit_phase = '{5, 1, 9};
    wait_rx(2);
    rst_rx_n = 1'b1;
    wait_frames_time(1);
    lines_before = lines_ok_total;
    wait_frames_time(1);
    if (lines_ok_total != lines_before) fail("video sent with a skew of 9 characters");
    expect_event(EV_DESKEW_FAIL, 1'b1, "skew of 9 characters");
    expect_register(REG_STATUS, 32'h2, 32'h0, "DESKEW_VALID with a skew of 9 characters");

    // Back to 8 characters, with every channel two characters later than in the first step.
    // Islands now start on the character position of the video guard band, so that every
    // marker of a channel falls on one position of the word.
    rst_rx_n = 1'b0;
    island_offset = 6;
    wait_rx(2);
    set_skew(0, 3);
    set_skew(1, 2);
    set_skew(2, 2);
    wait_rx(2);
    rst_rx_n = 1'b1;
    clear_events();
    expect_recovery("skew back to 8 characters", 0);
    expect_register(REG_STATUS, 32'h2, 32'h2, "DESKEW_VALID after the skew came back to 8 characters");
    finish_run();
  endtask

  // A whole-character slip keeps every aligner locked. The deskew must see it at
  // the next marker group, report ALIGN_LOST and align again.
  task automatic run_slip();
    int narrow;
    av_content(0);
    narrow = format_count;
    formats[narrow] = formats[FMT_UHD60];
    formats[narrow].hactive = 1024;
    formats[narrow].htotal = formats[FMT_UHD60].htotal - formats[FMT_UHD60].hactive + 1024;
    bit_phase = '{6, 2, 8};
    set_skew(0, 2);
    set_skew(2, 5);
    bring_up(narrow, 1'b1, 1);
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0005);
    slip_step(0, 1, "ten bits inserted on channel 0");
    slip_step(2, -1, "ten bits removed on channel 2");
    cfg_write(REG_IRQ_ENABLE, 32'h0000_0001);
    finish_run();
  endtask

  task automatic slip_step(input int channel, input int characters, input string what);
    longint idle_before;
    longint start;
    logic [31:0] status;
    logic [31:0] events;
    clear_events();
    wait_link(4);
    if (cfg_irq) fail($sformatf("%s: cfg_irq high before the slip", what));
    idle_before = vbid_nvs_count;
    begin_disruption();
    slip_channel(channel, characters);

    // DESKEW_VALID falls with LOCKED kept, then rises again
    start = link_cycle;
    do begin
      cfg_read(REG_STATUS, status);
      if (link_cycle - start > frame_link_clocks()) begin
        cfg_read(REG_EVENT, events);
        fail($sformatf("%s: DESKEW_VALID still high a frame later (STATUS 0x%08x, EVENT 0x%08x)", what, status, events));
      end
    end while (status[1]);
    if (!status[0]) fail($sformatf("%s: LOCKED fell (STATUS 0x%08x)", what, status));
    start = link_cycle;
    do begin
      cfg_read(REG_STATUS, status);
      if (link_cycle - start > frame_link_clocks()) fail($sformatf("%s: no deskew within a frame (STATUS 0x%08x)", what, status));
    end while (!status[1]);

    expect_event(EV_ALIGN_LOST, 1'b1, what);
    expect_event(EV_DESKEW_FAIL, 1'b0, what);
    if (!cfg_irq) fail($sformatf("%s: cfg_irq low with ALIGN_LOST enabled", what));
    expect_recovery(what, idle_before);
  endtask

  task automatic wait_frames_time(input int count);
    repeat (count) wait_link(int'(frame_link_clocks()));
  endtask

  task automatic run_fifo();
    longint idle_before;
    logic [31:0] flushes;
    logic [31:0] underflows;
    logic [31:0] value;
    av_content(0);
    bring_up(FMT_UHD60, 1'b1, 1);
    cfg_read(REG_FLUSHES, flushes);
    cfg_read(REG_UNDERFLOWS, underflows);
    clear_events();

    // Software flush early in the first line of a frame: the line stops without an underflow
    while (link_state != ST_LINE || !cur_matched || cur_line.line != 0 || line_symbols > 1200) @(posedge clk_link);
    idle_before = vbid_nvs_count;
    begin_disruption();
    set_control(control_value | 32'h20);
    wait_link(100);
    expect_event(EV_UNDERFLOW, 1'b0, "software flush in a line");
    expect_register(REG_UNDERFLOWS, 32'hFFFF, underflows, "UNDERFLOWS after a software flush in a line");

    // 64 more, each after the previous one has completed
    for (int i = 0; i < 64; i++) begin
      set_control(control_value | 32'h20);
      wait_link(40);
    end
    expect_recovery("software flush", idle_before);
    expect_register(REG_FLUSHES, 32'hFFFF, flushes + 65, "FLUSHES after 65 software flushes");

    // Overflow: a threshold the FIFO cannot reach in time
    idle_before = vbid_nvs_count;
    begin_disruption();
    clear_events();
    set_control((control_value & ~32'hFF00) | 32'hFF00);
    wait_frames_time(3);
    expect_event(EV_OVERFLOW, 1'b1, "threshold of 255 words at 4K60");
    cfg_read(REG_OVERFLOW_WORDS, value);
    if (value[15:0] == 16'd0) fail("OVERFLOW_WORDS is zero after an overflow");
    video_control(1'b1);
    expect_recovery("overflow", idle_before);

    // clk_rx stopped in mid-line: underflow, RX_STOPPED, then video again
    while (!(src_line > formats[FMT_UHD60].vstart + 1 && src_line < formats[FMT_UHD60].vstart + 5)) @(posedge clk_link);
    wait_rx(200);
    idle_before = vbid_nvs_count;
    begin_disruption();
    clear_events();
    cfg_read(REG_UNDERFLOWS, underflows);
    rx_running = 1'b0;
    wait_link(400);
    expect_register(REG_STATUS, 32'h20, 32'h20, "STATUS.RX_STOPPED with clk_rx stopped");
    expect_event(EV_RX_STOPPED, 1'b1, "clk_rx stopped");
    expect_event(EV_UNDERFLOW, 1'b1, "clk_rx stopped in mid-line");
    expect_register(REG_UNDERFLOWS, 32'hFFFF, underflows + 1, "UNDERFLOWS after clk_rx stopped in mid-line");
    rx_running = 1'b1;
    expect_recovery("clk_rx stopped", idle_before);

    // Training patterns while video runs, then video again
    for (int pattern = 1; pattern <= 2; pattern++) begin
      idle_before = vbid_nvs_count;
      begin_disruption();
      training_expected = pattern;
      training_clocks = 0;
      set_control((control_value & ~32'h6) | (pattern << 1));
      wait_link(3000);
      if (training_clocks < 2000) fail($sformatf("TPS%0d not sent", pattern));
      training_expected = 0;
      set_control(control_value & ~32'h6);
      expect_recovery($sformatf("TPS%0d", pattern), idle_before);
    end
    finish_run();
  endtask

  // A line format of its own at the 4K60 clk_rx and vertical timing
  function automatic int add_line_format(input int hactive, input int front_porch, input int sync, input int back_porch);
    int f;
    f = format_count;
    formats[f] = formats[FMT_UHD60];
    formats[f].hactive = hactive;
    formats[f].hsw = sync;
    formats[f].hstart = sync + back_porch;
    formats[f].htotal = hactive + front_porch + sync + back_porch;
    format_count++;
    return f;
  endfunction

  // Every line of count frames whole, and no underflow since the reset of bring_up
  task automatic expect_whole_lines(input int count, input string what);
    longint lines_before;
    lines_before = lines_ok_total;
    wait_frames(count, count + 4);
    if (lines_ok_total - lines_before != longint'(count * formats[src_format].vactive)) begin
      fail($sformatf("%s: %0d whole lines in %0d frames", what, lines_ok_total - lines_before, count));
    end
    expect_event(EV_UNDERFLOW, 1'b0, what);
    expect_register(REG_UNDERFLOWS, 32'hFFFF, 32'd0, {"UNDERFLOWS, ", what});
    note($sformatf("%s: %0d frames whole", what, count));
  endtask

  // Long back porches, so that a line's last word is read before the next line is written
  task automatic run_line_end();
    int f;
    av_content(0);

    // Threshold below the blanking
    f = add_line_format(256, 16, 8, 120);
    bring_up(f, 1'b0, 1);
    expect_whole_lines(4, "Hactive 256, back porch 120, THRESHOLD 16");

    // Every line ends with the FIFO empty
    f = add_line_format(350, 16, 8, 300);
    bring_up(f, 1'b0, 1);
    begin_disruption();
    set_control((control_value & ~32'hFF00) | 32'hFF00);
    wait_frames(1, 4);
    end_disruption();
    expect_whole_lines(4, "Hactive 350, back porch 300, THRESHOLD 255");
    finish_run();
  endtask

  task automatic run_scramble();
    int f;
    int frames;
    int timestamps_before;
    int audio_before;
    int infoframes_before;
    av_content(0);

    // 4K60 with negative sync polarity and a front porch of 130 (Htotal 4,354). The
    // character before each UCP takes key byte 60,947 from the seeds, whose bits 1:0
    // are 11 on channel 0 and 00 on channels 1 and 2, so it matches the UCP and the
    // receiver must take the last 8 characters of a run of 9.
    f = format_count;
    formats[f] = formats[FMT_UHD60N];
    formats[f].htotal = 4354;
    format_count++;
    bring_up(f, 1'b0, 1);

    // HDMI scrambling from the next source line, in mid-field, from any LFSR state, and DP
    // scrambling off. The receiver cannot be in step before the first UCP, so the time up
    // to the first whole frame after it is a disruption, as after a reset.
    begin_disruption();
    rst_rx_n = 1'b0;
    set_control(32'h0000_1019);
    for (int c = 0; c < 3; c++) src_lfsr[c] = 16'(random32()) | 16'h1;
    src_scramble = 1'b1;
    wait_rx(4);
    rst_rx_n = 1'b1;

    // Video, audio and InfoFrames through the descramblers for a whole frame
    wait_frames(1, 10);
    end_disruption();
    decoy_armed = 1'b1;
    timestamps_before = timestamps;
    audio_before = audio_sdps;
    infoframes_before = infoframe_sdps;
    wait_frames(1, 4);
    if (timestamps == timestamps_before || audio_sdps == audio_before || infoframe_sdps == infoframes_before) begin
      fail($sformatf("HDMI scrambled: %0d timestamp, %0d audio and %0d InfoFrame SDPs in a frame", timestamps - timestamps_before,
                     audio_sdps - audio_before, infoframe_sdps - infoframes_before));
    end
    if (ucp_lengthened == 0) fail("no UCP followed a matching scrambled character");
    note($sformatf("HDMI scrambled, DP not scrambled: video back, %0d frames checked, %0d UCPs with a match in front",
                   frames_done, ucp_lengthened));

    // Decoy UCP and false guard band, sent in the next source frame, with no disruption
    // allowed. The frame that follows them must still carry every kind of SDP.
    frames = 0;
    while (!decoy_sent || !false_guard_sent || last_frame_id < decoy_frame || last_frame_id < false_guard_frame) begin
      if (frames == 3) fail($sformatf("decoy UCP (%0d) and false guard band (%0d) not through the link in 3 frames", decoy_sent,
                                      false_guard_sent));
      wait_frames(1, 4);
      frames++;
    end
    timestamps_before = timestamps;
    audio_before = audio_sdps;
    infoframes_before = infoframe_sdps;
    wait_frames(1, 4);
    if (timestamps == timestamps_before || audio_sdps == audio_before || infoframe_sdps == infoframes_before) begin
      fail($sformatf("after the decoy UCP: %0d timestamp, %0d audio and %0d InfoFrame SDPs in a frame", timestamps - timestamps_before,
                     audio_sdps - audio_before, infoframe_sdps - infoframes_before));
    end
    foreach (expected_infoframes[i]) begin
      if (expected_infoframes[i] == false_guard_entry) fail("InfoFrame with the false guard band never reached the link");
    end
    note($sformatf("decoy UCP and false guard band passed, %0d frames checked", frames_done));
    finish_run();
  endtask

  // Every bench variable starts from a known value, also when the simulator fills them at random
  task automatic clear_bench_state();
    ring_write = '{0, 0, 0};
    ring_read = '{0, 0, 0};
    bit_phase = '{0, 0, 0};
    previous_word = '{80'd0, 80'd0, 80'd0};
    word_now = '{80'd0, 80'd0, 80'd0};
    src_format = 0;
    src_next_format = -1;
    src_frame = 0;
    src_line = 0;
    src_scramble = 1'b0;
    tmds_count = '{0, 0, 0};
    src_lfsr = HDMI_SEED;
    src_key = '{8'd0, 8'd0, 8'd0};
    ucp_lengthened = 0;
    chars_sent = 0;
    decoy_armed = 1'b0;
    decoy_pending = 1'b0;
    decoy_sent = 1'b0;
    decoy_frame = 0;
    decoy_ring = '{0, 0, 0};
    false_guard_pending = 1'b0;
    false_guard_sent = 1'b0;
    false_guard_frame = 0;
    false_guard_entry = '0;
    acr_pending_index = 0;
    acr_pending_n = 0;
    acr_marker = 0;
    island_acr_count = 0;
    island_shift = 0;
    island_sweep = 1'b0;
    island_offset = -1;
    island_limit = 10;
    send_acr = 1'b0;
    acr_pair = 0;
    send_infoframes = 1'b0;
    infoframes_per_frame = 0;
    audio_per_line_x100 = 0;
    audio_accumulator = 0;
    audio_sample = 0;
    full_audio_packets = 1'b0;
    line_packets = 0;
    send_gcp = 1'b0;
    avmute_set = 1'b0;
    audio_packets_sent = 0;
    infoframes_sent = 0;
    measure_from_frame = 0;
    measure_frames = 0;
    request_stall_pct = 0;
    response_stall_pct = 0;
    cfg_tag = 0;
    requests_taken = 0;
    last_taken_cycle = 0;
    irq_rise_cycle = 0;
    irq_fall_cycle = 0;
    irq_previous = 1'b0;
    control_value = 32'h0000_1000;
    hold_request = 1'b0;
    last_response_offer = '0;
    response_was_stalled = 1'b0;
    for (int l = 0; l < 4; l++) begin
      rd_pos[l] = 1'b0;
      dp_lfsr[l] = 16'hFFFF;
      tps2_phase[l] = -1;
      for (int s = 0; s < 4; s++) begin
        raw_k[l][s] = 1'b0;
        raw_b[l][s] = 8'd0;
        sym_k[l][s] = 1'b0;
        sym_b[l][s] = 8'd0;
      end
      for (int i = 0; i < 16; i++) begin
        col_k[l][i] = 1'b0;
        col_b[l][i] = 8'd0;
      end
      for (int i = 0; i < 3; i++) lane_bytes[l][i] = 8'd0;
    end
    for (int i = 0; i < FILL_CANDIDATES; i++) begin
      fill_mvid[i] = 0;
      fill_acc[i] = 0;
      fill_alive[i] = 1'b0;
    end
    fill_count = 0;
    tu_index = 0;
    switch_open = 1'b0;
    switch_from = 0;
    switch_to = 0;
    switch_time = 0;
    switch_limit = 0;
    dp_scramble_off = 1'b0;
    disrupt_ok = 1'b0;
    disruption_end_time = 0;
    col_count = 0;
    cur_line = '{0, 0, 0, 0};
    cur_matched = 1'b0;
    line_symbols = 0;
    line_length = 0;
    tu_pos = 0;
    tu_data = 0;
    tu_stuffing = 1'b0;
    line_pixels_ok = 0;
    mismatch_clocks = -1;
    frame_format = 0;
    vblank = 1'b0;
    lines_in_frame = 0;
    msa_count = 0;
    frames_done = 0;
    last_frame_id = 0;
    pixels_ok_total = 0;
    lines_ok_total = 0;
    measure_pixels = 0;
    measure_lines = 0;
    measure_frames_done = 0;
    timestamps = 0;
    msa_mvid_sum = 0;
    msa_mvid_count = 0;
    audio_sdps = 0;
    infoframe_sdps = 0;
    last_maud = 0;
    maud_any = 1'b0;
    timestamp_after_msa = 1'b0;
    maud_pair = 0;
    maud_pair_previous = -1;
    maud_pair_interim = -1;
    maud_exact = 1'b0;
    bs_mvid = 0;
    bs_mvid_previous = 0;
    avmute_known = 1'b0;
    avmute_expected = 1'b0;
    vbid_nvs_count = 0;
    vblank_groups_checked = 0;
    training_expected = 0;
    training_clocks = 0;
    token_mode = 1'b0;
    token_choice = '{0, 0, 0};
    token_skew = '{0, 0, 0};
    token_position = 0;
    pending_valid = 1'b0;
    pending_opcode = 0;
    pending_tag = 0;
    pending_address = 0;
    pending_status = 0;
    restart_checker();
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", link_ns)) link_ns = 7.407;
    if (!$value$plusargs("sweep=%d", sweep_count)) sweep_count = 2;
    random_start = $test$plusargs("random_start");
    if (!$value$plusargs("rx_ns=%f", rx_forced_ns)) rx_forced_ns = 0.0;
    trace_lanes = $test$plusargs("trace_lanes");
    trace_tail = 0;
    prng = 32'h1234_5678 ^ 32'(seed * 32'h9E37_79B9);
    if (prng == 0) prng = 1;
    link_high_ps = int'(link_ns * 1000.0) / 2;
    link_low_ps = int'(link_ns * 1000.0) - link_high_ps;

    // Quiet ports; the resets fall after time 0 so that every asynchronous reset sees an edge
    rst_link_n = 1'b1;
    rst_rx_n = 1'b1;
    rx_ch0 = '0;
    rx_ch1 = '0;
    rx_ch2 = '0;
    cfg_req_valid = 1'b0;
    cfg_req_first = 1'b0;
    cfg_req_last = 1'b0;
    cfg_req_data = '0;
    cfg_rsp_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    clear_bench_state();
    src_pattern = seed & 16'hFFFF;

    build_decode_table();
    load_model();
    adjust_rates();
    rx_period_ps = source_period_ps(FMT_UHD60);
    note($sformatf("test %s, seed %0d, link %0d ps", test_name, seed, link_high_ps + link_low_ps));

    // Clocks run with the resets high first, so that the reset synchronizers fall with them
    link_running = 1'b1;
    rx_running = 1'b1;
    wait_rx(4);
    wait_link(4);

    // Random start: noise on the receive channels from whatever state the flops came up in
    if (random_start) begin
      repeat (40 + random_below(160)) begin
        @(negedge clk_rx);
        rx_ch0 = 80'({random32(), random32(), random32()});
        rx_ch1 = 80'({random32(), random32(), random32()});
        rx_ch2 = 80'({random32(), random32(), random32()});
      end
      @(negedge clk_rx);
      rx_ch0 = '0;
      rx_ch1 = '0;
      rx_ch2 = '0;
    end
    @(negedge clk_link);
    rst_link_n = 1'b0;
    rst_rx_n = 1'b0;
    wait_rx(2);
    response_queue = {};
    irq_rise_cycle = 0;
    irq_fall_cycle = 0;

    case (test_name)
      "workload": run_workload();
      "resets": run_resets();
      "config": run_config();
      "islands": run_islands();
      "formats": run_formats();
      "rates": run_rates();
      "rate_start": begin
        run_rate_start();
        run_maud_cts();
      end
      "maud_cts": run_maud_cts();
      "deskew": run_deskew();
      "slip": run_slip();
      "fifo": run_fifo();
      "scramble": run_scramble();
      "line_end": run_line_end();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // Watchdog, which a long step extends by raising watchdog_us
  initial begin
    if (!$value$plusargs("watchdog_us=%f", watchdog_us)) watchdog_us = 5000.0;
    while ($realtime < watchdog_us * 1000.0) #(watchdog_us * 1000.0 - $realtime);
    fail($sformatf("watchdog after %0.0f us", watchdog_us));
  end

endmodule
