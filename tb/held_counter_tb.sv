// Saturation of the held-cycle count, with the count deposited near all ones
`timescale 1ns/1ps

module held_counter_tb;

  logic        clk;
  logic        rst_n;
  logic [7:0]  status_held;
  logic        req;
  logic        ack;
  logic        write;
  logic        access_held;
  logic        index_low;
  logic [2:0]  wdata;
  logic [3:0]  wstrb;
  logic [31:0] read_kept;
  logic [31:0] read_next;

  int errors;
  int cycle;

  held_counter dut (.*);

  initial begin
    clk = 0;
    forever #0.5 clk = !clk;
  end

  always @(posedge clk)
    cycle++;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // one access served in the next cycle, with the request and acknowledge of the register file
  task automatic serve(input bit is_write, input bit low, input logic [2:0] data, input logic [3:0] strobe);
    @(negedge clk);
    req = 1;
    ack = 0;
    write = is_write;
    index_low = low;
    wdata = data;
    wstrb = strobe;
    access_held = 1;
    @(negedge clk);
    access_held = 0;
    @(negedge clk);
    req = 0;
  endtask

  // count as a read of HELD_CYCLES returns it
  task automatic read_count(output logic [31:0] value);
    @(negedge clk);
    req = 1;
    ack = 0;
    write = 0;
    index_low = 1;
    access_held = 1;
    @(negedge clk);
    access_held = 0;
    value = read_next;
    req = 0;
    @(negedge clk);
  endtask

  task automatic deposit(input logic [31:0] value);
    @(negedge clk);
    dut.count = value;
  endtask

  task automatic expect_count(input logic [31:0] want, input string what);
    logic [31:0] value;
    read_count(value);
    if (value !== want)
      fail($sformatf("%s: count %08h, expected %08h", what, value, want));
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] last;
    errors = 0;
    cycle = 0;
    rst_n = 0;
    status_held = 8'h00;
    req = 0;
    ack = 0;
    write = 0;
    access_held = 0;
    index_low = 0;
    wdata = 0;
    wstrb = 0;
    read_kept = 32'h1234_5678;
    repeat (4) @(negedge clk);
    rst_n = 1;
    serve(1, 0, 3'd5, 4'h1);

    // held in every cycle from 16 below all ones: the count climbs, then stays
    status_held = 8'h20;
    repeat (4) @(negedge clk);
    deposit(32'hFFFF_FFF0);
    last = 32'hFFFF_FFF0;
    for (int n = 0; n < 30; n++) begin
      read_count(value);
      if (value < last || value - last > 32'd3 || (last == 32'hFFFF_FFFF && value !== last))
        fail($sformatf("count went from %08h to %08h while held", last, value));
      last = value;
    end
    if (last !== 32'hFFFF_FFFF)
      fail($sformatf("count %08h after 16 held cycles from FFFFFFF0", last));
    repeat (20) @(negedge clk);
    expect_count(32'hFFFF_FFFF, "saturated and still held");

    // stays when the tile is no longer held
    status_held = 8'h00;
    repeat (6) @(negedge clk);
    expect_count(32'hFFFF_FFFF, "saturated, tile idle");

    // a clear leaves it at 0, or 1 with the tile held in the clearing cycle
    serve(1, 1, 3'd0, 4'h2);
    expect_count(32'h0, "cleared from saturation, tile idle");
    deposit(32'hFFFF_FFFF);
    status_held = 8'h20;
    repeat (6) @(negedge clk);
    expect_count(32'hFFFF_FFFF, "deposited at all ones and held");
    serve(1, 1, 3'd0, 4'h8);
    status_held = 8'h00;
    repeat (6) @(negedge clk);
    read_count(value);
    if (value === 32'hFFFF_FFFF || value > 32'd4)
      fail($sformatf("count %08h after a clear from saturation", value));

    // a select write from saturation restarts the count at 0
    deposit(32'hFFFF_FFFF);
    status_held = 8'h20;
    repeat (4) @(negedge clk);
    serve(1, 0, 3'd2, 4'h1);
    repeat (6) @(negedge clk);
    expect_count(32'h0, "select of an idle tile from saturation");
    serve(1, 0, 3'd5, 4'h1);
    repeat (10) @(negedge clk);
    read_count(value);
    if (value === 32'hFFFF_FFFF || value > 32'd12)
      fail($sformatf("count %08h after a select write from saturation", value));

    // near all ones without a hold it holds still
    status_held = 8'h00;
    repeat (6) @(negedge clk);
    deposit(32'hFFFF_FFFE);
    repeat (10) @(negedge clk);
    expect_count(32'hFFFF_FFFE, "one below all ones, tile idle");
    status_held = 8'hDF;
    repeat (10) @(negedge clk);
    expect_count(32'hFFFF_FFFE, "other tiles held");

    // no access served: the read data register keeps its own next value
    @(negedge clk);
    if (read_next !== read_kept)
      fail($sformatf("read data %08h with no access served, expected %08h", read_next, read_kept));

    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #5000;
    $display("ERROR watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
