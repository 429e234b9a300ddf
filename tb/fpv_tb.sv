// Suita-FPV top-level testbench

module fpv_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import fpv_model_pkg::*;
  import fpv_stim_pkg::*;

  // Expectation kinds of the scoreboard
  localparam int EXPECT_VERDICT = 1;
  localparam int EXPECT_NONE = 2;
  localparam int EXPECT_LATER = 3;
  localparam int EXPECT_LOG_ONLY = 4;
  localparam int EXPECT_OWN = 5;
  localparam int EXPECT_LOSABLE = 6;

  // Marker kinds on driven words
  localparam int MARK_STROBE = 1;
  localparam int MARK_LATENCY = 2;
  localparam int MARK_TRIGGER = 3;

  // Run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real rx_period;
  real apb_period;
  random_source rng;

  // Ports
  logic clk_core;
  logic clk_rx;
  logic clk_apb;
  logic rst_core_n;
  logic rst_rx_n;
  logic rst_apb_n;
  logic [47:0] rx_data [4];
  logic [3:0] rx_valid;
  logic [3:0] rx_sts_start;
  logic [31:0] sts_data;
  logic sts_valid;
  wire sts_ready;
  wire [63:0] res_data;
  wire res_valid;
  logic res_ready;
  logic [15:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en;
  logic test_mode;
  logic [26:0] scan_in;
  wire [26:0] scan_out;

  fpv_top dut (
    .clk_core      (clk_core),
    .clk_rx        (clk_rx),
    .clk_apb       (clk_apb),
    .rst_core_n    (rst_core_n),
    .rst_rx_n      (rst_rx_n),
    .rst_apb_n     (rst_apb_n),
    .rx0_data      (rx_data[0]),
    .rx1_data      (rx_data[1]),
    .rx2_data      (rx_data[2]),
    .rx3_data      (rx_data[3]),
    .rx0_valid     (rx_valid[0]),
    .rx1_valid     (rx_valid[1]),
    .rx2_valid     (rx_valid[2]),
    .rx3_valid     (rx_valid[3]),
    .rx0_sts_start (rx_sts_start[0]),
    .rx1_sts_start (rx_sts_start[1]),
    .rx2_sts_start (rx_sts_start[2]),
    .rx3_sts_start (rx_sts_start[3]),
    .sts_data      (sts_data),
    .sts_valid     (sts_valid),
    .sts_ready     (sts_ready),
    .res_data      (res_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------- failures

  int errors = 0;
  bit finished = 0;

  string case_name = "";
  string case_reason = "";
  int case_errors = 0;

  function automatic void fail(string text);
    $display("BENCH FAIL %0.1f ns: %s", $realtime, text);
    if (case_name != "" && case_reason == "") begin
      case_reason = text;
    end
    errors++;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // Directed cases inside a run: each prints one CASE line, and any failure in it also fails the run
  function automatic void case_open(string name);
    case_name = name;
    case_reason = "";
    case_errors = errors;
    note($sformatf("case %s", name));
  endfunction

  function automatic void case_close();
    if (errors == case_errors) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL %s", case_name, case_reason);
    end
    case_name = "";
  endfunction

  // ---------------------------------------------------------------- clocks

  longint core_cycles = 0;
  longint rx_cycles = 0;
  longint apb_cycles = 0;
  real rx_phase = 1.3;

  function automatic real plusarg_period(string name, real fallback);
    real value;
    if ($value$plusargs({name, "=%f"}, value)) begin
      return value;
    end
    return fallback;
  endfunction

  // Count each edge before raising the clock, so that every process woken by it sees the new count
  initial begin
    clk_core = 0;
    core_period = plusarg_period("period_ns", 7.8125);
    #(core_period / 2.0);
    forever begin
      core_cycles++;
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    clk_rx = 0;
    rx_period = plusarg_period("rx_period_ns", 8.012);
    // Full rate, and a fixed phase to the core clock so that a verdict's arrival can be timed to the cycle
    if ($test$plusargs("test=fullrate") || $test$plusargs("test=backpressure")) begin
      rx_period = plusarg_period("period_ns", 7.8125);
    end
    #(rx_phase);
    forever begin
      rx_cycles++;
      clk_rx = 1;
      #(rx_period / 2.0);
      clk_rx = 0;
      #(rx_period / 2.0);
    end
  end

  initial begin
    clk_apb = 0;
    apb_period = plusarg_period("apb_period_ns", 31.25);
    #(2.1);
    forever begin
      apb_cycles++;
      clk_apb = 1;
      #(apb_period / 2.0);
      clk_apb = 0;
      #(apb_period / 2.0);
    end
  end

  // ---------------------------------------------------------------- timing of the ports

  // Inputs change a skew after the rising edge, and outputs are read at the falling edge before the rising
  // edge that acts on them, so that no input or output meets the clock edge in either simulator.
  localparam real SKEW = 0.6;

  // ---------------------------------------------------------------- reset checks

  bit checks_armed = 0;
  bit core_in_reset_seen = 0;

  // Check the ports that must stay quiet while their logic is in reset
  always @(negedge clk_core) begin
    if (checks_armed && !rst_core_n) begin
      if (sts_ready !== 1'b0) begin
        fail("sts_ready is not 0 while rst_core_n is low");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid is not 0 while rst_core_n is low");
      end
    end
  end

  always @(negedge clk_apb) begin
    if (checks_armed && !rst_apb_n) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) begin
        fail($sformatf("apb_pready %b apb_pslverr %b while rst_apb_n is low", apb_pready, apb_pslverr));
      end
    end
  end

  // ---------------------------------------------------------------- register shadows

  logic ctrl_enable;
  logic [6:0] shadow_seg_len;
  logic [2:0] shadow_nf_log2;
  logic [7:0] shadow_nf_factor;
  logic [7:0] shadow_peak_fraction;
  logic [5:0] shadow_cal_sel;
  logic [15:0] shadow_tol_pair;
  logic [15:0] shadow_tol_seg;
  logic [15:0] shadow_tol_early;
  logic [31:0] cal_shadow [256];
  logic [31:0] geo_shadow [256];
  bit cal_known [256];
  bit geo_known [256];
  int next_round_number = 0;
  int chain_offsets [4];
  int select_offsets [64][4];

  function automatic void shadows_to_reset();
    ctrl_enable = 0;
    shadow_seg_len = 7'd64;
    shadow_nf_log2 = 3'd4;
    shadow_nf_factor = 8'h40;
    shadow_peak_fraction = 8'h80;
    shadow_cal_sel = 6'd0;
    shadow_tol_pair = 16'h0100;
    shadow_tol_seg = 16'h0100;
    shadow_tol_early = 16'h0100;
    next_round_number = 0;
  endfunction

  function automatic round_params_t shadow_params();
    round_params_t params;
    params.number = 16'(next_round_number);
    params.len = shadow_seg_len;
    params.cal_sel = shadow_cal_sel;
    params.tol_pair = shadow_tol_pair;
    params.tol_seg = shadow_tol_seg;
    params.tol_early = shadow_tol_early;
    params.nf_log2 = shadow_nf_log2;
    params.nf_factor = shadow_nf_factor;
    params.peak_fraction = shadow_peak_fraction;
    return params;
  endfunction

  // ---------------------------------------------------------------- APB master

  int apb_last_cycles = 0;
  bit apb_last_aborted = 0;
  int apb_last_link = 0;
  int apb_limit = 400;
  int apb_ticket_next = 0;
  int apb_ticket_served = 0;

  // Latest edges of the resets that the bridge's handshake combines
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime apb_fall_time = 0.0;
  realtime apb_rise_time = 0.0;
  realtime link_normal_time = 0.0;

  always @(negedge rst_core_n) core_fall_time = $realtime;
  always @(posedge rst_core_n) core_rise_time = $realtime;
  always @(negedge rst_apb_n) apb_fall_time = $realtime;
  always @(posedge rst_apb_n) apb_rise_time = $realtime;

  // Outcome that an access may have, from its start against the resets
  localparam int LINK_UP = 0;
  localparam int LINK_FALLING = 1;
  localparam int LINK_DOWN = 2;
  localparam int LINK_FIRST = 3;
  localparam int LINK_RELEASE = 4;
  localparam int LINK_CROSSED = 5;

  function automatic string link_name(int link);
    case (link)
      LINK_UP: return "link up";
      LINK_FALLING: return "first 3 APB cycles of a core reset";
      LINK_DOWN: return "core in reset";
      LINK_FIRST: return "first APB cycle after the resets";
      LINK_RELEASE: return "handshake release after the resets";
      default: return "reset during the access";
    endcase
  endfunction

  function automatic realtime link_rise_time();
    return (core_rise_time > apb_rise_time) ? core_rise_time : apb_rise_time;
  endfunction

  // The later reset to rise releases the handshake within 6 APB cycles and 3 core cycles. Both ends release
  // through two-flop synchronizers, so nothing started in the first APB cycle after the rise gets through.
  function automatic realtime link_release_limit();
    return link_rise_time() + 6.0 * apb_period + 3.0 * core_period;
  endfunction

  function automatic int link_at_start(realtime start, bit core_low);
    if (core_low) begin
      if (start - core_fall_time <= 3.0 * apb_period) begin
        return LINK_FALLING;
      end
      return LINK_DOWN;
    end
    if (start - link_rise_time() < apb_period) begin
      return LINK_FIRST;
    end
    if (start <= link_release_limit()) begin
      return LINK_RELEASE;
    end
    return LINK_UP;
  endfunction

  // Hold an answer to the rule of its start. An error answer must come in the first access cycle once the
  // APB side's own reset synchronizer has let go, except in the first cycles of a core reset.
  function automatic void link_check(int link, bit apb_side_up, bit write, logic [15:0] address, bit error,
                                     int cycles);
    string access;
    access = $sformatf("APB %s of 0x%04h in the %s", write ? "write" : "read", address, link_name(link));
    case (link)
      LINK_FALLING: begin
        if (!error) begin
          fail({access, " completed without apb_pslverr"});
        end else if (cycles > 4) begin
          fail($sformatf("%s: apb_pslverr after %0d wait states, at most 3 allowed", access, cycles - 1));
        end
      end
      LINK_DOWN, LINK_FIRST: begin
        if (!error) begin
          fail({access, " completed without apb_pslverr"});
        end else if (apb_side_up && cycles != 1) begin
          fail($sformatf("%s: apb_pslverr after %0d wait states, expected in the first access cycle", access,
                         cycles - 1));
        end
      end
      // Every access the bench makes in a release is legal, so an error after a normal answer is a relapse
      LINK_RELEASE: begin
        if (error && link_normal_time > link_rise_time()) begin
          fail($sformatf("%s: apb_pslverr after an access of %0.1f ns had completed normally", access,
                         link_normal_time));
        end else if (error && apb_side_up && cycles != 1) begin
          fail($sformatf("%s: apb_pslverr after %0d wait states, expected in the first access cycle", access,
                         cycles - 1));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Wait until an access started now must complete normally
  task automatic wait_link_settled();
    while ($realtime <= link_release_limit()) begin
      @(posedge clk_apb);
    end
  endtask

  // One APB3 transfer; aborted when rst_apb_n falls during it
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, input bit start_now = 0);
    int cycles;
    int ticket;
    bit done;
    int link;
    bit apb_side_up;
    bit core_low;
    bit apb_low;
    realtime start;
    rdata = '0;
    error = 0;

    // One access at a time from the bench's threads, in the order they asked
    ticket = apb_ticket_next;
    apb_ticket_next++;
    while (apb_ticket_served != ticket) begin
      @(posedge clk_apb);
      start_now = 0;
    end
    apb_last_aborted = 0;

    // Setup phase from the next edge, or from now for an access in the cycle that is running
    if (!start_now) begin
      @(posedge clk_apb);
      #(SKEW);
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    start = $realtime;
    core_low = rst_core_n !== 1'b1;
    apb_low = rst_apb_n !== 1'b1;
    @(posedge clk_apb);

    // Class the access only now, since a reset edge of the same time step may not yet be recorded at its start
    link = link_at_start(start, core_low);
    apb_side_up = !apb_low && start - apb_rise_time > 2.0 * apb_period;
    #(SKEW);
    apb_penable = 1;

    // Access cycles until apb_pready
    cycles = 0;
    done = 0;
    while (!done) begin
      @(negedge clk_apb);
      cycles++;
      if (!rst_apb_n) begin
        apb_last_aborted = 1;
        done = 1;
      end else if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = (apb_pslverr === 1'b1);
        if (apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1) begin
          fail($sformatf("apb_pslverr unknown at 0x%04h", address));
        end
        done = 1;
      end else if (apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready unknown at 0x%04h", address));
      end else if (cycles >= apb_limit) begin
        fail($sformatf("APB %s of 0x%04h got no apb_pready in %0d cycles", write ? "write" : "read", address,
                       cycles));
        error = 1;
        done = 1;
      end
      @(posedge clk_apb);
    end
    #(SKEW);
    apb_psel = 0;
    apb_penable = 0;
    apb_ticket_served++;
    apb_last_cycles = cycles;

    // Check the answer against the resets around the access
    if (core_fall_time > start || apb_fall_time > start) begin
      link = LINK_CROSSED;
    end
    apb_last_link = link;
    if (!apb_last_aborted) begin
      link_check(link, apb_side_up, write, address, error, cycles);
      if (!error && (link == LINK_RELEASE || link == LINK_UP)) begin
        link_normal_time = start;
      end
    end
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, wdata, unused, error);
    if (error) begin
      fail($sformatf("APB write 0x%08h to 0x%04h answered with apb_pslverr", wdata, address));
    end
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata);
    bit error;
    apb_access(0, address, 32'd0, rdata, error);
    if (error) begin
      fail($sformatf("APB read of 0x%04h answered with apb_pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    apb_read(address, value);
    if (value !== wanted) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, wanted));
    end
  endtask

  task automatic apb_expect_error(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                  input string what);
    logic [31:0] unused;
    bit error;
    apb_access(write, address, wdata, unused, error);
    if (!error) begin
      fail($sformatf("%s: %s of 0x%04h completed without apb_pslverr", what, write ? "write" : "read", address));
    end
  endtask

  // Register writes that keep the shadows
  task automatic reg_write(input logic [15:0] address, input logic [31:0] wdata);
    apb_write(address, wdata);
    case (address)
      ADDR_CTRL: ctrl_enable = wdata[0];
      ADDR_SEG_LEN: shadow_seg_len = wdata[6:0];
      ADDR_NF_CFG: begin
        shadow_nf_log2 = wdata[2:0];
        shadow_nf_factor = wdata[15:8];
        shadow_peak_fraction = wdata[23:16];
      end
      ADDR_CAL_SEL: shadow_cal_sel = wdata[5:0];
      ADDR_TOL_PAIR: shadow_tol_pair = wdata[15:0];
      ADDR_TOL_SEG: shadow_tol_seg = wdata[15:0];
      ADDR_TOL_EARLY: shadow_tol_early = wdata[15:0];
      default: begin
      end
    endcase
  endtask

  task automatic cal_write(input int index, input logic [31:0] value);
    apb_write(ADDR_CAL + 16'(4 * index), value);
    cal_shadow[index] = value;
    cal_known[index] = 1;
  endtask

  task automatic geo_write(input int index, input logic [31:0] value);
    apb_write(ADDR_GEO + 16'(4 * index), value);
    geo_shadow[index] = value;
    geo_known[index] = 1;
  endtask

  // Write the registers of a round's parameter set that differ from the shadows
  task automatic write_round_params(input round_params_t params);
    if (params.len != shadow_seg_len) begin
      reg_write(ADDR_SEG_LEN, 32'(params.len));
    end
    if (params.nf_log2 != shadow_nf_log2 || params.nf_factor != shadow_nf_factor ||
        params.peak_fraction != shadow_peak_fraction) begin
      reg_write(ADDR_NF_CFG, {8'd0, params.peak_fraction, params.nf_factor, 5'd0, params.nf_log2});
    end
    if (params.cal_sel != shadow_cal_sel) begin
      reg_write(ADDR_CAL_SEL, 32'(params.cal_sel));
    end
    if (params.tol_pair != shadow_tol_pair) begin
      reg_write(ADDR_TOL_PAIR, 32'(params.tol_pair));
    end
    if (params.tol_seg != shadow_tol_seg) begin
      reg_write(ADDR_TOL_SEG, 32'(params.tol_seg));
    end
    if (params.tol_early != shadow_tol_early) begin
      reg_write(ADDR_TOL_EARLY, 32'(params.tol_early));
    end
  endtask

  // Calibration entries of one select for the given chain offsets
  task automatic write_calibration(input int select, input int offsets [4]);
    int pair_a [4];
    int pair_b [4];
    pair_a = '{0, 2, 0, 1};
    pair_b = '{1, 3, 2, 3};
    for (int p = 0; p < 4; p++) begin
      logic [11:0] cal;
      cal = 12'(offsets[pair_a[p]] - offsets[pair_b[p]]);
      cal_write(4 * select + p, {20'(rng.next()), cal});
    end
    for (int c = 0; c < 4; c++) begin
      select_offsets[select][c] = offsets[c];
    end
  endtask

  task automatic write_geometry();
    for (int i = 0; i < 256; i++) begin
      geo_write(i, geometry_entry(i));
    end
  endtask

  // ---------------------------------------------------------------- rounds

  bit vary_first_path = 0;
  int longest_len = 1;
  round_plan plans_by_id [int];
  round_plan plans_by_number [int];
  int next_plan_id = 1;

  // A round with the current register values as its parameters
  function automatic round_plan new_plan(int len);
    round_plan plan;
    round_params_t params;
    params = shadow_params();
    params.len = 7'(len);
    if (len > longest_len) begin
      longest_len = len;
    end
    plan = new(next_plan_id, params, rng);
    plans_by_id[next_plan_id] = plan;
    next_plan_id++;
    for (int c = 0; c < 4; c++) begin
      plan.offsets[c] = select_offsets[params.cal_sel][c];
    end
    return plan;
  endfunction

  // A clean round at segment length len that the checker accepts, with first-path settings of its own
  function automatic round_plan clean_plan(int len);
    round_plan plan;
    plan = new_plan(len);
    plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 24.0, 0.8, 2, rng);
    if (vary_first_path) begin
      plan.params.nf_log2 = 3'(rng.range(0, 6));
      plan.params.nf_factor = 8'(rng.range(8'h30, 8'h50));
      plan.params.peak_fraction = 8'(rng.range(8'h70, 8'hC0));
    end
    return plan;
  endfunction

  // ---------------------------------------------------------------- sign engine

  typedef struct {
    logic [31:0] data;
    int plan_id;
    int index;
    int last;
  } sign_item_t;

  sign_item_t sign_queue[$];
  longint signs_done_cycle [int];
  bit sign_bubbles = 0;
  bit sign_hold = 0;
  int sign_transfers = 0;
  longint sign_ready_seen_after_reset = 0;

  // Offer words in order, keep a word until it is taken
  initial begin
    bit take;
    forever begin
      @(negedge clk_core);
      take = sts_valid === 1'b1 && sts_ready === 1'b1;
      @(posedge clk_core);
      #(SKEW);
      if (take && sign_queue.size() > 0) begin
        sign_item_t item;
        item = sign_queue.pop_front();
        sign_transfers++;
        sign_taken(item);
      end
      if (sign_queue.size() > 0 && !sign_hold && (sts_valid === 1'b1 && !take || !(sign_bubbles && rng.below(4) == 0))) begin
        sts_valid = 1;
        sts_data = sign_queue[0].data;
      end else begin
        sts_valid = 0;
        sts_data = rng.next();
      end
    end
  end

  function automatic void sign_taken(sign_item_t item);
    round_plan plan;
    if (!plans_by_id.exists(item.plan_id)) begin
      return;
    end
    plan = plans_by_id[item.plan_id];
    if (item.index == 0) begin
      round_params_t now;
      now = shadow_params();
      plan.intake_seen = 1;
      if (now.len != plan.params.len || now.cal_sel != plan.params.cal_sel || now.tol_pair != plan.params.tol_pair ||
          now.tol_seg != plan.params.tol_seg || now.tol_early != plan.params.tol_early ||
          now.nf_log2 != plan.params.nf_log2 || now.nf_factor != plan.params.nf_factor ||
          now.peak_fraction != plan.params.peak_fraction) begin
        fail($sformatf("bench: registers differ from the plan of round %0d when its intake opens",
                       plan.params.number));
      end
    end
    if (item.last != 0) begin
      plan.signs_done = 1;
      plan.signs_done_time = $realtime;
      signs_done_cycle[item.plan_id] = core_cycles;
    end
  endfunction

  // Hand words of a round to the sign engine, all or the first count
  function automatic void queue_signs(round_plan plan, int count);
    int total;
    total = plan.signs.size();
    if (count < 0 || count > total) begin
      count = total;
    end
    for (int w = 0; w < count; w++) begin
      sign_item_t item;
      item.data = plan.signs[w];
      item.plan_id = plan.id;
      item.index = w;
      item.last = (w == total - 1) ? 1 : 0;
      sign_queue.push_back(item);
    end
  endfunction

  // ---------------------------------------------------------------- rx driver

  typedef struct {
    logic [47:0] data;
    logic valid;
    logic start;
    int marker;
  } rx_item_t;

  rx_item_t rx_queue [4][$];
  bit rx_idle_valid = 1;
  bit rx_stopped = 0;
  int rx_marker_now [4];
  longint rx_words_sent [4];
  longint rx_round_words [4];
  longint rx_first_round_cycle = -1;
  longint rx_last_round_cycle = -1;
  longint rx_strobe_cycle = 0;

  // Drive one word per chain and cycle; a marker is handled at the edge that samples its word
  initial begin
    forever begin
      @(posedge clk_rx);
      for (int c = 0; c < 4; c++) begin
        if (rx_marker_now[c] != 0) begin
          marker_seen(rx_marker_now[c], c);
        end
      end
      #(SKEW);
      for (int c = 0; c < 4; c++) begin
        rx_item_t item;
        if (rx_queue[c].size() > 0 && !rx_stopped) begin
          item = rx_queue[c].pop_front();
          if (item.valid) begin
            rx_round_words[c]++;
            if (c == 0) begin
              if (rx_first_round_cycle < 0) begin
                rx_first_round_cycle = core_cycles;
              end
              rx_last_round_cycle = core_cycles;
            end
          end
        end else begin
          item.data = {rng.next(), 16'(rng.next())};
          item.valid = rx_idle_valid && !rx_stopped;
          item.start = 0;
          item.marker = 0;
        end
        rx_data[c] = item.data;
        rx_valid[c] = item.valid;
        rx_sts_start[c] = item.start;
        rx_marker_now[c] = item.marker;
        if (item.valid) begin
          rx_words_sent[c]++;
        end
        if (item.valid && item.start) begin
          rx_strobe_cycle = core_cycles;
        end
      end
    end
  end

  function automatic void marker_seen(int marker, int c);
    round_plan plan;
    int id;
    int kind;
    id = marker >>> 8;
    kind = (marker >>> 4) & 15;
    if (!plans_by_id.exists(id)) begin
      return;
    end
    plan = plans_by_id[id];
    case (kind)
      MARK_STROBE: begin
        plan.strobe_seen[c] = 1;
        plan.strobe_cycle[c] = core_cycles;
      end
      MARK_LATENCY: begin
        plan.latency_seen[c] = 1;
        plan.latency_mark[c] = core_cycles;
      end
      MARK_TRIGGER: begin
        plan.trigger_seen = 1;
      end
      default: begin
      end
    endcase
  endfunction

  function automatic bit rx_idle();
    for (int c = 0; c < 4; c++) begin
      if (rx_queue[c].size() > 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Drop every queued word, as a front end does when its stream stops
  function automatic void rx_purge();
    for (int c = 0; c < 4; c++) begin
      rx_queue[c].delete();
    end
  endfunction

  // A strobe word on every chain after a few idle words; used where no chain may take it
  function automatic void rx_stray_strobe(int delay);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k <= delay; k++) begin
        rx_item_t item;
        item.data = {rng.next(), 16'(rng.next())};
        item.valid = 1;
        item.start = (k == delay);
        item.marker = 0;
        rx_queue[c].push_back(item);
      end
    end
  endfunction

  // Queue a round's words behind whatever the chains are still receiving
  function automatic void rx_append(round_plan plan, int skew [4]);
    int last_pulse_word;
    last_pulse_word = 3 * segment_words(plan.len()) + 128 * plan.len() - 2;
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < skew[c]; k++) begin
        rx_item_t idle;
        idle.data = {rng.next(), 16'(rng.next())};
        idle.valid = 1;
        idle.start = 0;
        idle.marker = 0;
        rx_queue[c].push_back(idle);
      end
      for (int w = 0; w < plan.words[c].size(); w++) begin
        rx_item_t item;
        item.data = plan.words[c][w];
        item.valid = 1;
        item.start = (w == 0);
        item.marker = 0;
        if (w == 0) begin
          item.marker = (plan.id << 8) | (MARK_STROBE << 4);
        end else if (w == last_pulse_word) begin
          item.marker = (plan.id << 8) | (MARK_LATENCY << 4);
        end else if (w == plan.trigger_word && c == 0) begin
          item.marker = (plan.id << 8) | (MARK_TRIGGER << 4);
        end
        rx_queue[c].push_back(item);
      end
    end
  endfunction

  // ---------------------------------------------------------------- results and scoreboard

  int expect_kind [int];
  logic [63:0] expect_word [int];
  logic [63:0] got_word [int];
  longint got_first_cycle [int];
  int last_number = -1;
  int verdicts_received = 0;
  bit res_holding = 0;
  logic [63:0] res_held;
  longint res_first_cycle = 0;
  int worst_latency = -1;
  bit measure_latency = 0;
  round_plan pairing_plans [$];

  // Take verdicts, and hold res_data steady while it waits; core_cycles here counts the edge that drove them
  always @(negedge clk_core) begin
    if (checks_armed && rst_core_n) begin
      if (res_valid === 1'b1) begin
        if (!res_holding) begin
          res_first_cycle = core_cycles;
          res_holding = 1;
        end else if (res_data !== res_held) begin
          fail($sformatf("res_data changed from 0x%016h to 0x%016h while res_ready was low", res_held, res_data));
        end
        res_held = res_data;
        if (res_ready) begin
          verdict_received(res_data, res_first_cycle);
          res_holding = 0;
        end
      end else begin
        if (res_holding) begin
          fail("res_valid fell before res_ready took the result");
        end
        if (res_valid !== 1'b0) begin
          fail("res_valid unknown");
        end
        res_holding = 0;
      end
    end else begin
      res_holding = 0;
    end
  end

  function automatic void verdict_received(logic [63:0] verdict, longint first_cycle);
    int number;
    number = int'(verdict[23:8]);
    verdicts_received++;
    note($sformatf("verdict %s", verdict_text(verdict)));
    if (^verdict === 1'bx) begin
      fail($sformatf("res_data has unknown bits: %h", verdict));
      return;
    end
    if (got_word.exists(number)) begin
      fail($sformatf("second verdict of round %0d", number));
      return;
    end
    if (number <= last_number) begin
      fail($sformatf("verdict of round %0d arrives after round %0d", number, last_number));
    end
    last_number = number;
    got_word[number] = verdict;
    got_first_cycle[number] = first_cycle;
    if (plans_by_number.exists(number)) begin
      round_plan plan;
      int latency;
      plan = plans_by_number[number];
      latency = -1;
      for (int c = 0; c < 4; c++) begin
        if (plan.latency_seen[c] && plan.present[3][c]) begin
          if (int'(first_cycle - plan.latency_mark[c]) > latency || latency < 0) begin
            latency = int'(first_cycle - plan.latency_mark[c]);
          end
        end
      end
      if (latency >= 0 && measure_latency) begin
        note($sformatf("round %0d verdict latency %0d core cycles", number, latency));
        if (latency > worst_latency) begin
          worst_latency = latency;
        end
      end
    end
    if (!expect_kind.exists(number)) begin
      fail($sformatf("verdict of round %0d that the bench did not expect: %s", number, verdict_text(verdict)));
      return;
    end
    compare_verdict(number);
  endfunction

  function automatic void compare_verdict(int number);
    case (expect_kind[number])
      EXPECT_VERDICT: begin
        if (got_word[number] !== expect_word[number]) begin
          fail($sformatf("round %0d verdict 0x%016h (%s), model 0x%016h (%s)", number, got_word[number],
                         verdict_text(got_word[number]), expect_word[number], verdict_text(expect_word[number])));
          if (plans_by_number.exists(number)) begin
            note(plans_by_number[number].describe());
          end
        end
      end
      EXPECT_NONE: begin
        fail($sformatf("round %0d must have no verdict, got %s", number, verdict_text(got_word[number])));
      end
      EXPECT_LOG_ONLY: begin
        fail($sformatf("round %0d verdict must be dropped from res_, got %s", number,
                       verdict_text(got_word[number])));
      end
      EXPECT_OWN: begin
        if (got_word[number] !== expect_word[number]) begin
          fail(pairing_text(number, "must get its own verdict"));
        end
      end
      EXPECT_LOSABLE: begin
        if (got_word[number] !== expect_word[number] && !missing_of_own(got_word[number], expect_word[number])) begin
          fail(pairing_text(number, "may be lost, but a verdict must be its own or MISSING"));
        end
      end
      default: begin
      end
    endcase
  endfunction

  // A lost round may still end MISSING, with the figures of its own segment 0 when that segment passed
  function automatic bit missing_of_own(logic [63:0] verdict, logic [63:0] own);
    if (verdict[3:0] != REASON_MISSING || verdict[23:8] != own[23:8]) begin
      return 0;
    end
    if (verdict[7:6] == 2'd0) begin
      return verdict[63:24] == '0;
    end
    return verdict[63:24] == own[63:24];
  endfunction

  // Verdict of one round's samples correlated with another round's signs, under the second round's number, from
  // the chains given
  function automatic logic [63:0] crossed_verdict(round_plan samples, round_plan signs, logic [3:0] chains);
    report_t reports [4][4];
    bit present [4][4];
    group_trace_t trace [4];
    bit issued;
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        logic [31:0] segment_cir [TAPS];
        correlate(samples.words[c], signs.signs, signs.len(), s, segment_cir);
        reports[s][c] = first_path(segment_cir, signs.params.nf_log2, signs.params.nf_factor,
                                   signs.params.peak_fraction);
        present[s][c] = chains[c];
      end
    end
    return check_round(reports, present, signs.params, cal_shadow, geo_shadow, 0, issued, trace);
  endfunction

  // Name the rule a verdict broke, and the rounds of the case whose samples with this round's signs give it.
  // A verdict whose segment 0 failed carries no figures of it, so more than one round can fit.
  function automatic string pairing_text(int number, string rule);
    string text;
    string sources;
    int found;
    text = $sformatf("round %0d %s (%s), got %s", number, rule, verdict_text(expect_word[number]),
                     verdict_text(got_word[number]));
    if (!plans_by_number.exists(number)) begin
      return text;
    end
    sources = "";
    found = 0;
    foreach (pairing_plans[k]) begin
      int other;
      other = int'(pairing_plans[k].params.number);
      if (other != number && pairing_plans[k].words_built &&
          crossed_verdict(pairing_plans[k], plans_by_number[number], 4'hF) === got_word[number]) begin
        sources = {sources, (found == 0) ? "" : " or ", $sformatf("%0d", other)};
        found++;
      end
    end
    if (found > 0) begin
      text = {text, $sformatf(", the model's verdict of the samples of round %s with the signs of round %0d", sources,
                              number)};
    end
    return text;
  endfunction

  function automatic void expect_verdict(int number, logic [63:0] verdict, int kind);
    expect_kind[number] = kind;
    expect_word[number] = verdict;
    if (got_word.exists(number)) begin
      compare_verdict(number);
    end
  endfunction

  // Expected log, in round order
  function automatic void expected_log(ref logic [63:0] entries[$]);
    entries.delete();
    foreach (expect_kind[number]) begin
      if (expect_kind[number] == EXPECT_VERDICT || expect_kind[number] == EXPECT_LOG_ONLY) begin
        entries.push_back(expect_word[number]);
      end else if ((expect_kind[number] == EXPECT_OWN || expect_kind[number] == EXPECT_LOSABLE) &&
                   got_word.exists(number)) begin
        entries.push_back(got_word[number]);
      end
    end
  endfunction

  // Every expected verdict has arrived, and none is left undecided
  function automatic void scoreboard_settle(string where);
    foreach (expect_kind[number]) begin
      if (expect_kind[number] == EXPECT_VERDICT && !got_word.exists(number)) begin
        fail($sformatf("%s: no verdict of round %0d (model %s)", where, number, verdict_text(expect_word[number])));
      end
      if (expect_kind[number] == EXPECT_LATER) begin
        fail($sformatf("%s: bench left round %0d undecided", where, number));
      end
    end
  endfunction

  // Forget every round after a core reset
  function automatic void scoreboard_clear();
    expect_kind.delete();
    expect_word.delete();
    got_word.delete();
    got_first_cycle.delete();
    plans_by_number.delete();
    last_number = -1;
  endfunction

  // ---------------------------------------------------------------- round helpers

  // Give a round its number, its registers and its signs, and predict it
  task automatic issue_round(round_plan plan, bit wait_intake);
    number_round(plan);
    queue_signs(plan, -1);
    if (wait_intake) begin
      wait_until_intake(plan);
    end
  endtask

  // Give a round its number and its registers, and predict it, without handing over its signs
  task automatic number_round(round_plan plan);
    plan.params.number = 16'(next_round_number);
    write_round_params(plan.params);
    next_round_number++;
    if (plan.words[0].size() == 0) begin
      plan.build_words(rng);
    end
    plan.predict(cal_shadow, geo_shadow);
    plans_by_number[int'(plan.params.number)] = plan;
    if (plan.intent_given && plan.verdict[3:0] != plan.intended_reason) begin
      fail($sformatf("bench: round %0d planned for %s, model gives %s", plan.params.number,
                     reason_name(plan.intended_reason), verdict_text(plan.verdict)));
      note(plan.describe());
    end
    expect_verdict(int'(plan.params.number), plan.verdict, plan.issued ? EXPECT_VERDICT : EXPECT_NONE);
  endtask

  task automatic wait_until_intake(round_plan plan);
    int cycles;
    cycles = 0;
    while (!plan.intake_seen) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 200000) begin
        fail($sformatf("intake of round %0d never opened", plan.params.number));
        return;
      end
    end
  endtask

  task automatic wait_signs_done(round_plan plan);
    int cycles;
    cycles = 0;
    while (!plan.signs_done) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 200000) begin
        fail($sformatf("signs of round %0d never taken", plan.params.number));
        return;
      end
    end
  endtask

  // Start a round at the rx ports once its signs are in
  task automatic launch(round_plan plan, int skew [4]);
    wait_signs_done(plan);
    repeat (40) @(posedge clk_core);
    @(negedge clk_rx);
    rx_append(plan, skew);
  endtask

  task automatic launch_aligned(round_plan plan);
    int skew [4];
    skew = '{0, 0, 0, 0};
    launch(plan, skew);
  endtask

  task automatic wait_rx_idle();
    while (!rx_idle()) begin
      @(posedge clk_rx);
    end
    repeat (2) @(posedge clk_rx);
  endtask

  task automatic wait_verdict(int number, int limit_cycles);
    int cycles;
    cycles = 0;
    while (!got_word.exists(number)) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("verdict of round %0d did not come within %0d cycles", number, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_trigger(round_plan plan);
    int cycles;
    cycles = 0;
    while (!plan.trigger_seen) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 400000) begin
        fail($sformatf("round %0d never reached word %0d", plan.params.number, plan.trigger_word));
        return;
      end
    end
  endtask

  // Read EVENT, compare, and clear what was read
  task automatic event_check(input logic [31:0] wanted, input string what);
    logic [31:0] value;
    apb_read(ADDR_EVENT, value);
    if (value !== wanted) begin
      fail($sformatf("%s: EVENT 0x%03h, expected 0x%03h", what, value, wanted));
    end
    if (value != 0) begin
      apb_write(ADDR_EVENT, value);
    end
  endtask

  // Read back CIR taps of the last completed round and compare with the model. CIR_ROUND counts completions,
  // not rounds, so it must show a completed round in every chain and read the same after the readback.
  task automatic cir_check(round_plan plan, int taps_per_segment);
    logic [31:0] value;
    logic [31:0] round_before;
    logic [31:0] round_after;
    apb_read(ADDR_CIR_ROUND, round_before);
    for (int c = 0; c < 4; c++) begin
      if (round_before[3 * c + 2] !== 1'b1) begin
        fail($sformatf("CIR_ROUND 0x%03h shows no completed round of chain %0d before the readback of round %0d",
                       round_before[11:0], c, plan.params.number));
      end
    end
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < taps_per_segment; k++) begin
          int tap;
          if (k < 3 && plan.reports[s][c].fp >= 1) begin
            tap = int'(plan.reports[s][c].fp) - 1 + k;
          end else begin
            tap = rng.below(TAPS);
          end
          apb_read(ADDR_CIR + 16'(c * 'h800 + s * 'h200 + 4 * tap), value);
          if (value !== plan.cir[c][s][tap]) begin
            fail($sformatf("CIR of round %0d chain %0d segment %0d tap %0d reads 0x%08h, model 0x%08h",
                           plan.params.number, c, s, tap, value, plan.cir[c][s][tap]));
          end
        end
      end
    end
    apb_read(ADDR_CIR_ROUND, round_after);
    if (round_after[11:0] !== round_before[11:0]) begin
      fail($sformatf("CIR_ROUND changed from 0x%03h to 0x%03h during the readback of round %0d", round_before[11:0],
                     round_after[11:0], plan.params.number));
    end
  endtask

  // Compare the log and the result registers with the verdicts expected since the last core reset
  task automatic log_check(input int first, input string what);
    logic [63:0] entries[$];
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] status;
    expected_log(entries);
    for (int i = first; i < entries.size(); i++) begin
      apb_read(ADDR_LOG + 16'(8 * i), low);
      apb_read(ADDR_LOG + 16'(8 * i + 4), high);
      if ({high, low} !== entries[i]) begin
        fail($sformatf("%s: LOG[%0d] 0x%016h, expected 0x%016h", what, i, {high, low}, entries[i]));
      end
    end
    apb_read(ADDR_STATUS, status);
    if (status[11:4] !== 8'(entries.size()) || status[20:12] !== 9'(entries.size())) begin
      fail($sformatf("%s: STATUS LOG_PTR %0d LOG_COUNT %0d, expected %0d", what, status[11:4], status[20:12],
                     entries.size()));
    end
    if (entries.size() > 0) begin
      apb_expect(ADDR_LAST_RESULT_LO, entries[entries.size() - 1][31:0], {what, ", LAST_RESULT_LO"});
      apb_expect(ADDR_LAST_RESULT_HI, entries[entries.size() - 1][63:32], {what, ", LAST_RESULT_HI"});
    end
  endtask

  // ---------------------------------------------------------------- resets

  // Hold the chosen resets low for a time, starting now
  task automatic pulse_resets(input bit core, input bit rx, input bit apb, input real length);
    if (core) begin
      rst_core_n = 0;
    end
    if (rx) begin
      rst_rx_n = 0;
    end
    if (apb) begin
      rst_apb_n = 0;
    end
    #(length);
    if (core) begin
      rst_core_n = 1;
    end
    if (rx) begin
      rst_rx_n = 1;
    end
    if (apb) begin
      rst_apb_n = 1;
    end
  endtask

  localparam real RESET_MIN = 125.0;

  // The bench's side of a core reset: its security engine and front end start over
  function automatic void after_core_reset();
    sign_queue.delete();
    rx_purge();
    shadows_to_reset();
    scoreboard_clear();
  endfunction

  // Registers, tables and enable for the run's rounds
  task automatic setup_run(bit tables, int len);
    wait_link_settled();
    if (tables) begin
      write_geometry();
      write_calibration(0, chain_offsets);
    end
    reg_write(ADDR_SEG_LEN, 32'(len));
    reg_write(ADDR_CTRL, 32'd1);
  endtask

  // ---------------------------------------------------------------- run helpers

  bit res_random = 0;

  // Toggle res_ready at random when asked
  initial begin
    forever begin
      @(posedge clk_core);
      #(SKEW);
      if (res_random) begin
        res_ready = (rng.below(3) != 0);
      end
    end
  end

  // A round without reflections, for short segments
  function automatic round_plan quiet_plan(int len);
    round_plan plan;
    plan = new_plan(len);
    plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 28.0, 0.6, 0, rng);
    return plan;
  endfunction

  // Issue rounds in order while a second thread starts each at the rx ports
  task automatic run_plans(round_plan plans[$], int limit_cycles);
    fork
      begin
        foreach (plans[i]) begin
          issue_round(plans[i], 1);
        end
      end
      begin
        foreach (plans[i]) begin
          launch_aligned(plans[i]);
        end
      end
    join
    foreach (plans[i]) begin
      if (plans[i].issued && expect_kind[int'(plans[i].params.number)] == EXPECT_VERDICT) begin
        wait_verdict(int'(plans[i].params.number), limit_cycles);
      end
    end
  endtask

  // Closing checks of a run
  task automatic finish_checks(input logic [31:0] events, input string what);
    wait_rx_idle();
    repeat (50) @(posedge clk_core);
    scoreboard_settle(what);
    event_check(events, what);
    log_check(0, what);
  endtask

  // Core cycles in which 512(L + 1) sample words arrive, and a margin. A strobe that comes later than this after
  // the last new strobe, with valid words between, is a new strobe again.
  function automatic int takeover_cycles(int len);
    return int'(real'(512 * (len + 1)) * rx_period / core_period) + 16;
  endfunction

  // Send the words queued so far, and wait until no strobe among them can be taken over
  task automatic wait_strobe_time(int len);
    wait_rx_idle();
    while (core_cycles < rx_strobe_cycle + takeover_cycles(len)) begin
      @(posedge clk_core);
    end
  endtask

  // Restart the core between cases: check the verdicts and the log so far, reset the core alone and enable
  // the intake again
  task automatic restart_core(input string what);
    scoreboard_settle(what);
    log_check(0, what);
    pulse_resets(1, 0, 0, RESET_MIN);
    after_core_reset();
    @(posedge clk_apb);
    wait_link_settled();
    reg_write(ADDR_CTRL, 32'd1);
    repeat (100) @(posedge clk_core);
  endtask

  // Begin a directed case with empty queues and idle chains, whatever the case before it left. FLUSH empties
  // the queues and ends each chain's claim, expiry and takeover, but leaves the round timers of the last strobe
  // running, so the case also waits 512(L + 1) words of the longest L. Only a core reset, or a later round,
  // closes a round that the checker still holds open.
  task automatic case_start(input string name);
    logic [31:0] value;
    bit losable;
    wait_rx_idle();
    while (sign_queue.size() > 0) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    reg_write(ADDR_CTRL, {30'd0, 1'b1, ctrl_enable});
    repeat (100) @(posedge clk_core);
    wait_strobe_time(longest_len);
    apb_read(ADDR_EVENT, value);
    if (value != 0) begin
      note($sformatf("EVENT 0x%03h cleared before case %s", value, name));
      apb_write(ADDR_EVENT, value);
    end

    // Reset the core when the checker holds a round open, which only a round that may be lost can leave
    apb_read(ADDR_STATUS, value);
    if (value[3]) begin
      losable = 0;
      foreach (expect_kind[number]) begin
        losable |= expect_kind[number] == EXPECT_LOSABLE && !got_word.exists(number);
      end
      if (!losable) begin
        fail($sformatf("a round is open in the checker before case %s, and every round without a verdict must have none",
                       name));
      end
      note($sformatf("core reset before case %s, which the checker's open round would reach", name));
      restart_core($sformatf("before case %s", name));
    end
    case_open(name);
  endtask

  // Wait for STATUS to show a round open in the checker
  task automatic wait_round_open(round_plan plan);
    logic [31:0] status;
    int tries;
    tries = 0;
    status = '0;
    while (!status[3]) begin
      apb_read(ADDR_STATUS, status);
      tries++;
      if (tries > 2000) begin
        fail($sformatf("STATUS never showed round %0d open", plan.params.number));
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------- workload

  task automatic run_workload();
    round_plan plans[$];
    int rounds;
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 2;
    end
    measure_latency = 1;
    setup_run(1, 64);
    for (int i = 0; i < rounds; i++) begin
      round_plan plan;
      plan = new_plan(64);
      plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 10.0, 2.0, 3, rng);
      plan.clip_per_mille = 2;
      plan.intend(REASON_ACCEPT);
      plans.push_back(plan);
    end

    // Rounds back to back, the first round's CIR read back while the next one runs
    fork
      run_plans(plans, 60000);
      begin
        wait_until_intake(plans[0]);
        wait_verdict(int'(plans[0].params.number), 400000);
        if (rounds > 1) begin
          note("CIR readback of the first round");
          cir_check(plans[0], 4);
        end
      end
    join
    note("CIR readback of the last round");
    cir_check(plans[rounds - 1], 4);
    finish_checks(32'd0, "workload");

    if (worst_latency < 0) begin
      fail("no verdict latency measured");
    end else begin
      if (worst_latency > 600) begin
        fail($sformatf("verdict latency %0d core cycles, the specification allows 600", worst_latency));
      end
      $display("FIGURE verdict_latency_cycles %0d", worst_latency);
    end
  endtask

  // ---------------------------------------------------------------- fullrate

  task automatic run_fullrate();
    round_plan plans[$];
    real words_per_cycle;
    setup_run(1, 64);
    for (int i = 0; i < 2; i++) begin
      round_plan plan;
      plan = new_plan(64);
      plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 10.0, 2.0, 2, rng);
      plan.intend(REASON_ACCEPT);
      plans.push_back(plan);
    end
    rx_round_words[0] = 0;
    rx_first_round_cycle = -1;
    run_plans(plans, 60000);
    finish_checks(32'd0, "fullrate");

    words_per_cycle = real'(rx_round_words[0]) / real'(rx_last_round_cycle - rx_first_round_cycle + 1);
    note($sformatf("chain 0 took %0d words in %0d core cycles", rx_round_words[0],
                   rx_last_round_cycle - rx_first_round_cycle + 1));
    if (errors == 0) begin
      $display("FIGURE words_per_cycle %0.4f", words_per_cycle);
    end
  endtask

  // ---------------------------------------------------------------- first path at the window edges

  task automatic run_fp_edges();
    round_plan plans[$];
    round_plan plan;
    setup_run(1, 2);

    // Chain 2 at tap 0
    plan = clean_plan(2);
    for (int s = 0; s < 4; s++) begin
      plan.first_tap[2][s] = 0;
    end
    plan.intend(REASON_EDGE);
    plans.push_back(plan);

    // Chain 3 at the last tap
    plan = clean_plan(2);
    for (int s = 0; s < 4; s++) begin
      plan.first_tap[3][s] = TAPS - 1;
      plan.extra[3][s].paths.delete();
    end
    plan.intend(REASON_EDGE);
    plans.push_back(plan);

    // Chain 1 without a path under a high floor factor, chain 3 at tap 0
    plan = new_plan(2);
    plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 28.0, 0.6, 0, rng);
    plan.params.nf_factor = 8'hF0;
    for (int s = 0; s < 4; s++) begin
      plan.pulse_off[1][s] = 1;
      plan.first_tap[3][s] = 0;
    end
    plan.intend(REASON_EDGE);
    plans.push_back(plan);

    // Chain 0 at the last tap in segment 2 only
    plan = clean_plan(2);
    plan.first_tap[0][2] = TAPS - 1;
    plan.extra[0][2].paths.delete();
    plan.intend(REASON_EDGE);
    plans.push_back(plan);

    // Early energy on one chain lifts its floor term over its peak under a high floor factor, so that only
    // that chain finds no path
    for (int c = 0; c < 4; c++) begin
      plan = clean_plan(2);
      plan.params.nf_log2 = 3'd2;
      plan.params.nf_factor = 8'hF0;
      for (int s = 0; s < 4; s++) begin
        for (int tap = 0; tap < 4; tap++) begin
          plan.extra[c][s].add_path(tap, plan.amplitude * 0.15, rng.uniform());
        end
      end
      plan.intend(REASON_EDGE);
      plans.push_back(plan);
    end

    // Clean round after them
    plan = clean_plan(2);
    plan.intend(REASON_ACCEPT);
    plans.push_back(plan);

    run_plans(plans, 20000);
    finish_checks(32'd0, "fp_edges");
  endtask

  // ---------------------------------------------------------------- first-path spread

  task automatic run_fp_spread();
    round_plan plans[$];
    round_plan plan;
    setup_run(1, 2);
    sign_bubbles = 1;
    vary_first_path = 1;

    // Chain 1 one tap later, with a reflection on its FP+1
    plan = clean_plan(2);
    for (int s = 0; s < 4; s++) begin
      int e;
      e = plan.first_tap[1][s];
      plan.first_tap[1][s] = e + 1;
      plan.extra[1][s].add_path(e + 2, plan.amplitude * 0.5, plan.first_turns[1][s] + 0.33);
    end
    plan.intend(REASON_ACCEPT);
    plans.push_back(plan);

    // Chain 1 two taps later
    plan = clean_plan(2);
    for (int s = 0; s < 4; s++) begin
      plan.first_tap[1][s] += 2;
    end
    plan.intend(REASON_FP_SPREAD);
    plans.push_back(plan);

    // Chain 2 one tap later in segment 3
    plan = clean_plan(2);
    plan.first_tap[2][3] += 1;
    plan.intend(REASON_ACCEPT);
    plans.push_back(plan);

    // Chain 3 two taps later in segment 1
    plan = clean_plan(2);
    plan.first_tap[3][1] += 2;
    plan.intend(REASON_FP_SPREAD);
    plans.push_back(plan);

    // Chain 0 one tap ahead of the others, with the floor over the most taps the window allows
    plan = clean_plan(2);
    plan.params.nf_log2 = 3'd6;
    for (int s = 0; s < 4; s++) begin
      plan.first_tap[0][s] -= 1;
    end
    plan.intend(REASON_ACCEPT);
    plans.push_back(plan);

    run_plans(plans, 20000);
    run_threshold_steps();
    finish_checks(32'd0, "fp_spread");
  endtask

  // ---------------------------------------------------------------- first paths on a threshold step

  // Threshold of one segment's CIR under a round's first-path settings
  function automatic int step_threshold(const ref logic [31:0] cir [TAPS], input round_params_t params);
    int shift;
    longint sum;
    longint peak;
    longint by_floor;
    longint by_peak;
    shift = int'(params.nf_log2);
    sum = 0;
    peak = 0;
    for (int d = 0; d < (1 << shift); d++) begin
      sum += longint'(magnitude(cir[d]));
    end
    for (int d = 0; d < TAPS; d++) begin
      if (longint'(magnitude(cir[d])) > peak) begin
        peak = longint'(magnitude(cir[d]));
      end
    end
    by_floor = ((sum >> shift) * longint'(params.nf_factor)) >> 4;
    by_peak = (peak * longint'(params.peak_fraction)) >> 8;
    return int'((by_floor > by_peak) ? by_floor : by_peak);
  endfunction

  // Set tap t to the magnitude |I| + |Q| = size, in a quadrant of its own
  function automatic void place_tap(tap_design placed, int c, int s, int t, int size);
    int value_i;
    int value_q;
    value_i = rng.range(size / 4, size - size / 4);
    value_q = size - value_i;
    placed.set_tap(c, s, t, (rng.below(2) == 0) ? value_i : -value_i, (rng.below(2) == 0) ? value_q : -value_q);
  endfunction

  // Round k of the threshold steps. In every chain and segment tap t-2 is two under the first path's
  // magnitude and the peak is at t+3, with nothing between. Round k puts tap t on the threshold when k is
  // even and one under it when k is odd, so that a threshold or a magnitude off by one moves the first
  // path by two or three taps. Rounds 0 to 7 take the threshold from the peak, rounds 8 to 11 from the
  // noise floor of tap 0, and each bit of the factor that applies is 0 in one round and 1 in another.
  function automatic round_plan step_plan(int k);
    logic [7:0] factors [4];
    round_plan plan;
    tap_design placed;
    bit on_step;
    bit by_floor;
    int t;
    int peak;
    int floor;
    int threshold;
    int size;
    factors = '{8'h6A, 8'h95, 8'h73, 8'h8C};
    on_step = (k % 2) == 0;
    by_floor = k >= 8;
    plan = new_plan(1);
    plan.params.tol_pair = 16'hFFFF;
    plan.params.tol_seg = 16'hFFFF;
    plan.params.tol_early = 16'hFFFF;
    peak = rng.range(200, 250);
    floor = rng.range(12, 16);
    if (by_floor) begin
      plan.params.nf_log2 = 3'd0;
      plan.params.nf_factor = factors[(k / 2) % 4];
      plan.params.peak_fraction = 8'h20;
      threshold = (floor * int'(plan.params.nf_factor)) >> 4;
    end else begin
      plan.params.nf_log2 = 3'd2;
      plan.params.nf_factor = 8'h10;
      plan.params.peak_fraction = factors[(k / 2) % 4];
      threshold = (peak * int'(plan.params.peak_fraction)) >> 8;
    end
    size = on_step ? threshold : threshold - 1;

    // Keep the set taps off multiples of 8, where tap 0's chips lie
    t = 8 * rng.range(2, 10) + 3 + (k / 2) % 2;
    placed = new();
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        place_tap(placed, c, s, t - 2, size - 1);
        place_tap(placed, c, s, t, size);
        place_tap(placed, c, s, t + 3, peak);
        if (by_floor) begin
          place_tap(placed, c, s, 0, floor);
        end
      end
    end

    // Draw signs until no side lobe of the set taps reaches the threshold ahead of them
    for (int tries = 0; tries < 20; tries++) begin
      bit fits;
      placed.build(plan);
      fits = 1;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++) begin
          logic [31:0] cir [TAPS];
          report_t report;
          correlate(plan.words[c], plan.signs, 1, s, cir);
          report = first_path(cir, plan.params.nf_log2, plan.params.nf_factor, plan.params.peak_fraction);
          if (step_threshold(cir, plan.params) != threshold || int'(magnitude(cir[t])) != size ||
              int'(report.fp) != (on_step ? t : t + 3) || report.code != CODE_OK) begin
            fits = 0;
          end
        end
      end
      if (fits) begin
        note($sformatf("threshold step %0d: first path %0d, tap %0d at %0d against a threshold of %0d from the %s",
                       k, on_step ? t : t + 3, t, size, threshold, by_floor ? "noise floor" : "peak"));
        plan.intend(REASON_ACCEPT);
        return plan;
      end
      plan.signs.delete();
      for (int w = 0; w < sign_words_per_round(1); w++) begin
        plan.signs.push_back(rng.next());
      end
    end
    fail($sformatf("bench: threshold step %0d found no signs that keep its taps on the step", k));
    return plan;
  endfunction

  // The sample stream stops between rounds after five idle words, so that the FIFO pointers rest at a new
  // place each time, six of them with Gray bit 2 set. Each round's last gap word also carries sts_start,
  // which inside a round is an ordinary word, so that a FIFO that hands it out again once the stream has
  // stopped starts a round that the bench does not expect.
  task automatic run_threshold_steps();
    round_plan plans[$];
    int skew [4];
    note("first paths on a threshold step, the sample stream stopping between rounds");
    for (int k = 0; k < 12; k++) begin
      plans.push_back(step_plan(k));
    end
    rx_idle_valid = 0;
    skew = '{5, 5, 5, 5};
    fork
      begin
        foreach (plans[i]) begin
          issue_round(plans[i], 1);
        end
      end
      begin
        foreach (plans[i]) begin
          wait_rx_idle();
          repeat (20) @(posedge clk_core);
          launch(plans[i], skew);
          for (int c = 0; c < 4; c++) begin
            rx_queue[c][rx_queue[c].size() - 1].start = 1;
          end
        end
      end
    join
    foreach (plans[i]) begin
      wait_verdict(int'(plans[i].params.number), 20000);
    end
    rx_idle_valid = 1;
  endtask

  // ---------------------------------------------------------------- angle mismatches and tolerance limits

  // Largest pair, early and segment differences of a round that passed every check
  function automatic void spread_of(round_plan plan, output int pair, output int early, output int segment);
    pair = 0;
    early = 0;
    segment = 0;
    for (int s = 0; s < 4; s++) begin
      int value;
      value = angle_distance(plan.trace[s].ang_az_e, plan.trace[s].ang_az2_e);
      pair = (value > pair) ? value : pair;
      value = angle_distance(plan.trace[s].ang_el_e, plan.trace[s].ang_el2_e);
      pair = (value > pair) ? value : pair;
      value = angle_distance(plan.trace[s].ang_az_early, plan.trace[s].ang_az_e);
      early = (value > early) ? value : early;
      value = angle_distance(plan.trace[s].ang_el_early, plan.trace[s].ang_el_e);
      early = (value > early) ? value : early;
      if (s > 0) begin
        value = angle_distance(plan.trace[s].ang_az_e, plan.trace[0].ang_az_e);
        segment = (value > segment) ? value : segment;
        value = angle_distance(plan.trace[s].ang_el_e, plan.trace[0].ang_el_e);
        segment = (value > segment) ? value : segment;
      end
    end
  endfunction

  task automatic run_mismatch();
    round_plan plans[$];
    round_plan plan;
    round_plan base;
    int pair;
    int early;
    int segment;
    setup_run(1, 2);
    rx_idle_valid = 0;
    vary_first_path = 1;

    // Chain 3 turned against the geometry
    plan = clean_plan(2);
    for (int s = 0; s < 4; s++) begin
      plan.first_turns[3][s] += 0.2;
    end
    plan.intend(REASON_PAIR);
    plans.push_back(plan);

    // Tap before the strongest turned on chain 0
    plan = clean_plan(2);
    plan.set_phases(0, 0.125);
    plan.early_turns[0][0] = 0.15;
    plan.intend(REASON_EARLY);
    plans.push_back(plan);

    // Source moved in segment 2
    plan = clean_plan(2);
    plan.azimuth_step[2] += 25;
    plan.set_phases(2, rng.uniform());
    plan.intend(REASON_SEGMENT);
    plans.push_back(plan);

    // Chain 3 turned in segment 3 only
    plan = clean_plan(2);
    plan.first_turns[3][3] += 0.2;
    plan.intend(REASON_PAIR);
    plans.push_back(plan);

    // One set of samples with small pair, early and segment differences
    base = clean_plan(2);
    base.azimuth_step[1] += 1;
    base.set_phases(1, rng.uniform());
    for (int s = 0; s < 4; s++) begin
      base.first_turns[3][s] += 24.0 / 4096.0;
      base.early_turns[0][s] = 24.0 / 4096.0;
    end
    base.build_words(rng);
    base.params.tol_pair = 16'hFFFF;
    base.params.tol_early = 16'hFFFF;
    base.params.tol_seg = 16'hFFFF;
    base.predict(cal_shadow, geo_shadow);
    spread_of(base, pair, early, segment);
    note($sformatf("tolerance rounds: pair %0d early %0d segment %0d", pair, early, segment));
    if (pair < 1 || early < 1 || segment < 1 || base.verdict[3:0] != REASON_ACCEPT) begin
      fail($sformatf("bench: tolerance rounds need differences of at least 1, model %s", verdict_text(base.verdict)));
    end

    // Each tolerance at the difference passes, one below it fails, each failure at every round tag
    for (int k = 0; k < 13; k++) begin
      plan = new_plan(2);
      plan.copy_samples(base);
      plan.params.tol_pair = 16'(pair);
      plan.params.tol_early = 16'(early);
      plan.params.tol_seg = 16'(segment);
      case ((k == 0) ? 0 : 1 + (k - 1) % 3)
        0: plan.intend(REASON_ACCEPT);
        1: begin
          plan.params.tol_pair = 16'(pair - 1);
          plan.intend(REASON_PAIR);
        end
        2: begin
          plan.params.tol_early = 16'(early - 1);
          plan.intend(REASON_EARLY);
        end
        default: begin
          plan.params.tol_seg = 16'(segment - 1);
          plan.intend(REASON_SEGMENT);
        end
      endcase
      plans.push_back(plan);
    end

    run_plans(plans, 20000);
    phase_bins_round();
    finish_checks(32'd0, "mismatch");
  endtask

  // ---------------------------------------------------------------- phase on the edges of the geometry's bins

  // Tap values at which a CORDIC that shifts y by the wrong amount in its steps 8 to 13 is off by 3 units of
  // phase, +3 at (3, 309) and -3 at (310, 2), and taps of the same phases that such a CORDIC gets right.
  // tests/faults/cordic_shift_taps.py lists them.
  localparam int PHASE_TAP = 45;
  localparam int PHASE_SELECT = 12;
  localparam int PHASE_I [2] = '{3, 310};
  localparam int PHASE_Q [2] = '{309, 2};
  localparam int STEADY_I [2] = '{4, 309};
  localparam int STEADY_Q [2] = '{309, 3};
  localparam int PHASE_UNITS [2] = '{1014, 10};

  // Every chain has the same phase at tap e, so that each pair's difference is its calibration entry
  // negated. The entries put pair 0 on the lowest and pair 1 on the highest unit of azimuth bin 37, and pair
  // 3 on the lowest and pair 2 on the highest unit of elevation bin 200. With TOL_PAIR at 0, a phase error of
  // 1 to 15 units at tap e, either way, then moves one pair of a compared couple into the next bin, unless
  // all four chains make the same error. Chains 2 and 3 take the steady taps in segments 2 and 3, so that
  // an error of every chain's CORDIC shows there as an error of chains 0 and 1 alone.
  localparam int PHASE_DIFFERENCE [4] = '{16 * 37, 16 * 37 + 15, 16 * 200 + 15, 16 * 200};

  function automatic round_plan phase_plan();
    round_plan plan;
    tap_design placed;
    plan = new_plan(1);
    plan.params.cal_sel = 6'(PHASE_SELECT);
    plan.params.tol_pair = 16'd0;
    plan.params.tol_seg = 16'd0;
    plan.params.tol_early = 16'd0;
    plan.params.nf_log2 = 3'd2;
    plan.params.nf_factor = 8'h10;
    plan.params.peak_fraction = 8'h80;

    // Segments 0 and 2 take the first phase at tap e, segments 1 and 3 the second
    placed = new();
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        placed.set_tap(c, s, PHASE_TAP - 2, -60, 41);
        placed.set_tap(c, s, PHASE_TAP - 1, 70, -52);
        if (s >= 2 && c >= 2) begin
          placed.set_tap(c, s, PHASE_TAP, STEADY_I[s % 2], STEADY_Q[s % 2]);
        end else begin
          placed.set_tap(c, s, PHASE_TAP, PHASE_I[s % 2], PHASE_Q[s % 2]);
        end
        placed.set_tap(c, s, PHASE_TAP + 1, -150, -120);
      end
    end

    // Draw signs until no side lobe reaches the threshold ahead of tap e
    for (int tries = 0; tries < 20; tries++) begin
      bit fits;
      placed.build(plan);
      fits = 1;
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++) begin
          logic [31:0] cir [TAPS];
          report_t report;
          correlate(plan.words[c], plan.signs, 1, s, cir);
          report = first_path(cir, plan.params.nf_log2, plan.params.nf_factor, plan.params.peak_fraction);
          if (report.code != CODE_OK || int'(report.fp) != PHASE_TAP) begin
            fits = 0;
          end else if (int'(report.phase_0) != PHASE_UNITS[s % 2]) begin
            fail($sformatf("bench: model phase %0d at tap e of chain %0d segment %0d, typed %0d", report.phase_0,
                           c, s, PHASE_UNITS[s % 2]));
          end
        end
      end
      if (fits) begin
        plan.intend(REASON_ACCEPT);
        return plan;
      end
      plan.signs.delete();
      for (int w = 0; w < sign_words_per_round(1); w++) begin
        plan.signs.push_back(rng.next());
      end
    end
    fail("bench: no signs keep the first path of the phase round at its tap");
    return plan;
  endfunction

  // The model must fail the round when the phase of tap e moves in some chains of a segment but not in all
  function automatic void phase_plan_sensitive(round_plan plan);
    int moves [4];
    moves = '{-3, -1, 1, 3};
    for (int s = 0; s < 4; s++) begin
      for (int chains = 1; chains < 15; chains++) begin
        foreach (moves[m]) begin
          report_t moved [4][4];
          bit present [4][4];
          group_trace_t trace [4];
          logic [63:0] verdict;
          bit issued;
          moved = plan.reports;
          present = plan.present;
          for (int c = 0; c < 4; c++) begin
            if (chains[c]) begin
              moved[s][c].phase_0 = moved[s][c].phase_0 + 12'(moves[m]);
            end
          end
          verdict = check_round(moved, present, plan.params, cal_shadow, geo_shadow, 0, issued, trace);
          if (verdict[3:0] != REASON_PAIR) begin
            fail($sformatf("bench: phase round gives %s with chains 0x%h of segment %0d moved by %0d",
                           verdict_text(verdict), chains[3:0], s, moves[m]));
          end
        end
      end
    end
  endfunction

  // One round at segment length 1 whose verdict turns on the last unit of every phase at tap e
  task automatic phase_bins_round();
    round_plan plan;
    round_plan plans[$];
    note("phase round: tap e at the edges of the geometry's bins");
    for (int p = 0; p < 4; p++) begin
      cal_write(4 * PHASE_SELECT + p, {20'(rng.next()), 12'(-PHASE_DIFFERENCE[p])});
    end
    plan = phase_plan();
    plan.predict(cal_shadow, geo_shadow);
    phase_plan_sensitive(plan);
    plans.push_back(plan);
    run_plans(plans, 20000);
  endtask

  task automatic run_phase_bins();
    setup_run(1, 1);
    phase_bins_round();
    finish_checks(32'd0, "phase_bins");
  endtask

  // ---------------------------------------------------------------- sign flow: late signs, missed strobe, flush

  // Move the strobes past the arrival of the round-start mark, one core cycle per trial, with the strobe of
  // one chain two rx cycles ahead of the others; gives the first trial at which that chain alone missed it
  task automatic sweep_missed_strobe(input int early, input int first_trial, output int mixed_trial);
    bit mixed_seen;
    int after_mixed;
    mixed_seen = 0;
    after_mixed = 0;
    mixed_trial = first_trial;
    for (int trial = first_trial; trial < first_trial + 40 && after_mixed < 2; trial++) begin
      round_plan plan;
      logic [31:0] events;
      int skew [4];
      real wait_ns;
      string outcome;

      plan = quiet_plan(1);
      write_round_params(plan.params);
      plan.params.number = 16'(next_round_number);
      next_round_number++;
      plan.build_words(rng);
      plan.predict(cal_shadow, geo_shadow);
      plans_by_number[int'(plan.params.number)] = plan;
      expect_verdict(int'(plan.params.number), '0, EXPECT_LATER);

      // Signs now, strobe of the early chain about 6 + trial cycles later, the others two rx cycles after it
      @(posedge clk_core);
      queue_signs(plan, -1);
      wait_ns = real'(6 + trial) * core_period - 2.0 * rx_period;
      if (wait_ns > 0.0) begin
        #(wait_ns);
      end
      @(negedge clk_rx);
      skew = '{2, 2, 2, 2};
      skew[early] = 0;
      rx_append(plan, skew);

      // Learn which chains missed the strobe
      repeat (150) @(posedge clk_core);
      apb_read(ADDR_EVENT, events);
      if (events[31:4] != 0) begin
        fail($sformatf("missed-strobe trial %0d: EVENT 0x%03h shows more than missed strobes", trial, events));
      end
      if (events != 0) begin
        apb_write(ADDR_EVENT, events);
      end
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 4; s++) begin
          plan.present[s][c] = !events[c];
        end
      end
      plan.repredict(cal_shadow, geo_shadow);
      expect_verdict(int'(plan.params.number), plan.verdict, plan.issued ? EXPECT_VERDICT : EXPECT_NONE);
      outcome = $sformatf("missed 0b%04b", events[3:0]);
      if (events[3:0] == 4'(1 << early)) begin
        if (!mixed_seen) begin
          mixed_trial = trial;
        end
        mixed_seen = 1;
        outcome = {outcome, $sformatf(", only chain %0d lost the round", early)};
      end else if (events[3:0] == 4'b0000 && mixed_seen) begin
        after_mixed++;
        if (plan.verdict[3:0] != REASON_ACCEPT) begin
          fail($sformatf("bench: round %0d after the missed strobe is not a clean round: %s", plan.params.number,
                         verdict_text(plan.verdict)));
        end
      end
      note($sformatf("missed-strobe trial %0d round %0d: %s", trial, plan.params.number, outcome));

      // Let the round run out, or stop the front end when no chain took it. The next trial's strobe must come
      // a round time after this one, or it would take this strobe's round over.
      if (events[3:0] == 4'b1111) begin
        rx_purge();
        wait_strobe_time(1);
      end else begin
        wait_rx_idle();
        if (plan.issued) begin
          wait_verdict(int'(plan.params.number), 5000);
        end
      end
    end
    if (!mixed_seen) begin
      fail($sformatf("no trial had chain %0d alone miss its strobe", early));
    end
    if (after_mixed < 1) begin
      fail("no clean round followed the missed strobe");
    end
  endtask

  // Open a round with one sign word and flush it, so that its number is used up
  task automatic burn_round_number();
    round_plan plan;
    plan = clean_plan(1);
    write_round_params(plan.params);
    plan.params.number = 16'(next_round_number);
    next_round_number++;
    expect_verdict(int'(plan.params.number), '0, EXPECT_NONE);
    queue_signs(plan, 1);
    while (sign_queue.size() > 0) begin
      @(posedge clk_core);
    end
    repeat (10) @(posedge clk_core);
    reg_write(ADDR_CTRL, 32'd3);
  endtask

  // ---------------------------------------------------------------- FLUSH in the strobe cycle

  // Strobe offset of the first trial, in rx words after the FLUSH write's first APB edge, about two words
  // ahead of the first trial in which the flush falls between the strobes of two chains
  localparam int FLUSH_STROBE_FIRST = 8;

  // One trial. Round V's mark is at every queue head when FLUSH is written, and V's strobes reach chains 0
  // to 3 on consecutive rx words, offset words after the write's first APB edge. A chain that pops its
  // strobe before the flush starts V and aborts it. One that pops it with the flush or after misses V and
  // sets a claim. V's signs then come late, as round L, which the claim consumes. Each strobe that follows
  // comes a round time after V's, so that it does not take V's strobe over.
  task automatic flush_strobe_trial(input int offset, output logic [3:0] aborted, output logic [3:0] missed);
    round_plan victim;
    round_plan late;
    round_plan next;
    logic [31:0] events;
    int skew [4];

    // Put the mark of V at every queue head
    wait_rx_idle();
    wait_strobe_time(1);
    victim = quiet_plan(1);
    write_round_params(victim.params);
    victim.params.number = 16'(next_round_number);
    next_round_number++;
    victim.build_words(rng);
    expect_verdict(int'(victim.params.number), '0, EXPECT_NONE);
    queue_signs(victim, -1);
    wait_signs_done(victim);
    repeat (20) @(posedge clk_core);

    // Write FLUSH and send the strobes around its arrival
    skew = '{0, 1, 2, 3};
    fork
      reg_write(ADDR_CTRL, 32'd3);
      begin
        @(posedge clk_apb);
        repeat (offset) @(negedge clk_rx);
        rx_append(victim, skew);
      end
    join
    repeat (40) @(posedge clk_core);
    rx_purge();
    repeat (40) @(posedge clk_core);
    apb_read(ADDR_EVENT, events);
    aborted = events[7:4];
    missed = events[3:0];
    if (events[31:8] != 0 || (aborted | missed) != 4'hF || (aborted & missed) != 0) begin
      fail($sformatf("flush trial at %0d words: EVENT 0x%03h, expected one ABORT or MISSED bit per chain", offset,
                     events));
    end
    if (events != 0) begin
      apb_write(ADDR_EVENT, events);
    end
    note($sformatf("flush trial at %0d words: chains 0b%04b aborted round %0d, chains 0b%04b missed its strobe",
                   offset, aborted, victim.params.number, missed));

    // Send the signs of V again, as round L
    late = quiet_plan(1);
    late.signs = victim.signs;
    issue_round(late, 1);
    expect_verdict(int'(late.params.number), '0, EXPECT_NONE);
    wait_signs_done(late);
    wait_strobe_time(1);

    // Every chain missed V, so every chain dropped L and takes N
    if (aborted == 4'b0000) begin
      next = quiet_plan(1);
      next.intend(REASON_ACCEPT);
      issue_round(next, 1);
      launch_aligned(next);
      wait_verdict(int'(next.params.number), 20000);
      wait_rx_idle();
      repeat (100) @(posedge clk_core);
      event_check(32'd0, $sformatf("round %0d after the late signs", next.params.number));
      return;
    end

    // Chains that aborted V hold L at their heads and take a stray strobe, and the others miss it. FLUSH
    // then ends the round that the stray strobe started.
    rx_stray_strobe(2);
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    reg_write(ADDR_CTRL, 32'd3);
    repeat (100) @(posedge clk_core);
    event_check({24'd0, aborted, missed}, $sformatf("stray strobe after the late signs of round %0d",
                                                    victim.params.number));
  endtask

  // Move the strobes one rx word later in each trial, from trials in which chains abort V to the first in
  // which every chain misses it. A trial between them has the flush between the strobes of two chains,
  // and the first chain to miss V then pops its strobe in the flush cycle or in the cycle after.
  task automatic run_flush_strobe_case();
    logic [3:0] aborted;
    logic [3:0] missed;
    int offset;
    bit abort_seen;
    bit split_seen;
    bit clear_seen;
    case_start("f1_flush_strobe");
    offset = FLUSH_STROBE_FIRST;
    abort_seen = 0;
    split_seen = 0;
    clear_seen = 0;
    for (int trial = 0; trial < 12 && !clear_seen; trial++) begin
      flush_strobe_trial(offset, aborted, missed);
      if (aborted != 4'b0000) begin
        abort_seen = 1;
        split_seen |= missed != 4'b0000;
        offset++;
      end else if (abort_seen) begin
        clear_seen = 1;
      end else begin
        offset -= 4;
      end
    end
    if (!split_seen) begin
      fail("bench: no flush trial had the flush between the strobes of two chains");
    end
    if (!clear_seen) begin
      fail("bench: no flush trial had every strobe at or after the flush");
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- FLUSH swept across the strobes

  // Strobe offset of the first trial, in rx words after the FLUSH write's first APB edge, and the trials of
  // one sweep. The flush reaches the chains near offset 10.
  localparam int FLUSH_SWEEP_FIRST = 5;
  localparam int FLUSH_SWEEP_TRIALS = 12;

  realtime rx_rise_time = 0.0;
  always @(posedge clk_rx) rx_rise_time = $realtime;

  // Wait for a rising APB edge that follows a rising rx edge by phase_ns to phase_ns + 0.8 ns. The rx
  // phase at APB edges moves by 0.8 ns per APB cycle, so every trial of a sweep starts at the same phase
  // and the strobes move by one rx word from trial to trial.
  task automatic align_rx_phase(real phase_ns);
    real phase;
    for (int tries = 0; tries < 40; tries++) begin
      @(posedge clk_apb);
      #(0.1);
      phase = $realtime - 0.1 - rx_rise_time;
      if (phase >= phase_ns && phase < phase_ns + 0.8) begin
        return;
      end
    end
    fail($sformatf("bench: no APB edge %0.1f ns after an rx edge", phase_ns));
  endtask

  function automatic void rx_word(int c, bit valid, bit start);
    rx_item_t item;
    item.data = {rng.next(), 16'(rng.next())};
    item.valid = valid;
    item.start = start;
    item.marker = 0;
    rx_queue[c].push_back(item);
  endfunction

  // Send a round's signs that no chain completes, without rx words or a model of its own
  task automatic signs_only_round(output round_plan plan);
    plan = quiet_plan(1);
    write_round_params(plan.params);
    plan.params.number = 16'(next_round_number);
    next_round_number++;
    expect_verdict(int'(plan.params.number), '0, EXPECT_NONE);
    queue_signs(plan, -1);
    wait_signs_done(plan);
  endtask

  // One trial. Chains dry[k] start round P, lose a word, abort, and run their queues empty while chains
  // holding[k] keep P's mark at their heads and the streamer at its threshold. Pair k then gets its strobes on
  // one rx word, 2k words after pair 0, since a strobe moves by one or two core cycles against the flush from one
  // trial to the next. A holding chain shows the side of the flush: it starts P and aborts when
  // it pops the strobe before the flush cycle, and misses P in that cycle or after. Its dry partner misses the
  // strobe either way, and must end with a claim exactly when the holding chain missed P. Every strobe comes a
  // round time after the chain's last one, so that none takes another over.
  //
  // With stray set, the dry chains instead take a stray strobe before P's signs come, so that their claim
  // consumes P, and the flush comes within the round time of that strobe. A dry chain's strobe popped before the
  // flush cycle takes the stray strobe over and sets no claim. One popped in the flush cycle or later is a new
  // strobe, which misses and claims, so the dry chain again ends on its holding chain's side.
  task automatic flush_sweep_trial(input int offset, input real phase_ns, input int holding [2], input int dry [2],
                                   output logic [1:0] after, input bit stray);
    round_plan held;
    round_plan probe;
    logic [31:0] events;
    logic [31:0] wanted;
    logic [3:0] claimed;
    logic [3:0] side;

    // Set claims on the dry chains with a stray strobe
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    wait_strobe_time(1);
    if (stray) begin
      @(negedge clk_rx);
      foreach (dry[k]) begin
        rx_word(dry[k], 1, 0);
        rx_word(dry[k], 1, 1);
      end
      wait_rx_idle();
      repeat (100) @(posedge clk_core);
      event_check(32'(1 << dry[0] | 1 << dry[1]), "stray strobes before the flush");
    end

    // Put the mark of P at every queue head
    signs_only_round(held);
    repeat (20) @(posedge clk_core);

    // Start P on the dry chains, which abort at the word after the hole
    if (!stray) begin
      @(negedge clk_rx);
      foreach (dry[k]) begin
        rx_word(dry[k], 1, 1);
        repeat (6) rx_word(dry[k], 1, 0);
        rx_word(dry[k], 0, 0);
      end
      wait_strobe_time(1);
    end

    // Write FLUSH and send the strobes around its arrival
    align_rx_phase(phase_ns);
    fork
      reg_write(ADDR_CTRL, 32'd3);
      begin
        @(posedge clk_apb);
        repeat (offset) @(negedge clk_rx);
        foreach (holding[k]) begin
          repeat (2 * k) begin
            rx_word(holding[k], 1, 0);
            rx_word(dry[k], 1, 0);
          end
          rx_word(holding[k], 1, 1);
          rx_word(dry[k], 1, 1);
        end
      end
    join
    repeat (80) @(posedge clk_core);

    // Learn each holding chain's side from its ABORT or MISSED bit. Every dry chain missed, and aborted P unless
    // it took the stray strobe.
    apb_read(ADDR_EVENT, events);
    wanted = '0;
    foreach (holding[k]) begin
      after[k] = events[holding[k]];
      side[holding[k]] = after[k];
      side[dry[k]] = after[k];
      wanted[holding[k] + (after[k] ? 0 : 4)] = 1;
      wanted[dry[k]] = 1;
      wanted[dry[k] + 4] = !stray;
    end
    if (events !== wanted) begin
      fail($sformatf("flush sweep at %0d words: EVENT 0x%03h, expected 0x%03h", offset, events, wanted));
    end
    if (events != 0) begin
      apb_write(ADDR_EVENT, events);
    end

    // Send another round's signs. A chain with a claim drops them, and the others hold their mark, take a stray
    // strobe, and abort at the next FLUSH.
    signs_only_round(probe);
    wait_strobe_time(1);
    rx_stray_strobe(2);
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    reg_write(ADDR_CTRL, 32'd3);
    repeat (100) @(posedge clk_core);
    apb_read(ADDR_EVENT, events);
    claimed = events[3:0];
    if (events[31:8] != 0 || events[7:4] != ~claimed) begin
      fail($sformatf("flush sweep at %0d words: EVENT 0x%03h after the stray strobe, expected one ABORT or MISSED bit per chain",
                     offset, events));
    end
    if (events != 0) begin
      apb_write(ADDR_EVENT, events);
    end
    if (claimed != side) begin
      fail($sformatf("flush sweep at %0d words: claims 0b%04b, expected 0b%04b from the side of each pair's strobe",
                     offset, claimed, side));
    end
    note($sformatf("flush sweep at %0d words: pairs %0d%0d and %0d%0d %s and %s the flush, claims 0b%04b",
                   offset, holding[0], dry[0], holding[1], dry[1], after[0] ? "at or after" : "before",
                   after[1] ? "at or after" : "before", claimed));
  endtask

  // Move the strobes one rx word later in each trial, from every strobe before the flush to every strobe at or
  // after it, with each chain holding P in one sweep and running dry in the other
  task automatic run_flush_sweep_case();
    int holding [2];
    int dry [2];
    real phase_ns;
    logic [1:0] after;
    int first_after [2];
    bit split_seen;
    case_start("f1_flush_sweep");
    split_seen = 0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      if (sweep == 0) begin
        holding = '{0, 2};
        dry = '{1, 3};
        phase_ns = 1.0;
      end else begin
        holding = '{3, 1};
        dry = '{2, 0};
        phase_ns = 5.0;
      end
      first_after = '{-1, -1};
      for (int trial = 0; trial < FLUSH_SWEEP_TRIALS; trial++) begin
        flush_sweep_trial(FLUSH_SWEEP_FIRST + trial, phase_ns, holding, dry, after, 0);
        for (int k = 0; k < 2; k++) begin
          if (after[k] && first_after[k] < 0) begin
            first_after[k] = trial;
          end else if (!after[k] && first_after[k] >= 0) begin
            fail($sformatf("flush sweep: pair %0d before the flush at %0d words, after it at fewer", k,
                           FLUSH_SWEEP_FIRST + trial));
          end
        end
        split_seen |= after == 2'b10;
        if (after == 2'b01) begin
          fail($sformatf("flush sweep at %0d words: the later pair's strobe came before the flush and the earlier one's after it",
                         FLUSH_SWEEP_FIRST + trial));
        end
      end
      if (first_after[1] < 3 || first_after[0] < 0 || first_after[0] > FLUSH_SWEEP_TRIALS - 4) begin
        fail($sformatf("bench: sweep %0d does not run from three trials before the strobes to three after them (first trials after the flush %0d and %0d)",
                       sweep, first_after[0], first_after[1]));
      end
    end
    if (!split_seen) begin
      fail("bench: no flush sweep trial had the flush between the strobes of the two pairs");
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- aborts in the last gap words

  // Rounds at L = 1 back to back, in which some chains lose one of the last gap words of segment 3, so that
  // the next word aborts the round. The dump of segment 3 has already cleared the array, so no clearing
  // dump follows, and the next round's strobe, one to three words after the abort, is taken.
  task automatic run_abort_last_gap_case();
    int holes [3];
    logic [3:0] aborting [3];
    round_plan plans [$];
    logic [31:0] readback_before;
    logic [31:0] readback_after;
    holes = '{2, 3, 4};
    aborting = '{4'b1111, 4'b0010, 4'b0101};
    case_start("f4_abort_last_gap");
    for (int k = 0; k < 4; k++) begin
      plans.push_back(quiet_plan(1));
      if (k < 3) begin
        for (int c = 0; c < 4; c++) begin
          plans[k].present[3][c] = !aborting[k][c];
        end
        plans[k].intend(REASON_MISSING);
      end else begin
        plans[k].intend(REASON_ACCEPT);
      end
    end
    plans[0].trigger_word = round_words(1) - 1;
    wait_rx_idle();
    repeat (400) @(posedge clk_core);
    apb_read(ADDR_CIR_ROUND, readback_before);
    fork
      begin
        foreach (plans[k]) begin
          issue_round(plans[k], 1);
        end
      end
      begin
        foreach (plans[k]) begin
          launch_aligned(plans[k]);
          if (k < 3) begin
            note($sformatf("round %0d: chains 0b%04b lose gap word %0d of segment 3 and abort %0d word%s %s",
                           plans[k].params.number, aborting[k], 128 - holes[k], holes[k] - 1,
                           (holes[k] == 2) ? "" : "s", "ahead of the next strobe"));
            for (int c = 0; c < 4; c++) begin
              if (aborting[k][c]) begin
                rx_queue[c][rx_queue[c].size() - plans[k].words[c].size() + round_words(1) - holes[k]].valid = 0;
              end
            end
          end
        end
      end
      begin
        // The round that every chain aborted leaves the readback on the round before
        wait_trigger(plans[0]);
        repeat (20) @(posedge clk_core);
        apb_read(ADDR_CIR_ROUND, readback_after);
        if (readback_after[11:0] !== readback_before[11:0]) begin
          fail($sformatf("CIR_ROUND 0x%03h after round %0d aborted in its last gap words, 0x%03h before it",
                         readback_after[11:0], plans[0].params.number, readback_before[11:0]));
        end
      end
    join
    foreach (plans[k]) begin
      wait_verdict(int'(plans[k].params.number), 20000);
    end
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    event_check(32'h0F0, "aborts in the last gap words");
    case_close();
  endtask

  // ---------------------------------------------------------------- late signs of a missed round

  // Core cycles from the intake taking a round's last sign word to the round's mark at the queue heads, with
  // the streamer idle, and from a strobe word at the rx ports to its pop, which the crossing leaves uncertain
  // by a cycle
  localparam int SIGNS_TO_MARK = 9;
  localparam int STROBE_POP_EARLY = 4;
  localparam int STROBE_POP_LATE = 5;

  // Cycles from one round's mark at the heads to the next one's while every chain drops, beyond 256L
  localparam int NEXT_MARK_EXTRA = 1;

  // What a chain loses after missing round M because M's signs come late
  localparam int LATE_KEEPS_NEXT = 0;
  localparam int LATE_LOSES_NEXT = 1;
  localparam int LATE_ONE_BEHIND = 2;

  function automatic string late_name(int outcome);
    case (outcome)
      LATE_KEEPS_NEXT: return "loses M";
      LATE_LOSES_NEXT: return "loses M and N";
      default: return "one round behind";
    endcase
  endfunction

  // Outcome from the lead of M's mark at the head over N's strobe pop, in core cycles. M's claim consumes the
  // mark only up to the pop of M's last word, which comes one or two cycles ahead of N's strobe, since the
  // sample clock is the slower one. Later, N's strobe finds M's mark or claims it, and the chain runs a round
  // behind.
  function automatic int late_outcome(int lead, int len, int last_word_ahead);
    if (lead < last_word_ahead) begin
      return LATE_ONE_BEHIND;
    end
    if (lead < 256 * len + NEXT_MARK_EXTRA) begin
      return LATE_LOSES_NEXT;
    end
    return LATE_KEEPS_NEXT;
  endfunction

  // Words of no round, with a strobe word after lead words
  function automatic void rx_noise_round(int c, int lead, int count, int plan_id);
    for (int w = 0; w < count; w++) begin
      rx_item_t item;
      item.data = {rng.next(), 16'(rng.next())};
      item.valid = 1;
      item.start = (w == lead);
      item.marker = (w == lead) ? ((plan_id << 8) | (MARK_STROBE << 4)) : 0;
      rx_queue[c].push_back(item);
    end
  endfunction

  // Lead of a round's mark at the heads over each chain's pop of a strobe, as far as the ports tell it
  function automatic void mark_lead(round_plan marked, round_plan strobed, output int low [4], output int high [4]);
    longint mark_cycle;
    mark_cycle = signs_done_cycle[marked.id] + SIGNS_TO_MARK;
    for (int c = 0; c < 4; c++) begin
      low[c] = int'(strobed.strobe_cycle[c] + STROBE_POP_EARLY - mark_cycle);
      high[c] = int'(strobed.strobe_cycle[c] + STROBE_POP_LATE - mark_cycle);
    end
  endfunction

  // One trial. Every chain misses the strobe of round M, whose signs come delay cycles after it. Round N
  // follows M back to back at the rx ports, with its signs behind M's, and a probe strobe follows N and loses
  // its eighth word. A chain that kept N's mark for the probe starts on it and aborts, and the others miss it.
  // A chain that runs a round behind either starts M on N's strobe, when M's mark has just come, or misses N's
  // strobe and claims M.
  task automatic late_signs_trial(input int len, input int delay, output int outcome [4], output int lead_low [4],
                                  output int lead_high [4]);
    round_plan missed;
    round_plan next;
    logic [31:0] events;
    logic [3:0] missed_next;
    logic [3:0] started_missed;
    int skew [4];

    // Number M and N, and plan N as a clean round
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    wait_strobe_time(longest_len);
    missed = quiet_plan(len);
    write_round_params(missed.params);
    missed.params.number = 16'(next_round_number);
    next_round_number++;
    plans_by_number[int'(missed.params.number)] = missed;
    expect_verdict(int'(missed.params.number), '0, EXPECT_LATER);
    next = quiet_plan(len);
    next.params.number = 16'(next_round_number);
    next_round_number++;
    next.build_words(rng);
    next.predict(cal_shadow, geo_shadow);
    plans_by_number[int'(next.params.number)] = next;
    expect_verdict(int'(next.params.number), '0, EXPECT_LATER);

    // Send M's strobe with words of no round, then N, then the probe
    @(negedge clk_rx);
    for (int c = 0; c < 4; c++) begin
      rx_noise_round(c, 0, round_words(len), missed.id);
    end
    skew = '{0, 0, 0, 0};
    rx_append(next, skew);
    for (int c = 0; c < 4; c++) begin
      rx_word(c, 1, 1);
      repeat (6) rx_word(c, 1, 0);
      rx_word(c, 0, 0);
    end

    // Hand over M's signs and N's delay cycles after M's strobe, and see every chain miss M
    while (!missed.strobe_seen[0]) begin
      @(posedge clk_core);
    end
    fork
      begin
        repeat (delay) @(posedge clk_core);
        queue_signs(missed, -1);
        queue_signs(next, -1);
      end
      begin
        repeat (150) @(posedge clk_core);
        apb_read(ADDR_EVENT, events);
        if (events !== 32'h00F) begin
          fail($sformatf("late signs of round %0d: EVENT 0x%03h after its strobe, expected 0x00f",
                         missed.params.number, events));
        end
        if (events != 0) begin
          apb_write(ADDR_EVENT, events);
        end
      end
    join

    // Learn which chains missed N's strobe
    while (!next.strobe_seen[0]) begin
      @(posedge clk_core);
    end
    repeat (150) @(posedge clk_core);
    apb_read(ADDR_EVENT, events);
    if (events[31:4] != 0) begin
      fail($sformatf("late signs of round %0d: EVENT 0x%03h after the next strobe shows more than missed strobes",
                     missed.params.number, events));
    end
    missed_next = events[3:0];
    if (events != 0) begin
      apb_write(ADDR_EVENT, events);
    end

    // Learn from the probe which of those chains start on N's signs
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    apb_read(ADDR_EVENT, events);
    if (events[31:8] != 0 || (events[3:0] | events[7:4]) != 4'hF || (events[3:0] & events[7:4]) != 0) begin
      fail($sformatf("late signs of round %0d: EVENT 0x%03h after the probe, expected one MISSED or ABORT bit per chain",
                     missed.params.number, events));
    end
    if (events != 0) begin
      apb_write(ADDR_EVENT, events);
    end
    for (int c = 0; c < 4; c++) begin
      if (events[4 + c]) begin
        outcome[c] = LATE_ONE_BEHIND;
      end else if (missed_next[c]) begin
        outcome[c] = LATE_LOSES_NEXT;
      end else begin
        outcome[c] = LATE_KEEPS_NEXT;
      end
    end

    // Expect N's verdict from the chains that took it, and M's from N's samples on the chains that started M on
    // N's strobe
    started_missed = ~missed_next & events[7:4];
    for (int c = 0; c < 4; c++) begin
      for (int s = 0; s < 4; s++) begin
        next.present[s][c] = !missed_next[c] && !events[4 + c];
      end
    end
    next.repredict(cal_shadow, geo_shadow);
    expect_verdict(int'(next.params.number), next.verdict, next.issued ? EXPECT_VERDICT : EXPECT_NONE);
    if (next.issued) begin
      wait_verdict(int'(next.params.number), 5000);
    end
    if (started_missed != 0) begin
      expect_verdict(int'(missed.params.number), crossed_verdict(next, missed, started_missed), EXPECT_VERDICT);
      wait_verdict(int'(missed.params.number), 5000);
    end else begin
      expect_verdict(int'(missed.params.number), '0, EXPECT_NONE);
    end
    mark_lead(missed, next, lead_low, lead_high);

    // Realign the chains that hold N's signs
    wait_signs_done(next);
    reg_write(ADDR_CTRL, 32'd3);
    repeat (100) @(posedge clk_core);
    event_check(32'd0, $sformatf("flush after the late signs of round %0d", missed.params.number));
  endtask

  // Sweep the lateness of M's signs at L = 1 and L = 2, from signs that leave N's mark at the heads well before
  // N's strobe to signs that come more than a round time after M's strobe. Each chain's outcome must follow
  // from its lead. Where the ports leave the lead within a cycle of an edge, either outcome next to that edge
  // is accepted.
  task automatic run_late_signs_case();
    int lengths [2];
    int leads [8];
    int outcome [4];
    int lead_low [4];
    int lead_high [4];
    bit seen [3];
    case_start("f6_late_signs_sweep");
    lengths = '{1, 2};
    foreach (lengths[i]) begin
      int len;
      int period;
      len = lengths[i];
      period = int'(real'(round_words(len)) * rx_period / core_period);
      leads = '{period - 100, 256 * len + 60, 256 * len - 60, 80, 25, 4, 0, -150};
      seen = '{0, 0, 0};
      foreach (leads[k]) begin
        int delay;
        delay = period + STROBE_POP_EARLY - sign_words_per_round(len) - SIGNS_TO_MARK - leads[k];
        late_signs_trial(len, delay, outcome, lead_low, lead_high);
        for (int c = 0; c < 4; c++) begin
          int earliest;
          int latest;
          earliest = late_outcome(lead_high[c], len, 1);
          latest = late_outcome(lead_low[c], len, 2);
          if (outcome[c] < earliest || outcome[c] > latest) begin
            fail($sformatf("late signs at L = %0d: chain %0d %s with M's mark %0d to %0d cycles ahead of N's strobe, expected %s",
                           len, c, late_name(outcome[c]), lead_low[c], lead_high[c], late_name(latest)));
          end
          seen[outcome[c]] = 1;
        end
        note($sformatf("late signs at L = %0d, %0d cycles after M's strobe: M's mark %0d to %0d cycles ahead of N's strobe on chain 0, chains %s, %s, %s, %s",
                       len, delay, lead_low[0], lead_high[0], late_name(outcome[0]), late_name(outcome[1]),
                       late_name(outcome[2]), late_name(outcome[3])));
      end
      if (!seen[LATE_KEEPS_NEXT] || !seen[LATE_LOSES_NEXT] || !seen[LATE_ONE_BEHIND]) begin
        fail($sformatf("bench: the sweep at L = %0d does not reach every outcome", len));
      end
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- strobe in the cycle of the mark

  // One trial. A stray strobe sets a claim on every chain, and M's strobes then reach chains 0 and 1, and a word
  // later chains 2 and 3, the first about offset cycles after M's mark reaches the heads. M's strobe takes the
  // stray strobe's claim over, and the claim drops M whether that strobe comes before the mark, with it or
  // after it. N's strobe follows M's a round of words later, and every chain takes N.
  task automatic strobe_at_mark_trial(input int offset, output int lead_low [4], output int lead_high [4]);
    round_plan missed;
    round_plan next;
    int skew [4];
    real wait_ns;

    // Set every claim
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    rx_stray_strobe(2);
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    event_check(32'h00F, "stray strobe before the mark");

    // Number M and N, and plan N as a clean round
    missed = quiet_plan(1);
    write_round_params(missed.params);
    missed.params.number = 16'(next_round_number);
    next_round_number++;
    expect_verdict(int'(missed.params.number), '0, EXPECT_NONE);
    next = quiet_plan(1);
    next.intend(REASON_ACCEPT);
    next.params.number = 16'(next_round_number);
    next_round_number++;
    next.build_words(rng);
    next.predict(cal_shadow, geo_shadow);
    plans_by_number[int'(next.params.number)] = next;
    expect_verdict(int'(next.params.number), next.verdict, EXPECT_VERDICT);

    // Hand over the signs and send M's strobes around the arrival of its mark, then N
    @(posedge clk_core);
    queue_signs(missed, -1);
    queue_signs(next, -1);
    wait_ns = real'(sign_words_per_round(1) + SIGNS_TO_MARK - STROBE_POP_EARLY + offset) * core_period -
              1.5 * rx_period;
    #(wait_ns);
    @(negedge clk_rx);
    for (int c = 0; c < 4; c++) begin
      rx_noise_round(c, c / 2, round_words(1), missed.id);
    end
    skew = '{0, 0, 0, 0};
    rx_append(next, skew);

    // Every chain misses M and takes N
    while (!missed.strobe_seen[3]) begin
      @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    event_check(32'h00F, $sformatf("strobes of round %0d around its mark", missed.params.number));
    wait_rx_idle();
    wait_verdict(int'(next.params.number), 5000);
    repeat (50) @(posedge clk_core);
    event_check(32'd0, $sformatf("round %0d after the dropped round", next.params.number));
    mark_lead(missed, missed, lead_low, lead_high);
  endtask

  // Move M's strobes one cycle later in each trial, across the cycle in which the mark reaches the heads
  task automatic run_strobe_at_mark_case();
    int lead_low [4];
    int lead_high [4];
    bit ahead [4];
    bit behind [4];
    case_start("f7_strobe_at_mark");
    ahead = '{0, 0, 0, 0};
    behind = '{0, 0, 0, 0};
    for (int offset = -4; offset <= 2; offset++) begin
      strobe_at_mark_trial(offset, lead_low, lead_high);
      for (int c = 0; c < 4; c++) begin
        ahead[c] |= lead_high[c] < 0;
        behind[c] |= lead_low[c] > 0;
      end
      note($sformatf("strobe at the mark: chain 0 pops its strobe %0d to %0d cycles after the mark, chain 3 %0d to %0d",
                     lead_low[0], lead_high[0], lead_low[3], lead_high[3]));
    end
    for (int c = 0; c < 4; c++) begin
      if (!ahead[c] || !behind[c]) begin
        fail($sformatf("bench: chain %0d's strobes do not run from before the mark to after it", c));
      end
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- gap flag on the first word of segment 1

  // A gap-flagged first word of segment 1 aborts round M before that segment feeds the correlator. The dump of
  // segment 0 has cleared the array, so no clearing dump follows. FLUSH drops the rest of M's signs and N's
  // follow at once, so that N's mark reaches the heads, and N's strobe comes, while a clearing dump started by
  // the abort would still run. Every chain takes N.
  //
  // N's strobe comes within the round time of M's. The FLUSH and a sample reset just after the gap-flagged word
  // each end the takeover, so that N's strobe is a new strobe.
  task automatic run_gap_first_word_case();
    round_plan missed;
    round_plan next;
    int skew [4];
    longint gap_cycle;
    longint release_cycle;
    case_start("f8_gap_first_word_seg1");
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    missed = quiet_plan(1);
    missed.trigger_word = segment_words(1);
    issue_round(missed, 1);
    expect_verdict(int'(missed.params.number), '0, EXPECT_NONE);

    // Send M up to the first word of segment 1, with a hole before that word
    launch_aligned(missed);
    for (int c = 0; c < 4; c++) begin
      int first;
      rx_item_t hole;
      first = rx_queue[c].size() - missed.words[c].size();
      while (rx_queue[c].size() > first + segment_words(1) + 1) begin
        void'(rx_queue[c].pop_back());
      end
      hole.data = {rng.next(), 16'(rng.next())};
      hole.valid = 0;
      hole.start = 0;
      hole.marker = 0;
      rx_queue[c].insert(first + segment_words(1), hole);
    end

    // Flush once the word is in, then send N's signs and its strobe
    next = quiet_plan(1);
    next.intend(REASON_ACCEPT);
    wait_trigger(missed);
    gap_cycle = core_cycles;
    fork
      begin
        repeat (8) @(posedge clk_core);
        pulse_resets(0, 1, 0, RESET_MIN);
        release_cycle = core_cycles;
      end
      begin
        reg_write(ADDR_CTRL, 32'd3);
        issue_round(next, 0);
        wait_signs_done(next);
        repeat (SIGNS_TO_MARK - 6) @(posedge clk_core);
        @(negedge clk_rx);
        skew = '{0, 0, 0, 0};
        rx_append(next, skew);
      end
    join
    wait_verdict(int'(next.params.number), 20000);
    wait_rx_idle();
    repeat (50) @(posedge clk_core);
    event_check(32'h0F0, "gap flag on the first word of segment 1");
    note($sformatf("gap flag on the first word of segment 1: rst_rx_n released %0d cycles and next strobe %0d cycles after that word",
                   release_cycle - gap_cycle, next.strobe_cycle[0] - gap_cycle));
    for (int c = 0; c < 4; c++) begin
      if (next.strobe_cycle[c] < release_cycle + 6) begin
        fail($sformatf("bench: chain %0d's next strobe came %0d cycles after rst_rx_n rose, before its FIFO could take it",
                       c, next.strobe_cycle[c] - release_cycle));
      end
      if (next.strobe_cycle[c] - gap_cycle > TAPS / 2 - 2) begin
        fail($sformatf("bench: chain %0d's next strobe came %0d cycles after the gap-flagged word, too late to show that no clearing dump ran",
                       c, next.strobe_cycle[c] - gap_cycle));
      end
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- FLUSH inside the round time of a strobe

  // Move the strobes one rx word later in each trial, across the flush, while chains 0 and 2 are within the
  // round time of a stray strobe whose claim consumed P. Their strobes take the stray strobe over only before
  // the flush cycle, because the flush ends the takeover, so chains 0 and 2 claim exactly when chains 1 and 3
  // miss P.
  task automatic run_takeover_flush_case();
    int holding [2];
    int dry [2];
    logic [1:0] after;
    int first_after [2];
    case_start("pairing_takeover_flush");
    holding = '{1, 3};
    dry = '{0, 2};
    first_after = '{-1, -1};
    for (int trial = 0; trial < FLUSH_SWEEP_TRIALS; trial++) begin
      flush_sweep_trial(FLUSH_SWEEP_FIRST + trial, 3.0, holding, dry, after, 1);
      for (int k = 0; k < 2; k++) begin
        if (after[k] && first_after[k] < 0) begin
          first_after[k] = trial;
        end
      end
    end
    if (first_after[1] < 3 || first_after[0] < 0 || first_after[0] > FLUSH_SWEEP_TRIALS - 4) begin
      fail($sformatf("bench: the sweep does not run from three trials before the strobes to three after them (first trials after the flush %0d and %0d)",
                     first_after[0], first_after[1]));
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- strobes paired with their own signs

  // Each case sends rounds at L = 1 whose own verdicts are ACCEPT, with the security engine two buffers ahead,
  // and disturbs one of them. The rounds that the disturbance may lose can end MISSING, give no verdict or
  // give their own. Every later round must give exactly its own verdict. Verdicts are judged as they arrive.

  // Open a case with count rounds of clean samples
  task automatic pairing_open(input string name, input int count, output round_plan plans [$]);
    case_start(name);
    pairing_draw(count, plans);
  endtask

  // Draw a round again when the model does not accept it, since now and then a draw puts a noise peak ahead of
  // the path
  task automatic pairing_draw(input int count, output round_plan plans [$]);
    plans.delete();
    for (int k = 0; k < count; k++) begin
      round_plan plan;
      for (int draw = 0; draw < 10; draw++) begin
        plan = quiet_plan(1);
        plan.build_words(rng);
        plan.predict(cal_shadow, geo_shadow);
        if (plan.verdict[3:0] == REASON_ACCEPT) begin
          break;
        end
        note($sformatf("round %0d of the case drawn again, the model gives %s", k, verdict_text(plan.verdict)));
      end
      plan.intend(REASON_ACCEPT);
      plans.push_back(plan);
    end
    pairing_plans = plans;
  endtask

  // Issue a round and give its verdict the rule of the case
  task automatic pairing_issue(round_plan plan, int kind);
    issue_round(plan, 1);
    expect_verdict(int'(plan.params.number), plan.verdict, kind);
  endtask

  // Issue the rounds in order: the first lost ones may be lost, the rest must give their own verdicts
  task automatic pairing_issue_all(round_plan plans [$], int lost);
    foreach (plans[k]) begin
      pairing_issue(plans[k], (k < lost) ? EXPECT_LOSABLE : EXPECT_OWN);
    end
  endtask

  // Cycles of no round on every chain
  function automatic void rx_filler(int count, bit valid);
    for (int c = 0; c < 4; c++) begin
      for (int k = 0; k < count; k++) begin
        rx_word(c, valid, 0);
      end
    end
  endfunction

  // Send the first round once the signs of the first two are in, after idle words of no round
  task automatic pairing_send_first(round_plan plans [$], int idle_words, int wait_cycles);
    int skew [4];
    wait_signs_done(plans[0]);
    wait_signs_done(plans[1]);
    repeat (wait_cycles) @(posedge clk_core);
    @(negedge clk_rx);
    skew = '{idle_words, idle_words, idle_words, idle_words};
    rx_append(plans[0], skew);
  endtask

  // Send a round once its signs are in, behind the words still queued and a gap of gap cycles. The gap starts
  // with one cycle of rx_valid low and goes on with valid words of no round.
  task automatic pairing_send_behind(round_plan plan, int gap);
    int skew [4];
    wait_signs_done(plan);
    if (rx_idle()) begin
      note($sformatf("round %0d follows idle cycles, because its signs came after the words before it",
                     plan.params.number));
    end
    if (gap > 0) begin
      rx_filler(1, 0);
      rx_filler(gap - 1, 1);
    end
    skew = '{0, 0, 0, 0};
    rx_append(plan, skew);
  endtask

  // Wait for the verdicts, judge the rounds that gave none, and check the EVENT bits that the disturbance
  // must set
  task automatic pairing_close(round_plan plans [$], logic [31:0] events_wanted);
    pairing_judge(plans, events_wanted);
    case_close();
  endtask

  task automatic pairing_judge(round_plan plans [$], logic [31:0] events_wanted);
    logic [31:0] events;
    int cycles;
    bit waiting;
    wait_rx_idle();
    cycles = 0;
    waiting = 1;
    while (waiting && cycles < 3000) begin
      @(posedge clk_core);
      cycles++;
      waiting = 0;
      foreach (plans[k]) begin
        waiting |= expect_kind[int'(plans[k].params.number)] == EXPECT_OWN &&
                   !got_word.exists(int'(plans[k].params.number));
      end
    end
    repeat (300) @(posedge clk_core);
    foreach (plans[k]) begin
      int number;
      number = int'(plans[k].params.number);
      if (got_word.exists(number)) begin
        note($sformatf("round %0d: %s", number, verdict_text(got_word[number])));
      end else if (expect_kind[number] == EXPECT_OWN) begin
        fail($sformatf("round %0d must get its own verdict (%s), got none", number, verdict_text(expect_word[number])));
      end else begin
        note($sformatf("round %0d: no verdict", number));
      end
    end
    if (sign_queue.size() != 0) begin
      fail("bench: signs of the case are still waiting for the intake");
    end
    apb_read(ADDR_EVENT, events);
    note($sformatf("EVENT 0x%03h", events));
    if ((events & events_wanted) != events_wanted) begin
      fail($sformatf("EVENT 0x%03h, expected bits 0x%03h set", events, events_wanted));
    end
    if (events != 0) begin
      apb_write(ADDR_EVENT, events);
    end

    // The case is judged; FLUSH only keeps chains that it left out of step from spilling into the next case
    reg_write(ADDR_CTRL, 32'd3);
    repeat (100) @(posedge clk_core);
    apb_read(ADDR_EVENT, events);
    if (events != 0) begin
      apb_write(ADDR_EVENT, events);
    end
    pairing_plans.delete();
  endtask

  // Chain 0 loses round 1's last gap word, so that round 2's strobe word comes straight after the hole. Round 1
  // ends MISSING for chain 0 in segment 3, round 2 may be lost, and rounds 3 to 6 give their own verdicts.
  task automatic run_pairing_gap_word_case();
    round_plan plans [$];
    int chain;
    pairing_open("pairing_last_gap_word", 6, plans);
    chain = 0;
    plans[0].present[3][chain] = 0;
    plans[0].intend(REASON_MISSING);
    fork
      begin
        pairing_issue(plans[0], EXPECT_OWN);
        pairing_issue(plans[1], EXPECT_LOSABLE);
        for (int k = 2; k < plans.size(); k++) begin
          pairing_issue(plans[k], EXPECT_OWN);
        end
      end
      begin
        pairing_send_first(plans, 0, 40);
        rx_queue[chain][rx_queue[chain].size() - 1].valid = 0;
        note($sformatf("round %0d: chain %0d loses word %0d, and round %0d's strobe word follows", 
                       plans[0].params.number, chain, round_words(1) - 1, plans[1].params.number));
        for (int k = 1; k < plans.size(); k++) begin
          pairing_send_behind(plans[k], 0);
        end
      end
    join
    pairing_close(plans, 32'(1 << (EVENT_ABORT + chain)));
  endtask

  // Round A's strobe word is lost on every chain, in a sample reset that falls five rx cycles ahead of it, or
  // in a cycle with rx_valid low. A may be lost, B too, and C to E give their own verdicts.
  task automatic run_pairing_strobe_lost_case(bit reset);
    round_plan plans [$];
    pairing_open(reset ? "pairing_rx_reset_strobe" : "pairing_strobe_word_lost", 5, plans);
    fork
      pairing_issue_all(plans, 2);
      begin
        pairing_send_first(plans, 12, 40);
        if (reset) begin
          while (rx_queue[0].size() > round_words(1) + 4) begin
            @(posedge clk_rx);
            #(SKEW + 0.5);
          end
          note($sformatf("rst_rx_n falls five rx cycles ahead of round %0d's strobe word", plans[0].params.number));
          pulse_resets(0, 1, 0, RESET_MIN);
        end else begin
          for (int c = 0; c < 4; c++) begin
            rx_queue[c][rx_queue[c].size() - round_words(1)].valid = 0;
          end
          note($sformatf("rx_valid low in the cycle of round %0d's strobe word", plans[0].params.number));
        end
        for (int k = 1; k < plans.size(); k++) begin
          pairing_send_behind(plans[k], 0);
        end
      end
    join
    pairing_close(plans, 32'd0);
  endtask

  // Round A's strobe word is lost in a cycle with rx_valid low, and 384 valid words of no round follow A's words
  // before B's strobe, fewer than the 256(L + 1) that the interface allows. A is consumed once its strobe is
  // overdue, and its words are taken to run on to their end, so that B's mark waits for B's strobe. A may be
  // lost, and B to D give their own verdicts.
  localparam int LOST_STROBE_IDLE_WORDS = 384;

  task automatic run_pairing_strobe_lost_idle_case();
    round_plan plans [$];
    int skew [4];
    pairing_open("pairing_strobe_lost_idle_words", 4, plans);
    fork
      pairing_issue_all(plans, 1);
      begin
        pairing_send_first(plans, 12, 40);
        for (int c = 0; c < 4; c++) begin
          rx_queue[c][rx_queue[c].size() - round_words(1)].valid = 0;
        end
        note($sformatf("rx_valid low in the cycle of round %0d's strobe word, and %0d valid words before round %0d",
                       plans[0].params.number, LOST_STROBE_IDLE_WORDS, plans[1].params.number));
        wait_signs_done(plans[1]);
        rx_filler(LOST_STROBE_IDLE_WORDS, 1);
        skew = '{0, 0, 0, 0};
        rx_append(plans[1], skew);
        for (int k = 2; k < plans.size(); k++) begin
          pairing_send_behind(plans[k], 0);
        end
      end
    join
    pairing_close(plans, 32'd0);
  endtask

  // One valid strobe word of no round on every chain, then rounds R1 to R3, each 20 cycles after the one
  // before. The cycle after the stray strobe has rx_valid low, so that a chain that starts on R1's mark there
  // aborts at once, and the valid words that follow keep R1's strobe apart from that abort. R1 may be lost,
  // R2 too, and R3 gives its own verdict.
  task automatic run_pairing_stray_case();
    round_plan plans [$];
    pairing_open("pairing_stray_strobe", 3, plans);
    fork
      pairing_issue_all(plans, 2);
      begin
        wait_signs_done(plans[0]);
        wait_signs_done(plans[1]);
        repeat (40) @(posedge clk_core);
        @(negedge clk_rx);
        for (int c = 0; c < 4; c++) begin
          rx_word(c, 1, 1);
        end
        note($sformatf("stray strobe 20 cycles ahead of round %0d", plans[0].params.number));
        for (int k = 0; k < plans.size(); k++) begin
          pairing_send_behind(plans[k], 20);
        end
      end
    join
    pairing_close(plans, 32'd0);
  endtask

  // A core reset, two rounds of samples while ENABLE is still 0, whose signs never come, then ENABLE and rounds
  // 0 to 4. Rounds 0 and 1 may be lost, and rounds 2 to 4 give their own verdicts.
  task automatic run_pairing_before_enable_case();
    round_plan plans [$];
    case_open("pairing_strobes_before_enable");
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    pulse_resets(1, 0, 0, RESET_MIN);
    after_core_reset();
    @(posedge clk_apb);
    wait_link_settled();
    reg_write(ADDR_SEG_LEN, 32'd1);
    @(negedge clk_rx);
    for (int c = 0; c < 4; c++) begin
      rx_noise_round(c, 0, round_words(1), 0);
      rx_noise_round(c, 0, round_words(1), 0);
    end
    note("two rounds of samples while ENABLE is 0");
    wait_rx_idle();
    reg_write(ADDR_CTRL, 32'd1);
    for (int k = 0; k < 5; k++) begin
      plans.push_back(quiet_plan(1));
      plans[k].intend(REASON_ACCEPT);
    end
    pairing_plans = plans;

    // Strobe of round 0 some time after its mark, as from a front end that starts a while after ENABLE
    fork
      pairing_issue_all(plans, 2);
      begin
        pairing_send_first(plans, 0, 150);
        for (int k = 1; k < plans.size(); k++) begin
          pairing_send_behind(plans[k], 0);
        end
      end
    join
    pairing_close(plans, 32'd0);
  endtask

  // Round M's strobe finds no signs, and its claim consumes M when M's signs come 100 cycles later. A stray strobe
  // on every chain at M's word 1012, more than 512(L + 1) core cycles but fewer words after M's strobe, takes M's
  // strobe over by the word count and binds no round. N's strobe 12 words later is a new strobe. M may be lost,
  // and N and P give their own verdicts.
  localparam int TAKEOVER_STRAY_WORD = 1012;

  task automatic run_pairing_takeover_words_case();
    round_plan plans [$];
    int skew [4];
    pairing_open("pairing_takeover_words", 3, plans);
    number_round(plans[0]);
    expect_verdict(int'(plans[0].params.number), plans[0].verdict, EXPECT_LOSABLE);
    number_round(plans[1]);
    expect_verdict(int'(plans[1].params.number), plans[1].verdict, EXPECT_OWN);
    @(negedge clk_rx);
    skew = '{0, 0, 0, 0};
    rx_append(plans[0], skew);
    for (int c = 0; c < 4; c++) begin
      rx_queue[c][rx_queue[c].size() - round_words(1) + TAKEOVER_STRAY_WORD].start = 1;
    end
    rx_append(plans[1], skew);
    while (!plans[0].strobe_seen[0]) begin
      @(posedge clk_core);
    end
    repeat (100) @(posedge clk_core);
    queue_signs(plans[0], -1);
    queue_signs(plans[1], -1);
    note($sformatf("round %0d's signs 100 cycles after its strobe, and a stray strobe at its word %0d",
                   plans[0].params.number, TAKEOVER_STRAY_WORD));
    fork
      pairing_issue(plans[2], EXPECT_OWN);
      pairing_send_behind(plans[2], 0);
    join
    pairing_close(plans, 32'h00F);
  endtask

  // Round M's strobe finds no signs. M's last sign word is taken a round time less 20 core cycles after M's
  // strobe, with N's signs at once behind it, and N's strobe comes a round time after M's, then P. M and N may
  // be lost, and P gives its own verdict.
  localparam int LATE_SIGNS_AHEAD = 20;

  // Core cycles from handing a round's eight sign words to the engine to the intake taking the last one
  localparam int SIGN_WORDS_TAKEN = 8;

  task automatic run_pairing_late_signs_case();
    round_plan plans [$];
    int round_cycles;
    longint target;
    int skew [4];
    pairing_open("pairing_late_signs", 3, plans);
    round_cycles = int'(real'(round_words(1)) * rx_period / core_period);
    number_round(plans[0]);
    expect_verdict(int'(plans[0].params.number), plans[0].verdict, EXPECT_LOSABLE);
    number_round(plans[1]);
    expect_verdict(int'(plans[1].params.number), plans[1].verdict, EXPECT_LOSABLE);
    @(negedge clk_rx);
    skew = '{0, 0, 0, 0};
    rx_append(plans[0], skew);
    rx_append(plans[1], skew);

    // Hand over M's signs and N's so that M's last word is taken on the target cycle
    while (!plans[0].strobe_seen[0]) begin
      @(posedge clk_core);
    end
    target = plans[0].strobe_cycle[0] + longint'(round_cycles - LATE_SIGNS_AHEAD);
    while (core_cycles < target - SIGN_WORDS_TAKEN) begin
      @(posedge clk_core);
    end
    queue_signs(plans[0], -1);
    queue_signs(plans[1], -1);
    wait_signs_done(plans[0]);
    note($sformatf("round %0d's last sign word taken %0d core cycles after its strobe, a round is %0d",
                   plans[0].params.number, signs_done_cycle[plans[0].id] - plans[0].strobe_cycle[0], round_cycles));
    if (signs_done_cycle[plans[0].id] != target) begin
      fail($sformatf("bench: round %0d's last sign word taken on cycle %0d, planned for %0d", plans[0].params.number,
                     signs_done_cycle[plans[0].id], target));
    end
    fork
      pairing_issue(plans[2], EXPECT_OWN);
      pairing_send_behind(plans[2], 0);
    join
    pairing_close(plans, 32'd0);
  endtask

  // Core cycles from the strobe of a held round to the first strobe after the flush, and rx words between the
  // rounds that follow
  localparam int FLUSH_FOLLOW_CYCLES = 200;
  localparam int FLUSH_FOLLOW_GAP = 30;

  // Issue the rounds from first on after a FLUSH or a sample reset that ended a round bound by the strobe of
  // held_cycle. The first strobe comes lead core cycles after that one, or once the first round's mark is at
  // the queue heads, and each later one FLUSH_FOLLOW_GAP words after the round before. rx_valid stays low until
  // the first strobe.
  task automatic pairing_follow_held(round_plan plans [$], int first, longint held_cycle, int lead);
    int skew [4];
    longint since;
    fork
      begin
        for (int k = first; k < plans.size(); k++) begin
          pairing_issue(plans[k], EXPECT_OWN);
        end
      end
      begin
        wait_signs_done(plans[first]);
        repeat (20) @(posedge clk_core);
        while (core_cycles < held_cycle + lead) begin
          @(posedge clk_core);
        end
        @(negedge clk_rx);
        skew = '{0, 0, 0, 0};
        rx_append(plans[first], skew);
        rx_idle_valid = 1;

        // Keep the strobe well inside the held round's time, which is counted from the chains' pops
        since = core_cycles - held_cycle;
        note($sformatf("round %0d's strobe %0d core cycles after the held round's", plans[first].params.number,
                       since));
        if (since > takeover_cycles(1) - 100) begin
          fail($sformatf("bench: round %0d's strobe comes %0d core cycles after the held round's, too late to test the takeover",
                         plans[first].params.number, since));
        end
        for (int k = first + 1; k < plans.size(); k++) begin
          pairing_send_behind(plans[k], FLUSH_FOLLOW_GAP);
        end
      end
    join
  endtask

  // Round R runs, and X's mark waits at every queue head when one valid strobe word with rx_valid low after it
  // starts X in every chain. FLUSH is written delay core cycles after that strobe and ends X. A, B and C then
  // follow with their signs after the write, A inside X's round time, and R, A, B and C give their own verdicts.
  task automatic flush_after_stray_trial(input int delay);
    round_plan plans [$];
    longint stray_cycle;
    pairing_draw(5, plans);
    fork
      begin
        pairing_issue(plans[0], EXPECT_OWN);
        pairing_issue(plans[1], EXPECT_NONE);
      end
      pairing_send_first(plans, 0, 40);
    join

    // Send the stray strobe once R's words are out
    wait_strobe_time(1);
    repeat (20) @(posedge clk_core);
    @(negedge clk_rx);
    rx_idle_valid = 0;
    for (int c = 0; c < 4; c++) begin
      rx_word(c, 1, 1);
    end
    wait_rx_idle();
    stray_cycle = rx_strobe_cycle;
    note($sformatf("stray strobe on round %0d's mark, FLUSH %0d core cycles later", plans[1].params.number,
                   delay));

    // Write FLUSH with no strobe word in its access
    while (core_cycles < stray_cycle + delay) begin
      @(posedge clk_core);
    end
    reg_write(ADDR_CTRL, 32'd3);
    pairing_follow_held(plans, 2, stray_cycle, FLUSH_FOLLOW_CYCLES);
    pairing_judge(plans, 32'h0F0);
  endtask

  task automatic run_pairing_flush_after_stray_case();
    case_start("pairing_flush_after_stray");
    for (int delay = 40; delay <= 100; delay += 30) begin
      flush_after_stray_trial(delay);
    end
    case_close();
  endtask

  // Round S stops after count words on every chain, with rx_valid low from then on. FLUSH ends S, and N, P and Q
  // follow with their signs after the write, N inside S's round time. N, P and Q give their own verdicts.
  task automatic flush_after_stop_trial(input int count);
    round_plan plans [$];
    int skew [4];
    longint stop_cycle;
    int lead;
    pairing_draw(4, plans);
    pairing_issue(plans[0], EXPECT_NONE);
    wait_signs_done(plans[0]);
    repeat (40) @(posedge clk_core);

    // Send S's first count words
    @(negedge clk_rx);
    rx_idle_valid = 0;
    skew = '{0, 0, 0, 0};
    rx_append(plans[0], skew);
    for (int c = 0; c < 4; c++) begin
      while (rx_queue[c].size() > count) begin
        void'(rx_queue[c].pop_back());
      end
    end
    wait_rx_idle();
    stop_cycle = rx_strobe_cycle;
    note($sformatf("round %0d stops after %0d words, then FLUSH", plans[0].params.number, count));
    repeat (20) @(posedge clk_core);

    // Write FLUSH, then the rounds after it. A round stopped before its segment-0 dump leaves a clearing dump of
    // TAPS/2 cycles after the flush, and a strobe during it is missed, so N's strobe waits for its end.
    reg_write(ADDR_CTRL, 32'd3);
    lead = int'(core_cycles - stop_cycle) + TAPS / 2 + 16;
    if (lead < FLUSH_FOLLOW_CYCLES) begin
      lead = FLUSH_FOLLOW_CYCLES;
    end
    pairing_follow_held(plans, 1, stop_cycle, lead);
    pairing_judge(plans, 32'h0F0);
  endtask

  task automatic run_pairing_flush_after_stop_case();
    int counts [3];
    counts = '{1, 40, 90};
    case_start("pairing_flush_after_stop");
    foreach (counts[k]) begin
      flush_after_stop_trial(counts[k]);
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- sample reset inside the round time of a strobe

  // Core cycles from M's strobe to N's. The abort leaves the chains to drop the rest of M's signs, one entry a
  // cycle, and N's strobe must find its mark at the heads.
  localparam int RESET_FOLLOW_CYCLES = 500;

  // Round M stops after count words on every chain, and a sample reset 20 core cycles later aborts it. N, P and Q
  // follow, N inside M's round time, and give their own verdicts, since the reset ends the takeover.
  task automatic rx_reset_after_stop_trial(input int count);
    round_plan plans [$];
    int skew [4];
    longint stop_cycle;
    pairing_draw(4, plans);
    pairing_issue(plans[0], EXPECT_NONE);
    wait_signs_done(plans[0]);
    repeat (40) @(posedge clk_core);

    // Send M's first count words
    @(negedge clk_rx);
    rx_idle_valid = 0;
    skew = '{0, 0, 0, 0};
    rx_append(plans[0], skew);
    for (int c = 0; c < 4; c++) begin
      while (rx_queue[c].size() > count) begin
        void'(rx_queue[c].pop_back());
      end
    end
    wait_rx_idle();
    stop_cycle = rx_strobe_cycle;
    note($sformatf("round %0d stops after %0d words, then rst_rx_n falls", plans[0].params.number, count));
    repeat (20) @(posedge clk_core);

    // Reset the sample side alone, then send the rounds after it
    pulse_resets(0, 1, 0, RESET_MIN);
    pairing_follow_held(plans, 1, stop_cycle, RESET_FOLLOW_CYCLES);
    pairing_judge(plans, 32'h0F0);
  endtask

  task automatic run_pairing_rx_reset_after_stop_case();
    int counts [2];
    counts = '{40, 90};
    case_start("pairing_rx_reset_after_stop");
    foreach (counts[k]) begin
      rx_reset_after_stop_trial(counts[k]);
    end
    case_close();
  endtask

  task automatic run_sign_flow();
    round_plan completed;
    round_plan plan;
    round_plan victim;
    round_plan next;
    int skew [4];
    int trial;
    logic [31:0] value;
    setup_run(1, 2);

    // Late signs: chain 3 strobes 120 words late and holds the broadcast, chains 0 to 2 run dry
    case_start("late_signs_one_chain");
    plan = clean_plan(2);
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 3; c++) begin
        plan.present[s][c] = 0;
      end
    end
    plan.intend(REASON_MISSING);
    issue_round(plan, 1);
    skew = '{0, 0, 0, 120};
    launch(plan, skew);
    wait_verdict(int'(plan.params.number), 30000);
    wait_rx_idle();
    event_check(32'h070, "late signs");
    next = clean_plan(2);
    next.intend(REASON_ACCEPT);
    issue_round(next, 1);
    launch_aligned(next);
    wait_verdict(int'(next.params.number), 20000);
    case_close();

    // Chain 3 strobes late enough that each of its reports comes after the others' group has closed, and
    // forms a group of its own that the checker discards
    case_start("reports_after_group");
    plan = clean_plan(2);
    for (int s = 0; s < 4; s++) begin
      plan.present[s][3] = 0;
    end
    plan.intend(REASON_MISSING);
    issue_round(plan, 1);
    skew = '{0, 0, 0, 36};
    launch(plan, skew);
    wait_verdict(int'(plan.params.number), 30000);
    wait_rx_idle();
    repeat (400) @(posedge clk_core);
    event_check(32'h200, "reports after their group");
    next = clean_plan(2);
    next.intend(REASON_ACCEPT);
    issue_round(next, 1);
    launch_aligned(next);
    wait_verdict(int'(next.params.number), 20000);
    case_close();

    // Missed strobe on one chain around the arrival of the round-start mark
    case_start("missed_strobe_sweep");
    sweep_missed_strobe(0, 0, trial);
    sweep_missed_strobe(1, (trial > 0) ? trial - 1 : 0, trial);
    sweep_missed_strobe(2, (trial > 0) ? trial - 1 : 0, trial);
    case_close();

    // FLUSH of a partly received round
    case_start("flush_partial_round");
    wait_rx_idle();
    plan = clean_plan(2);
    write_round_params(plan.params);
    plan.params.number = 16'(next_round_number);
    next_round_number++;
    expect_verdict(int'(plan.params.number), '0, EXPECT_NONE);
    queue_signs(plan, 3);
    while (sign_queue.size() > 0) begin
      @(posedge clk_core);
    end
    repeat (10) @(posedge clk_core);
    reg_write(ADDR_CTRL, 32'd3);
    apb_expect(ADDR_CTRL, 32'd1, "CTRL after FLUSH");
    apb_expect(ADDR_ROUND_NEXT, 32'(next_round_number), "ROUND_NEXT after FLUSH");
    apb_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b001) begin
      fail($sformatf("STATUS 0x%08h after FLUSH: expected sts_ready 1 and no full buffer", value));
    end
    next = clean_plan(2);
    next.intend(REASON_ACCEPT);
    issue_round(next, 1);
    launch_aligned(next);
    wait_verdict(int'(next.params.number), 20000);
    case_close();

    // FLUSH in segment 1 with the next round's signs in their buffer
    case_start("flush_mid_round");
    completed = next;
    plan = clean_plan(2);
    plan.trigger_word = 570;
    for (int s = 1; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        plan.present[s][c] = 0;
      end
    end
    plan.intend(REASON_MISSING);
    issue_round(plan, 1);
    launch_aligned(plan);
    victim = clean_plan(2);
    issue_round(victim, 1);
    wait_signs_done(victim);
    expect_verdict(int'(victim.params.number), '0, EXPECT_NONE);
    wait_trigger(plan);
    reg_write(ADDR_CTRL, 32'd3);
    wait_rx_idle();
    event_check(32'h0F0, "flush in mid-round");
    note("CIR readback after the flushed round");
    cir_check(completed, 1);
    next = clean_plan(2);
    next.intend(REASON_ACCEPT);
    issue_round(next, 1);
    launch_aligned(next);
    wait_verdict(int'(plan.params.number), 20000);
    wait_verdict(int'(next.params.number), 20000);
    case_close();

    // FLUSH in segment 3 of a tag-0 round at L = 1 with the next two rounds in their buffers, so that the intake
    // opens a round of tag 0 again while the checker still has the flushed round open
    case_start("r14_tag_reuse_segment3");
    wait_rx_idle();
    while (next_round_number % 4 != 0) begin
      burn_round_number();
    end
    plan = quiet_plan(1);
    plan.trigger_word = 3 * segment_words(1) + 112;
    for (int c = 0; c < 4; c++) begin
      plan.present[3][c] = 0;
    end
    plan.intend(REASON_MISSING);
    issue_round(plan, 1);
    fork
      launch_aligned(plan);
    join_none
    victim = quiet_plan(1);
    issue_round(victim, 1);
    expect_verdict(int'(victim.params.number), '0, EXPECT_NONE);
    next = quiet_plan(1);
    issue_round(next, 1);
    expect_verdict(int'(next.params.number), '0, EXPECT_NONE);
    wait_trigger(plan);
    reg_write(ADDR_CTRL, 32'd3);
    wait_rx_idle();
    event_check(32'h0F0, "flush in segment 3");
    begin
      round_plan after [$];
      for (int k = 0; k < 2; k++) begin
        after.push_back(quiet_plan(1));
        after[k].intend(REASON_ACCEPT);
      end
      run_plans(after, 20000);
      if (after[1].params.number[1:0] != 2'd0) begin
        fail("bench: the second round after the flush does not reuse tag 0");
      end
    end
    wait_verdict(int'(plan.params.number), 100);
    case_close();

    // FLUSH in segment 1 of a tag-0 round, then the tag given again to the first round that runs, whose
    // segment-0 group carries the open round's tag and whose segment-1 group is the one that round expects
    case_start("r14_tag_reuse_segment1");
    wait_rx_idle();
    while (next_round_number % 4 != 0) begin
      burn_round_number();
    end
    plan = clean_plan(2);
    plan.trigger_word = 570;
    for (int s = 1; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        plan.present[s][c] = 0;
      end
    end
    plan.intend(REASON_MISSING);
    issue_round(plan, 1);
    fork
      launch_aligned(plan);
    join_none
    victim = clean_plan(2);
    issue_round(victim, 1);
    expect_verdict(int'(victim.params.number), '0, EXPECT_NONE);
    wait_trigger(plan);
    reg_write(ADDR_CTRL, 32'd3);
    wait_rx_idle();
    event_check(32'h0F0, "flush in segment 1");
    while (next_round_number % 4 != 0) begin
      burn_round_number();
    end
    begin
      round_plan after [$];
      after.push_back(quiet_plan(1));
      after[0].intend(REASON_ACCEPT);
      run_plans(after, 20000);
      if (after[0].params.number[1:0] != 2'd0) begin
        fail("bench: the round after the flush does not reuse tag 0");
      end
    end
    wait_verdict(int'(plan.params.number), 100);
    case_close();

    // Stray strobe on chain 2 alone with every queue empty: the chain loses the next round and only that one
    note("stray strobe on one chain with empty queues");
    case_start("r15_stray_strobe_empty");
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    @(negedge clk_rx);
    begin
      rx_item_t item;
      item.data = {rng.next(), 16'(rng.next())};
      item.valid = 1;
      item.start = 1;
      item.marker = 0;
      rx_queue[2].push_back(item);
    end
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    event_check(32'h004, "stray strobe on chain 2");
    begin
      round_plan after [$];
      for (int k = 0; k < 3; k++) begin
        after.push_back(quiet_plan(1));
      end
      for (int s = 0; s < 4; s++) begin
        after[0].present[s][2] = 0;
      end
      after[0].intend(REASON_MISSING);
      after[1].intend(REASON_ACCEPT);
      after[2].intend(REASON_ACCEPT);
      run_plans(after, 20000);
    end
    wait_rx_idle();
    event_check(32'h004, "round after the stray strobe");
    case_close();

    // Stray strobe on chain 2 alone 100 words before a round's strobe, with that round's mark at the head. The
    // chain starts the round there, runs 50 signs ahead of the others and out of signs, and aborts. The round's
    // own strobe comes within the round time of the stray one, so it takes that round over and is missed, and
    // the chain takes the next round with its own signs.
    note("stray strobe on one chain with the next mark at the head");
    case_start("r15_stray_strobe_mark");
    begin
      round_plan after [$];
      int skew [4];
      for (int k = 0; k < 4; k++) begin
        after.push_back(quiet_plan(1));
      end
      for (int s = 0; s < 4; s++) begin
        after[1].present[s][2] = 0;
      end
      after[0].intend(REASON_ACCEPT);
      after[1].intend(REASON_MISSING);
      after[2].intend(REASON_ACCEPT);
      after[3].intend(REASON_ACCEPT);
      skew = '{100, 100, 100, 100};
      fork
        begin
          foreach (after[k]) begin
            issue_round(after[k], 1);
          end
        end
        begin
          launch_aligned(after[0]);
          launch(after[1], skew);
          rx_queue[2][rx_queue[2].size() - after[1].words[2].size() - 100].start = 1;
          launch_aligned(after[2]);
          launch_aligned(after[3]);
        end
      join
      foreach (after[k]) begin
        wait_verdict(int'(after[k].params.number), 20000);
      end
    end
    wait_rx_idle();
    repeat (400) @(posedge clk_core);
    event_check(32'h044, "stray strobe with the next mark at the head");
    case_close();

    // Back-to-back round at L = 1 that loses its word 5 and aborts at word 6, so that its clearing dump runs while
    // the previous round's segment-3 search and phases are still on their way. That round's last report must keep
    // its own tag and segment, and the round must complete.
    case_start("r16_abort_behind_last_segment");
    begin
      round_plan after [$];
      int skew [4];
      for (int k = 0; k < 3; k++) begin
        after.push_back(quiet_plan(1));
      end
      after[0].intend(REASON_ACCEPT);
      after[2].intend(REASON_ACCEPT);
      skew = '{0, 0, 0, 0};
      fork
        begin
          foreach (after[k]) begin
            issue_round(after[k], 1);
            if (k == 1) begin
              expect_verdict(int'(after[k].params.number), '0, EXPECT_NONE);
            end
          end
        end
        begin
          launch_aligned(after[0]);
          launch(after[1], skew);
          for (int c = 0; c < 4; c++) begin
            rx_queue[c][rx_queue[c].size() - after[1].words[c].size() + 5].valid = 0;
          end
        end
      join

      // Keep rx_valid low from the end of the aborted round's words to the next strobe, since after a lost word
      // the chains take a mark that waits 256(L + 1) valid words for a round whose strobe was lost
      rx_idle_valid = 0;
      wait_verdict(int'(after[0].params.number), 20000);
      wait_rx_idle();
      event_check(32'h0F0, "abort behind the last segment");
      cir_check(after[0], 2);
      launch_aligned(after[2]);
      rx_idle_valid = 1;
      wait_verdict(int'(after[2].params.number), 20000);
    end
    case_close();

    // Sample clock at twice the core's rate in segment 1, so that every FIFO drops words and its chain aborts
    case_start("fifo_overflow_mid_round");
    wait_rx_idle();
    plan = clean_plan(2);
    plan.trigger_word = 570;
    for (int s = 1; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        plan.present[s][c] = 0;
      end
    end
    plan.intend(REASON_MISSING);
    issue_round(plan, 1);
    launch_aligned(plan);
    wait_trigger(plan);
    begin
      real normal_period;
      normal_period = rx_period;
      rx_period = core_period / 2.0;
      repeat (40) @(posedge clk_core);
      rx_period = normal_period;
    end
    wait_rx_idle();
    event_check(32'h0F0, "FIFO overflow in mid-round");
    passing_round(2, "after the FIFO overflow");
    wait_verdict(int'(plan.params.number), 100);
    case_close();

    run_abort_last_gap_case();
    run_flush_strobe_case();
    run_flush_sweep_case();
    run_gap_first_word_case();
    run_strobe_at_mark_case();
    run_late_signs_case();
    run_takeover_flush_case();
    run_pairing_gap_word_case();
    run_pairing_strobe_lost_case(1);
    run_pairing_strobe_lost_case(0);
    run_pairing_strobe_lost_idle_case();
    run_pairing_stray_case();
    run_pairing_late_signs_case();
    run_pairing_takeover_words_case();
    run_pairing_flush_after_stray_case();
    run_pairing_flush_after_stop_case();
    run_pairing_rx_reset_after_stop_case();
    finish_checks(32'd0, "sign_flow before the core reset");
    run_pairing_before_enable_case();
    finish_checks(32'd0, "sign_flow");
  endtask

  // ---------------------------------------------------------------- register writes between and in rounds

  task automatic run_reg_rounds();
    int offsets_b [4];
    round_plan plans[$];
    round_plan plan;
    round_plan check;
    logic [63:0] verdict;
    int index;
    setup_run(1, 2);
    sign_bubbles = 1;
    for (int c = 0; c < 4; c++) begin
      offsets_b[c] = rng.below(4096);
    end
    write_calibration(5, chain_offsets);
    write_calibration(9, offsets_b);

    // Two back-to-back rounds on different calibration selects
    plan = new_plan(2);
    plan.params.cal_sel = 6'd5;
    plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 24.0, 0.8, 2, rng);
    plan.intend(REASON_ACCEPT);
    plans.push_back(plan);
    plan = new_plan(2);
    plan.params.cal_sel = 6'd9;
    for (int c = 0; c < 4; c++) begin
      plan.offsets[c] = offsets_b[c];
    end
    plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 24.0, 0.8, 2, rng);
    plan.intend(REASON_ACCEPT);
    plans.push_back(plan);

    // A round at the old segment length after its signs are in, then one at the new length
    for (int k = 0; k < 3; k++) begin
      plan = new_plan((k == 2) ? 3 : 2);
      plan.params.cal_sel = 6'd9;
      for (int c = 0; c < 4; c++) begin
        plan.offsets[c] = offsets_b[c];
      end
      plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 24.0, 0.8, 2, rng);
      plan.intend(REASON_ACCEPT);
      plans.push_back(plan);
    end

    fork
      begin
        foreach (plans[i]) begin
          if (i == 4) begin
            wait_signs_done(plans[3]);
            note("SEG_LEN write after the signs of the next round are in");
          end
          issue_round(plans[i], 1);
        end
      end
      begin
        foreach (plans[i]) begin
          launch_aligned(plans[i]);
        end
      end
    join
    foreach (plans[i]) begin
      wait_verdict(int'(plans[i].params.number), 20000);
    end

    // Each of the first two rounds fails on the other's select, so the select in use matters
    for (int i = 0; i < 2; i++) begin
      check = plans[i];
      check.params.cal_sel = (i == 0) ? 6'd9 : 6'd5;
      check.repredict(cal_shadow, geo_shadow);
      if (check.verdict[3:0] == REASON_ACCEPT) begin
        fail("bench: calibration select rounds accept on either select");
      end
      check.params.cal_sel = (i == 0) ? 6'd5 : 6'd9;
      check.repredict(cal_shadow, geo_shadow);
    end

    // Geometry and calibration writes while a round is open
    for (int k = 0; k < 2; k++) begin
      plan = clean_plan(2);
      plan.table_write = 1;
      plan.intend(REASON_TABLE_WRITE);
      issue_round(plan, 1);
      launch_aligned(plan);
      wait_round_open(plan);
      if (k == 0) begin
        index = rng.below(256);
        note($sformatf("geometry write at entry %0d in round %0d", index, plan.params.number));
        geo_write(index, geo_shadow[index]);
      end else begin
        index = 4 * int'(shadow_cal_sel) + rng.below(4);
        note($sformatf("calibration write at entry %0d in round %0d", index, plan.params.number));
        cal_write(index, cal_shadow[index]);
      end
      wait_verdict(int'(plan.params.number), 20000);
      wait_rx_idle();
    end

    // Table writes with no round open change nothing
    geo_write(7, geo_shadow[7]);
    cal_write(4 * int'(shadow_cal_sel), cal_shadow[4 * int'(shadow_cal_sel)]);
    plan = clean_plan(2);
    plan.intend(REASON_ACCEPT);
    issue_round(plan, 1);
    launch_aligned(plan);
    wait_verdict(int'(plan.params.number), 20000);
    finish_checks(32'd0, "reg_rounds");
  endtask

  // ---------------------------------------------------------------- result backpressure

  // Last-pulse mark of a round, the latest over its chains
  function automatic longint last_mark(round_plan plan);
    longint mark;
    mark = 0;
    for (int c = 0; c < 4; c++) begin
      if (plan.latency_mark[c] > mark) begin
        mark = plan.latency_mark[c];
      end
    end
    return mark;
  endfunction

  // Hold one or two verdicts, then take one in a cycle near the arrival of the next
  task automatic queue_move_sweep();
    round_plan first;
    longint delay;
    first = quiet_plan(1);
    first.intend(REASON_ACCEPT);
    issue_round(first, 1);
    launch_aligned(first);
    wait_verdict(int'(first.params.number), 20000);
    delay = got_first_cycle[int'(first.params.number)] - last_mark(first);
    for (int trial = 0; trial < 8; trial++) begin
      round_plan plans[$];
      int held;
      int k;
      held = 1 + trial / 3;
      k = trial % 3 - 1;

      // A full queue takes a verdict in the cycle it moves up, never one cycle after
      if (trial >= 6) begin
        held = 4;
        k = trial - 7;
      end
      @(posedge clk_core);
      #(SKEW);
      res_ready = 0;
      for (int i = 0; i <= held; i++) begin
        plans.push_back(quiet_plan(1));
        plans[i].intend(REASON_ACCEPT);
      end
      fork
        begin
          foreach (plans[i]) begin
            issue_round(plans[i], 1);
          end
        end
        begin
          foreach (plans[i]) begin
            launch_aligned(plans[i]);
          end
        end
        begin
          longint target;
          while (!(plans[held].latency_seen[0] && plans[held].latency_seen[1] && plans[held].latency_seen[2] &&
                   plans[held].latency_seen[3])) begin
            @(posedge clk_core);
          end
          target = last_mark(plans[held]) + delay + longint'(k) - 1;
          note($sformatf("%0d held, res_ready pulse %0d cycles after the last pulse of round %0d", held,
                         target + 1 - last_mark(plans[held]), plans[held].params.number));
          while (core_cycles < target) begin
            @(posedge clk_core);
          end
          #(SKEW);
          res_ready = 1;
          @(posedge clk_core);
          #(SKEW);
          res_ready = 0;
        end
      join
      repeat (20) @(posedge clk_core);
      #(SKEW);
      res_ready = 1;
      foreach (plans[i]) begin
        wait_verdict(int'(plans[i].params.number), 1000);
      end
    end
  endtask

  // ---------------------------------------------------------------- aborts around a report's beat 0

  // Beat 0 of a segment report leaves REPORT_DELAY cycles after the first dump cycle, which is the cycle
  // after the chain pops the gap word TAPS/4 - 2. With clk_rx at the core's rate the words pop in
  // consecutive cycles, so a hole in place of word w aborts the round in the cycle in which word w + 1
  // would have popped.
  localparam int REPORT_DELAY = 224;

  // One chain of each round aborts a given number of cycles before beat 0 of its report of one segment.
  // One or more cycles before, the report is withdrawn and the chain is missing from that segment on. At
  // beat 0 or later, the report has left, and the chain is missing from the next segment on.
  task automatic run_abort_beat0_case();
    int befores [5];
    round_plan plan;
    befores = '{3, 2, 1, 0, -1};
    case_open("f2_abort_beat0");
    for (int k = 0; k < 5; k++) begin
      int chain;
      int segment;
      int beat0;
      int hole;
      bit withdrawn;
      chain = k % 4;
      segment = k % 3;
      beat0 = segment * segment_words(1) + 128 + TAPS / 4 - 2 + 1 + REPORT_DELAY;
      hole = beat0 - befores[k] - 1;
      withdrawn = befores[k] >= 1;
      plan = quiet_plan(1);
      for (int s = segment; s < 4; s++) begin
        plan.present[s][chain] = (s == segment) && !withdrawn;
      end
      plan.intend(REASON_MISSING);
      note($sformatf("round %0d: chain %0d aborts %0d cycle%s %s beat 0 of its segment %0d report, which %s",
                     next_round_number, chain, (befores[k] < 0) ? -befores[k] : befores[k],
                     (befores[k] == 1 || befores[k] == -1) ? "" : "s", (befores[k] < 0) ? "after" : "before",
                     segment, withdrawn ? "is withdrawn" : "leaves"));
      issue_round(plan, 1);
      launch_aligned(plan);
      rx_queue[chain][rx_queue[chain].size() - plan.words[chain].size() + hole].valid = 0;
      if (plan.verdict[7:6] != 2'(withdrawn ? segment : segment + 1) || plan.verdict[5:4] != 2'(chain)) begin
        fail($sformatf("bench: model gives %s for the abort of round %0d", verdict_text(plan.verdict),
                       plan.params.number));
      end
    end
    wait_verdict(int'(plan.params.number), 20000);
    wait_rx_idle();
    repeat (400) @(posedge clk_core);
    event_check(32'h0F0, "aborts around beat 0");

    // A clean round once the last abort is over
    plan = quiet_plan(1);
    plan.intend(REASON_ACCEPT);
    issue_round(plan, 1);
    launch_aligned(plan);
    wait_verdict(int'(plan.params.number), 20000);
    case_close();
  endtask

  task automatic run_backpressure();
    round_plan plans[$];
    round_plan more[$];
    logic [31:0] status;
    int tries;
    setup_run(1, 2);
    @(posedge clk_core);
    #(SKEW);
    res_ready = 0;
    for (int i = 0; i < 5; i++) begin
      round_plan plan;
      plan = clean_plan(2);
      plan.intend(REASON_ACCEPT);
      plans.push_back(plan);
    end

    // Five verdicts into a queue of four
    fork
      begin
        foreach (plans[i]) begin
          issue_round(plans[i], 1);
          if (i == 4) begin
            expect_verdict(int'(plans[i].params.number), plans[i].verdict, EXPECT_LOG_ONLY);
          end
        end
      end
      begin
        foreach (plans[i]) begin
          launch_aligned(plans[i]);
        end
      end
    join
    wait_rx_idle();
    tries = 0;
    status = '0;
    while (status[20:12] < 5 && tries < 400) begin
      apb_read(ADDR_STATUS, status);
      tries++;
    end
    repeat (100) @(posedge clk_core);
    if (res_valid !== 1'b1 || res_data !== plans[0].verdict) begin
      fail($sformatf("with res_ready low: res_valid %b res_data 0x%016h, expected the first verdict 0x%016h",
                     res_valid, res_data, plans[0].verdict));
    end
    event_check(32'h100, "fifth verdict into a full queue");
    log_check(0, "backpressure");

    // Drain the queue
    @(posedge clk_core);
    #(SKEW);
    res_ready = 1;
    for (int i = 0; i < 4; i++) begin
      wait_verdict(int'(plans[i].params.number), 100);
    end
    repeat (20) @(posedge clk_core);

    // A verdict that enters the queue in the cycle the queue moves up
    queue_move_sweep();

    // Random backpressure, with log reads while verdicts are written
    res_random = 1;
    for (int i = 0; i < 3; i++) begin
      round_plan plan;
      plan = clean_plan(2);
      plan.intend(REASON_ACCEPT);
      more.push_back(plan);
    end
    fork
      run_plans(more, 20000);
      begin
        logic [31:0] value;
        int entry;
        while (!got_word.exists(int'(more[2].params.number))) begin
          entry = rng.below(5);
          apb_read(ADDR_LOG + 16'(8 * entry), value);
          if (value !== plans[entry].verdict[31:0]) begin
            fail($sformatf("LOG[%0d] reads 0x%08h while verdicts are written, expected 0x%08h", entry, value,
                           plans[entry].verdict[31:0]));
          end
        end
      end
    join
    res_random = 0;
    @(posedge clk_core);
    #(SKEW);
    res_ready = 1;
    run_abort_beat0_case();
    finish_checks(32'd0, "backpressure");
  endtask

  // ---------------------------------------------------------------- CIR block reads under back-to-back rounds

  // CIR_ROUND gives each chain's count of completed rounds modulo 4. Equal counts before and after a block of
  // CIR reads prove that the block came from one round only when fewer than four rounds can complete in the
  // chain during it, which holds when the block takes less than three round times.

  // Read CIR words of chain c between two CIR_ROUND reads. The span runs from the start of the first
  // CIR_ROUND read to the end of the second.
  task automatic cir_block(input int c, input int indices [$], output logic [31:0] values [$],
                           output logic [2:0] round_first, output logic [2:0] round_last, output real span);
    logic [31:0] value;
    realtime start;
    values.delete();
    start = $realtime;
    apb_read(ADDR_CIR_ROUND, value);
    round_first = value[3 * c +: 3];
    foreach (indices[k]) begin
      apb_read(ADDR_CIR + 16'(c * 'h800 + (indices[k] / TAPS) * 'h200 + 4 * (indices[k] % TAPS)), value);
      values.push_back(value);
    end
    apb_read(ADDR_CIR_ROUND, value);
    round_last = value[3 * c +: 3];
    span = $realtime - start;
  endtask

  function automatic bit cir_holds(round_plan plan, int c, int index, logic [31:0] value);
    return plan.cir[c][index / TAPS][index % TAPS] === value;
  endfunction

  // Rounds at L = 1 back to back. Short blocks of eight words are read until two of them see equal counts,
  // and each of those must hold one round's words. Then a block of all 416 words of the chain starts right
  // after a round completes, while four more rounds complete, so that its counts agree although its words
  // come from five rounds. Only the order is checked there: each word comes from the round last completed
  // when it was read, so the rounds never go back.
  task automatic run_block_read_case(round_plan completed);
    round_plan plans [$];
    round_plan candidates [$];
    real round_ns;
    int c;
    logic [31:0] value;
    logic [1:0] base;
    case_open("f5_block_read");
    c = 1;
    round_ns = real'(round_words(1)) * rx_period;

    // Count of the round completed before the case; candidate r then has count base + r
    apb_read(ADDR_CIR_ROUND, value);
    base = value[3 * c +: 2];
    if (value[3 * c + 2] !== 1'b1) begin
      fail($sformatf("CIR_ROUND 0x%03h shows no completed round of chain %0d after round %0d", value[11:0], c,
                     completed.params.number));
    end
    for (int k = 0; k < 7; k++) begin
      round_plan plan;
      plan = new_plan(1);
      plan.plan_clean(rng.range(24, 90), rng.range(-70, 70), rng.range(-45, 45), 24.0, 1.5, 2, rng);
      plans.push_back(plan);
    end
    candidates.push_back(completed);
    foreach (plans[k]) begin
      candidates.push_back(plans[k]);
    end
    fork
      run_plans(plans, 20000);
      begin
        int indices [$];
        logic [31:0] values [$];
        logic [2:0] round_first;
        logic [2:0] round_last;
        real span;
        int equal_blocks;
        int start_round;
        int current;
        int rounds_seen;

        // Read short blocks again until the counts agree
        wait_verdict(int'(plans[0].params.number), 20000);
        equal_blocks = 0;
        for (int tries = 0; tries < 5 && equal_blocks < 2; tries++) begin
          int owners [$];
          indices.delete();
          for (int s = 0; s < 4; s++) begin
            indices.push_back(s * TAPS + rng.below(TAPS));
            indices.push_back(s * TAPS + rng.below(TAPS));
          end
          cir_block(c, indices, values, round_first, round_last, span);
          if (span >= 3.0 * round_ns) begin
            fail($sformatf("bench: a short block took %0.0f ns, three rounds take %0.0f ns", span,
                           3.0 * round_ns));
          end
          if (round_first != round_last) begin
            note($sformatf("short block of %0.0f ns: CIR_ROUND count %0d, then %0d, so it is read again", span,
                           round_first[1:0], round_last[1:0]));
            continue;
          end
          equal_blocks++;
          foreach (candidates[r]) begin
            bit all;
            all = 2'(base + r) == round_first[1:0];
            foreach (indices[k]) begin
              all &= cir_holds(candidates[r], c, indices[k], values[k]);
            end
            if (all) begin
              owners.push_back(r);
            end
          end
          if (round_first[2] !== 1'b1 || owners.size() != 1) begin
            fail($sformatf("short block of %0.0f ns with CIR_ROUND count %0d before and after it: %0d rounds %s",
                           span, round_first[1:0], owners.size(), "of that count hold its words"));
          end else begin
            note($sformatf("short block of %0.0f ns with CIR_ROUND count %0d before and after it: %s %0d", span,
                           round_first[1:0], "every word is of round", candidates[owners[0]].params.number));
          end
        end
        if (equal_blocks < 2) begin
          fail("no two short blocks saw equal CIR_ROUND counts");
        end

        // Read the long block from the completion of round 2
        wait_verdict(int'(plans[2].params.number), 20000);
        if (core_cycles - got_first_cycle[int'(plans[2].params.number)] > 100) begin
          fail("bench: the short blocks ran past the start of the long block");
        end
        indices.delete();
        for (int k = 0; k < 4 * TAPS; k++) begin
          indices.push_back(k);
        end
        cir_block(c, indices, values, round_first, round_last, span);

        // Follow the words through the rounds, from the last round completed at the start
        start_round = 3;
        current = start_round;
        rounds_seen = 1;
        foreach (values[k]) begin
          int found;
          found = -1;
          for (int r = current; r < candidates.size() && found < 0; r++) begin
            if (cir_holds(candidates[r], c, indices[k], values[k])) begin
              found = r;
            end
          end
          if (found < 0) begin
            fail($sformatf("long block: word %0d reads 0x%08h, of no round from round %0d on", indices[k], values[k],
                           candidates[current].params.number));
            break;
          end
          if (found != current) begin
            rounds_seen++;
          end
          current = found;
        end
        note($sformatf("long block of %0d words in %0.0f ns (%0.1f round times): CIR_ROUND count %0d, then %0d",
                       indices.size(), span, span / round_ns, round_first[1:0], round_last[1:0]));
        note($sformatf("long block: its words are of %0d rounds, %0d to %0d", rounds_seen,
                       candidates[start_round].params.number, candidates[current].params.number));
        if (round_first[2] !== 1'b1 || round_last[2] !== 1'b1) begin
          fail($sformatf("long block: CIR_ROUND shows no completed round of chain %0d", c));
        end
        if (2'(base + start_round) != round_first[1:0]) begin
          fail($sformatf("long block: CIR_ROUND count %0d before it, %0d once round %0d had completed",
                         round_first[1:0], 2'(base + start_round), candidates[start_round].params.number));
        end
        if (2'(base + current) != round_last[1:0]) begin
          fail($sformatf("long block: CIR_ROUND count %0d after it, %0d once round %0d, of its last word, had completed",
                         round_last[1:0], 2'(base + current), candidates[current].params.number));
        end
      end
    join
    case_close();
  endtask

  // Round X completes in every chain, rounds X+1 to X+3 abort in every chain before their first dump, and
  // round X+4 completes while a block of 40 CIR words of chain 0, segment 1, is read near its end. Every
  // chain's COUNT must step by one with each completion, whatever rounds were lost between, and a block
  // whose CIR_ROUND reads agree must hold the words of one round.
  localparam int COUNT_BLOCK_WORDS = 40;

  task automatic run_count_lost_rounds_case();
    round_plan plans [$];
    logic [31:0] value;
    logic [1:0] base [4];
    real round_ns;
    case_open("cir_count_lost_rounds");
    round_ns = real'(round_words(1)) * rx_period;
    wait_rx_idle();
    repeat (400) @(posedge clk_core);

    // Counts of the chains before X, 0 before a chain's first completion
    apb_read(ADDR_CIR_ROUND, value);
    for (int c = 0; c < 4; c++) begin
      base[c] = value[3 * c + 2] ? value[3 * c +: 2] : 2'd0;
    end
    for (int k = 0; k < 5; k++) begin
      plans.push_back(quiet_plan(1));
      plans[k].intend(REASON_ACCEPT);
    end
    fork
      begin
        foreach (plans[k]) begin
          issue_round(plans[k], 1);
          if (k >= 1 && k <= 3) begin
            expect_verdict(int'(plans[k].params.number), '0, EXPECT_NONE);
          end
        end
      end
      begin
        foreach (plans[k]) begin
          launch_aligned(plans[k]);
          if (k >= 1 && k <= 3) begin
            int hole;
            hole = rng.range(10, 59);
            note($sformatf("round %0d loses word %0d on every chain", plans[k].params.number, hole));
            for (int c = 0; c < 4; c++) begin
              rx_queue[c][rx_queue[c].size() - round_words(1) + hole].valid = 0;
            end
          end
        end
      end
      begin
        int indices [$];
        logic [31:0] values [$];
        logic [2:0] round_first;
        logic [2:0] round_last;
        real span;
        int owner [$];
        int first_late;
        string wanted;

        // One completion since the start
        wait_verdict(int'(plans[0].params.number), 20000);
        apb_read(ADDR_CIR_ROUND, value);
        wanted = "";
        for (int c = 0; c < 4; c++) begin
          if (value[3 * c +: 3] !== {1'b1, 2'(base[c] + 1)}) begin
            wanted = $sformatf("%s chain %0d valid 1 count %0d", wanted, c, 2'(base[c] + 1));
          end
        end
        if (wanted != "") begin
          fail($sformatf("CIR_ROUND 0x%03h after round %0d completed, expected%s", value[11:0],
                         plans[0].params.number, wanted));
        end

        // Block of chain 0, segment 1, from the last pulse of X+4's segment 3
        while (!plans[4].latency_seen[0]) begin
          @(posedge clk_core);
        end
        for (int t = 0; t < COUNT_BLOCK_WORDS; t++) begin
          indices.push_back(TAPS + t);
        end
        cir_block(0, indices, values, round_first, round_last, span);
        note($sformatf("block of %0d words in %0.0f ns: chain 0 valid %0d count %0d before it, valid %0d count %0d after it",
                       indices.size(), span, round_first[2], round_first[1:0], round_last[2], round_last[1:0]));

        // Round of each word, and the first word of X+4
        first_late = -1;
        foreach (values[k]) begin
          if (cir_holds(plans[4], 0, indices[k], values[k])) begin
            owner.push_back(4);
            if (first_late < 0) begin
              first_late = k;
            end
          end else if (cir_holds(plans[0], 0, indices[k], values[k])) begin
            owner.push_back(0);
          end else begin
            owner.push_back(-1);
            fail($sformatf("block word %0d (tap %0d) reads 0x%08h, of neither round %0d nor round %0d", k,
                           indices[k] % TAPS, values[k], plans[0].params.number, plans[4].params.number));
          end
        end

        // Equal reads must mean one round
        if (round_first === round_last && first_late > 0 && owner[0] == 0) begin
          fail($sformatf("chain 0 reads valid %0d count %0d in CIR_ROUND before and after a block of %0.0f ns, under %0.0f ns, yet words 0 to %0d are of round %0d and %0d to %0d of round %0d",
                         round_first[2], round_first[1:0], span, 3.0 * round_ns, first_late - 1, plans[0].params.number,
                         first_late, values.size() - 1, plans[4].params.number));
        end
        for (int k = first_late + 1; first_late >= 0 && k < owner.size(); k++) begin
          if (owner[k] == 0) begin
            fail($sformatf("block word %0d is of round %0d again after word %0d of round %0d", k,
                           plans[0].params.number, first_late, plans[4].params.number));
          end
        end
        if (round_first !== {1'b1, 2'(base[0] + 1)} || round_last !== {1'b1, 2'(base[0] + 2)}) begin
          fail($sformatf("chain 0 reads count %0d in CIR_ROUND before the block and %0d after it, expected %0d and %0d",
                         round_first[1:0], round_last[1:0], 2'(base[0] + 1), 2'(base[0] + 2)));
        end

        // The block must span the completion and keep to the limit
        if (first_late <= 0 || owner[0] != 0) begin
          fail($sformatf("bench: the block does not span the completion of round %0d", plans[4].params.number));
        end
        if (span >= 3.0 * round_ns) begin
          fail($sformatf("bench: the block took %0.0f ns, three rounds take %0.0f ns", span, 3.0 * round_ns));
        end
      end
    join
    wait_verdict(int'(plans[4].params.number), 20000);
    wait_rx_idle();
    repeat (100) @(posedge clk_core);
    event_check(32'h0F0, "rounds aborted before their first dump");
    case_close();
  endtask

  // ---------------------------------------------------------------- APB map

  task automatic run_apb_map();
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$];
    logic [31:0] value;
    bit error;
    round_plan plans[$];
    round_plan plan;
    wait_link_settled();

    // Reset values
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'd0, "CTRL reset");
    apb_expect(ADDR_SEG_LEN, RESET_SEG_LEN, "SEG_LEN reset");
    apb_expect(ADDR_NF_CFG, RESET_NF_CFG, "NF_CFG reset");
    apb_expect(ADDR_CAL_SEL, 32'd0, "CAL_SEL reset");
    apb_expect(ADDR_TOL_PAIR, RESET_TOLERANCE, "TOL_PAIR reset");
    apb_expect(ADDR_TOL_SEG, RESET_TOLERANCE, "TOL_SEG reset");
    apb_expect(ADDR_TOL_EARLY, RESET_TOLERANCE, "TOL_EARLY reset");
    apb_expect(ADDR_STATUS, 32'd0, "STATUS reset");
    apb_expect(ADDR_EVENT, 32'd0, "EVENT reset");
    apb_expect(ADDR_ROUND_NEXT, 32'd0, "ROUND_NEXT reset");
    apb_expect(ADDR_LAST_RESULT_LO, 32'd0, "LAST_RESULT_LO reset");
    apb_expect(ADDR_LAST_RESULT_HI, 32'd0, "LAST_RESULT_HI reset");
    apb_expect(ADDR_CIR_ROUND, 32'd0, "CIR_ROUND reset");

    // Field widths
    apb_write(ADDR_CAL_SEL, 32'hFFFF_FFFF);
    apb_expect(ADDR_CAL_SEL, 32'h0000_003F, "CAL_SEL field");
    apb_write(ADDR_TOL_PAIR, 32'hFFFF_1234);
    apb_expect(ADDR_TOL_PAIR, 32'h0000_1234, "TOL_PAIR field");
    apb_write(ADDR_TOL_SEG, 32'h8000_ABCD);
    apb_expect(ADDR_TOL_SEG, 32'h0000_ABCD, "TOL_SEG field");
    apb_write(ADDR_TOL_EARLY, 32'h0001_0042);
    apb_expect(ADDR_TOL_EARLY, 32'h0000_0042, "TOL_EARLY field");
    apb_write(ADDR_NF_CFG, 32'hFFA5_5AF3);
    apb_expect(ADDR_NF_CFG, 32'h00A5_5A03, "NF_CFG fields");

    // Illegal values
    apb_expect_error(1, ADDR_NF_CFG, 32'h0080_4007, "NF_LOG2 of 7");
    apb_expect(ADDR_NF_CFG, 32'h00A5_5A03, "NF_CFG after an illegal write");
    apb_expect_error(1, ADDR_SEG_LEN, 32'd0, "SEG_LEN of 0");
    apb_expect_error(1, ADDR_SEG_LEN, 32'd65, "SEG_LEN of 65");
    apb_expect_error(1, ADDR_SEG_LEN, 32'd127, "SEG_LEN of 127");
    apb_expect(ADDR_SEG_LEN, 32'd64, "SEG_LEN after illegal writes");
    apb_write(ADDR_SEG_LEN, 32'd1);
    apb_expect(ADDR_SEG_LEN, 32'd1, "SEG_LEN of 1");
    apb_write(ADDR_SEG_LEN, 32'd64);
    apb_expect(ADDR_SEG_LEN, 32'd64, "SEG_LEN of 64");

    // Back to the values the rounds use
    reg_write(ADDR_CAL_SEL, 32'd0);
    reg_write(ADDR_TOL_PAIR, RESET_TOLERANCE);
    reg_write(ADDR_TOL_SEG, RESET_TOLERANCE);
    reg_write(ADDR_TOL_EARLY, RESET_TOLERANCE);
    reg_write(ADDR_NF_CFG, RESET_NF_CFG);
    reg_write(ADDR_SEG_LEN, 32'd2);

    // FLUSH reads 0; ENABLE acts before the write's apb_pready
    apb_write(ADDR_CTRL, 32'd2);
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after FLUSH alone");
    apb_access(1, ADDR_CTRL, 32'd1, value, error);
    if (error || sts_ready !== 1'b1) begin
      fail($sformatf("sts_ready %b when the ENABLE write returns apb_pready", sts_ready));
    end
    apb_access(1, ADDR_CTRL, 32'd0, value, error);
    if (error || sts_ready !== 1'b0) begin
      fail($sformatf("sts_ready %b when the ENABLE clear returns apb_pready", sts_ready));
    end
    reg_write(ADDR_CTRL, 32'd1);
    apb_expect(ADDR_CTRL, 32'd1, "CTRL with ENABLE");
    apb_expect(ADDR_STATUS, 32'd1, "STATUS enabled and idle");

    // Writes to read-only registers, memories and holes
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_ROUND_NEXT, ADDR_LAST_RESULT_LO, ADDR_LAST_RESULT_HI, ADDR_CIR_ROUND,
                  ADDR_LOG, 16'h17FC, ADDR_CIR, 16'h5FFC};
    foreach (read_only[i]) begin
      apb_expect_error(1, read_only[i], 32'hFFFF_FFFF, "write to a read-only address");
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDR_ROUND_NEXT, 32'd0, "ROUND_NEXT after a write");
    apb_expect(ADDR_LAST_RESULT_LO, 32'd0, "LAST_RESULT_LO after a write");
    unmapped = '{16'h0038, 16'h003C, 16'h0100, 16'h03FC, 16'h0C00, 16'h0FFC, 16'h1800, 16'h2000, 16'h3FFC,
                 16'h6000, 16'h8000, 16'hFFFC};
    foreach (unmapped[i]) begin
      apb_expect_error(0, unmapped[i], 32'd0, "read of an unmapped address");
      apb_expect_error(1, unmapped[i], 32'h0000_0005, "write to an unmapped address");
    end
    apb_expect_error(1, 16'h0011, 32'd5, "misaligned write");
    apb_expect_error(1, 16'h0016, 32'd5, "misaligned write");
    apb_expect_error(0, 16'h0002, 32'd0, "misaligned read");
    apb_expect_error(0, 16'h0401, 32'd0, "misaligned read");
    apb_expect_error(0, 16'h1005, 32'd0, "misaligned read");
    apb_expect_error(0, 16'h4003, 32'd0, "misaligned read");
    apb_expect(ADDR_CAL_SEL, 32'd0, "CAL_SEL after a misaligned write");
    apb_expect(ADDR_TOL_PAIR, RESET_TOLERANCE, "TOL_PAIR after a misaligned write");

    // Tables: write every entry, read a sample back
    write_geometry();
    for (int i = 0; i < 256; i++) begin
      cal_write(i, rng.next());
    end
    write_calibration(0, chain_offsets);
    for (int k = 0; k < 48; k++) begin
      int index;
      index = rng.below(256);
      apb_expect(ADDR_GEO + 16'(4 * index), geo_shadow[index], $sformatf("GEO[%0d]", index));
      index = rng.below(256);
      apb_expect(ADDR_CAL + 16'(4 * index), cal_shadow[index], $sformatf("CAL[%0d]", index));
    end
    apb_expect(ADDR_GEO + 16'h3FC, geo_shadow[255], "GEO[255]");
    apb_expect(ADDR_CAL + 16'h3FC, cal_shadow[255], "CAL[255]");

    // EVENT is write-one-to-clear: strobes without signs on chains 0 and 2
    @(negedge clk_rx);
    for (int c = 0; c < 4; c += 2) begin
      rx_item_t item;
      item.data = '0;
      item.valid = 1;
      item.start = 1;
      item.marker = 0;
      rx_queue[c].push_back(item);
    end
    repeat (100) @(posedge clk_core);
    apb_expect(ADDR_EVENT, 32'h005, "EVENT after strobes without signs");
    apb_write(ADDR_EVENT, 32'h004);
    apb_expect(ADDR_EVENT, 32'h001, "EVENT after clearing bit 2");
    apb_write(ADDR_EVENT, 32'h000);
    apb_expect(ADDR_EVENT, 32'h001, "EVENT after writing 0");
    apb_write(ADDR_EVENT, 32'hFFFF_FFFF);
    apb_expect(ADDR_EVENT, 32'h000, "EVENT after clearing all");

    // A strobe without a round leaves chains 0 and 2 one round out of step until FLUSH
    reg_write(ADDR_CTRL, 32'd3);
    plan = clean_plan(2);
    plan.intend(REASON_ACCEPT);
    issue_round(plan, 1);
    launch_aligned(plan);
    wait_verdict(int'(plan.params.number), 20000);
    wait_rx_idle();

    // Buffer count and sts_ready with rounds waiting
    for (int i = 0; i < 3; i++) begin
      plan = clean_plan(2);
      plan.intend(REASON_ACCEPT);
      plans.push_back(plan);
    end
    issue_round(plans[0], 1);
    wait_signs_done(plans[0]);
    issue_round(plans[1], 1);
    wait_signs_done(plans[1]);
    issue_round(plans[2], 0);
    repeat (20) @(posedge clk_core);
    apb_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b100 || sts_ready !== 1'b0) begin
      fail($sformatf("STATUS 0x%08h, sts_ready %b with two full buffers", value, sts_ready));
    end
    apb_expect(ADDR_ROUND_NEXT, 32'd3, "ROUND_NEXT with two rounds in");
    foreach (plans[i]) begin
      launch_aligned(plans[i]);
    end
    foreach (plans[i]) begin
      wait_verdict(int'(plans[i].params.number), 20000);
    end
    apb_expect(ADDR_ROUND_NEXT, 32'd4, "ROUND_NEXT after four rounds");

    // Log, result registers and CIR of the last round
    wait_rx_idle();
    repeat (50) @(posedge clk_core);
    log_check(0, "apb_map");
    cir_check(plans[2], 8);
    for (int tap = 0; tap < TAPS; tap += 9) begin
      apb_expect(ADDR_CIR + 16'('h800 * 3 + 'h200 * 2 + 4 * tap), plans[2].cir[3][2][tap],
                 $sformatf("CIR chain 3 segment 2 tap %0d", tap));
    end

    // Taps past the window read 0
    for (int tap = TAPS; tap < 128; tap += 5) begin
      apb_expect(ADDR_CIR + 16'('h800 * (tap % 4) + 'h200 * ((tap / 4) % 4) + 4 * tap), 32'd0,
                 $sformatf("CIR tap %0d past the window", tap));
    end
    apb_expect(ADDR_CIR + 16'('h800 * 2 + 'h200 * 3 + 4 * 127), 32'd0, "CIR tap 127");
    run_block_read_case(plans[2]);
    run_count_lost_rounds_case();
    finish_checks(32'd0, "apb_map");
  endtask

  // ---------------------------------------------------------------- resets alone and together

  // An access from the first APB cycle after a reset ends. apb_access holds its answer to the rule of the
  // reset; a read that completes must return the wanted value.
  task automatic first_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input string what, input bit link_reset = 1);
    logic [31:0] value;
    bit error;
    apb_access(write, address, data, value, error, 1);
    if (apb_last_link != (link_reset ? LINK_FIRST : LINK_UP)) begin
      fail($sformatf("bench: %s: first access classed as %s", what, link_name(apb_last_link)));
    end
    if (apb_last_aborted) begin
      fail($sformatf("%s: first access after the reset saw rst_apb_n low", what));
    end else if (error) begin
      note($sformatf("%s: first access answered with apb_pslverr after %0d access cycles", what, apb_last_cycles));
    end else if (!write && value !== data) begin
      fail($sformatf("%s: first access reads 0x%08h, expected 0x%08h", what, value, data));
    end else begin
      note($sformatf("%s: first access answered normally after %0d cycles", what, apb_last_cycles));
    end
  endtask

  // Access until the bridge answers normally, which it must do once the handshake's limit has passed
  task automatic settled_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                output logic [31:0] value);
    bit error;
    error = 1;
    for (int tries = 0; tries < 40 && error; tries++) begin
      apb_access(write, address, wdata, value, error);
      if (error && apb_last_link == LINK_UP) begin
        fail($sformatf("APB %s of 0x%04h answered with apb_pslverr after the handshake's limit",
                       write ? "write" : "read", address));
        return;
      end
    end
  endtask

  task automatic settled_read(input logic [15:0] address, output logic [31:0] value);
    settled_access(0, address, 32'd0, value);
  endtask

  task automatic settled_expect(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    settled_read(address, value);
    if (value !== wanted) begin
      fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h", what, address, value, wanted));
    end
  endtask

  // Every register at its reset value
  task automatic expect_reset_registers(input string what);
    logic [31:0] value;
    settled_read(ADDR_CTRL, value);
    if (value !== 32'd0) begin
      fail($sformatf("%s: CTRL 0x%08h after a core reset", what, value));
    end
    apb_expect(ADDR_SEG_LEN, RESET_SEG_LEN, {what, ", SEG_LEN"});
    apb_expect(ADDR_NF_CFG, RESET_NF_CFG, {what, ", NF_CFG"});
    apb_expect(ADDR_CAL_SEL, 32'd0, {what, ", CAL_SEL"});
    apb_expect(ADDR_TOL_PAIR, RESET_TOLERANCE, {what, ", TOL_PAIR"});
    apb_expect(ADDR_TOL_SEG, RESET_TOLERANCE, {what, ", TOL_SEG"});
    apb_expect(ADDR_TOL_EARLY, RESET_TOLERANCE, {what, ", TOL_EARLY"});
    apb_expect(ADDR_STATUS, 32'd0, {what, ", STATUS"});
    apb_expect(ADDR_EVENT, 32'd0, {what, ", EVENT"});
    apb_expect(ADDR_ROUND_NEXT, 32'd0, {what, ", ROUND_NEXT"});
    apb_expect(ADDR_LAST_RESULT_LO, 32'd0, {what, ", LAST_RESULT_LO"});
    apb_expect(ADDR_LAST_RESULT_HI, 32'd0, {what, ", LAST_RESULT_HI"});
    apb_expect(ADDR_CIR_ROUND, 32'd0, {what, ", CIR_ROUND"});
  endtask

  // Offer a sign word and take a result in the first core cycle after a core reset, released at a falling edge
  task automatic first_core_cycle_checks(input string what);
    sts_valid = 1;
    sts_data = rng.next();
    res_ready = 1;
    #(core_period / 2.0 - SKEW);
    if (sts_ready !== 1'b0) begin
      fail($sformatf("%s: sts_ready %b in the first core cycle after the reset", what, sts_ready));
    end
    if (res_valid !== 1'b0) begin
      fail($sformatf("%s: res_valid %b in the first core cycle after the reset", what, res_valid));
    end
  endtask

  // A clean round at the run's length that must pass. The chains drop what is left of an aborted round at
  // one sign per cycle, so its strobe waits for a whole round of signs to pass first.
  task automatic passing_round(input int len, input string what);
    round_plan plan;
    plan = (len >= 2) ? clean_plan(len) : quiet_plan(len);
    plan.intend(REASON_ACCEPT);
    issue_round(plan, 1);
    wait_signs_done(plan);
    repeat (256 * len + 64) @(posedge clk_core);
    launch_aligned(plan);
    wait_verdict(int'(plan.params.number), 20000);
    note($sformatf("%s: round %0d passed", what, plan.params.number));
  endtask

  task automatic run_reset_alone();
    realtime reset_time;
    round_plan r0;
    round_plan r1;
    round_plan plan;
    logic [31:0] value;
    bit error;
    setup_run(1, 2);
    reg_write(ADDR_TOL_PAIR, 32'h0180);

    // APB reset alone during an access, with rounds running
    note("rst_apb_n alone in mid-traffic");
    r0 = clean_plan(2);
    r0.trigger_word = 600;
    r0.intend(REASON_ACCEPT);
    r1 = clean_plan(2);
    r1.intend(REASON_ACCEPT);
    issue_round(r0, 1);
    launch_aligned(r0);
    issue_round(r1, 1);
    launch_aligned(r1);
    wait_trigger(r0);
    fork
      apb_access(0, ADDR_STATUS, 32'd0, value, error);
      begin
        repeat (2) @(posedge clk_apb);
        #(3.3);
        pulse_resets(0, 0, 1, RESET_MIN);
      end
    join
    first_access(1, ADDR_TOL_PAIR, 32'h0255, "rst_apb_n");
    settled_expect(ADDR_TOL_PAIR, 32'h0180, "TOL_PAIR kept over rst_apb_n, the write after it ignored");
    apb_expect(ADDR_CTRL, 32'd1, "CTRL kept over rst_apb_n");
    wait_verdict(int'(r1.params.number), 20000);
    wait_rx_idle();
    event_check(32'd0, "rst_apb_n");

    // Sample reset alone in segment 1, and a strobe in the first rx cycle after it
    note("rst_rx_n alone in mid-round");
    plan = clean_plan(2);
    plan.trigger_word = 600;
    for (int s = 1; s < 4; s++) begin
      for (int c = 0; c < 4; c++) begin
        plan.present[s][c] = 0;
      end
    end
    plan.intend(REASON_MISSING);
    issue_round(plan, 1);
    launch_aligned(plan);
    wait_trigger(plan);
    #(1.7);
    rst_rx_n = 0;
    rx_purge();
    rx_stray_strobe(4);
    #(RESET_MIN);
    rst_rx_n = 1;
    for (int c = 0; c < 4; c++) begin
      rx_data[c] = '0;
      rx_valid[c] = 1;
      rx_sts_start[c] = 1;
    end
    first_access(0, ADDR_TOL_PAIR, 32'h0180, "rst_rx_n", 0);
    repeat (200) @(posedge clk_core);
    event_check(32'h0F0, "rst_rx_n: rounds aborted, the strobe in reset not taken");
    note("CIR readback after the aborted round");
    cir_check(r1, 1);
    apb_expect(ADDR_TOL_PAIR, 32'h0180, "TOL_PAIR kept over rst_rx_n");
    apb_expect(ADDR_LAST_RESULT_LO, r1.verdict[31:0], "LAST_RESULT_LO kept over rst_rx_n");
    passing_round(2, "after rst_rx_n");
    wait_verdict(int'(plan.params.number), 100);

    // Core reset alone, with a round in segment 1, signs coming in and an APB access in flight
    note("rst_core_n alone in mid-traffic");
    plan = clean_plan(2);
    plan.trigger_word = 600;
    issue_round(plan, 1);
    launch_aligned(plan);
    wait_trigger(plan);
    r0 = clean_plan(2);
    sign_bubbles = 1;
    issue_round(r0, 0);
    repeat (5) @(posedge clk_core);
    fork
      begin
        apb_access(0, ADDR_STATUS, 32'd0, value, error);
        note($sformatf("access in flight at rst_core_n: apb_pslverr %b after %0d access cycles", error,
                       apb_last_cycles));
      end
      begin
        @(posedge clk_apb);
        #(5.1);
        rst_core_n = 0;
        reset_time = $realtime;
        after_core_reset();
        rx_stray_strobe(6);
      end
    join
    apb_access(1, ADDR_GEO + 16'(4 * 17), ~geo_shadow[17], value, error);
    if (apb_last_link != LINK_DOWN) begin
      fail($sformatf("bench: access in rst_core_n classed as %s", link_name(apb_last_link)));
    end
    while ($realtime < reset_time + 400.0) begin
      @(negedge clk_core);
    end
    sign_bubbles = 0;
    rst_core_n = 1;
    fork
      first_core_cycle_checks("rst_core_n");
      first_access(1, ADDR_GEO + 16'(4 * 18), ~geo_shadow[18], "rst_core_n");
    join
    expect_reset_registers("rst_core_n");
    apb_expect(ADDR_GEO + 16'(4 * 17), geo_shadow[17], "GEO[17] after a write in rst_core_n");
    apb_expect(ADDR_GEO + 16'(4 * 18), geo_shadow[18], "GEO[18] after a write from the first cycle after it");
    setup_run(0, 2);
    passing_round(2, "after rst_core_n");

    // Each reset alone at the minimum length
    note("rst_core_n alone at the minimum length, with an access from its first APB cycle");
    wait_rx_idle();
    #(2.9);
    fork
      pulse_resets(1, 0, 0, RESET_MIN);
      begin
        #(0.5);
        apb_access(1, ADDR_GEO + 16'(4 * 19), ~geo_shadow[19], value, error, 1);
        if (apb_last_link != LINK_FALLING) begin
          fail($sformatf("bench: access from the start of rst_core_n classed as %s", link_name(apb_last_link)));
        end
        note($sformatf("access from the start of rst_core_n: apb_pslverr %b after %0d access cycles", error,
                       apb_last_cycles));
      end
    join
    after_core_reset();
    first_access(0, ADDR_CTRL, 32'd0, "rst_core_n at minimum length");
    expect_reset_registers("rst_core_n at minimum length");
    apb_expect(ADDR_GEO + 16'(4 * 19), geo_shadow[19], "GEO[19] after a write from the start of rst_core_n");
    setup_run(0, 2);
    passing_round(2, "after rst_core_n at minimum length");

    note("rst_rx_n alone at the minimum length");
    wait_rx_idle();
    #(4.4);
    pulse_resets(0, 1, 0, RESET_MIN);
    passing_round(2, "after rst_rx_n at minimum length");

    note("rst_apb_n alone at the minimum length");
    reg_write(ADDR_TOL_SEG, 32'h0133);
    #(6.1);
    pulse_resets(0, 0, 1, RESET_MIN);
    first_access(1, ADDR_TOL_SEG, 32'h0144, "rst_apb_n at minimum length");
    settled_expect(ADDR_TOL_SEG, 32'h0133, "TOL_SEG kept over rst_apb_n, the write after it ignored");
    passing_round(2, "after rst_apb_n at minimum length");

    // All three together at the minimum length
    note("every reset together at the minimum length");
    wait_rx_idle();
    #(3.7);
    pulse_resets(1, 1, 1, RESET_MIN);
    after_core_reset();
    first_access(1, ADDR_GEO + 16'(4 * 20), ~geo_shadow[20], "every reset");
    expect_reset_registers("every reset");
    apb_expect(ADDR_GEO + 16'(4 * 20), geo_shadow[20], "GEO[20] after a write from the first cycle after every reset");
    setup_run(0, 2);
    passing_round(2, "after every reset");
    finish_checks(32'd0, "reset_alone");
  endtask

  // ---------------------------------------------------------------- resets across an APB transfer

  task automatic run_reset_sweep_apb();
    logic [31:0] value;
    bit error;
    bit write_done;
    bit write_error;
    watch_apb_output_edges();
    wait_link_settled();

    // Geometry writes from each core cycle of the first APB cycles of a core reset, and of its release
    for (int k = 0; k < 20; k++) begin
      realtime fall;
      logic [31:0] fresh;
      geo_write(32 + k, rng.next());
      geo_write(64 + k, rng.next());
      @(posedge clk_apb);
      #(1.3 + real'(k) * 0.7);
      rst_core_n = 0;
      fall = $realtime;
      after_core_reset();
      #(real'(k) * core_period + 0.4);
      apb_access(1, ADDR_GEO + 16'(4 * (32 + k)), ~geo_shadow[32 + k], value, error, 1);
      note($sformatf("write %0.1f ns into the core reset (%s): apb_pslverr %b after %0d access cycles",
                     real'(k) * core_period + 0.4, link_name(apb_last_link), error, apb_last_cycles));
      while ($realtime < fall + 300.0 + real'(k) * 1.7) begin
        #(0.1);
      end
      rst_core_n = 1;
      #(real'(k) * 1.5 * core_period + 0.2);
      fresh = rng.next();
      apb_access(1, ADDR_GEO + 16'(4 * (64 + k)), fresh, value, error, 1);
      note($sformatf("write %0.1f ns after the core reset (%s): apb_pslverr %b after %0d access cycles",
                     real'(k) * 1.5 * core_period + 0.2, link_name(apb_last_link), error, apb_last_cycles));
      if (!error) begin
        geo_shadow[64 + k] = fresh;
      end
      settled_expect(ADDR_TOL_PAIR, RESET_TOLERANCE, "TOL_PAIR after the core reset");
      apb_expect(ADDR_GEO + 16'(4 * (32 + k)), geo_shadow[32 + k], "geometry write in the core reset");
      apb_expect(ADDR_GEO + 16'(4 * (64 + k)), geo_shadow[64 + k], "geometry write after the core reset");
    end

    // Core reset at each core cycle of a register write
    for (int k = 0; k < 24; k++) begin
      reg_write(ADDR_TOL_PAIR, 32'h1234);
      write_done = 0;
      fork
        begin
          apb_access(1, ADDR_TOL_PAIR, 32'h0BAD, value, write_error);
          write_done = 1;
        end
        begin
          @(posedge clk_apb);
          #(real'(k) * core_period + 1.1);
          pulse_resets(1, 0, 0, RESET_MIN);
        end
      join
      after_core_reset();
      first_access(1, ADDR_TOL_PAIR, 32'h0F0F, $sformatf("core reset at cycle %0d of a write", k));
      settled_read(ADDR_TOL_PAIR, value);
      if (value !== RESET_TOLERANCE) begin
        fail($sformatf("core reset at cycle %0d of a write: TOL_PAIR 0x%08h afterwards", k, value));
      end
      reg_write(ADDR_TOL_PAIR, 32'h0055);
      apb_expect(ADDR_TOL_PAIR, 32'h0055, "write after the core reset");
      repeat (10) @(posedge clk_apb);
      apb_expect(ADDR_TOL_PAIR, 32'h0055, "no write replayed after the core reset");
    end

    // APB reset at each core cycle of a register write
    for (int k = 0; k < 24; k++) begin
      reg_write(ADDR_TOL_PAIR, 32'h1234);
      write_done = 0;
      write_error = 0;
      fork
        begin
          apb_access(1, ADDR_TOL_PAIR, 32'h0BAD, value, write_error);
          write_done = !apb_last_aborted;
        end
        begin
          @(posedge clk_apb);
          #(real'(k) * core_period + 1.1);
          pulse_resets(0, 0, 1, RESET_MIN);
        end
      join
      first_access(1, ADDR_TOL_PAIR, 32'h0F0F, $sformatf("APB reset at cycle %0d of a write", k));
      settled_read(ADDR_TOL_PAIR, value);
      if (write_done && !write_error && value !== 32'h0BAD) begin
        fail($sformatf("APB reset at cycle %0d: the completed write is lost, TOL_PAIR 0x%08h", k, value));
      end
      if (value !== 32'h0BAD && value !== 32'h1234) begin
        fail($sformatf("APB reset at cycle %0d of a write: TOL_PAIR 0x%08h", k, value));
      end
      reg_write(ADDR_TOL_PAIR, 32'h0077);
      apb_expect(ADDR_TOL_PAIR, 32'h0077, "write after the APB reset");
      repeat (10) @(posedge clk_apb);
      apb_expect(ADDR_TOL_PAIR, 32'h0077, "no write replayed after the APB reset");
    end

    // Core reset at each core cycle of a geometry write. The entry takes the old or the new word, and its
    // neighbours and entry 0 keep theirs.
    geo_write(0, rng.next());
    for (int k = 0; k < 24; k++) begin
      int index;
      logic [31:0] fresh;
      index = 100 + 2 * k;
      for (int i = index - 1; i <= index + 1; i++) begin
        geo_write(i, rng.next());
      end
      fresh = rng.next();
      fork
        apb_access(1, ADDR_GEO + 16'(4 * index), fresh, value, write_error);
        begin
          @(posedge clk_apb);
          #(real'(k) * core_period + 1.1 + real'(k % 5) * 1.3);
          pulse_resets(1, 0, 0, RESET_MIN);
        end
      join
      after_core_reset();
      settled_read(ADDR_GEO + 16'(4 * index), value);
      if (value !== geo_shadow[index] && value !== fresh) begin
        fail($sformatf("core reset at cycle %0d of a geometry write: GEO[%0d] 0x%08h, neither 0x%08h nor 0x%08h",
                       k, index, value, geo_shadow[index], fresh));
      end
      note($sformatf("core reset at cycle %0d of a geometry write: GEO[%0d] holds the %s word", k, index,
                     (value === fresh) ? "new" : "old"));
      geo_shadow[index] = value;
      apb_expect(ADDR_GEO + 16'(4 * (index - 1)), geo_shadow[index - 1], "GEO below the written entry");
      apb_expect(ADDR_GEO + 16'(4 * (index + 1)), geo_shadow[index + 1], "GEO above the written entry");
      apb_expect(ADDR_GEO, geo_shadow[0], "GEO[0] after a core reset in a geometry write");
    end

    // A read across both resets at once
    for (int k = 0; k < 8; k++) begin
      fork
        apb_access(0, ADDR_ID, 32'd0, value, error);
        begin
          @(posedge clk_apb);
          #(real'(3 * k) * core_period + 2.3);
          pulse_resets(1, 0, 1, RESET_MIN);
        end
      join
      after_core_reset();
      first_access(0, ADDR_ID, ID_VALUE, $sformatf("both resets at cycle %0d of a read", 3 * k));
      settled_expect(ADDR_ID, ID_VALUE, "ID after both resets");
    end
    run_core_reset_phases_case();
    run_rx_reset_phases_case();
    run_link_release_edge_case();
    apb_expect(ADDR_STATUS, 32'd0, "STATUS at the end");
    event_check(32'd0, "reset_sweep_apb");
  endtask

  // ---------------------------------------------------------------- APB outputs at clk_apb edges only

  bit apb_edges_armed = 0;
  realtime apb_edge_time = 0.0;
  string apb_change_names [$];
  realtime apb_change_times [$];

  always @(posedge clk_apb) apb_edge_time = $realtime;

  // Note each change of an APB output while rst_apb_n is high, for the next falling edge to judge
  function automatic void apb_output_changed(string name);
    if (apb_edges_armed && rst_apb_n === 1'b1) begin
      apb_change_names.push_back(name);
      apb_change_times.push_back($realtime);
    end
  endfunction

  always @(apb_pready) apb_output_changed("apb_pready");
  always @(apb_pslverr) apb_output_changed("apb_pslverr");
  always @(apb_prdata) apb_output_changed("apb_prdata");

  // Judge the changes at the falling edge, after the rising edge's time is surely recorded. A change must
  // fall in the time step of that rising edge. The gate-level runs of sign-off have no cell delays, so no
  // window after the edge is allowed.
  always @(negedge clk_apb) begin
    foreach (apb_change_times[i]) begin
      if (apb_change_times[i] != apb_edge_time) begin
        fail($sformatf("%s changed at %0.3f ns with rst_apb_n high, between rising edges of clk_apb",
                       apb_change_names[i], apb_change_times[i]));
      end
    end
    apb_change_names.delete();
    apb_change_times.delete();
  end

  task automatic watch_apb_output_edges();
    apb_edges_armed = 1;
    note("APB outputs watched for changes away from the clk_apb rising edges");
  endtask

  // ---------------------------------------------------------------- resets across each phase of an access

  localparam int CROSS_TABLE_READ = 0;
  localparam int CROSS_TABLE_WRITE = 1;
  localparam int CROSS_REG_WRITE = 2;
  localparam int CROSS_REG_READ = 3;
  localparam int CROSS_PHASES = 8;
  localparam int CROSS_TRIALS = 5 * CROSS_PHASES;
  localparam int CROSS_ENTRY = 200;

  // A reset that changes less than this before a clk_apb edge may be seen one edge later in silicon
  localparam real RESET_EDGE_MARGIN = 6.0;

  function automatic string cross_name(int kind);
    case (kind)
      CROSS_TABLE_READ: return "table read";
      CROSS_TABLE_WRITE: return "table write";
      CROSS_REG_WRITE: return "register write";
      default: return "register read";
    endcase
  endfunction

  function automatic bit cross_write(int kind);
    return kind == CROSS_TABLE_WRITE || kind == CROSS_REG_WRITE;
  endfunction

  function automatic logic [15:0] cross_address(int kind);
    if (kind == CROSS_REG_WRITE || kind == CROSS_REG_READ) begin
      return ADDR_TOL_PAIR;
    end
    return ADDR_GEO + 16'(4 * CROSS_ENTRY);
  endfunction

  // Offset of trial i from the setup edge: eight phases in each of the setup cycle, the first wait cycle, the
  // cycle in which the acknowledge leaves the core, the cycle in which it crosses and the answer cycle. The
  // phases also move against the core clock.
  function automatic real cross_offset(int i, int normal_cycles);
    int cycle [5];
    cycle = '{1, 2, normal_cycles - 1, normal_cycles, normal_cycles + 1};
    return real'(cycle[i / CROSS_PHASES] - 1) * apb_period + real'(i % CROSS_PHASES) * apb_period /
           real'(CROSS_PHASES) + 1.0 + 0.37 * real'(i % 7);
  endfunction

  // One access whose setup cycle starts at the next clk_apb edge, with a reset falling offset ns after that
  // edge, or none for an offset below 0
  task automatic cross_trial(input int kind, input bit core, input real offset, input logic [31:0] wdata,
                             output bit error, output int cycles, output logic [31:0] rdata);
    @(posedge clk_apb);
    #(SKEW);
    if (offset < 0.0) begin
      apb_access(cross_write(kind), cross_address(kind), wdata, rdata, error, 1);
    end else begin
      fork
        apb_access(cross_write(kind), cross_address(kind), wdata, rdata, error, 1);
        begin
          #(offset - SKEW);
          pulse_resets(core, !core, 0, RESET_MIN);
        end
      join
    end
    cycles = apb_last_cycles;
  endtask

  // One access after the link has settled, which must be answered normally. Wait for an edge first, so that
  // the time of a reset's rise in this time step is recorded.
  task automatic cross_follow(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, input string what);
    bit error;
    @(posedge clk_apb);
    wait_link_settled();
    apb_access(write, address, wdata, rdata, error);
    if (error) begin
      fail($sformatf("%s: the next access to 0x%04h answered with apb_pslverr", what, address));
    end
  endtask

  // Access cycles of a kind without a reset, from a setup cycle at the same place. The current value is
  // written back.
  task automatic cross_calibrate(input int kind, input logic [31:0] wdata, output int cycles);
    bit error;
    logic [31:0] rdata;
    cross_trial(kind, 0, -1.0, wdata, error, cycles, rdata);
    if (error) begin
      fail($sformatf("%s answered with apb_pslverr without a reset", cross_name(kind)));
    end
    if (cycles < 4) begin
      fail($sformatf("bench: %s answered in access cycle %0d, too early for the phases", cross_name(kind), cycles));
    end
    note($sformatf("%s: apb_pready in access cycle %0d without a reset", cross_name(kind), cycles));
  endtask

  // rst_core_n falls in each phase of a table read, a table write and a register write. With apb_pready first
  // high in access cycle C, the acknowledge leaves the core between edges C - 2 and C - 1 after the setup
  // edge. A fall after edge C - 1 must leave the answer as it is, and a fall before edge C - 2 must end the
  // access with apb_pslverr 1 from the third clk_apb edge after the fall. Between the two, the outcome
  // switches once.
  task automatic run_core_reset_phases_case();
    case_open("p1_core_reset_phases");
    wait_link_settled();
    geo_write(CROSS_ENTRY, rng.next());
    for (int kind = CROSS_TABLE_READ; kind <= CROSS_REG_WRITE; kind++) begin
      int normal_cycles;
      int errors_seen;
      real last_error;
      bit normal_seen;
      cross_calibrate(kind, (kind == CROSS_REG_WRITE) ? RESET_TOLERANCE : geo_shadow[CROSS_ENTRY], normal_cycles);
      errors_seen = 0;
      last_error = -1.0;
      normal_seen = 0;
      for (int i = 0; i < CROSS_TRIALS; i++) begin
        real offset;
        real to_edge;
        int first_edge;
        int wanted;
        bit error;
        int cycles;
        logic [31:0] rdata;
        logic [31:0] fresh;
        logic [31:0] old;
        logic [31:0] value;
        string what;
        offset = cross_offset(i, normal_cycles);
        first_edge = int'($ceil(offset / apb_period));
        to_edge = real'(first_edge) * apb_period - offset;
        fresh = rng.next();
        old = geo_shadow[CROSS_ENTRY];
        what = $sformatf("%s, rst_core_n falling %0.2f ns after the setup edge", cross_name(kind), offset);
        cross_trial(kind, 1, offset, fresh, error, cycles, rdata);
        after_core_reset();

        // Check the answer against the phase of the fall
        if (error) begin
          errors_seen++;
          last_error = offset;
          wanted = first_edge + 2;
          if (offset > real'(normal_cycles - 1) * apb_period) begin
            fail({what, ": apb_pslverr 1 although the acknowledge had left the core"});
          end else if (normal_seen) begin
            fail({what, ": apb_pslverr 1 after an earlier fall had left the answer normal"});
          end else if (cycles != wanted && !(to_edge < RESET_EDGE_MARGIN && cycles == wanted + 1)) begin
            fail($sformatf("%s: apb_pslverr in access cycle %0d, expected %0d (the third edge after the fall)",
                           what, cycles, wanted));
          end
        end else begin
          normal_seen = 1;
          if (offset <= real'(normal_cycles - 2) * apb_period) begin
            fail({what, ": answered normally although the reset fell before the acknowledge could leave"});
          end else if (cycles != normal_cycles) begin
            fail($sformatf("%s: apb_pready in access cycle %0d, expected %0d", what, cycles, normal_cycles));
          end else if (kind == CROSS_TABLE_READ && rdata !== old) begin
            fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, old));
          end
        end

        // Check the effect, and that the next access is carried out
        case (kind)
          CROSS_TABLE_READ: begin
            cross_follow(1, cross_address(kind), fresh, value, what);
            geo_shadow[CROSS_ENTRY] = fresh;
          end
          CROSS_TABLE_WRITE: begin
            cross_follow(0, cross_address(kind), 32'd0, value, what);
            if (!error && value !== fresh) begin
              fail($sformatf("%s: answered normally, but the entry holds 0x%08h and not 0x%08h", what, value,
                             fresh));
            end else if (value !== fresh && value !== old) begin
              fail($sformatf("%s: the entry holds 0x%08h, neither 0x%08h nor 0x%08h", what, value, old, fresh));
            end else if (offset < apb_period && value !== old) begin
              fail($sformatf("%s: a write whose setup cycle the reset crossed was done", what));
            end
            geo_shadow[CROSS_ENTRY] = value;
          end
          default: begin
            cross_follow(0, cross_address(kind), 32'd0, value, what);
            if (value !== RESET_TOLERANCE) begin
              fail($sformatf("%s: TOL_PAIR 0x%08h after the core reset", what, value));
            end
          end
        endcase
      end
      note($sformatf("%s: %0d falls, apb_pslverr 1 up to %0.2f ns after the setup edge and normal from then on",
                     cross_name(kind), CROSS_TRIALS, last_error));
      if (errors_seen == 0 || errors_seen == CROSS_TRIALS) begin
        fail($sformatf("bench: the falls across a %s gave a single outcome", cross_name(kind)));
      end
    end
    case_close();
  endtask

  // One access crossed by rst_rx_n, which must be answered as without it
  task automatic rx_cross_trial(input int kind, input int i, input logic [31:0] value, input int normal_cycles);
    real offset;
    bit error;
    int cycles;
    logic [31:0] rdata;
    string what;
    offset = cross_offset(i, normal_cycles);
    what = $sformatf("%s, rst_rx_n falling %0.2f ns after the setup edge", cross_name(kind), offset);
    cross_trial(kind, 0, offset, value, error, cycles, rdata);
    if (error) begin
      fail({what, ": apb_pslverr 1"});
    end else if (cycles != normal_cycles) begin
      fail($sformatf("%s: apb_pready in access cycle %0d, expected %0d", what, cycles, normal_cycles));
    end else if (!cross_write(kind) && rdata !== value) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, value));
    end
  endtask

  // rst_rx_n falls in each phase of a table write and a register write, and of a read of each after it, which
  // must return the word written
  task automatic run_rx_reset_phases_case();
    int normal_cycles [4];
    case_open("p1_rx_reset_phases");
    wait_link_settled();
    cross_calibrate(CROSS_TABLE_WRITE, geo_shadow[CROSS_ENTRY], normal_cycles[CROSS_TABLE_WRITE]);
    cross_calibrate(CROSS_TABLE_READ, 32'd0, normal_cycles[CROSS_TABLE_READ]);
    cross_calibrate(CROSS_REG_WRITE, RESET_TOLERANCE, normal_cycles[CROSS_REG_WRITE]);
    cross_calibrate(CROSS_REG_READ, 32'd0, normal_cycles[CROSS_REG_READ]);
    for (int i = 0; i < CROSS_TRIALS; i++) begin
      logic [31:0] fresh;
      fresh = rng.next();
      rx_cross_trial(CROSS_TABLE_WRITE, i, fresh, normal_cycles[CROSS_TABLE_WRITE]);
      rx_cross_trial(CROSS_TABLE_READ, i, fresh, normal_cycles[CROSS_TABLE_READ]);
      geo_shadow[CROSS_ENTRY] = fresh;
      fresh = {16'd0, 16'(rng.next())};
      rx_cross_trial(CROSS_REG_WRITE, i, fresh, normal_cycles[CROSS_REG_WRITE]);
      rx_cross_trial(CROSS_REG_READ, i, fresh, normal_cycles[CROSS_REG_READ]);
    end
    reg_write(ADDR_TOL_PAIR, RESET_TOLERANCE);
    event_check(32'd0, "p1_rx_reset_phases");
    case_close();
  endtask

  // ---------------------------------------------------------------- edge at which the link is up again

  // Edge 1 is the first clk_apb edge after the reset rises, with the rise at least RESET_EDGE_MARGIN before it.
  // An access whose setup cycle ends on edge LINK_LAST_REFUSED or earlier gets apb_pslverr 1, and one whose
  // setup ends on the edge after it is carried out. An APB reset keeps the slave itself in reset up to edge 2,
  // so an access whose setup ends on edge 1 or 2 is answered in the cycle from edge 3.
  localparam int LINK_LAST_REFUSED = 5;
  localparam int LINK_ENTRY = 210;

  task automatic link_edge_trial(input bit core, input int setup_edge, input real ahead, input bit write);
    realtime base;
    bit error;
    logic [31:0] rdata;
    logic [31:0] fresh;
    logic [31:0] old;
    logic [31:0] value;
    int wanted;
    int cycles;
    string access;
    string reset;
    string what;
    fresh = rng.next();
    old = geo_shadow[LINK_ENTRY];
    access = "read";
    if (write) begin
      access = "write";
    end
    reset = "rst_apb_n";
    if (core) begin
      reset = "rst_core_n";
    end
    what = $sformatf("%s with its setup cycle ending on edge %0d after %s rises %0.1f ns before edge 1", access,
                     setup_edge, reset, ahead);

    // Raise the reset ahead ns before the fifth edge from here, which becomes edge 1, and start the setup cycle
    // one edge before the chosen one
    @(posedge clk_apb);
    base = $realtime;
    fork
      begin
        #(apb_period - ahead);
        pulse_resets(core, 0, !core, RESET_MIN);
      end
      begin
        #(real'(3 + setup_edge) * apb_period + SKEW);
        apb_access(write, ADDR_GEO + 16'(4 * LINK_ENTRY), fresh, rdata, error, 1);
      end
    join
    cycles = apb_last_cycles;
    if (core) begin
      after_core_reset();
    end

    if (setup_edge <= LINK_LAST_REFUSED) begin
      wanted = (!core && setup_edge < 3) ? 4 - setup_edge : 1;
      if (!error) begin
        fail({what, ": carried out, expected apb_pslverr 1"});
      end else if (cycles != wanted) begin
        fail($sformatf("%s: apb_pslverr in access cycle %0d, expected %0d", what, cycles, wanted));
      end
    end else begin
      if (error) begin
        fail({what, ": apb_pslverr 1, expected the access carried out"});
      end else if (!write && rdata !== old) begin
        fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, rdata, old));
      end
    end

    cross_follow(0, ADDR_GEO + 16'(4 * LINK_ENTRY), 32'd0, value, what);
    if (write && !error && value !== fresh) begin
      fail($sformatf("%s: answered normally, but the entry holds 0x%08h and not 0x%08h", what, value, fresh));
    end else if ((!write || error) && value !== old) begin
      fail($sformatf("%s: the entry holds 0x%08h, expected 0x%08h", what, value, old));
    end
    geo_shadow[LINK_ENTRY] = value;
    note($sformatf("%s: apb_pslverr %b in access cycle %0d", what, error, cycles));
  endtask

  task automatic run_link_release_edge_case();
    real aheads [6];
    aheads = '{6.2, 12.9, 19.3, 25.7, 29.9, 9.4};
    case_open("p1_link_release_edge");
    wait_link_settled();
    geo_write(LINK_ENTRY, rng.next());
    for (int side = 0; side < 2; side++) begin
      for (int write = 0; write < 2; write++) begin
        for (int edge_number = 1; edge_number <= LINK_LAST_REFUSED + 1; edge_number++) begin
          link_edge_trial(side == 0, edge_number, aheads[(edge_number + 3 * write + side) % 6], write == 1);
        end
      end
    end
    case_close();
  endtask

  // ---------------------------------------------------------------- resets across a sample word

  task automatic run_reset_sweep_fifo();
    round_plan victim;
    setup_run(1, 1);

    // Sample reset at each core cycle after a word is taken
    for (int k = 0; k < 8; k++) begin
      victim = quiet_plan(1);
      victim.trigger_word = 60;
      for (int s = 0; s < 4; s++) begin
        for (int c = 0; c < 4; c++) begin
          victim.present[s][c] = 0;
        end
      end
      issue_round(victim, 1);
      launch_aligned(victim);
      wait_trigger(victim);
      #(real'(k) * core_period + core_period * 0.4);
      rst_rx_n = 0;
      rx_purge();
      #(RESET_MIN);
      rst_rx_n = 1;
      repeat (100) @(posedge clk_core);
      event_check(32'h0F0, $sformatf("rx reset at cycle %0d of a word", k));
      passing_round(1, $sformatf("after the rx reset at cycle %0d", k));
      wait_rx_idle();
    end

    // Core reset at each core cycle after a word is taken
    for (int k = 0; k < 8; k++) begin
      victim = quiet_plan(1);
      victim.trigger_word = 60;
      issue_round(victim, 1);
      launch_aligned(victim);
      wait_trigger(victim);
      #(real'(k) * core_period + core_period * 0.4);
      pulse_resets(1, 0, 0, RESET_MIN);
      after_core_reset();
      expect_reset_registers($sformatf("core reset at cycle %0d of a word", k));
      setup_run(0, 1);
      passing_round(1, $sformatf("after the core reset at cycle %0d", k));
      wait_rx_idle();
    end

    // Core reset in each core cycle around a verdict's log write, and in the checker's table reads before it.
    // The entry below holds the verdict of the round before, which must survive, and the entry at LOG_PTR is
    // the one being written. The rounds after each reset use the tables, so a spoiled entry in use also shows
    // in their verdicts.
    begin
      int offsets [12];
      offsets = '{-20, -17, -14, -11, -2, -2, -1, -1, 0, 0, 1, 1};
      for (int t = 0; t < 12; t++) begin
        round_plan first;
        round_plan trial;
        longint delay;
        longint target;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] status;
        logic [63:0] earlier;
        logic [15:0] kept_entry;
        logic [15:0] written_entry;
        first = quiet_plan(1);
        first.intend(REASON_ACCEPT);
        issue_round(first, 1);
        launch_aligned(first);
        wait_verdict(int'(first.params.number), 20000);
        delay = got_first_cycle[int'(first.params.number)] - last_mark(first);
        apb_read(ADDR_STATUS, status);
        kept_entry = ADDR_LOG + 16'(8 * ((status[11:4] + 255) % 256));
        written_entry = ADDR_LOG + 16'(8 * status[11:4]);
        apb_read(written_entry, low);
        apb_read(written_entry + 16'd4, high);
        earlier = {high, low};
        trial = quiet_plan(1);
        trial.intend(REASON_ACCEPT);
        issue_round(trial, 1);
        launch_aligned(trial);
        while (!(trial.latency_seen[0] && trial.latency_seen[1] && trial.latency_seen[2] &&
                 trial.latency_seen[3])) begin
          @(posedge clk_core);
        end
        target = last_mark(trial) + delay + longint'(offsets[t]);
        while (core_cycles < target) begin
          @(posedge clk_core);
        end
        #(core_period * ((t % 2 == 0) ? 0.3 : 0.75));
        note($sformatf("core reset %0d cycles from the log write of round %0d", offsets[t], trial.params.number));
        pulse_resets(1, 0, 0, RESET_MIN);
        after_core_reset();
        settled_read(kept_entry, low);
        apb_read(kept_entry + 16'd4, high);
        if ({high, low} !== first.verdict) begin
          fail($sformatf("core reset %0d cycles from a log write: entry at 0x%04h 0x%016h, expected 0x%016h",
                         offsets[t], kept_entry, {high, low}, first.verdict));
        end
        apb_read(written_entry, low);
        apb_read(written_entry + 16'd4, high);
        if ({high, low} !== earlier && {high, low} !== trial.verdict) begin
          fail($sformatf("core reset %0d cycles from a log write: entry at 0x%04h 0x%016h, not 0x%016h or 0x%016h",
                         offsets[t], written_entry, {high, low}, earlier, trial.verdict));
        end
        note($sformatf("log entry at 0x%04h holds the %s word", written_entry,
                       ({high, low} === trial.verdict) ? "new" : "old"));
        setup_run(0, 1);
        wait_rx_idle();
      end
      passing_round(1, "after the resets around log writes");
    end
    finish_checks(32'd0, "reset_sweep_fifo");
  endtask

  // Each run draws its own numbers from the same seed
  function automatic int unsigned name_hash(string name);
    int unsigned hash;
    hash = 32'd2166136261;
    for (int i = 0; i < name.len(); i++) begin
      hash = (hash ^ 32'(name[i])) * 32'd16777619;
    end
    return hash;
  endfunction

  // Stop a run that hangs
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 4000.0;
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
    $display("BENCH FAIL watchdog");
    $finish(0);
  end

  // ---------------------------------------------------------------- main

  bit run_start = 0;
  bit run_known = 0;

  initial begin
    // Quiet ports and every reset low from time 0
    rst_core_n = 0;
    rst_rx_n = 0;
    rst_apb_n = 0;
    sts_valid = 0;
    sts_data = '0;
    res_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    rx_valid = '0;
    rx_sts_start = '0;
    for (int c = 0; c < 4; c++) begin
      rx_data[c] = '0;
      rx_marker_now[c] = 0;
      rx_words_sent[c] = 0;
      rx_round_words[c] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      cal_shadow[i] = '0;
      geo_shadow[i] = '0;
      cal_known[i] = 0;
      geo_known[i] = 0;
    end
    shadows_to_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng = new(seed ^ name_hash(test_name));
    for (int c = 0; c < 4; c++) begin
      chain_offsets[c] = rng.below(4096);
    end
    note($sformatf("run %s seed %0d", test_name, seed));

    // Release the power-up reset after the specification's minimum length
    #(1.0);
    checks_armed = 1;
    #(RESET_MIN - 1.0 + 0.37);
    rst_core_n = 1;
    rst_rx_n = 1;
    rst_apb_n = 1;

    run_start = 1;
  end

  // Close a run with its verdict line
  task automatic conclude();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    end
    $finish(0);
  endtask

  // One process per run keeps each one's code apart
  initial begin
    wait (run_start);
    #(1.0);
    if (!run_known) begin
      fail($sformatf("no run named %s", test_name));
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "workload") begin
      run_known = 1;
      run_workload();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "fullrate") begin
      run_known = 1;
      run_fullrate();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "fp_edges") begin
      run_known = 1;
      run_fp_edges();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "fp_spread") begin
      run_known = 1;
      run_fp_spread();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "mismatch") begin
      run_known = 1;
      run_mismatch();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "phase_bins") begin
      run_known = 1;
      run_phase_bins();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "sign_flow") begin
      run_known = 1;
      run_sign_flow();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reg_rounds") begin
      run_known = 1;
      run_reg_rounds();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "backpressure") begin
      run_known = 1;
      run_backpressure();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "apb_map") begin
      run_known = 1;
      run_apb_map();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_alone") begin
      run_known = 1;
      run_reset_alone();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_sweep_apb") begin
      run_known = 1;
      run_reset_sweep_apb();
      conclude();
    end
  end

  initial begin
    wait (run_start);
    if (test_name == "reset_sweep_fifo") begin
      run_known = 1;
      run_reset_sweep_fifo();
      conclude();
    end
  end

endmodule
