// Shared sizes, codes and field positions of the acquisition engine.
package acq_pkg;

  // SIZES
  parameter int LIST_LEN = 8;           // candidate list entries, 8 to 32
  parameter int EXP_W = 10;             // block exponent, two's complement
  parameter int MAG_W = 15;             // block magnitude
  parameter int GRID_LATENCY = 3;       // grid read to write-back, odd, at most 13
  parameter int BIST_LATENCY = 5;       // sampling edge to bist_dout

  // FFT ENGINE OPERATIONS
  parameter logic [1:0] OP_CODE = 2'd0;
  parameter logic [1:0] OP_FORWARD = 2'd1;
  parameter logic [1:0] OP_MULTIPLY = 2'd2;
  parameter logic [1:0] OP_INVERSE = 2'd3;

  // SEARCH RESULTS
  parameter logic [2:0] RESULT_NONE = 3'd0;
  parameter logic [2:0] RESULT_COMPLETE = 3'd1;
  parameter logic [2:0] RESULT_ABORTED = 3'd2;
  parameter logic [2:0] RESULT_BIST_ABORTED = 3'd3;
  parameter logic [2:0] RESULT_LOST_TO_RESET = 3'd4;

endpackage
