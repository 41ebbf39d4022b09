// ============================================================================
// smc_rs.sv : RS(63,55) decoder and byte output
// ============================================================================
module smc_rs
  import smc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // from the Viterbi decoder
  input  logic             rs_valid,
  output logic             rs_ready,
  input  block_t           rs_blk,
  input  logic             bit_valid,
  output logic             bit_ready,
  input  logic             bit_data,
  input  logic             bit_last,
  // byte port
  output logic             byte_valid,
  input  logic             byte_ready,
  output logic [7:0]       byte_data,
  output logic             byte_last,
  output logic             byte_error,
  // events and status
  output logic             ev_frame_done,
  output logic             ev_frame_error,
  output logic [2:0]       ev_corrected,
  output logic             ev_failed,
  output logic             busy,
  // codeword buffer collars
  input  logic             bist_en,
  input  bist_port_t [1:0] bist,
  output logic [1:0]       bist_fail
);

  // ------------------------------------------------------------------ intake
  logic            write_enable;
  logic            write_buffer;
  logic [5:0]      write_address;
  logic [5:0]      write_symbol;
  logic            word_valid;
  logic            word_ready;
  logic            word_dropped;
  logic            word_last;
  logic            word_buffer;
  logic [5:0]      word_info;
  logic [8:0]      word_bytes;
  logic            word_error;
  logic [7:0][5:0] word_syndrome;
  logic            input_busy;

  smc_rs_input u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_blk        (rs_blk),
    .bit_valid     (bit_valid),
    .bit_ready     (bit_ready),
    .bit_data      (bit_data),
    .bit_last      (bit_last),
    .write_enable  (write_enable),
    .write_buffer  (write_buffer),
    .write_address (write_address),
    .write_symbol  (write_symbol),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_dropped  (word_dropped),
    .word_last     (word_last),
    .word_buffer   (word_buffer),
    .word_info     (word_info),
    .word_bytes    (word_bytes),
    .word_error    (word_error),
    .word_syndrome (word_syndrome),
    .busy          (input_busy)
  );

  // ------------------------------------------------------------------ decoder
  logic            result_valid;
  logic            result_ready;
  logic            result_dropped;
  logic            result_last;
  logic            result_buffer;
  logic [5:0]      result_info;
  logic [8:0]      result_bytes;
  logic            result_error;
  logic            result_failed;
  logic [3:0]      slot_valid;
  logic [3:0][5:0] slot_index;
  logic [3:0][5:0] slot_value;
  logic            decoder_busy;

  smc_rs_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n),
    .word_valid     (word_valid),
    .word_ready     (word_ready),
    .word_dropped   (word_dropped),
    .word_last      (word_last),
    .word_buffer    (word_buffer),
    .word_info      (word_info),
    .word_bytes     (word_bytes),
    .word_error     (word_error),
    .word_syndrome  (word_syndrome),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_dropped (result_dropped),
    .result_last    (result_last),
    .result_buffer  (result_buffer),
    .result_info    (result_info),
    .result_bytes   (result_bytes),
    .result_error   (result_error),
    .result_failed  (result_failed),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_value     (slot_value),
    .ev_corrected   (ev_corrected),
    .ev_failed      (ev_failed),
    .busy           (decoder_busy)
  );

  // ------------------------------------------------------------------ byte output
  logic            read_enable;
  logic            read_buffer;
  logic [5:0]      read_address;
  logic [1:0][5:0] read_data;
  logic            output_busy;

  smc_rs_output u_output (
    .clk            (clk),
    .rst_n          (rst_n),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_dropped (result_dropped),
    .result_last    (result_last),
    .result_buffer  (result_buffer),
    .result_info    (result_info),
    .result_bytes   (result_bytes),
    .result_error   (result_error),
    .result_failed  (result_failed),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_value     (slot_value),
    .read_enable    (read_enable),
    .read_buffer    (read_buffer),
    .read_address   (read_address),
    .read_data      (read_data),
    .byte_valid     (byte_valid),
    .byte_ready     (byte_ready),
    .byte_data      (byte_data),
    .byte_last      (byte_last),
    .byte_error     (byte_error),
    .ev_frame_done  (ev_frame_done),
    .ev_frame_error (ev_frame_error),
    .busy           (output_busy)
  );

  assign busy = input_busy | decoder_busy | output_busy;

  // ------------------------------------------------------------------ codeword buffers
  // The intake writes one buffer while the decoder reads the other. A
  // codeword is handed over only with the decoder idle, so a buffer never
  // sees a write and a read in one cycle.
  logic [1:0][15:0] buffer_dout;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       buffer_write;
    logic       buffer_read;
    logic [7:0] buffer_address;

    assign buffer_write   = write_enable & (write_buffer == 1'(b));
    assign buffer_read    = read_enable & (read_buffer == 1'(b));
    assign buffer_address = {2'b00, buffer_write ? write_address : read_address};

    smc_sram_1p #(
      .ADDR_BITS (8),
      .DATA_BITS (16)
    ) u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .men        (buffer_write | buffer_read),
      .wen        (buffer_write),
      .addr       (buffer_address),
      .din        ({10'd0, write_symbol}),
      .dout       (buffer_dout[b]),
      .bist_en    (bist_en),
      .bist_men   (bist[b].men),
      .bist_wen   (bist[b].wen),
      .bist_addr  (bist[b].addr),
      .bist_data  (bist[b].data),
      .bist_check (bist[b].check),
      .bist_fail  (bist_fail[b])
    );

    assign read_data[b] = buffer_dout[b][5:0];

    a_port_conflict : assert property (@(posedge clk) !(buffer_write === 1'b1 && buffer_read === 1'b1));
  end

  // upper buffer bits, written as zero and used only by the collar
  logic unused_dout;

  assign unused_dout = ^{buffer_dout[1][15:6], buffer_dout[0][15:6]};

endmodule
