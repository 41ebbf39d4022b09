// ============================================================================
// smc_vit_output.sv : bit reorder buffer and block hand-over to RS
// ============================================================================
module smc_vit_output
  import smc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  // accepted descriptors
  input  logic       push,
  input  block_t     push_blk,
  output logic       queue_full,
  // buffer space for tracebacks
  input  logic       reserve,
  input  logic [6:0] reserve_count,
  output logic [8:0] fill,
  output logic [7:0] base,
  // traceback bits
  input  logic       write_en,
  input  logic [7:0] write_addr,
  input  logic       write_bit,
  input  logic       commit,
  // to the RS decoder
  output logic       rs_valid,
  input  logic       rs_ready,
  output block_t     rs_blk,
  output logic       bit_valid,
  input  logic       bit_ready,
  output logic       bit_data,
  output logic       bit_last,
  output logic       busy
);

  // ------------------------------------------------------------------ descriptor queue
  // Entry 0 is the head, so the RS decoder sees a register.
  block_t     entry [2];
  logic [1:0] count;
  logic       pop;
  logic       rs_fire;
  logic       bit_fire;

  assign rs_fire  = rs_valid & rs_ready;
  assign bit_fire = bit_valid & bit_ready;
  assign rs_blk   = entry[0];
  assign pop      = (rs_fire & entry[0].dropped) | (bit_fire & bit_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
      count    <= '0;
    end else begin
      if (pop) begin
        entry[0] <= (push && count == 2'd1) ? push_blk : entry[1];
      end else if (push && count == 2'd0) begin
        entry[0] <= push_blk;
      end
      if (push && count == 2'd1 && !pop) begin
        entry[1] <= push_blk;
      end
      count <= count + 2'(push) - 2'(pop);
    end
  end

  assign queue_full = count[1];
  assign busy       = |count;

  // ------------------------------------------------------------------ reorder buffer
  // Tracebacks write bits in falling step order, so a segment becomes
  // readable only at its commit, when its lowest step is written. Only one
  // traceback runs at a time, so the reservation pointer then holds the
  // segment's end.
  logic [255:0] store;
  logic [8:0]   reserve_ptr;
  logic [8:0]   commit_ptr;
  logic [8:0]   read_ptr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= '0;
    end else if (write_en) begin
      store[write_addr] <= write_bit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_ptr <= '0;
      commit_ptr  <= '0;
    end else begin
      if (reserve) begin
        reserve_ptr <= reserve_ptr + 9'(reserve_count);
      end
      if (commit) begin
        commit_ptr <= reserve_ptr;
      end
    end
  end

  assign fill = reserve_ptr - read_ptr;
  assign base = reserve_ptr[7:0];

  // ------------------------------------------------------------------ hand-over sequence
  logic        head_sent;
  logic [12:0] bits_left;
  logic        load_bit;

  assign load_bit = head_sent & (bits_left != 13'd0) & (read_ptr != commit_ptr) & ~bit_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rs_valid  <= 1'b0;
      head_sent <= 1'b0;
      bits_left <= '0;
    end else begin
      if (rs_fire) begin
        rs_valid <= 1'b0;
      end else if (busy & ~head_sent & ~rs_valid) begin
        rs_valid <= 1'b1;
      end
      if (pop) begin
        head_sent <= 1'b0;
      end else if (rs_fire) begin
        head_sent <= 1'b1;
      end
      if (rs_fire) begin
        bits_left <= entry[0].n;
      end else if (load_bit) begin
        bits_left <= bits_left - 13'd1;
      end
    end
  end

  // A bit is loaded only into an empty output register, so transfers are
  // at least two cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr  <= '0;
      bit_valid <= 1'b0;
      bit_data  <= 1'b0;
      bit_last  <= 1'b0;
    end else if (load_bit) begin
      read_ptr  <= read_ptr + 9'd1;
      bit_valid <= 1'b1;
      bit_data  <= store[read_ptr[7:0]];
      bit_last  <= (bits_left == 13'd1);
    end else if (bit_fire) begin
      bit_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ assertions
  bits_two_cycles_apart : assert property (
    @(posedge clk)
    bit_fire |=> !bit_fire
  );

  write_inside_reservation : assert property (
    @(posedge clk)
    write_en |-> 9'(8'(write_addr - commit_ptr[7:0])) < 9'(reserve_ptr - commit_ptr)
  );

  queue_never_overflows : assert property (
    @(posedge clk)
    push |-> !queue_full || pop
  );

endmodule
