// QARMA-64 index cipher (r = 5, sigma2), unrolled into its 12 S-box layers and pipelined in four
// register stages of three layers each; it takes one encryption a cycle. Every stage ends on a key
// addition, so the key select mux and tweak schedule of the next stage run beside its first layers.
// The key select travels with the data, and hold freezes every stage. The key select comes in
// KEY_SEL_COPIES copies, each selecting its own slice of the key, and every stage keeps its copies.
// With SLOTTED set, inputs come only every other cycle and hold covers the cycle after the
// odd cycle it rises in, so the data registers need no hold (see below).
module llc_cipher #(
  parameter int TAG_WIDTH = 64,
  parameter int KEY_SEL_COPIES = 1,
  parameter bit SLOTTED = 1'b0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hold,
  input  logic                 in_valid,
  input  logic [63:0]          in_text,
  input  logic [63:0]          in_tweak,
  input  logic [KEY_SEL_COPIES-1:0] in_key_sel,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [127:0]         key_cur,
  input  logic [127:0]         key_next,
  output logic                 out_valid,
  output logic [63:0]          out_text,
  output logic [TAG_WIDTH-1:0] out_tag,
  // the tag that out_tag holds after the next edge, for decisions taken a cycle ahead
  output logic [TAG_WIDTH-1:0] out_tag_next
);

  import cipher_pkg::*;

  localparam int KEY_SLICE = 128 / KEY_SEL_COPIES;

  // stage registers
  logic                 stage1_valid;
  logic [63:0]          stage1_state;
  logic [63:0]          stage1_tweak;
  logic [KEY_SEL_COPIES-1:0] stage1_key_sel;
  logic [TAG_WIDTH-1:0] stage1_tag;

  logic                 stage2_valid;
  logic [63:0]          stage2_state;
  logic [63:0]          stage2_tweak;
  logic [KEY_SEL_COPIES-1:0] stage2_key_sel;
  logic [TAG_WIDTH-1:0] stage2_tag;

  logic                 stage3_valid;
  logic [63:0]          stage3_state;
  logic [63:0]          stage3_tweak;
  logic [KEY_SEL_COPIES-1:0] stage3_key_sel;
  logic [TAG_WIDTH-1:0] stage3_tag;

  logic                 stage4_valid;
  logic [63:0]          stage4_state;
  logic [TAG_WIDTH-1:0] stage4_tag;

  // key of one stage, each slice by its own copy of the select
  function automatic logic [127:0] select_key(input logic [KEY_SEL_COPIES-1:0] key_sel, input logic [127:0] current,
                                              input logic [127:0] next);
    logic [127:0] key;
    for (int copy = 0; copy < KEY_SEL_COPIES; copy++)
      key[KEY_SLICE * copy +: KEY_SLICE] = key_sel[copy] ? next[KEY_SLICE * copy +: KEY_SLICE]
                                                         : current[KEY_SLICE * copy +: KEY_SLICE];
    return key;
  endfunction

  // a 64-bit value in the place of k0, selected by the copies of the low key half
  function automatic logic [63:0] select_low(input logic [KEY_SEL_COPIES-1:0] key_sel, input logic [63:0] current,
                                             input logic [63:0] next);
    logic [63:0] value;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      value[bit_index] = key_sel[bit_index / KEY_SLICE] ? next[bit_index] : current[bit_index];
    return value;
  endfunction

  // stage 1: whitening, forward rounds 0 to 2, tweakey of round 3
  logic [63:0]  whiten_1;
  logic [63:0]  k0_1;
  logic [63:0]  tweak_1;
  logic [63:0]  tweak_2;
  logic [63:0]  tweak_3;
  logic [63:0]  forward0_in;
  logic [63:0]  forward0_out;
  logic [63:0]  forward1_in;
  logic [63:0]  forward1_out;
  logic [63:0]  forward2_in;
  logic [63:0]  forward2_out;
  logic [63:0]  forward3_keyed;

  assign k0_1 = select_low(in_key_sel, key_cur[63:0], key_next[63:0]);
  // w0 ^ k0 of both keys, selected after the XOR: the keys are static, so the select is the
  // only late input of the whitening
  assign whiten_1 = select_low(in_key_sel, key_cur[127:64] ^ key_cur[63:0], key_next[127:64] ^ key_next[63:0]);

  assign tweak_1 = tweak_next(in_tweak);
  assign tweak_2 = tweak_next(tweak_1);
  assign tweak_3 = tweak_next(tweak_2);

  // round 0 has no tau and M, and c0 is zero
  assign forward0_in = (in_text ^ in_tweak) ^ whiten_1;

  cipher_sub u_sub_forward0 (
    .state_in  (forward0_in),
    .state_out (forward0_out)
  );

  // M is linear: the round tweakey goes through tau and M beside the state.
  assign forward1_in = mix_columns(shuffle(forward0_out), mix_columns(shuffle(k0_1 ^ tweak_1 ^ ROUND_CONSTANT_1), 64'd0));

  cipher_sub u_sub_forward1 (
    .state_in  (forward1_in),
    .state_out (forward1_out)
  );

  assign forward2_in = mix_columns(shuffle(forward1_out), mix_columns(shuffle(k0_1 ^ tweak_2 ^ ROUND_CONSTANT_2), 64'd0));

  cipher_sub u_sub_forward2 (
    .state_in  (forward2_in),
    .state_out (forward2_out)
  );

  assign forward3_keyed = forward2_out ^ (k0_1 ^ tweak_3 ^ ROUND_CONSTANT_3);

  // stage 2: forward rounds 3 and 4, central forward round, reflector
  logic [127:0] key_2;
  logic [63:0]  k0_2;
  logic [63:0]  w1_2;
  logic [63:0]  tweak_4;
  logic [63:0]  tweak_5;
  logic [63:0]  forward3_in;
  logic [63:0]  forward3_out;
  logic [63:0]  forward4_in;
  logic [63:0]  forward4_out;
  logic [63:0]  forward5_in;
  logic [63:0]  forward5_out;
  logic [63:0]  reflect_out;

  assign key_2 = select_key(stage1_key_sel, key_cur, key_next);
  assign k0_2 = key_2[63:0];
  assign w1_2 = whitening_key_1(key_2[127:64]);

  assign tweak_4 = tweak_next(stage1_tweak);
  assign tweak_5 = tweak_next(tweak_4);

  assign forward3_in = mix_columns(shuffle(stage1_state), 64'd0);

  cipher_sub u_sub_forward3 (
    .state_in  (forward3_in),
    .state_out (forward3_out)
  );

  assign forward4_in = mix_columns(shuffle(forward3_out), mix_columns(shuffle(k0_2 ^ tweak_4 ^ ROUND_CONSTANT_4), 64'd0));

  cipher_sub u_sub_forward4 (
    .state_in  (forward4_in),
    .state_out (forward4_out)
  );

  // central forward round with w1
  assign forward5_in = mix_columns(shuffle(forward4_out), mix_columns(shuffle(w1_2 ^ tweak_5), 64'd0));

  cipher_sub u_sub_forward5 (
    .state_in  (forward5_in),
    .state_out (forward5_out)
  );

  // reflector: tau, Q, k1 (equal to k0 for encryption), tau inverse
  assign reflect_out = unshuffle(mix_columns(shuffle(forward5_out), k0_2));

  // stage 3: central backward round, backward rounds 4 and 3
  logic [127:0] key_3;
  logic [63:0]  w0_3;
  logic [63:0]  k0_3;
  logic [63:0]  tweak_back_4;
  logic [63:0]  tweak_back_3;
  logic [63:0]  backward5_sub;
  logic [63:0]  backward5_out;
  logic [63:0]  backward4_sub;
  logic [63:0]  backward4_out;
  logic [63:0]  backward3_sub;
  logic [63:0]  backward3_out;

  assign key_3 = select_key(stage2_key_sel, key_cur, key_next);
  assign w0_3 = key_3[127:64];
  assign k0_3 = key_3[63:0];

  assign tweak_back_4 = tweak_previous(stage2_tweak);
  assign tweak_back_3 = tweak_previous(tweak_back_4);

  // central backward round with w0
  cipher_sub_inv u_sub_backward5 (
    .state_in  (stage2_state),
    .state_out (backward5_sub)
  );

  assign backward5_out = unshuffle(mix_columns(backward5_sub, shuffle(w0_3 ^ stage2_tweak)));

  cipher_sub_inv u_sub_backward4 (
    .state_in  (backward5_out),
    .state_out (backward4_sub)
  );

  assign backward4_out = unshuffle(mix_columns(backward4_sub, shuffle(k0_3 ^ ALPHA ^ tweak_back_4 ^ ROUND_CONSTANT_4)));

  cipher_sub_inv u_sub_backward3 (
    .state_in  (backward4_out),
    .state_out (backward3_sub)
  );

  assign backward3_out = unshuffle(mix_columns(backward3_sub, shuffle(k0_3 ^ ALPHA ^ tweak_back_3 ^ ROUND_CONSTANT_3)));

  // stage 4: backward rounds 2 to 0, whitening
  logic [127:0] key_4;
  logic [63:0]  k0_4;
  logic [63:0]  w1_4;
  logic [63:0]  tweak_back_2;
  logic [63:0]  tweak_back_1;
  logic [63:0]  tweak_back_0;
  logic [63:0]  backward2_sub;
  logic [63:0]  backward2_out;
  logic [63:0]  backward1_sub;
  logic [63:0]  backward1_out;
  logic [63:0]  backward0_sub;
  logic [63:0]  backward0_out;

  assign key_4 = select_key(stage3_key_sel, key_cur, key_next);
  assign k0_4 = key_4[63:0];
  assign w1_4 = whitening_key_1(key_4[127:64]);

  assign tweak_back_2 = tweak_previous(stage3_tweak);
  assign tweak_back_1 = tweak_previous(tweak_back_2);
  assign tweak_back_0 = tweak_previous(tweak_back_1);

  cipher_sub_inv u_sub_backward2 (
    .state_in  (stage3_state),
    .state_out (backward2_sub)
  );

  assign backward2_out = unshuffle(mix_columns(backward2_sub, shuffle(k0_4 ^ ALPHA ^ tweak_back_2 ^ ROUND_CONSTANT_2)));

  cipher_sub_inv u_sub_backward1 (
    .state_in  (backward2_out),
    .state_out (backward1_sub)
  );

  assign backward1_out = unshuffle(mix_columns(backward1_sub, shuffle(k0_4 ^ ALPHA ^ tweak_back_1 ^ ROUND_CONSTANT_1)));

  cipher_sub_inv u_sub_backward0 (
    .state_in  (backward1_out),
    .state_out (backward0_sub)
  );

  // round 0 has no M and tau, c0 is zero; w1 whitening joins the same XOR
  assign backward0_out = backward0_sub ^ (k0_4 ^ ALPHA ^ tweak_back_0 ^ w1_4);

  // valid bits; hold freezes every stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else if (!hold) begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
    end
  end

  // Data registers load only with a valid input, so each stage can sit behind a clock gate.
  // They have no reset: out_text and out_tag are read only with out_valid.
  // SLOTTED: an input enters only in a cycle where stages 1 and 3 hold nothing valid, and they
  // stay empty through a hold. A stage whose input stage is valid under hold therefore loads a
  // copy into an empty stage, which the valid bits ignore, and stage 1 may load every cycle.
  // Only the valid bits see hold, and the entry decision stays off the data registers.
  logic load1;
  logic load2;
  logic load3;
  logic load4;

  assign load1 = SLOTTED ? 1'b1 : in_valid && !hold;
  assign load2 = SLOTTED ? stage1_valid : stage1_valid && !hold;
  assign load3 = SLOTTED ? stage2_valid : stage2_valid && !hold;
  assign load4 = SLOTTED ? stage3_valid : stage3_valid && !hold;

  always_ff @(posedge clk) begin
    if (load1) begin
      stage1_state <= forward3_keyed;
      stage1_tweak <= tweak_3;
      stage1_tag <= in_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load2) begin
      stage2_state <= reflect_out;
      stage2_tweak <= tweak_5;
      stage2_tag <= stage1_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load3) begin
      stage3_state <= backward3_out;
      stage3_tweak <= tweak_back_3;
      stage3_tag <= stage2_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (load4) begin
      stage4_state <= backward0_out;
      stage4_tag <= stage3_tag;
    end
  end

  // Key select copies of each stage. keep stops synthesis from merging the copies, which would
  // bring back one select driving the whole key.
  (* keep *)
  always_ff @(posedge clk) begin
    if (load1)
      stage1_key_sel <= in_key_sel;
    if (load2)
      stage2_key_sel <= stage1_key_sel;
    if (load3)
      stage3_key_sel <= stage2_key_sel;
  end

  if (SLOTTED) begin : g_slotted
    a_odd_stages_empty: assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && (stage1_valid || stage3_valid)));
    a_hold_stages_empty: assert property (@(posedge clk) disable iff (!rst_n) !hold || !(stage1_valid || stage3_valid));
  end

  assign out_valid = stage4_valid;
  assign out_text = stage4_state;
  assign out_tag = stage4_tag;
  assign out_tag_next = load4 ? stage3_tag : stage4_tag;

endmodule
