// Syros-TL1 texture L1: hub units and the eight bank partitions
//
// Quads enter the split, which sends per-bank lookups to the partitions. Hits leave the
// banks straight on the staging ports, and the scoreboard reports each quad complete in
// age order. Misses go to L2 through the miss arbiter and return through the fill unit.
module syros_tl1 #(
  parameter int L2_REQUEST_CREDITS = 8,
  parameter int TOP_SCAN_CHAINS = tl1_pkg::TOP_SCAN_CHAINS
) (
  input  logic         clk_tex,
  input  logic         rst_tex_n,
  input  logic         clk_csr,
  input  logic         rst_csr_n,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic [543:0] quad_line,
  input  logic [63:0]  quad_offset,
  input  logic [11:0]  quad_tag,

  output logic [7:0]    stage_valid,
  output logic [47:0]   stage_slot,
  output logic [127:0]  stage_index,
  output logic [31:0]   stage_mask,
  output logic [1023:0] stage_texel,
  output logic          stage_done_valid,
  output logic [5:0]    stage_done_slot,
  output logic [11:0]   stage_done_tag,

  output logic         l2_req_valid,
  output logic [5:0]   l2_req_id,
  output logic [33:0]  l2_req_line,
  input  logic         l2_req_credit,
  input  logic         l2_fill_valid,
  input  logic         l2_fill_beat,
  input  logic [8:0]   l2_fill_id,
  input  logic [255:0] l2_fill_data,
  output logic         l2_fill_credit,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [2:0]   csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [TOP_SCAN_CHAINS+tl1_pkg::BANKS*tl1_pkg::BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS+tl1_pkg::BANKS*tl1_pkg::BANK_SCAN_CHAINS-1:0] scan_out
);

  import tl1_pkg::*;

  logic tex_reset_n;
  logic csr_reset_n;
  logic tex_sync_reset_n;
  logic csr_sync_reset_n;
  logic [BANKS-1:0] bank_reset_n;
  logic banks_ready;

  logic split_ready;
  logic accept;
  logic slot_free_next;
  logic [SLOT_BITS-1:0] tail_slot;
  logic [SLOT_BITS:0] in_flight;
  logic enable;

  logic [BANKS-1:0] lk_valid;
  logic [BANKS*SLOT_BITS-1:0] lk_slot;
  logic [BANKS*BANK_LINE_BITS-1:0] lk_line;
  logic [BANKS*LANES-1:0] lk_req_valid;
  logic [BANKS*LANES*INDEX_BITS-1:0] lk_req_index;
  logic [BANKS*LANES*OFFSET_BITS-1:0] lk_req_offset;
  logic [BANKS-1:0] lk_credit;
  logic [BANKS-1:0] hold_intake;
  logic [BANKS-1:0] bubble_req;

  logic [BANKS-1:0] rpt_valid;
  logic [BANKS*SLOT_BITS-1:0] rpt_slot;
  logic [BANKS*TEXELS-1:0] rpt_mask;

  logic [BANKS-1:0] mreq_valid;
  logic [BANKS*ENTRY_ID_BITS-1:0] mreq_entry;
  logic [BANKS*BANK_LINE_BITS-1:0] mreq_line;
  logic [BANKS-1:0] mreq_credit;

  logic [BANKS-1:0] fill_valid;
  logic [1:0] fill_row;
  logic [ENTRY_ID_BITS-1:0] fill_entry;
  logic [ROW_BITS-1:0] fill_data;
  logic [BANKS-1:0] fill_credit;
  logic fill_l2_credit;

  logic [BANKS-1:0] ev_hit;
  logic [BANKS-1:0] ev_miss;
  logic [BANKS-1:0] ev_parity;
  logic [BANKS*ENTRY_ID_BITS-1:0] busy_entries;
  logic [BANKS-1:0] parity_arm;
  logic csr_ack_flop;
  logic [31:0] read_data;
  logic [BANKS-1:0] bank_stage_valid;
  logic done_valid;
  logic request_valid;

  logic [BANKS*BANK_SCAN_CHAINS-1:0] bank_scan_out;
  logic unused_top_scan_in;
  logic unused_csr_wdata;

  // resets
  tl1_reset u_reset (
    .clk_tex      (clk_tex),
    .rst_tex_n    (rst_tex_n),
    .clk_csr      (clk_csr),
    .rst_csr_n    (rst_csr_n),
    .scan_mode    (scan_mode),
    .tex_reset_n  (tex_reset_n),
    .csr_reset_n  (csr_reset_n),
    .tex_sync_reset_n (tex_sync_reset_n),
    .csr_sync_reset_n (csr_sync_reset_n),
    .bank_reset_n (bank_reset_n),
    .banks_ready  (banks_ready)
  );

  // intake and split
  tl1_split u_split (
    .clk            (clk_tex),
    .reset_n        (tex_reset_n),
    .scan_en        (scan_en),
    .quad_valid     (quad_valid),
    .quad_line      (quad_line),
    .quad_offset    (quad_offset),
    .ready          (split_ready),
    .accept         (accept),
    .slot_free_next (slot_free_next),
    .tail_slot      (tail_slot),
    .enable         (enable),
    .banks_ready    (banks_ready),
    .bank_hold      (hold_intake),
    .bank_bubble    (bubble_req),
    .lk_credit      (lk_credit),
    .lk_valid       (lk_valid),
    .lk_slot        (lk_slot),
    .lk_line        (lk_line),
    .lk_req_valid   (lk_req_valid),
    .lk_req_index   (lk_req_index),
    .lk_req_offset  (lk_req_offset)
  );

  assign quad_ready = split_ready & tex_sync_reset_n;

  // merge scoreboard
  tl1_scoreboard u_scoreboard (
    .clk              (clk_tex),
    .reset_n          (tex_reset_n),
    .scan_en          (scan_en),
    .accept           (accept),
    .accept_tag       (quad_tag),
    .slot_free_next   (slot_free_next),
    .tail_slot        (tail_slot),
    .in_flight        (in_flight),
    .rpt_valid        (rpt_valid),
    .rpt_slot         (rpt_slot),
    .rpt_mask         (rpt_mask),
    .stage_done_valid (done_valid),
    .stage_done_slot  (stage_done_slot),
    .stage_done_tag   (stage_done_tag)
  );

  // L2 request link
  tl1_miss_arbiter #(
    .L2_REQUEST_CREDITS (L2_REQUEST_CREDITS)
  ) u_miss_arbiter (
    .clk           (clk_tex),
    .reset_n       (tex_reset_n),
    .scan_en       (scan_en),
    .mreq_valid    (mreq_valid),
    .mreq_entry    (mreq_entry),
    .mreq_line     (mreq_line),
    .mreq_credit   (mreq_credit),
    .l2_req_valid  (request_valid),
    .l2_req_id     (l2_req_id),
    .l2_req_line   (l2_req_line),
    .l2_req_credit (l2_req_credit)
  );

  // L2 fill link
  tl1_fill u_fill (
    .clk              (clk_tex),
    .reset_n          (tex_reset_n),
    .scan_en          (scan_en),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_data     (l2_fill_data),
    .l2_fill_credit   (fill_l2_credit),
    .credit_start     (banks_ready),
    .bank_fill_credit (fill_credit),
    .fill_valid       (fill_valid),
    .fill_row         (fill_row),
    .fill_entry       (fill_entry),
    .fill_data        (fill_data)
  );

  assign l2_fill_credit = fill_l2_credit & tex_sync_reset_n;

  // transfers out of the block
  // The banks leave reset three cycles after the hub, so their staging registers are
  // masked here to keep every transfer port quiet from the moment reset is asserted.
  assign stage_valid = bank_stage_valid & {BANKS{tex_sync_reset_n}};
  assign stage_done_valid = done_valid & tex_sync_reset_n;
  assign l2_req_valid = request_valid & tex_sync_reset_n;

  // register port
  tl1_csr u_csr (
    .clk_tex      (clk_tex),
    .tex_reset_n  (tex_reset_n),
    .clk_csr      (clk_csr),
    .csr_reset_n  (csr_reset_n),
    .scan_en      (scan_en),
    .csr_req      (csr_req),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata[6:0]),
    .ack          (csr_ack_flop),
    .csr_rdata    (read_data),
    .in_flight    (in_flight),
    .ev_hit       (ev_hit),
    .ev_miss      (ev_miss),
    .ev_parity    (ev_parity),
    .busy_entries (busy_entries),
    .enable       (enable),
    .parity_arm   (parity_arm)
  );

  assign csr_ack = csr_ack_flop & csr_sync_reset_n;
  assign csr_rdata = read_data & {32{csr_sync_reset_n}};
  assign unused_csr_wdata = ^csr_wdata[31:7];

  // Scan ports, stitched in the layout. The banks' scan inputs are low here, as in
  // functional mode after layout, where each reaches its bank through a gate that
  // scan_en opens; all scan inputs are read only by the layout's chains.
  assign scan_out = {bank_scan_out, {TOP_SCAN_CHAINS{1'b0}}};
  assign unused_top_scan_in = ^scan_in;

  // bank partitions
  tl1_bank u_bank0 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[0]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*0 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[0]),
    .lk_slot       (lk_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*0 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*0 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*0 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*0 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[0]),
    .hold_intake   (hold_intake[0]),
    .bubble_req    (bubble_req[0]),
    .stage_valid   (bank_stage_valid[0]),
    .stage_slot    (stage_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*0 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*0 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*0 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[0]),
    .rpt_slot      (rpt_slot[SLOT_BITS*0 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*0 +: TEXELS]),
    .mreq_valid    (mreq_valid[0]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*0 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*0 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[0]),
    .fill_valid    (fill_valid[0]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[0]),
    .ev_hit        (ev_hit[0]),
    .ev_miss       (ev_miss[0]),
    .ev_parity     (ev_parity[0]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*0 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[0])
  );

  tl1_bank u_bank1 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[1]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*1 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[1]),
    .lk_slot       (lk_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*1 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*1 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*1 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*1 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[1]),
    .hold_intake   (hold_intake[1]),
    .bubble_req    (bubble_req[1]),
    .stage_valid   (bank_stage_valid[1]),
    .stage_slot    (stage_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*1 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*1 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*1 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[1]),
    .rpt_slot      (rpt_slot[SLOT_BITS*1 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*1 +: TEXELS]),
    .mreq_valid    (mreq_valid[1]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*1 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*1 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[1]),
    .fill_valid    (fill_valid[1]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[1]),
    .ev_hit        (ev_hit[1]),
    .ev_miss       (ev_miss[1]),
    .ev_parity     (ev_parity[1]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*1 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[1])
  );

  tl1_bank u_bank2 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[2]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*2 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[2]),
    .lk_slot       (lk_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*2 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*2 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*2 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*2 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[2]),
    .hold_intake   (hold_intake[2]),
    .bubble_req    (bubble_req[2]),
    .stage_valid   (bank_stage_valid[2]),
    .stage_slot    (stage_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*2 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*2 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*2 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[2]),
    .rpt_slot      (rpt_slot[SLOT_BITS*2 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*2 +: TEXELS]),
    .mreq_valid    (mreq_valid[2]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*2 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*2 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[2]),
    .fill_valid    (fill_valid[2]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[2]),
    .ev_hit        (ev_hit[2]),
    .ev_miss       (ev_miss[2]),
    .ev_parity     (ev_parity[2]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*2 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[2])
  );

  tl1_bank u_bank3 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[3]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*3 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[3]),
    .lk_slot       (lk_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*3 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*3 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*3 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*3 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[3]),
    .hold_intake   (hold_intake[3]),
    .bubble_req    (bubble_req[3]),
    .stage_valid   (bank_stage_valid[3]),
    .stage_slot    (stage_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*3 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*3 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*3 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[3]),
    .rpt_slot      (rpt_slot[SLOT_BITS*3 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*3 +: TEXELS]),
    .mreq_valid    (mreq_valid[3]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*3 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*3 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[3]),
    .fill_valid    (fill_valid[3]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[3]),
    .ev_hit        (ev_hit[3]),
    .ev_miss       (ev_miss[3]),
    .ev_parity     (ev_parity[3]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*3 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[3])
  );

  tl1_bank u_bank4 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[4]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*4 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[4]),
    .lk_slot       (lk_slot[SLOT_BITS*4 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*4 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*4 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*4 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*4 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[4]),
    .hold_intake   (hold_intake[4]),
    .bubble_req    (bubble_req[4]),
    .stage_valid   (bank_stage_valid[4]),
    .stage_slot    (stage_slot[SLOT_BITS*4 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*4 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*4 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*4 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[4]),
    .rpt_slot      (rpt_slot[SLOT_BITS*4 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*4 +: TEXELS]),
    .mreq_valid    (mreq_valid[4]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*4 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*4 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[4]),
    .fill_valid    (fill_valid[4]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[4]),
    .ev_hit        (ev_hit[4]),
    .ev_miss       (ev_miss[4]),
    .ev_parity     (ev_parity[4]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*4 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[4])
  );

  tl1_bank u_bank5 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[5]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*5 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[5]),
    .lk_slot       (lk_slot[SLOT_BITS*5 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*5 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*5 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*5 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*5 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[5]),
    .hold_intake   (hold_intake[5]),
    .bubble_req    (bubble_req[5]),
    .stage_valid   (bank_stage_valid[5]),
    .stage_slot    (stage_slot[SLOT_BITS*5 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*5 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*5 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*5 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[5]),
    .rpt_slot      (rpt_slot[SLOT_BITS*5 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*5 +: TEXELS]),
    .mreq_valid    (mreq_valid[5]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*5 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*5 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[5]),
    .fill_valid    (fill_valid[5]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[5]),
    .ev_hit        (ev_hit[5]),
    .ev_miss       (ev_miss[5]),
    .ev_parity     (ev_parity[5]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*5 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[5])
  );

  tl1_bank u_bank6 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[6]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*6 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[6]),
    .lk_slot       (lk_slot[SLOT_BITS*6 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*6 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*6 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*6 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*6 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[6]),
    .hold_intake   (hold_intake[6]),
    .bubble_req    (bubble_req[6]),
    .stage_valid   (bank_stage_valid[6]),
    .stage_slot    (stage_slot[SLOT_BITS*6 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*6 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*6 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*6 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[6]),
    .rpt_slot      (rpt_slot[SLOT_BITS*6 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*6 +: TEXELS]),
    .mreq_valid    (mreq_valid[6]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*6 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*6 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[6]),
    .fill_valid    (fill_valid[6]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[6]),
    .ev_hit        (ev_hit[6]),
    .ev_miss       (ev_miss[6]),
    .ev_parity     (ev_parity[6]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*6 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[6])
  );

  tl1_bank u_bank7 (
    .clk_tex       (clk_tex),
    .rst_tex_n     (bank_reset_n[7]),
    .scan_en       (scan_en),
    .scan_in       ({BANK_SCAN_CHAINS{1'b0}}),
    .scan_out      (bank_scan_out[BANK_SCAN_CHAINS*7 +: BANK_SCAN_CHAINS]),
    .lk_valid      (lk_valid[7]),
    .lk_slot       (lk_slot[SLOT_BITS*7 +: SLOT_BITS]),
    .lk_line       (lk_line[BANK_LINE_BITS*7 +: BANK_LINE_BITS]),
    .lk_req_valid  (lk_req_valid[LANES*7 +: LANES]),
    .lk_req_index  (lk_req_index[LANES*INDEX_BITS*7 +: LANES*INDEX_BITS]),
    .lk_req_offset (lk_req_offset[LANES*OFFSET_BITS*7 +: LANES*OFFSET_BITS]),
    .lk_credit     (lk_credit[7]),
    .hold_intake   (hold_intake[7]),
    .bubble_req    (bubble_req[7]),
    .stage_valid   (bank_stage_valid[7]),
    .stage_slot    (stage_slot[SLOT_BITS*7 +: SLOT_BITS]),
    .stage_index   (stage_index[LANES*INDEX_BITS*7 +: LANES*INDEX_BITS]),
    .stage_mask    (stage_mask[LANES*7 +: LANES]),
    .stage_texel   (stage_texel[LANES*TEXEL_BITS*7 +: LANES*TEXEL_BITS]),
    .rpt_valid     (rpt_valid[7]),
    .rpt_slot      (rpt_slot[SLOT_BITS*7 +: SLOT_BITS]),
    .rpt_mask      (rpt_mask[TEXELS*7 +: TEXELS]),
    .mreq_valid    (mreq_valid[7]),
    .mreq_entry    (mreq_entry[ENTRY_ID_BITS*7 +: ENTRY_ID_BITS]),
    .mreq_line     (mreq_line[BANK_LINE_BITS*7 +: BANK_LINE_BITS]),
    .mreq_credit   (mreq_credit[7]),
    .fill_valid    (fill_valid[7]),
    .fill_row      (fill_row),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_credit   (fill_credit[7]),
    .ev_hit        (ev_hit[7]),
    .ev_miss       (ev_miss[7]),
    .ev_parity     (ev_parity[7]),
    .busy_entries  (busy_entries[ENTRY_ID_BITS*7 +: ENTRY_ID_BITS]),
    .parity_arm    (parity_arm[7])
  );

endmodule
