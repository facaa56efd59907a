// ============================================================================
// fakeram7_256x256_tb.sv : 256x256 model against two 256x128 models
// ============================================================================

`timescale 1ns/1ps

module fakeram7_256x256_tb;

  // ---------------------------------------------------------------- run length
  localparam int RANDOM_CYCLES   = 4000;
  localparam int WINDOW_WORDS    = 16;
  localparam int MIN_KNOWN_READS = 2000;
  localparam int MIN_X_READS     = 2000;
  localparam int ERRORS_SHOWN    = 20;

  // ---------------------------------------------------------------- clock
  logic clk = 1'b0;

  always #5.0 clk = ~clk;

  // ---------------------------------------------------------------- macros
  logic         ce_in   = 1'b0;
  logic         we_in   = 1'b0;
  logic [7:0]   addr_in = '0;
  logic [255:0] wd_in   = '0;
  logic [255:0] rd_wide;
  logic [127:0] rd_low;
  logic [127:0] rd_high;

  fakeram7_256x256 u_wide (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_wide)
  );

  fakeram_256x128 u_low (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[127:0]),
    .rd_out  (rd_low)
  );

  fakeram_256x128 u_high (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in[255:128]),
    .rd_out  (rd_high)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  int    cycle_count;
  int    error_count;
  int    known_reads;
  int    x_reads;
  int    check_errors [string];
  string first_failure = "";

  function automatic void fail(string check, string text);
    error_count++;
    if (check_errors.exists(check))
      check_errors[check]++;
    else
      check_errors[check] = 1;
    if (first_failure == "")
      first_failure = check;
    if (error_count <= ERRORS_SHOWN)
      $error("check %s, cycle %0d: %s", check, cycle_count, text);
  endfunction

  function automatic void compare(string check);
    logic [255:0] expected;
    expected = {rd_high, rd_low};
    if (rd_wide !== expected)
      fail(check, $sformatf("addr %02h ce %b we %b\n  256x256 %h\n  2x128   %h",
                            addr_in, ce_in, we_in, rd_wide, expected));
    if (!$isunknown(expected))
      known_reads++;
    else if (expected === 'x)
      x_reads++;
  endfunction

  // Inputs change on the falling edge, away from the models' rising edge,
  // and the outputs are compared just after the rising edge.
  task automatic cycle(string check, logic ce, logic we, logic [7:0] addr, logic [255:0] data);
    @(negedge clk);
    ce_in   = ce;
    we_in   = we;
    addr_in = addr;
    wd_in   = data;
    @(posedge clk);
    #1.0;
    cycle_count++;
    compare(check);
  endtask

  // Direct expectations guard against a fault shared by both models.
  task automatic expect_word(string check, logic [255:0] word);
    if (rd_wide !== word)
      fail(check, $sformatf("addr %02h expected %h\n  read %h", addr_in, word, rd_wide));
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic [255:0] image [256];

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom();
    return word;
  endfunction

  task automatic write(string check, logic [7:0] addr, logic [255:0] data);
    cycle(check, 1'b1, 1'b1, addr, data);
    expect_word(check, 'x);
    image[addr] = data;
  endtask

  task automatic read(string check, logic [7:0] addr);
    cycle(check, 1'b1, 1'b0, addr, random_word());
  endtask

  task automatic idle(string check);
    cycle(check, 1'b0, $urandom_range(0, 1), 8'($urandom()), random_word());
    expect_word(check, 'x);
  endtask

  task automatic fill_all(string check);
    for (int a = 0; a < 256; a++)
      write(check, 8'(a), random_word());
    for (int a = 0; a < 256; a++) begin
      read(check, 8'(a));
      expect_word(check, image[a]);
    end
  endtask

  task automatic read_all_unknown(string check);
    for (int a = 0; a < 256; a++) begin
      read(check, 8'(a));
      expect_word(check, 'x);
    end
  endtask

  // Reads and writes stay mostly inside a small window, so that most reads
  // find a word written earlier in the run.
  task automatic random_traffic(string check, int cycles, int x_per_mille);
    logic [7:0]   addr;
    logic         ce;
    logic         we;
    int           draw;
    for (int n = 0; n < cycles; n++) begin
      addr = $urandom_range(0, 3) == 0 ? 8'($urandom()) : 8'($urandom_range(0, WINDOW_WORDS - 1));
      ce   = $urandom_range(0, 3) != 0;
      we   = $urandom_range(0, 2) == 0;
      draw = $urandom_range(0, 999);
      if (draw < x_per_mille) begin
        case ($urandom_range(0, 2))
          0: ce = 1'bx;
          1: we = 1'bx;
          default: addr[$urandom_range(0, 7)] = 1'bx;
        endcase
        cycle({check, " unknown control"}, ce, we, addr, random_word());
        for (int a = 0; a < WINDOW_WORDS; a++)
          write({check, " window refill"}, 8'(a), random_word());
      end else begin
        cycle(check, ce, we, addr, random_word());
      end
    end
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  logic [255:0] first;
  logic [255:0] second;
  logic [255:0] partial;

  initial begin
    repeat (2) @(posedge clk);

    // Write, read and idle
    first = random_word();
    write("write then read", 8'h21, first);
    read("write then read", 8'h21);
    expect_word("write then read", first);
    idle("idle after read");
    read("read after idle", 8'h21);
    expect_word("read after idle", first);

    // Refill of a word that holds another line
    second = ~first;
    write("refill", 8'h21, second);
    read("refill", 8'h21);
    expect_word("refill", second);
    write("refill", 8'h21, first & second);
    read("refill", 8'h21);
    expect_word("refill", '0);

    // Back-to-back writes and reads
    write("back to back", 8'h40, first);
    write("back to back", 8'h41, second);
    read("back to back", 8'h40);
    expect_word("back to back", first);
    read("back to back", 8'h41);
    expect_word("back to back", second);
    write("back to back", 8'h40, second);
    read("back to back", 8'h40);
    expect_word("back to back", second);

    // Write enable while the macro is off
    cycle("write enable while off", 1'b0, 1'b1, 8'h40, first);
    read("write enable while off", 8'h40);
    expect_word("write enable while off", second);

    // Whole array
    fill_all("fill");

    // Random traffic
    random_traffic("random", RANDOM_CYCLES, 0);

    // Unknown controls while off leave the array as it is
    fill_all("fill");
    cycle("unknown we and addr while off", 1'b0, 1'bx, 8'hxx, random_word());
    expect_word("unknown we and addr while off", 'x);
    for (int a = 0; a < 256; a++) begin
      read("unknown we and addr while off", 8'(a));
      expect_word("unknown we and addr while off", image[a]);
    end

    // Unknown ce
    fill_all("fill");
    cycle("unknown ce", 1'bx, 1'b0, 8'h33, random_word());
    expect_word("unknown ce", 'x);
    read_all_unknown("unknown ce");

    // Floating ce
    fill_all("fill");
    cycle("floating ce", 1'bz, 1'b1, 8'h33, random_word());
    read_all_unknown("floating ce");

    // Unknown we
    fill_all("fill");
    cycle("unknown we", 1'b1, 1'bx, 8'h33, random_word());
    expect_word("unknown we", 'x);
    read_all_unknown("unknown we");

    // Unknown address bit on a read
    fill_all("fill");
    cycle("unknown address on read", 1'b1, 1'b0, 8'b0011_x011, random_word());
    expect_word("unknown address on read", 'x);
    read_all_unknown("unknown address on read");

    // Unknown address bit on a write
    fill_all("fill");
    cycle("unknown address on write", 1'b1, 1'b1, 8'bx011_0011, random_word());
    read_all_unknown("unknown address on write");

    // Unknown write data reach only the word written
    fill_all("fill");
    partial = random_word();
    partial[200:72] = 'x;
    write("unknown write data", 8'h55, partial);
    read("unknown write data", 8'h55);
    expect_word("unknown write data", partial);
    read("unknown write data", 8'h56);
    expect_word("unknown write data", image[8'h56]);

    // Random traffic with unknown controls
    fill_all("fill");
    random_traffic("random with unknowns", RANDOM_CYCLES, 10);

    idle("end");

    // The comparison must have seen known words and unknown words
    if (known_reads < MIN_KNOWN_READS)
      fail("coverage", $sformatf("%0d reads of known words, at least %0d needed", known_reads, MIN_KNOWN_READS));
    if (x_reads < MIN_X_READS)
      fail("coverage", $sformatf("%0d unknown reads, at least %0d needed", x_reads, MIN_X_READS));

    $display("SUMMARY sram model: %0d cycles, %0d reads of known words, %0d unknown reads",
             cycle_count, known_reads, x_reads);
    if (error_count == 0) begin
      $display("SRAM MODEL PASS");
      $finish;
    end
    foreach (check_errors[check])
      $display("FAILED CHECK %s: %0d mismatches", check, check_errors[check]);
    $fatal(1, "SRAM MODEL FAIL: %0d mismatches, first in check %s", error_count, first_failure);
  end

endmodule
