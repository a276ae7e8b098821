// Merge scoreboard: 16 pending texel bits for each of the 64 quad slots.
// A slot's row is set when its quad is accepted and loses bits as the banks'
// delivery reports arrive, one cycle after they are registered here. The
// oldest slot is freed as soon as its row is empty, at most one per cycle, and
// its slot and filter tag go out registered as quad complete.
module tl1_scoreboard
  import tl1_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_en,
  input  logic                             accept,
  input  logic [FILTER_TAG_BITS-1:0]       accept_tag,
  output logic                             slot_free_next,
  output logic [SLOT_BITS-1:0]             tail_slot,
  output logic [SLOT_BITS:0]               in_flight,
  input  logic [BANKS-1:0]                 rpt_valid,
  input  logic [BANKS*SLOT_BITS-1:0]       rpt_slot,
  input  logic [BANKS*TEXELS-1:0]          rpt_mask,
  output logic                             stage_done_valid,
  output logic [SLOT_BITS-1:0]             stage_done_slot,
  output logic [FILTER_TAG_BITS-1:0]       stage_done_tag
);

  logic [BANKS-1:0]                  report_valid;
  logic [BANKS-1:0][SLOT_BITS-1:0]   report_slot;
  logic [BANKS-1:0][TEXELS-1:0]      report_mask;
  logic [SLOTS-1:0][TEXELS-1:0]      pending;
  logic [SLOT_BITS-1:0]              head;
  logic [SLOT_BITS-1:0]              tail;
  logic [SLOT_BITS-1:0]              head_step;
  logic [SLOT_BITS:0]                in_flight_up;
  logic [SLOT_BITS:0]                in_flight_down;
  logic [BANKS-1:0]                  head_report;
  logic [TEXELS-1:0]                 head_clear;
  logic                              free;
  logic [FILTER_TAG_BITS-1:0]        head_tag;

  // delivery reports registered beside the scoreboard
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_valid <= '0;
    end else begin
      report_valid <= rpt_valid;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_report
    logic                 report_clk;
    logic [SLOT_BITS-1:0] slot_held;
    logic [TEXELS-1:0]    mask_held;

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (rpt_valid[b] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (report_clk)
    );

    always_ff @(posedge report_clk) begin
      slot_held <= rpt_slot[SLOT_BITS*b +: SLOT_BITS];
      mask_held <= rpt_mask[TEXELS*b +: TEXELS];
    end

    assign report_slot[b] = slot_held;
    assign report_mask[b] = mask_held;
  end

  // pending rows
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic              row_clk;
    logic              row_set;
    logic [BANKS-1:0]  row_report;
    logic [TEXELS-1:0] row_clear;
    logic [TEXELS-1:0] row_pending;

    always_comb begin
      row_set = accept && (tail == SLOT_BITS'(s));
      row_clear = '0;
      for (int b = 0; b < BANKS; b++) begin
        row_report[b] = report_valid[b] && (report_slot[b] == SLOT_BITS'(s));
        row_clear = row_clear | (row_report[b] ? report_mask[b] : '0);
      end
    end

    tl1_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_set || (|row_report) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_pending <= (row_pending & ~row_clear) | {TEXELS{row_set}};
    end

    assign pending[s] = row_pending;
  end

  // oldest slot, with this cycle's reports applied
  always_comb begin
    head_clear = '0;
    for (int b = 0; b < BANKS; b++) begin
      head_report[b] = report_valid[b] && (report_slot[b] == head);
      head_clear = head_clear | (head_report[b] ? report_mask[b] : '0);
    end
  end

  assign free = (in_flight != '0) && !(|(pending[head] & ~head_clear));

  // slot ring, with both next values ready before the late free decision
  assign head_step = head + SLOT_BITS'(1);
  assign in_flight_up = in_flight + (SLOT_BITS+1)'(1);
  assign in_flight_down = in_flight - (SLOT_BITS+1)'(1);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      in_flight <= '0;
    end else begin
      if (free) begin
        head <= head_step;
      end
      if (accept) begin
        tail <= tail + SLOT_BITS'(1);
      end
      if (accept && !free) begin
        in_flight <= in_flight_up;
      end else if (free && !accept) begin
        in_flight <= in_flight_down;
      end
    end
  end

  assign tail_slot = tail;

  // Intake may open next cycle unless the ring is full now or this cycle's quad takes
  // the last slot. A slot freed in this cycle still counts as taken: quad complete
  // names it in the next cycle, d, and the filter may read it until d + 7, so a new
  // quad enters it from d + 1 and is staged from d + 8.
  assign slot_free_next = !(in_flight[SLOT_BITS] || ((in_flight == (SLOT_BITS+1)'(SLOTS - 1)) && accept));

  // filter tags
  tl1_slot_tags u_tags (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (accept),
    .write_slot (tail),
    .write_tag  (accept_tag),
    .read_slot  (head),
    .read_tag   (head_tag)
  );

  // quad complete
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_done_valid <= 1'b0;
      stage_done_slot <= '0;
      stage_done_tag <= '0;
    end else begin
      stage_done_valid <= free;
      if (free) begin
        stage_done_slot <= head;
        stage_done_tag <= head_tag;
      end
    end
  end

endmodule
