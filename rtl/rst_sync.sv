// Reset synchronizer: the pin is sampled by two flops, so that the domain
// enters and leaves reset on a clock edge. In test the flops are preset and the
// pin passes straight through.
module rst_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic held;

    // Assertion and release both pass the two stages. The preset holds the
    // output stage at 1 in test, which is its only asynchronous input.
    always_ff @(posedge clk or posedge test_mode) begin
        if (test_mode) begin
            meta <= 1'b1;
            held <= 1'b1;
        end else begin
            meta <= rst_n_in;
            held <= meta;
        end
    end

    // In functional operation the pin term is 1 and the output is the second
    // stage; in test the second stage is 1 and the output is the pin.
    assign rst_n_out = held & (rst_n_in | ~test_mode);

endmodule
