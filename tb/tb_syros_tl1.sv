// Top-level testbench of the texture L1, one run per +test=NAME
module tb_syros_tl1;

  timeunit 1ns;
  timeprecision 1fs;

  import tl1_reference_pkg::*;
  import tl1_bench_pkg::*;

  localparam int SCAN_PORTS = tl1_pkg::TOP_SCAN_CHAINS + tl1_pkg::BANKS * tl1_pkg::BANK_SCAN_CHAINS;
  localparam int HIT_BOUND = 8;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 4000;
  localparam int PARKED_FOLLOWERS = 60;
  localparam int REQUEST_SPAN = 60;
  localparam int MISS_STREAM = 120;
  localparam int MISS_BUBBLES = 5;
  localparam realtime DRIVE_DELAY = 0.05;

  // register map
  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] HIT_COUNT = 3'd1;
  localparam logic [2:0] MISS_COUNT = 3'd2;
  localparam logic [2:0] OCCUPANCY = 3'd3;
  localparam logic [2:0] PARITY_ERRORS = 3'd4;

  // clocks and resets
  real  period_ns = 0.9259;
  logic clk_tex = 1'b0;
  logic clk_csr = 1'b0;
  logic rst_tex_n = 1'b0;
  logic rst_csr_n = 1'b0;

  // quad intake
  logic          quad_valid = 1'b0;
  logic          quad_ready;
  logic [543:0]  quad_line = '0;
  logic [63:0]   quad_offset = '0;
  logic [11:0]   quad_tag = '0;

  // filter staging
  logic [7:0]    stage_valid;
  logic [47:0]   stage_slot;
  logic [127:0]  stage_index;
  logic [31:0]   stage_mask;
  logic [1023:0] stage_texel;
  logic          stage_done_valid;
  logic [5:0]    stage_done_slot;
  logic [11:0]   stage_done_tag;

  // L2 links
  logic          l2_req_valid;
  logic [5:0]    l2_req_id;
  logic [33:0]   l2_req_line;
  logic          l2_req_credit;
  logic          l2_fill_valid;
  logic          l2_fill_beat;
  logic [8:0]    l2_fill_id;
  logic [255:0]  l2_fill_data;
  logic          l2_fill_credit;

  // register port
  logic          csr_req;
  logic          csr_write;
  logic [2:0]    csr_addr;
  logic [31:0]   csr_wdata;
  logic          csr_ack;
  logic [31:0]   csr_rdata;

  // test
  logic                  scan_en = 1'b0;
  logic                  scan_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
  logic [SCAN_PORTS-1:0] scan_out;

  syros_tl1 dut (
    .clk_tex          (clk_tex),
    .rst_tex_n        (rst_tex_n),
    .clk_csr          (clk_csr),
    .rst_csr_n        (rst_csr_n),
    .quad_valid       (quad_valid),
    .quad_ready       (quad_ready),
    .quad_line        (quad_line),
    .quad_offset      (quad_offset),
    .quad_tag         (quad_tag),
    .stage_valid      (stage_valid),
    .stage_slot       (stage_slot),
    .stage_index      (stage_index),
    .stage_mask       (stage_mask),
    .stage_texel      (stage_texel),
    .stage_done_valid (stage_done_valid),
    .stage_done_slot  (stage_done_slot),
    .stage_done_tag   (stage_done_tag),
    .l2_req_valid     (l2_req_valid),
    .l2_req_id        (l2_req_id),
    .l2_req_line      (l2_req_line),
    .l2_req_credit    (l2_req_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_credit   (l2_fill_credit),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  tl1_l2_model u_l2 (
    .clk         (clk_tex),
    .rst_n       (rst_tex_n),
    .req_valid   (l2_req_valid),
    .req_id      (l2_req_id),
    .req_line    (l2_req_line),
    .req_credit  (l2_req_credit),
    .fill_valid  (l2_fill_valid),
    .fill_beat   (l2_fill_beat),
    .fill_id     (l2_fill_id),
    .fill_data   (l2_fill_data),
    .fill_credit (l2_fill_credit)
  );

  tl1_filter_model u_filter (
    .clk          (clk_tex),
    .rst_n        (rst_tex_n),
    .stage_valid  (stage_valid),
    .stage_slot   (stage_slot),
    .stage_index  (stage_index),
    .stage_mask   (stage_mask),
    .stage_texel  (stage_texel),
    .done_valid   (stage_done_valid),
    .done_slot    (stage_done_slot),
    .read_valid   (),
    .read_slot    (),
    .read_data    (),
    .read_missing ()
  );

  tl1_csr_master u_csr (
    .clk           (clk_csr),
    .rst_n         (rst_csr_n),
    .texture_rst_n (rst_tex_n),
    .req           (csr_req),
    .write         (csr_write),
    .addr          (csr_addr),
    .wdata         (csr_wdata),
    .ack           (csr_ack),
    .rdata         (csr_rdata)
  );

  // clocks: clk_csr at 5 ns with an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_tex = ~clk_tex;
    end
  end

  initial begin
    #1.7320508;
    forever begin
      #2.5;
      clk_csr = ~clk_csr;
    end
  end

  // bench state
  string           test;
  longint unsigned seed;
  tl1_random       random;
  tl1_random       gap_random;
  tl1_reference    reference;
  tl1_residency    residency;

  quad_t           offers [$];
  int              gap_percent;
  bit              valid_held;

  longint          cycle;
  longint          cycle_limit;
  int              reset_edges;
  int              released_edges;
  bit              powered;
  longint          last_progress;
  int              errors;

  logic [15:0]     bound_texels [SLOTS];
  bit              bound_conflict_free [SLOTS];
  int              deadline_slot [$];
  longint          deadline_cycle [$];
  longint          hold_until;
  bit              exact_hold;
  longint          ready_due;
  bit              ready_since_release;
  longint          last_accepted_at;
  bit              ready_watch;
  longint          ready_watch_from;
  logic            ready_before;
  logic [511:0]    expected_reads [SLOTS][$];

  // registers as the bench expects them
  bit              control_enable;
  bit              control_count_enable;
  logic [2:0]      control_parity_bank;
  longint          lookups_counted;
  longint          sure_hits_counted;
  longint          sure_misses_counted;
  longint          parity_expected;

  // statistics and figures
  longint          accepted_total;
  longint          completed_total;
  longint          texels_total;
  longint          bound_lookups;
  longint          bound_texels_total;
  int              hit_latency_max;
  int              bound_latency_max;
  bit              window_armed;
  longint          window_start;
  longint          window_end;
  longint          window_count;
  int              texture_resets;
  longint          intake_waits;
  longint          early_reuses;

  // addresses
  longint unsigned next_tag;
  line_t           hot [BANKS][$];
  line_t           recent [$];
  bit              fourth_used [BANKS][8];
  int              next_set [BANKS];
  int              set_lines [BANKS];
  line_t           build_lines [TEXELS];
  logic [3:0]      build_offsets [TEXELS];
  int              build_count;

  // ------------------------------------------------------------------------------------
  // reporting

  function automatic void finish_run();
    int total;
    total = errors + u_l2.errors + u_filter.errors + u_csr.errors;
    $display("run %s seed %0d: %0d quads accepted, %0d completed, %0d texels staged, %0d texture resets",
             test, seed, accepted_total, completed_total, texels_total, texture_resets);
    $display("intake: %0d cycles with a quad offered and not taken", intake_waits);
    $display("hits under the bound: %0d lookups, %0d texels, longest %0d cycles (%0d in conflict-free quads)",
             bound_lookups, bound_texels_total, bound_latency_max, hit_latency_max);
    $display("L2: %0d requests, %0d lines, %0d interleaved starts, %0d back-to-back lines to one bank, %0d discarded (%0d ready after release)",
             u_l2.requests, u_l2.lines_sent, u_l2.interleaved, u_l2.back_to_back, u_l2.discarded,
             u_l2.discarded_after_release);
    $display("register port: %0d accesses, %0d dropped; filter: %0d slot reads",
             u_csr.accesses, u_csr.dropped, u_filter.reads);
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", total);
      $error("bench failed");
    end
    $finish;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, message);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endfunction

  // ------------------------------------------------------------------------------------
  // texture-domain monitor: intake, staging, completion and the filter's reads

  function automatic void enter_reset();
    reference.reset();
    residency.reset();
    for (int slot = 0; slot < SLOTS; slot++) begin
      expected_reads[slot].delete();
      bound_texels[slot] = '0;
      bound_conflict_free[slot] = 1'b0;
    end
    deadline_slot.delete();
    deadline_cycle.delete();
    hold_until = 0;
    ready_due = -1;
    lookups_counted = 0;
    sure_hits_counted = 0;
    sure_misses_counted = 0;
    parity_expected = 0;
    control_enable = 1'b1;
    control_count_enable = 1'b1;
    control_parity_bank = '0;
  endfunction

  function automatic void watch_reset();
    if (reset_edges == 0) begin
      enter_reset();
      if (powered) begin
        texture_resets++;
      end
    end
    reset_edges++;
    released_edges = 0;
    ready_since_release = 1'b0;
    // Outputs are judged once the power-up reset has reached the banks, because gate
    // simulation starts every flop at a random value.
    if (reset_edges >= 10) begin
      powered = 1'b1;
    end
    if (powered) begin
      if (quad_ready !== 1'b0) begin
        fail("quad_ready high in texture reset");
      end
      if (l2_fill_credit !== 1'b0) begin
        fail("l2_fill_credit high in texture reset");
      end
      if (reset_edges >= 2 && (l2_req_valid !== 1'b0 || stage_done_valid !== 1'b0)) begin
        fail("l2_req_valid or stage_done_valid high after the first clock edge of texture reset");
      end
      if (reset_edges >= 5 && stage_valid !== '0) begin
        fail("stage_valid high after the fourth clock edge of texture reset");
      end
    end
  endfunction

  function automatic void check_requests();
    if (l2_req_valid && !reference.line_in_flight(l2_req_line)) begin
      fail($sformatf("L2 request for line %h, which no quad in flight holds", l2_req_line));
    end
    if (l2_req_valid && l2_req_id >= 6'd32) begin
      fail($sformatf("L2 request id %0d beyond the largest miss tracker", l2_req_id));
    end
  endfunction

  function automatic void check_staging();
    int          slot;
    int          index;
    longint      latency;
    logic [31:0] data;
    string       message;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (stage_valid[bank]) begin
        slot = int'(stage_slot[6*bank +: 6]);
        last_progress = cycle;
        for (int lane = 0; lane < LANES; lane++) begin
          if (stage_mask[4*bank + lane]) begin
            index = int'(stage_index[16*bank + 4*lane +: 4]);
            data = stage_texel[128*bank + 32*lane +: 32];
            message = reference.stage(bank, slot, index, data, cycle);
            if (message != "") begin
              fail(message);
            end else begin
              texels_total++;
              residency.delivered(reference.line_of(slot, index));
              latency = cycle - reference.accepted_at[slot];
              if (bound_texels[slot][index]) begin
                bound_texels_total++;
                if (latency > HIT_BOUND) begin
                  fail($sformatf("hit texel %0d of slot %0d staged %0d cycles after acceptance", index, slot, latency));
                end
                if (bound_conflict_free[slot] && latency > hit_latency_max) begin
                  hit_latency_max = int'(latency);
                end
                if (latency > bound_latency_max) begin
                  bound_latency_max = int'(latency);
                end
              end
            end
          end
        end
      end
    end
  endfunction

  function automatic void check_done();
    int           slot;
    logic [511:0] texels;
    string        message;
    if (stage_done_valid) begin
      slot = int'(stage_done_slot);
      texels = quad_texels(reference.quad[slot]);
      last_progress = cycle;
      message = reference.complete(slot, stage_done_tag, cycle);
      if (message != "") begin
        fail(message);
      end else begin
        expected_reads[slot].push_back(texels);
        completed_total++;
      end
    end
  endfunction

  function automatic void check_reads();
    int           slot;
    logic [511:0] expected;
    if (u_filter.read_valid) begin
      slot = int'(u_filter.read_slot);
      if (expected_reads[slot].size() == 0) begin
        fail($sformatf("filter read slot %0d with no completed quad", slot));
      end else begin
        expected = expected_reads[slot].pop_front();
        if (u_filter.read_missing != '0) begin
          fail($sformatf("filter read slot %0d with texels %04h never staged", slot, u_filter.read_missing));
        end else if (u_filter.read_data !== expected) begin
          fail($sformatf("filter read of slot %0d differs from its quad's texels", slot));
        end
      end
    end
  endfunction

  function automatic void check_deadlines();
    int slot;
    while (deadline_cycle.size() != 0 && deadline_cycle[0] <= cycle) begin
      slot = deadline_slot.pop_front();
      void'(deadline_cycle.pop_front());
      if ((reference.staged[slot] & bound_texels[slot]) != bound_texels[slot]) begin
        fail($sformatf("hit texels %04h of slot %0d not staged within %0d cycles",
                       bound_texels[slot] & ~reference.staged[slot], slot, HIT_BOUND));
      end
    end
  endfunction

  function automatic void accept();
    quad_t      quad;
    tl1_split   split;
    int         slot;
    logic [7:0] bound;
    longint     hits_before;
    longint     misses_before;

    if (offers.size() == 0) begin
      fail("quad accepted while the bench offered none");
      return;
    end
    quad = offers.pop_front();
    valid_held = 1'b0;
    split = new(quad);
    slot = reference.accept(quad, cycle);
    if (slot < 0) begin
      fail("quad accepted with 64 quads in flight");
      return;
    end
    // A completed slot takes a new quad from the cycle after its stage_done_valid.
    if (reference.completed_at[slot] >= 0 && cycle <= reference.completed_at[slot]) begin
      fail($sformatf("quad accepted into slot %0d in the cycle of the slot's stage_done_valid", slot));
    end else if (reference.completed_at[slot] >= 0 && cycle == reference.completed_at[slot] + 1) begin
      early_reuses++;
    end

    hits_before = residency.sure_hits;
    misses_before = residency.sure_misses;
    residency.accept(split);
    bound = residency.bound;
    bound_conflict_free[slot] = residency.conflict_free;
    if (control_count_enable) begin
      lookups_counted += split.total;
      sure_hits_counted += residency.sure_hits - hits_before;
      sure_misses_counted += residency.sure_misses - misses_before;
    end

    bound_texels[slot] = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bound[bank]) begin
        bound_texels[slot] |= split.mask[bank][0];
        bound_lookups++;
      end
    end
    if (bound_texels[slot] != '0) begin
      deadline_slot.push_back(slot);
      deadline_cycle.push_back(cycle + HIT_BOUND);
    end

    // a quad that needs k lookups in one bank holds intake in cycles 1 to k - 1
    if (split.most > 1 && cycle + split.most - 1 > hold_until) begin
      hold_until = cycle + split.most - 1;
      if (exact_hold) begin
        ready_due = cycle + split.most;
      end
    end

    last_accepted_at = cycle;
    accepted_total++;
    if (window_armed && window_start == 0) begin
      window_start = cycle + 64;
      window_end = window_start + 1000;
    end
    if (window_start != 0 && cycle >= window_start && cycle < window_end) begin
      window_count++;
    end
  endfunction

  function automatic void watch_released();
    if (reset_edges != 0) begin
      reset_edges = 0;
    end
    released_edges++;
    if (!powered) begin
      return;
    end

    if ($isunknown({quad_ready, stage_valid, stage_done_valid, l2_req_valid, l2_fill_credit})) begin
      fail("control output unknown after reset");
    end
    // The hub leaves reset at the second edge after release and the banks three cycles
    // later, and intake stays closed until then.
    if (released_edges <= 5 && quad_ready) begin
      fail($sformatf("quad_ready high %0d cycles after texture reset release", released_edges));
    end
    if (quad_ready) begin
      ready_since_release = 1'b1;
    end
    if (released_edges == 17 && !ready_since_release && control_enable) begin
      fail("quad_ready still low 16 cycles after texture reset release");
    end

    check_requests();
    check_staging();
    check_done();
    check_reads();
    check_deadlines();

    if (cycle <= hold_until && quad_ready) begin
      fail("quad_ready high inside the intake hold of a multi-lookup quad");
    end
    if (cycle == ready_due && !quad_ready) begin
      fail("quad_ready still low after the intake hold of an all-hit multi-lookup quad");
    end
    if (!control_enable && quad_ready) begin
      fail("quad_ready high while intake is disabled");
    end
    if (ready_watch && cycle > ready_watch_from && !quad_ready && !ready_before) begin
      fail("quad_ready low in two cycles running while a parked lookup waits for L2");
    end
    ready_before = quad_ready;
    if (quad_valid && quad_ready) begin
      accept();
    end else if (quad_valid) begin
      intake_waits++;
    end

    if (reference.in_flight == 0) begin
      last_progress = cycle;
    end else if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no staging write or quad complete for %0d cycles with %0d quads in flight",
                     STALL_LIMIT, reference.in_flight));
      finish_run();
    end
  endfunction

  // The bench keeps a quad offered until it is accepted, also across a texture reset.
  // Inputs change a little after the clock edge: flops behind clock gates are clocked a
  // scheduling step after the edge, and would otherwise race a change made at the edge.
  task automatic drive_quad();
    if (offers.size() != 0 && (valid_held || !gap_random.chance(gap_percent))) begin
      quad_valid <= #(DRIVE_DELAY) 1'b1;
      quad_line <= #(DRIVE_DELAY) offers[0].line;
      quad_offset <= #(DRIVE_DELAY) offers[0].offset;
      quad_tag <= #(DRIVE_DELAY) offers[0].tag;
      valid_held = 1'b1;
    end else begin
      quad_valid <= #(DRIVE_DELAY) 1'b0;
      valid_held = 1'b0;
    end
  endtask

  always @(posedge clk_tex) begin
    cycle++;
    if (!rst_tex_n) begin
      watch_reset();
    end else begin
      watch_released();
    end
    drive_quad();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
  end

  // quad_ready and l2_fill_credit fall as soon as the texture reset is asserted
  always @(negedge rst_tex_n) begin
    #0.01;
    if (powered && (quad_ready !== 1'b0 || l2_fill_credit !== 1'b0)) begin
      fail("quad_ready or l2_fill_credit did not fall when the texture reset was asserted");
    end
  end

  // ------------------------------------------------------------------------------------
  // sequencing helpers

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_tex);
  endtask

  task automatic wait_offers(int most);
    while (offers.size() > most) begin
      @(negedge clk_tex);
    end
  endtask

  // nothing offered, in flight or in L2, and the miss entries released
  task automatic wait_drained();
    longint start;
    start = cycle;
    while (offers.size() != 0 || reference.in_flight != 0 || !u_l2.idle()) begin
      @(negedge clk_tex);
      if (cycle - start > 30000) begin
        fail($sformatf("block did not drain: %0d offered, %0d in flight", offers.size(), reference.in_flight));
        finish_run();
      end
    end
    wait_cycles(40);
  endtask

  task automatic texture_reset(int cycles, real assert_fraction, real release_fraction);
    @(posedge clk_tex);
    #(period_ns * assert_fraction);
    rst_tex_n = 1'b0;
    repeat (cycles) @(posedge clk_tex);
    #(period_ns * release_fraction);
    rst_tex_n = 1'b1;
  endtask

  // both resets from time 0, the register-port reset for at least ten clk_csr cycles
  task automatic power_up();
    repeat (20) @(posedge clk_tex);
    #(period_ns * 0.41);
    rst_tex_n = 1'b1;
    while ($realtime < 52.0) begin
      @(posedge clk_csr);
    end
    #1.3;
    rst_csr_n = 1'b1;
    wait_cycles(8);
  endtask

  // ------------------------------------------------------------------------------------
  // register port

  function automatic logic [31:0] control_value();
    return {25'd0, control_parity_bank, 2'b00, control_count_enable, control_enable};
  endfunction

  task automatic register_access(input logic is_write, input logic [2:0] address, input logic [31:0] data,
                                 output logic [31:0] value);
    bit completed;
    @(posedge clk_csr);
    u_csr.access(is_write, address, data, value, completed);
    if (!completed) begin
      fail($sformatf("access to register %0d dropped without a register-port reset", address));
    end
  endtask

  function automatic logic [31:0] control_word(bit enable, bit count_enable, bit clear, bit arm, int parity_bank);
    logic [2:0] bank_bits;
    bank_bits = parity_bank[2:0];
    return {25'd0, bank_bits, arm, clear, count_enable, enable};
  endfunction

  // Intake may open as soon as the block takes the write, so the bench allows it from the
  // start of an enabling write and forbids it only once a disabling write is acknowledged.
  task automatic write_control(bit enable, bit count_enable, bit clear, bit arm, int parity_bank);
    logic [31:0] value;
    if (enable) begin
      control_enable = 1'b1;
    end
    register_access(1'b1, CONTROL, control_word(enable, count_enable, clear, arm, parity_bank), value);
    control_enable = enable;
    control_count_enable = count_enable;
    control_parity_bank = 3'(parity_bank);
    if (clear) begin
      lookups_counted = 0;
      sure_hits_counted = 0;
      sure_misses_counted = 0;
      parity_expected = 0;
    end
  endtask

  task automatic read_register(input logic [2:0] address, output logic [31:0] value);
    register_access(1'b0, address, '0, value);
  endtask

  task automatic expect_register(logic [2:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, value, expected));
    end
  endtask

  // registers once the block is idle
  task automatic check_registers();
    logic [31:0] hits;
    logic [31:0] misses;
    wait_drained();
    expect_register(CONTROL, control_value(), "CONTROL");
    expect_register(OCCUPANCY, '0, "OCCUPANCY when idle");
    expect_register(PARITY_ERRORS, 32'(parity_expected), "PARITY_ERRORS");
    read_register(HIT_COUNT, hits);
    read_register(MISS_COUNT, misses);
    if (longint'(hits) + longint'(misses) != lookups_counted) begin
      fail($sformatf("HIT_COUNT %0d + MISS_COUNT %0d differ from the %0d lookups made", hits, misses, lookups_counted));
    end
    if (longint'(hits) < sure_hits_counted) begin
      fail($sformatf("HIT_COUNT %0d below the %0d lookups sure to hit", hits, sure_hits_counted));
    end
    if (longint'(misses) < sure_misses_counted) begin
      fail($sformatf("MISS_COUNT %0d below the %0d lookups sure to miss", misses, sure_misses_counted));
    end
    $display("registers: %0d hits, %0d misses, %0d lookups (%0d sure hits, %0d sure misses)",
             hits, misses, lookups_counted, sure_hits_counted, sure_misses_counted);
  endtask

  // ------------------------------------------------------------------------------------
  // quads

  function automatic line_t fresh_line(int bank, int set);
    next_tag++;
    return make_line(next_tag, set, bank);
  endfunction

  function automatic line_t hot_line(int bank);
    return hot[bank][random.below(hot[bank].size())];
  endfunction

  // a hot line of the bank in the given set, or any hot line of the bank
  function automatic line_t hot_line_in(int bank, int set);
    line_t candidates [$];
    for (int index = 0; index < hot[bank].size(); index++) begin
      if (set_of(hot[bank][index]) == set) begin
        candidates.push_back(hot[bank][index]);
      end
    end
    if (candidates.size() == 0) begin
      return hot_line(bank);
    end
    return candidates[random.below(candidates.size())];
  endfunction

  function automatic logic [7:0] some_banks(int least, int most);
    logic [7:0] banks;
    int         count;
    int         wanted;
    int         bank;
    banks = '0;
    count = 0;
    wanted = random.range(least, most);
    while (count < wanted) begin
      bank = random.below(BANKS);
      if (!banks[bank]) begin
        banks[bank] = 1'b1;
        count++;
      end
    end
    return banks;
  endfunction

  function automatic int some_bank_of(logic [7:0] banks);
    int bank;
    do begin
      bank = random.below(BANKS);
    end while (!banks[bank]);
    return bank;
  endfunction

  function automatic void build_start();
    build_count = 0;
  endfunction

  function automatic void build_add(line_t line, int row, int column);
    if (build_count >= TEXELS) begin
      fail("bench built a quad of more than 16 texels");
      return;
    end
    build_lines[build_count] = line;
    build_offsets[build_count] = 4'(row * 4 + column);
    build_count++;
  endfunction

  // Random draws stay in statements of their own, because the order in which a simulator
  // evaluates function arguments is not defined.
  function automatic void build_at_random(line_t line);
    int row;
    int column;
    row = random.below(4);
    column = random.below(4);
    build_add(line, row, column);
  endfunction

  function automatic void build_in_rows(line_t line, int even_row, int odd_row);
    int row;
    int column;
    row = random.chance(50) ? even_row : odd_row;
    column = random.below(4);
    build_add(line, row, column);
  endfunction

  // up to four requests of one line in one even and one odd row
  function automatic void build_lookup(line_t line, int count);
    int even_row;
    int odd_row;
    int row;
    int column;
    if (count == LANES && random.chance(50)) begin
      row = random.below(3);
      column = random.below(3);
      build_add(line, row, column);
      build_add(line, row, column + 1);
      build_add(line, row + 1, column);
      build_add(line, row + 1, column + 1);
    end else begin
      even_row = 2 * random.below(2);
      odd_row = 2 * random.below(2) + 1;
      for (int request = 0; request < count; request++) begin
        build_in_rows(line, even_row, odd_row);
      end
    end
  endfunction

  // the remaining texels as conflict-free hits in banks not used yet
  function automatic void build_hits(logic [7:0] used);
    int counts [BANKS];
    int remaining;
    int needed;
    int wanted;
    int bank;
    logic [7:0] banks;
    remaining = TEXELS - build_count;
    if (remaining <= 0) begin
      return;
    end
    needed = (remaining + LANES - 1) / LANES;
    wanted = BANKS - $countones(used);
    if (wanted > remaining) begin
      wanted = remaining;
    end
    wanted = needed + random.below(wanted - needed + 1);
    banks = '0;
    while ($countones(banks) < wanted) begin
      bank = random.below(BANKS);
      if (!used[bank]) begin
        banks[bank] = 1'b1;
      end
    end
    for (int index = 0; index < BANKS; index++) begin
      counts[index] = banks[index] ? 1 : 0;
    end
    remaining -= $countones(banks);
    while (remaining > 0) begin
      bank = some_bank_of(banks);
      if (counts[bank] < LANES) begin
        counts[bank]++;
        remaining--;
      end
    end
    for (int index = 0; index < BANKS; index++) begin
      if (banks[index]) begin
        build_lookup(hot_line(index), counts[index]);
      end
    end
  endfunction

  // places the sixteen requests at random texel positions
  function automatic quad_t build_finish();
    quad_t quad;
    int    order [TEXELS];
    int    other;
    int    swap;
    if (build_count != TEXELS) begin
      fail($sformatf("bench built a quad of %0d texels", build_count));
    end
    for (int index = 0; index < TEXELS; index++) begin
      order[index] = index;
    end
    for (int index = TEXELS - 1; index > 0; index--) begin
      other = random.below(index + 1);
      swap = order[index];
      order[index] = order[other];
      order[other] = swap;
    end
    for (int index = 0; index < TEXELS; index++) begin
      quad.line[34*order[index] +: 34] = build_lines[index];
      quad.offset[4*order[index] +: 4] = build_offsets[index];
    end
    quad.tag = 12'(random.next());
    return quad;
  endfunction

  // conflict-free: one line per bank used, at most four requests each
  function automatic quad_t spread_quad(line_t by_bank [BANKS], logic [7:0] banks);
    int counts [BANKS];
    int total;
    int bank;
    total = 0;
    for (int index = 0; index < BANKS; index++) begin
      counts[index] = banks[index] ? 1 : 0;
      total += counts[index];
    end
    while (total < TEXELS) begin
      bank = some_bank_of(banks);
      if (counts[bank] < LANES) begin
        counts[bank]++;
        total++;
      end
    end
    build_start();
    for (int index = 0; index < BANKS; index++) begin
      if (banks[index]) begin
        build_lookup(by_bank[index], counts[index]);
      end
    end
    return build_finish();
  endfunction

  function automatic quad_t hit_quad(logic [7:0] banks);
    line_t by_bank [BANKS];
    for (int bank = 0; bank < BANKS; bank++) begin
      by_bank[bank] = hot_line(bank);
    end
    return spread_quad(by_bank, banks);
  endfunction

  // four 2x2 footprints over the given lines, some straddling two lines
  function automatic quad_t footprint_quad(line_t chosen [$]);
    line_t line;
    int    row;
    int    column;
    build_start();
    for (int pixel = 0; pixel < 4; pixel++) begin
      line = chosen[random.below(chosen.size())];
      row = random.below(3);
      column = random.below(3);
      for (int corner = 0; corner < 4; corner++) begin
        if (random.chance(20)) begin
          line = chosen[random.below(chosen.size())];
        end
        build_add(line, row + corner / 2, column + corner % 2);
      end
    end
    return build_finish();
  endfunction

  // every texel on one of the given lines, at any offset
  function automatic quad_t scatter_quad(line_t chosen [$]);
    build_start();
    for (int index = 0; index < TEXELS; index++) begin
      build_at_random(chosen[index % chosen.size()]);
    end
    return build_finish();
  endfunction

  // resident lines of every bank, a few per set so that nothing is evicted
  task automatic make_hot(int first_set, int sets, int ways);
    for (int bank = 0; bank < BANKS; bank++) begin
      hot[bank].delete();
      for (int way = 0; way < ways; way++) begin
        for (int set = first_set; set < first_set + sets; set++) begin
          hot[bank].push_back(fresh_line(bank, set));
        end
      end
    end
  endtask

  // fetch the hot lines, two per bank in a quad, eight per bank at a time
  task automatic warm_up();
    line_t batch [$];
    int    quads;
    quads = 0;
    for (int first = 0; first < hot[0].size(); first += 2) begin
      batch.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int step = 0; step < 2; step++) begin
          if (first + step < hot[bank].size()) begin
            batch.push_back(hot[bank][first + step]);
          end
        end
      end
      offers.push_back(scatter_quad(batch));
      quads++;
      if (quads % 4 == 0) begin
        wait_drained();
      end
    end
    wait_drained();
  endtask

  // ------------------------------------------------------------------------------------
  // runs

  // sustained all-hit conflict-free traffic after a warm-up: throughput, latency and power
  task automatic run_workload();
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;
    make_hot(0, 8, 3);
    warm_up();

    window_armed = 1'b1;
    repeat (1150) begin
      offers.push_back(hit_quad(some_banks(4, 8)));
    end
    wait_drained();

    $display("FIGURE quads_per_kcycle %0d", window_count);
    $display("FIGURE hit_latency_max %0d", hit_latency_max);
    if (window_end == 0 || window_end > cycle) begin
      fail("the workload ended before its measuring window");
    end else if (window_count != 1000) begin
      fail($sformatf("all-hit conflict-free traffic took %0d quads in 1,000 cycles", window_count));
    end
    if (bound_lookups == 0) begin
      fail("no hit was held to the bound");
    end
    check_registers();
  endtask

  // a churn line: a new line in the low sets, or one used lately
  function automatic line_t churn_line(int bank);
    line_t line;
    if (recent.size() != 0 && random.chance(40)) begin
      return recent[random.below(recent.size())];
    end
    line = fresh_line(bank, random.below(4));
    recent.push_back(line);
    if (recent.size() > 16) begin
      void'(recent.pop_front());
    end
    return line;
  endfunction

  // A simulator may evaluate both arms of a conditional operator, so the draws that choose
  // between two generators are written as statements.
  function automatic line_t hot_or_churn(int bank, int hot_percent);
    if (random.chance(hot_percent)) begin
      return hot_line(bank);
    end
    return churn_line(bank);
  endfunction

  // random traffic with misses, joins, evictions and multi-lookup quads
  task automatic run_random();
    line_t      chosen [$];
    line_t      by_bank [BANKS];
    logic [7:0] banks;
    quad_t      quad;
    quad_t      previous;
    int         kind;

    // link and intake settings differ from seed to seed
    u_l2.latency_min = random.range(4, 20);
    u_l2.latency_max = u_l2.latency_min + random.range(10, 120);
    u_l2.interleave_percent = random.range(20, 80);
    u_l2.idle_percent = random.range(0, 30);
    u_l2.take_percent = random.range(40, 100);
    u_l2.second_beat_first_percent = random.range(0, 50);
    gap_percent = random.range(0, 40);
    u_filter.latest_percent = random.range(0, 100);
    $display("random settings: L2 latency %0d to %0d, interleave %0d%%, idle %0d%%, take %0d%%, second beat first %0d%%, intake gaps %0d%%",
             u_l2.latency_min, u_l2.latency_max, u_l2.interleave_percent, u_l2.idle_percent, u_l2.take_percent,
             u_l2.second_beat_first_percent, gap_percent);

    // resident candidates in sets 8 to 11; churn in sets 0 to 3 evicts
    make_hot(8, 4, 2);
    previous = hit_quad(some_banks(4, 8));

    for (int count = 0; count < 500; count++) begin
      kind = random.below(100);
      if (kind < 30) begin
        quad = hit_quad(some_banks(4, 8));
      end else if (kind < 50) begin
        banks = some_banks(4, 8);
        for (int bank = 0; bank < BANKS; bank++) begin
          by_bank[bank] = hot_line(bank);
        end
        repeat (random.range(1, 3)) begin
          int bank;
          bank = some_bank_of(banks);
          by_bank[bank] = churn_line(bank);
        end
        quad = spread_quad(by_bank, banks);
      end else if (kind < 78) begin
        chosen.delete();
        repeat (random.range(2, 8)) begin
          int bank;
          bank = random.below(BANKS);
          chosen.push_back(hot_or_churn(bank, 50));
        end
        // A case, not an if-else: Verilator 5.046 calls both functions of an if-else whose
        // two branches assign a wide value.
        case (random.below(2))
          0: quad = footprint_quad(chosen);
          default: quad = scatter_quad(chosen);
        endcase
      end else if (kind < 90) begin
        quad = previous;
        quad.tag = 12'(random.next());
      end else begin
        chosen.delete();
        repeat (random.range(1, 2)) begin
          int bank;
          bank = random.below(BANKS);
          chosen.push_back(churn_line(bank));
        end
        quad = scatter_quad(chosen);
      end
      offers.push_back(quad);
      previous = quad;
      wait_offers(12);
    end
    check_registers();
  endtask

  // a line to fill under the hit stream: the free fourth way of a hot set, else a new set
  function automatic line_t fill_line(int bank);
    line_t line;
    for (int set = 0; set < 8; set++) begin
      if (!fourth_used[bank][set]) begin
        fourth_used[bank][set] = 1'b1;
        return fresh_line(bank, set);
      end
    end
    line = fresh_line(bank, next_set[bank]);
    set_lines[bank]++;
    if (set_lines[bank] == WAYS) begin
      set_lines[bank] = 0;
      next_set[bank]++;
    end
    return line;
  endfunction

  // fills under a full-rate hit stream, back-to-back fills to one bank, interleaved beats
  task automatic run_fill_under_hits();
    int         focus [BANKS];
    line_t      later [$];
    int         later_at [$];
    line_t      by_bank [BANKS];
    line_t      line;
    logic [7:0] banks;
    int         bank;
    int         targets [2];

    u_l2.latency_min = 16;
    u_l2.latency_max = 48;
    u_l2.interleave_percent = 60;
    u_l2.idle_percent = 10;
    u_l2.second_beat_first_percent = 30;
    for (int index = 0; index < BANKS; index++) begin
      for (int set = 0; set < 8; set++) begin
        fourth_used[index][set] = 1'b0;
      end
      next_set[index] = 16;
      set_lines[index] = 0;
      focus[index] = random.below(8);
    end
    make_hot(0, 8, 3);
    warm_up();

    // hits stay in the set that is being filled, so that lookups meet each fill write
    for (int count = 0; count < 700; count++) begin
      banks = some_banks(4, 8);
      for (int index = 0; index < BANKS; index++) begin
        by_bank[index] = hot_line_in(index, focus[index]);
      end
      if (count % 4 == 0) begin
        bank = some_bank_of(banks);
        line = fill_line(bank);
        by_bank[bank] = line;
        focus[bank] = set_of(line);
        later.push_back(line);
        later_at.push_back(count + 80);
      end
      offers.push_back(spread_quad(by_bank, banks));
      while (later.size() != 0 && later_at[0] <= count) begin
        line = later.pop_front();
        void'(later_at.pop_front());
        hot[bank_of(line)].push_back(line);
      end
      wait_offers(16);
    end

    // lines held back in L2 and then returned back to back to one bank
    targets[0] = 5;
    targets[1] = 2;
    foreach (targets[target]) begin
      wait_drained();
      u_l2.hold = 1'b1;
      for (int count = 0; count < 6; count++) begin
        banks = some_banks(4, 8);
        banks[targets[target]] = 1'b1;
        for (int index = 0; index < BANKS; index++) begin
          by_bank[index] = hot_line(index);
        end
        by_bank[targets[target]] = fill_line(targets[target]);
        offers.push_back(spread_quad(by_bank, banks));
      end
      wait_offers(0);
      wait_cycles(40);
      u_l2.hold = 1'b0;
      repeat (150) begin
        offers.push_back(hit_quad(some_banks(4, 8)));
      end
    end

    // One missed lookup in each bank in turn, at the head of a full-rate stream of hits in
    // every bank, so that the bank has no free cycle but the bubbles it asks for. The fill
    // write and the one replay cost the intake five cycles, however long the stream.
    u_l2.latency_min = 30;
    u_l2.latency_max = 30;
    for (int target = 0; target < BANKS; target++) begin
      longint first;
      wait_drained();
      for (int index = 0; index < BANKS; index++) begin
        by_bank[index] = hot_line(index);
      end
      by_bank[target] = fill_line(target);
      offers.push_back(spread_quad(by_bank, 8'hff));
      repeat (MISS_STREAM) begin
        offers.push_back(hit_quad(8'hff));
      end
      wait_offers(MISS_STREAM);
      first = last_accepted_at;
      wait_offers(0);
      $display("miss in bank %0d under %0d quads in every bank: taken in %0d cycles", target, MISS_STREAM,
               last_accepted_at - first);
      if (last_accepted_at - first > MISS_STREAM + MISS_BUBBLES) begin
        fail($sformatf("a miss in bank %0d under %0d quads in every bank cost the intake %0d cycles", target,
                       MISS_STREAM, last_accepted_at - first - MISS_STREAM));
      end
      hot[target].push_back(by_bank[target]);
    end

    check_registers();
    if (u_l2.interleaved == 0) begin
      fail("L2 never interleaved the beats of two lines");
    end
    if (u_l2.back_to_back == 0) begin
      fail("L2 never returned two lines of one bank back to back");
    end
  endtask

  // a new line in a set of its own range, at most four per set
  function automatic line_t spare_line(int bank);
    line_t line;
    line = fresh_line(bank, next_set[bank]);
    set_lines[bank]++;
    if (set_lines[bank] == WAYS) begin
      set_lines[bank] = 0;
      next_set[bank] = next_set[bank] == SETS - 1 ? 16 : next_set[bank] + 1;
    end
    return line;
  endfunction

  // k of 2 to 4 in one bank, all hits, and conflict-free hits elsewhere
  function automatic quad_t multi_hit_quad();
    int    bank;
    int    even_row;
    int    odd_row;
    line_t line;
    bank = random.below(BANKS);
    build_start();
    case (random.below(3))
      0: begin
        repeat (random.range(2, 4)) begin
          line = hot_line(bank);
          build_lookup(line, random.range(1, 3));
        end
      end
      1: begin
        line = hot_line(bank);
        even_row = 2 * random.below(2);
        odd_row = 2 * random.below(2) + 1;
        repeat (random.range(5, 8)) begin
          build_in_rows(line, even_row, odd_row);
        end
      end
      default: begin
        line = hot_line(bank);
        build_in_rows(line, 0, 1);
        build_in_rows(line, 0, 1);
        build_in_rows(line, 2, 3);
        build_in_rows(line, 2, 3);
        build_at_random(line);
        build_add(line, 2, random.below(4));
      end
    endcase
    build_hits(8'(1 << bank));
    return build_finish();
  endfunction

  // Texel 0 and the pair (low, high) on three lines of one bank, and the other texels as
  // hits in the other banks. Only the clash of that pair tells the engine, after the first
  // lookup, that the rest does not fit in one lookup.
  function automatic quad_t clash_quad(int bank, int low, int high);
    quad_t quad;
    line_t by_bank [BANKS];
    line_t line;
    int    first;
    int    second;
    int    third;
    int    other;
    int    placed;
    int    row;
    int    column;
    first = random.below(hot[bank].size());
    second = (first + 1 + random.below(hot[bank].size() - 1)) % hot[bank].size();
    do begin
      third = random.below(hot[bank].size());
    end while (third == first || third == second);
    for (int index = 0; index < BANKS; index++) begin
      by_bank[index] = hot_line(index);
    end

    other = (bank + 1) % BANKS;
    placed = 0;
    for (int texel = 0; texel < TEXELS; texel++) begin
      if (texel == 0) begin
        line = hot[bank][first];
      end else if (texel == low) begin
        line = hot[bank][second];
      end else if (texel == high) begin
        line = hot[bank][third];
      end else begin
        line = by_bank[other];
        placed++;
        if (placed == 2) begin
          placed = 0;
          other = (other + 1) % BANKS;
        end
      end
      row = random.below(2);
      column = random.below(4);
      quad.line[34*texel +: 34] = line;
      quad.offset[4*texel +: 4] = 4'(row * 4 + column);
    end
    quad.tag = 12'(random.next());
    return quad;
  endfunction

  // multi-lookup quads among conflict-free ones, with fills that need bubbles meanwhile
  task automatic run_multi_lookup();
    line_t      by_bank [BANKS];
    logic [7:0] banks;
    int         kind;
    int         bank;

    u_l2.latency_min = 12;
    u_l2.latency_max = 40;
    u_l2.interleave_percent = 40;
    for (int index = 0; index < BANKS; index++) begin
      next_set[index] = 16;
      set_lines[index] = 0;
    end
    make_hot(0, 8, 3);
    warm_up();

    // With every lookup a hit nothing else holds intake, so it must open again in cycle k.
    exact_hold = 1'b1;
    repeat (200) begin
      if (random.chance(50)) begin
        offers.push_back(hit_quad(some_banks(4, 8)));
      end else begin
        offers.push_back(multi_hit_quad());
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int low = 1; low < TEXELS - 1; low++) begin
        for (int high = low + 1; high < TEXELS; high++) begin
          offers.push_back(clash_quad(bank, low, high));
          wait_offers(16);
        end
      end
    end
    wait_drained();
    exact_hold = 1'b0;

    for (int quads = 0; quads < 600; quads++) begin
      kind = random.below(100);
      if (kind < 50) begin
        offers.push_back(hit_quad(some_banks(4, 8)));
      end else if (kind < 80) begin
        offers.push_back(multi_hit_quad());
      end else if (kind < 95) begin
        banks = some_banks(4, 8);
        for (int index = 0; index < BANKS; index++) begin
          by_bank[index] = hot_line(index);
        end
        bank = some_bank_of(banks);
        by_bank[bank] = spare_line(bank);
        offers.push_back(spread_quad(by_bank, banks));
      end else begin
        // two missed lookups of one slot in one bank
        bank = random.below(BANKS);
        build_start();
        build_lookup(spare_line(bank), random.range(1, 4));
        build_lookup(spare_line(bank), random.range(1, 4));
        build_hits(8'(1 << bank));
        offers.push_back(build_finish());
      end
      wait_offers(16);
    end
    check_registers();
  endtask

  // A full slot ring emptied at one quad per cycle, with the filter reading every completed
  // slot in its last allowed cycle: each freed slot takes its next quad in the cycle after
  // stage_done_valid, and that quad's hits are staged from seven cycles later. One quad
  // whose bank 0 lookup misses holds the ring head while all-hit conflict-free quads,
  // offered in every cycle, fill the other 63 slots.
  task automatic ring_reuse();
    longint reuses_before;
    reuses_before = early_reuses;
    u_filter.latest_percent = 100;
    u_l2.latency_min = 120;
    u_l2.latency_max = 120;
    build_start();
    build_lookup(fresh_line(0, 62), 2);
    for (int bank = 1; bank < BANKS; bank++) begin
      build_lookup(hot_line(bank), 2);
    end
    offers.push_back(build_finish());
    repeat (3 * SLOTS) begin
      build_start();
      for (int bank = 0; bank < BANKS; bank++) begin
        build_lookup(hot_line(bank), 2);
      end
      offers.push_back(build_finish());
    end
    wait_drained();
    u_filter.latest_percent = 50;
    $display("full slot ring: %0d quads accepted into a slot in the cycle after its completion",
             early_reuses - reuses_before);
    if (early_reuses - reuses_before < SLOTS - 1) begin
      fail($sformatf("only %0d slots of a full ring were taken again in the cycle after their completion",
                     early_reuses - reuses_before));
    end
  endtask

  // miss entries, ways, recombine records and quad slots exhausted. Every step outgrows the
  // largest accepted MISS_ENTRIES (32) as well as the smallest (8).
  task automatic run_pressure();
    logic [31:0] value;
    line_t      by_bank [BANKS];
    line_t      line;
    line_t      chosen [$];
    longint     requests_before;
    longint     first;

    make_hot(0, 2, 2);
    warm_up();
    u_l2.interleave_percent = 50;

    // a new line per quad in bank 3, at full rate, with a slow L2
    u_l2.latency_min = 100;
    u_l2.latency_max = 160;
    for (int count = 0; count < 40; count++) begin
      build_start();
      build_lookup(fresh_line(3, 16 + count), random.range(1, 4));
      build_hits(8'b0000_1000);
      offers.push_back(build_finish());
    end
    wait_cycles(90);
    read_register(OCCUPANCY, value);
    $display("bank 3 with every entry busy: OCCUPANCY %0d quads, %0d busy entries", value[6:0], value[24:16]);
    if (value[24:16] < 9'd8 || value[24:16] > 9'd32 || value[6:0] == 7'd0) begin
      fail($sformatf("OCCUPANCY reads %h while bank 3 should have every miss entry busy", value));
    end
    wait_drained();

    // Bank 0 takes a new line and joins a line still pending from one of the last eight
    // quads, in one slot. The join waits in the parking queue for the slot's records, so
    // every miss entry takes joins and the queue's places are used in turn.
    chosen.delete();
    for (int count = 0; count < 40; count++) begin
      line = fresh_line(0, 16 + count);
      build_start();
      build_lookup(line, random.range(1, 2));
      if (chosen.size() > 0) begin
        build_lookup(chosen[random.below(chosen.size())], random.range(1, 2));
      end
      build_hits(8'b0000_0001);
      offers.push_back(build_finish());
      chosen.push_back(line);
      if (chosen.size() > 8) begin
        void'(chosen.pop_front());
      end
    end
    wait_drained();

    // a column walk: every line in one set of bank 5, so all four ways pend
    for (int count = 0; count < 10; count++) begin
      build_start();
      build_lookup(fresh_line(5, 40), random.range(1, 4));
      build_hits(8'b0010_0000);
      offers.push_back(build_finish());
    end
    wait_drained();

    // sixteen texels of one quad in one missed line of bank 6
    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    line = fresh_line(6, 41);
    build_start();
    for (int index = 0; index < TEXELS; index++) begin
      build_add(line, index / 4, index % 4);
    end
    offers.push_back(build_finish());
    line = fresh_line(6, 42);
    build_start();
    for (int index = 0; index < TEXELS; index++) begin
      build_at_random(line);
    end
    offers.push_back(build_finish());
    wait_drained();

    // sixteen texels in sixteen missed lines of bank 1, in sixteen sets and then in two
    chosen.delete();
    for (int index = 0; index < TEXELS; index++) begin
      chosen.push_back(fresh_line(1, 20 + index));
    end
    requests_before = u_l2.requests;
    offers.push_back(scatter_quad(chosen));
    wait_offers(0);
    first = last_accepted_at;
    while (u_l2.requests - requests_before < TEXELS && cycle - first <= REQUEST_SPAN) begin
      @(negedge clk_tex);
    end
    if (u_l2.requests - requests_before < TEXELS) begin
      fail($sformatf("%0d of sixteen requests of bank 1 sent within %0d cycles of acceptance",
                     u_l2.requests - requests_before, REQUEST_SPAN));
    end
    $display("sixteen missed lines in bank 1: requests sent within %0d cycles", cycle - first);
    chosen.delete();
    for (int index = 0; index < TEXELS; index++) begin
      chosen.push_back(fresh_line(1, 44 + index % 2));
    end
    offers.push_back(scatter_quad(chosen));
    wait_drained();

    // a new line in every bank in every quad, at full rate
    u_l2.latency_min = 60;
    u_l2.latency_max = 120;
    for (int count = 0; count < 20; count++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        by_bank[bank] = fresh_line(bank, 48 + count % 16);
      end
      offers.push_back(spread_quad(by_bank, 8'hff));
    end
    wait_drained();

    // the slot ring full, and emptied at one quad per cycle
    ring_reuse();

    // victim order in an empty set of every bank
    u_l2.latency_min = 20;
    u_l2.latency_max = 40;
    for (int bank = 0; bank < BANKS; bank++) begin
      victim_order(bank, 8);
      victim_after_join(bank, 9);
    end

    parked_intake();
    check_registers();
  endtask

  // one lookup of the line, in a quad of hits elsewhere, and whether it went to L2
  task automatic lone_lookup(line_t line, bit expect_miss);
    line_t      by_bank [BANKS];
    logic [7:0] banks;
    longint     requests_before;
    int         bank;
    bank = bank_of(line);
    banks = some_banks(4, 8);
    banks[bank] = 1'b1;
    for (int index = 0; index < BANKS; index++) begin
      by_bank[index] = hot_line(index);
    end
    by_bank[bank] = line;
    requests_before = u_l2.requests;
    offers.push_back(spread_quad(by_bank, banks));
    wait_drained();
    if ((u_l2.requests != requests_before) != expect_miss) begin
      fail($sformatf("line %h of bank %0d %s", line, bank, expect_miss ? "hit, but its way was the victim"
                                                                   : "missed, but its way was not the victim"));
    end
  endtask

  // Four misses fill the set's ways 0 to 3 in order, so the tree points at way 0, and a
  // fifth line must replace the first.
  task automatic victim_order(int bank, int set);
    line_t lines [5];
    for (int index = 0; index < 5; index++) begin
      lines[index] = fresh_line(bank, set);
    end
    for (int index = 0; index < 5; index++) begin
      lone_lookup(lines[index], 1'b1);
    end
    for (int index = 1; index < 4; index++) begin
      lone_lookup(lines[index], 1'b0);
    end
    lone_lookup(lines[0], 1'b1);
  endtask

  // A lookup that joins a pending line leaves the tree as it is. After the fifth line
  // replaces way 0, the tree points at way 2, and a sixth line must replace the third.
  task automatic victim_after_join(int bank, int set);
    line_t      lines [6];
    line_t      by_bank [BANKS];
    logic [7:0] banks;
    longint     requests_before;
    for (int index = 0; index < 6; index++) begin
      lines[index] = fresh_line(bank, set);
    end
    for (int index = 0; index < 4; index++) begin
      lone_lookup(lines[index], 1'b1);
    end
    requests_before = u_l2.requests;
    for (int copy = 0; copy < 2; copy++) begin
      banks = some_banks(4, 8);
      banks[bank] = 1'b1;
      for (int index = 0; index < BANKS; index++) begin
        by_bank[index] = hot_line(index);
      end
      by_bank[bank] = lines[4];
      offers.push_back(spread_quad(by_bank, banks));
    end
    wait_drained();
    if (u_l2.requests - requests_before != 1) begin
      fail($sformatf("two quads on one missed line of bank %0d sent %0d requests", bank, u_l2.requests - requests_before));
    end
    lone_lookup(lines[5], 1'b1);
    lone_lookup(lines[1], 1'b0);
    lone_lookup(lines[3], 1'b0);
    lone_lookup(lines[4], 1'b0);
    lone_lookup(lines[2], 1'b1);
  endtask

  // All sixteen texels of one cold line: the first lookup allocates and takes the records,
  // and the other three park. Hits in the other banks follow at full rate while L2 holds
  // the line, and intake must not wait for it.
  task automatic parked_intake();
    int         bank;
    line_t      line;
    logic [7:0] others;
    longint     lines_before;
    longint     first;

    u_l2.latency_min = 200;
    u_l2.latency_max = 200;
    bank = random.below(BANKS);
    others = ~(8'd1 << bank);
    line = fresh_line(bank, 2);
    build_start();
    for (int index = 0; index < TEXELS; index++) begin
      build_add(line, index / 4, index % 4);
    end
    offers.push_back(build_finish());
    repeat (PARKED_FOLLOWERS) begin
      offers.push_back(hit_quad(others));
    end
    lines_before = u_l2.lines_sent;

    // quad_ready may drop for a bubble only, once the quad's own hold has ended
    wait_offers(PARKED_FOLLOWERS);
    first = last_accepted_at;
    ready_watch_from = first + LANES;
    ready_watch = 1'b1;
    wait_offers(0);
    ready_watch = 1'b0;

    if (u_l2.lines_sent != lines_before) begin
      fail("the parked line came back from L2 before the quads behind it were taken");
    end
    if (last_accepted_at - first > LANES + 2 * PARKED_FOLLOWERS) begin
      fail($sformatf("%0d quads behind a parked lookup took %0d cycles", PARKED_FOLLOWERS, last_accepted_at - first));
    end
    $display("parked line in bank %0d: %0d quads behind it taken in %0d cycles", bank, PARKED_FOLLOWERS,
             last_accepted_at - first);
    wait_drained();
  endtask

  // random traffic with misses for the reset runs
  function automatic quad_t mixed_quad();
    line_t      chosen [$];
    line_t      by_bank [BANKS];
    logic [7:0] banks;
    if (random.chance(50)) begin
      banks = some_banks(4, 8);
      for (int bank = 0; bank < BANKS; bank++) begin
        by_bank[bank] = hot_or_churn(bank, 70);
      end
      return spread_quad(by_bank, banks);
    end
    repeat (random.range(2, 6)) begin
      int bank;
      bank = random.below(BANKS);
      chosen.push_back(hot_or_churn(bank, 60));
    end
    return footprint_quad(chosen);
  endfunction

  // texture reset alone in mid-traffic, with the L2 model reset by it
  task automatic run_tex_reset();
    int    reset_cycles;
    real   assert_fraction;
    real   release_fraction;
    line_t every_way [$];
    line_t chosen [$];
    int    first_bank;

    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    u_l2.interleave_percent = 40;
    u_l2.second_beat_first_percent = 20;
    u_l2.noise_in_reset = 1'b1;
    make_hot(8, 2, 2);
    warm_up();
    write_control(1'b1, 1'b1, 1'b0, 1'b0, 5);

    // mid-traffic, with a quad offered as the reset falls and still offered after release;
    // responses taken late come back after the release and must be discarded
    u_l2.latency_min = 40;
    u_l2.latency_max = 70;
    repeat (120) begin
      offers.push_back(mixed_quad());
    end
    wait_cycles(50);
    u_l2.latency_min = 60;
    u_l2.latency_max = 90;
    wait_cycles(20);
    if (offers.size() == 0) begin
      fail("no quad offered when the texture reset fell");
    end
    reset_cycles = random.range(16, 24);
    assert_fraction = 0.05 + 0.9 * real'(random.below(1000)) / 1000.0;
    release_fraction = 0.05 + 0.9 * real'(random.below(1000)) / 1000.0;
    texture_reset(reset_cycles, assert_fraction, release_fraction);
    expect_register(CONTROL, control_value(), "CONTROL after texture reset");
    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    repeat (60) begin
      offers.push_back(mixed_quad());
    end
    check_registers();

    // a reset with intake idle and a quad offered in the first cycle after release
    wait_drained();
    @(posedge clk_tex);
    #(period_ns * 0.2);
    rst_tex_n = 1'b0;
    repeat (16) @(posedge clk_tex);
    @(negedge clk_tex);
    offers.push_back(mixed_quad());
    @(posedge clk_tex);
    #0.05;
    rst_tex_n = 1'b1;
    repeat (40) begin
      offers.push_back(mixed_quad());
    end
    check_registers();

    // a slow response still in L2 across the reset
    u_l2.latency_min = 80;
    u_l2.latency_max = 100;
    build_start();
    for (int bank = 0; bank < BANKS; bank++) begin
      build_lookup(fresh_line(bank, 30), 2);
    end
    offers.push_back(build_finish());
    while (u_l2.serving.size() == 0) begin
      @(negedge clk_tex);
    end
    wait_cycles(5);
    texture_reset(16, 0.5, 0.5);
    u_l2.latency_min = 20;
    u_l2.latency_max = 60;
    repeat (40) begin
      offers.push_back(mixed_quad());
    end
    check_registers();

    // Every way of every set holds a line when the texture reset comes. The tag words stay
    // in the SRAMs, so only the cleared valid flops keep the same lines from hitting again.
    // An odd seed takes banks 0 to 3 and an even one banks 4 to 7, because the shared fill
    // bus makes the whole block take some 16,000 cycles per pass.
    u_l2.latency_min = 10;
    u_l2.latency_max = 30;
    first_bank = seed % 2 == 1 ? 0 : BANKS / 2;
    every_way.delete();
    for (int set = 0; set < SETS; set++) begin
      for (int way = 0; way < WAYS; way++) begin
        for (int bank = first_bank; bank < first_bank + BANKS / 2; bank++) begin
          every_way.push_back(fresh_line(bank, set));
        end
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        wait_drained();
        texture_reset(16, 0.5, 0.5);
      end
      for (int first = 0; first < every_way.size(); first += TEXELS) begin
        chosen.delete();
        for (int index = first; index < first + TEXELS; index++) begin
          chosen.push_back(every_way[index]);
        end
        offers.push_back(scatter_quad(chosen));
        wait_offers(4);
      end
    end
    check_registers();

    if (u_l2.discarded_after_release == 0) begin
      fail("no L2 response became ready after a texture reset, so discarding was not tested");
    end
    if (texture_resets != 4) begin
      fail($sformatf("%0d texture resets seen, expected 4", texture_resets));
    end
  endtask

  // register-port reset alone, texture reset alone, each during an access, and an access
  // in the first cycle after each reset ends, while texture traffic runs
  task automatic run_csr_reset();
    logic [31:0] value;
    bit          completed;
    bit          traffic_done;
    bit          held_done;

    u_l2.latency_min = 10;
    u_l2.latency_max = 50;
    make_hot(8, 2, 2);
    warm_up();

    traffic_done = 1'b0;
    fork
      begin
        repeat (400) begin
          offers.push_back(mixed_quad());
          wait_offers(6);
        end
        traffic_done = 1'b1;
      end
    join_none

    // register-port reset during a write
    @(posedge clk_csr);
    fork
      u_csr.access(1'b1, CONTROL, control_word(1'b1, 1'b1, 1'b0, 1'b0, 3), value, completed);
    join_none
    repeat (random.range(1, 3)) @(posedge clk_csr);
    #1.1;
    rst_csr_n = 1'b0;
    repeat (10) @(posedge clk_csr);
    #0.05;
    rst_csr_n = 1'b1;
    u_csr.access(1'b0, CONTROL, '0, value, completed);
    if (!completed) begin
      fail("read in the first cycle after the register-port reset was dropped");
    end else if (value !== control_word(1'b1, 1'b1, 1'b0, 1'b0, 0) && value !== control_word(1'b1, 1'b1, 1'b0, 1'b0, 3)) begin
      fail($sformatf("CONTROL reads %h after a write cut short by a register-port reset", value));
    end
    write_control(1'b1, 1'b1, 1'b0, 1'b0, 3);
    expect_register(CONTROL, control_value(), "CONTROL");

    // register-port reset while a read is acknowledged
    @(posedge clk_csr);
    fork
      u_csr.access(1'b0, HIT_COUNT, '0, value, completed);
    join_none
    while (csr_ack !== 1'b1) begin
      @(posedge clk_csr);
    end
    #0.7;
    rst_csr_n = 1'b0;
    repeat (8) @(posedge clk_csr);
    #0.05;
    rst_csr_n = 1'b1;
    u_csr.access(1'b0, CONTROL, '0, value, completed);
    if (!completed || value !== control_value()) begin
      fail($sformatf("CONTROL reads %h in the first access after a register-port reset", value));
    end

    // texture reset during a write: the request is held and served after the reset
    held_done = 1'b0;
    @(posedge clk_csr);
    fork
      begin
        logic [31:0] held_value;
        bit          held_completed;
        u_csr.access(1'b1, CONTROL, control_word(1'b1, 1'b1, 1'b0, 1'b0, 6), held_value, held_completed);
        if (!held_completed) begin
          fail("write held across a texture reset was not acknowledged");
        end
        held_done = 1'b1;
      end
    join_none
    #1.0;
    rst_tex_n = 1'b0;
    repeat (64) @(posedge clk_tex);
    #(period_ns * 0.3);
    rst_tex_n = 1'b1;
    while (!held_done) begin
      @(posedge clk_csr);
    end
    control_parity_bank = 3'd6;
    expect_register(CONTROL, control_value(), "CONTROL written across a texture reset");

    // a read and a write in the first clk_csr cycle after a texture reset
    @(posedge clk_csr);
    #0.9;
    rst_tex_n = 1'b0;
    repeat (4) @(posedge clk_csr);
    #0.05;
    rst_tex_n = 1'b1;
    u_csr.access(1'b0, CONTROL, '0, value, completed);
    if (!completed || value !== control_value()) begin
      fail($sformatf("CONTROL reads %h in the first access after a texture reset", value));
    end
    @(posedge clk_csr);
    #0.4;
    rst_tex_n = 1'b0;
    repeat (4) @(posedge clk_csr);
    #0.05;
    rst_tex_n = 1'b1;
    u_csr.access(1'b1, CONTROL, control_word(1'b1, 1'b1, 1'b0, 1'b0, 1), value, completed);
    if (!completed) begin
      fail("write in the first cycle after a texture reset was dropped");
    end
    control_parity_bank = 3'd1;
    expect_register(CONTROL, control_value(), "CONTROL written right after a texture reset");

    while (!traffic_done) begin
      @(negedge clk_tex);
    end
    check_registers();
    if (texture_resets != 3) begin
      fail($sformatf("%0d texture resets seen, expected 3", texture_resets));
    end
  endtask

  // one parity error injected into one bank's next tag write
  task automatic run_parity();
    line_t lines [BANKS];
    int    bank;
    int    banks [2];
    int    beats;

    u_l2.latency_min = 10;
    u_l2.latency_max = 30;
    banks[0] = random.below(BANKS);
    banks[1] = (banks[0] + 1 + random.below(BANKS - 1)) % BANKS;

    foreach (banks[round]) begin
      bank = banks[round];
      for (int index = 0; index < BANKS; index++) begin
        lines[index] = fresh_line(index, 10 + round);
      end
      write_control(1'b1, 1'b1, 1'b0, 1'b0, bank);
      write_control(1'b1, 1'b1, 1'b0, 1'b1, bank);
      residency.arm_parity(bank);

      // the fill of the first quad writes a bad tag word, the second quad fetches the
      // line again, and the third hits everywhere
      repeat (3) begin
        offers.push_back(spread_quad(lines, 8'hff));
        wait_drained();
      end
      parity_expected++;
      expect_register(PARITY_ERRORS, 32'(parity_expected), "PARITY_ERRORS");
      for (int index = 0; index < BANKS; index++) begin
        int wanted;
        wanted = index == bank ? 2 : 1;
        if (!u_l2.requests_for.exists(lines[index]) || u_l2.requests_for[lines[index]] != wanted) begin
          fail($sformatf("line %h of bank %0d requested %0d times, expected %0d", lines[index], index,
                         u_l2.requests_for.exists(lines[index]) ? u_l2.requests_for[lines[index]] : 0, wanted));
        end
      end
    end

    // A bad tag word in each bank in turn. Forty quads wait on the line, and four more
    // arrive just after its fill write, while the first entry still replays the forty. They
    // find the way failing and must fetch the line again rather than join that entry.
    u_l2.latency_min = 80;
    u_l2.latency_max = 80;
    for (bank = 0; bank < BANKS; bank++) begin
      for (int index = 0; index < BANKS; index++) begin
        lines[index] = fresh_line(index, 12 + bank);
      end
      write_control(1'b1, 1'b1, 1'b0, 1'b0, bank);
      write_control(1'b1, 1'b1, 1'b0, 1'b1, bank);
      residency.arm_parity(bank);
      repeat (40) begin
        offers.push_back(spread_quad(lines, 8'hff));
      end
      beats = 0;
      while (beats < 2) begin
        @(negedge clk_tex);
        if (l2_fill_valid && l2_fill_id[8:6] == 3'(bank)) begin
          beats++;
        end
      end
      wait_cycles(12);
      repeat (4) begin
        offers.push_back(spread_quad(lines, 8'hff));
      end
      wait_drained();
      parity_expected++;
      expect_register(PARITY_ERRORS, 32'(parity_expected), "PARITY_ERRORS after a stream over a bad tag word");
      if (!u_l2.requests_for.exists(lines[bank]) || u_l2.requests_for[lines[bank]] != 2) begin
        fail($sformatf("line %h under a stream requested %0d times, expected 2", lines[bank],
                       u_l2.requests_for.exists(lines[bank]) ? u_l2.requests_for[lines[bank]] : 0));
      end
    end
    check_registers();
    write_control(1'b1, 1'b1, 1'b1, 1'b0, 0);
    expect_register(PARITY_ERRORS, '0, "PARITY_ERRORS after clear");
  endtask

  // register values, enable, counters, clear and occupancy
  task automatic run_registers();
    line_t       lines [BANKS];
    line_t       by_bank [BANKS];
    logic [7:0]  banks;
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] value;
    line_t       chosen [$];
    int          first;
    int          second;
    int          busy;
    int          pending;

    u_l2.latency_min = 10;
    u_l2.latency_max = 40;

    // reset values and read-back
    expect_register(CONTROL, 32'h0000_0003, "CONTROL after reset");
    expect_register(HIT_COUNT, '0, "HIT_COUNT after reset");
    expect_register(MISS_COUNT, '0, "MISS_COUNT after reset");
    expect_register(OCCUPANCY, '0, "OCCUPANCY after reset");
    expect_register(PARITY_ERRORS, '0, "PARITY_ERRORS after reset");
    write_control(1'b1, 1'b1, 1'b0, 1'b0, 5);
    expect_register(CONTROL, 32'h0000_0053, "CONTROL");
    for (int address = 5; address < 8; address++) begin
      register_access(1'b1, 3'(address), 32'hFFFF_FFFF, value);
      expect_register(3'(address), '0, "a reserved register");
    end
    expect_register(CONTROL, 32'h0000_0053, "CONTROL after writes to reserved registers");

    // counters follow the traffic
    make_hot(8, 2, 2);
    warm_up();
    repeat (40) begin
      offers.push_back(mixed_quad());
    end
    check_registers();

    // counting disabled
    read_register(HIT_COUNT, hits);
    read_register(MISS_COUNT, misses);
    write_control(1'b1, 1'b0, 1'b0, 1'b0, 5);
    repeat (30) begin
      offers.push_back(mixed_quad());
    end
    wait_drained();
    expect_register(HIT_COUNT, hits, "HIT_COUNT with counting disabled");
    expect_register(MISS_COUNT, misses, "MISS_COUNT with counting disabled");

    // clear, then exact counts: eight misses, eight hits, then misses that join
    write_control(1'b1, 1'b1, 1'b1, 1'b0, 5);
    expect_register(CONTROL, 32'h0000_0053, "CONTROL after clear");
    expect_register(HIT_COUNT, '0, "HIT_COUNT after clear");
    expect_register(MISS_COUNT, '0, "MISS_COUNT after clear");
    for (int bank = 0; bank < BANKS; bank++) begin
      lines[bank] = fresh_line(bank, 20);
    end
    offers.push_back(spread_quad(lines, 8'hff));
    wait_drained();
    expect_register(MISS_COUNT, 32'd8, "MISS_COUNT after eight new lines");
    expect_register(HIT_COUNT, 32'd0, "HIT_COUNT after eight new lines");
    offers.push_back(spread_quad(lines, 8'hff));
    wait_drained();
    expect_register(HIT_COUNT, 32'd8, "HIT_COUNT after eight resident lines");
    u_l2.latency_min = 40;
    u_l2.latency_max = 40;
    for (int bank = 0; bank < BANKS; bank++) begin
      lines[bank] = fresh_line(bank, 21);
    end
    offers.push_back(spread_quad(lines, 8'hff));
    offers.push_back(spread_quad(lines, 8'hff));
    wait_drained();
    expect_register(MISS_COUNT, 32'd24, "MISS_COUNT after a quad joining eight pending lines");

    // past 65,536 hits, so that the counters carry into their upper half
    write_control(1'b1, 1'b1, 1'b1, 1'b0, 5);
    repeat (4200) begin
      chosen.delete();
      for (int bank = 0; bank < BANKS; bank++) begin
        first = random.below(hot[bank].size());
        second = (first + 1 + random.below(hot[bank].size() - 1)) % hot[bank].size();
        chosen.push_back(hot[bank][first]);
        chosen.push_back(hot[bank][second]);
      end
      offers.push_back(scatter_quad(chosen));
    end
    wait_drained();
    expect_register(HIT_COUNT, 32'd67200, "HIT_COUNT after 67,200 hits");
    expect_register(MISS_COUNT, 32'd0, "MISS_COUNT after 67,200 hits");

    // occupancy while L2 holds its responses
    u_l2.latency_min = 10;
    u_l2.latency_max = 40;
    u_l2.hold = 1'b1;
    busy = 0;
    pending = 5;
    for (int count = 0; count < pending; count++) begin
      banks = some_banks(4, 8);
      for (int bank = 0; bank < BANKS; bank++) begin
        by_bank[bank] = hot_line(bank);
      end
      first = some_bank_of(banks);
      do begin
        second = some_bank_of(banks);
      end while (second == first);
      by_bank[first] = fresh_line(first, 22 + count);
      by_bank[second] = fresh_line(second, 22 + count);
      busy += 2;
      offers.push_back(spread_quad(by_bank, banks));
    end
    wait_offers(0);
    wait_cycles(100);
    expect_register(OCCUPANCY, {7'd0, 9'(busy), 9'd0, 7'(pending)}, "OCCUPANCY with L2 holding");
    u_l2.hold = 1'b0;
    wait_drained();
    expect_register(OCCUPANCY, '0, "OCCUPANCY when idle");

    // intake disabled
    write_control(1'b0, 1'b1, 1'b0, 1'b0, 5);
    repeat (20) begin
      offers.push_back(hit_quad(some_banks(4, 8)));
    end
    wait_cycles(200);
    if (offers.size() != 20) begin
      fail($sformatf("%0d quads accepted while intake was disabled", 20 - offers.size()));
    end
    write_control(1'b1, 1'b1, 1'b0, 1'b0, 5);
    check_registers();
  endtask

  // ------------------------------------------------------------------------------------

  initial begin
    int code;

    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    code = 0;
    for (int index = 0; index < test.len(); index++) begin
      code = code * 31 + int'(test[index]);
    end
    random = new(seed * 1_000_003 + longint'(code));
    gap_random = new(seed * 7 + 3);
    reference = new();
    residency = new();
    next_tag = 64'(random.below(1 << 20)) << 4;
    gap_percent = 0;
    valid_held = 1'b0;
    cycle = 0;
    cycle_limit = 60000;
    reset_edges = 0;
    released_edges = 0;
    powered = 1'b0;
    last_progress = 0;
    errors = 0;
    hold_until = 0;
    exact_hold = 1'b0;
    ready_due = -1;
    ready_since_release = 1'b0;
    last_accepted_at = 0;
    ready_watch = 1'b0;
    ready_watch_from = 0;
    ready_before = 1'b0;
    accepted_total = 0;
    completed_total = 0;
    texels_total = 0;
    bound_lookups = 0;
    bound_texels_total = 0;
    hit_latency_max = 0;
    bound_latency_max = 0;
    window_armed = 1'b0;
    window_start = 0;
    window_end = 0;
    window_count = 0;
    texture_resets = 0;
    intake_waits = 0;
    early_reuses = 0;
    build_count = 0;
    enter_reset();

    power_up();
    case (test)
      "workload": run_workload();
      "random": run_random();
      "fill_under_hits": run_fill_under_hits();
      "multi_lookup": run_multi_lookup();
      "pressure": run_pressure();
      "tex_reset": run_tex_reset();
      "csr_reset": run_csr_reset();
      "parity": run_parity();
      "registers": run_registers();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
