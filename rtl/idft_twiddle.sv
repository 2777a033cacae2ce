// Twiddle factor of one first-stage IDFT row, W(n1 x k x 60 / P) for element k
module idft_twiddle (
  input  logic               clk,
  input  logic               clear,
  input  logic               advance,
  input  logic [5:0]         increment,
  output logic signed [15:0] w_cos,
  output logic signed [15:0] w_sin
);

  import idft_cos_pkg::*;

  // The angle is kept as quadrant and offset (0 to 179 half-degrees), with
  // 180 - offset beside it, so both table addresses come straight from
  // registers. Each address has three copies, one per third of the table bits.
  localparam int COPIES = 3;

  logic [1:0]        quadrant;
  logic [7:0]        offset [COPIES];
  logic [7:0]        offset_back [COPIES];
  logic [8:0]        offset_sum;
  logic              wrap;
  logic [14:0]       magnitude_front;
  logic [14:0]       magnitude_back;
  logic [15:0]       lookup_front [COPIES];
  logic [15:0]       lookup_back [COPIES];
  logic [14:0]       table_front;
  logic [14:0]       table_back;
  logic [1:0]        table_quadrant;
  logic signed [15:0] front;
  logic signed [15:0] back;

  // angle step
  assign offset_sum = {1'b0, offset[0]} + {3'b000, increment};
  assign wrap = offset_sum >= 9'd180;

  always_ff @(posedge clk) begin
    if (clear) begin
      quadrant <= 2'd0;
    end else if (advance) begin
      quadrant <= quadrant + {1'b0, wrap};
    end
  end

  for (genvar c = 0; c < COPIES; c++) begin : g_address
    always_ff @(posedge clk) begin
      if (clear) begin
        offset[c] <= 8'd0;
        offset_back[c] <= 8'd180;
      end else if (advance) begin
        if (wrap) begin
          offset[c] <= offset[c] + {2'b00, increment} - 8'd180;
          offset_back[c] <= offset_back[c] - {2'b00, increment} + 8'd180;
        end else begin
          offset[c] <= offset[c] + {2'b00, increment};
          offset_back[c] <= offset_back[c] - {2'b00, increment};
        end
      end
    end

    assign lookup_front[c] = cos_quarter(offset[c]);
    assign lookup_back[c] = cos_quarter(offset_back[c]);
  end

  // table lookup
  assign magnitude_front = {lookup_front[2][14:10], lookup_front[1][9:5], lookup_front[0][4:0]};
  assign magnitude_back = {lookup_back[2][14:10], lookup_back[1][9:5], lookup_back[0][4:0]};

  always_ff @(posedge clk) begin
    table_front <= magnitude_front;
    table_back <= magnitude_back;
    table_quadrant <= quadrant;
  end

  // quadrant signs
  assign front = signed'({1'b0, table_front});
  assign back = signed'({1'b0, table_back});

  always_ff @(posedge clk) begin
    case (table_quadrant)
      2'd0: begin
        w_cos <= front;
        w_sin <= back;
      end
      2'd1: begin
        w_cos <= -back;
        w_sin <= front;
      end
      2'd2: begin
        w_cos <= -front;
        w_sin <= -back;
      end
      default: begin
        w_cos <= back;
        w_sin <= -front;
      end
    endcase
  end

endmodule
