// Revision B's new logic in one engine as the patch writes it: the level
// rule's two modules, joined by rule_high. The ECO's netlist is proved equal to it.
module vdec_eco_reference (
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

  logic rule_high;

  vdec_engine_level_book u_level_book (
    .phase_dc                 (phase_dc),
    .dc_first                 (dc_first),
    .phase_level              (phase_level),
    .dc_limited_high          (dc_limited_high),
    .rule_high                (rule_high),
    .codeword_dc              (codeword_dc),
    .codeword_first           (codeword_first),
    .codeword_dc_limited_high (codeword_dc_limited_high)
  );

  vdec_engine_level_rule u_level_rule (
    .level_rule    (level_rule_held),
    .phase_level   (phase_level),
    .level_limited (level_limited),
    .bit_pointer   (bit_pointer),
    .window        (window),
    .loop_pointer  (loop_pointer),
    .loop_length   (loop_length),
    .loop_offset   (loop_offset),
    .loop_limited  (loop_limited),
    .rule_high     (rule_high),
    .pointer_next  (pointer_next),
    .length        (length),
    .offset        (offset),
    .limited_next  (limited_next)
  );

endmodule
