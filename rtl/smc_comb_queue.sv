// ============================================================================
// smc_comb_queue.sv : block descriptor queue with dropped-frame markers
// ============================================================================
module smc_comb_queue
  import smc_pkg::*;
(
  input  logic   clk,
  input  logic   rst_n,
  // writer
  input  logic   reserve,
  input  logic   release_slot,
  input  logic   push,
  input  block_t push_block,
  input  logic   mark_dropped,
  output logic   full,
  output logic   pending,
  // decoder
  input  logic   reader_idle,
  output logic   blk_valid,
  input  logic   blk_ready,
  output block_t blk,
  output logic   take_block
);

  // A slot is held from a frame's first symbol until the decoder takes its
  // descriptor, so a frame that is accepted always finds room when it ends.
  // Dropped frames take no slot. They are counted in front of the block that
  // follows them, or in the tail count when no block follows yet.

  // ------------------------------------------------------------------ slots
  logic [2:0] slots;
  logic       taken;

  assign taken      = blk_valid && blk_ready;
  assign take_block = taken && !blk.dropped;
  assign full       = (slots == 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots <= '0;
    end else begin
      slots <= slots + 3'(reserve) - 3'(release_slot) - 3'(take_block);
    end
  end

  // ------------------------------------------------------------------ entries
  block_t     entry_block   [4];
  logic [7:0] entry_markers [4];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] entries;
  logic [7:0] tail_markers;

  // ------------------------------------------------------------------ output selection
  logic       load;
  logic       load_entry;
  logic       load_marker;
  logic       from_tail;
  logic       head_marked;
  logic [7:0] tail_after_load;
  logic [7:0] tail_next;

  assign head_marked     = (entry_markers[read_index] != 8'd0);
  assign load            = !blk_valid && reader_idle && ((entries != 3'd0) || (tail_markers != 8'd0));
  assign load_entry      = load && (entries != 3'd0) && !head_marked;
  assign load_marker     = load && !load_entry;
  assign from_tail       = load_marker && (entries == 3'd0);
  assign tail_after_load = tail_markers - 8'(from_tail);

  always_comb begin
    if (push) begin
      tail_next = 8'(mark_dropped);
    end else if (mark_dropped && (tail_after_load != 8'hff)) begin
      tail_next = tail_after_load + 8'd1;
    end else begin
      tail_next = tail_after_load;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        entry_block[i]   <= '0;
        entry_markers[i] <= '0;
      end
      write_index  <= '0;
      read_index   <= '0;
      entries      <= '0;
      tail_markers <= '0;
    end else begin
      if (push) begin
        entry_block[write_index]   <= push_block;
        entry_markers[write_index] <= tail_after_load;
        write_index                <= write_index + 2'd1;
      end
      if (load_marker && !from_tail) begin
        entry_markers[read_index] <= entry_markers[read_index] - 8'd1;
      end
      if (load_entry) begin
        read_index <= read_index + 2'd1;
      end
      entries      <= entries + 3'(push) - 3'(load_entry);
      tail_markers <= tail_next;
    end
  end

  // ------------------------------------------------------------------ descriptor register
  block_t marker_block;

  always_comb begin
    marker_block         = '0;
    marker_block.dropped = 1'b1;
    marker_block.error   = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk       <= '0;
    end else begin
      if (load) begin
        blk_valid <= 1'b1;
      end else if (taken) begin
        blk_valid <= 1'b0;
      end
      if (load_entry) begin
        blk <= entry_block[read_index];
      end else if (load_marker) begin
        blk <= marker_block;
      end
    end
  end

  assign pending = (slots != 3'd0) || (tail_markers != 8'd0) || blk_valid;

  // ------------------------------------------------------------------ assertions
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  slots_bound: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || ((slots <= 3'd4) && !(reserve && full)));

  entries_bound: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(push && (entries == 3'd4) && !load_entry));

  markers_kept: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(mark_dropped && !push && (tail_after_load == 8'hff)));

endmodule
