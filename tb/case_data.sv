// One test case of tests/cases, read from its hex files
`timescale 1ns/1ps

module case_data;

  localparam int MOST_BEATS = 33000;

  // Words of params.hex that the reader uses
  localparam int P_SLOT = 0;
  localparam int P_BEATS = 7;
  localparam int P_LLR_BEATS = 8;

  string folder = "";
  logic [31:0]  params [0:15];
  logic [127:0] image [0:414];
  logic [143:0] elems [0:MOST_BEATS-1];
  logic [39:0]  llr [0:863];
  logic [127:0] stored [0:414];

  // Index of the first beat of each subframe in elems
  int starts [$];

  function automatic bit opens(input logic [15:0] tag);
    return tag[15:14] == 2'b00 && tag[10:7] == 4'd0 && tag[6:0] == 7'd0;
  endfunction

  task automatic read(input string name);
    folder = {"tests/cases/", name};
    for (int i = 0; i < 16; i++) begin
      params[i] = '0;
    end
    $readmemh({folder, "/params.hex"}, params);
    $readmemh({folder, "/load.hex"}, image);
    if (params[P_BEATS] > MOST_BEATS) begin
      $display("BENCH ERROR case %s has %0d beats, more than the bench holds", name, params[P_BEATS]);
    end
    if (params[P_BEATS] > 0) begin
      $readmemh({folder, "/elems.hex"}, elems);
    end
    if (params[P_LLR_BEATS] > 0) begin
      $readmemh({folder, "/llr.hex"}, llr);
    end
    $readmemh({folder, "/store.hex"}, stored);

    starts.delete();
    for (int i = 0; i < int'(params[P_BEATS]); i++) begin
      if (opens(elems[i][143:128])) begin
        starts.push_back(i);
      end
    end
  endtask

  // The case's slot is exchanged with the one the bench runs it on, so that
  // beats of another slot in a broken case stay foreign.
  function automatic logic [143:0] beat(input int i, input logic [1:0] slot);
    logic [143:0] word;

    word = elems[i];
    word[128+12:128+11] = word[128+12:128+11] ^ params[P_SLOT][1:0] ^ slot;
    return word;
  endfunction

  function automatic logic [39:0] llr_beat(input int i, input logic [1:0] slot);
    logic [39:0] word;

    word = llr[i];
    word[36:35] = word[36:35] ^ params[P_SLOT][1:0] ^ slot;
    return word;
  endfunction

endmodule
