// Schedule builder with request queue, four-entry pick window and operand-row credits.
module ogu_sched (
  input              clk,
  input              core_rst,
  input              scan_en,

  input              request_valid,
  input  [2:0]       request_count,        // 1 to 4
  input  [107:0]     requests,             // four requests, oldest in the low bits
  output reg [5:0]   queue_count,

  input              stage_tile,
  input  [8:0]       written_count,
  input              reserve,

  input              tc_release,

  output reg [3:0]   read_enable,
  output reg [31:0]  read_address,

  output             pick_valid,
  output             pick_first,
  output [3:0]       pick_slots,
  output [7:0]       pick_slot_bank,
  output [31:0]      pick_bitmap,
  output [1:0]       pick_swizzle,
  output [5:0]       pick_row,

  output reg         issue_valid,
  output reg [5:0]   issue_row,
  output reg         retire_valid,
  output reg         retire_tile,
  output reg         online,

  output             window_full,
  output reg         count_conflict,
  output reg         count_credit_stall,
  output [6:0]       status_credits,
  output             sched_idle
);

  // REQUEST FIELDS
  localparam WIDTH     = 27;
  localparam BANK      = 0;
  localparam NOBANK    = 2;
  localparam ROW       = 3;
  localparam SLOT      = 11;
  localparam MASK      = 13;
  localparam FIRST     = 21;
  localparam LAST      = 22;
  localparam TILE_LAST = 23;
  localparam TILE      = 24;
  localparam SWIZZLE   = 25;

  localparam DEPTH = 32;

  integer e;
  integer i;
  integer k;
  integer j;
  integer s;
  genvar n;

  // QUEUE STORAGE
  reg  [4:0]          write_pointer;
  reg  [DEPTH-1:0]    read_select;         // one-hot head position
  wire [DEPTH*WIDTH-1:0] queue_flat;

  generate
    for (n = 0; n < DEPTH; n = n + 1) begin : gen_queue
      localparam [4:0] INDEX = n;
      wire [4:0] offset = INDEX - write_pointer;
      wire       load = request_valid & ({2'b00, request_count} > offset);
      wire       gclk;
      reg  [WIDTH-1:0] entry;

      ogu_clock_gate u_gate (
        .clk     (clk),
        .enable  (load),
        .reset   (core_rst),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always @(posedge gclk) begin
        entry <= requests[offset[1:0]*WIDTH +: WIDTH];
      end

      assign queue_flat[n*WIDTH +: WIDTH] = entry;
    end
  endgenerate

  // QUEUE HEAD
  reg [WIDTH-1:0] head [0:3];
  reg [3:0]       head_ready;
  reg             chain;

  always @* begin
    for (i = 0; i < 4; i = i + 1) begin
      head[i] = {WIDTH{1'b0}};
      for (k = 0; k < DEPTH; k = k + 1) begin
        head[i] = head[i] | ({WIDTH{read_select[(k + DEPTH - i) % DEPTH]}} & queue_flat[k*WIDTH +: WIDTH]);
      end
    end
    chain = 1'b1;
    for (i = 0; i < 4; i = i + 1) begin
      head_ready[i] = chain & ({26'd0, queue_count} > i) & (head[i][TILE] == stage_tile) &
                      ({1'b0, head[i][ROW +: 8]} < written_count);
      chain = head_ready[i];
    end
  end

  // WINDOW
  reg [WIDTH-1:0] window [0:3];
  reg [3:0]       window_bank [0:3];      // one-hot, zero for a request without a bank
  reg [3:0]       window_valid;
  reg             row_open;
  reg             last_granted;
  reg             tile_last_granted;
  reg             credit_ok;
  reg [6:0]       credit_count;
  reg [5:0]       operand_row;

  // PICK
  reg [3:0] same_row;
  reg [3:0] grant;
  reg [3:0] blocked;
  reg [3:0] used;
  reg       bank_taken;
  reg       allowed;

  always @* begin
    allowed = row_open | credit_ok;
    same_row[0] = window_valid[0];
    for (e = 1; e < 4; e = e + 1) begin
      same_row[e] = same_row[e-1] & window_valid[e] & ~window[e][FIRST];
    end
    used = 4'b0000;
    for (e = 0; e < 4; e = e + 1) begin
      bank_taken = reserve | (|(window_bank[e] & used));
      grant[e] = allowed & same_row[e] & (window[e][NOBANK] | ~bank_taken);
      blocked[e] = same_row[e] & ~window[e][NOBANK] & bank_taken;
      if (same_row[e]) begin
        used = used | window_bank[e];
      end
    end
  end

  wire any_grant = |grant;
  wire first_pick = any_grant & ~row_open;
  // The last request of a row can be granted ahead of an older one that lost its bank
  wire last_now = |(grant & {window[3][LAST], window[2][LAST], window[1][LAST], window[0][LAST]});
  wire tile_last_now = |(grant & {window[3][TILE_LAST], window[2][TILE_LAST], window[1][TILE_LAST], window[0][TILE_LAST]});
  wire row_done = (last_now | last_granted) & ~(|(same_row & ~grant));
  wire tile_done = row_done & (tile_last_now | tile_last_granted);

  // SLOT VIEW OF THE PICK
  // Bank and bitmap come from the whole oldest row, so only the slot mask waits for the grants
  reg [3:0]  slots;
  reg [7:0]  slot_bank;
  reg [31:0] bitmap;
  reg [3:0]  bank_read;
  reg [31:0] bank_row;

  always @* begin
    slots = 4'b0000;
    slot_bank = 8'h00;
    bitmap = 32'h0;
    bank_read = 4'b0000;
    bank_row = 32'h0;
    for (e = 0; e < 4; e = e + 1) begin
      for (s = 0; s < 4; s = s + 1) begin
        if (grant[e] && window[e][SLOT +: 2] == s[1:0]) begin
          slots[s] = 1'b1;
        end
        if (same_row[e] && window[e][SLOT +: 2] == s[1:0]) begin
          slot_bank[2*s +: 2] = slot_bank[2*s +: 2] | window[e][BANK +: 2];
          bitmap[8*s +: 8] = bitmap[8*s +: 8] | window[e][MASK +: 8];
        end
        if (grant[e] && window_bank[e][s]) begin
          bank_read[s] = 1'b1;
          bank_row[8*s +: 8] = bank_row[8*s +: 8] | window[e][ROW +: 8];
        end
      end
    end
  end

  assign pick_valid = any_grant;
  assign pick_first = first_pick;
  assign pick_slots = slots;
  assign pick_slot_bank = slot_bank;
  assign pick_bitmap = bitmap;
  assign pick_swizzle = window[0][SWIZZLE +: 2];
  assign pick_row = operand_row;

  // WINDOW REFILL
  reg [3:0]       remaining;
  reg [2:0]       rank [0:3];
  reg [2:0]       remaining_count;
  reg [WIDTH-1:0] next_entry [0:3];
  reg [3:0]       next_bank [0:3];
  reg [3:0]       next_valid;
  reg [3:0]       head_bank [0:3];
  reg [3:0]       moved;
  reg [4:0]       taken;                  // one-hot count of heads moved into the window

  always @* begin
    remaining = window_valid & ~grant;
    remaining_count = 3'd0;
    for (e = 0; e < 4; e = e + 1) begin
      rank[e] = remaining_count;
      remaining_count = remaining_count + {2'b00, remaining[e]};
    end
    for (i = 0; i < 4; i = i + 1) begin
      head_bank[i] = head[i][NOBANK] ? 4'b0000 : (4'b0001 << head[i][BANK +: 2]);
    end
    for (k = 0; k < 4; k = k + 1) begin
      next_entry[k] = {WIDTH{1'b0}};
      next_bank[k] = 4'b0000;
      next_valid[k] = 1'b0;
      for (e = 0; e < 4; e = e + 1) begin
        if (remaining[e] && rank[e] == k[2:0]) begin
          next_entry[k] = next_entry[k] | window[e];
          next_bank[k] = next_bank[k] | window_bank[e];
          next_valid[k] = 1'b1;
        end
      end
      for (i = 0; i < 4; i = i + 1) begin
        if (head_ready[i] && remaining_count + i[2:0] == k[2:0]) begin
          next_entry[k] = next_entry[k] | head[i];
          next_bank[k] = next_bank[k] | head_bank[i];
          next_valid[k] = 1'b1;
        end
      end
    end
    for (i = 0; i < 4; i = i + 1) begin
      moved[i] = head_ready[i] & (remaining_count + i[2:0] < 3'd4);
    end
    taken[0] = ~moved[0];
    for (i = 1; i < 4; i = i + 1) begin
      taken[i] = moved[i-1] & ~moved[i];
    end
    taken[4] = moved[3];
  end

  always @(posedge clk) begin
    for (j = 0; j < 4; j = j + 1) begin
      window[j] <= next_entry[j];
      window_bank[j] <= next_bank[j];
    end
  end

  // QUEUE AND WINDOW STATE
  // The head rotation and occupancy for every possible take are formed beside the pick, which then
  // selects one, so that no adder sits behind the pick.
  wire [2:0]        push_count = request_valid ? request_count : 3'd0;
  wire [5:0]        pushed_count = queue_count + {3'b000, push_count};
  reg  [DEPTH-1:0]  next_select;
  reg  [5:0]        next_count;

  always @* begin
    next_select = {DEPTH{1'b0}};
    next_count = 6'd0;
    for (k = 0; k < 5; k = k + 1) begin
      next_select = next_select | ({DEPTH{taken[k]}} & ((read_select << k) | (read_select >> (DEPTH - k))));
      next_count = next_count | ({6{taken[k]}} & (pushed_count - k[5:0]));
    end
  end

  always @(posedge clk) begin
    if (core_rst) begin
      window_valid <= 4'b0000;
      write_pointer <= 5'd0;
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      queue_count <= 6'd0;
      row_open <= 1'b0;
      last_granted <= 1'b0;
      tile_last_granted <= 1'b0;
      operand_row <= 6'd0;
    end else begin
      window_valid <= next_valid;
      write_pointer <= write_pointer + {2'b00, push_count};
      read_select <= next_select;
      queue_count <= next_count;
      if (any_grant) begin
        row_open <= ~row_done;
        last_granted <= ~row_done & (last_now | last_granted);
        tile_last_granted <= ~row_done & (tile_last_now | tile_last_granted);
      end
      if (row_done) begin
        operand_row <= operand_row + 6'd1;
      end
    end
  end

  // CREDITS
  wire       credit_give = tc_release & ~(credit_count[6] & ~first_pick);
  wire [6:0] credit_next = credit_count - {6'd0, first_pick} + {6'd0, credit_give};

  always @(posedge clk) begin
    if (core_rst) begin
      credit_count <= 7'd64;
      credit_ok <= 1'b1;
    end else begin
      credit_count <= credit_next;
      credit_ok <= |credit_next;
    end
  end

  // ISSUE REGISTERS
  always @(posedge clk) begin
    read_address <= bank_row;
    issue_row <= operand_row;
    retire_tile <= window[0][TILE];
  end

  always @(posedge clk) begin
    if (core_rst) begin
      read_enable <= 4'b0000;
      issue_valid <= 1'b0;
      retire_valid <= 1'b0;
      online <= 1'b0;
      count_conflict <= 1'b0;
      count_credit_stall <= 1'b0;
    end else begin
      read_enable <= bank_read;
      issue_valid <= row_done;
      retire_valid <= tile_done;
      online <= 1'b1;
      count_conflict <= allowed & (|blocked);
      count_credit_stall <= window_valid[0] & ~row_open & ~credit_ok;
    end
  end

  assign window_full = window_valid[3];
  assign status_credits = credit_count;
  assign sched_idle = (queue_count == 6'd0) & ~window_valid[0];

endmodule
