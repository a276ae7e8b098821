// Filter end of the staging ports: one staging buffer per slot, read after the quad completes
module tl1_filter_model
  import tl1_bench_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [7:0]    stage_valid,
  input  logic [47:0]   stage_slot,
  input  logic [127:0]  stage_index,
  input  logic [31:0]   stage_mask,
  input  logic [1023:0] stage_texel,
  input  logic          done_valid,
  input  logic [5:0]    done_slot,
  output logic          read_valid,
  output logic [5:0]    read_slot,
  output logic [511:0]  read_data,
  output logic [15:0]   read_missing
);

  timeunit 1ns;
  timeprecision 1fs;

  // The filter reads a completed slot at most seven cycles after quad complete, and a new
  // quad in that slot may be staged from the cycle after (Syros-TL1 interface, Filter
  // staging). A read in cycle c sees the staging writes of cycles before c, and a staging
  // write in the cycle of the last allowed read fails.
  localparam int LATEST_READ = 7;

  // share of reads made as late as allowed, changed by the test
  int          latest_percent = 50;

  logic [511:0] buffer [64];
  logic [15:0]  present [64];
  bit           awaiting [64];
  longint       completed_at [64];
  int           read_queue [$];
  longint       read_cycle [$];
  longint       last_read;
  longint       cycle;
  longint       reads;
  int           errors;

  tl1_random    random;

  initial begin
    longint unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random = new(seed * 5 + 7);
    last_read = 0;
    cycle = 0;
    reads = 0;
    errors = 0;
    read_valid = 1'b0;
    read_slot = '0;
    read_data = '0;
    read_missing = '0;
    for (int slot = 0; slot < 64; slot++) begin
      buffer[slot] = '0;
      present[slot] = '0;
      awaiting[slot] = 1'b0;
      completed_at[slot] = -LATEST_READ;
    end
  end

  function void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t filter: %s", $realtime, message);
    end
  endfunction

  always @(posedge clk) begin
    int slot;
    int index;
    int delay;

    cycle++;
    read_valid <= 1'b0;

    if (!rst_n) begin
      read_queue.delete();
      read_cycle.delete();
      for (int entry = 0; entry < 64; entry++) begin
        present[entry] = '0;
        awaiting[entry] = 1'b0;
        completed_at[entry] = -LATEST_READ;
      end
    end else begin
      // read a completed slot
      if (read_cycle.size() != 0 && read_cycle[0] == cycle) begin
        slot = read_queue.pop_front();
        void'(read_cycle.pop_front());
        read_valid <= 1'b1;
        read_slot <= 6'(slot);
        read_data <= buffer[slot];
        read_missing <= ~present[slot];
        present[slot] = '0;
        awaiting[slot] = 1'b0;
        reads++;
      end

      // staging writes
      for (int bank = 0; bank < 8; bank++) begin
        if (stage_valid[bank]) begin
          slot = int'(stage_slot[6*bank +: 6]);
          for (int lane = 0; lane < 4; lane++) begin
            if (stage_mask[4*bank + lane]) begin
              index = int'(stage_index[16*bank + 4*lane +: 4]);
              if (cycle <= completed_at[slot] + LATEST_READ) begin
                fail($sformatf("bank %0d staged texel %0d into slot %0d %0d cycles after the slot's last quad completed",
                               bank, index, slot, cycle - completed_at[slot]));
              end else if (awaiting[slot]) begin
                fail($sformatf("bank %0d staged texel %0d into slot %0d before the filter read its last quad",
                               bank, index, slot));
              end else begin
                buffer[slot][32*index +: 32] = stage_texel[128*bank + 32*lane +: 32];
                present[slot][index] = 1'b1;
              end
            end
          end
        end
      end

      // schedule the read of a completed slot, one read per cycle
      if (done_valid) begin
        slot = int'(done_slot);
        if (awaiting[slot]) begin
          fail($sformatf("slot %0d completed again before the filter read it", slot));
        end
        awaiting[slot] = 1'b1;
        completed_at[slot] = cycle;
        if (random.chance(latest_percent)) begin
          delay = LATEST_READ;
        end else begin
          delay = random.range(1, LATEST_READ);
        end
        if (cycle + delay <= last_read) begin
          delay = int'(last_read - cycle) + 1;
        end
        last_read = cycle + delay;
        read_queue.push_back(slot);
        read_cycle.push_back(cycle + delay);
      end
    end
  end

endmodule
