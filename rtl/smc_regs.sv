// ============================================================================
// smc_regs.sv : AXI4-Lite register file with shadow copy and status mirror
// ============================================================================
module smc_regs
  import smc_pkg::*;
#(
  parameter int FINGERS = 12
) (
  input  logic            clk_axi,
  input  logic            rst_axi_n,
  input  logic            clk_core,
  input  logic            rst_core_n,
  // AXI4-Lite slave
  input  logic            axi_awvalid,
  output logic            axi_awready,
  input  logic [11:0]     axi_awaddr,
  input  logic            axi_wvalid,
  output logic            axi_wready,
  input  logic [31:0]     axi_wdata,
  input  logic [3:0]      axi_wstrb,
  output logic            axi_bvalid,
  input  logic            axi_bready,
  output logic [1:0]      axi_bresp,
  input  logic            axi_arvalid,
  output logic            axi_arready,
  input  logic [11:0]     axi_araddr,
  output logic            axi_rvalid,
  input  logic            axi_rready,
  output logic [31:0]     axi_rdata,
  output logic [1:0]      axi_rresp,
  output logic            irq,
  // configuration
  output frame_cfg_t      shadow_cfg,
  output finger_t [15:0]  shadow_fingers0,
  output finger_t [15:0]  shadow_fingers1,
  output logic            enable,
  output logic            commit_pending,
  output logic            commit_taken,
  // core events
  input  logic            ev_accept,
  input  logic            ev_cfg_load,
  input  logic            ev_start_ignored,
  input  logic            ev_beat_dropped,
  input  logic            ev_ks_underrun,
  input  logic            ev_dropped,
  input  logic            ev_frame_done,
  input  logic            ev_frame_error,
  input  logic [2:0]      ev_corrected,
  input  logic            ev_failed,
  // core status
  input  logic            rx_busy,
  input  logic            dec_busy,
  input  logic            mbist_busy,
  input  logic            mbist_done,
  input  logic [14:0]     mbist_fail,
  input  logic [5:0]      floor0,
  input  logic [5:0]      floor1
);

  // ------------------------------------------------------------------ register map
  // word addresses, byte address bits 11:2
  localparam logic [9:0] WORD_ID           = 10'h000;
  localparam logic [9:0] WORD_CTRL         = 10'h001;
  localparam logic [9:0] WORD_COMMAND      = 10'h002;
  localparam logic [9:0] WORD_STATUS       = 10'h003;
  localparam logic [9:0] WORD_IRQ_STATUS   = 10'h004;
  localparam logic [9:0] WORD_IRQ_ENABLE   = 10'h005;
  localparam logic [9:0] WORD_MBIST_RESULT = 10'h006;
  localparam logic [9:0] WORD_COUNT_FIRST  = 10'h008;
  localparam logic [9:0] WORD_COUNT_LAST   = 10'h00E;
  localparam logic [9:0] WORD_FORMAT       = 10'h010;
  localparam logic [9:0] WORD_BLOCK        = 10'h011;
  localparam logic [9:0] WORD_SEED         = 10'h012;
  localparam logic [9:0] WORD_RAKE         = 10'h013;
  localparam logic [9:0] WORD_NOISE        = 10'h014;
  localparam logic [9:0] WORD_CODE         = 10'h015;
  localparam logic [4:0] FINGER_PAGE       = 5'b00010;

  localparam logic [31:0] ID_VALUE         = 32'h534D_4331;
  localparam logic [11:0] BLOCK_N_M1_RESET = 12'd61;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int COUNTERS = 7;

  function automatic logic [31:0] finger_word(input finger_t finger);
    return {10'd0, finger.weight_q, 2'd0, finger.weight_i, 2'd0, finger.delay};
  endfunction

  // ------------------------------------------------------------------ shadow words
  logic [31:0] format_word;
  logic [31:0] block_word;
  logic [31:0] seed_word;
  logic [31:0] rake_word;
  logic [31:0] noise_word;
  logic [31:0] code_word;

  assign format_word = {8'd0, shadow_cfg.secure_mask, 5'd0, shadow_cfg.repeats_m1,
                        3'd0, shadow_cfg.k7, 2'd0, shadow_cfg.sym_code};
  assign block_word  = {20'd0, shadow_cfg.n_m1};
  assign seed_word   = {17'd0, shadow_cfg.seed};
  assign rake_word   = {28'd0, shadow_cfg.z_shift};
  assign noise_word  = {3'd0, shadow_cfg.scale_shift, 2'd0, shadow_cfg.floor_init,
                        4'd0, shadow_cfg.bin_shift, shadow_cfg.pctl};
  assign code_word   = {2'd0, shadow_cfg.k_last, 4'd0, shadow_cfg.codewords,
                        7'd0, shadow_cfg.bytes};

  // ------------------------------------------------------------------ write channel
  typedef enum logic [1:0] {
    WRITE_COLLECT,
    WRITE_DONE,
    WRITE_RESPOND
  } write_phase_t;

  write_phase_t write_phase;
  logic         address_full;
  logic         data_full;
  logic [9:0]   write_word;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         aw_handshake;
  logic         w_handshake;
  logic         b_handshake;
  logic         write_fire;

  assign aw_handshake = axi_awvalid & axi_awready;
  assign w_handshake  = axi_wvalid & axi_wready;
  assign b_handshake  = axi_bvalid & axi_bready;
  assign write_fire   = (write_phase == WRITE_COLLECT) & address_full & data_full;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_awready  <= 1'b0;
      address_full <= 1'b0;
      write_word   <= '0;
    end else if (aw_handshake) begin
      axi_awready  <= 1'b0;
      address_full <= 1'b1;
      write_word   <= axi_awaddr[11:2];
    end else if (b_handshake) begin
      axi_awready  <= 1'b1;
      address_full <= 1'b0;
    end else if (!address_full) begin
      axi_awready  <= 1'b1;
    end
  end

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_wready   <= 1'b0;
      data_full    <= 1'b0;
      write_data   <= '0;
      write_strobe <= '0;
    end else if (w_handshake) begin
      axi_wready   <= 1'b0;
      data_full    <= 1'b1;
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end else if (b_handshake) begin
      axi_wready   <= 1'b1;
      data_full    <= 1'b0;
    end else if (!data_full) begin
      axi_wready   <= 1'b1;
    end
  end

  // write decode
  logic       write_mapped;
  logic       write_read_only;
  logic       write_shadow;
  logic       write_finger;
  logic       shadow_locked;
  logic       write_error;
  logic       write_ok;
  logic [3:0] finger_index;
  logic       finger_chain;

  assign write_finger = write_word[9:5] == FINGER_PAGE;
  assign finger_chain = write_word[4];
  assign finger_index = write_word[3:0];

  always_comb begin
    write_mapped    = 1'b1;
    write_read_only = 1'b0;
    write_shadow    = 1'b0;
    if (write_finger) begin
      write_shadow = 1'b1;
    end else begin
      case (write_word)
        WORD_CTRL,
        WORD_COMMAND,
        WORD_IRQ_STATUS,
        WORD_IRQ_ENABLE: begin
        end
        WORD_ID,
        WORD_STATUS,
        WORD_MBIST_RESULT: begin
          write_read_only = 1'b1;
        end
        WORD_FORMAT,
        WORD_BLOCK,
        WORD_SEED,
        WORD_RAKE,
        WORD_NOISE,
        WORD_CODE: begin
          write_shadow = 1'b1;
        end
        default: begin
          if (write_word >= WORD_COUNT_FIRST && write_word <= WORD_COUNT_LAST) begin
            write_read_only = 1'b1;
          end else begin
            write_mapped = 1'b0;
          end
        end
      endcase
    end
  end

  assign write_error = ~write_mapped | write_read_only | (write_shadow & shadow_locked);
  assign write_ok    = write_fire & ~write_error;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      write_phase <= WRITE_COLLECT;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= RESP_OKAY;
    end else begin
      case (write_phase)
        WRITE_COLLECT: begin
          if (write_fire) begin
            axi_bresp   <= write_error ? RESP_SLVERR : RESP_OKAY;
            write_phase <= WRITE_DONE;
          end
        end
        // The response waits one cycle, so that a COMMIT is already pending
        // in the commit state when its response is seen.
        WRITE_DONE: begin
          axi_bvalid  <= 1'b1;
          write_phase <= WRITE_RESPOND;
        end
        default: begin
          if (b_handshake) begin
            axi_bvalid  <= 1'b0;
            write_phase <= WRITE_COLLECT;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ shadow copy
  // fields by byte strobe
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      shadow_cfg      <= '0;
      shadow_cfg.n_m1 <= BLOCK_N_M1_RESET;
    end else if (write_ok) begin
      case (write_word)
        WORD_FORMAT: begin
          if (write_strobe[0]) begin
            shadow_cfg.sym_code <= write_data[1:0];
            shadow_cfg.k7       <= write_data[4];
          end
          if (write_strobe[1]) begin
            shadow_cfg.repeats_m1 <= write_data[10:8];
          end
          if (write_strobe[2]) begin
            shadow_cfg.secure_mask <= write_data[23:16];
          end
        end
        WORD_BLOCK: begin
          if (write_strobe[0]) begin
            shadow_cfg.n_m1[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            shadow_cfg.n_m1[11:8] <= write_data[11:8];
          end
        end
        WORD_SEED: begin
          if (write_strobe[0]) begin
            shadow_cfg.seed[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            shadow_cfg.seed[14:8] <= write_data[14:8];
          end
        end
        WORD_RAKE: begin
          if (write_strobe[0]) begin
            shadow_cfg.z_shift <= write_data[3:0];
          end
        end
        WORD_NOISE: begin
          if (write_strobe[0]) begin
            shadow_cfg.pctl <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            shadow_cfg.bin_shift <= write_data[11:8];
          end
          if (write_strobe[2]) begin
            shadow_cfg.floor_init <= write_data[21:16];
          end
          if (write_strobe[3]) begin
            shadow_cfg.scale_shift <= write_data[28:24];
          end
        end
        WORD_CODE: begin
          if (write_strobe[0]) begin
            shadow_cfg.bytes[7:0] <= write_data[7:0];
          end
          if (write_strobe[1]) begin
            shadow_cfg.bytes[8] <= write_data[8];
          end
          if (write_strobe[2]) begin
            shadow_cfg.codewords <= write_data[19:16];
          end
          if (write_strobe[3]) begin
            shadow_cfg.k_last <= write_data[29:24];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // finger tables, entries from FINGERS up are not built
  finger_t finger_table0 [FINGERS];
  finger_t finger_table1 [FINGERS];

  for (genvar f = 0; f < 16; f++) begin : g_finger
    if (f < FINGERS) begin : g_built
      logic write_entry0;
      logic write_entry1;

      assign write_entry0 = write_ok & write_finger & ~finger_chain & (finger_index == f);
      assign write_entry1 = write_ok & write_finger & finger_chain & (finger_index == f);

      always_ff @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
          finger_table0[f] <= '0;
        end else if (write_entry0) begin
          if (write_strobe[0]) begin
            finger_table0[f].delay <= write_data[5:0];
          end
          if (write_strobe[1]) begin
            finger_table0[f].weight_i <= write_data[13:8];
          end
          if (write_strobe[2]) begin
            finger_table0[f].weight_q <= write_data[21:16];
          end
        end
      end

      always_ff @(posedge clk_axi or negedge rst_axi_n) begin
        if (!rst_axi_n) begin
          finger_table1[f] <= '0;
        end else if (write_entry1) begin
          if (write_strobe[0]) begin
            finger_table1[f].delay <= write_data[5:0];
          end
          if (write_strobe[1]) begin
            finger_table1[f].weight_i <= write_data[13:8];
          end
          if (write_strobe[2]) begin
            finger_table1[f].weight_q <= write_data[21:16];
          end
        end
      end

      assign shadow_fingers0[f] = finger_table0[f];
      assign shadow_fingers1[f] = finger_table1[f];
    end else begin : g_absent
      assign shadow_fingers0[f] = '0;
      assign shadow_fingers1[f] = '0;
    end
  end

  // Byte address bits 1:0 and data bits 15 and 31:30 select nothing.
  logic unused_bits;

  assign unused_bits = ^{axi_awaddr[1:0], axi_araddr[1:0], write_data[31:30], write_data[15]};

  // ------------------------------------------------------------------ control and commands
  logic       write_command;
  logic       write_irq_status;
  logic [2:0] command_bits;
  logic       commit_request;
  logic       cancel_request;
  logic       clear_request;
  logic       axi_phase;
  logic [4:0] irq_enable;

  assign write_command    = write_ok & (write_word == WORD_COMMAND);
  assign write_irq_status = write_ok & (write_word == WORD_IRQ_STATUS);
  assign command_bits     = write_data[2:0] & {3{write_strobe[0]}};

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      enable     <= 1'b0;
      irq_enable <= '0;
    end else if (write_ok && write_strobe[0]) begin
      if (write_word == WORD_CTRL) begin
        enable <= write_data[0];
      end
      if (write_word == WORD_IRQ_ENABLE) begin
        irq_enable <= write_data[4:0];
      end
    end
  end

  // A request is high for the clk_axi cycle after its write, and the core
  // takes it in the first clk_core cycle of that clk_axi cycle. A write of
  // COMMIT and CANCEL together acts as COMMIT.
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      commit_request <= 1'b0;
      cancel_request <= 1'b0;
      clear_request  <= 1'b0;
    end else begin
      commit_request <= write_command & command_bits[0];
      cancel_request <= write_command & command_bits[1] & ~command_bits[0];
      clear_request  <= write_command & command_bits[2];
    end
  end

  // clk_axi phase toggle
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  // ------------------------------------------------------------------ commit state
  logic first_half;
  logic clear_go;
  logic core_held;

  smc_regs_commit u_commit (
    .clk_core       (clk_core),
    .rst_axi_n      (rst_axi_n),
    .rst_core_n     (rst_core_n),
    .axi_phase      (axi_phase),
    .commit_request (commit_request),
    .cancel_request (cancel_request),
    .clear_request  (clear_request),
    .ev_accept      (ev_accept),
    .ev_cfg_load    (ev_cfg_load),
    .first_half     (first_half),
    .clear_go       (clear_go),
    .core_held      (core_held),
    .commit_pending (commit_pending),
    .commit_taken   (commit_taken)
  );

  // ------------------------------------------------------------------ core events
  logic       start_ignored_q;
  logic       beat_dropped_q;
  logic       ks_underrun_q;
  logic       dropped_q;
  logic       frame_done_q;
  logic       frame_error_q;
  logic [2:0] corrected_q;
  logic       failed_q;
  logic       mbist_done_q;
  logic       mbist_done_rise;
  logic [4:0] irq_event;
  logic [4:0] irq_early;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      start_ignored_q <= 1'b0;
      beat_dropped_q  <= 1'b0;
      ks_underrun_q   <= 1'b0;
      dropped_q       <= 1'b0;
      frame_done_q    <= 1'b0;
      frame_error_q   <= 1'b0;
      corrected_q     <= '0;
      failed_q        <= 1'b0;
      mbist_done_q    <= 1'b0;
      mbist_done_rise <= 1'b0;
    end else begin
      start_ignored_q <= ev_start_ignored;
      beat_dropped_q  <= ev_beat_dropped;
      ks_underrun_q   <= ev_ks_underrun;
      dropped_q       <= ev_dropped;
      frame_done_q    <= ev_frame_done;
      frame_error_q   <= ev_frame_error;
      corrected_q     <= ev_corrected;
      failed_q        <= ev_failed;
      mbist_done_q    <= mbist_done;
      mbist_done_rise <= mbist_done & ~mbist_done_q;
    end
  end

  assign irq_event = {mbist_done_rise, ks_underrun_q, dropped_q, frame_error_q, frame_done_q};

  // An event of the first clk_core cycle is held for the clk_axi edge;
  // an event of the second is taken by that edge directly.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      irq_early <= '0;
    end else begin
      irq_early <= first_half ? irq_event : '0;
    end
  end

  // ------------------------------------------------------------------ counters
  logic [COUNTERS-1:0][2:0]  count_increment;
  logic [COUNTERS-1:0][31:0] core_count;

  assign count_increment[0] = {2'd0, frame_done_q};
  assign count_increment[1] = {2'd0, dropped_q};
  assign count_increment[2] = {beat_dropped_q, 2'd0};
  assign count_increment[3] = {2'd0, start_ignored_q};
  assign count_increment[4] = {2'd0, ks_underrun_q};
  assign count_increment[5] = corrected_q;
  assign count_increment[6] = {2'd0, failed_q};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    smc_regs_counter u_counter (
      .clk       (clk_core),
      .rst_n     (rst_core_n),
      .clear     (clear_go),
      .increment (count_increment[c]),
      .count     (core_count[c])
    );
  end

  // ------------------------------------------------------------------ status mirror
  logic                      mirror_pending;
  logic                      mirror_taken;
  logic                      mirror_rx_busy;
  logic                      mirror_dec_busy;
  logic                      mirror_mbist_busy;
  logic                      mirror_mbist_done;
  logic                      mirror_core_reset;
  logic [MACROS-1:0]         mirror_mbist_fail;
  logic [5:0]                mirror_floor0;
  logic [5:0]                mirror_floor1;
  logic [COUNTERS-1:0][31:0] mirror_count;

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      mirror_pending    <= 1'b0;
      mirror_taken      <= 1'b0;
      mirror_rx_busy    <= 1'b0;
      mirror_dec_busy   <= 1'b0;
      mirror_mbist_busy <= 1'b0;
      mirror_mbist_done <= 1'b0;
      mirror_core_reset <= 1'b0;
      mirror_mbist_fail <= '0;
      mirror_floor0     <= '0;
      mirror_floor1     <= '0;
      mirror_count      <= '0;
    end else begin
      mirror_pending    <= commit_pending;
      mirror_taken      <= commit_taken;
      mirror_rx_busy    <= rx_busy;
      mirror_dec_busy   <= dec_busy;
      mirror_mbist_busy <= mbist_busy;
      mirror_mbist_done <= mbist_done;
      mirror_core_reset <= core_held;
      mirror_mbist_fail <= mbist_fail;
      mirror_floor0     <= floor0;
      mirror_floor1     <= floor1;
      mirror_count      <= core_count;
    end
  end

  // A COMMIT reaches the commit state in the clk_core cycle after its write
  // and the mirror one clk_axi cycle later, before its response is given.
  assign shadow_locked = mirror_pending | mirror_taken;

  // ------------------------------------------------------------------ interrupt
  logic [4:0] irq_status;
  logic [4:0] irq_clear;

  assign irq_clear = write_irq_status ? (write_data[4:0] & {5{write_strobe[0]}}) : '0;

  // A bit set and cleared in one cycle stays set, so that no event is lost.
  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_early | irq_event;
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ------------------------------------------------------------------ read channel
  logic        read_busy;
  logic        read_fetch;
  logic [9:0]  read_word;
  logic        ar_handshake;
  logic        r_handshake;
  logic [31:0] read_value;
  logic        read_mapped;
  logic        read_finger;
  logic [3:0]  read_index;
  finger_t     read_entry;

  assign ar_handshake = axi_arvalid & axi_arready;
  assign r_handshake  = axi_rvalid & axi_rready;
  assign read_finger  = read_word[9:5] == FINGER_PAGE;
  assign read_index   = read_word[3:0];

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_arready <= 1'b0;
      read_busy   <= 1'b0;
      read_fetch  <= 1'b0;
      read_word   <= '0;
    end else if (ar_handshake) begin
      axi_arready <= 1'b0;
      read_busy   <= 1'b1;
      read_fetch  <= 1'b1;
      read_word   <= axi_araddr[11:2];
    end else begin
      read_fetch  <= 1'b0;
      if (r_handshake) begin
        axi_arready <= 1'b1;
        read_busy   <= 1'b0;
      end else if (!read_busy) begin
        axi_arready <= 1'b1;
      end
    end
  end

  always_comb begin
    read_entry = '0;
    for (int f = 0; f < FINGERS; f++) begin
      if (read_index == 4'(f)) begin
        read_entry = read_word[4] ? finger_table1[f] : finger_table0[f];
      end
    end
  end

  // counters in words 8 to 14, padded to eight entries
  logic [7:0][31:0] count_table;

  assign count_table = {32'd0, mirror_count};

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    if (read_finger) begin
      read_value = finger_word(read_entry);
    end else begin
      case (read_word)
        WORD_ID:           read_value = ID_VALUE;
        WORD_CTRL:         read_value = {31'd0, enable};
        WORD_COMMAND:      read_value = '0;
        WORD_STATUS:       read_value = {10'd0, mirror_floor1, 2'd0, mirror_floor0,
                                         mirror_core_reset, |mirror_mbist_fail,
                                         mirror_mbist_done, mirror_mbist_busy,
                                         mirror_dec_busy, mirror_rx_busy,
                                         mirror_taken, mirror_pending};
        WORD_IRQ_STATUS:   read_value = {27'd0, irq_status};
        WORD_IRQ_ENABLE:   read_value = {27'd0, irq_enable};
        WORD_MBIST_RESULT: read_value = {17'd0, mirror_mbist_fail};
        WORD_FORMAT:       read_value = format_word;
        WORD_BLOCK:        read_value = block_word;
        WORD_SEED:         read_value = seed_word;
        WORD_RAKE:         read_value = rake_word;
        WORD_NOISE:        read_value = noise_word;
        WORD_CODE:         read_value = code_word;
        default: begin
          if (read_word >= WORD_COUNT_FIRST && read_word <= WORD_COUNT_LAST) begin
            read_value = count_table[read_word[2:0]];
          end else begin
            read_mapped = 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_axi or negedge rst_axi_n) begin
    if (!rst_axi_n) begin
      axi_rvalid <= 1'b0;
      axi_rdata  <= '0;
      axi_rresp  <= RESP_OKAY;
    end else if (read_fetch) begin
      axi_rvalid <= 1'b1;
      axi_rdata  <= read_value;
      axi_rresp  <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end else if (r_handshake) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
