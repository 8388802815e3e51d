// Revision B's new logic in one engine, as the ECO copies it between nets of
// revision A. It computes what vdec_engine_level_book and
// vdec_engine_level_rule compute (eco/synth_eco.tcl proves it against
// vdec_eco_reference), but the last gate on each loop net is placed by hand.
// Synthesis does not know that the loop's outputs and the phase decodes
// arrive late while the registers arrive early, and its own mapping put two
// and three gates behind them.
module vdec_eco_engine (
  input  logic        phase_dc,
  input  logic        dc_first,
  input  logic        phase_level,
  input  logic        dc_limited_high,
  input  logic        level_rule_held,
  input  logic [3:0]  level_limited,
  input  logic [6:0]  bit_pointer,
  input  logic [31:0] window,
  input  logic [6:0]  loop_pointer,
  input  logic [2:0]  loop_length,
  input  logic [3:2]  loop_offset,
  input  logic [3:0]  loop_limited,
  output logic        codeword_dc,
  output logic        codeword_first,
  output logic        codeword_dc_limited_high,
  output logic [6:0]  pointer_next,
  output logic [2:0]  length,
  output logic [3:2]  offset,
  output logic [3:0]  limited_next
);

  logic       rule_high;
  logic       use_e8;
  logic       e8_rice;
  logic       e8_short;
  logic [3:0] e8_value;
  logic [6:0] e8_pointer;

  // Early terms, from registers and the window
  assign rule_high  = level_rule_held && (level_limited[3] || &level_limited[2:0]);
  assign use_e8     = phase_level && rule_high;
  assign e8_rice    = use_e8 && window[31];
  assign e8_short   = use_e8 && (window[31] || window[30]);
  assign e8_pointer = bit_pointer + 7'd4;

  always_comb begin
    if (window[31]) begin
      e8_value = {2'b00, window[30:29]};
    end else if (window[29:26] >= 4'd11) begin
      e8_value = 4'd15;
    end else begin
      e8_value = window[29:26] + 4'd4;
    end
  end

  // Codebook inputs of the loop, one gate after the phase decodes
  sky130_fd_sc_hd__a21o_1 u_dc (
    .A1 (phase_level), .A2 (rule_high), .B1 (phase_dc), .X (codeword_dc)
  );
  sky130_fd_sc_hd__a21boi_1 u_first (
    .A1 (phase_level), .A2 (rule_high), .B1_N (dc_first), .Y (codeword_first)
  );
  sky130_fd_sc_hd__a21o_1 u_dc_limited (
    .A1 (phase_level), .A2 (rule_high), .B1 (dc_limited_high), .X (codeword_dc_limited_high)
  );

  // Corrections, one gate after the loop's outputs
  for (genvar bit_index = 0; bit_index < 7; bit_index++) begin : g_pointer
    sky130_fd_sc_hd__mux2_1 u_pointer (
      .A0 (loop_pointer[bit_index]), .A1 (e8_pointer[bit_index]), .S (e8_rice), .X (pointer_next[bit_index])
    );
  end

  sky130_fd_sc_hd__and2b_1 u_length_2 (
    .A_N (e8_rice), .B (loop_length[2]), .X (length[2])
  );
  for (genvar bit_index = 0; bit_index < 2; bit_index++) begin : g_length
    sky130_fd_sc_hd__or2_1 u_length (
      .A (loop_length[bit_index]), .B (e8_rice), .X (length[bit_index])
    );
  end

  sky130_fd_sc_hd__mux2_1 u_offset_3 (
    .A0 (loop_offset[3]), .A1 (window[31]), .S (use_e8), .X (offset[3])
  );
  sky130_fd_sc_hd__a21o_1 u_offset_2 (
    .A1 (use_e8), .A2 (loop_offset[3]), .B1 (loop_offset[2]), .X (offset[2])
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_limited
    sky130_fd_sc_hd__mux2_1 u_limited (
      .A0 (loop_limited[bit_index]), .A1 (e8_value[bit_index]), .S (e8_short), .X (limited_next[bit_index])
    );
  end

endmodule
