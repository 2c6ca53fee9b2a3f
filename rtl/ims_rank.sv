// One rank lane finds the k-th smallest of a group of DEPTH values that arrive
// in consecutive cycles, with the next group allowed to follow at once. Since
// the k-th smallest is also the (DEPTH+1-k)-th largest, values enter
// bit-inverted for k above DEPTH/2, and the lane keeps only the m <= DEPTH/2
// smallest, in ascending order in the top m entries of a register array. The
// top entry is the result, taken in the cycle after a group's last value while
// the array already takes the next group, so rank must hold until then.

module ims_rank #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic                     in_last,
  input  logic [WIDTH-1:0]         in_data,
  input  logic [$clog2(DEPTH)-1:0] rank,
  output logic                     out_valid,
  output logic [WIDTH-1:0]         out_data
);

  localparam int KEEP = DEPTH / 2;
  localparam int LOGD = $clog2(DEPTH);
  localparam int LOGK = $clog2(KEEP);

  // selection from the top
  logic             reverse;
  logic [LOGK-1:0]  index;
  logic [WIDTH-1:0] value;
  logic [KEEP-1:0]  used;

  assign reverse = rank >= LOGD'(KEEP);
  assign index = reverse ? LOGK'(LOGD'(DEPTH - 1) - rank) : rank[LOGK-1:0];
  assign value = reverse ? ~in_data : in_data;

  always_comb begin
    for (int i = 0; i < KEEP; i++) begin
      used[i] = i >= KEEP - 1 - int'(index);
    end
  end

  // insertion
  logic [WIDTH-1:0] sorted [KEEP];
  logic [WIDTH-1:0] previous [KEEP];
  logic [KEEP-1:0]  filled;
  logic [KEEP-1:0]  below;
  logic [KEEP-1:0]  shifted;
  logic             complete;

  // An entry that is not filled counts as larger than any value, and at the
  // first value of a group no entry is. Entries below the used ones hold.
  always_comb begin
    for (int i = 0; i < KEEP; i++) begin
      below[i] = used[i] && (in_first || !filled[i] || value < sorted[i]);
    end
  end

  assign shifted = {below[KEEP-2:0], 1'b0};

  always_comb begin
    previous[0] = value;
    for (int i = 1; i < KEEP; i++) begin
      previous[i] = sorted[i-1];
    end
  end

  // Each entry has its own clock gate, opened when the entry takes a new
  // value. The array also moves in idle cycles, because every group starts by
  // clearing the fill mark.
  for (genvar i = 0; i < KEEP; i++) begin : g_entry
    logic entry_clock;

    ims_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (below[i]),
      .test_en (test_en),
      .gclk    (entry_clock)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clock) begin
      entry <= shifted[i] ? previous[i] : value;
    end

    assign sorted[i] = entry;
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      filled <= ~{used[KEEP-2:0], 1'b0};
    end else begin
      filled <= {filled[KEEP-2:0], 1'b1};
    end
  end

  // result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      complete <= in_valid && in_last;
      out_valid <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      out_data <= reverse ? ~sorted[KEEP-1] : sorted[KEEP-1];
    end
  end

endmodule
