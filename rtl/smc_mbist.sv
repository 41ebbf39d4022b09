// ============================================================================
// smc_mbist.sv : March C- controller for all 15 SRAMs
// ============================================================================
module smc_mbist
  import smc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  // handshake with the TAP, request in tck
  input  logic             request,
  output logic             ack,
  input  logic             datapath_idle,
  // status
  output logic             busy,
  output logic             done,
  output logic [14:0]      fail,
  // collars
  output logic             bist_en,
  output bist_port_t [7:0] llr_a,
  output bist_port_t [7:0] llr_b,
  output bist_port_t [2:0] surv,
  output bist_port_t [1:0] noise,
  output bist_port_t [1:0] cw,
  input  logic [14:0]      bist_fail
);

  // ------------------------------------------------------------------ start request
  logic request_sync;
  logic accept;

  smc_sync2 u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Four-phase handshake with the TAP. The acknowledge rises on the edge
  // that starts the run and falls once the request has. A request found
  // during a run is acknowledged and dropped, and one in test_mode waits.
  assign accept = request_sync & ~ack & ~test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (accept) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // ------------------------------------------------------------------ sequencer
  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_ENTER,
    PHASE_MARCH,
    PHASE_LEAVE
  } phase_t;

  // elements of March C-
  localparam logic [2:0] ELEMENT_W0      = 3'd0;
  localparam logic [2:0] ELEMENT_R0_W1   = 3'd1;
  localparam logic [2:0] ELEMENT_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1 = 3'd4;
  localparam logic [2:0] ELEMENT_R0      = 3'd5;

  // bist_en changes in the middle of a quiet stretch, and the stretch after
  // the last read also covers the four cycles to its compare result.
  localparam logic [3:0] GUARD_SWITCH = 4'd3;
  localparam logic [3:0] GUARD_ENTER  = 4'd7;
  localparam logic [3:0] GUARD_LEAVE  = 4'd11;

  phase_t     phase;
  logic [3:0] guard;
  logic [2:0] element;
  logic       port_b_pass;
  logic [7:0] address;
  logic       step;
  logic       two_ops;
  logic       op_last;
  logic       element_last;

  assign two_ops      = (element != ELEMENT_W0) & (element != ELEMENT_R0);
  assign op_last      = ~two_ops | step;
  assign element_last = (address == 8'hFF) & op_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase   <= PHASE_IDLE;
      guard   <= '0;
      element     <= ELEMENT_W0;
      port_b_pass <= 1'b0;
      address     <= '0;
      step        <= 1'b0;
      busy        <= 1'b0;
      done    <= 1'b0;
      fail    <= '0;
      bist_en <= 1'b0;
    end else if (test_mode) begin
      phase   <= PHASE_IDLE;
      busy    <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      if (busy) begin
        fail <= fail | bist_fail;
      end
      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            busy  <= 1'b1;
            done  <= 1'b0;
            fail  <= '0;
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (datapath_idle) begin
            guard <= '0;
            phase <= PHASE_ENTER;
          end
        end
        PHASE_ENTER: begin
          guard <= guard + 4'd1;
          if (guard == GUARD_SWITCH) begin
            bist_en <= 1'b1;
          end
          if (guard == GUARD_ENTER) begin
            element     <= ELEMENT_W0;
            port_b_pass <= 1'b0;
            address     <= '0;
            step        <= 1'b0;
            phase       <= PHASE_MARCH;
          end
        end
        PHASE_MARCH: begin
          step <= ~op_last;
          if (op_last) begin
            address <= address + 8'd1;
          end
          if (element_last) begin
            element <= element + 3'd1;
            if (element == ELEMENT_R0) begin
              element     <= ELEMENT_W0;
              port_b_pass <= 1'b1;
              if (port_b_pass) begin
                guard <= '0;
                phase <= PHASE_LEAVE;
              end
            end
          end
        end
        default: begin
          guard <= guard + 4'd1;
          if (guard == GUARD_SWITCH) begin
            bist_en <= 1'b0;
          end
          if (guard == GUARD_LEAVE) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------ collar controls
  logic       descending;
  logic [7:0] op_address;
  logic       op_write;
  logic       op_data;
  logic       in_march;

  assign descending = (element == ELEMENT_DOWN_R0) || (element == ELEMENT_DOWN_R1);
  assign op_address = descending ? ~address : address;
  assign op_write   = (element == ELEMENT_W0) || (two_ops && step);
  assign in_march   = phase == PHASE_MARCH;

  // written bit on a write, expected bit on a read
  always_comb begin
    case (element)
      ELEMENT_R0_W1,
      ELEMENT_DOWN_R0: op_data = step;
      ELEMENT_R1_W0,
      ELEMENT_DOWN_R1: op_data = ~step;
      default:         op_data = 1'b0;
    endcase
  end

  // The second pass repeats March C- on the two-port banks alone, writing
  // through port A and reading through port B, so that port B's decoder and
  // read path see both data values. The survivor banks hold 64 words, so
  // they take part only while the address is below 64, which descending
  // elements reach last.
  logic       men_a;
  logic       men_llr_a;
  logic       men_b;
  logic       men_surv;
  logic       wen_q;
  logic [7:0] addr_q;
  logic       data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_a     <= 1'b0;
      men_llr_a <= 1'b0;
      men_b     <= 1'b0;
      men_surv  <= 1'b0;
      wen_q     <= 1'b0;
      addr_q   <= '0;
      data_q   <= 1'b0;
    end else if (test_mode) begin
      men_a     <= 1'b0;
      men_llr_a <= 1'b0;
      men_b     <= 1'b0;
      men_surv  <= 1'b0;
    end else begin
      men_a     <= in_march & ~port_b_pass;
      men_llr_a <= in_march & (~port_b_pass | op_write);
      men_b     <= in_march & port_b_pass & ~op_write;
      men_surv  <= in_march & ~port_b_pass & (op_address[7:6] == 2'b00);
      wen_q    <= op_write;
      addr_q   <= op_address;
      data_q   <= op_data;
    end
  end

  bist_port_t port_a;
  bist_port_t port_llr_a;
  bist_port_t port_b;
  bist_port_t port_surv;

  assign port_a.men      = men_a;
  assign port_a.wen      = wen_q;
  assign port_a.addr     = addr_q;
  assign port_a.data     = data_q;
  assign port_a.check    = men_a & ~wen_q;
  assign port_llr_a.men   = men_llr_a;
  assign port_llr_a.wen   = wen_q;
  assign port_llr_a.addr  = addr_q;
  assign port_llr_a.data  = data_q;
  assign port_llr_a.check = men_llr_a & ~wen_q;
  assign port_b.men      = men_b;
  assign port_b.wen      = 1'b0;
  assign port_b.addr     = addr_q;
  assign port_b.data     = data_q;
  assign port_b.check    = men_b;
  assign port_surv.men   = men_surv;
  assign port_surv.wen   = wen_q;
  assign port_surv.addr  = addr_q;
  assign port_surv.data  = data_q;
  assign port_surv.check = men_surv & ~wen_q;

  assign llr_a = {8{port_llr_a}};
  assign llr_b = {8{port_b}};
  assign surv  = {3{port_surv}};
  assign noise = {2{port_a}};
  assign cw    = {2{port_a}};

  // ------------------------------------------------------------------ assertions
  logic any_men;

  assign any_men = men_a | men_llr_a | men_b | men_surv;

  // The TAP takes the fail bits with done as one step, so they must hold
  // from the step that sets done until the next start.
  a_fail_still : assert property (
    @(posedge clk) disable iff (!rst_n)
      ($past(done) && done) |-> (fail == $past(fail))
  );

  // bist_en moves only while busy, and busy clears with the reset.
  a_bist_en_quiet : assert property (
    @(posedge clk) disable iff (!busy || test_mode)
      (bist_en != $past(bist_en)) |-> (!any_men && !$past(any_men) && datapath_idle)
  );

endmodule
