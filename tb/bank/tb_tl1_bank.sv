// Partition testbench of the texture L1 bank, one run per +test=NAME
module tb_tl1_bank;

  timeunit 1ns;
  timeprecision 1ps;

  import tl1_reference_pkg::*;
  import tl1_bench_pkg::*;
  import tl1_bank_bench_pkg::*;

  localparam int SCAN_CHAINS = tl1_pkg::BANK_SCAN_CHAINS;
  localparam int MAX_ERRORS = 20;
  localparam int RUN_LIMIT = 150000;
  localparam int DRAIN_LIMIT = 6000;
  localparam int HIT_BOUND = 8;
  localparam int RESET_CYCLES = 16;
  localparam int SLOT_COUNT = 64;

  // clock and reset
  real  period_ns = 0.9259;
  logic clk_tex = 1'b0;
  logic rst_tex_n = 1'b0;

  // lookup link
  logic         lk_valid = 1'b0;
  logic [5:0]   lk_slot = '0;
  logic [30:0]  lk_line = '0;
  logic [3:0]   lk_req_valid = '0;
  logic [15:0]  lk_req_index = '0;
  logic [15:0]  lk_req_offset = '0;
  logic         lk_credit;
  logic         hold_intake;
  logic         bubble_req;

  // staging and report
  logic         stage_valid;
  logic [5:0]   stage_slot;
  logic [15:0]  stage_index;
  logic [3:0]   stage_mask;
  logic [127:0] stage_texel;
  logic         rpt_valid;
  logic [5:0]   rpt_slot;
  logic [15:0]  rpt_mask;

  // miss request and fill links
  logic         mreq_valid;
  logic [5:0]   mreq_entry;
  logic [30:0]  mreq_line;
  logic         mreq_credit = 1'b0;
  logic         fill_valid = 1'b0;
  logic [1:0]   fill_row = '0;
  logic [5:0]   fill_entry = '0;
  logic [127:0] fill_data = '0;
  logic         fill_credit;

  // events and test
  logic         ev_hit;
  logic         ev_miss;
  logic         ev_parity;
  logic [5:0]   busy_entries;
  logic         parity_arm = 1'b0;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  tl1_bank dut (
    .clk_tex       (clk_tex),
    .rst_tex_n     (rst_tex_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lk_valid      (lk_valid),
    .lk_slot       (lk_slot),
    .lk_line       (lk_line),
    .lk_req_valid  (lk_req_valid),
    .lk_req_index  (lk_req_index),
    .lk_req_offset (lk_req_offset),
    .lk_credit     (lk_credit),
    .hold_intake   (hold_intake),
    .bubble_req    (bubble_req),
    .stage_valid   (stage_valid),
    .stage_slot    (stage_slot),
    .stage_index   (stage_index),
    .stage_mask    (stage_mask),
    .stage_texel   (stage_texel),
    .rpt_valid     (rpt_valid),
    .rpt_slot      (rpt_slot),
    .rpt_mask      (rpt_mask),
    .mreq_valid    (mreq_valid),
    .mreq_entry    (mreq_entry),
    .mreq_line     (mreq_line),
    .mreq_credit   (mreq_credit),
    .fill_valid    (fill_valid),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit),
    .ev_hit        (ev_hit),
    .ev_miss       (ev_miss),
    .ev_parity     (ev_parity),
    .busy_entries  (busy_entries),
    .parity_arm    (parity_arm)
  );

  // inputs for the next cycle, set while judging this one
  logic         next_rst_n = 1'b0;
  logic         next_lk_valid = 1'b0;
  logic [5:0]   next_lk_slot = '0;
  logic [30:0]  next_lk_line = '0;
  logic [3:0]   next_lk_req_valid = '0;
  logic [15:0]  next_lk_req_index = '0;
  logic [15:0]  next_lk_req_offset = '0;
  logic         next_mreq_credit = 1'b0;
  logic         next_fill_valid = 1'b0;
  logic [1:0]   next_fill_row = '0;
  logic [5:0]   next_fill_entry = '0;
  logic [127:0] next_fill_data = '0;
  logic         next_parity_arm = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_tex = ~clk_tex;
    end
  end

  // ------------------------------------------------------------------------------------
  // bench state

  string           test = "";
  longint unsigned seed = 1;
  tl1_random       random;
  tl1_random       junk;
  tl1_tag_model    tags;
  logic [2:0]      bank_id = '0;
  bit              serial_model = 1'b0;

  longint          cycle = 0;
  int              errors = 0;
  event            monitored;

  // traffic
  bit              hub_mode = 1'b1;
  int              offer_percent = 100;
  int              request_delay_min = 1;
  int              request_delay_max = 4;
  int              fill_delay_min = 4;
  int              fill_delay_max = 30;
  bit              fills_held = 1'b0;
  bit              credits_held = 1'b0;
  bit              bubble_watch = 1'b0;
  int              release_bound = 0;
  int              parked_exact = -1;
  bit              hub_quiet = 1'b0;
  bit              arm_request = 1'b0;

  // quads and lookups
  tl1_quad         offers [$];
  tl1_quad         in_flight [$];
  tl1_lookup       engine [$];
  tl1_lookup       waiting [$];
  tl1_lookup       live [$];
  int              next_number = 0;
  int              next_slot = 0;
  // Handles travel with a flag, because Verilator 5.046 misjudges some tests of a
  // class handle against null.
  tl1_lookup       at_compare;
  bit              compare_held = 1'b0;
  tl1_lookup       hit_expected;
  bit              hit_input = 1'b0;
  bit              hit_due = 1'b0;
  bit              input_stop_seen = 1'b0;

  // hub intake
  bit              ready = 1'b0;
  bit              hold_seen = 1'b0;
  bit              bubble_seen = 1'b0;
  bit              credit_seen = 1'b0;
  int              hub_credits = LOOKUP_CREDITS;
  longint          engine_release = 0;
  longint          intake_from = 0;

  // request credits and lines at the top
  typedef struct {
    int         entry;
    bank_line_t line;
    longint     due;
  } request_t;

  request_t        requests [$];
  request_t        at_top [$];
  longint          credit_returns [$];
  int              requests_sent = 0;
  bit              entry_open [64];
  bit              entry_sent [64];
  bank_line_t      entry_line [64];
  bank_line_t      held_release [$];
  int              fill_row_next = -1;
  request_t        fill_now;
  bit              fill_credit_held = 1'b1;
  int              line_in_bank = -1;
  longint          line_sent_at = -1;
  bit              release_late = 1'b0;
  longint          release_most = 0;

  // what the bench knows of the bank's lines since the last reset
  longint          filled_at [bank_line_t];
  bit              line_seen [bank_line_t];
  bit              line_delivered [bank_line_t];
  int              set_distinct [BANK_SETS];
  bit              parity_armed = 1'b0;

  // reset history: rst_tex_n in the judged cycle and the two before it
  bit              reset_now = 1'b0;
  bit              reset_last = 1'b0;
  bit              reset_before = 1'b0;
  int              resets = 0;

  // counts since the last reset
  longint          taken_count = 0;
  longint          hit_count = 0;
  longint          miss_count = 0;
  longint          uncounted = 0;

  // statistics and figures
  longint          lookups_total = 0;
  longint          texels_total = 0;
  longint          hits_total = 0;
  longint          parked_total = 0;
  longint          requests_total = 0;
  longint          input_waits = 0;
  int              busy_most = 0;
  bit              hold_seen_ever = 1'b0;
  longint          accepted_total = 0;
  int              hit_latency_max = 0;
  longint          bound_lookups = 0;
  bit              window_armed = 1'b0;
  longint          window_start = -1;
  longint          window_count = 0;

  // ------------------------------------------------------------------------------------
  // reporting

  function automatic void finish_run();
    $display("run %s seed %0d bank %0d: %0d lookups, %0d texels, %0d hits, %0d parked, %0d requests, %0d resets",
             test, seed, bank_id, lookups_total, texels_total, hits_total, parked_total, requests_total, resets);
    $display("most busy entries %0d, intake hold seen %0d, lookups left waiting in the input %0d cycles",
             busy_most, hold_seen_ever, input_waits);
    $display("hits under the bound: %0d lookups, longest %0d cycles from acceptance", bound_lookups, hit_latency_max);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // ------------------------------------------------------------------------------------
  // state kept by the bench, and its reset

  function automatic void clear_state();
    foreach (live[number]) begin
      live[number].state = DROPPED;
    end
    foreach (waiting[number]) begin
      waiting[number].state = DROPPED;
    end
    foreach (engine[number]) begin
      engine[number].state = DROPPED;
    end
    in_flight.delete();
    engine.delete();
    waiting.delete();
    live.delete();
    compare_held = 1'b0;
    hit_input = 1'b0;
    hit_due = 1'b0;
    input_stop_seen = 1'b0;
    next_slot = 0;
    ready = 1'b0;
    hold_seen = 1'b0;
    bubble_seen = 1'b0;
    credit_seen = 1'b0;
    hub_credits = LOOKUP_CREDITS;
    engine_release = 0;
    requests.delete();
    at_top.delete();
    credit_returns.delete();
    held_release.delete();
    requests_sent = 0;
    for (int entry = 0; entry < 64; entry++) begin
      entry_open[entry] = 1'b0;
      entry_sent[entry] = 1'b0;
      entry_line[entry] = '0;
    end
    fill_row_next = -1;
    fill_credit_held = 1'b1;
    line_in_bank = -1;
    line_sent_at = -1;
    release_late = 1'b0;
    filled_at.delete();
    line_seen.delete();
    line_delivered.delete();
    for (int set = 0; set < BANK_SETS; set++) begin
      set_distinct[set] = 0;
    end
    parity_armed = 1'b0;
    taken_count = 0;
    hit_count = 0;
    miss_count = 0;
    uncounted = 0;
    tags.reset();
  endfunction

  function automatic logic [31:0] texel_word(bank_line_t line, logic [3:0] offset);
    return line_word({line, bank_id}, offset);
  endfunction

  function automatic logic [127:0] row_word(bank_line_t line, int row);
    logic [511:0] data;
    data = line_data({line, bank_id});
    return data[128*row +: 128];
  endfunction

  function automatic bit known_resident(bank_line_t line);
    return line_delivered.exists(line) && set_distinct[bank_set(line)] <= BANK_WAYS && !parity_armed;
  endfunction

  function automatic int bank_request_credits(longint at);
    int returned;
    returned = 0;
    foreach (credit_returns[number]) begin
      if (credit_returns[number] <= at - 2) begin
        returned++;
      end
    end
    return REQUEST_CREDITS - requests_sent + returned;
  endfunction

  function automatic int open_entries();
    int count;
    count = 0;
    for (int entry = 0; entry < 64; entry++) begin
      count += int'(entry_open[entry]);
    end
    return count;
  endfunction

  function automatic bit line_waited_for(bank_line_t line);
    foreach (live[number]) begin
      if (live[number].line == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------------------------
  // monitor: everything the bank drives in the judged cycle

  function automatic void check_quiet();
    if (stage_valid || rpt_valid || mreq_valid || lk_credit || fill_credit || ev_hit || ev_miss ||
        ev_parity || hold_intake || bubble_req || busy_entries != '0) begin
      fail("output active while the bank is in reset");
    end
  endfunction

  function automatic void check_events();
    tl1_lookup lookup;
    if (ev_hit && ev_miss) begin
      fail("ev_hit and ev_miss in one cycle");
    end
    if (ev_parity && !parity_armed) begin
      fail("ev_parity with no parity injection since reset");
    end
    lookup = at_compare;
    if (compare_held) begin
      if (ev_hit) begin
        lookup.outcome = HIT;
        hit_count++;
        hits_total++;
        hit_expected = lookup;
        hit_input = 1'b1;
        hit_due = 1'b1;
        if (!filled_at.exists(lookup.line) || filled_at[lookup.line] >= lookup.taken_at) begin
          fail($sformatf("%s hit on a line not filled since reset", lookup.describe()));
        end
      end else if (ev_miss) begin
        lookup.outcome = MISS;
        miss_count++;
      end else begin
        lookup.outcome = PARKED;
        uncounted++;
        parked_total++;
        if (parked_exact >= 0) begin
          parked_exact++;
        end
      end
      if (lookup.must_hit && lookup.outcome != HIT) begin
        fail($sformatf("%s missed on a line resident since its delivery", lookup.describe()));
      end
      if (lookup.expected != UNKNOWN && lookup.outcome != lookup.expected) begin
        fail($sformatf("%s: %s at compare, the reference gives %s", lookup.describe(),
                       lookup.outcome.name(), lookup.expected.name()));
      end
      if (lookup.expected != UNKNOWN && ev_parity != lookup.expect_parity) begin
        fail($sformatf("%s: ev_parity %0d, the reference gives %0d", lookup.describe(), ev_parity,
                       lookup.expect_parity));
      end
    end else if (ev_hit || ev_miss) begin
      if (uncounted == 0) begin
        fail("hit or miss event with no lookup at compare and none parked uncounted");
      end else begin
        uncounted--;
      end
      if (ev_hit) begin
        hit_count++;
        hits_total++;
        hit_input = 1'b0;
        hit_due = 1'b1;
      end else begin
        miss_count++;
      end
    end
    compare_held = 1'b0;
  endfunction

  function automatic void check_credit();
    tl1_lookup lookup;
    if (hub_mode && !input_stop_seen && waiting.size() > 0 && waiting[0].sent_at <= cycle - 2 &&
        !lk_credit) begin
      fail($sformatf("%s still waits in the bank's input under the hub's hold", waiting[0].describe()));
      input_stop_seen = 1'b1;
    end
    if (waiting.size() > 0 && waiting[0].sent_at <= cycle - 2 && !lk_credit) begin
      input_waits++;
    end
    if (lk_credit) begin
      if (waiting.size() == 0) begin
        fail("lk_credit with no lookup waiting in the input");
      end else begin
        lookup = waiting.pop_front();
        lookup.state = TAKEN;
        lookup.taken_at = cycle - 1;
        live.push_back(lookup);
        taken_count++;
        at_compare = lookup;
        compare_held = 1'b1;
      end
    end
  endfunction

  function automatic void deliver(tl1_lookup lookup);
    lookup.state = DELIVERED;
    lookup.staged_at = cycle;
    line_delivered[lookup.line] = 1'b1;
    texels_total += $countones(lookup.index_mask());
    foreach (live[number]) begin
      if (live[number] == lookup) begin
        live.delete(number);
        break;
      end
    end
    foreach (in_flight[number]) begin
      if (in_flight[number].slot == lookup.slot) begin
        in_flight[number].last_staged_at = cycle;
      end
    end
    if (lookup.bound && lookup.outcome == HIT) begin
      bound_lookups++;
      if (cycle - lookup.accepted_at > HIT_BOUND) begin
        fail($sformatf("%s staged %0d cycles after its quad's acceptance", lookup.describe(),
                       cycle - lookup.accepted_at));
      end
      if (cycle - lookup.accepted_at > hit_latency_max) begin
        hit_latency_max = int'(cycle - lookup.accepted_at);
      end
    end
  endfunction

  function automatic void check_staging();
    logic [15:0] mask;
    int          texel;
    tl1_lookup   lookup;
    bit          found;

    if (rpt_valid !== stage_valid) begin
      fail($sformatf("rpt_valid %0d beside stage_valid %0d", rpt_valid, stage_valid));
    end
    if (hit_due && !stage_valid) begin
      fail("a hit at compare was not staged in the next cycle");
    end
    if (stage_valid) begin
      mask = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (stage_mask[lane]) begin
          texel = int'(stage_index[4*lane +: 4]);
          if (mask[texel]) begin
            fail($sformatf("texel %0d staged twice in one write to slot %0d", texel, stage_slot));
          end
          mask[texel] = 1'b1;
        end
      end
      if (rpt_slot !== stage_slot || rpt_mask !== mask) begin
        fail($sformatf("report slot %0d mask %04h beside staging slot %0d texels %04h", rpt_slot, rpt_mask,
                       stage_slot, mask));
      end

      found = 1'b0;
      if (hit_due && hit_input) begin
        if (hit_expected.slot == int'(stage_slot) && hit_expected.index_mask() == mask) begin
          lookup = hit_expected;
          found = 1'b1;
        end else begin
          fail($sformatf("%s hit, but the next staging write is slot %0d texels %04h", hit_expected.describe(),
                         stage_slot, mask));
        end
      end else begin
        foreach (live[number]) begin
          if (!found && live[number].slot == int'(stage_slot) && live[number].index_mask() == mask) begin
            lookup = live[number];
            found = 1'b1;
          end
        end
        if (!found) begin
          fail($sformatf("staging write to slot %0d with texels %04h matches no lookup in the bank", stage_slot,
                         mask));
        end
      end

      if (found) begin
        if (hit_due && !hit_input) begin
          if (lookup.outcome != PARKED || lookup.reentry_hit) begin
            fail($sformatf("%s re-entered with a hit event, but its first compare had counted it",
                           lookup.describe()));
          end
          lookup.reentry_hit = 1'b1;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (stage_mask[lane]) begin
            texel = int'(stage_index[4*lane +: 4]);
            if (stage_texel[32*lane +: 32] !== texel_word(lookup.line, lookup.offset_of(texel))) begin
              fail($sformatf("%s: texel %0d is %h, expected %h", lookup.describe(), texel,
                             stage_texel[32*lane +: 32], texel_word(lookup.line, lookup.offset_of(texel))));
            end
          end
        end
        deliver(lookup);
      end
    end
    hit_due = 1'b0;
    hit_input = 1'b0;
  endfunction

  function automatic void check_request();
    int         entry;
    bank_line_t line;
    request_t   request;
    if (!mreq_valid) begin
      return;
    end
    requests_total++;
    if (bank_request_credits(cycle - 1) <= 0) begin
      fail($sformatf("mreq_valid for line %h without a request credit", mreq_line));
    end
    requests_sent++;
    entry = int'(mreq_entry);
    line = mreq_line;
    if (entry >= MISS_ENTRIES) begin
      fail($sformatf("request from entry %0d, beyond the %0d miss entries", entry, MISS_ENTRIES));
      return;
    end
    if (entry_open[entry]) begin
      fail($sformatf("entry %0d requests line %h before its line %h was released", entry, line, entry_line[entry]));
    end
    if (!line_waited_for(line)) begin
      fail($sformatf("request for line %h, which no lookup in the bank waits for", line));
    end
    for (int other = 0; other < 64; other++) begin
      if (entry_open[other] && !entry_sent[other] && entry_line[other] == line) begin
        fail($sformatf("line %h requested by entry %0d while entry %0d still waits for it", line, entry, other));
      end
    end
    entry_open[entry] = 1'b1;
    entry_sent[entry] = 1'b0;
    entry_line[entry] = line;
    request.entry = entry;
    request.line = line;
    request.due = cycle + longint'(random.range(request_delay_min, request_delay_max));
    requests.push_back(request);
  endfunction

  function automatic void check_entries();
    int open;
    open = open_entries();
    if (int'(busy_entries) > busy_most) begin
      busy_most = int'(busy_entries);
    end
    if (int'(busy_entries) > MISS_ENTRIES) begin
      fail($sformatf("busy_entries %0d, above the %0d miss entries", busy_entries, MISS_ENTRIES));
    end else if (int'(busy_entries) < open) begin
      fail($sformatf("busy_entries %0d while %0d entries have requested and not been released", busy_entries, open));
    end else if (!mreq_valid && bank_request_credits(cycle - 1) > 0 && int'(busy_entries) != open) begin
      fail($sformatf("busy_entries %0d in a bank that holds request credits and has %0d entries open",
                     busy_entries, open));
    end
  endfunction

  function automatic void check_fill_credit();
    if (!fill_credit) begin
      return;
    end
    if (fill_credit_held) begin
      fail("fill_credit while the top already holds the bank's fill credit");
    end
    fill_credit_held = 1'b1;
    if (line_in_bank < 0 || fill_row_next >= 0) begin
      fail("fill_credit with no whole line in the bank");
    end else begin
      entry_open[line_in_bank] = 1'b0;
      if (cycle - line_sent_at > release_most) begin
        release_most = cycle - line_sent_at;
      end
    end
    line_in_bank = -1;
    release_late = 1'b0;
  endfunction

  // line buffer release bound
  function automatic void check_release();
    if (release_bound > 0 && line_in_bank >= 0 && !release_late && cycle - line_sent_at > release_bound) begin
      fail($sformatf("the line of entry %0d still holds the bank's line buffer %0d cycles after its first row",
                     line_in_bank, cycle - line_sent_at));
      release_late = 1'b1;
    end
  endfunction

  function automatic void check_levels();
    if (parked_exact >= 0 && hold_intake != (parked_exact > HOLD_ABOVE)) begin
      fail($sformatf("hold_intake %0d with %0d of %0d parking places taken", hold_intake, parked_exact, PARK_PLACES));
    end
    if (hold_intake) begin
      hold_seen_ever = 1'b1;
      if (live.size() <= HOLD_ABOVE) begin
        fail($sformatf("hold_intake with only %0d lookups taken and not staged", live.size()));
      end
    end
    if (bubble_req) begin
      if (bubble_watch) begin
        fail("bubble_req while nothing has happened that could free a parked lookup");
      end else if (line_in_bank < 0 && live.size() == 0) begin
        fail("bubble_req with no line, replay or parked lookup in the bank");
      end
    end
  endfunction

  function automatic void monitor();
    reset_before = reset_last;
    reset_last = reset_now;
    reset_now = !rst_tex_n;

    if (reset_now && !reset_last) begin
      clear_state();
      resets++;
    end
    if (reset_before) begin
      check_quiet();
      return;
    end
    if (reset_now || reset_last) begin
      return;
    end

    check_staging();
    check_events();
    check_credit();
    check_request();
    check_entries();
    check_levels();
    check_fill_credit();
    check_release();
  endfunction

  // ------------------------------------------------------------------------------------
  // drivers: the hub's intake, lookup register, request queue and fill bus

  function automatic void retire_quads();
    while (in_flight.size() > 0 && in_flight[0].delivered() && cycle >= in_flight[0].last_staged_at + 2) begin
      void'(in_flight.pop_front());
    end
  endfunction

  function automatic void accept_quad();
    tl1_quad   quad;
    tl1_lookup lookup;
    quad = offers.pop_front();
    quad.slot = next_slot;
    quad.accepted_at = cycle;
    quad.last_staged_at = cycle + 7;
    next_slot = (next_slot + 1) % SLOT_COUNT;
    in_flight.push_back(quad);
    accepted_total++;
    if (window_armed && window_start < 0) begin
      window_start = cycle;
    end
    if (window_start >= 0 && cycle < window_start + 1000) begin
      window_count++;
    end
    foreach (quad.lookups[step]) begin
      lookup = quad.lookups[step];
      lookup.slot = quad.slot;
      lookup.accepted_at = cycle;
      lookup.not_before = cycle + 3 + step;
      lookup.bound = hub_mode && quad.span == 1 && step == 0;
      engine.push_back(lookup);
    end
    engine_release = cycle + longint'(quad.span);
  endfunction

  function automatic void send_lookup(tl1_lookup lookup);
    int set;
    lookup.state = SENT;
    lookup.sent_at = cycle + 1;
    set = bank_set(lookup.line);
    if (!line_seen.exists(lookup.line)) begin
      line_seen[lookup.line] = 1'b1;
      set_distinct[set]++;
    end
    lookup.must_hit = known_resident(lookup.line);
    if (!lookup.must_hit) begin
      lookup.bound = 1'b0;
    end
    waiting.push_back(lookup);
    lookups_total++;
    next_lk_valid = 1'b1;
    next_lk_slot = 6'(lookup.slot);
    next_lk_line = lookup.line;
    next_lk_req_valid = lookup.lanes;
    next_lk_req_index = lookup.index;
    next_lk_req_offset = lookup.offset;
  endfunction

  function automatic void drive_lookups();
    bit loaded;
    loaded = 1'b0;

    if (hub_mode) begin
      hub_credits += int'(credit_seen);
      credit_seen = lk_credit && !reset_now;
    end else if (lk_credit && !reset_now) begin
      hub_credits++;
    end

    retire_quads();
    if (ready && offers.size() > 0 && random.chance(offer_percent)) begin
      accept_quad();
    end

    // lookup register, loaded against credits
    if (!hub_quiet && engine.size() > 0 && engine[0].not_before <= cycle + 1) begin
      if (hub_credits > 0) begin
        hub_credits--;
        send_lookup(engine.pop_front());
        loaded = 1'b1;
      end else if (engine_release >= cycle) begin
        engine_release++;
      end
    end
    if (!loaded) begin
      next_lk_valid = 1'b0;
      next_lk_slot = 6'(junk.below(64));
      next_lk_line = 31'(junk.next());
      next_lk_req_valid = 4'(junk.below(16));
      next_lk_req_index = 16'(junk.next());
      next_lk_req_offset = 16'(junk.next());
    end

    // intake ready for the next cycle
    if (hub_quiet || reset_now || cycle + 1 < intake_from || in_flight.size() >= SLOT_COUNT) begin
      ready = 1'b0;
    end else if (hub_mode) begin
      ready = !hold_seen && !(bubble_seen && ready) && hub_credits >= 3 && engine_release <= cycle + 1;
    end else begin
      ready = 1'b1;
    end
    hold_seen = hold_intake && !reset_now;
    bubble_seen = bubble_req && !reset_now;
  endfunction

  function automatic void drive_requests();
    request_t request;
    next_mreq_credit = 1'b0;
    if (hub_quiet || reset_now) begin
      return;
    end
    if (!credits_held && requests.size() > 0 && requests[0].due <= cycle + 1) begin
      request = requests.pop_front();
      next_mreq_credit = 1'b1;
      credit_returns.push_back(cycle + 1);
      request.due = cycle + 1 + longint'(random.range(fill_delay_min, fill_delay_max));
      at_top.push_back(request);
    end
  endfunction

  function automatic void drive_fill();
    int choices [$];
    int pick;
    bit released;
    if (!hub_quiet && !reset_now && fill_row_next >= 0) begin
      next_fill_valid = 1'b1;
      next_fill_row = 2'(fill_row_next);
      next_fill_entry = 6'(fill_now.entry);
      next_fill_data = row_word(fill_now.line, fill_row_next);
      if (fill_row_next == 3) begin
        fill_row_next = -1;
        filled_at[fill_now.line] = cycle + 1;
        if (serial_model) begin
          tags.fill(fill_now.line);
        end
      end else begin
        fill_row_next++;
      end
      return;
    end
    fill_row_next = -1;

    if (!hub_quiet && !reset_now && fill_credit_held) begin
      foreach (at_top[number]) begin
        released = !fills_held;
        foreach (held_release[other]) begin
          if (held_release[other] == at_top[number].line) begin
            released = 1'b1;
          end
        end
        if (at_top[number].due <= cycle + 1 && released) begin
          choices.push_back(number);
        end
      end
    end
    if (choices.size() > 0) begin
      pick = choices[random.below(choices.size())];
      fill_now = at_top[pick];
      at_top.delete(pick);
      foreach (held_release[other]) begin
        if (held_release[other] == fill_now.line) begin
          held_release.delete(other);
          break;
        end
      end
      fill_credit_held = 1'b0;
      line_in_bank = fill_now.entry;
      entry_sent[fill_now.entry] = 1'b1;
      line_sent_at = cycle + 1;
      next_fill_valid = 1'b1;
      next_fill_row = 2'd0;
      next_fill_entry = 6'(fill_now.entry);
      next_fill_data = row_word(fill_now.line, 0);
      fill_row_next = 1;
      return;
    end

    // other banks' fills on the shared bus
    next_fill_valid = 1'b0;
    next_fill_row = 2'(junk.below(4));
    next_fill_entry = 6'(junk.below(64));
    next_fill_data = {junk.next(), junk.next()};
  endfunction

  function automatic void drive_parity();
    next_parity_arm = arm_request && !hub_quiet;
    if (arm_request && !hub_quiet) begin
      parity_armed = 1'b1;
      if (serial_model) begin
        tags.armed = 1'b1;
      end
    end
    arm_request = 1'b0;
  endfunction

  always @(negedge clk_tex) begin
    monitor();
    drive_lookups();
    drive_requests();
    drive_fill();
    drive_parity();
    -> monitored;
  end

  always @(posedge clk_tex) begin
    cycle <= cycle + 1;
    rst_tex_n <= next_rst_n;
    lk_valid <= next_lk_valid;
    lk_slot <= next_lk_slot;
    lk_line <= next_lk_line;
    lk_req_valid <= next_lk_req_valid;
    lk_req_index <= next_lk_req_index;
    lk_req_offset <= next_lk_req_offset;
    mreq_credit <= next_mreq_credit;
    fill_valid <= next_fill_valid;
    fill_row <= next_fill_row;
    fill_entry <= next_fill_entry;
    fill_data <= next_fill_data;
    parity_arm <= next_parity_arm;
  end

  // ------------------------------------------------------------------------------------
  // test helpers

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(monitored);
    end
  endtask

  // Texture reset as the top gives it: the hub stops its traffic first, and rst_tex_n falls
  // two cycles later, at the end of the top's reset stages.
  task automatic texture_reset(int length);
    hub_quiet = 1'b1;
    wait_cycles(1 + random.below(2));
    next_rst_n = 1'b0;
    wait_cycles(length);
    next_rst_n = 1'b1;
    wait_cycles(1);
    intake_from = cycle + 2;
    hub_quiet = 1'b0;
  endtask

  function automatic bit drained();
    return offers.size() == 0 && engine.size() == 0 && waiting.size() == 0 && live.size() == 0 &&
           requests.size() == 0 && at_top.size() == 0 && fill_row_next < 0 && fill_credit_held &&
           open_entries() == 0 && uncounted == 0 && !hold_intake && !bubble_req && busy_entries == '0 &&
           !reset_now && !reset_last && !reset_before;
  endfunction

  task automatic wait_drained();
    longint start;
    start = cycle;
    while (!drained()) begin
      if (cycle - start > DRAIN_LIMIT) begin
        fail($sformatf("not drained after %0d cycles: %0d offers, %0d to send, %0d in the input, %0d in the bank, %0d requests, %0d lines at the top, %0d entries open, %0d uncounted, hold %0d, bubble %0d, busy %0d",
                       DRAIN_LIMIT, offers.size(), engine.size(), waiting.size(), live.size(), requests.size(),
                       at_top.size(), open_entries(), uncounted, hold_intake, bubble_req, busy_entries));
        foreach (live[number]) begin
          if (number < 4) begin
            $display("  still in the bank: %s, first compare %s", live[number].describe(), live[number].outcome.name());
          end
        end
        finish_run();
      end
      wait_cycles(1);
    end
    if (hit_count + miss_count != taken_count) begin
      fail($sformatf("%0d hit and %0d miss events for %0d lookups since reset", hit_count, miss_count, taken_count));
    end
  endtask

  task automatic wait_for_requests(int count, int limit);
    longint start;
    start = cycle;
    while (requests_sent < count) begin
      if (cycle - start > limit) begin
        fail($sformatf("%0d miss requests after %0d cycles, %0d expected", requests_sent, limit, count));
        return;
      end
      wait_cycles(1);
    end
  endtask

  task automatic wait_taken(tl1_lookup lookup, int limit);
    longint start;
    start = cycle;
    while (lookup.state == QUEUED || lookup.state == SENT) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s not taken by the bank after %0d cycles", lookup.describe(), limit));
        return;
      end
      wait_cycles(1);
    end
    wait_cycles(2);
  endtask

  // ------------------------------------------------------------------------------------
  // addresses and quads

  longint unsigned next_tag = 1;

  function automatic bank_line_t fresh_line(int set);
    next_tag++;
    return make_bank_line(next_tag * 64'h9E37 + 64'(random.below(97)), set);
  endfunction

  // one lookup from the quad's free texel indices
  function automatic tl1_lookup add_lookup(input tl1_quad quad, ref logic [15:0] used, input bank_line_t line,
                                           input int count, input int even_row = -1, input int odd_row = -1);
    tl1_lookup lookup;
    int        lanes [$];
    int        free [$];
    int        texel;
    int        row;
    lookup = new(next_number++);
    lookup.line = line;
    if (even_row < 0) begin
      even_row = 2 * random.below(2);
    end
    if (odd_row < 0) begin
      odd_row = 1 + 2 * random.below(2);
    end
    for (int lane = 0; lane < 4; lane++) begin
      lanes.push_back(lane);
    end
    if (random.chance(30)) begin
      for (int lane = 3; lane > 0; lane--) begin
        int other;
        int kept;
        other = random.below(lane + 1);
        kept = lanes[lane];
        lanes[lane] = lanes[other];
        lanes[other] = kept;
      end
    end
    for (int index = 0; index < 16; index++) begin
      if (!used[index]) begin
        free.push_back(index);
      end
    end
    if (count > free.size()) begin
      count = free.size();
    end
    for (int number = 0; number < count; number++) begin
      texel = free[random.below(free.size())];
      foreach (free[place]) begin
        if (free[place] == texel) begin
          free.delete(place);
          break;
        end
      end
      used[texel] = 1'b1;
      row = random.chance(50) ? even_row : odd_row;
      lookup.lanes[lanes[number]] = 1'b1;
      lookup.index[4*lanes[number] +: 4] = 4'(texel);
      lookup.offset[4*lanes[number] +: 4] = 4'(4 * row + random.below(4));
    end
    quad.lookups.push_back(lookup);
    return lookup;
  endfunction

  function automatic tl1_quad one_lookup_quad(bank_line_t line, int count = 0);
    tl1_quad     quad;
    logic [15:0] used;
    quad = new();
    used = '0;
    void'(add_lookup(quad, used, line, (count > 0) ? count : random.range(1, 4)));
    quad.span = 1;
    return quad;
  endfunction

  function automatic tl1_quad empty_quad(int span);
    tl1_quad quad;
    quad = new();
    quad.span = span;
    return quad;
  endfunction

  // all 16 texels of one line
  function automatic tl1_quad whole_line_quad(bank_line_t line);
    tl1_quad     quad;
    logic [15:0] used;
    quad = new();
    used = '0;
    for (int step = 0; step < 4; step++) begin
      void'(add_lookup(quad, used, line, 4, (step % 2) * 2, 1 + (step / 2) * 2));
    end
    quad.span = 4;
    return quad;
  endfunction

  // sixteen lines in this bank, one texel each
  function automatic tl1_quad many_lines_quad(bank_line_t lines [$]);
    tl1_quad     quad;
    logic [15:0] used;
    quad = new();
    used = '0;
    foreach (lines[number]) begin
      void'(add_lookup(quad, used, lines[number], 1));
    end
    quad.span = lines.size();
    return quad;
  endfunction

  function automatic tl1_quad mixed_quad(bank_line_t lines [$]);
    tl1_quad     quad;
    logic [15:0] used;
    int          count;
    quad = new();
    used = '0;
    foreach (lines[number]) begin
      count = random.range(1, 4);
      void'(add_lookup(quad, used, lines[number], count));
    end
    quad.span = lines.size() + random.below(2);
    return quad;
  endfunction

  // ------------------------------------------------------------------------------------
  // runs

  bank_line_t hot [$];
  bank_line_t thrash [$];

  // resident lines, at most four a set
  function automatic void make_hot(int sets, int per_set);
    hot.delete();
    for (int set = 0; set < sets; set++) begin
      for (int line = 0; line < per_set; line++) begin
        hot.push_back(fresh_line(set));
      end
    end
  endfunction

  function automatic void make_thrash(int first_set, int sets, int per_set);
    thrash.delete();
    for (int set = first_set; set < first_set + sets; set++) begin
      for (int line = 0; line < per_set; line++) begin
        thrash.push_back(fresh_line(set));
      end
    end
  endfunction

  task automatic warm_up();
    foreach (hot[number]) begin
      offers.push_back(one_lookup_quad(hot[number]));
    end
    wait_drained();
  endtask

  // all-hit throughput and latency
  task automatic run_workload();
    make_hot(64, 2);
    fill_delay_min = 20;
    fill_delay_max = 40;
    warm_up();
    window_armed = 1'b1;
    repeat (1150) begin
      if (random.chance(10)) begin
        offers.push_back(empty_quad(1));
      end else begin
        offers.push_back(one_lookup_quad(hot[random.below(hot.size())]));
      end
    end
    wait_drained();
    $display("FIGURE quads_per_kcycle %0d", window_count);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    if (window_count != 1000) begin
      fail($sformatf("all-hit traffic took %0d quads in 1,000 cycles", window_count));
    end
    if (bound_lookups == 0) begin
      fail("no hit was held to the bound");
    end
  endtask

  function automatic tl1_quad random_quad();
    bank_line_t lines [$];
    int         kind;
    kind = random.below(100);
    if (kind < 35) begin
      return one_lookup_quad(hot[random.below(hot.size())]);
    end else if (kind < 45) begin
      return empty_quad(random.range(1, 3));
    end else if (kind < 60) begin
      return one_lookup_quad(thrash[random.below(thrash.size())]);
    end else if (kind < 72) begin
      repeat (random.range(2, 4)) begin
        lines.push_back(random.chance(50) ? hot[random.below(hot.size())] : thrash[random.below(thrash.size())]);
      end
      return mixed_quad(lines);
    end else if (kind < 80) begin
      return whole_line_quad(random.chance(50) ? thrash[random.below(thrash.size())] : fresh_line(random.below(64)));
    end else if (kind < 83) begin
      repeat (16) begin
        lines.push_back(random.chance(30) ? thrash[random.below(thrash.size())] : fresh_line(random.below(64)));
      end
      return many_lines_quad(lines);
    end
    return one_lookup_quad(fresh_line(random.below(64)));
  endfunction

  function automatic void random_knobs();
    offer_percent = random.range(50, 100);
    if (random.chance(50)) begin
      request_delay_min = 1;
      request_delay_max = random.range(1, 3);
    end else begin
      request_delay_min = random.range(1, 20);
      request_delay_max = request_delay_min + random.range(0, 40);
    end
    if (random.chance(50)) begin
      fill_delay_min = random.range(0, 4);
      fill_delay_max = fill_delay_min + random.range(0, 10);
    end else begin
      fill_delay_min = random.range(10, 60);
      fill_delay_max = fill_delay_min + random.range(0, 120);
    end
  endfunction

  // mixed hub traffic
  task automatic run_random(int quads, int resets_wanted);
    int reset_at [$];
    make_hot(64, 2);
    make_thrash(random.range(0, 56), 8, 7);
    for (int number = 0; number < resets_wanted; number++) begin
      reset_at.push_back(random.range(quads / 8, quads - 20));
    end
    warm_up();
    for (int number = 0; number < quads; number++) begin
      if (number % 100 == 0) begin
        random_knobs();
      end
      offers.push_back(random_quad());
      foreach (reset_at[place]) begin
        if (reset_at[place] == number) begin
          while (offers.size() > 8) begin
            wait_cycles(1);
          end
          wait_cycles(random.below(40));
          texture_reset(RESET_CYCLES + random.below(8));
          warm_up();
        end
      end
      while (offers.size() > 16) begin
        wait_cycles(1);
      end
    end
    wait_drained();
  endtask

  // lines lost in reset
  task automatic run_reset();
    make_hot(64, 1);
    warm_up();
    texture_reset(RESET_CYCLES);
    foreach (hot[number]) begin
      offers.push_back(one_lookup_quad(hot[number]));
    end
    wait_drained();
    if (hit_count != 0) begin
      fail($sformatf("%0d hits among the first lookups after reset", hit_count));
    end
    run_random(500, 4);
  endtask

  // one lookup at a time against the tag reference
  task automatic serial_lookup(bank_line_t line, bit arm = 1'b0, int joins = 0);
    tl1_quad   quad;
    tl1_quad   joiner;
    bit        parity;
    int        base;
    quad = one_lookup_quad(line);
    if (arm) begin
      arm_request = 1'b1;
      wait_cycles(4);
    end
    quad.lookups[0].expected = tags.compare(line, parity);
    quad.lookups[0].expect_parity = parity;
    if (quad.lookups[0].expected != MISS) begin
      joins = 0;
    end
    base = requests_sent;
    fills_held = (joins > 0);
    offers.push_back(quad);
    if (joins > 0) begin
      wait_for_requests(base + 1, 200);
      repeat (joins) begin
        joiner = one_lookup_quad(line);
        joiner.lookups[0].expected = tags.compare(line, parity);
        joiner.lookups[0].expect_parity = parity;
        offers.push_back(joiner);
        wait_taken(joiner.lookups[0], 100);
      end
      fills_held = 1'b0;
    end
    wait_drained();
  endtask

  task automatic run_serial();
    bank_line_t pool [$];
    bank_line_t pending [$];
    bank_line_t late;
    bank_line_t line;
    tl1_quad    quad;
    tl1_lookup  parked;
    bit         parity;
    int         sets [$];
    int         injected;
    int         base;

    hub_mode = 1'b0;
    serial_model = 1'b1;
    request_delay_min = 1;
    request_delay_max = 6;
    fill_delay_min = 0;
    fill_delay_max = 12;

    // random lookups, joins and parity flips
    sets = '{1, 4, random.range(5, 63), random.range(5, 63)};
    foreach (sets[place]) begin
      repeat (6) begin
        pool.push_back(fresh_line(sets[place]));
      end
    end
    injected = 0;
    for (int number = 0; number < 320; number++) begin
      line = pool[random.below(pool.size())];
      if (tags.find(line) < 0 && tags.set_full(bank_set(line)) && random.chance(injected < 3 ? 60 : 15)) begin
        serial_lookup(line, 1'b1);
        serial_lookup(line);
        injected++;
      end else begin
        serial_lookup(line, 1'b0, random.chance(30) ? random.range(1, 3) : 0);
      end
    end
    if (injected == 0) begin
      fail("no parity flip was injected");
    end

    // victim order in every set
    for (int set = 0; set < BANK_SETS; set++) begin
      pool.delete();
      repeat (5) begin
        pool.push_back(fresh_line(set));
      end
      foreach (pool[number]) begin
        serial_lookup(pool[number]);
      end
      for (int number = 0; number < 4; number++) begin
        serial_lookup(pool[number]);
      end
    end

    // fifth miss into a pending set
    fills_held = 1'b1;
    base = requests_sent;
    for (int number = 0; number < 4; number++) begin
      pending.push_back(fresh_line(0));
      quad = one_lookup_quad(pending[number]);
      quad.lookups[0].expected = tags.compare(pending[number], parity);
      offers.push_back(quad);
    end
    wait_for_requests(base + 4, 200);
    late = fresh_line(0);
    quad = one_lookup_quad(late);
    parked = quad.lookups[0];
    parked.expected = tags.compare(late, parity);
    offers.push_back(quad);
    wait_taken(parked, 100);
    bubble_watch = 1'b1;
    wait_cycles(30);
    bubble_watch = 1'b0;
    if (requests_sent != base + 4) begin
      fail($sformatf("%0d requests with every way of the set pending, 4 expected", requests_sent - base));
    end
    held_release.push_back(pending[0]);
    wait_for_requests(base + 5, 300);
    void'(tags.compare(late, parity));
    for (int number = 1; number < 4; number++) begin
      held_release.push_back(pending[number]);
    end
    held_release.push_back(late);
    wait_drained();
    fills_held = 1'b0;
    pending.push_back(late);
    foreach (pending[number]) begin
      serial_lookup(pending[number]);
    end
  endtask

  // all miss entries busy
  task automatic run_entries();
    bank_line_t lines [$];
    tl1_quad    quad;
    tl1_lookup  extra;
    int         first;
    int         base;

    hub_mode = 1'b0;
    for (int round = 0; round < 4; round++) begin
      lines.delete();
      first = random.below(64);
      fills_held = 1'b1;
      credits_held = (round == 1);
      request_delay_min = (round == 2) ? 20 : 1;
      request_delay_max = (round == 2) ? 60 : 3;
      fill_delay_min = 0;
      fill_delay_max = (round == 3) ? 0 : 40;
      base = requests_sent;
      for (int number = 0; number < MISS_ENTRIES; number++) begin
        lines.push_back(fresh_line((first + number) % 64));
        quad = one_lookup_quad(lines[number]);
        quad.lookups[0].expected = MISS;
        offers.push_back(quad);
      end
      if (credits_held) begin
        wait_cycles(120);
        if (requests_sent != base + REQUEST_CREDITS) begin
          fail($sformatf("%0d requests with request credits held back", requests_sent - base));
        end
        credits_held = 1'b0;
      end
      wait_for_requests(base + MISS_ENTRIES, 2000);
      wait_cycles(8);
      if (busy_entries != 6'(MISS_ENTRIES)) begin
        fail($sformatf("busy_entries %0d with every entry requested", busy_entries));
      end

      // a parked miss and a join
      quad = one_lookup_quad(fresh_line((first + MISS_ENTRIES) % 64));
      extra = quad.lookups[0];
      extra.expected = PARKED;
      offers.push_back(quad);
      quad = one_lookup_quad(lines[random.below(MISS_ENTRIES)]);
      quad.lookups[0].expected = MISS;
      offers.push_back(quad);
      wait_taken(quad.lookups[0], 200);
      wait_cycles(20);
      if (requests_sent != base + MISS_ENTRIES) begin
        fail($sformatf("%0d requests after a join and a parked miss, %0d expected", requests_sent - base,
                       MISS_ENTRIES));
      end

      fills_held = 1'b0;
      wait_drained();
    end
  endtask

  // The hub's hold is ignored here, which the bank allows. The parking queue fills while
  // every entry waits, the input stops, and the FIFO takes the last credits.
  task automatic run_park_full();
    tl1_quad quad;
    int      first;
    int      base;
    longint  taken_before;

    hub_mode = 1'b0;
    request_delay_min = 1;
    request_delay_max = 2;
    for (int round = 0; round < 3; round++) begin
      first = random.below(64);
      fills_held = 1'b1;
      fill_delay_min = 0;
      fill_delay_max = (round == 0) ? 0 : 80;
      base = requests_sent;
      for (int number = 0; number < MISS_ENTRIES; number++) begin
        offers.push_back(one_lookup_quad(fresh_line((first + number) % 64)));
      end
      wait_for_requests(base + MISS_ENTRIES, 1000);
      wait_cycles(4);

      taken_before = taken_count;
      parked_exact = 0;
      for (int number = 0; number < PARK_PLACES + LOOKUP_CREDITS; number++) begin
        quad = one_lookup_quad(fresh_line(random.below(64)));
        quad.lookups[0].expected = PARKED;
        offers.push_back(quad);
      end
      wait_cycles(PARK_PLACES + LOOKUP_CREDITS + 30);
      bubble_watch = 1'b1;
      wait_cycles(40);
      bubble_watch = 1'b0;
      if (taken_count - taken_before != PARK_PLACES) begin
        fail($sformatf("the bank took %0d lookups into a parking queue of %0d places", taken_count - taken_before,
                       PARK_PLACES));
      end
      if (waiting.size() != LOOKUP_CREDITS) begin
        fail($sformatf("%0d lookups wait in the input, %0d expected", waiting.size(), LOOKUP_CREDITS));
      end
      if (!hold_intake) begin
        fail("hold_intake low with the parking queue full");
      end

      // release with the input full
      parked_exact = -1;
      fills_held = 1'b0;
      if (round > 0) begin
        repeat (40) begin
          offers.push_back(one_lookup_quad(random.chance(50) ? fresh_line(random.below(64)) :
                                           make_bank_line(next_tag, random.below(64))));
        end
      end
      wait_drained();
    end
  endtask

  // One lookup parked behind its slot's records in each round, so the parking queue's
  // pointers visit every place. While its slot's line is held back nothing can free it, and
  // the bank must not ask for bubbles.
  task automatic run_park_sweep();
    tl1_quad     quad;
    logic [15:0] used;
    bank_line_t  line;
    tl1_lookup   second;

    hub_mode = 1'b0;
    request_delay_min = 1;
    request_delay_max = 3;
    fill_delay_min = 0;
    fill_delay_max = 4;
    for (int round = 0; round < 2 * PARK_PLACES + 4; round++) begin
      line = fresh_line(random.below(64));
      quad = new();
      used = '0;
      void'(add_lookup(quad, used, line, random.range(1, 4), 0, 1));
      second = add_lookup(quad, used, (round % 3 == 2) ? fresh_line(random.below(64)) : line,
                          random.range(1, 4), 2, 3);
      quad.lookups[0].expected = MISS;
      second.expected = MISS;
      quad.span = 2;
      fills_held = 1'b1;
      bubble_watch = 1'b1;
      offers.push_back(quad);
      wait_taken(second, 100);
      wait_cycles(random.range(12, 24));
      bubble_watch = 1'b0;
      fills_held = 1'b0;
      wait_drained();
    end
  endtask

  // sixteen missing lines a quad, under the hold
  task automatic run_pressure();
    bank_line_t lines [$];
    make_hot(16, 2);
    make_thrash(16, 8, 6);
    warm_up();
    request_delay_min = 1;
    request_delay_max = 2;
    for (int burst = 0; burst < 6; burst++) begin
      fill_delay_min = 80 + 40 * (burst % 3);
      fill_delay_max = fill_delay_min + 60;
      offer_percent = 100;
      repeat (6) begin
        lines.delete();
        repeat (16) begin
          lines.push_back(fresh_line(random.below(64)));
        end
        offers.push_back(many_lines_quad(lines));
        repeat (random.below(3)) begin
          offers.push_back(whole_line_quad(fresh_line(random.below(64))));
        end
        repeat (random.range(2, 8)) begin
          offers.push_back(one_lookup_quad(hot[random.below(hot.size())]));
        end
      end
      wait_drained();
    end
    if (!hold_seen_ever) begin
      fail("the intake hold was never raised");
    end
  endtask

  // Misses in a full-rate hit stream. The stream leaves no free cycle, so every fill write
  // and replay needs a bubble that the bank asks for.
  task automatic run_bubbles();
    make_hot(64, 2);
    warm_up();
    request_delay_min = 1;
    request_delay_max = 8;
    fill_delay_min = 10;
    fill_delay_max = 30;
    release_bound = 40;
    for (int miss = 0; miss < 24; miss++) begin
      repeat (random.range(20, 40)) begin
        offers.push_back(one_lookup_quad(hot[random.below(hot.size())]));
      end
      offers.push_back(one_lookup_quad(fresh_line(random.below(64))));
      while (offers.size() > 8) begin
        wait_cycles(1);
      end
    end
    wait_drained();
    $display("longest line in the bank: %0d cycles from its first row to its fill credit", release_most);
  endtask

  // ------------------------------------------------------------------------------------
  // main

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    junk = new(seed ^ 64'h5A5A_0F0F);
    tags = new();
    bank_id = 3'(random.below(8));
    clear_state();

    next_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    next_rst_n = 1'b1;
    wait_cycles(1);
    intake_from = cycle + 2;

    fork
      begin
        wait_cycles(RUN_LIMIT);
        fail($sformatf("run limit of %0d cycles reached", RUN_LIMIT));
        finish_run();
      end
    join_none

    case (test)
      "workload":   run_workload();
      "random":     run_random(1500, 0);
      "reset":      run_reset();
      "serial":     run_serial();
      "entries":    run_entries();
      "park_full":  run_park_full();
      "park_sweep": run_park_sweep();
      "pressure":   run_pressure();
      "bubbles":    run_bubbles();
      default: begin
        fail($sformatf("no test named '%s'", test));
      end
    endcase
    wait_cycles(4);
    finish_run();
  end

endmodule
