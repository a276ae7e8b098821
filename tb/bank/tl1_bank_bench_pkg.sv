// Bank partition testbench: lookups, quads and the bank-level tag reference
package tl1_bank_bench_pkg;

  import tl1_reference_pkg::*;

  localparam int MISS_ENTRIES = 20;
  localparam int PARK_PLACES = 32;
  localparam int HOLD_ABOVE = 9;
  localparam int LOOKUP_CREDITS = 8;
  localparam int REQUEST_CREDITS = 2;
  localparam int BANK_SETS = 64;
  localparam int BANK_WAYS = 4;

  typedef logic [30:0] bank_line_t;

  typedef enum int {
    QUEUED,
    SENT,
    TAKEN,
    DELIVERED,
    DROPPED
  } lookup_state_t;

  // outcome at the first compare, from the bank's events
  typedef enum int {
    UNKNOWN,
    HIT,
    MISS,
    PARKED
  } outcome_t;

  function automatic bank_line_t make_bank_line(longint unsigned tag, int set);
    logic [24:0] tag_bits;
    logic [5:0]  set_bits;
    tag_bits = tag[24:0];
    set_bits = set[5:0];
    return {tag_bits, set_bits};
  endfunction

  function automatic int bank_set(bank_line_t line);
    return int'(line[5:0]);
  endfunction

  // one lookup as the hub sends it
  class tl1_lookup;
    int          number;
    int          slot;
    bank_line_t  line;
    logic [3:0]  lanes;
    logic [15:0] index;
    logic [15:0] offset;

    lookup_state_t state;
    outcome_t    outcome;
    outcome_t    expected;
    bit          expect_parity;
    bit          must_hit;
    bit          reentry_hit;
    longint      not_before;
    longint      sent_at;
    longint      taken_at;
    longint      staged_at;
    longint      accepted_at;
    bit          bound;

    function new(int number);
      this.number = number;
      slot = 0;
      line = '0;
      lanes = '0;
      index = '0;
      offset = '0;
      state = QUEUED;
      outcome = UNKNOWN;
      expected = UNKNOWN;
      expect_parity = 1'b0;
      must_hit = 1'b0;
      reentry_hit = 1'b0;
      not_before = 0;
      sent_at = -1;
      taken_at = -1;
      staged_at = -1;
      accepted_at = -1;
      bound = 1'b0;
    endfunction

    function logic [15:0] index_mask();
      logic [15:0] mask;
      mask = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane]) begin
          mask[index[4*lane +: 4]] = 1'b1;
        end
      end
      return mask;
    endfunction

    function logic [3:0] offset_of(int texel);
      for (int lane = 0; lane < 4; lane++) begin
        if (lanes[lane] && int'(index[4*lane +: 4]) == texel) begin
          return offset[4*lane +: 4];
        end
      end
      return 4'd0;
    endfunction

    function string describe();
      return $sformatf("lookup %0d (slot %0d, line %h, texels %04h)", number, slot, line, index_mask());
    endfunction
  endclass

  // A quad as this bank sees it. Its span is the lookup count of its worst bank, which sets
  // how long it holds the hub's split engine.
  class tl1_quad;
    int        slot;
    int        span;
    longint    accepted_at;
    longint    last_staged_at;
    tl1_lookup lookups [$];

    function new();
      slot = -1;
      span = 1;
      accepted_at = -1;
      last_staged_at = -1;
    endfunction

    function bit delivered();
      foreach (lookups[number]) begin
        if (lookups[number].state != DELIVERED) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

  // Tags, valid and pending state and the pseudo-LRU tree of every set, for runs that take
  // one lookup through the bank at a time. Each tree node points at the half that holds the
  // next victim, and a hit or an allocation turns every node on its path away from its way.
  class tl1_tag_model;
    bit          valid [BANK_SETS][BANK_WAYS];
    bit          pending [BANK_SETS][BANK_WAYS];
    bit          broken [BANK_SETS][BANK_WAYS];
    logic [24:0] tag [BANK_SETS][BANK_WAYS];
    bit          root [BANK_SETS];
    bit          lower [BANK_SETS];
    bit          upper [BANK_SETS];
    bit          armed;

    function new();
      reset();
    endfunction

    function void reset();
      for (int set = 0; set < BANK_SETS; set++) begin
        for (int way = 0; way < BANK_WAYS; way++) begin
          valid[set][way] = 1'b0;
          pending[set][way] = 1'b0;
          broken[set][way] = 1'b0;
          tag[set][way] = '0;
        end
        root[set] = 1'b0;
        lower[set] = 1'b0;
        upper[set] = 1'b0;
      end
      armed = 1'b0;
    endfunction

    function void touch(int set, int way);
      root[set] = (way < 2);
      if (way < 2) begin
        lower[set] = (way == 0);
      end else begin
        upper[set] = (way == 2);
      end
    endfunction

    // A valid way whose word fails parity reads as invalid, so it is a victim before the tree.
    function int victim(int set);
      bit usable [BANK_WAYS];
      bit lower_usable;
      bit upper_usable;
      bit take_upper;
      for (int way = 0; way < BANK_WAYS; way++) begin
        usable[way] = !pending[set][way];
      end
      for (int way = 0; way < BANK_WAYS; way++) begin
        if (usable[way] && (!valid[set][way] || broken[set][way])) begin
          return way;
        end
      end
      lower_usable = usable[0] || usable[1];
      upper_usable = usable[2] || usable[3];
      if (!lower_usable && !upper_usable) begin
        return -1;
      end
      take_upper = upper_usable && (root[set] || !lower_usable);
      if (take_upper) begin
        return (usable[3] && (upper[set] || !usable[2])) ? 3 : 2;
      end
      return (usable[1] && (lower[set] || !usable[0])) ? 1 : 0;
    endfunction

    function bit parity_fails(int set);
      for (int way = 0; way < BANK_WAYS; way++) begin
        if (valid[set][way] && broken[set][way]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function int find(bank_line_t line);
      int set;
      set = bank_set(line);
      for (int way = 0; way < BANK_WAYS; way++) begin
        if (valid[set][way] && !pending[set][way] && !broken[set][way] && tag[set][way] == line[30:6]) begin
          return way;
        end
      end
      return -1;
    endfunction

    function int pending_way(bank_line_t line);
      int set;
      set = bank_set(line);
      for (int way = 0; way < BANK_WAYS; way++) begin
        if (pending[set][way] && tag[set][way] == line[30:6]) begin
          return way;
        end
      end
      return -1;
    endfunction

    // The outcome of a lookup at compare, with the state it leaves. A miss on a line whose
    // fill is still due joins its entry and touches no tree node. A way that failed parity
    // is dropped, so its line is fetched again.
    function outcome_t compare(bank_line_t line, output bit parity);
      int set;
      int way;
      set = bank_set(line);
      parity = parity_fails(set);
      way = find(line);
      if (way >= 0) begin
        touch(set, way);
      end else if (pending_way(line) >= 0) begin
        way = pending_way(line);
      end else begin
        way = victim(set);
        if (way >= 0) begin
          valid[set][way] = 1'b0;
          pending[set][way] = 1'b1;
          broken[set][way] = 1'b0;
          tag[set][way] = line[30:6];
          touch(set, way);
        end
      end
      for (int other = 0; other < BANK_WAYS; other++) begin
        if (valid[set][other] && broken[set][other]) begin
          valid[set][other] = 1'b0;
          broken[set][other] = 1'b0;
        end
      end
      if (find(line) >= 0) begin
        return HIT;
      end
      return (way >= 0) ? MISS : PARKED;
    endfunction

    // a fill write of a line into the way its miss reserved
    function void fill(bank_line_t line);
      int set;
      set = bank_set(line);
      for (int way = 0; way < BANK_WAYS; way++) begin
        if (pending[set][way] && tag[set][way] == line[30:6]) begin
          valid[set][way] = 1'b1;
          pending[set][way] = 1'b0;
          broken[set][way] = armed;
          armed = 1'b0;
          return;
        end
      end
    endfunction

    function bit set_full(int set);
      for (int way = 0; way < BANK_WAYS; way++) begin
        if (!valid[set][way] || pending[set][way] || broken[set][way]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction
  endclass

endpackage
