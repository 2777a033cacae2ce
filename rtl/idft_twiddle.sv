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
  // registers, one for each table.
  logic [1:0]        quadrant;
  logic [7:0]        offset;
  logic [7:0]        offset_back;
  logic [8:0]        offset_sum;
  logic              wrap;
  logic [15:0]       lookup_front;
  logic [15:0]       lookup_back;
  logic [15:0]       table_front;
  logic [15:0]       table_back;
  logic [1:0]        table_quadrant;
  logic signed [15:0] front;
  logic signed [15:0] back;

  // angle step
  assign offset_sum = {1'b0, offset} + {3'b000, increment};
  assign wrap = offset_sum >= 9'd180;

  always_ff @(posedge clk) begin
    if (clear) begin
      quadrant <= 2'd0;
    end else if (advance) begin
      quadrant <= quadrant + {1'b0, wrap};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      offset <= 8'd0;
      offset_back <= 8'd180;
    end else if (advance) begin
      if (wrap) begin
        offset <= offset + {2'b00, increment} - 8'd180;
        offset_back <= offset_back - {2'b00, increment} + 8'd180;
      end else begin
        offset <= offset + {2'b00, increment};
        offset_back <= offset_back - {2'b00, increment};
      end
    end
  end

  // table lookup
  assign lookup_front = cos_quarter(offset);
  assign lookup_back = cos_quarter(offset_back);

  always_ff @(posedge clk) begin
    table_front <= lookup_front;
    table_back <= lookup_back;
    table_quadrant <= quadrant;
  end

  // quadrant signs, one copy of each factor per multiplier; table values
  // are below 2^15
  assign front = signed'(table_front);
  assign back = signed'(table_back);

  always_ff @(posedge clk) begin
    case (table_quadrant)
      2'd0: begin
        w_cos <= {2{front}};
        w_sin <= {2{back}};
      end
      2'd1: begin
        w_cos <= {2{-back}};
        w_sin <= {2{front}};
      end
      2'd2: begin
        w_cos <= {2{-front}};
        w_sin <= {2{-back}};
      end
      default: begin
        w_cos <= {2{back}};
        w_sin <= {2{-front}};
      end
    endcase
  end

endmodule
