// Held-cycle count of one selected tile, in the core domain. The selected
// tile's STATUS held bit is registered once here, at the north end of the
// column, and each registered 1 adds one to a saturating count. A write to
// HELD_SELECT clears that register and the count, so a count always belongs
// to one tile. The read value is merged into the read-data register's next
// value, so that the released read multiplexer stays as it is.

module held_counter (
  input  logic        clk,
  input  logic        rst_n,

  // the top's STATUS held bit of each tile
  input  logic [7:0]  status_held,

  // the access being served by the register file
  input  logic        req,
  input  logic        ack,
  input  logic        write,
  input  logic        access_held,
  input  logic        index_low,
  input  logic [2:0]  wdata,
  input  logic [3:0]  wstrb,

  // read-data register: its next value without and with these registers
  input  logic [31:0] read_kept,
  output logic [31:0] read_next
);

  // access capture
  logic held_access;

  always_ff @(posedge clk) begin
    held_access <= access_held;
  end

  // decode
  logic serve;
  logic write_select;
  logic write_clear;
  logic read_held;

  assign serve = req & ~ack & held_access;
  assign write_select = serve & write & ~index_low & wstrb[0];
  assign write_clear = serve & write & index_low & (wstrb != 4'd0);
  assign read_held = serve & ~write;

  // select
  logic [2:0] select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= 3'd0;
    end else if (write_select) begin
      select <= wdata;
    end
  end

  // registered held bit of the selected tile
  logic held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (write_select) begin
      held <= 1'b0;
    end else begin
      held <= status_held[select];
    end
  end

  // count
  // A clearing write that meets a held cycle leaves 1, as the error counters do.
  logic [31:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write_select) begin
      count <= '0;
    end else if (write_clear) begin
      count <= {31'd0, held};
    end else if (held && count != '1) begin
      count <= count + 32'd1;
    end
  end

  // read merge
  logic [31:0] read_value;

  assign read_value = index_low ? count : {29'd0, select};
  assign read_next = read_held ? read_value : read_kept;

endmodule
