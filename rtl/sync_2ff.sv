// Two-flop synchronizer for level signals
module sync_2ff #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] meta;

    // Only the second stage is cleared, so nothing but the foreign signal reaches the first.
    // The clear is synchronous because no ASAP7 scan flop has an asynchronous one.
    always_ff @(posedge clk) begin
        meta <= d;
        if (!rst_n) begin
            q <= '0;
        end else begin
            q <= meta;
        end
    end

endmodule
