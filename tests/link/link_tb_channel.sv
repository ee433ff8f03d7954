// Lanes of one link direction at bit level, with a DELAYF model and fault injection
`timescale 1ps / 1ps
module link_tb_channel #(
  parameter int LANES = 8
) (
  input  logic                 clk,
  input  logic [4*LANES-1:0]   tx_nib,
  output logic [4*LANES-1:0]   rx_nib,
  input  logic [LANES-1:0]     dly_loadn,
  input  logic [LANES-1:0]     dly_move,
  input  logic [LANES-1:0]     dly_direction,
  output logic [LANES-1:0]     dly_cflag
);
  localparam int TAPS_PER_BIT = 67;    // 25 ps taps in a 1,667 ps bit

  // Per lane: delay in whole bits before the DELAYF, and where the DELAYF's range sits
  // against the eye. A tap whose sampling point falls within EDGE taps of a bit edge
  // gives random bit errors.
  int base_bits [LANES];
  int eye_phase [LANES];
  int edge_taps = 10;
  int tap [LANES];
  logic [LANES-1:0] move_q;

  // faults: flip_bits[l] bits of lane l still to be flipped, one per flip_gap cycles, or
  // with flip_nibble set the whole nibble each time
  int flip_bits [LANES];
  int flip_gap = 1;
  bit flip_nibble = 1'b0;
  int flip_wait [LANES];
  int flipped = 0;

  logic [127:0] history [LANES];

  initial begin
    for (int l = 0; l < LANES; l++) begin
      base_bits[l] = 0;
      eye_phase[l] = 30;
      tap[l] = 0;
      flip_bits[l] = 0;
      flip_wait[l] = 0;
      history[l] = '0;
    end
    move_q = '0;
  end

  function automatic int delay_bits(int l);
    return base_bits[l] + (eye_phase[l] + tap[l]) / TAPS_PER_BIT;
  endfunction

  function automatic bit in_edge(int l);
    int position;
    position = (eye_phase[l] + tap[l]) % TAPS_PER_BIT;
    return position < edge_taps || position >= TAPS_PER_BIT - edge_taps;
  endfunction

  // DELAYF: LOADN low loads tap 0, a falling edge of MOVE steps by one, and CFLAG shows
  // the end of the range in the chosen direction.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!dly_loadn[l]) begin
        tap[l] <= 0;
      end else if (move_q[l] && !dly_move[l]) begin
        if (!dly_direction[l] && tap[l] < 127) tap[l] <= tap[l] + 1;
        if (dly_direction[l] && tap[l] > 0)    tap[l] <= tap[l] - 1;
      end
    end
    move_q <= dly_move;
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      dly_cflag[l] = (!dly_direction[l] && tap[l] == 127) || (dly_direction[l] && tap[l] == 0);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      logic [127:0] h;
      logic [3:0] out;
      int d;
      h = {history[l][123:0], tx_nib[4*l], tx_nib[4*l+1], tx_nib[4*l+2], tx_nib[4*l+3]};
      history[l] <= h;
      d = delay_bits(l);
      for (int j = 0; j < 4; j++) out[j] = h[3 - j + d];
      if (in_edge(l)) out = out ^ 4'($urandom_range(0, 15) & $urandom_range(0, 15));
      if (flip_bits[l] > 0) begin
        if (flip_wait[l] == 0) begin
          int bit_index;
          bit_index = $urandom_range(0, 3);
          if (flip_nibble) out = ~out;
          else             out[bit_index] = !out[bit_index];
          flip_bits[l] <= flip_bits[l] - 1;
          flip_wait[l] <= flip_gap - 1;
          flipped <= flipped + 1;
        end else begin
          flip_wait[l] <= flip_wait[l] - 1;
        end
      end
      rx_nib[4*l +: 4] <= out;
    end
  end
endmodule
