// ============================================================================
// sb_tb_emu_master.sv : emulator request master with programmable gaps
// ============================================================================

`timescale 1ns/1ps

module sb_tb_emu_master #(
  parameter realtime SKEW = 1.0
) (
  input  logic         emu_clk,
  input  logic         rst_emu_n,
  output logic         emu_req_valid,
  input  logic         emu_req_ready,
  output logic         emu_req_write,
  output logic [31:0]  emu_req_line,
  output logic [7:0]   emu_req_source,
  output logic [127:0] emu_req_data,
  output logic         emu_req_last
);

  typedef struct {
    bit           write;
    logic [31:0]  line;
    logic [7:0]   source;
    logic [511:0] data;
  } command_t;

  command_t commands[$];

  // ---------------------------------------------------------------- settings
  int gap_max      = 3;
  int beat_gap_max = 1;

  // ---------------------------------------------------------------- progress
  int      accepted;
  int      reads_done;
  int      writes_done;
  int      abandoned;

  logic    sampled_ready;
  bit      busy;
  int      beat;
  int      wait_cycles;
  command_t current;

  always @(negedge emu_clk) sampled_ready = emu_req_ready;

  initial begin
    emu_req_valid = 1'b0;
    scramble();
  end

  // Idle payload carries noise, so that only valid qualifies it.
  function automatic void scramble();
    emu_req_write  = 1'($urandom);
    emu_req_line   = $urandom;
    emu_req_source = 8'($urandom);
    emu_req_data   = {$urandom, $urandom, $urandom, $urandom};
    emu_req_last   = 1'($urandom);
  endfunction

  function automatic void present();
    emu_req_valid  = 1'b1;
    emu_req_write  = current.write;
    emu_req_line   = beat == 0 ? current.line : 32'($urandom);
    emu_req_source = beat == 0 ? current.source : 8'($urandom);
    emu_req_data   = current.write ? current.data[128*beat +: 128] : {$urandom, $urandom, $urandom, $urandom};
    emu_req_last   = !current.write || beat == 3;
  endfunction

  function automatic void withdraw();
    emu_req_valid = 1'b0;
    scramble();
  endfunction

  always @(posedge emu_clk) begin
    bit taken;
    taken = emu_req_valid === 1'b1 && sampled_ready === 1'b1;
    #(SKEW);

    if (!rst_emu_n) begin
      if (busy)
        abandoned++;
      busy        = 0;
      wait_cycles = 0;
      withdraw();
    end else begin
      if (taken && busy) begin
        accepted++;
        if (!current.write || beat == 3) begin
          if (current.write)
            writes_done++;
          else
            reads_done++;
          busy        = 0;
          wait_cycles = gap_max > 0 ? $urandom_range(gap_max, 0) : 0;
          withdraw();
        end else begin
          beat++;
          wait_cycles = beat_gap_max > 0 ? $urandom_range(beat_gap_max, 0) : 0;
          if (wait_cycles > 0)
            withdraw();
          else
            present();
        end
      end else if (busy && wait_cycles > 0) begin
        wait_cycles--;
        if (wait_cycles == 0)
          present();
      end

      if (!busy) begin
        if (wait_cycles > 0)
          wait_cycles--;
        else if (commands.size() > 0) begin
          current = commands.pop_front();
          busy    = 1;
          beat    = 0;
          present();
        end
      end
    end
  end

  // ---------------------------------------------------------------- requests
  function automatic void read(logic [31:0] line, logic [7:0] source);
    command_t entry;
    entry.write  = 0;
    entry.line   = line;
    entry.source = source;
    entry.data   = '0;
    commands.push_back(entry);
  endfunction

  function automatic void write(logic [31:0] line, logic [7:0] source, logic [511:0] data);
    command_t entry;
    entry.write  = 1;
    entry.line   = line;
    entry.source = source;
    entry.data   = data;
    commands.push_back(entry);
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32*w +: 32] = $urandom;
    return data;
  endfunction

  function automatic bit quiet();
    return commands.size() == 0 && !busy;
  endfunction

  task automatic wait_quiet(realtime limit);
    realtime give_up = $realtime + limit;
    while (!quiet() && $realtime < give_up)
      @(posedge emu_clk);
  endtask

  function automatic void set_pace(int gap, int beat_gap);
    gap_max      = gap;
    beat_gap_max = beat_gap;
  endfunction

endmodule
