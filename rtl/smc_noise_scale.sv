// ============================================================================
// smc_noise_scale.sv : reciprocal of the floor and LLR scaling
// ============================================================================
module smc_noise_scale (
  input  logic               clk,
  input  logic               rst_n,
  // symbol metrics
  input  logic               symbol_valid,
  input  logic signed [19:0] symbol_sys,
  input  logic signed [18:0] symbol_par,
  input  logic               symbol_first,
  input  logic               symbol_last,
  input  logic               symbol_ks_err,
  // scale
  input  logic [5:0]         floor_bin,
  input  logic [5:0]         floor_init,
  input  logic [4:0]         scale_shift,
  output logic               lookup,
  // scaled LLRs
  output logic               llr_valid,
  output logic signed [3:0]  llr_sys,
  output logic signed [3:0]  llr_par,
  output logic               llr_first,
  output logic               llr_last,
  output logic               llr_ks_err,
  output logic               busy
);

  // Symbols are at least 4 cycles apart, so every register below is loaded
  // once per symbol and holds for the cycles that its symbol needs. One 20x6
  // multiplier takes the four partial products of a symbol in turn: the
  // systematic metric by the low and high halves of the reciprocal, then the
  // parity metric.

  // ------------------------------------------------------------------ phases
  logic [8:1] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= {phase[7:1], symbol_valid};
    end
  end

  assign lookup = phase[2];
  assign busy   = |phase;

  // ------------------------------------------------------------------ held metrics
  logic signed [19:0] held_sys;
  logic signed [18:0] held_par;
  logic               held_first;
  logic               held_last;
  logic               held_ks_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_sys    <= '0;
      held_par    <= '0;
      held_first  <= 1'b0;
      held_last   <= 1'b0;
      held_ks_err <= 1'b0;
    end else if (symbol_valid) begin
      held_sys    <= symbol_sys;
      held_par    <= symbol_par;
      held_first  <= symbol_first;
      held_last   <= symbol_last;
      held_ks_err <= symbol_ks_err;
    end
  end

  // ------------------------------------------------------------------ reciprocal
  // RECIP[b] = min(4095, floor(4096 / (b + 1)))
  logic [5:0]  lookup_bin;
  logic [11:0] recip_table;
  logic [11:0] recip;
  logic [4:0]  shift;
  logic [4:0]  shift_par;

  assign lookup_bin = held_first ? floor_init : floor_bin;

  always_comb begin
    case (lookup_bin)
      6'd0:    recip_table = 12'd4095;
      6'd1:    recip_table = 12'd2048;
      6'd2:    recip_table = 12'd1365;
      6'd3:    recip_table = 12'd1024;
      6'd4:    recip_table = 12'd819;
      6'd5:    recip_table = 12'd682;
      6'd6:    recip_table = 12'd585;
      6'd7:    recip_table = 12'd512;
      6'd8:    recip_table = 12'd455;
      6'd9:    recip_table = 12'd409;
      6'd10:   recip_table = 12'd372;
      6'd11:   recip_table = 12'd341;
      6'd12:   recip_table = 12'd315;
      6'd13:   recip_table = 12'd292;
      6'd14:   recip_table = 12'd273;
      6'd15:   recip_table = 12'd256;
      6'd16:   recip_table = 12'd240;
      6'd17:   recip_table = 12'd227;
      6'd18:   recip_table = 12'd215;
      6'd19:   recip_table = 12'd204;
      6'd20:   recip_table = 12'd195;
      6'd21:   recip_table = 12'd186;
      6'd22:   recip_table = 12'd178;
      6'd23:   recip_table = 12'd170;
      6'd24:   recip_table = 12'd163;
      6'd25:   recip_table = 12'd157;
      6'd26:   recip_table = 12'd151;
      6'd27:   recip_table = 12'd146;
      6'd28:   recip_table = 12'd141;
      6'd29:   recip_table = 12'd136;
      6'd30:   recip_table = 12'd132;
      6'd31:   recip_table = 12'd128;
      6'd32:   recip_table = 12'd124;
      6'd33:   recip_table = 12'd120;
      6'd34:   recip_table = 12'd117;
      6'd35:   recip_table = 12'd113;
      6'd36:   recip_table = 12'd110;
      6'd37:   recip_table = 12'd107;
      6'd38:   recip_table = 12'd105;
      6'd39:   recip_table = 12'd102;
      6'd40:   recip_table = 12'd99;
      6'd41:   recip_table = 12'd97;
      6'd42:   recip_table = 12'd95;
      6'd43:   recip_table = 12'd93;
      6'd44:   recip_table = 12'd91;
      6'd45:   recip_table = 12'd89;
      6'd46:   recip_table = 12'd87;
      6'd47:   recip_table = 12'd85;
      6'd48:   recip_table = 12'd83;
      6'd49:   recip_table = 12'd81;
      6'd50:   recip_table = 12'd80;
      6'd51:   recip_table = 12'd78;
      6'd52:   recip_table = 12'd77;
      6'd53:   recip_table = 12'd75;
      6'd54:   recip_table = 12'd74;
      6'd55:   recip_table = 12'd73;
      6'd56:   recip_table = 12'd71;
      6'd57:   recip_table = 12'd70;
      6'd58:   recip_table = 12'd69;
      6'd59:   recip_table = 12'd68;
      6'd60:   recip_table = 12'd67;
      6'd61:   recip_table = 12'd66;
      6'd62:   recip_table = 12'd65;
      default: recip_table = 12'd64;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip     <= '0;
      shift     <= '0;
      shift_par <= '0;
    end else begin
      if (lookup) begin
        recip <= recip_table;
        shift <= scale_shift;
      end
      if (phase[6]) begin
        shift_par <= shift;
      end
    end
  end

  // ------------------------------------------------------------------ multiply
  logic signed [19:0] operand;
  logic [5:0]         digit;
  logic signed [6:0]  digit_value;
  logic signed [25:0] partial_next;
  logic signed [25:0] partial;
  logic signed [25:0] partial_low;
  logic signed [31:0] product;

  assign digit        = (phase[3] || phase[5]) ? recip[5:0] : recip[11:6];
  assign digit_value  = {1'b0, digit};
  assign partial_next = operand * digit_value;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand     <= '0;
      partial     <= '0;
      partial_low <= '0;
      product     <= '0;
    end else begin
      if (phase[2]) begin
        operand <= held_sys;
      end else if (phase[4]) begin
        operand <= 20'(held_par);
      end
      if (phase[3] || phase[4] || phase[5] || phase[6]) begin
        partial <= partial_next;
      end
      if (phase[4] || phase[6]) begin
        partial_low <= partial;
      end
      if (phase[5] || phase[7]) begin
        product <= (32'(partial) <<< 6) + 32'(partial_low);
      end
    end
  end

  // ------------------------------------------------------------------ shift and clamp
  logic [4:0]         clamp_shift;
  logic signed [31:0] shifted;
  logic               above;
  logic               below;
  logic signed [3:0]  clamped;

  assign clamp_shift = phase[8] ? shift_par : shift;
  assign shifted     = product >>> clamp_shift;
  assign above       = !shifted[31] && (|shifted[30:3]);
  assign below       = shifted[31] && !((&shifted[30:3]) && (|shifted[2:0]));

  always_comb begin
    if (above) begin
      clamped = 4'sd7;
    end else if (below) begin
      clamped = -4'sd7;
    end else begin
      clamped = shifted[3:0];
    end
  end

  // ------------------------------------------------------------------ outputs
  logic signed [3:0] sys_hold;
  logic              out_first;
  logic              out_last;
  logic              out_ks_err;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sys_hold   <= '0;
      out_first  <= 1'b0;
      out_last   <= 1'b0;
      out_ks_err <= 1'b0;
      llr_valid  <= 1'b0;
      llr_sys    <= '0;
      llr_par    <= '0;
      llr_first  <= 1'b0;
      llr_last   <= 1'b0;
      llr_ks_err <= 1'b0;
    end else begin
      if (phase[4]) begin
        out_first  <= held_first;
        out_last   <= held_last;
        out_ks_err <= held_ks_err;
      end
      if (phase[6]) begin
        sys_hold <= clamped;
      end
      llr_valid <= phase[8];
      if (phase[8]) begin
        llr_sys    <= sys_hold;
        llr_par    <= clamped;
        llr_first  <= out_first;
        llr_last   <= out_last;
        llr_ks_err <= out_ks_err;
      end
    end
  end

endmodule
