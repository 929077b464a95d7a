// Gated macro clocks of one owner-tag bank, in functional and in test mode.
// Random read and write enables run for a while with test_mode at 0, then at
// 1, then at 0 again. With test_mode at 0 each gated clock must pulse exactly
// at the edges whose enable is set, and with test_mode at 1 at every edge,
// while the RTL's gate assertions stay quiet in both modes. Reads return the
// words written.
module owner_ram_gates_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int PHASE_CYCLES = 400;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        test_mode = 1'b0;
  logic        read_enable = 1'b0;
  logic [5:0]  read_address = '0;
  logic [63:0] read_data;
  logic        write_enable = 1'b0;
  logic [5:0]  write_address = '0;
  logic [63:0] write_data = '0;
  logic [3:0]  write_pixels = '0;

  fpk_owner_ram dut (.*);

  always #0.588 clk = ~clk;

  int errors = 0;
  int read_pulses = 0;
  int write_pulses = 0;
  int read_edges_due = 0;
  int write_edges_due = 0;
  int cycles = 0;

  always @(posedge dut.read_clk) read_pulses++;
  always @(posedge dut.write_clk) write_pulses++;

  // edges that each gated clock owes at this edge, from the values before it
  always @(posedge clk) begin
    cycles++;
    if (test_mode || read_enable) read_edges_due++;
    if (test_mode || write_enable) write_edges_due++;
  end

  logic [63:0] words [0:63];
  bit   [63:0] known = '0;

  task automatic phase(bit mode, string name);
    int read_start = read_pulses;
    int write_start = write_pulses;
    int read_due = read_edges_due;
    int write_due = write_edges_due;
    int cycle_start = cycles;
    int reads = 0;
    int writes = 0;

    test_mode = mode;
    repeat (PHASE_CYCLES) begin
      @(negedge clk);
      read_enable = $urandom_range(0, 3) == 0;
      read_address = 6'($urandom);
      write_enable = $urandom_range(0, 3) == 0;
      write_address = 6'($urandom);
      write_data = {$urandom, $urandom};
      write_pixels = 4'b1111;
      reads += read_enable;
      writes += write_enable;

      @(posedge clk);
      #0.1;
      if (read_enable && known[read_address] && read_data !== words[read_address]) begin
        errors++;
        $display("OWNER RAM GATES FAIL: %s, word %0d read 0x%016h, written 0x%016h", name, read_address, read_data,
                 words[read_address]);
      end
      if (write_enable) begin
        words[write_address] = write_data;
        known[write_address] = 1'b1;
      end
    end
    @(negedge clk);
    read_enable = 1'b0;
    write_enable = 1'b0;
    @(negedge clk);

    if (read_pulses - read_start != read_edges_due - read_due
        || write_pulses - write_start != write_edges_due - write_due) begin
      errors++;
      $display("OWNER RAM GATES FAIL: %s, %0d read and %0d write clock edges, %0d and %0d due", name,
               read_pulses - read_start, write_pulses - write_start, read_edges_due - read_due,
               write_edges_due - write_due);
    end
    $display("%s: %0d reads, %0d writes, %0d read and %0d write clock edges over %0d cycles", name, reads, writes,
             read_pulses - read_start, write_pulses - write_start, cycles - cycle_start);
  endtask

  initial begin
    repeat (6) @(negedge clk);
    reset = 1'b0;
    phase(1'b0, "functional mode");
    phase(1'b1, "test mode");
    phase(1'b0, "functional mode again");
    if (errors == 0) $display("OWNER RAM GATES PASS");
    else $display("OWNER RAM GATES FAIL: %0d errors", errors);
    $finish;
  end

endmodule
