// Scan shift through every chain of the bojnurd_ims netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  // pins
  // Shift holds scan_en and test_mode high and both resets released. The
  // functional inputs stay low, since scan_en selects SI at every register.
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = 32'h0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [31:0] out_data;
  logic [1:0]  out_chan;
  logic        out_last;
  logic        chirp_sync = 1'b0;
  logic        irq;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'h0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'h0;
  logic        ahb_hready = 1'b1;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;

  bojnurd_ims dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_chan      (out_chan),
    .out_last      (out_last),
    .chirp_sync    (chirp_sync),
    .irq           (irq),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // settings
  int length [CHAINS];
  int observe = 1024;
  int cycles = 0;
  int seed = 1;
  string streams = "";

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
      end
    end
    void'($value$plusargs("observe=%d", observe));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("streams=%s", streams));
  end

  // pattern
  // One 32-bit xorshift a chain, each from its own seed, so that no two
  // chains carry the same sequence and a swap between chains shows.
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // shift
  // Bit k enters before rising edge k and, after L edges, leaves through L
  // inverting registers: after edge j, scan_out holds bit j - L + 1, inverted
  // when L is odd.
  logic sent [CHAINS][MAX_CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  int longest;
  int file;
  int failed;

  initial begin
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      state[chain] = 32'h9e3779b9 * (seed * CHAINS + chain + 1);
      checked[chain] = 0;
      errors[chain] = 0;
    end
    cycles = cycles > longest + observe ? cycles : longest + observe;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "%0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
    end
    file = 0;
    if (streams != "") begin
      file = $fopen(streams, "w");
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      #4;
      clk = 1'b1;
      hclk = 1'b1;
      #5;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int first;
        logic expected;
        first = cycle - length[chain] + 1;
        if (first >= 0) begin
          expected = sent[chain][first] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d left after edge %0d as %b, expected %b",
                chain, first, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      if (file != 0) begin
        $fdisplay(file, "%02h %02h", scan_in, scan_out);
      end

      #1;
      clk = 1'b0;
      hclk = 1'b0;
    end

    // summary
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = length[chain][0] ? "inverting" : "not inverting";
      $display("chain %0d: %0d registers, %s, %0d bits checked, %0d wrong", chain, length[chain],
        polarity, checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < observe) begin
        failed++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
    $display("%0d chains passed, %0d failed", CHAINS - failed, failed);
    $finish;
  end

endmodule
