`timescale 1ns/1ps

module iag_tb;

  import iag_model_pkg::*;

  localparam int QUEUE_IDS = 4096;
  localparam int ST_WAIT = 0;
  localparam int ST_OKAY = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_ABANDONED = 3;
  localparam int RESET_H = 1;
  localparam int RESET_CORE = 2;
  localparam int RESET_BOTH = 3;
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_DIRECT = 1;
  localparam int PHASE_CORE = 2;

  localparam logic [11:0] A_STATUS = 12'h000;
  localparam logic [11:0] A_CONTROL = 12'h004;
  localparam logic [11:0] A_SWAP = 12'h008;
  localparam logic [11:0] A_SEG = 12'h010;
  localparam logic [11:0] A_WORD = 12'h014;
  localparam logic [11:0] A_DROP_SLOT = 12'h018;
  localparam logic [11:0] A_DROP_NOPKT = 12'h01C;
  localparam logic [11:0] A_ABORT = 12'h020;
  localparam logic [11:0] A_LOST_LO = 12'h028;
  localparam logic [11:0] A_LOST_HI = 12'h02C;
  localparam logic [11:0] A_CAL = 12'h400;

  // CLOCKS AND RESETS
  real    core_period = 1.0;
  real    hclk_offset = 0.3;
  logic   core_clk = 1'b0;
  logic   hclk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   hresetn = 1'b0;
  bit     running = 0;
  longint cyc = 0;                 // core cycle, counted at falling edges
  longint hcyc = 0;                // hclk cycle, counted at falling edges
  string  test = "workload";
  string  tests[$];
  int     seed = 1;
  int     failures = 0;
  longint watchdog_ns = 400000;

  // DUT PORTS
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  logic          seg_valid = 1'b0;
  logic [5:0]    seg_chan = '0;
  logic          seg_sop = 1'b0;
  logic          seg_eop = 1'b0;
  logic [6:0]    seg_bytes = '0;
  logic          seg_err = 1'b0;
  logic [511:0]  seg_data = '0;
  wire           grant_valid;
  wire  [5:0]    grant_chan;
  wire           word_valid;
  wire  [511:0]  word_data;
  wire  [7:0]    word_d0_start;
  wire  [7:0]    word_d0_end;
  wire  [2:0]    word_d0_byte;
  wire  [5:0]    word_d0_chan;
  wire           word_d0_err;
  wire  [7:0]    word_d1_start;
  wire  [7:0]    word_d1_end;
  wire  [2:0]    word_d1_byte;
  wire  [5:0]    word_d1_chan;
  wire           word_d1_err;
  logic [575:0]  egr_in = '0;
  wire  [575:0]  egr_out;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [2:0]    ahb_hburst = '0;
  logic [3:0]    ahb_hprot = 4'd3;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;

  iag dut (
    .core_clk      (core_clk),
    .hclk          (hclk),
    .core_rst_n    (core_rst_n),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .seg_valid     (seg_valid),
    .seg_chan      (seg_chan),
    .seg_sop       (seg_sop),
    .seg_eop       (seg_eop),
    .seg_bytes     (seg_bytes),
    .seg_err       (seg_err),
    .seg_data      (seg_data),
    .grant_valid   (grant_valid),
    .grant_chan    (grant_chan),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_d0_start (word_d0_start),
    .word_d0_end   (word_d0_end),
    .word_d0_byte  (word_d0_byte),
    .word_d0_chan  (word_d0_chan),
    .word_d0_err   (word_d0_err),
    .word_d1_start (word_d1_start),
    .word_d1_end   (word_d1_end),
    .word_d1_byte  (word_d1_byte),
    .word_d1_chan  (word_d1_chan),
    .word_d1_err   (word_d1_err),
    .egr_in        (egr_in),
    .egr_out       (egr_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp)
  );

  iag_model model;

  // REPORTING
  function automatic void fail(string message);
    $display("BENCH FAIL cycle %0d (%0t): %s", cyc, $realtime, message);
    failures++;
    if (failures >= 4) begin
      $display("BENCH FAIL stopped after %0d mismatches", failures);
      $finish;
    end
  endfunction

  // Cycle t runs from the rising edge before t * core_period to the one after
  function automatic longint core_now();
    return longint'($floor($realtime / core_period + 0.5));
  endfunction

  // MAC STATE
  typedef struct {
    bit         idle;         // leave this grant unanswered
    bit         sop;
    bit         eop;
    logic [6:0] bytes;
    bit         err;
    logic [5:0] chan;         // injected segments only
    longint     at;           // injected segments: the cycle to send in
  } item_t;

  item_t  script[CHANNELS][$];
  item_t  inject[$];
  int     auto_min[CHANNELS];
  int     auto_max[CHANNELS];
  int     idle_pct[CHANNELS];
  int     pkt_left[CHANNELS];
  int     pkt_phase[CHANNELS];
  int     phase = 0;
  bit     mix_sizes = 0;
  int     fault_permille = 0;
  int     stray_pct = 0;
  bit     answer_in_reset = 0;     // answer the grants on the port until the core reset stops them
  int     sfill[CHANNELS];         // fill and open as the scripts leave them
  bit     sopen[CHANNELS];

  // PORT CHECK STATE
  bit           seen_grant_valid = 0;
  logic [5:0]   seen_grant_chan = '0;
  logic [575:0] egr_hist[4];
  bit           meter_on = 0;
  longint       meter_bytes = 0;
  longint       meter_frames = 0;
  int           max_latency = 0;
  longint       words_seen = 0;
  logic [511:0] issued_data = '0;      // word_data of the last word on the port
  bit           issued_known = 0;

  // AHB MASTER STATE
  typedef struct {
    logic [11:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          sel;
    logic [2:0]  burst;
    longint      not_before;
    int          reset_at;      // access cycle in which a reset is asserted, -1 for none
    int          reset_kind;
    int          id;
  } ahb_req_t;

  ahb_req_t    ahb_queue[$];
  int          ahb_status[QUEUE_IDS];
  logic [31:0] ahb_result[QUEUE_IDS];
  int          next_id = 0;
  bit          addr_on = 0;
  ahb_req_t    addr_req;
  bit          data_on = 0;
  ahb_req_t    data_req;
  int          data_type = 0;
  int          data_cycle = 0;
  bit          err_first = 0;
  access_t     data_access;
  bit          other_on = 0;
  int          other_wait = 0;
  logic        other_ready = 1'b1;
  logic        hresetn_seen = 1'b0;
  longint      hreset_release_at = -1;
  longint      core_release_at = -1;
  int          reset_request = 0;
  int          gap_pct = 25;
  int          gap_left = 0;
  bit          scramble = 1;
  bit          filler_sel = 0;
  int          core_accesses = 0;
  longint      core_resets = 0;
  longint      resets_asserted = 0;
  longint      accesses_done = 0;

  assign ahb_hready = data_on ? ahb_hreadyout : other_ready;

  always @(posedge hclk)
    hresetn_seen <= hresetn;

  // CORE SIDE, ONCE A CYCLE
  always @(negedge core_clk)
    if (running) begin
      cyc = cyc + 1;
      core_step();
    end

  task automatic core_step();
    longint t;
    t = cyc;
    model.begin_cycle(t, grant_valid === 1'b1, grant_chan);
    model.process_slot(t, word_valid === 1'b1);
    model.collect(t);
    if (t >= model.check_from && t >= 6)
      check_ports(t);
    check_held_word();
    if (t >= 4 && egr_out !== egr_hist[(t - 2) & 3])
      fail($sformatf("egr_out differs from egr_in two cycles earlier in bits %s", diff_bits(egr_out, egr_hist[(t - 2) & 3])));
    drive_segment(t);
    seen_grant_valid = (grant_valid === 1'b1);
    seen_grant_chan = grant_chan;
    for (int i = 0; i < 18; i++)
      egr_in[32*i +: 32] = $urandom;
    egr_hist[t & 3] = egr_in;
    scan_in = 16'($urandom);
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());
  endtask

  // Between words word_data keeps the last issued word, also through a core
  // reset, which clears only word_valid and the descriptors. It is undefined
  // until the first word after power-up.
  function automatic void check_held_word();
    if (word_valid === 1'b1) begin
      issued_data = word_data;
      issued_known = 1;
    end else if (issued_known && word_data !== issued_data) begin
      for (int l = 0; l < 8; l++)
        if (word_data[64*l +: 64] !== issued_data[64*l +: 64]) begin
          fail($sformatf("word_data changed without a word%s: lane %0d was %016x, now %016x",
                         model.in_reset ? " in a core reset" : "", l, issued_data[64*l +: 64], word_data[64*l +: 64]));
          break;
        end
      issued_data = word_data;
    end
  endfunction

  function automatic string diff_bits(logic [575:0] seen, logic [575:0] wanted);
    for (int i = 0; i < 576; i++)
      if (seen[i] !== wanted[i])
        return $sformatf("%0d and up (seen %b, expected %b)", i, seen[i], wanted[i]);
    return "none";
  endfunction

  function automatic string show_descriptor(descriptor_t d);
    return $sformatf("start %02x end %02x byte %0d chan %0d err %0d", d.start_mask, d.end_mask, d.end_byte, d.chan, d.err);
  endfunction

  function automatic void check_ports(longint t);
    descriptor_t d0;
    descriptor_t d1;
    d0 = {word_d0_start, word_d0_end, word_d0_byte, word_d0_chan, word_d0_err};
    d1 = {word_d1_start, word_d1_end, word_d1_byte, word_d1_chan, word_d1_err};

    if (grant_valid !== model.exp_grant_valid || grant_chan !== model.exp_grant_chan)
      fail($sformatf("grant: expected valid %0d chan %0d, seen valid %b chan %0d (bank %0d, lap entry %0d)",
                     model.exp_grant_valid, model.exp_grant_chan, grant_valid, grant_chan, model.active,
                     (t - model.first_grant) % CAL_DEPTH));

    if (word_valid !== model.exp_word.valid) begin
      if (model.exp_word.valid)
        fail($sformatf("word_valid: expected a word (d0 %s), none seen", show_descriptor(model.exp_word.d0)));
      else
        fail($sformatf("word_valid: unexpected word (d0 %s, d1 %s)", show_descriptor(d0), show_descriptor(d1)));
      return;
    end

    if (word_valid) begin
      words_seen++;
      for (int l = 0; l < 8; l++)
        if (word_data[64*l +: 64] !== model.exp_word.data[64*l +: 64]) begin
          fail($sformatf("word_data lane %0d: expected %016x, seen %016x (d0 %s)", l,
                         model.exp_word.data[64*l +: 64], word_data[64*l +: 64], show_descriptor(model.exp_word.d0)));
          break;
        end
      if (d0 !== model.exp_word.d0)
        fail($sformatf("word_d0: expected %s, seen %s", show_descriptor(model.exp_word.d0), show_descriptor(d0)));
      if (d1 !== model.exp_word.d1)
        fail($sformatf("word_d1: expected %s, seen %s", show_descriptor(model.exp_word.d1), show_descriptor(d1)));
      if (model.exp_word_segment >= 0 && t - model.exp_word_segment > max_latency)
        max_latency = int'(t - model.exp_word_segment);
      meter_word(d0, d1);
    end else begin
      if (d0 !== model.last_d0 || d1 !== model.last_d1)
        fail($sformatf("descriptors changed between words: d0 %s, d1 %s, expected d0 %s, d1 %s", show_descriptor(d0),
                       show_descriptor(d1), show_descriptor(model.last_d0), show_descriptor(model.last_d1)));
      if (!model.data_known) begin
        model.last_data = word_data;
        model.data_known = 1;
      end else if (word_data !== model.last_data)
        fail("word_data changed between words");
    end
  endfunction

  // Line rate from the frames that end inside a window of whole laps
  longint frame_bytes[CHANNELS];

  function automatic void frame_end(int c);
    if (meter_on) begin
      meter_bytes += frame_bytes[c] + 20;
      meter_frames++;
    end
    frame_bytes[c] = 0;
  endfunction

  function automatic void meter_word(descriptor_t d0, descriptor_t d1);
    int end0;
    int start1;
    int end1;
    int c;
    c = int'(d0.chan);
    end0 = 8;
    start1 = 8;
    end1 = 8;
    for (int l = 7; l >= 0; l--) begin
      if (d0.end_mask[l])
        end0 = l;
      if (d1.start_mask[l])
        start1 = l;
      if (d1.end_mask[l])
        end1 = l;
    end
    if (d0.start_mask[0])
      frame_bytes[c] = 0;
    if (end0 < 8) begin
      frame_bytes[c] += 8 * end0 + d0.end_byte + 1;
      frame_end(c);
    end else
      frame_bytes[c] += 64;
    if (start1 < 8) begin
      frame_bytes[c] = 0;
      if (end1 < 8) begin
        frame_bytes[c] += 8 * (end1 - start1) + d1.end_byte + 1;
        frame_end(c);
      end else
        frame_bytes[c] += 8 * (8 - start1);
    end
  endfunction

  // MAC
  function automatic segment_t make_segment(logic [5:0] chan, bit sop, bit eop, logic [6:0] bytes, bit err);
    segment_t s;
    s.valid = 1'b1;
    s.chan = chan;
    s.sop = sop;
    s.eop = eop;
    s.bytes = bytes;
    s.err = err;
    for (int i = 0; i < 16; i++)
      s.data[32*i +: 32] = $urandom;
    return s;
  endfunction

  function automatic int pick_size(int c);
    int r;
    if (!mix_sizes)
      return auto_min[c] + int'($urandom % (auto_max[c] - auto_min[c] + 1));
    r = int'($urandom % 100);
    if (r < 45)
      return 64 + int'($urandom % 64);
    if (r < 75)
      return 128 + int'($urandom % 1391);
    if (r < 95)
      return 1518;
    return 9216;
  endfunction

  function automatic segment_t auto_segment(int c);
    segment_t s;
    bit sop;
    int bytes;
    int fault;
    sop = 0;
    if (pkt_left[c] <= 0) begin
      pkt_left[c] = pick_size(c);
      pkt_phase[c] = phase;
      sop = 1;
    end
    bytes = pkt_left[c] > 64 ? 64 : pkt_left[c];
    pkt_left[c] -= bytes;
    s = make_segment(6'(c), sop, pkt_left[c] == 0, 7'(bytes), 1'b0);
    if (fault_permille > 0 && int'($urandom % 1000) < fault_permille) begin
      fault = int'($urandom % 7);
      case (fault)
        0: s.err = 1'b1;
        1: s.bytes = s.eop ? ($urandom % 2 ? 7'd0 : 7'(65 + $urandom % 63)) : 7'($urandom % 64);
        2: s.sop = 1'b0;
        3: s.sop = 1'b1;
        4: s.chan = 6'($urandom);
        5: begin
          s.eop = 1'b1;
          s.bytes = 7'(1 + $urandom % 64);
          pkt_left[c] = 0;
        end
        default: s.valid = 1'b0;
      endcase
    end
    return s;
  endfunction

  function automatic void drive_segment(longint t);
    segment_t s;
    item_t item;
    int c;
    s = '0;
    if (!model.in_reset && t > model.first_grant) begin
      if (inject.size() > 0 && inject[0].at <= t) begin
        item = inject.pop_front();
        s = make_segment(item.chan, item.sop, item.eop, item.bytes, item.err);
      end else if (seen_grant_valid) begin
        c = int'(seen_grant_chan);
        if (script[c].size() > 0) begin
          item = script[c].pop_front();
          if (!item.idle)
            s = make_segment(6'(c), item.sop, item.eop, item.bytes, item.err);
        end else if (auto_max[c] > 0 && int'($urandom % 100) >= idle_pct[c])
          s = auto_segment(c);
      end else if (stray_pct > 0 && int'($urandom % 100) < stray_pct)
        s = make_segment(6'($urandom), 1'($urandom), 1'($urandom), 7'(1 + $urandom % 64), 1'b0);
    end else if (answer_in_reset && model.in_reset && seen_grant_valid) begin
      // A MAC that does not see the core reset goes on answering grants. The
      // model ignores these segments.
      c = int'(seen_grant_chan);
      if (auto_max[c] > 0)
        s = auto_segment(c);
    end
    if (s.valid) begin
      seg_valid = 1'b1;
      seg_chan = s.chan;
      seg_sop = s.sop;
      seg_eop = s.eop;
      seg_bytes = s.bytes;
      seg_err = s.err;
      seg_data = s.data;
    end else begin
      seg_valid = 1'b0;
      seg_chan = 6'($urandom);
      seg_sop = 1'($urandom);
      seg_eop = 1'($urandom);
      seg_bytes = 7'($urandom);
      seg_err = 1'($urandom);
      for (int i = 0; i < 16; i++)
        seg_data[32*i +: 32] = $urandom;
    end
    model.record_segment(t, s);
  endfunction

  // AHB MASTER, ONCE AN HCLK CYCLE
  always @(negedge hclk)
    if (running) begin
      hcyc = hcyc + 1;
      ahb_step();
    end

  task automatic ahb_step();
    bit skip;
    int kind;
    skip = 0;

    // RESETS
    if (hreset_release_at == hcyc) begin
      hresetn = 1'b1;
      hreset_release_at = -1;
    end
    if (core_release_at == hcyc) begin
      core_rst_n = 1'b1;
      model.core_release(core_now());
      core_release_at = -1;
    end
    kind = reset_request;
    reset_request = 0;
    if (data_on && data_req.reset_at == data_cycle + 1)
      kind |= data_req.reset_kind;
    if (kind != 0) begin
      assert_reset(kind);
      skip = 1;
    end

    // DRIVE
    if (hresetn !== 1'b1) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 1'b0;
      ahb_haddr = '0;
      other_ready = 1'b1;
      filler_sel = 0;
    end else begin
      if (data_on && data_cycle == 0)
        ahb_hwdata = data_req.wdata;
      else if (scramble)
        ahb_hwdata = $urandom;
      if (!addr_on) begin
        if (gap_left > 0)
          gap_left--;
        else if (ahb_queue.size() > 0 && ahb_queue[0].not_before <= hcyc) begin
          addr_req = ahb_queue.pop_front();
          addr_on = 1;
          if (gap_pct > 0 && int'($urandom % 100) < gap_pct)
            gap_left = 1 + int'($urandom % 3);
        end
      end
      if (addr_on) begin
        ahb_hsel = addr_req.sel;
        ahb_haddr = addr_req.addr;
        ahb_htrans = addr_req.trans;
        ahb_hwrite = addr_req.write;
        ahb_hsize = addr_req.size;
        ahb_hburst = addr_req.burst;
        ahb_hprot = 4'($urandom);
        filler_sel = 0;
      end else begin
        filler_sel = 1'($urandom);
        ahb_hsel = filler_sel;
        ahb_htrans = 2'b00;
        ahb_haddr = 12'($urandom);
        ahb_hwrite = 1'($urandom);
        ahb_hsize = 3'($urandom);
        ahb_hburst = 3'($urandom);
      end
      other_ready = other_on ? (other_wait == 0) : 1'b1;
      if (addr_on && addr_req.reset_at == 0 && addr_req.reset_kind != 0) begin
        kind = addr_req.reset_kind;
        addr_req.reset_kind = 0;
        assert_reset(kind);
        skip = 1;
        if (hresetn !== 1'b1) begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
        end
      end
    end

    #0.01;
    if (!skip)
      check_response();
    advance();
  endtask

  function automatic void finish_access(access_t record, bit error, logic [31:0] rdata, int id);
    string message;
    message = model.close_access(record, error, rdata);
    if (message != "")
      fail(message);
    if (id >= 0) begin
      ahb_status[id % QUEUE_IDS] = error ? ST_ERROR : ST_OKAY;
      ahb_result[id % QUEUE_IDS] = rdata;
    end
    accesses_done++;
  endfunction

  task automatic assert_reset(int kind);
    resets_asserted++;
    if (kind & RESET_H) begin
      hresetn = 1'b0;
      hreset_release_at = hcyc + 2;
      if (data_on) begin
        if (data_type == PHASE_CORE) begin
          model.abandon(data_access, core_now());
          model.count(data_req.write ? string'("abandoned_write") : string'("abandoned_read"));
        end
        if (data_req.id >= 0)
          ahb_status[data_req.id % QUEUE_IDS] = ST_ABANDONED;
      end
      if (addr_on && addr_req.id >= 0)
        ahb_status[addr_req.id % QUEUE_IDS] = ST_ABANDONED;
      addr_on = 0;
      data_on = 0;
      other_on = 0;
      gap_left = 0;
      core_accesses = 0;
    end
    if (kind & RESET_CORE) begin
      core_rst_n = 1'b0;
      model.core_reset(core_now());
      core_release_at = hcyc + 6;
      core_accesses = 0;
      core_resets++;
      for (int c = 0; c < CHANNELS; c++) begin
        pkt_left[c] = 0;
        sfill[c] = 0;
        sopen[c] = 0;
      end
    end
  endtask

  function automatic void expect_outputs(logic ready, logic resp, string when);
    if (ahb_hreadyout !== ready || ahb_hresp !== resp)
      fail($sformatf("AHB %s: expected hreadyout %b hresp %b, seen %b %b", when, ready, resp, ahb_hreadyout, ahb_hresp));
    if (ahb_hrdata !== 32'd0)
      fail($sformatf("AHB %s: hrdata is %08x outside the last cycle of an OKAY read", when, ahb_hrdata));
  endfunction

  function automatic void check_response();
    if (hresetn_seen !== 1'b1) begin
      expect_outputs(1'b1, 1'b0, "in reset");
      return;
    end
    if (!data_on) begin
      expect_outputs(1'b1, 1'b0, "without a transfer");
      return;
    end
    case (data_type)
      PHASE_IDLE: expect_outputs(1'b1, 1'b0, "IDLE or BUSY transfer");
      PHASE_DIRECT:
        if (data_cycle == 0)
          expect_outputs(1'b0, 1'b1, "first cycle of an ERROR for size or alignment");
        else
          expect_outputs(1'b1, 1'b1, "second cycle of an ERROR for size or alignment");
      default:
        if (err_first)
          expect_outputs(1'b1, 1'b1, "second cycle of ERROR");
        else if (ahb_hresp === 1'b1)
          expect_outputs(1'b0, 1'b1, "first cycle of ERROR");
        else if (ahb_hreadyout === 1'b1) begin
          if (data_req.write && ahb_hrdata !== 32'd0)
            fail($sformatf("AHB: hrdata %08x at the end of a write", ahb_hrdata));
          if (data_cycle == 0)
            fail("AHB: a register access ended without a wait state");
        end else begin
          expect_outputs(1'b0, 1'b0, "waiting for the core");
          if (data_cycle > 48)
            fail($sformatf("AHB: no answer to the access of 0x%03x after %0d cycles", data_req.addr, data_cycle));
        end
    endcase
  endfunction

  function automatic void advance();
    logic ready;
    if (hresetn !== 1'b1)
      return;
    ready = data_on ? ahb_hreadyout : other_ready;
    if (data_on && data_type == PHASE_CORE && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0)
      err_first = 1;
    if (ready !== 1'b1) begin
      if (data_on)
        data_cycle++;
      if (other_on && other_wait > 0)
        other_wait--;
      return;
    end

    // this edge ends the data phase
    if (data_on) begin
      case (data_type)
        PHASE_IDLE:
          if (data_req.id >= 0)
            ahb_status[data_req.id % QUEUE_IDS] = ST_OKAY;
        PHASE_DIRECT:
          ahb_status[data_req.id % QUEUE_IDS] = ST_ERROR;
        default: begin
          model.set_finish(data_access, core_now());
          finish_access(data_access, ahb_hresp === 1'b1, ahb_hrdata, data_req.id);
          core_accesses++;
        end
      endcase
    end
    data_on = 0;
    other_on = 0;

    // and takes the next address phase
    if (addr_on) begin
      if (addr_req.sel) begin
        data_on = 1;
        data_req = addr_req;
        data_cycle = 0;
        err_first = 0;
        if (!addr_req.trans[1])
          data_type = PHASE_IDLE;
        else if (addr_req.size != 3'd2 || addr_req.addr[1:0] != 2'b00)
          data_type = PHASE_DIRECT;
        else begin
          data_type = PHASE_CORE;
          data_access = model.open_access(addr_req.addr, addr_req.write, addr_req.wdata,
                                          core_now() + longint'(2.0 / core_period));
        end
      end else begin
        if (addr_req.trans[1]) begin
          other_on = 1;
          other_wait = int'($urandom % 4);
        end
        ahb_status[addr_req.id % QUEUE_IDS] = ST_OKAY;
      end
      addr_on = 0;
    end else if (filler_sel) begin
      data_on = 1;
      data_type = PHASE_IDLE;
      data_req.id = -1;
      data_req.reset_at = -1;
      data_cycle = 0;
    end
  endfunction

  // AHB REQUESTS FROM TESTS
  function automatic ahb_req_t request(logic [11:0] addr, bit write, logic [31:0] wdata);
    ahb_req_t r;
    r.addr = addr;
    r.write = write;
    r.wdata = wdata;
    r.size = 3'd2;
    r.trans = 2'b10;
    r.sel = 1;
    r.burst = 3'd0;
    r.not_before = 0;
    r.reset_at = -1;
    r.reset_kind = 0;
    r.id = -1;
    return r;
  endfunction

  function automatic int post(ahb_req_t r);
    r.id = next_id;
    next_id++;
    ahb_status[r.id % QUEUE_IDS] = ST_WAIT;
    ahb_result[r.id % QUEUE_IDS] = '0;
    ahb_queue.push_back(r);
    return r.id;
  endfunction

  task automatic wait_id(int id);
    while (ahb_status[id % QUEUE_IDS] == ST_WAIT)
      @(posedge hclk);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, output int status);
    int id;
    id = post(request(addr, 1, data));
    wait_id(id);
    status = ahb_status[id % QUEUE_IDS];
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data, output int status);
    int id;
    id = post(request(addr, 0, '0));
    wait_id(id);
    status = ahb_status[id % QUEUE_IDS];
    data = ahb_result[id % QUEUE_IDS];
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    int status;
    reg_write(addr, data, status);
    if (status != ST_OKAY)
      fail($sformatf("bench: write of %08x to 0x%03x did not end OKAY", data, addr));
  endtask

  task automatic ahb_drain();
    while (ahb_queue.size() > 0 || addr_on || data_on)
      @(posedge hclk);
    @(posedge hclk);
  endtask

  task automatic start_reset(int kind);
    reset_request = kind;
    while (reset_request != 0)
      @(posedge hclk);
  endtask

  task automatic pulse_reset(int kind);
    start_reset(kind);
    while (hreset_release_at >= 0 || core_release_at >= 0)
      @(posedge hclk);
  endtask

  task automatic wait_core(int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_grants();
    while (model.in_reset || cyc < model.first_grant + 2)
      @(posedge core_clk);
  endtask

  task automatic read_all_counters();
    int ids[$];
    ids.push_back(post(request(A_STATUS, 0, '0)));
    ids.push_back(post(request(A_CONTROL, 0, '0)));
    ids.push_back(post(request(A_SWAP, 0, '0)));
    ids.push_back(post(request(A_SEG, 0, '0)));
    ids.push_back(post(request(A_WORD, 0, '0)));
    ids.push_back(post(request(A_DROP_SLOT, 0, '0)));
    ids.push_back(post(request(A_DROP_NOPKT, 0, '0)));
    ids.push_back(post(request(A_ABORT, 0, '0)));
    ids.push_back(post(request(A_LOST_LO, 0, '0)));
    ids.push_back(post(request(A_LOST_HI, 0, '0)));
    foreach (ids[i])
      wait_id(ids[i]);
  endtask

  // CALENDARS
  logic [7:0] plan[CAL_DEPTH];

  function automatic logic [7:0] grant(int c);
    return {KIND_GRANT, 6'(c)};
  endfunction

  function automatic logic [7:0] flush(int c);
    return {KIND_FLUSH, 6'(c)};
  endfunction

  function automatic logic [31:0] entry_word(logic [7:0] entry);
    logic [31:0] value;
    value = $urandom;
    value[9:8] = entry[7:6];
    value[5:0] = entry[5:0];
    return value;
  endfunction

  function automatic void plan_pattern(int channels[$]);
    for (int i = 0; i < CAL_DEPTH; i++)
      plan[i] = channels[i % channels.size()] < 0 ? 8'h00 : grant(channels[i % channels.size()]);
  endfunction

  // The swap is resolved at the first entry where the banks act differently, so that entry must differ in its grant
  function automatic bit swap_visible();
    logic [7:0] a;
    logic [7:0] b;
    for (int i = 0; i < CAL_DEPTH; i++) begin
      a = iag_model::behaviour(model.bank[model.active][i]);
      b = iag_model::behaviour(model.bank[!model.active][i]);
      if (a != b)
        return iag_model::grant_of(a) != iag_model::grant_of(b);
    end
    return 0;
  endfunction

  task automatic write_plan(bit strict = 1);
    int ids[$];
    for (int i = 0; i < CAL_DEPTH; i++)
      if (plan[i] != model.bank[!model.active][i])
        ids.push_back(post(request(A_CAL + 12'(4 * i), 1, entry_word(plan[i]))));
    foreach (ids[i]) begin
      wait_id(ids[i]);
      if (strict && ahb_status[ids[i] % QUEUE_IDS] != ST_OKAY)
        fail("bench: a calendar entry write did not end OKAY");
    end
  endtask

  task automatic wait_swap();
    logic [31:0] status_word;
    int status;
    for (int i = 0; i < 200; i++) begin
      reg_read(A_STATUS, status_word, status);
      if (status == ST_OKAY && !status_word[1])
        return;
    end
    fail("SWAP_PENDING stayed set");
  endtask

  task automatic request_swap();
    if (!swap_visible())
      fail("bench: the two calendars do not differ in a grant where they first differ");
    write_ok(A_SWAP, 32'h1 | ($urandom & 32'hFFFF_FFFE));
  endtask

  task automatic load_plan();
    write_plan();
    request_swap();
    wait_swap();
  endtask

  // SCRIPTS
  function automatic int lanes_of(bit eop, int bytes);
    if (!eop || bytes < 1 || bytes > 64)
      return 8;
    return (bytes + 7) / 8;
  endfunction

  function automatic void put(int c, bit sop, bit eop, int bytes, bit err = 0);
    item_t item;
    int f;
    int total;
    item = '{default: 0};
    item.sop = sop;
    item.eop = eop;
    item.bytes = 7'(bytes);
    item.err = err;
    script[c].push_back(item);
    if (!sop && !sopen[c])
      return;
    f = sfill[c];
    if (sop && sopen[c] && f == 0)
      f = 1;
    total = f + lanes_of(eop, bytes);
    sfill[c] = total > 8 ? total - 8 : ((total == 8 || (sop && eop)) ? 0 : total);
    sopen[c] = !eop;
  endfunction

  function automatic void put_idle(int c, int n = 1);
    item_t item;
    item = '{default: 0};
    item.idle = 1;
    repeat (n) script[c].push_back(item);
  endfunction

  function automatic void put_packet(int c, int bytes, bit err = 0);
    int left;
    bit first;
    left = bytes;
    first = 1;
    while (left > 0) begin
      put(c, first, left <= 64, left > 64 ? 64 : left, err);
      first = 0;
      left -= 64;
    end
  endfunction

  // A closed packet that leaves exactly fill lanes behind
  function automatic void steer(int c, int fill);
    int lanes;
    if (sopen[c])
      put(c, 0, 1, 8);
    lanes = (fill - sfill[c] + 8) % 8;
    if (lanes == 0)
      lanes = 8;
    put(c, 1, 0, 64);
    put(c, 0, 1, 8 * (lanes - 1) + 1 + int'($urandom % 8));
  endfunction

  function automatic void send_at(longint at, int c, bit sop, bit eop, int bytes, bit err = 0);
    item_t item;
    item = '{default: 0};
    item.chan = 6'(c);
    item.sop = sop;
    item.eop = eop;
    item.bytes = 7'(bytes);
    item.err = err;
    item.at = at;
    inject.push_back(item);
  endfunction

  task automatic wait_scripts();
    bit busy;
    do begin
      @(posedge core_clk);
      busy = inject.size() > 0;
      for (int c = 0; c < CHANNELS; c++)
        if (script[c].size() > 0)
          busy = 1;
    end while (busy);
    wait_core(8);
  endtask

  // Next cycle at or after from in which calendar entry index acts
  function automatic longint next_entry_cycle(int index, longint from);
    longint lap_start;
    lap_start = model.first_grant + ((from - model.first_grant) / CAL_DEPTH) * CAL_DEPTH;
    if (lap_start + index < from)
      lap_start += CAL_DEPTH;
    return lap_start + index;
  endfunction

  function automatic void traffic_off();
    for (int c = 0; c < CHANNELS; c++) begin
      auto_min[c] = 0;
      auto_max[c] = 0;
      idle_pct[c] = 0;
    end
  endfunction

  function automatic void traffic(int c, int min_bytes, int max_bytes, int idle = 0);
    auto_min[c] = min_bytes;
    auto_max[c] = max_bytes;
    idle_pct[c] = idle;
  endfunction

  // START
  // Falling edge h of hclk is at hclk_offset - 2 + 4 h, and both resets are low from time 0
  task automatic start_up();
    hreset_release_at = longint'($ceil((10.0 - hclk_offset) / 4.0));
    core_release_at = longint'($ceil((26.0 - hclk_offset) / 4.0));
    while (hreset_release_at >= 0 || core_release_at >= 0)
      @(posedge hclk);
    wait_grants();
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int channels[$] = '{3, 17, 42, 3, 60, 17, 3, 42};
    int sizes[$] = '{64, 65, 127, 128, 129, 1518, 9216, 0};
    int laps[$] = '{6, 6, 6, 6, 6, 10, 20, 18};
    real rate;
    real lowest;
    longint t0;
    bit all;
    lowest = 1.0e9;
    plan_pattern(channels);
    write_ok(A_CONTROL, 32'd6);
    traffic(3, 64, 64);
    traffic(17, 64, 64);
    traffic(42, 64, 64);
    traffic(60, 64, 64);
    load_plan();
    foreach (sizes[p]) begin
      phase = p + 1;
      mix_sizes = (sizes[p] == 0);
      foreach (channels[i]) begin
        auto_min[channels[i]] = mix_sizes ? 64 : sizes[p];
        auto_max[channels[i]] = mix_sizes ? 9216 : sizes[p];
      end
      do begin
        @(posedge core_clk);
        all = pkt_phase[3] == phase && pkt_phase[17] == phase && pkt_phase[42] == phase && pkt_phase[60] == phase;
      end while (!all);
      wait_core(4);
      t0 = cyc;
      meter_bytes = 0;
      meter_frames = 0;
      meter_on = 1;
      if (p == 3)
        read_all_counters();
      while (cyc < t0 + laps[p] * CAL_DEPTH)
        @(posedge core_clk);
      meter_on = 0;
      rate = real'(meter_bytes) * 8.0 / (real'(laps[p] * CAL_DEPTH) * core_period);
      $display("phase %0s: %0d frames ended, %.1f Gb/s of line rate", sizes[p] == 0 ? string'("mix") : $sformatf("%0d B", sizes[p]),
               meter_frames, rate);
      if (rate < lowest)
        lowest = rate;
    end
    read_all_counters();
    $display("FIGURE line_rate_gbps %.1f", lowest);
    $display("FIGURE word_latency_cycles %0d", max_latency);
  endtask

  // TEST: FORWARDING
  task automatic test_forwarding();
    int a = 7;
    int b = 8;
    int c = 40;
    int d = 63;
    int sizes[$] = '{65, 129, 1518, 0};
    int patterns[$][$];
    patterns.push_back('{a});
    patterns.push_back('{a, b});
    patterns.push_back('{a, b, c});
    patterns.push_back('{a, b, c, d});
    patterns.push_back('{a, a, b, c});
    patterns.push_back('{a, b, a, c, d});
    patterns.push_back('{a, a, b, a, c, b});
    write_ok(A_CONTROL, 32'd0);
    foreach (patterns[p]) begin
      plan_pattern(patterns[p]);
      load_plan();
      foreach (sizes[s]) begin
        if (sizes[s] == 0) begin
          traffic(a, 1, 300);
          traffic(b, 1, 300);
          traffic(c, 1, 300);
          traffic(d, 1, 300);
        end else begin
          traffic(a, sizes[s], sizes[s]);
          traffic(b, sizes[s], sizes[s]);
          traffic(c, sizes[s], sizes[s]);
          traffic(d, sizes[s], sizes[s]);
        end
        wait_core(sizes[s] == 1518 ? 600 : 300);
      end
    end
    read_all_counters();
    if (!model.holds(DROP_SLOT_COUNT, 0) || !model.holds(DROP_NOPKT_COUNT, 0) || !model.holds(ABORT_COUNT, 0))
      fail("bench: forwarding traffic was not clean");
  endtask

  // TEST: SWAP
  task automatic test_swap();
    int offsets[$] = '{-120, -60, -36, -30, -26, -22, -18, -14, -10, -6, -2, 2, 6, 10};
    logic [7:0] first[CAL_DEPTH];
    logic [7:0] second[CAL_DEPTH];
    longint wrap;
    int id;
    int status;
    logic [31:0] value;
    for (int i = 0; i < CAL_DEPTH; i++) begin
      first[i] = grant((i * 5) % 6 + 10);
      second[i] = (i % 7 == 3) ? 8'h00 : grant((i * 7) % 5 + 11);
    end
    first[0] = grant(10);
    second[0] = grant(14);
    for (int ch = 10; ch < 17; ch++)
      traffic(ch, 1, 700);
    write_ok(A_CONTROL, 32'd3);
    plan = first;
    load_plan();
    foreach (offsets[k]) begin
      plan = (model.bank[model.active][0] == first[0]) ? second : first;
      if (k % 4 == 1)
        plan[5] = grant(k + 30);
      write_plan();
      if (!swap_visible())
        fail("bench: the swap calendars do not differ in a grant");

      // SWAP at a set distance from the wrap, with writes queued behind it
      wrap = next_entry_cycle(0, cyc + 40);
      while (cyc < wrap + offsets[k] - 8)
        @(posedge core_clk);
      gap_pct = 0;
      id = post(request(A_SWAP, 1, 32'h1));
      if (k % 3 == 0)
        void'(post(request(A_SWAP, 1, 32'hFFFF_FFFF)));
      if (k % 2 == 0)
        void'(post(request(A_CAL + 12'(4 * (k + 1)), 1, entry_word(grant(k + 20)))));
      else
        void'(post(request(A_CAL + 12'h1FC, 1, entry_word(8'h00))));
      void'(post(request(A_SWAP, 1, 32'h0)));
      wait_id(id);
      ahb_drain();
      gap_pct = 25;
      wait_swap();
      reg_read(A_CAL + 12'(4 * (k + 1)), value, status);
    end
    read_all_counters();
  endtask

  // TEST: REMOVAL
  task automatic test_removal();
    int x = 33;
    int a = 1;
    int b = 2;
    int c = 3;
    logic [7:0] with_x[CAL_DEPTH];
    logic [7:0] flushing[CAL_DEPTH];
    logic [7:0] without[CAL_DEPTH];
    for (int i = 0; i < CAL_DEPTH; i++) begin
      case (i % 8)
        0, 4: with_x[i] = grant(a);
        2, 6: with_x[i] = grant(b);
        1: with_x[i] = grant(x);
        5: with_x[i] = grant(c);
        default: with_x[i] = 8'h00;
      endcase
      flushing[i] = (i % 8 == 1) ? 8'h00 : with_x[i];
      without[i] = flushing[i];
    end
    flushing[9] = flush(x);
    without[9] = grant(c);
    write_ok(A_CONTROL, 32'd0);
    traffic(a, 1, 400);
    traffic(b, 1, 400);
    traffic(c, 1, 400);

    // closed tails, fill 1 to 7, and open packets, fill 0 to 7
    plan = with_x;
    load_plan();
    for (int round = 0; round < 15; round++) begin
      if (round < 7)
        steer(x, round + 1);
      else begin
        steer(x, round - 7);
        put(x, 1, 0, 64);
        if (round % 2 == 0)
          put(x, 0, 0, 64);
      end
      wait_scripts();
      plan = flushing;
      load_plan();
      plan = without;
      load_plan();
      if (model.fill[x] != 0 || model.open[x])
        fail($sformatf("channel %0d still holds %0d lanes after a lap with its flush entry", x, model.fill[x]));
      plan = with_x;
      load_plan();
      sfill[x] = 0;
      sopen[x] = 0;
      put(x, 0, 1, 20);
      put(x, 0, 0, 64);
      put_packet(x, 100);
      put_packet(x, 100);
      wait_scripts();
      steer(x, 0);
      wait_scripts();
    end
    read_all_counters();
  endtask

  // TEST: ERRORS
  task automatic test_errors();
    int a = 5;
    int b = 9;
    int c = 33;
    int d = 20;
    logic [31:0] value;
    int status;
    longint at;
    int bad_eop[$] = '{0, 65, 100, 127};
    int bad_mid[$] = '{0, 1, 63, 65, 127};
    // 0 A, 1 B, 2 empty, 3 A, 4 C, 5 flush D, 6 B, 7 empty
    for (int i = 0; i < CAL_DEPTH; i++)
      case (i % 8)
        0, 3: plan[i] = grant(a);
        1, 6: plan[i] = grant(b);
        4: plan[i] = grant(c);
        5: plan[i] = flush(d);
        default: plan[i] = 8'h00;
      endcase
    write_ok(A_CONTROL, 32'd0);
    load_plan();
    traffic(b, 1, 200, 20);

    for (int round = 0; round < 24; round++) begin
      // drops inside an open packet of A or C
      int victim = (round % 2) ? c : a;
      int where = round % 3;
      steer(victim, round % 8);
      put(victim, 1, 0, 64, round % 5 == 0);
      wait_scripts();
      case (where)
        0: at = next_entry_cycle((round % 4 < 2) ? 2 : 7, cyc + 6) + 1;
        1: at = next_entry_cycle(5, cyc + 6) + 1;
        default: at = next_entry_cycle(6, cyc + 6) + 1;
      endcase
      send_at(at, victim, round % 4 == 3, round % 6 == 5, 64, round % 7 == 0);
      wait_scripts();
      reg_read(victim < 32 ? A_LOST_LO : A_LOST_HI, value, status);
      put(victim, 0, 0, 64);
      put(victim, 0, 1, 1 + round * 2);
      wait_scripts();
      put_packet(victim, 40 + round);
      wait_scripts();
      reg_read(victim < 32 ? A_LOST_LO : A_LOST_HI, value, status);
    end

    // a drop right before the end of the packet
    for (int round = 0; round < 4; round++) begin
      steer(a, round);
      put(a, 1, 0, 64);
      wait_scripts();
      at = next_entry_cycle(2, cyc + 10);
      send_at(at + 1, a, 0, 0, 64);
      put(a, 0, 1, 10 + round);
      wait_scripts();
    end

    // SOP on an open packet at every fill
    for (int fill = 0; fill < 8; fill++) begin
      steer(a, fill);
      put(a, 1, 0, 64);
      put(a, 1, fill % 2, fill % 2 ? 5 + fill * 7 : 64);
      if (fill % 2 == 0)
        put(a, 0, 1, 30);
      wait_scripts();
    end

    // segments without SOP on a closed channel
    for (int round = 0; round < 6; round++) begin
      steer(a, round);
      put(a, 0, round % 2, round % 2 ? 12 : 64);
      put(a, 0, 1, 40);
      put_packet(a, 70 + round);
      wait_scripts();
    end

    // bad byte counts and seg_err
    for (int round = 0; round < 16; round++) begin
      steer(c, round % 8);
      put(c, 1, 0, round < 5 ? bad_mid[round] : 64, round == 9);
      put(c, 0, 0, round >= 5 && round < 10 ? bad_mid[round - 5] : 64, round == 10);
      put(c, 0, 1, round >= 10 ? bad_eop[round % 4] : 17 + round, round == 11);
      put(c, 1, 1, round % 2 ? bad_eop[round % 4] : 33, round == 12);
      wait_scripts();
    end

    // long run of drops, so that the drop counter carries into its upper nibbles
    for (int k = 0; k < 4200; k++)
      send_at(cyc + 10 + k, 40, k % 2, 0, 64);
    wait_scripts();
    read_all_counters();
  endtask

  // TEST: SHORT
  task automatic test_short();
    int a = 12;
    int b = 50;
    int bytes;
    write_ok(A_CONTROL, 32'd0);
    for (int layout = 0; layout < 2; layout++) begin
      if (layout == 0)
        plan_pattern('{a});
      else
        plan_pattern('{a, b, b, a, -1, b});
      load_plan();
      for (int fill = 0; fill < 8; fill++)
        for (int n = 1; n <= 64; n += (layout == 0 ? 1 : 3)) begin
          steer(a, fill);
          bytes = n;
          put(a, 1, 1, bytes);
          if ((n + fill) % 2)
            put_idle(a);
          if (layout == 1) begin
            steer(b, (fill + n) % 8);
            put(b, 1, 1, 65 - n);
          end
          if (script[a].size() > 40)
            wait_scripts();
        end
      wait_scripts();
    end
    read_all_counters();
  endtask

  // TEST: IDLE
  task automatic test_idle();
    int limits[$] = '{0, 1, 2, 15, 3, 1};
    int channels[$] = '{21, 22, 23, 24};
    for (int i = 0; i < CAL_DEPTH; i++)
      plan[i] = (i % 3 == 2) ? 8'h00 : grant(channels[(i / 3) % 4]);
    load_plan();
    foreach (limits[p]) begin
      write_ok(A_CONTROL, 32'(limits[p]) | 32'hFFF0_0000);
      foreach (channels[i])
        traffic(channels[i], 1, 200 + 400 * (p % 2), 30 + 15 * i);
      wait_core(500);
      // silence with tails left behind
      traffic_off();
      foreach (channels[i])
        steer(channels[i], 1 + (i + p) % 7);
      wait_scripts();
      wait_core(150);
      // a dropped segment of the same channel inside the idle run
      foreach (channels[i]) begin
        steer(channels[i], 3);
        put_idle(channels[i]);
        put(channels[i], 0, 0, 64);
        put_idle(channels[i], 2);
      end
      wait_scripts();
      wait_core(100);
    end
    read_all_counters();
  endtask

  // TEST: AHB
  task automatic test_ahb();
    int status;
    logic [31:0] value;
    ahb_req_t r;
    int ids[$];
    logic [11:0] bad_addresses[$] = '{12'h00C, 12'h024, 12'h030, 12'h034, 12'h100, 12'h3FC, 12'h600, 12'h604, 12'h800, 12'hFFC};

    // reset values
    read_all_counters();
    for (int i = 0; i < CAL_DEPTH; i += 9) begin
      r = request(A_CAL + 12'(4 * i), 0, '0);
      ids.push_back(post(r));
    end

    // counters
    ids.push_back(post(request(A_SEG, 1, 32'h1)));
    ids.push_back(post(request(A_WORD, 1, 32'h2)));
    ids.push_back(post(request(A_DROP_SLOT, 1, 32'h3)));
    ids.push_back(post(request(A_DROP_NOPKT, 1, 32'h4)));
    ids.push_back(post(request(A_ABORT, 1, 32'h5)));
    foreach (ids[i])
      wait_id(ids[i]);
    read_all_counters();

    // read-only registers and holes
    ids.push_back(post(request(A_STATUS, 1, 32'hFFFF_FFFF)));
    ids.push_back(post(request(A_LOST_LO, 1, 32'h6)));
    ids.push_back(post(request(A_LOST_HI, 1, 32'h7)));
    foreach (bad_addresses[i]) begin
      ids.push_back(post(request(bad_addresses[i], 0, '0)));
      ids.push_back(post(request(bad_addresses[i], 1, $urandom)));
    end
    for (int i = 0; i < 6; i++)
      ids.push_back(post(request(12'h600 + 12'(4 * ($urandom % 640)), i % 2, $urandom)));

    // size and alignment
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        r = request(A_CONTROL, size % 2, 32'h5);
        r.size = 3'(size);
        ids.push_back(post(r));
      end
    for (int offset = 1; offset < 4; offset++) begin
      r = request(A_CONTROL + 12'(offset), offset % 2, 32'h9);
      ids.push_back(post(r));
      r = request(A_CAL + 12'(offset), 1 - offset % 2, 32'h101);
      r.size = 3'(offset % 2);
      ids.push_back(post(r));
    end
    foreach (ids[i])
      wait_id(ids[i]);
    ids.delete();

    // CONTROL, SWAP and calendar entries, back to back
    gap_pct = 0;
    ids.push_back(post(request(A_CONTROL, 1, 32'hFFFF_FFFF)));
    ids.push_back(post(request(A_CONTROL, 0, '0)));
    ids.push_back(post(request(A_CONTROL, 1, 32'h5A5A_5A5A)));
    ids.push_back(post(request(A_CONTROL, 0, '0)));
    ids.push_back(post(request(A_SWAP, 0, '0)));
    ids.push_back(post(request(A_SWAP, 1, 32'hFFFF_FFFE)));
    ids.push_back(post(request(A_STATUS, 0, '0)));
    for (int i = 0; i < CAL_DEPTH; i++)
      ids.push_back(post(request(A_CAL + 12'(4 * i), 1, entry_word(8'($urandom)))));
    for (int i = 0; i < CAL_DEPTH; i++)
      ids.push_back(post(request(A_CAL + 12'(4 * ((i * 37) % CAL_DEPTH)), 0, '0)));
    foreach (ids[i])
      wait_id(ids[i]);
    ids.delete();

    // IDLE, BUSY, other slaves and bursts
    for (int round = 0; round < 40; round++) begin
      gap_pct = round % 4 == 0 ? 40 : 0;
      r = request(12'($urandom), $urandom % 2, $urandom);
      r.trans = 2'($urandom % 2);
      r.size = 3'($urandom);
      ids.push_back(post(r));
      r = request(12'($urandom & 12'hFFC), 1, $urandom);
      r.sel = 0;
      ids.push_back(post(r));
      r = request(A_CONTROL, 0, '0);
      ids.push_back(post(r));
      r = request(A_CAL + 12'(4 * ($urandom % CAL_DEPTH)), 1, $urandom);
      r.burst = 3'd3;
      ids.push_back(post(r));
      r.trans = 2'b11;
      r.addr = r.addr + 12'd4;
      r.write = 0;
      ids.push_back(post(r));
      r.trans = 2'b01;
      ids.push_back(post(r));
      r.trans = 2'b11;
      r.addr = (r.addr + 12'd4) & 12'h5FC;
      r.write = 1;
      ids.push_back(post(r));
    end
    foreach (ids[i])
      wait_id(ids[i]);
    ids.delete();
    gap_pct = 25;

    // a swap and a write while it is pending, then counters under traffic
    for (int i = 0; i < CAL_DEPTH; i++)
      plan[i] = grant(i % 3 + 1);
    plan[0] = grant(4);
    write_plan();
    request_swap();
    reg_write(A_CAL + 12'h010, 32'h0000_0125, status);
    reg_read(A_STATUS, value, status);
    wait_swap();
    traffic(1, 1, 500, 10);
    traffic(2, 60, 70, 10);
    traffic(3, 1, 64, 10);
    traffic(4, 1, 9000, 0);
    write_ok(A_CONTROL, 32'd2);
    for (int round = 0; round < 12; round++) begin
      gap_pct = round % 3 == 0 ? 0 : 30;
      read_all_counters();
    end
    for (int i = 0; i < CAL_DEPTH; i += 5)
      ids.push_back(post(request(A_CAL + 12'(4 * i), 0, '0)));
    foreach (ids[i])
      wait_id(ids[i]);
  endtask

  // TEST: RESET_FIRST
  task automatic test_reset_first();
    int kinds[$] = '{RESET_CORE, RESET_H, RESET_BOTH};
    ahb_req_t r;
    int ids[$];
    logic [31:0] value;
    int status;
    for (int i = 0; i < CAL_DEPTH; i++)
      plan[i] = (i % 4 == 0) ? grant(i % 64) : 8'h00;
    plan[0] = grant(9);
    traffic(9, 1, 300);
    traffic(8, 1, 300);
    foreach (kinds[k])
      for (int first = 0; first < 3; first++)
        for (int what = 0; what < 3; what++) begin
          if (model.bank[model.active][0] != plan[0])
            load_plan();
          write_ok(A_CONTROL, 32'(3 + what));
          write_ok(A_CAL + 12'h008, entry_word(grant(40 + what)));
          ahb_drain();
          wait_core(40);
          start_reset(kinds[k]);
          r = request(what == 0 ? A_CONTROL : what == 1 ? A_CAL + 12'h008 : A_STATUS, what != 2,
                      what == 0 ? 32'hA : entry_word(flush(30 + first)));
          r.not_before = (kinds[k] & RESET_CORE ? core_release_at : hreset_release_at) + first;
          gap_pct = 0;
          ids.delete();
          ids.push_back(post(r));
          ids.push_back(post(request(r.addr, 0, '0)));
          ids.push_back(post(request(A_CONTROL, 0, '0)));
          ids.push_back(post(request(A_CAL + 12'h008, 0, '0)));
          foreach (ids[i])
            wait_id(ids[i]);
          if (kinds[k] == RESET_H && ahb_status[ids[0] % QUEUE_IDS] != ST_OKAY)
            fail("the first access after hresetn was not served");
          gap_pct = 25;
          wait_grants();
          wait_core(30);
        end
    read_all_counters();
  endtask

  // TEST: RESET_WORDS
  // Core resets with words in flight: every entry grants one of channels 0 to
  // 3, and every grant is answered with a 64-byte packet, so that a word is
  // issued in most cycles. Each reset is held low for about 30 core cycles and
  // comes at a different phase of the calendar; word_data must keep the last
  // issued word until the first word after the reset. The MAC answers the
  // grants on the port until the reset stops them, so that slots are in
  // flight when it acts.
  task automatic test_reset_words();
    answer_in_reset = 1;
    traffic_off();
    for (int c = 0; c < 4; c++)
      traffic(c, 64, 64);
    plan_pattern('{0, 1, 2, 3});
    for (int r = 0; r < 8; r++) begin
      load_plan();
      wait_core(8 + int'($urandom % 40));
      if (word_valid !== 1'b1 && !issued_known)
        fail("bench: no word was issued before the reset");
      start_reset(RESET_CORE);
      core_release_at = hcyc + 8;
      while (core_release_at >= 0)
        @(posedge hclk);
      wait_grants();
      wait_core(16);
    end
    traffic_off();
    answer_in_reset = 0;
    wait_core(16);
  endtask

  // TEST: RESET_CROSS
  task automatic test_reset_cross();
    int kinds[$] = '{RESET_H, RESET_CORE, RESET_BOTH};
    ahb_req_t r;
    int id;
    int step;
    longint resets;
    logic [31:0] value;
    int status;
    logic [7:0] even_plan[CAL_DEPTH];
    logic [7:0] odd_plan[CAL_DEPTH];
    for (int i = 0; i < CAL_DEPTH; i++) begin
      even_plan[i] = (i % 4 == 1) ? grant(i % 5 + 40) : 8'h00;
      odd_plan[i] = (i % 4 == 1) ? grant(i % 5 + 50) : 8'h00;
    end
    for (int ch = 40; ch < 55; ch++)
      traffic(ch, 1, 600, 10);
    step = 0;
    foreach (kinds[k])
      for (int write = 1; write >= 0; write--)
        for (int at = 0; at <= 11; at++) begin
          step++;
          if (model.bank[model.active][1] == 8'h00 || model.in_reset) begin
            plan = (step % 2) ? odd_plan : even_plan;
            load_plan();
          end
          plan = (model.bank[model.active][1] == even_plan[1]) ? odd_plan : even_plan;
          write_plan();
          write_ok(A_CONTROL, 32'(step % 16));
          ahb_drain();
          wait_core(20 + 3 * at);
          case (write ? step % 3 : 3)
            0: r = request(A_CONTROL, 1, 32'((step + 7) % 16));
            1: r = request(A_CAL + 12'(4 * (step % 128)), 1, entry_word(grant(step % 64)));
            2: r = request(A_SWAP, 1, 32'h1);
            default: r = request(step % 2 ? A_CONTROL : A_CAL + 12'h004, 0, '0);
          endcase
          r.reset_at = at;
          r.reset_kind = kinds[k];
          gap_pct = 0;
          resets = resets_asserted;
          id = post(r);
          wait_id(id);
          if (resets_asserted == resets)
            start_reset(kinds[k]);
          while (hreset_release_at >= 0 || core_release_at >= 0)
            @(posedge hclk);
          // the registers afterwards, each returning its own data
          void'(post(request(A_CONTROL, 0, '0)));
          void'(post(request(A_CAL + 12'(4 * (step % 128)), 0, '0)));
          void'(post(request(A_STATUS, 0, '0)));
          void'(post(request(A_CAL + 12'h004, 0, '0)));
          void'(post(request(A_CONTROL, 1, 32'((step + 3) % 16))));
          void'(post(request(A_CONTROL, 0, '0)));
          ahb_drain();
          gap_pct = 25;
          // an abandoned SWAP must be settled by the grants before the next one
          if (write && step % 3 == 2)
            wait_core(2 * CAL_DEPTH + 20);
          if (!model.in_reset)
            wait_grants();
        end

    // toggles left at 1 by a SWAP write, then hresetn alone
    for (int round = 0; round < 4; round++) begin
      pulse_reset(round % 2 ? RESET_H : RESET_CORE);
      wait_grants();
      plan = (model.bank[model.active][1] == even_plan[1]) ? odd_plan : even_plan;
      if (round % 2 == 0)
        plan[0] = grant(41);
      write_plan();
      ahb_drain();
      if (core_accesses % 2 == 1)
        void'(post(request(A_STATUS, 0, '0)));
      void'(post(request(A_SWAP, 1, 32'h1)));
      ahb_drain();
      if (core_accesses % 2 != 1)
        fail("bench: the toggle parity is not odd before the reset");
      wait_core(2 * CAL_DEPTH);
      pulse_reset(RESET_H);
      wait_core(3 * CAL_DEPTH);
      if (model.swaps == 0)
        fail("bench: no swap seen");
    end

    // an ERROR write left last, then hresetn after the swap ends
    plan = (model.bank[model.active][1] == even_plan[1]) ? odd_plan : even_plan;
    write_plan();
    request_swap();
    reg_write(A_CAL + 12'h00C, entry_word(grant(60)), status);
    wait_core(2 * CAL_DEPTH);
    pulse_reset(RESET_H);
    wait_core(40);
    reg_read(A_CAL + 12'h00C, value, status);

    // CONTROL written last, then a core reset
    write_ok(A_CONTROL, 32'd9);
    pulse_reset(RESET_CORE);
    wait_grants();
    reg_read(A_CONTROL, value, status);
    read_all_counters();
  endtask

  // TEST: COUNTERS
  function automatic logic [11:0] counter_addr(int k);
    return A_SEG + 12'(4 * k);
  endfunction

  task automatic write_counters(logic [31:0] values[COUNTERS]);
    int ids[$];
    foreach (values[k])
      ids.push_back(post(request(counter_addr(k), 1, values[k])));
    foreach (ids[i]) begin
      wait_id(ids[i]);
      if (ahb_status[ids[i] % QUEUE_IDS] != ST_OKAY)
        fail($sformatf("write of %08x to counter 0x%03x did not end OKAY", values[i], counter_addr(i)));
    end
  endtask

  task automatic expect_counter(int k, logic [31:0] wanted);
    logic [31:0] value;
    int status;
    reg_read(counter_addr(k), value, status);
    if (status != ST_OKAY || value !== wanted)
      fail($sformatf("counter 0x%03x read %08x (%s), expected %08x", counter_addr(k), value,
                     status == ST_OKAY ? string'("OKAY") : string'("ERROR"), wanted));
  endtask

  // One event of every counter on channel c, and a stray segment of channel stray
  task automatic counter_events(int c, int stray);
    put(c, 1, 1, 33);
    put(c, 0, 1, 20);
    put(c, 1, 0, 64);
    put(c, 1, 1, 20);
    send_at(cyc + 12, stray, 1, 1, 40);
    wait_scripts();
  endtask

  task automatic test_counters();
    int a = 6;
    int stray = 50;
    int status;
    logic [31:0] value;
    logic [31:0] values[COUNTERS];
    logic [31:0] patterns[$] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hAAAA_AAAA, 32'h5555_5555};
    int ids[$];

    traffic_off();
    write_ok(A_CONTROL, 32'd0);
    for (int i = 0; i < CAL_DEPTH; i++)
      plan[i] = (i % 2 == 0) ? grant(a) : 8'h00;
    load_plan();
    steer(a, 0);
    wait_scripts();

    // write and read back
    for (int round = 0; round < patterns.size() + 4; round++) begin
      foreach (values[k])
        values[k] = round < patterns.size() ? patterns[round] ^ 32'(k) : $urandom;
      write_counters(values);
      foreach (values[k])
        expect_counter(k, values[k]);
    end

    // a read right behind the write of the same counter
    gap_pct = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      values[k] = $urandom;
      ids.push_back(post(request(counter_addr(k), 1, values[k])));
      ids.push_back(post(request(counter_addr(k), 0, '0)));
    end
    foreach (ids[i])
      wait_id(ids[i]);
    for (int k = 0; k < COUNTERS; k++)
      if (ahb_result[ids[2 * k + 1] % QUEUE_IDS] !== values[k])
        fail($sformatf("counter 0x%03x read %08x right after a write of %08x", counter_addr(k),
                       ahb_result[ids[2 * k + 1] % QUEUE_IDS], values[k]));
    ids.delete();
    gap_pct = 25;

    // carries, with all bits below one bit set and with all but one bit set
    for (int round = 0; round < 63; round++) begin
      foreach (values[k])
        values[k] = round < 32 ? (32'd1 << round) - 32'd1 : 32'h7FFF_FFFF ^ (32'd1 << (round - 32));
      write_counters(values);
      counter_events(a, stray);
      foreach (values[k]) begin
        reg_read(counter_addr(k), value, status);
      end
    end

    // the error counters stop at all ones, the others wrap
    foreach (values[k])
      values[k] = k < FIRST_SATURATING ? 32'hFFFF_FFFF : 32'hFFFF_FFFE;
    write_counters(values);
    put(a, 1, 1, 33);
    wait_scripts();
    expect_counter(SEG_COUNT, 32'd0);
    expect_counter(WORD_COUNT, 32'd0);
    for (int round = 0; round < 4; round++)
      counter_events(a, stray);
    for (int k = FIRST_SATURATING; k < COUNTERS; k++)
      expect_counter(k, 32'hFFFF_FFFF);
    values[DROP_SLOT_COUNT] = 32'd0;
    write_ok(A_DROP_SLOT, values[DROP_SLOT_COUNT]);
    counter_events(a, stray);
    expect_counter(DROP_SLOT_COUNT, 32'd1);
    expect_counter(DROP_NOPKT_COUNT, 32'hFFFF_FFFF);

    // the other read-only registers still refuse writes
    reg_write(A_STATUS, 32'h0000_0003, status);
    if (status != ST_ERROR)
      fail("a write to STATUS did not end with ERROR");
    reg_write(A_LOST_LO, 32'hFFFF_FFFF, status);
    if (status != ST_ERROR)
      fail("a write to LOST_LO did not end with ERROR");
    reg_write(A_LOST_HI, 32'hFFFF_FFFF, status);
    if (status != ST_ERROR)
      fail("a write to LOST_HI did not end with ERROR");
    read_all_counters();
  endtask

  // TEST: COUNTERS_BUSY
  // Each counter takes an event in every cycle while it is written, so the write
  // always meets one. The model keeps a value for each cycle the write may take.
  task automatic busy_writes(int k, logic [31:0] first, logic [31:0] second);
    logic [31:0] value;
    int status;
    wait_core(40);
    write_ok(counter_addr(k), first);
    reg_read(counter_addr(k), value, status);
    wait_core(20);
    write_ok(counter_addr(k), second);
    reg_read(counter_addr(k), value, status);
    reg_read(counter_addr(k), value, status);
  endtask

  task automatic test_counters_busy();
    int channels[$] = '{20, 21, 22, 23};
    int a = 20;
    int b = 30;
    int stray = 50;
    int length = 1200;

    traffic_off();
    write_ok(A_CONTROL, 32'd0);

    // accepted segments and words in every cycle
    plan_pattern(channels);
    load_plan();
    foreach (channels[i])
      traffic(channels[i], 9216, 9216);
    wait_core(100);
    busy_writes(SEG_COUNT, 32'd0, 32'hFFFF_FFF0);
    busy_writes(WORD_COUNT, 32'd0, 32'hFFFF_FFF0);
    traffic_off();
    wait_core(200);
    read_all_counters();

    // drops for the slot in every cycle
    for (int i = 0; i < CAL_DEPTH; i++)
      plan[i] = 8'h00;
    plan[0] = grant(a);
    load_plan();
    for (int i = 0; i < length; i++)
      send_at(cyc + 10 + i, stray, i % 2, 0, 64);
    busy_writes(DROP_SLOT_COUNT, 32'd0, 32'hFFFF_FFF0);
    wait_scripts();
    expect_counter(DROP_SLOT_COUNT, 32'hFFFF_FFFF);

    // segments without SOP on a closed channel, then SOP on an open packet, in every slot
    plan_pattern('{b});
    load_plan();
    for (int i = 0; i < length; i++)
      put(b, 0, 0, 64);
    busy_writes(DROP_NOPKT_COUNT, 32'd0, 32'hFFFF_FFF0);
    wait_scripts();
    expect_counter(DROP_NOPKT_COUNT, 32'hFFFF_FFFF);
    for (int i = 0; i < length; i++)
      put(b, 1, 0, 64);
    busy_writes(ABORT_COUNT, 32'd0, 32'hFFFF_FFF0);
    wait_scripts();
    expect_counter(ABORT_COUNT, 32'hFFFF_FFFF);
    steer(b, 0);
    wait_scripts();
    read_all_counters();
  endtask

  // TEST: COUNTERS_RESET
  task automatic test_counters_reset();
    logic [31:0] values[COUNTERS];
    int ids[$];
    ahb_req_t r;
    int a = 9;
    logic [31:0] value;
    int status;

    traffic_off();
    foreach (values[k])
      values[k] = 32'h100 + 32'(k);
    write_counters(values);

    // written while the core is in reset, which is held longer than the minimum
    start_reset(RESET_CORE);
    core_release_at = hcyc + 40;
    foreach (values[k]) begin
      ids.push_back(post(request(counter_addr(k), 1, $urandom | 32'h1)));
      ids.push_back(post(request(counter_addr(k), 0, '0)));
    end
    foreach (ids[i]) begin
      wait_id(ids[i]);
      if (ahb_status[ids[i] % QUEUE_IDS] != ST_ERROR)
        fail("a counter access while the core is in reset did not end with ERROR");
    end
    ids.delete();
    while (core_release_at >= 0)
      @(posedge hclk);
    wait_grants();
    foreach (values[k])
      expect_counter(k, 32'd0);

    // written in the first cycles after the core reset ends
    for (int first = 0; first < 4; first++)
      for (int k = 0; k < COUNTERS; k++) begin
        if (k == SEG_COUNT && first % 2 == 1)
          traffic(a, 1, 300);
        else
          traffic_off();
        start_reset(RESET_CORE);
        r = request(counter_addr(k), 1, 32'h5A00 + 32'(16 * first + k));
        r.not_before = core_release_at + first;
        gap_pct = 0;
        ids.delete();
        ids.push_back(post(r));
        ids.push_back(post(request(r.addr, 0, '0)));
        foreach (ids[i])
          wait_id(ids[i]);
        gap_pct = 25;
        wait_grants();
        if (k != SEG_COUNT || first % 2 == 0) begin
          wait_core(20);
          value = ahb_status[ids[0] % QUEUE_IDS] == ST_OKAY ? r.wdata : 32'd0;
          expect_counter(k, value);
        end
      end

    // hresetn in every hclk cycle of a counter write, under traffic
    traffic(a, 1, 300);
    for (int at = 0; at <= 11; at++) begin
      r = request(counter_addr(at % COUNTERS), 1, 32'hC000_0000 + 32'(at));
      r.reset_at = at;
      r.reset_kind = RESET_H;
      gap_pct = 0;
      ids.delete();
      ids.push_back(post(r));
      wait_id(ids[0]);
      while (hreset_release_at >= 0)
        @(posedge hclk);
      gap_pct = 25;
      wait_core(40);
      reg_read(r.addr, value, status);
    end
    traffic_off();
    read_all_counters();
  endtask

  // TEST: RANDOM
  task automatic random_plan();
    logic [7:0] active0;
    int r;
    for (int i = 0; i < CAL_DEPTH; i++) begin
      r = int'($urandom % 100);
      if (r < 70)
        plan[i] = grant(int'($urandom % 12) * 5);
      else if (r < 76)
        plan[i] = flush(int'($urandom % 12) * 5);
      else
        plan[i] = {2'($urandom % 2 ? 0 : 3), 6'($urandom)};
    end
    active0 = iag_model::behaviour(model.bank[model.active][0]);
    do
      plan[0] = grant(int'($urandom % 12) * 5);
    while (iag_model::grant_of(plan[0]) == iag_model::grant_of(active0));
  endtask

  // The second variant has fewer faults, more resets and more CONTROL changes
  task automatic test_random(bit second);
    int action;
    logic [11:0] addr;
    int c;
    longint stop;
    fault_permille = second ? 10 : 40;
    stray_pct = second ? 5 : 20;
    for (int ch = 0; ch < 60; ch += 5)
      traffic(ch, 1, $urandom % 2 ? 200 : 2000, int'($urandom % 40));
    random_plan();
    load_plan();
    stop = cyc + 30000;
    while (cyc < stop) begin
      action = int'($urandom % 100);
      if (action < 30) begin
        addr = ($urandom % 3 == 0) ? A_CAL + 12'(4 * ($urandom % CAL_DEPTH)) : 12'($urandom % 12'h30) & 12'hFFC;
        void'(post(request(addr, 0, '0)));
      end else if (action < (second ? 45 : 40))
        void'(post(request(A_CONTROL, 1, $urandom)));
      else if (action < 48) begin
        random_plan();
        write_plan(0);
        if (model.swap_state == SWAP_NONE && !model.undecided && swap_visible())
          void'(post(request(A_SWAP, 1, 32'h1)));
      end else if (action < 51)
        void'(post(request(A_SEG + 12'(4 * ($urandom % COUNTERS)), 1, $urandom % 2 ? 32'd0 : 32'hFFFF_FFFF - $urandom % 8)));
      else if (action < 55)
        void'(post(request(12'($urandom), $urandom % 2, $urandom)));
      else if (action < 70) begin
        c = int'($urandom % 12) * 5;
        traffic(c, 1 + int'($urandom % 64), $urandom % 3 ? 300 : 3000, int'($urandom % 60));
      end else if (action < (second ? 74 : 72)) begin
        ahb_drain();
        if (model.swap_state == SWAP_NONE && !model.undecided)
          pulse_reset(int'($urandom % 3) + 1);
        wait_grants();
      end else
        wait_core(int'($urandom % 120));
      if (ahb_queue.size() > 6)
        ahb_drain();
    end
    ahb_drain();
    read_all_counters();
  endtask

  // MAIN
  initial begin : main
    if ($value$plusargs("period_ns=%f", core_period) == 0)
      core_period = 1.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    hclk_offset = 0.5 * ($urandom % 8) + 0.06 + 0.001 * ($urandom % 380);
    model = new();
    void'($value$plusargs("trace=%d", model.trace_chan));
    for (int c = 0; c < CHANNELS; c++) begin
      auto_min[c] = 0;
      auto_max[c] = 0;
      idle_pct[c] = 0;
      pkt_left[c] = 0;
      pkt_phase[c] = 0;
      frame_bytes[c] = 0;
      sfill[c] = 0;
      sopen[c] = 0;
    end
    for (int i = 0; i < 4; i++)
      egr_hist[i] = '0;
    for (int i = 0; i < QUEUE_IDS; i++) begin
      ahb_status[i] = ST_OKAY;
      ahb_result[i] = '0;
    end
    for (int i = 0; i < CAL_DEPTH; i++)
      plan[i] = '0;
    addr_req = request(12'h0, 0, '0);
    data_req = request(12'h0, 0, '0);
    data_access = null;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    // A run may chain tests, as in +test=ahb,counters
    tests.delete();
    begin
      int from = 0;
      for (int i = 0; i <= test.len(); i++)
        if (i == test.len() || test[i] == ",") begin
          tests.push_back(test.substr(from, i - 1));
          from = i + 1;
        end
    end
    watchdog_ns = 0;
    foreach (tests[i])
      case (tests[i])
        "workload": watchdog_ns += 60000;
        "random", "random2": watchdog_ns += 120000;
        default: watchdog_ns += 150000;
      endcase
    $display("test %s, seed %0d, core_clk %.3f ns, hclk 4 ns from %.3f ns", test, seed, core_period, hclk_offset);
    running = 1;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(hclk_offset);
        forever begin
          hclk = ~hclk;
          #2.0;
        end
      end
      begin
        #(real'(watchdog_ns));
        fail($sformatf("watchdog: test %s still running after %0d ns", test, watchdog_ns));
        $finish;
      end
    join_none

    start_up();
    foreach (tests[i])
      case (tests[i])
        "workload": test_workload();
        "forwarding": test_forwarding();
        "swap": test_swap();
        "removal": test_removal();
        "errors": test_errors();
        "short": test_short();
        "idle": test_idle();
        "ahb": test_ahb();
        "reset_first": test_reset_first();
        "reset_cross": test_reset_cross();
        "reset_words": test_reset_words();
        "random": test_random(0);
        "random2": test_random(1);
        "counters": test_counters();
        "counters_busy": test_counters_busy();
        "counters_reset": test_counters_reset();
        default: fail($sformatf("unknown test %s", tests[i]));
      endcase
    ahb_drain();
    wait_core(16);
    while (model.problems.size() > 0)
      fail(model.problems.pop_front());
    $display("%0d core cycles, %0d words checked, %0d register accesses, %0d core resets, %0d swaps, %0d idle flushes told by the port",
             cyc, words_seen, accesses_done, core_resets, model.swaps, model.ambiguous_flushes);
    $display("cases:%s", model.case_counts());
    if (failures == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
