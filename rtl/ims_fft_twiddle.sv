// Multiplies each position of a frame by its twiddle factor W(e, SIZE) between
// two radix-2^2 stages. The exponent e follows from the position q within its
// block of SIZE as (q mod SIZE/4) times (q / (SIZE/2) + 2*((q / (SIZE/4)) mod 2)).
// The table of C, C - S and C + S is built at elaboration from a quarter-wave
// cosine table in 64ths of a turn, and the product leaves three cycles after
// its input.
module ims_fft_twiddle #(
  parameter int SIZE = 64,
  parameter int TAG_WIDTH = 7,
  parameter int IN_WIDTH = 18,
  parameter int OUT_WIDTH = 19
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   first_in,
  input  logic [TAG_WIDTH-1:0]   tag_in,
  input  logic [2*IN_WIDTH-1:0]  data_in,
  output logic                   first_out,
  output logic [TAG_WIDTH-1:0]   tag_out,
  output logic [2*OUT_WIDTH-1:0] data_out
);

  localparam int INDEX_WIDTH = $clog2(SIZE);
  localparam int LATENCY = 3;

  // round(16384 * cos(2 pi k / 64)) for k = 0 to 16
  function automatic int quarter_wave(input int k);
    case (k)
      0:       return 16384;
      1:       return 16305;
      2:       return 16069;
      3:       return 15679;
      4:       return 15137;
      5:       return 14449;
      6:       return 13623;
      7:       return 12665;
      8:       return 11585;
      9:       return 10394;
      10:      return 9102;
      11:      return 7723;
      12:      return 6270;
      13:      return 4756;
      14:      return 3196;
      15:      return 1606;
      default: return 0;
    endcase
  endfunction

  function automatic int cosine_of(input int angle);
    int turn;
    turn = angle % 64;
    if (turn < 16) begin
      return quarter_wave(turn);
    end else if (turn < 32) begin
      return -quarter_wave(32 - turn);
    end else if (turn < 48) begin
      return -quarter_wave(turn - 32);
    end
    return quarter_wave(64 - turn);
  endfunction

  logic [INDEX_WIDTH-1:0] count;
  logic [INDEX_WIDTH-1:0] position;
  logic [47:0]            coefficient;
  logic [47:0]            table_entry [SIZE];
  logic [LATENCY-1:0]     first_delay;
  logic [TAG_WIDTH-1:0]   tag_hold;
  logic signed [OUT_WIDTH-1:0] real_out;
  logic signed [OUT_WIDTH-1:0] imag_out;

  // position within the block
  assign position = first_in ? '0 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      first_delay <= '0;
    end else begin
      count <= position + 1'b1;
      first_delay <= {first_delay[LATENCY-2:0], first_in};
    end
  end

  always_ff @(posedge clk) begin
    if (first_in) begin
      tag_hold <= tag_in;
    end
  end

  assign first_out = first_delay[LATENCY-1];
  assign tag_out = tag_hold;

  // coefficient table, entries {C, C - S, C + S}
  for (genvar q = 0; q < SIZE; q++) begin : g_entry
    localparam int QUARTER = SIZE / 4;
    localparam int ANGLE = (q % QUARTER) * (q / (2 * QUARTER) + 2 * ((q / QUARTER) % 2)) * (64 / SIZE);
    localparam int COSINE = cosine_of(ANGLE);
    localparam int SINE = cosine_of(ANGLE + 48);
    assign table_entry[q] = {16'(COSINE), 16'(COSINE - SINE), 16'(COSINE + SINE)};
  end

  // product
  assign coefficient = table_entry[position];

  ims_complex_multiply #(
    .IN_WIDTH  (IN_WIDTH),
    .OUT_WIDTH (OUT_WIDTH)
  ) u_multiply (
    .clk               (clk),
    .real_in           (data_in[2*IN_WIDTH-1:IN_WIDTH]),
    .imag_in           (data_in[IN_WIDTH-1:0]),
    .cosine            (coefficient[47:32]),
    .cosine_minus_sine (coefficient[31:16]),
    .cosine_plus_sine  (coefficient[15:0]),
    .real_out          (real_out),
    .imag_out          (imag_out)
  );

  assign data_out = {real_out, imag_out};

endmodule
