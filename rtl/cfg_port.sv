// Register port front end in clk_cfg: pin registers and the clk_cfg half of the handshake
module cfg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        req_held,
  output logic        we_held,
  output logic [15:0] addr_held,
  output logic [31:0] wdata_held,
  input  logic        core_ack,
  input  logic [31:0] core_rdata
);

  logic        req_q;
  logic        capture;
  logic        ack_sync;
  logic        ack_q;
  logic [31:0] rdata_q;

  // request level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= cfg_req;
    end
  end

  // Direction, address and data are taken with the rising request and then held,
  // so the core reads them as settled values whenever it sees the request.
  assign capture = cfg_req & ~req_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      we_held <= cfg_we;
      addr_held <= cfg_addr;
      wdata_held <= cfg_wdata;
    end
  end

  assign req_held = req_q;

  // acknowledge from the core
  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_ack),
    .q     (ack_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= ack_sync;
    end
  end

  // The core holds its read data while its acknowledge is high, so it is taken as
  // the synchronized acknowledge rises.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (ack_sync & ~ack_q) begin
      rdata_q <= core_rdata;
    end
  end

  assign cfg_ack = ack_q & rst_n;
  assign cfg_rdata = rdata_q;

endmodule
