// Bank partition testbench: a white-box probe on the bank's 64x28 SRAMs
//
// The probe is bound to every instance of the 64x28 macro, so it reaches the tag and
// recombine SRAMs by their pins alone, whatever the design's hierarchy has become (the
// RTL, a flattened copy or a netlist). It tells the SRAMs apart by their instance names.
// The bench then checks two things that no port of the bank shows:
//
// * A lookup reads all four tag SRAMs at its set (Syros-TL1 specification, Bank
//   pipeline), and a fill writes one. A tag SRAM read that is not one of a lookup's four
//   serves nothing and costs SRAM power, the bulk of the bank's power (Syros-TL1
//   specification, Power grid and IR drop, Load). In every cycle, therefore, the four tag
//   SRAMs are read all together or not at all.
// * A recombine record is {pending, texel index, offset, entry} (Syros-TL1
//   specification, Addresses and data). Records are read only by a replay, so each
//   pending record read must name the miss entry whose line the bank is replaying. The
//   probe keeps the last word written to each slot, which is what the read returns.
package tl1_bank_sram_probe_pkg;

  typedef enum int {
    PROBE_UNKNOWN,
    PROBE_TAG,
    PROBE_RECORDS_A,
    PROBE_RECORDS_B
  } probe_kind_t;

  // tag SRAM reads at the last rising edge, cleared by the bench at each falling edge
  int          tag_reads = 0;
  // tag SRAMs and recombine words found, and names that matched neither
  int          tag_srams = 0;
  int          record_srams = 0;
  string       unknown_srams [$];
  // the last word written to each slot's recombine words A and B, and whether one was
  bit   [27:0] records_word [2][64];
  bit          records_written [2][64];
  // recombine words read at the last rising edge, as word * 64 + slot, cleared by the bench
  int          records_reads [$];

  function automatic bit has_text(string name, string text);
    for (int at = 0; at + text.len() <= name.len(); at++) begin
      if (name.substr(at, at + text.len() - 1) == text) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic probe_kind_t kind_of(string name);
    if (has_text(name, "u_tag_sram")) begin
      return PROBE_TAG;
    end else if (has_text(name, "u_records_a")) begin
      return PROBE_RECORDS_A;
    end else if (has_text(name, "u_records_b")) begin
      return PROBE_RECORDS_B;
    end
    return PROBE_UNKNOWN;
  endfunction

  function automatic void forget_records();
    for (int word = 0; word < 2; word++) begin
      for (int slot = 0; slot < 64; slot++) begin
        records_written[word][slot] = 1'b0;
      end
    end
  endfunction

endpackage

module tl1_bank_sram_probe (
  input logic        clk,
  input logic        ce_in,
  input logic        we_in,
  input logic [5:0]  addr_in,
  input logic [27:0] wd_in
);

  import tl1_bank_sram_probe_pkg::*;

  probe_kind_t kind = PROBE_UNKNOWN;

  initial begin
    kind = kind_of($sformatf("%m"));
    case (kind)
      PROBE_TAG:                        tag_srams++;
      PROBE_RECORDS_A, PROBE_RECORDS_B: record_srams++;
      default:                          unknown_srams.push_back($sformatf("%m"));
    endcase
  end

  always @(posedge clk) begin
    if (kind == PROBE_TAG && ce_in === 1'b1 && we_in !== 1'b1) begin
      tag_reads++;
    end
    if ((kind == PROBE_RECORDS_A || kind == PROBE_RECORDS_B) && ce_in === 1'b1 && we_in === 1'b1) begin
      records_word[kind == PROBE_RECORDS_B][addr_in] = wd_in;
      records_written[kind == PROBE_RECORDS_B][addr_in] = 1'b1;
    end
    if ((kind == PROBE_RECORDS_A || kind == PROBE_RECORDS_B) && ce_in === 1'b1 && we_in !== 1'b1) begin
      records_reads.push_back(64 * int'(kind == PROBE_RECORDS_B) + int'(addr_in));
    end
  end

endmodule

bind fakeram7_64x28 tl1_bank_sram_probe probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in),
  .wd_in   (wd_in)
);
