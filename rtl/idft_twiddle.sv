// Twiddle factor of one first-stage IDFT row, W(n1 x k x 60 / P) for element k
module idft_twiddle (
  input  logic               clk,
  input  logic               clear,
  input  logic               advance,
  input  logic [5:0]         increment,
  output logic [3:0][15:0]   w_cos,
  output logic [3:0][15:0]   w_sin
);

  import idft_cos_pkg::*;

  // The angle is kept as quadrant and offset (0 to 179 half-degrees), with
  // 180 - offset beside it, so both table addresses come straight from
  // registers, one for each table. Copy 0 of each offset steps the angle and
  // copies 1 to 23 address parts of the table. A part of bit 4 and above
  // takes two copies, one for the addresses from 128 on, whose top bit also
  // selects the half, and one for those below. Bits 2, 3 and 6 split the
  // addresses below 128 once more, at 64, because their address bits drove
  // the most gates.
  localparam int COPIES = 24;

  logic [1:0]        quadrant [2];
  logic [7:0]        offset [COPIES];
  logic [7:0]        offset_back [COPIES];
  logic [7:0]        offset_next;
  logic [7:0]        offset_back_next;
  logic [8:0]        offset_sum;
  logic              wrap;
  logic [15:0]       lookup_front;
  logic [15:0]       lookup_back;
  logic [15:0]       table_front;
  logic [15:0]       table_back;
  logic [1:0]        cos_quadrant [4][2];
  logic [1:0]        sin_quadrant [4][2];
  logic signed [15:0] front;
  logic signed [15:0] back;
  logic signed [15:0] negated_front;
  logic signed [15:0] negated_back;

  // angle step
  assign offset_sum = {1'b0, offset[0]} + {3'b000, increment};
  assign wrap = offset_sum >= 9'd180;
  assign offset_next = wrap ? offset[0] + {2'b00, increment} - 8'd180 : offset[0] + {2'b00, increment};
  assign offset_back_next = wrap ? offset_back[0] - {2'b00, increment} + 8'd180 : offset_back[0] - {2'b00, increment};

  // one quadrant copy for the cosine selects, one for the sine
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (clear) begin
        quadrant[c] <= 2'd0;
      end else if (advance) begin
        quadrant[c] <= quadrant[c] + {1'b0, wrap};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < COPIES; c++) begin
      if (clear) begin
        offset[c] <= 8'd0;
        offset_back[c] <= 8'd180;
      end else if (advance) begin
        offset[c] <= offset_next;
        offset_back[c] <= offset_back_next;
      end
    end
  end

  // table lookup, each part from its own address copies
  function automatic logic [15:0] split_lookup(input logic high_half, input logic [5:0] high, input logic [6:0] low);
    if (high_half) begin
      return cos_quarter({2'b10, high});
    end
    return cos_quarter({1'b0, low});
  endfunction

  function automatic logic [15:0] quarter_lookup(input logic high_half, input logic [5:0] high, input logic [6:0] middle, input logic [5:0] low);
    if (high_half) begin
      return cos_quarter({2'b10, high});
    end
    if (middle[6]) begin
      return cos_quarter({2'b01, middle[5:0]});
    end
    return cos_quarter({2'b00, low});
  endfunction

  assign lookup_front[1:0] = 2'(cos_quarter(offset[1]));
  assign lookup_front[2] = 1'(quarter_lookup(offset[2][7], offset[2][5:0], offset[17][6:0], offset[18][5:0]) >> 2);
  assign lookup_front[3] = 1'(quarter_lookup(offset[19][7], offset[19][5:0], offset[20][6:0], offset[21][5:0]) >> 3);
  assign lookup_front[4] = 1'(split_lookup(offset[3][7], offset[3][5:0], offset[4][6:0]) >> 4);
  assign lookup_front[5] = 1'(split_lookup(offset[5][7], offset[5][5:0], offset[6][6:0]) >> 5);
  assign lookup_front[6] = 1'(quarter_lookup(offset[7][7], offset[7][5:0], offset[22][6:0], offset[8][5:0]) >> 6);
  assign lookup_front[7] = 1'(split_lookup(offset[9][7], offset[9][5:0], offset[10][6:0]) >> 7);
  assign lookup_front[8] = 1'(split_lookup(offset[11][7], offset[11][5:0], offset[12][6:0]) >> 8);
  assign lookup_front[9] = 1'(split_lookup(offset[11][7], offset[11][5:0], offset[23][6:0]) >> 9);
  assign lookup_front[11:10] = 2'(split_lookup(offset[15][7], offset[15][5:0], offset[16][6:0]) >> 10);
  assign lookup_front[15:12] = 4'(split_lookup(offset[13][7], offset[13][5:0], offset[14][6:0]) >> 12);
  assign lookup_back[1:0] = 2'(cos_quarter(offset_back[1]));
  assign lookup_back[2] = 1'(quarter_lookup(offset_back[2][7], offset_back[2][5:0], offset_back[17][6:0], offset_back[18][5:0]) >> 2);
  assign lookup_back[3] = 1'(quarter_lookup(offset_back[19][7], offset_back[19][5:0], offset_back[20][6:0], offset_back[21][5:0]) >> 3);
  assign lookup_back[4] = 1'(split_lookup(offset_back[3][7], offset_back[3][5:0], offset_back[4][6:0]) >> 4);
  assign lookup_back[5] = 1'(split_lookup(offset_back[5][7], offset_back[5][5:0], offset_back[6][6:0]) >> 5);
  assign lookup_back[6] = 1'(quarter_lookup(offset_back[7][7], offset_back[7][5:0], offset_back[22][6:0], offset_back[8][5:0]) >> 6);
  assign lookup_back[7] = 1'(split_lookup(offset_back[9][7], offset_back[9][5:0], offset_back[10][6:0]) >> 7);
  assign lookup_back[8] = 1'(split_lookup(offset_back[11][7], offset_back[11][5:0], offset_back[12][6:0]) >> 8);
  assign lookup_back[9] = 1'(split_lookup(offset_back[11][7], offset_back[11][5:0], offset_back[23][6:0]) >> 9);
  assign lookup_back[11:10] = 2'(split_lookup(offset_back[15][7], offset_back[15][5:0], offset_back[16][6:0]) >> 10);
  assign lookup_back[15:12] = 4'(split_lookup(offset_back[13][7], offset_back[13][5:0], offset_back[14][6:0]) >> 12);

  always_ff @(posedge clk) begin
    table_front <= lookup_front;
    table_back <= lookup_back;
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 2; n++) begin
        cos_quadrant[c][n] <= quadrant[0];
        sin_quadrant[c][n] <= quadrant[1];
      end
    end
  end

  // quadrant signs, one copy of each factor for each byte of the other
  // operand, and one select copy for each byte of a factor; table values are
  // below 2^15
  assign front = signed'(table_front);
  assign back = signed'(table_back);
  assign negated_front = -front;
  assign negated_back = -back;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 2; n++) begin
        case (cos_quadrant[c][n])
          2'd0: w_cos[c][8*n +: 8] <= front[8*n +: 8];
          2'd1: w_cos[c][8*n +: 8] <= negated_back[8*n +: 8];
          2'd2: w_cos[c][8*n +: 8] <= negated_front[8*n +: 8];
          default: w_cos[c][8*n +: 8] <= back[8*n +: 8];
        endcase
        case (sin_quadrant[c][n])
          2'd0: w_sin[c][8*n +: 8] <= back[8*n +: 8];
          2'd1: w_sin[c][8*n +: 8] <= front[8*n +: 8];
          2'd2: w_sin[c][8*n +: 8] <= negated_back[8*n +: 8];
          default: w_sin[c][8*n +: 8] <= negated_front[8*n +: 8];
        endcase
      end
    end
  end

endmodule
