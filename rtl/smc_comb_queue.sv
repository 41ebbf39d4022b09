// ============================================================================
// smc_comb_queue.sv : block descriptor queue with dropped-frame markers
// ============================================================================
module smc_comb_queue
  import smc_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  // writer
  input  logic          push,
  input  queued_block_t push_block,
  input  logic          mark_dropped,
  output logic          pending,
  // decoder
  input  logic          reader_idle,
  output logic          blk_valid,
  input  logic          blk_ready,
  output block_t        blk,
  output logic          take_block
);

  // Every block holds at least 31 of the 2,048 buffer words until the
  // decoder takes it, so at most 66 complete blocks wait and the entries
  // never run out. Dropped frames take no entry. They are counted in front
  // of the block that follows them, or in the tail count when no block
  // follows yet.
  localparam int DEPTH = 66;

  // ------------------------------------------------------------------ entries
  queued_block_t entry_block   [DEPTH];
  logic [7:0]    entry_markers [DEPTH];
  logic [6:0]    write_index;
  logic [6:0]    read_index;
  logic [6:0]    entries;
  logic [7:0]    tail_markers;
  logic [7:0]    head_markers;
  logic          push_queued;

  // ------------------------------------------------------------------ output selection
  // The descriptor register is open whenever it is empty and the reader is
  // idle. With nothing queued it follows the writer's settings, so a block
  // pushed then is offered in the next cycle and push drives only blk_valid.
  logic          taken;
  logic          open_slot;
  logic          load;
  logic          load_entry;
  logic          load_marker;
  logic          direct;
  logic          from_tail;
  logic          head_marked;
  logic          new_head;
  logic [6:0]    next_index;
  logic [7:0]    tail_after_load;
  logic [7:0]    tail_next;
  queued_block_t next_block;

  assign taken           = blk_valid && blk_ready;
  assign take_block      = taken && !blk.dropped;
  assign head_marked     = (head_markers != 8'd0);
  assign open_slot       = !blk_valid && reader_idle;
  assign load            = open_slot && ((entries != 7'd0) || (tail_markers != 8'd0));
  assign load_entry      = load && (entries != 7'd0) && !head_marked;
  assign load_marker     = load && !load_entry;
  assign direct          = open_slot && !load;
  assign from_tail       = load_marker && (entries == 7'd0);
  assign tail_after_load = tail_markers - 8'(from_tail);
  assign next_block      = load_entry ? entry_block[read_index] : push_block;
  assign new_head        = push_queued && ((entries == 7'd0) || ((entries == 7'd1) && load_entry));
  assign next_index      = (read_index == 7'(DEPTH - 1)) ? 7'd0 : read_index + 7'd1;

  always_comb begin
    if (push_queued) begin
      tail_next = 8'(mark_dropped);
    end else if (mark_dropped && (tail_after_load != 8'hff)) begin
      tail_next = tail_after_load + 8'd1;
    end else begin
      tail_next = tail_after_load;
    end
  end

  // A block that is not offered at once is written one cycle after its
  // push, so the wide write enable starts at a register. The settings and
  // the error flag hold until the next frame's first symbol. The marker
  // count of the head entry is kept in its own register, so the load
  // decision does not wait for the read of the entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_block[i]   <= '0;
        entry_markers[i] <= '0;
      end
      write_index  <= '0;
      read_index   <= '0;
      entries      <= '0;
      tail_markers <= '0;
      head_markers <= '0;
      push_queued  <= 1'b0;
    end else begin
      push_queued <= push && !direct;
      if (push_queued) begin
        entry_block[write_index]   <= push_block;
        entry_markers[write_index] <= tail_after_load;
        write_index                <= (write_index == 7'(DEPTH - 1)) ? 7'd0 : write_index + 7'd1;
      end
      if (new_head) begin
        head_markers <= tail_after_load;
      end else if (load_entry) begin
        head_markers <= entry_markers[next_index];
      end else if (load_marker && !from_tail) begin
        head_markers <= head_markers - 8'd1;
      end
      if (load_entry) begin
        read_index <= next_index;
      end
      entries      <= entries + 7'(push_queued) - 7'(load_entry);
      tail_markers <= tail_next;
    end
  end

  // ------------------------------------------------------------------ descriptor register
  block_t marker_block;
  block_t offered_block;

  always_comb begin
    marker_block         = '0;
    marker_block.dropped = 1'b1;
    marker_block.error   = 1'b1;
  end

  always_comb begin
    offered_block           = '0;
    offered_block.k7        = next_block.k7;
    offered_block.n         = {1'b0, next_block.n_m1} + 13'd1;
    offered_block.bytes     = next_block.bytes;
    offered_block.codewords = next_block.codewords;
    offered_block.k_last    = next_block.k_last;
    offered_block.error     = next_block.error;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk       <= '0;
    end else begin
      if (load || (direct && push)) begin
        blk_valid <= 1'b1;
      end else if (taken) begin
        blk_valid <= 1'b0;
      end
      if (load_marker) begin
        blk <= marker_block;
      end else if (open_slot) begin
        blk <= offered_block;
      end
    end
  end

  assign pending = (entries != 7'd0) || push_queued || (tail_markers != 8'd0) || blk_valid;

  // ------------------------------------------------------------------ assertions
  logic checking;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  entries_bound: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(push_queued && (entries == 7'(DEPTH)) && !load_entry));

  push_apart: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(push && push_queued));

  markers_kept: assert property (@(posedge clk)
    (rst_n !== 1'b1) || (checking !== 1'b1) || !(mark_dropped && !push_queued && (tail_after_load == 8'hff)));

endmodule
