// Merge that pops the two oldest window heads into the slot registers.
module ttu_merge
  import ttu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              clear,
  input  logic                              stall,
  input  logic [NUM_SIMD-1:0]               head_valid,
  input  logic [NUM_SIMD-1:0]               head_idle,
  input  logic [NUM_SIMD-1:0]               head_more,
  input  logic [NUM_SIMD-1:0][TIME_W-1:0]   head_time,
  input  logic [NUM_SIMD-1:0][TOKEN_W-1:0]  head_token,
  input  logic [NUM_SIMD-1:0][LEN_W-1:0]    head_len,
  output logic [NUM_SIMD-1:0]               pop,
  output logic                              slot0_valid,
  output logic [TOKEN_W-1:0]                slot0_token,
  output logic [LEN_W-1:0]                  slot0_len,
  output logic                              slot1_valid,
  output logic [TOKEN_W-1:0]                slot1_token,
  output logic [LEN_W-1:0]                  slot1_len,
  output logic                              time_popped,
  output logic [1:0]                        pop_count,
  output logic                              busy,
  output logic                              empty
);

  // CLASS
  // An idle head with nothing behind it ranks below every other head.
  logic [NUM_SIMD-1:0] low_class;

  assign low_class = head_idle & ~head_more;

  // AGE
  // age_first[a][b] (a < b) is set unless head b is older, so equal times
  // go to the lower index. The sign of (b.time - a.time) comes from a 47-bit
  // compare and both top bits. Times exactly 2^47 apart count as b older.
  logic [NUM_SIMD-1:0][NUM_SIMD-1:0] age_first;

  always_comb begin
    age_first = '0;
    for (int a = 0; a < NUM_SIMD; a++) begin
      for (int b = a + 1; b < NUM_SIMD; b++) begin
        age_first[a][b] = ~(head_time[b][TIME_W-1] ^ head_time[a][TIME_W-1]
                            ^ (head_time[b][TIME_W-2:0] < head_time[a][TIME_W-2:0]));
      end
    end
  end

  // RANKING
  // ahead[b][a] is set when head a ranks before head b. The class terms
  // come from registers, so the age bit only steers a final select.
  logic [NUM_SIMD-1:0][NUM_SIMD-1:0] ahead;

  always_comb begin
    ahead = '0;
    for (int a = 0; a < NUM_SIMD; a++) begin
      for (int b = 0; b < NUM_SIMD; b++) begin
        if (a != b) begin
          logic same_class;
          logic by_class;
          logic by_age;

          same_class = (low_class[a] == low_class[b]);
          by_class   = ~head_valid[b] | (~low_class[a] & low_class[b]);
          by_age     = (a < b) ? age_first[a][b] : ~age_first[b][a];
          ahead[b][a] = head_valid[a] & (by_class | (same_class & by_age));
        end
      end
    end
  end

  // SELECT
  logic                pop_enable;
  logic [NUM_SIMD-1:0] pop_allowed;
  logic [NUM_SIMD-1:0] first;
  logic [NUM_SIMD-1:0] second;
  logic [NUM_SIMD-1:0] two_ahead;

  assign pop_enable  = ~stall & ~clear;
  assign pop_allowed = head_valid & {NUM_SIMD{pop_enable}};

  always_comb begin
    for (int b = 0; b < NUM_SIMD; b++) begin
      logic seen;
      logic twice;

      seen  = 1'b0;
      twice = 1'b0;
      for (int a = 0; a < NUM_SIMD; a++) begin
        twice = twice | (seen & ahead[b][a]);
        seen  = seen | ahead[b][a];
      end
      first[b]     = head_valid[b] & ~seen;
      second[b]    = head_valid[b] & seen & ~twice;
      two_ahead[b] = twice;
    end
  end

  assign pop = pop_allowed & ~two_ahead;

  // SLOT DATA
  logic [TOKEN_W-1:0] first_token;
  logic [LEN_W-1:0]   first_len;
  logic [TOKEN_W-1:0] second_token;
  logic [LEN_W-1:0]   second_len;
  logic               time_token;

  always_comb begin
    first_token  = '0;
    first_len    = '0;
    second_token = '0;
    second_len   = '0;
    time_token   = 1'b0;
    for (int a = 0; a < NUM_SIMD; a++) begin
      first_token  = first_token  | ({TOKEN_W{first[a]}}  & head_token[a]);
      first_len    = first_len    | ({LEN_W{first[a]}}    & head_len[a]);
      second_token = second_token | ({TOKEN_W{second[a]}} & head_token[a]);
      second_len   = second_len   | ({LEN_W{second[a]}}   & head_len[a]);
      time_token   = time_token   | (pop[a] & (head_token[a][5:3] == FORM_TIME));
    end
  end

  // Slot validity needs only the head valid bits, not the ranking.
  logic any_valid;
  logic two_valid;

  always_comb begin
    logic seen;

    seen      = 1'b0;
    two_valid = 1'b0;
    for (int a = 0; a < NUM_SIMD; a++) begin
      two_valid = two_valid | (seen & head_valid[a]);
      seen      = seen | head_valid[a];
    end
    any_valid = seen;
  end

  always_ff @(posedge clk) begin
    slot0_token <= first_token;
    slot0_len   <= first_len;
    slot1_token <= second_token;
    slot1_len   <= second_len;
  end

  // SLOT CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      slot0_valid <= 1'b0;
      slot1_valid <= 1'b0;
      time_popped <= 1'b0;
      pop_count   <= 2'd0;
      busy        <= 1'b0;
    end else begin
      slot0_valid <= pop_enable & any_valid;
      slot1_valid <= pop_enable & two_valid;
      time_popped <= time_token;
      pop_count   <= {pop_enable & two_valid, pop_enable & any_valid & ~two_valid};
      busy        <= any_valid & ~stall;
    end
  end

  assign empty = ~slot0_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      one_first  : assert ($onehot0(first));
      one_second : assert ($onehot0(second));
    end
  end

endmodule
