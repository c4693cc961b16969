module tb #(
  parameter int WATCHDOG_CYCLES = 20000
);
  import cpe_pkg::*;

  localparam int GROUP = 8;
  localparam int GROUPS = COMMS / GROUP;
  localparam logic [7:0] HELD_COMM = 8'd157;   // row 5 of group 19

  typedef struct {
    logic       alloc_valid;
    logic [7:0] alloc_comm;
    logic [2:0] alloc_add;
    logic       free_valid;
    logic [7:0] free_comm;
    logic [2:0] free_sub;
    logic [7:0] look;           // count checked at alloc_held in this cycle
  } cycle_t;

  real         period_ns;
  logic        clk;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  lookup_comm;
  logic [11:0] alloc_held;
  logic        alloc_valid;
  logic [7:0]  alloc_comm;
  logic [2:0]  alloc_add;
  logic        free_valid;
  logic [7:0]  free_comm;
  logic [2:0]  free_sub;

  cycle_t      queue[$];
  logic [11:0] expected [COMMS];
  string       phase;
  int          cycle;
  int          checks;
  int          mismatches;
  string       first_mismatch;
  string       verdict = "UNIT FAIL: the test stopped before its end";

  cpe_pool_held dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .lookup_comm (lookup_comm),
    .alloc_held  (alloc_held),
    .alloc_valid (alloc_valid),
    .alloc_comm  (alloc_comm),
    .alloc_add   (alloc_add),
    .free_valid  (free_valid),
    .free_comm   (free_comm),
    .free_sub    (free_sub)
  );

  // CLOCK
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // WATCHDOG
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    verdict = $sformatf("UNIT FAIL: watchdog after %0d cycles, in %s", WATCHDOG_CYCLES, phase);
    $finish;
  end

  // VERDICT
  // The verdict is printed in a final block, after the simulator's own
  // notice of $finish, so it is always the last line of the log.
  final begin
    $display("%0d counts checked in %0d cycles", checks, cycle);
    $display("%s", verdict);
  end

  // STIMULUS QUEUE
  function automatic void push(logic alloc, logic [7:0] acomm, logic [2:0] add,
                               logic free, logic [7:0] fcomm, logic [2:0] sub, logic [7:0] look);
    cycle_t entry;
    entry.alloc_valid = alloc;
    entry.alloc_comm = acomm;
    entry.alloc_add = add;
    entry.free_valid = free;
    entry.free_comm = fcomm;
    entry.free_sub = sub;
    entry.look = alloc ? acomm : (free ? fcomm : look);
    queue.push_back(entry);
  endfunction

  function automatic void push_alloc(int comm, int add);
    push(1'b1, 8'(comm), 3'(add), 1'b0, 8'd0, 3'd0, 8'd0);
  endfunction

  function automatic void push_free(int comm, int sub);
    push(1'b0, 8'd0, 3'd0, 1'b1, 8'(comm), 3'(sub), 8'd0);
  endfunction

  function automatic void push_pair(int acomm, int add, int fcomm, int sub);
    push(1'b1, 8'(acomm), 3'(add), 1'b1, 8'(fcomm), 3'(sub), 8'd0);
  endfunction

  function automatic void push_look(int comm);
    push(1'b0, 8'd0, 3'd0, 1'b0, 8'd0, 3'd0, 8'(comm));
  endfunction

  function automatic void push_sweep();
    for (int comm = 0; comm < COMMS; comm++) begin
      push_look(comm);
    end
  endfunction

  // REFERENCE MODEL
  // When both ports name one communicator, the allocation takes the free.
  function automatic void update(cycle_t entry);
    logic same;
    same = entry.alloc_valid && entry.free_valid && (entry.alloc_comm == entry.free_comm);
    if (entry.alloc_valid) begin
      expected[entry.alloc_comm] = expected[entry.alloc_comm] + 12'(entry.alloc_add) - (same ? 12'(entry.free_sub) : 12'd0);
    end
    if (entry.free_valid && !same) begin
      expected[entry.free_comm] = expected[entry.free_comm] - 12'(entry.free_sub);
    end
  endfunction

  function automatic void compare(logic [7:0] comm);
    string text;
    checks++;
    if (alloc_held !== expected[comm]) begin
      text = $sformatf("cycle %0d, %s: communicator %0d reads %0d, expected %0d",
                       cycle, phase, comm, alloc_held, expected[comm]);
      mismatches++;
      if (mismatches == 1) begin
        first_mismatch = text;
      end
      if (mismatches <= 10) begin
        $display("mismatch: %s", text);
      end
    end
  endfunction

  // DRIVER
  // A count is looked up a cycle before it is decided on, so lookup_comm
  // always carries the communicator of the next entry.
  task automatic run();
    @(negedge clk);
    alloc_valid = 1'b0;
    free_valid = 1'b0;
    lookup_comm = queue[0].look;

    for (int i = 0; i < queue.size(); i++) begin
      @(negedge clk);
      cycle++;
      compare(queue[i].look);
      alloc_valid = queue[i].alloc_valid;
      alloc_comm = queue[i].alloc_comm;
      alloc_add = queue[i].alloc_add;
      free_valid = queue[i].free_valid;
      free_comm = queue[i].free_comm;
      free_sub = queue[i].free_sub;
      lookup_comm = (i + 1 < queue.size()) ? queue[i + 1].look : 8'd0;
      update(queue[i]);
    end

    @(negedge clk);
    alloc_valid = 1'b0;
    free_valid = 1'b0;
    queue.delete();
  endtask

  // TEST
  initial begin
    int other;

    scan_en = 1'b0;
    rst_n = 1'b0;
    lookup_comm = '0;
    alloc_valid = 1'b0;
    alloc_comm = '0;
    alloc_add = '0;
    free_valid = 1'b0;
    free_comm = '0;
    free_sub = '0;
    cycle = 0;
    checks = 0;
    mismatches = 0;
    for (int comm = 0; comm < COMMS; comm++) begin
      expected[comm] = '0;
    end

    // Reset
    phase = "reset";
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    push_sweep();
    run();

    for (int r = 0; r < GROUP; r++) begin

      // One port a cycle
      phase = $sformatf("row %0d, one port a cycle", r);
      for (int g = 0; g < GROUPS; g++) begin
        push_alloc(GROUP * g + r, 1 + (g + r) % 4);
      end
      for (int g = 0; g < GROUPS; g++) begin
        push_alloc(GROUP * g + r, 4);
      end
      for (int g = 0; g < GROUPS; g++) begin
        push_free(GROUP * g + r, 1 + (g + 2 * r) % 3);
      end
      run();

      // Both ports, next group
      phase = $sformatf("row %0d, allocation and free a cycle", r);
      for (int g = 0; g < GROUPS; g++) begin
        push_pair(GROUP * g + r, 1 + g % 4, GROUP * ((g + 1) % GROUPS) + r, 1);
      end
      run();

      // Every count
      phase = $sformatf("row %0d, every count", r);
      push_sweep();
      run();
    end

    // Count held on 157
    // Every free of 8k+5 lands with an allocation in another row of
    // group 19, which clocks the row of 157 without naming it.
    phase = "count held on 157";
    for (int k = 0; k < GROUPS; k++) begin
      if (k == 19) begin
        continue;
      end
      other = GROUP * 19 + ((k % 7 < 5) ? k % 7 : k % 7 + 1);
      push_pair(GROUP * k + 5, 2, other, 1);
      push_pair(other, 1, GROUP * k + 5, 2);
      push_alloc(GROUP * k + 5, 3);
      push_free(GROUP * k + 5, 3);
      push_look(HELD_COMM);
    end
    run();

    // Every count at the end
    phase = "every count at the end";
    push_sweep();
    run();

    if (mismatches != 0) begin
      verdict = $sformatf("UNIT FAIL: %0d mismatches, the first in %s", mismatches, first_mismatch);
    end else begin
      verdict = "UNIT PASS";
    end
    $finish;
  end

endmodule
