// Builds aligned segments from consecutive store words and drives the segment port.
// Stage 1 keeps the last two words of a row. In an unaligned row the first word only fills
// stage 1, and each later word completes a segment with the word before it. The shift and the
// padding of columns outside the picture with the edge sample take one cycle, from stage 1
// into stage 2, which holds the finished segment. Finished segments wait for the port in two
// registers used in turn, and the port reads the one at the head through a multiplexer.
module segment_rotator
  import tile_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [319:0] in_data,
  input  tag_t         in_tag,
  input  logic         in_aligned,
  output logic         accept,
  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [319:0] seg_data,
  output logic [6:0]   seg_row,
  output logic [1:0]   seg_col,
  output logic         seg_last,
  output logic         busy
);

  typedef struct packed {
    logic [6:0] row;
    logic [1:0] col;
    logic       last;
  } place_t;

  // stage 1: previous and current word
  logic            valid_1;
  logic [319:0]    low_1;
  logic [319:0]    high_1;
  logic [1:0]      fine_1;
  logic [3:0][2:0] coarse_1;
  logic [5:0]      lpad_1;
  logic [5:0]      rpad_1;
  place_t          place_1;
  logic            ready_2;
  logic            take;
  logic            clk_1;

  assign accept = !valid_1 || ready_2;
  assign take   = in_valid && accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else if (take) begin
      valid_1 <= in_tag.emit;
    end else if (ready_2) begin
      valid_1 <= 1'b0;
    end
  end

  clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_1)
  );

  // an aligned word is its own segment, so it goes into both halves
  always_ff @(posedge clk_1) begin
    high_1       <= in_data;
    low_1        <= in_aligned ? in_data : high_1;
    fine_1       <= in_tag.shift[1:0];
    coarse_1     <= {4{in_tag.shift[4:2]}};
    lpad_1       <= in_tag.lpad;
    rpad_1       <= in_tag.rpad;
    place_1.row  <= in_tag.row;
    place_1.col  <= in_tag.col;
    place_1.last <= in_tag.last;
  end

  // coarse shift and pad masks
  logic [639:0] pair;
  logic [349:0] coarse;
  logic [31:0]  lmask;
  logic [31:0]  rmask;

  // Each quarter of the coarse shifter has its own copy of the select, because one
  // register would drive some 350 multiplexers.
  assign pair = {high_1, low_1};

  for (genvar q = 0; q < 4; q++) begin : g_coarse
    localparam int LOW  = 88 * q;
    localparam int SIZE = (q == 3) ? 86 : 88;
    logic [639:0] moved;

    assign moved               = pair >> (40 * coarse_1[q]);
    assign coarse[LOW +: SIZE] = moved[LOW +: SIZE];
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lmask[i] = (6'(i) < lpad_1);
      rmask[i] = (6'(32 - i) <= rpad_1);
    end
  end

  // fine shift and padding
  logic [319:0] fine;
  logic [319:0] padded;

  assign fine = 320'(coarse >> (10 * fine_1));

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (lmask[i]) begin
        padded[10*i +: 10] = low_1[9:0];
      end else if (rmask[i]) begin
        padded[10*i +: 10] = high_1[319:310];
      end else begin
        padded[10*i +: 10] = fine[10*i +: 10];
      end
    end
  end

  // stage 2: the finished segment
  logic         valid_2;
  logic [319:0] segment_2;
  place_t       place_2;
  logic         skid_free;
  logic         load_2;
  logic         clk_2;

  assign ready_2 = !valid_2 || skid_free;
  assign load_2  = valid_1 && ready_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else if (ready_2) begin
      valid_2 <= valid_1;
    end
  end

  clock_gate u_gate_2 (
    .clk         (clk),
    .enable      (load_2),
    .test_enable (scan_en),
    .gated_clk   (clk_2)
  );

  always_ff @(posedge clk_2) begin
    segment_2 <= padded;
    place_2   <= place_1;
  end

  // segment registers
  // Entries A and B take turns. The head entry is at the port (out_valid), and the other one
  // holds a segment while the port stalls (skid_valid). A segment is written into the entry
  // that is not at the head, so the gates open on registered state and seg_ready only moves
  // the head and the flags. The head moves when a single output register would load, and the
  // port shows what that register would hold, except that after a reset it shows entry A.
  // seg_ready is kept off the clock gates, because a gate over 330 flops has its clock pin
  // about 170 ps ahead of them, and the enable check from the pin failed.
  logic            out_valid;
  logic            port_valid;
  logic            skid_valid;
  logic            head;
  logic            push;
  logic [319:0]    segment_a;
  logic [319:0]    segment_b;
  place_t          place_a;
  place_t          place_b;
  place_t          out_place;
  logic            clk_a;
  logic            clk_b;
  (* keep *) logic filled;

  assign skid_free = !skid_valid;
  assign push      = valid_2 && skid_free;
  assign filled    = skid_valid || valid_2;

  // seg_ready comes late in the cycle, so every next value is worked out for both of its
  // values from registered state, and seg_ready only picks one. The candidates are kept as
  // nets, since synthesis would otherwise fold seg_ready back into the deeper logic.
  // port_valid is a copy of out_valid that drives the pin alone, since the pin budget is short.
  (* keep *) logic held;
  (* keep *) logic kept;
  (* keep *) logic head_ready;
  (* keep *) logic head_stalled;
  logic            head_next;

  assign held         = filled || out_valid;
  assign kept         = filled && out_valid;
  assign head_ready   = head ^ filled;
  assign head_stalled = head ^ (filled && !out_valid);
  assign head_next    = seg_ready ? head_ready : head_stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      head       <= 1'b0;
    end else begin
      out_valid  <= seg_ready ? filled : held;
      port_valid <= seg_ready ? filled : held;
      skid_valid <= seg_ready ? 1'b0 : kept;
      head       <= head_next;
    end
  end

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (push && head),
    .test_enable (scan_en),
    .gated_clk   (clk_a)
  );

  always_ff @(posedge clk_a) begin
    segment_a <= segment_2;
    place_a   <= place_2;
  end

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (push && !head),
    .test_enable (scan_en),
    .gated_clk   (clk_b)
  );

  always_ff @(posedge clk_b) begin
    segment_b <= segment_2;
    place_b   <= place_2;
  end

  // port multiplexer
  // Each band of four lanes reads its own pair of one-hot copies of the head, so that a copy
  // drives 40 multiplexers and the pins keep their short budget.
  localparam int BAND_BITS  = 40;
  localparam int BANDS      = 320 / BAND_BITS;
  localparam int PLACE_BAND = BANDS / 2;

  logic [BANDS-1:0] show_a;
  logic [BANDS-1:0] show_b;

  // The copies load the next head rather than toggle, because synthesis would turn a toggle
  // into a clock gate on seg_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      show_a <= '1;
      show_b <= '0;
    end else begin
      show_a <= {BANDS{!head_next}};
      show_b <= {BANDS{head_next}};
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_band
    localparam int LOW = BAND_BITS * b;

    assign seg_data[LOW +: BAND_BITS] = ({BAND_BITS{show_a[b]}} & segment_a[LOW +: BAND_BITS])
                                      | ({BAND_BITS{show_b[b]}} & segment_b[LOW +: BAND_BITS]);
  end

  assign out_place = ({$bits(place_t){show_a[PLACE_BAND]}} & place_a)
                   | ({$bits(place_t){show_b[PLACE_BAND]}} & place_b);

  assign seg_valid = port_valid;
  assign seg_row   = out_place.row;
  assign seg_col   = out_place.col;
  assign seg_last  = out_place.last;
  assign busy      = valid_1 || valid_2 || out_valid || skid_valid;

endmodule
