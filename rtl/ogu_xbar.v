// Element crossbar that places the gathered segments in the swizzled lane order.
module ogu_xbar #(
  parameter LANES = 32
) (
  input                  clk,
  input                  core_rst,
  input                  scan_en,

  input                  pick_valid,
  input                  pick_first,
  input  [3:0]           pick_slots,
  input  [7:0]           pick_slot_bank,
  input  [31:0]          pick_bitmap,
  input  [1:0]           pick_swizzle,
  input  [5:0]           pick_row,

  input  [511:0]         read_data,

  output reg             out_valid,
  output reg [511:0]     out_data,
  output reg [LANES-1:0] out_lanes,
  output reg [5:0]       out_row
);

  localparam PER_SLOT = LANES / 4;
  localparam LANE_BITS = 512 / LANES;
  localparam ELEMENTS = LANE_BITS / 16;
  localparam SELECT = (LANES > 32) ? 6 : (LANES > 16) ? 5 : (LANES > 8) ? 4 : 3;
  localparam CONTROL = LANES * SELECT + 32 + LANES + 6;

  integer o;
  integer k;
  integer source;
  integer source_slot;
  integer source_lane;
  integer rotate;
  integer index;

  // LANE SELECTS
  reg [LANES*SELECT-1:0] select;
  reg [31:0]             element_mask;
  reg [LANES-1:0]        lane_write;

  always @* begin
    rotate = {30'd0, pick_row[1:0]};
    for (o = 0; o < LANES; o = o + 1) begin
      case (pick_swizzle)
        2'd1:    source = (o / PER_SLOT) * PER_SLOT + ((o % PER_SLOT) ^ (o / PER_SLOT));
        2'd2:    source = ((o / PER_SLOT + rotate) % 4) * PER_SLOT + o % PER_SLOT;
        2'd3:    source = (o % 4) * PER_SLOT + o / 4;
        default: source = o;
      endcase
      source_slot = source / PER_SLOT;
      source_lane = source % PER_SLOT;
      index = {30'd0, pick_slot_bank[2*source_slot +: 2]} * PER_SLOT + source_lane;
      select[SELECT*o +: SELECT] = index[SELECT-1:0];
      for (k = 0; k < ELEMENTS; k = k + 1) begin
        element_mask[ELEMENTS*o + k] = pick_bitmap[ELEMENTS*source + k] & pick_slots[source_slot];
      end
      lane_write[o] = pick_first | pick_slots[source_slot];
    end
  end

  // SELECT PIPELINE
  reg  [CONTROL-1:0] issue_control;
  reg  [CONTROL-1:0] read_control;
  reg  [CONTROL-1:0] register_control;
  reg  [2:0]         valid;
  wire [2:0]         control_gclk;

  ogu_clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (pick_valid),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (control_gclk[0])
  );

  ogu_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (valid[0]),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (control_gclk[1])
  );

  ogu_clock_gate u_register_gate (
    .clk     (clk),
    .enable  (valid[1]),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (control_gclk[2])
  );

  always @(posedge control_gclk[0]) begin
    issue_control <= {pick_row, lane_write, element_mask, select};
  end

  always @(posedge control_gclk[1]) begin
    read_control <= issue_control;
  end

  always @(posedge control_gclk[2]) begin
    register_control <= read_control;
  end

  always @(posedge clk) begin
    if (core_rst) begin
      valid <= 3'b000;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[1:0], pick_valid};
      out_valid <= valid[2];
    end
  end

  // CROSSBAR
  wire [LANES*SELECT-1:0] lane_select = register_control[LANES*SELECT-1:0];
  wire [31:0]             lane_mask = register_control[LANES*SELECT +: 32];
  reg  [511:0]            crossed;

  always @* begin
    for (o = 0; o < LANES; o = o + 1) begin
      crossed[LANE_BITS*o +: LANE_BITS] = read_data[LANE_BITS*lane_select[SELECT*o +: SELECT] +: LANE_BITS];
      for (k = 0; k < ELEMENTS; k = k + 1) begin
        crossed[LANE_BITS*o + 16*k +: 16] = crossed[LANE_BITS*o + 16*k +: 16] & {16{lane_mask[ELEMENTS*o + k]}};
      end
    end
  end

  wire output_gclk;

  ogu_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (valid[2]),
    .reset   (core_rst),
    .scan_en (scan_en),
    .gclk    (output_gclk)
  );

  always @(posedge output_gclk) begin
    out_data <= crossed;
    out_lanes <= register_control[LANES*SELECT + 32 +: LANES];
    out_row <= register_control[LANES*SELECT + 32 + LANES +: 6];
  end

endmodule
