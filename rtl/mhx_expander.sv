module mhx_expander
  import mhx_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [KEY_W-1:0] key,
  input  logic in_valid,
  input  logic in_beat,
  input  logic [63:0] in_word0,

  // MIX_LATENCY cycles after the input
  output logic out_valid,
  output logic out_beat,
  output logic [BEAT_W-1:0] out_data
);

  logic stage_valid;
  logic stage_beat;
  logic [63:0] stage_word0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid <= stage_valid;
    end
  end

  // input register, the whole mix fits in the second cycle
  always_ff @(posedge clk) begin
    stage_beat <= in_beat;
    stage_word0 <= in_word0;
    out_beat <= stage_beat;
  end

  // a copy of the key beside the mix, one cycle behind it, as in the checker; no write is expanded in the cycle
  // after an initialization starts
  logic [KEY_W-1:0] key_copy;

  always_ff @(posedge clk) begin
    key_copy <= key;
  end

  // unit u makes word u of beat 0 and word u + 4 of beat 1
  for (genvar u = 0; u < 4; u++) begin : g_unit
    logic [63:0] mix_word;

    if (u == 0) begin : g_word0
      assign mix_word = mix_input(stage_word0, key_copy, 3'(u + 4));
    end else begin : g_mix
      assign mix_word = stage_beat ? mix_input(stage_word0, key_copy, 3'(u + 4)) : mix_input(stage_word0, key_copy, 3'(u));
    end

    // word 0 of beat 0 passes unmixed
    always_ff @(posedge clk) begin
      if (u == 0 && !stage_beat) begin
        out_data[64*u +: 64] <= stage_word0;
      end else begin
        out_data[64*u +: 64] <= mix_round(mix_word);
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst) !stage_valid || (key_copy == key));

endmodule
