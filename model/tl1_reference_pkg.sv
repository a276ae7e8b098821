// Untimed reference model of the texture L1
package tl1_reference_pkg;

  localparam int TEXELS = 16;
  localparam int BANKS = 8;
  localparam int SLOTS = 64;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int LANES = 4;

  typedef logic [33:0] line_t;

  typedef struct packed {
    logic [543:0] line;
    logic [63:0]  offset;
    logic [11:0]  tag;
  } quad_t;

  // address fields
  function automatic line_t make_line(longint unsigned tag, int set, int bank);
    logic [24:0] tag_bits;
    logic [5:0]  set_bits;
    logic [2:0]  bank_bits;
    tag_bits = tag[24:0];
    set_bits = set[5:0];
    bank_bits = bank[2:0];
    return {tag_bits, set_bits, bank_bits};
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[2:0]);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[8:3]);
  endfunction

  function automatic line_t texel_line(quad_t quad, int index);
    return quad.line[34*index +: 34];
  endfunction

  function automatic logic [3:0] texel_offset(quad_t quad, int index);
    return quad.offset[4*index +: 4];
  endfunction

  // L2 contents: every texel word is a fixed mix of its line address and offset.
  // The offset term is odd-multiplied and the final shift-xor is invertible, so the
  // sixteen words of one line always differ.
  function automatic logic [31:0] line_word(line_t line, logic [3:0] offset);
    logic [31:0] mixed;
    mixed = line[31:0] * 32'h9E37_79B1;
    mixed = mixed ^ ({30'd0, line[33:32]} * 32'h7F4A_7C15);
    mixed = mixed + ({28'd0, offset} * 32'h85EB_CA77);
    mixed = mixed ^ (mixed >> 15);
    return mixed;
  endfunction

  function automatic logic [511:0] line_data(line_t line);
    logic [511:0] data;
    for (int word = 0; word < TEXELS; word++) begin
      data[32*word +: 32] = line_word(line, 4'(word));
    end
    return data;
  endfunction

  function automatic logic [511:0] quad_texels(quad_t quad);
    logic [511:0] texels;
    for (int index = 0; index < TEXELS; index++) begin
      texels[32*index +: 32] = line_word(texel_line(quad, index), texel_offset(quad, index));
    end
    return texels;
  endfunction

  // Lookups of one quad, formed by the split's grouping rule. Per bank, each step takes the
  // lowest remaining texel, its line, one even and one odd row of that line, and up to four
  // of the lowest remaining texels of the line in those rows.
  class tl1_split;
    int          lookups [BANKS];
    logic [15:0] mask [BANKS][TEXELS];
    line_t       line [BANKS][TEXELS];
    int          most;
    int          total;

    function new(quad_t quad);
      line_t       lines [TEXELS];
      int          rows [TEXELS];
      logic [15:0] remaining;
      logic [15:0] taken;
      int          first;
      int          even_row;
      int          odd_row;
      int          count;

      for (int index = 0; index < TEXELS; index++) begin
        lines[index] = texel_line(quad, index);
        rows[index] = int'(texel_offset(quad, index) >> 2);
      end
      most = 0;
      total = 0;

      for (int bank = 0; bank < BANKS; bank++) begin
        lookups[bank] = 0;
        remaining = '0;
        for (int index = 0; index < TEXELS; index++) begin
          if (bank_of(lines[index]) == bank) begin
            remaining[index] = 1'b1;
          end
        end

        while (remaining != '0) begin
          first = 0;
          while (!remaining[first]) begin
            first++;
          end

          // rows of the lookup
          even_row = -1;
          odd_row = -1;
          for (int index = 0; index < TEXELS; index++) begin
            if (remaining[index] && lines[index] == lines[first]) begin
              if (rows[index] % 2 == 0 && even_row < 0) begin
                even_row = rows[index];
              end
              if (rows[index] % 2 == 1 && odd_row < 0) begin
                odd_row = rows[index];
              end
            end
          end

          // texels of the lookup
          taken = '0;
          count = 0;
          for (int index = 0; index < TEXELS; index++) begin
            if (remaining[index] && lines[index] == lines[first] && count < LANES &&
                (rows[index] == even_row || rows[index] == odd_row)) begin
              taken[index] = 1'b1;
              count++;
            end
          end

          mask[bank][lookups[bank]] = taken;
          line[bank][lookups[bank]] = lines[first];
          lookups[bank]++;
          remaining = remaining & ~taken;
        end

        total += lookups[bank];
        if (lookups[bank] > most) begin
          most = lookups[bank];
        end
      end
    endfunction

    function bit conflict_free();
      return most <= 1;
    endfunction
  endclass

  // Quads in flight and what the block owes for each: slots are handed out in a ring from
  // slot 0 after a texture reset, every texel is staged once on its own bank's port with the
  // word of its line and offset, and quads complete in acceptance order, at least two cycles
  // after their last staging write.
  class tl1_reference;
    quad_t       quad [SLOTS];
    logic [15:0] staged [SLOTS];
    longint      accepted_at [SLOTS];
    longint      last_staged_at [SLOTS];
    longint      completed_at [SLOTS];
    int          head;
    int          tail;
    int          in_flight;
    longint      accepted;
    longint      completed;

    function new();
      reset();
    endfunction

    // a texture reset drops every quad in flight
    function void reset();
      head = 0;
      tail = 0;
      in_flight = 0;
      accepted = 0;
      completed = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        quad[slot] = '0;
        staged[slot] = '0;
        accepted_at[slot] = 0;
        last_staged_at[slot] = 0;
        completed_at[slot] = -1;
      end
    endfunction

    function bit busy(int slot);
      return ((slot - head + SLOTS) % SLOTS) < in_flight;
    endfunction

    function int accept(quad_t new_quad, longint cycle);
      int slot;
      if (in_flight == SLOTS) begin
        return -1;
      end
      slot = tail;
      quad[slot] = new_quad;
      staged[slot] = '0;
      accepted_at[slot] = cycle;
      last_staged_at[slot] = -1;
      tail = (tail + 1) % SLOTS;
      in_flight++;
      accepted++;
      return slot;
    endfunction

    function line_t line_of(int slot, int index);
      return texel_line(quad[slot], index);
    endfunction

    function logic [31:0] texel_of(int slot, int index);
      return line_word(texel_line(quad[slot], index), texel_offset(quad[slot], index));
    endfunction

    function bit line_in_flight(line_t line);
      int slot;
      for (int age = 0; age < in_flight; age++) begin
        slot = (head + age) % SLOTS;
        for (int index = 0; index < TEXELS; index++) begin
          if (texel_line(quad[slot], index) == line) begin
            return 1'b1;
          end
        end
      end
      return 1'b0;
    endfunction

    // one staged texel; returns what is wrong with it, or an empty string
    function string stage(int bank, int slot, int index, logic [31:0] data, longint cycle);
      line_t line;
      if (!busy(slot)) begin
        return $sformatf("bank %0d staged texel %0d for slot %0d, which holds no quad", bank, index, slot);
      end
      line = line_of(slot, index);
      if (bank_of(line) != bank) begin
        return $sformatf("texel %0d of slot %0d (line %h, bank %0d) was staged by bank %0d",
                         index, slot, line, bank_of(line), bank);
      end
      if (staged[slot][index]) begin
        return $sformatf("texel %0d of slot %0d was staged twice", index, slot);
      end
      if (data !== texel_of(slot, index)) begin
        return $sformatf("texel %0d of slot %0d (line %h offset %0d) is %h, expected %h",
                         index, slot, line, texel_offset(quad[slot], index), data, texel_of(slot, index));
      end
      staged[slot][index] = 1'b1;
      last_staged_at[slot] = cycle;
      return "";
    endfunction

    // One quad complete; returns what is wrong with it, or an empty string. A completion of
    // the oldest quad retires it even when it is early or carries the wrong tag, so that one
    // fault is reported once.
    function string complete(int slot, logic [11:0] tag, longint cycle);
      string message;
      if (in_flight == 0) begin
        return $sformatf("quad complete for slot %0d with no quad in flight", slot);
      end
      if (slot != head) begin
        return $sformatf("quad complete for slot %0d while the oldest quad is in slot %0d", slot, head);
      end
      message = "";
      if (staged[slot] != 16'hffff) begin
        message = $sformatf("quad complete for slot %0d with texels %04h not staged", slot, ~staged[slot]);
      end else if (last_staged_at[slot] > cycle - 2) begin
        message = $sformatf("quad complete for slot %0d %0d cycles after its last texel", slot, cycle - last_staged_at[slot]);
      end else if (tag !== quad[slot].tag) begin
        message = $sformatf("quad complete for slot %0d carries tag %h, expected %h", slot, tag, quad[slot].tag);
      end
      completed_at[slot] = cycle;
      head = (head + 1) % SLOTS;
      in_flight--;
      completed++;
      return message;
    endfunction
  endclass

endpackage
