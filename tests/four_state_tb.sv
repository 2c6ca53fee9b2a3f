// Four-state check: no control output of bojnurd_ims is unknown after power-on reset

`timescale 1ns/10fs

module four_state_tb;

  // clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.4705 clk = !clk;
  always #1.25 hclk = !hclk;

  // pins
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = 32'h0;
  logic        out_valid;
  logic        out_ready = 1'b1;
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
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'h0;
  logic [7:0]  scan_out;

  // A single slave sees its own ready as the bus ready. An unknown ready is
  // read as 1 here, so that no unknown enters the design through this input.
  assign ahb_hready = ahb_hreadyout !== 1'b0;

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
  // A reset length of 0 leaves that pin high from time zero.
  int rst_n_ns;
  int hresetn_ns;
  int cycles;

  // checks
  localparam int PORTS = 9;

  logic checking = 1'b0;
  int   checked [PORTS];
  int   unknown [PORTS];
  string names [PORTS] = '{"in_ready", "out_valid", "out_last", "out_chan", "out_data", "irq",
                           "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"};

  task automatic check(int index, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hffff_ffff : (32'h1 << width) - 1;
    checked[index]++;
    if ($isunknown(value & mask)) begin
      if (unknown[index] == 0) begin
        case (width)
          1: $display("%s is %b at %0.3f ns", names[index], value[0], $realtime);
          2: $display("%s is %b at %0.3f ns", names[index], value[1:0], $realtime);
          default: $display("%s is %h at %0.3f ns", names[index], value, $realtime);
        endcase
      end
      unknown[index]++;
    end
  endtask

  int clk_edges = 0;
  int hclk_edges = 0;

  always @(posedge clk) begin
    if (checking && clk_edges < cycles) begin
      clk_edges++;
      check(0, {31'd0, in_ready}, 1);
      check(1, {31'd0, out_valid}, 1);
      check(2, {31'd0, out_last}, 1);
      check(3, {30'd0, out_chan}, 2);
      check(4, out_data, 32);
      check(5, {31'd0, irq}, 1);
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      hclk_edges++;
      check(6, {31'd0, ahb_hreadyout}, 1);
      check(7, {31'd0, ahb_hresp}, 1);
      check(8, ahb_hrdata, 32);
    end
  end

  // bus access
  task automatic bus_access(logic write, logic [11:0] address, logic [31:0] data);
    int waits;
    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;

    @(posedge hclk);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? data : 32'h0;

    waits = 0;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waits < 50) begin
      waits++;
      @(posedge hclk);
    end
  endtask

  // register traffic
  // Reads of every register show the snapshots on ahb_hrdata. The writes to
  // IRQ_EN and COMMIT send both message kinds through the crossing.
  task automatic register_traffic();
    repeat (10) @(posedge hclk);
    for (int offset = 0; offset <= 'h30; offset += 4) begin
      bus_access(1'b0, 12'(offset), 32'h0);
    end
    bus_access(1'b1, 12'h018, 32'h7);
    bus_access(1'b1, 12'h014, 32'h1);
    repeat (40) @(posedge hclk);
    for (int offset = 'h14; offset <= 'h30; offset += 4) begin
      bus_access(1'b0, 12'(offset), 32'h0);
    end
  endtask

  // sample traffic
  // Eight words ahead of the sync are dropped, which raises IRQ_STATUS bit 2
  // and, once IRQ_EN has arrived, irq. The rest open a chirp.
  task automatic sample_traffic();
    int accepted;
    repeat (20) @(posedge clk);
    #0.1;
    in_valid = 1'b1;
    accepted = 0;
    while (accepted < 8) begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        accepted++;
        #0.1;
        in_data = in_data + 32'h0001_0001;
      end
    end

    #0.1;
    chirp_sync = 1'b1;
    @(posedge clk);
    #0.1;
    chirp_sync = 1'b0;
    forever begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        #0.1;
        in_data = in_data + 32'h0001_0001;
      end
    end
  endtask

  // reset and run
  initial begin
    if (!$value$plusargs("rst_n_ns=%d", rst_n_ns)) rst_n_ns = 20;
    if (!$value$plusargs("hresetn_ns=%d", hresetn_ns)) hresetn_ns = 20;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 500;
    $display("rst_n low for %0d ns, hresetn low for %0d ns, %0d clk cycles checked", rst_n_ns, hresetn_ns, cycles);

    // The pins fall 10 ps after time zero rather than start low, so the
    // synchronizers see a falling edge and clear before any clock edge.
    #0.01;
    rst_n = rst_n_ns == 0;
    hresetn = hresetn_ns == 0;
    fork
      #(rst_n_ns) rst_n = 1'b1;
      #(hresetn_ns) hresetn = 1'b1;
    join

    checking = 1'b1;
    fork
      register_traffic();
      sample_traffic();
    join_none
    wait (clk_edges == cycles);
    checking = 1'b0;

    report();
  end

  task automatic report();
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int index = 0; index < PORTS; index++) begin
      if (unknown[index] == 0 && checked[index] > 0) begin
        passed++;
        $display("PASS %-13s unknown at %0d of %0d edges", names[index], unknown[index], checked[index]);
      end else begin
        failed++;
        $display("FAIL %-13s unknown at %0d of %0d edges", names[index], unknown[index], checked[index]);
      end
    end
    $display("%0d clk and %0d hclk edges checked after release", clk_edges, hclk_edges);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  endtask

endmodule
