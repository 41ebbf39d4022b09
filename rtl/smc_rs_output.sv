// ============================================================================
// smc_rs_output.sv : RS codeword read-out, correction and byte port
// ============================================================================
module smc_rs_output (
  input  logic            clk,
  input  logic            rst_n,
  // decoded codeword
  input  logic            result_valid,
  output logic            result_ready,
  input  logic            result_dropped,
  input  logic            result_last,
  input  logic            result_buffer,
  input  logic [5:0]      result_info,
  input  logic [8:0]      result_bytes,
  input  logic            result_error,
  input  logic            result_failed,
  input  logic [3:0]      slot_valid,
  input  logic [3:0][5:0] slot_index,
  input  logic [3:0][5:0] slot_value,
  // codeword buffer read port
  output logic            read_enable,
  output logic            read_buffer,
  output logic [5:0]      read_address,
  input  logic [1:0][5:0] read_data,
  // byte port
  output logic            byte_valid,
  input  logic            byte_ready,
  output logic [7:0]      byte_data,
  output logic            byte_last,
  output logic            byte_error,
  // events and status
  output logic            ev_frame_done,
  output logic            ev_frame_error,
  output logic            busy
);

  localparam int READ_LATENCY = 3;

  typedef enum logic [1:0] {
    IDLE,
    READ,
    PAD,
    DROP
  } state_t;

  state_t state;

  // ------------------------------------------------------------------ packer signals
  logic [12:0] accumulator;
  logic [3:0]  count;
  logic [8:0]  bytes_done;
  logic        frame_failed;
  logic        byte_room;
  logic        symbol_present;
  logic [5:0]  symbol_head;
  logic        discard;
  logic        emit;
  logic        source_valid;
  logic [5:0]  source_symbol;
  logic        take;
  logic        keep;
  logic        pop_symbol;
  logic        frame_complete;

  assign discard        = (bytes_done == result_bytes);
  assign emit           = ((state == READ) | (state == PAD)) & (count >= 4'd8) & ~discard & byte_room;
  assign source_valid   = ((state == READ) & symbol_present) | (state == PAD);
  assign source_symbol  = (state == READ) ? symbol_head : 6'd0;
  assign take           = source_valid & (discard | (count <= 4'd7) | emit);
  assign keep           = take & ~discard;
  assign pop_symbol     = take & (state == READ);
  assign frame_complete = (state == PAD) & discard;

  // ------------------------------------------------------------------ read issue
  // One credit per symbol in flight or waiting, so that read data always
  // finds a free symbol entry three cycles after its request. A codeword
  // ends only when no whole byte is left in the packer. The error flag of a
  // frame's last byte then never depends on when byte_ready was high.
  logic [5:0] issued;
  logic [2:0] credit;
  logic       issue;
  logic       drained;

  assign issue        = (state == READ) & (issued != result_info) & (credit != 3'd4);
  assign drained      = (issued == result_info) & (credit == 3'd0) & (discard | (count <= 4'd7));
  assign read_enable  = issue;
  assign read_buffer  = result_buffer;
  assign read_address = issued;

  // correction value of the symbol being requested
  logic [5:0] correction;

  always_comb begin
    correction = '0;
    for (int s = 0; s < 4; s++) begin
      if (slot_valid[s] & (slot_index[s] == issued) & ~result_failed) begin
        correction = correction | slot_value[s];
      end
    end
  end

  // ------------------------------------------------------------------ sequence
  assign result_ready = ((state == READ) & drained & ~result_last)
                      | frame_complete
                      | ((state == DROP) & byte_room);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state  <= IDLE;
      issued <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (result_valid) begin
            state  <= result_dropped ? DROP : READ;
            issued <= '0;
          end
        end

        READ: begin
          if (issue) begin
            issued <= issued + 6'd1;
          end

          if (drained) begin
            state <= result_last ? PAD : IDLE;
          end
        end

        PAD: begin
          if (frame_complete) begin
            state <= IDLE;
          end
        end

        default: begin
          if (byte_room) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ read pipeline
  logic [READ_LATENCY-1:0]      pipe_valid;
  logic [READ_LATENCY-1:0][5:0] pipe_correction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_valid      <= '0;
      pipe_correction <= '0;
    end else begin
      pipe_valid      <= {pipe_valid[READ_LATENCY-2:0], issue};
      pipe_correction <= {pipe_correction[READ_LATENCY-2:0], correction};
    end
  end

  // ------------------------------------------------------------------ symbol queue
  logic [3:0][5:0] symbols;
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;

  assign symbol_present = (write_pointer != read_pointer);
  assign symbol_head    = symbols[read_pointer[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols       <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      credit        <= '0;
    end else begin
      if (pipe_valid[READ_LATENCY-1]) begin
        symbols[write_pointer[1:0]] <= read_data[result_buffer] ^ pipe_correction[READ_LATENCY-1];
        write_pointer               <= write_pointer + 3'd1;
      end

      if (pop_symbol) begin
        read_pointer <= read_pointer + 3'd1;
      end

      credit <= credit + {2'd0, issue} - {2'd0, pop_symbol};
    end
  end

  // ------------------------------------------------------------------ packer
  // The accumulator holds count bits, right aligned, and gives its top eight
  // as the next byte. The last codeword is followed by zero symbols until the
  // frame has its bytes, and symbols past the last byte are dropped.
  logic [7:0] packed_byte;
  logic       packed_last;

  assign packed_byte = 8'(accumulator >> (count - 4'd8));
  assign packed_last = (bytes_done + 9'd1 == result_bytes);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accumulator  <= '0;
      count        <= '0;
      bytes_done   <= '0;
      frame_failed <= 1'b0;
    end else if (frame_complete | ((state == DROP) & byte_room)) begin
      accumulator  <= '0;
      count        <= '0;
      bytes_done   <= '0;
      frame_failed <= 1'b0;
    end else begin
      if ((state == IDLE) & result_valid) begin
        frame_failed <= frame_failed | (result_failed & ~result_dropped);
      end

      if (keep) begin
        accumulator <= {accumulator[6:0], source_symbol};
      end

      count <= count - (emit ? 4'd8 : 4'd0) + (keep ? 4'd6 : 4'd0);

      if (emit) begin
        bytes_done <= bytes_done + 9'd1;
      end
    end
  end

  // ------------------------------------------------------------------ byte queue
  logic       push;
  logic [9:0] push_entry;

  assign push       = emit | ((state == DROP) & byte_room);
  assign push_entry = emit ? {packed_byte, packed_last, packed_last & (frame_failed | result_error)}
                           : {8'h00, 1'b1, 1'b1};

  logic [1:0][9:0] entries;
  logic [1:0]      entry_count;
  logic            entry_write;
  logic            entry_read;
  logic            load;
  logic            pop_byte;

  assign byte_room = (entry_count != 2'd2);
  assign load      = byte_ready | ~byte_valid;
  assign pop_byte  = load & (entry_count != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries     <= '0;
      entry_count <= '0;
      entry_write <= 1'b0;
      entry_read  <= 1'b0;
    end else begin
      if (push) begin
        entries[entry_write] <= push_entry;
        entry_write          <= ~entry_write;
      end

      if (pop_byte) begin
        entry_read <= ~entry_read;
      end

      entry_count <= entry_count + {1'b0, push} - {1'b0, pop_byte};
    end
  end

  // ------------------------------------------------------------------ byte port
  // byte_ready reaches these enables through one gate, so a byte is taken in
  // the cycle that ready is seen and holds while ready is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_valid <= 1'b0;
      byte_data  <= '0;
      byte_last  <= 1'b0;
      byte_error <= 1'b0;
    end else begin
      if (load) begin
        byte_valid <= (entry_count != 2'd0);
      end

      if (pop_byte) begin
        byte_data  <= entries[entry_read][9:2];
        byte_last  <= entries[entry_read][1];
        byte_error <= entries[entry_read][0];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_frame_done  <= 1'b0;
      ev_frame_error <= 1'b0;
    end else begin
      ev_frame_done  <= byte_valid & byte_ready & byte_last;
      ev_frame_error <= byte_valid & byte_ready & byte_last & byte_error;
    end
  end

  assign busy = (state != IDLE) | (entry_count != 2'd0) | byte_valid;

endmodule
