// Sizes and field positions shared by every Tinos-CPE unit.
package cpe_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int EVQ_DEPTH = 24;           // nearest 24,000 cells a slice at first synthesis
  localparam int OPS = 128;
  localparam int COMMS = 256;
  localparam int HANDLES = 2048;
  localparam int STEPS = 256;
  localparam int ADMIT_ENTRIES = 8;
  localparam int MAX_BUFFERS = 4;
  localparam int HANDLE_RESERVE = 16;
  localparam int SLICE_CHAINS = 5;              // about 700 flops a chain at both levels
  localparam int TOP_CHAINS = 17;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // SLICE LINK CREDITS
  localparam int FREE_CREDITS = 8;             // above the six-cycle round trip of a free
  localparam int DESC_CREDITS = 4;

  // EVENT TYPES
  localparam logic [3:0] EVT_NOP = 4'd0;
  localparam logic [3:0] EVT_ARRIVAL = 4'd1;
  localparam logic [3:0] EVT_COMPLETION = 4'd2;
  localparam logic [3:0] EVT_START = 4'd3;
  localparam logic [3:0] EVT_CFG_WRITE = 4'd4;
  localparam logic [3:0] EVT_CFG_READ = 4'd5;

  // GRANT STATUS
  localparam logic [1:0] GRANT_REFUSED = 2'd0;
  localparam logic [1:0] GRANT_OK = 2'd1;
  localparam logic [1:0] GRANT_BUSY = 2'd2;
  localparam logic [1:0] GRANT_HOLDER = 2'd3;          // refused, holds the reservation

  // REPLY STATUS
  localparam logic [3:0] REPLY_DONE = 4'd0;
  localparam logic [3:0] REPLY_BOUND = 4'd1;
  localparam logic [3:0] REPLY_BAD_ADDRESS = 4'd2;
  localparam logic [3:0] REPLY_BUSY = 4'd3;

  localparam logic [3:0] KIND_REPLY = 4'd15;

endpackage
