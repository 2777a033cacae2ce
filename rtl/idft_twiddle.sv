// Twiddle factor of one first-stage IDFT row, W(n1 x k x 60 / P) for element k
module idft_twiddle (
  input  logic               clk,
  input  logic               clear,
  input  logic               advance,
  input  logic [5:0]         increment,
  output logic [1:0][15:0]   w_cos,
  output logic [1:0][15:0]   w_sin
);

  import idft_cos_pkg::*;

  // The angle is kept as quadrant and offset (0 to 179 half-degrees), with
  // 180 - offset beside it, so both table addresses come straight from
  // registers, one for each table. Copy 0 of each offset steps the angle and
  // copies 1 to 16 address parts of the table. A part of bit 4 and above
  // takes two copies, one for the addresses from 128 on, whose top bit also
  // selects the half, and one for those below.
  localparam int COPIES = 17;

  logic [1:0]        quadrant;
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
  logic [1:0]        cos_quadrant [2];
  logic [1:0]        sin_quadrant [2];
  logic signed [15:0] front;
  logic signed [15:0] back;

  // angle step
  assign offset_sum = {1'b0, offset[0]} + {3'b000, increment};
  assign wrap = offset_sum >= 9'd180;
  assign offset_next = wrap ? offset[0] + {2'b00, increment} - 8'd180 : offset[0] + {2'b00, increment};
  assign offset_back_next = wrap ? offset_back[0] - {2'b00, increment} + 8'd180 : offset_back[0] - {2'b00, increment};

  always_ff @(posedge clk) begin
    if (clear) begin
      quadrant <= 2'd0;
    end else if (advance) begin
      quadrant <= quadrant + {1'b0, wrap};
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

  assign lookup_front[1:0] = 2'(cos_quarter(offset[1]));
  assign lookup_front[3:2] = 2'(cos_quarter(offset[2]) >> 2);
  assign lookup_front[4] = 1'(split_lookup(offset[3][7], offset[3][5:0], offset[4][6:0]) >> 4);
  assign lookup_front[5] = 1'(split_lookup(offset[5][7], offset[5][5:0], offset[6][6:0]) >> 5);
  assign lookup_front[6] = 1'(split_lookup(offset[7][7], offset[7][5:0], offset[8][6:0]) >> 6);
  assign lookup_front[7] = 1'(split_lookup(offset[9][7], offset[9][5:0], offset[10][6:0]) >> 7);
  assign lookup_front[9:8] = 2'(split_lookup(offset[11][7], offset[11][5:0], offset[12][6:0]) >> 8);
  assign lookup_front[11:10] = 2'(split_lookup(offset[15][7], offset[15][5:0], offset[16][6:0]) >> 10);
  assign lookup_front[15:12] = 4'(split_lookup(offset[13][7], offset[13][5:0], offset[14][6:0]) >> 12);
  assign lookup_back[1:0] = 2'(cos_quarter(offset_back[1]));
  assign lookup_back[3:2] = 2'(cos_quarter(offset_back[2]) >> 2);
  assign lookup_back[4] = 1'(split_lookup(offset_back[3][7], offset_back[3][5:0], offset_back[4][6:0]) >> 4);
  assign lookup_back[5] = 1'(split_lookup(offset_back[5][7], offset_back[5][5:0], offset_back[6][6:0]) >> 5);
  assign lookup_back[6] = 1'(split_lookup(offset_back[7][7], offset_back[7][5:0], offset_back[8][6:0]) >> 6);
  assign lookup_back[7] = 1'(split_lookup(offset_back[9][7], offset_back[9][5:0], offset_back[10][6:0]) >> 7);
  assign lookup_back[9:8] = 2'(split_lookup(offset_back[11][7], offset_back[11][5:0], offset_back[12][6:0]) >> 8);
  assign lookup_back[11:10] = 2'(split_lookup(offset_back[15][7], offset_back[15][5:0], offset_back[16][6:0]) >> 10);
  assign lookup_back[15:12] = 4'(split_lookup(offset_back[13][7], offset_back[13][5:0], offset_back[14][6:0]) >> 12);

  always_ff @(posedge clk) begin
    table_front <= lookup_front;
    table_back <= lookup_back;
    cos_quadrant <= '{quadrant, quadrant};
    sin_quadrant <= '{quadrant, quadrant};
  end

  // quadrant signs, one copy of each factor per multiplier; table values
  // are below 2^15
  assign front = signed'(table_front);
  assign back = signed'(table_back);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      case (cos_quadrant[c])
        2'd0: w_cos[c] <= front;
        2'd1: w_cos[c] <= -back;
        2'd2: w_cos[c] <= -front;
        default: w_cos[c] <= back;
      endcase
      case (sin_quadrant[c])
        2'd0: w_sin[c] <= back;
        2'd1: w_sin[c] <= front;
        2'd2: w_sin[c] <= -back;
        default: w_sin[c] <= -front;
      endcase
    end
  end

endmodule
