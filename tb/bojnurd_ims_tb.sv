// Self-checking top-level testbench of bojnurd_ims, one run for each +test
`timescale 1ns/1ps

module bojnurd_ims_tb;
  import ims_tb_pkg::*;

  // Device ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [31:0] in_data = '0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [31:0] out_data;
  logic [1:0] out_chan;
  logic out_last;
  logic chirp_sync = 1'b0;
  logic irq;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // The block is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  bojnurd_ims dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_chan(out_chan),
    .out_last(out_last),
    .chirp_sync(chirp_sync),
    .irq(irq),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run options
  string test_name = "";
  string case_dir = "tests/cases";
  int unsigned seed = 1;
  real period_ns = 0.941;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real DRIVE_NS = 0.1;
  localparam real HDRIVE_NS = 0.2;
  localparam int IRQ_LAG = 16;
  localparam int AHB_WAIT_LIMIT = 256;

  // Progress
  int cycle = 0;
  int hcycle = 0;
  int in_index = 0;
  int line_now = -1;
  int watchdog_cycles = 100000;

  // Error reporting
  int errors = 0;
  bit checks_on = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    end
    if (errors == 40) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // Clocks
  int clk_high_ps;
  int clk_low_ps;
  realtime clk_edge_time = -1.0;
  realtime hclk_edge_time = -1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    #0.25;
    forever begin
      clk = 1'b1;
      #(clk_high_ps / 1000.0);
      clk = 1'b0;
      #(clk_low_ps / 1000.0);
    end
  end

  initial begin
    #0.37;
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  always @(posedge clk) begin
    clk_edge_time = $realtime;
    cycle <= cycle + 1;
  end

  always @(posedge hclk) begin
    hclk_edge_time = $realtime;
    hcycle <= hcycle + 1;
  end

  task automatic clk_step();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  task automatic clk_steps(int count);
    repeat (count) clk_step();
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(HDRIVE_NS);
  endtask

  // Case files
  logic [63:0] line_raw [MAX_LINES];
  chirp_line_t lines [MAX_LINES];
  logic [31:0] in_words [MAX_IN_WORDS];
  logic [34:0] out_words [MAX_OUT_WORDS];
  logic [31:0] excised_words [MAX_LINES];
  logic [31:0] counts [3];
  int line_count = 0;
  int in_count = 0;
  int out_count = 0;
  int complete_count = 0;
  int out_chirp_of_line [MAX_LINES];
  int first_word_of_line [MAX_LINES];
  int line_of_out_chirp [MAX_LINES];
  string case_suffixes [4] = '{".chirps.hex", ".in.hex", ".out.hex", ".excised.hex"};

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string base;
    string path;
    int words_total;
    bit open_chirp;
    base = {case_dir, "/", name};

    foreach (counts[i]) begin
      counts[i] = '0;
    end
    path = {base, ".count.hex"};
    if (!file_exists(path)) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $readmemh(path, counts, 0, 2);
    line_count = int'(counts[0]);
    in_count = int'(counts[1]);
    out_count = int'(counts[2]);
    if (line_count < 1 || line_count > MAX_LINES || in_count > MAX_IN_WORDS || out_count > MAX_OUT_WORDS) begin
      fail($sformatf("%s gives %0d lines, %0d input and %0d output words, outside the bench's arrays",
                     path, line_count, in_count, out_count));
      finish_run();
    end

    foreach (case_suffixes[i]) begin
      path = {base, case_suffixes[i]};
      if (!file_exists(path)) begin
        fail($sformatf("case file %s is missing", path));
        finish_run();
      end
    end
    $readmemh({base, ".chirps.hex"}, line_raw, 0, line_count - 1);
    if (in_count > 0) begin
      $readmemh({base, ".in.hex"}, in_words, 0, in_count - 1);
    end

    // Chirp lines
    words_total = 0;
    complete_count = 0;
    open_chirp = 1'b0;
    for (int i = 0; i < line_count; i++) begin
      lines[i] = chirp_line_t'(line_raw[i]);
      out_chirp_of_line[i] = -1;
      first_word_of_line[i] = words_total + int'(lines[i].dropped_before);
      words_total += int'(lines[i].dropped_before) + int'(lines[i].words);
      if (lines[i].unused != '0) begin
        fail($sformatf("chirp line %0d has bits set above bit 55 (%016h)", i, line_raw[i]));
      end
      if (lines[i].reset_commits && !lines[i].reset_before) begin
        fail($sformatf("chirp line %0d asks for commits under rst_n without rst_n before it", i));
      end
      if (lines[i].reset_before && (i == 0 || open_chirp || lines[i].no_sync || lines[i].dropped_before != 0)) begin
        fail($sformatf("chirp line %0d asks for rst_n before it but does not follow a closed chirp with a sync", i));
      end
      if (open_chirp && (lines[i].no_sync || lines[i].dropped_before != 0)) begin
        fail($sformatf("chirp line %0d sends words without a sync into an open chirp, which the bench does not model", i));
      end
      if (lines[i].complete) begin
        if (lines[i].words != 12'(CHIRP_WORDS) || lines[i].no_sync || lines[i].reset_after) begin
          fail($sformatf("chirp line %0d is marked complete but is not a whole chirp (%016h)", i, line_raw[i]));
        end
        out_chirp_of_line[i] = complete_count;
        line_of_out_chirp[complete_count] = i;
        complete_count++;
      end else if (!lines[i].no_sync && lines[i].words == 12'(CHIRP_WORDS) && !lines[i].reset_after) begin
        fail($sformatf("chirp line %0d has 2048 words but is not marked complete", i));
      end
      if (i > 0 && lines[i - 1].reset_after && (lines[i].commit || lines[i].no_sync || lines[i].dropped_before != 0)) begin
        fail($sformatf("chirp line %0d follows a reset but does not open with a sync", i));
      end
      if (lines[i].reset_after) begin
        open_chirp = 1'b0;
      end else if (!lines[i].no_sync) begin
        open_chirp = lines[i].words != 12'(CHIRP_WORDS);
      end
    end
    for (int i = 0; i < line_count; i++) begin
      if (lines[i].reset_commits && (i + 1 == line_count || lines[i + 1].commit || lines[i + 1].reset_before
                                     || {lines[i + 1].mode, lines[i + 1].thresh, lines[i + 1].rank, lines[i + 1].smooth}
                                        == {lines[i].mode, lines[i].thresh, lines[i].rank, lines[i].smooth})) begin
        fail($sformatf("chirp line %0d commits under rst_n, so the next line must apply another configuration without a commit of its own", i));
      end
    end
    if (words_total != in_count) begin
      fail($sformatf("chirp lines send %0d words but %s.in.hex holds %0d", words_total, name, in_count));
    end
    if (complete_count * CHIRP_WORDS != out_count) begin
      fail($sformatf("%0d complete chirps need %0d output words but %s.out.hex holds %0d",
                     complete_count, complete_count * CHIRP_WORDS, name, out_count));
    end
    if (out_count > 0) begin
      $readmemh({base, ".out.hex"}, out_words, 0, out_count - 1);
    end
    if (complete_count > 0) begin
      $readmemh({base, ".excised.hex"}, excised_words, 0, complete_count - 1);
    end
    for (int i = 0; i < out_count; i++) begin
      if ($isunknown(out_words[i]) || out_words[i][34:32] != {i % CHANNEL_WORDS == CHANNEL_WORDS - 1,
                                                               2'((i / CHANNEL_WORDS) % 4)}) begin
        fail($sformatf("%s.out.hex word %0d has channel or last bits that do not fit its position (%09h)",
                       name, i, out_words[i]));
        break;
      end
    end
    $display("case %s: %0d chirp lines, %0d complete, %0d input words, %0d output words",
             name, line_count, complete_count, in_count, out_count);
  endtask

  // Bench view of the clk side
  bit counts_exact = 1'b1;
  bit chirp_open = 1'b0;
  int chirp_words = 0;
  int chirps_done = 0;
  int aborts_expected = 0;
  int dropped_expected = 0;
  bit floors_valid = 1'b0;
  logic [2:0] event_bits = '0;
  logic [2:0] enable_bits = '0;
  bit irq_known = 1'b1;
  logic irq_expect = 1'b0;
  int irq_since = 0;
  bit irq_reported = 1'b0;

  function automatic void irq_update();
    logic wanted;
    wanted = |(event_bits & enable_bits);
    if (wanted != irq_expect) begin
      irq_expect = wanted;
      irq_since = cycle;
      irq_reported = 1'b0;
    end
  endfunction

  function automatic void note_event(int bit_index);
    event_bits[bit_index] = 1'b1;
    irq_update();
  endfunction

  function automatic void note_sync();
    if (chirp_open) begin
      counts_exact = 1'b0;
      aborts_expected++;
      note_event(IRQ_ABORT);
    end
    chirp_open = 1'b1;
    chirp_words = 0;
  endfunction

  function automatic void note_accept();
    if (chirp_open) begin
      chirp_words++;
      if (chirp_words == CHIRP_WORDS) begin
        chirp_open = 1'b0;
      end
    end else begin
      dropped_expected++;
      note_event(IRQ_DROP);
    end
  endfunction

  // hclk register contents as last written
  logic [31:0] shadow_mode = MODE_RESET;
  logic [31:0] shadow_thresh = THRESH_RESET;
  logic [31:0] shadow_rank = RANK_RESET;
  logic [31:0] shadow_smooth = SMOOTH_RESET;
  logic [31:0] shadow_irq_en = '0;

  function automatic void shadow_reset();
    shadow_mode = MODE_RESET;
    shadow_thresh = THRESH_RESET;
    shadow_rank = RANK_RESET;
    shadow_smooth = SMOOTH_RESET;
    shadow_irq_en = '0;
  endfunction

  // Output checker
  int out_index = 0;
  int words_compared = 0;
  int mismatches = 0;
  int offer_cycle [MAX_LINES];
  bit offer_seen [MAX_LINES];
  int last_out_cycle [MAX_LINES];
  bit hold_pending = 1'b0;
  logic [34:0] held_word;
  int done_chirp_queue [$];
  int done_count_queue [$];
  int done_pushed = 0;

  always @(posedge clk) begin
    logic [34:0] got;
    int chirp_index;
    got = {out_last, out_chan, out_data};
    if (!rst_n || !checks_on) begin
      hold_pending = 1'b0;
    end else begin
      if (hold_pending && (out_valid !== 1'b1 || got !== held_word)) begin
        fail($sformatf("output changed while out_ready was low: held %s, now valid=%b %s",
                       word_text(held_word), out_valid, word_text(got)));
      end
      if (out_valid === 1'b1 && out_index < out_count && out_index % CHIRP_WORDS == 0
          && !offer_seen[out_index / CHIRP_WORDS]) begin
        offer_seen[out_index / CHIRP_WORDS] = 1'b1;
        offer_cycle[out_index / CHIRP_WORDS] = cycle - 1;
      end
      if (out_valid === 1'b1 && out_ready === 1'b1) begin
        if (out_index >= out_count) begin
          fail($sformatf("unexpected output word %0d beyond the case's %0d: %s", out_index, out_count, word_text(got)));
        end else begin
          chirp_index = out_index / CHIRP_WORDS;
          words_compared++;
          if (loss_check) begin
            check_loss(out_index, got[31:0]);
          end
          if (got !== out_words[out_index]) begin
            mismatches++;
            fail($sformatf("output word %0d (chirp %0d = line %0d, channel %0d, sample %0d): expected %s, got %s",
                           out_index, chirp_index, line_of_out_chirp[chirp_index],
                           (out_index / CHANNEL_WORDS) % 4, out_index % CHANNEL_WORDS,
                           word_text(out_words[out_index]), word_text(got)));
          end
          if (out_index % CHIRP_WORDS == CHIRP_WORDS - 1) begin
            last_out_cycle[chirp_index] = cycle;
            chirps_done++;
            floors_valid = 1'b1;
            note_event(IRQ_DONE);
            done_chirp_queue.push_back(chirp_index);
            done_count_queue.push_back(chirps_done);
            done_pushed++;
          end
        end
        out_index++;
      end
      hold_pending = out_valid === 1'b1 && out_ready !== 1'b1;
      held_word = got;
    end
  end

  // Loss on clean data
  // In the tone run every output sample is held to its own input sample, and
  // the last N/2 samples of a channel to the input under the falling half of
  // the window, which alone covers them. The error may reach LOSS_LIMIT times
  // the channel's input rms level (-34 dB). Excising frame 0 would leave
  // sample 0 at about half the tone.
  localparam real LOSS_LIMIT = 0.02;
  localparam int TAPER_START = CHANNEL_WORDS - FRAME_LEN / 2;
  bit loss_check = 1'b0;
  bit loss_odd_lines = 1'b0;
  real chirp_worst_loss [MAX_LINES];
  real input_level [MAX_LINES][4];
  real start_gain [MAX_LINES][4];
  real worst_loss = 0.0;
  int worst_loss_word = 0;
  int loss_words = 0;

  function automatic real magnitude(real in_phase, real quadrature);
    return $sqrt(in_phase * in_phase + quadrature * quadrature);
  endfunction

  function automatic void measure_levels();
    logic [31:0] word;
    real power_sum;
    for (int k = 0; k < complete_count; k++) begin
      for (int c = 0; c < 4; c++) begin
        power_sum = 0.0;
        for (int n = 0; n < CHANNEL_WORDS; n++) begin
          word = in_words[first_word_of_line[line_of_out_chirp[k]] + 4 * n + c];
          power_sum += magnitude(real'($signed(word[31:16])), real'($signed(word[15:0]))) ** 2;
        end
        input_level[k][c] = $sqrt(power_sum / CHANNEL_WORDS);
      end
    end
  endfunction

  // In the newtarget run only the chirps with a tone (odd lines) are held to their input
  function automatic bit loss_applies(int chirp_index);
    return !loss_odd_lines || line_of_out_chirp[chirp_index] % 2 == 1;
  endfunction

  function automatic void check_loss(int index, logic [31:0] got);
    int chirp_index;
    int chan;
    int sample;
    logic [31:0] word;
    real weight;
    real error;
    real loss;
    chirp_index = index / CHIRP_WORDS;
    if (!loss_applies(chirp_index)) begin
      return;
    end
    chan = (index / CHANNEL_WORDS) % 4;
    sample = index % CHANNEL_WORDS;
    word = in_words[first_word_of_line[line_of_out_chirp[chirp_index]] + 4 * sample + chan];
    weight = 1.0;
    if (sample >= TAPER_START) begin
      weight = 0.5 - 0.5 * $cos(2.0 * 3.14159265358979 * real'(sample - TAPER_START + FRAME_LEN / 2) / real'(FRAME_LEN));
    end
    error = magnitude(real'($signed(got[31:16])) - weight * real'($signed(word[31:16])),
                      real'($signed(got[15:0])) - weight * real'($signed(word[15:0])));
    loss = error / input_level[chirp_index][chan];
    loss_words++;
    if (sample == 0) begin
      start_gain[chirp_index][chan] = magnitude(real'($signed(got[31:16])), real'($signed(got[15:0])))
                                      / magnitude(real'($signed(word[31:16])), real'($signed(word[15:0])));
    end
    if (loss > chirp_worst_loss[chirp_index]) begin
      chirp_worst_loss[chirp_index] = loss;
    end
    if (loss > worst_loss) begin
      worst_loss = loss;
      worst_loss_word = index;
    end
    if (loss > LOSS_LIMIT) begin
      fail($sformatf("chirp %0d channel %0d sample %0d is %0.1f LSB from its input, %0.2f%% of the level %0.1f (limit %0.1f%%)",
                     chirp_index, chan, sample, error, 100.0 * loss, input_level[chirp_index][chan], 100.0 * LOSS_LIMIT));
    end
  endfunction

  // Input credit: one word per three cycles on average, five at most in a burst
  // (four credits, and the one that the design's counter adds during the burst).
  // The bucket counts thirds of a word.
  int credit_thirds = 15;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_thirds = 15;
    end else if (checks_on) begin
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        if (credit_thirds < 3) begin
          fail("input accepted faster than the credit allows (one word per three cycles, bursts of five)");
        end
        credit_thirds -= 3;
      end
      if (credit_thirds < 15) begin
        credit_thirds++;
      end
    end
  end

  // Reset behaviour at the clk ports
  int clk_edges_in_reset = 0;
  int clk_edges_after_reset = 100;

  always @(posedge clk) begin
    if (checks_on) begin
      if (!rst_n) begin
        clk_edges_in_reset++;
        clk_edges_after_reset = 0;
        if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
          fail($sformatf("in_ready=%b out_valid=%b at a clk edge while rst_n is low", in_ready, out_valid));
        end
        if (clk_edges_in_reset >= 2 && irq !== 1'b0) begin
          fail("irq is not cleared while rst_n is low");
        end
      end else begin
        clk_edges_in_reset = 0;
        clk_edges_after_reset++;
        if (clk_edges_after_reset <= 2 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
          fail($sformatf("in_ready=%b out_valid=%b at clk edge %0d after rst_n rose, before the release",
                         in_ready, out_valid, clk_edges_after_reset));
        end
        if ($isunknown({in_ready, out_valid, irq})) begin
          fail($sformatf("control output unknown: in_ready=%b out_valid=%b irq=%b", in_ready, out_valid, irq));
        end
        if (out_valid === 1'b1 && $isunknown({out_last, out_chan, out_data})) begin
          fail("output word has unknown bits while out_valid is high");
        end
      end
    end
  end

  // Registered outputs move only at their clock edge, or when their reset asserts
  always @(in_ready or out_valid or out_data or out_chan or out_last or irq) begin
    if (checks_on && rst_n && $realtime != clk_edge_time) begin
      fail($sformatf("clk-domain output changed between clk edges (in_ready=%b out_valid=%b irq=%b)",
                     in_ready, out_valid, irq));
    end
  end

  always @(ahb_hreadyout or ahb_hrdata or ahb_hresp) begin
    if (checks_on && hresetn && $realtime != hclk_edge_time) begin
      fail("AHB output changed between hclk edges");
    end
  end

  // AHB outputs
  always @(posedge hclk) begin
    if (checks_on) begin
      if (ahb_hresp !== 1'b0) begin
        fail($sformatf("ahb_hresp=%b, it must always be OKAY", ahb_hresp));
      end
      if ($isunknown(ahb_hreadyout)) begin
        fail("ahb_hreadyout unknown");
      end
      if (!hresetn && (ahb_hreadyout !== 1'b1 || ahb_hrdata !== 32'h0)) begin
        fail($sformatf("during hresetn ahb_hreadyout=%b ahb_hrdata=%08h, expected 1 and 0", ahb_hreadyout, ahb_hrdata));
      end
    end
  end

  // Interrupt level against the events that the bench caused
  always @(posedge clk) begin
    if (checks_on && rst_n && irq_known && !irq_reported && cycle - irq_since > IRQ_LAG && irq !== irq_expect) begin
      irq_reported = 1'b1;
      fail($sformatf("irq=%b, expected %b (IRQ_STATUS events %03b, enables %03b, since cycle %0d)",
                     irq, irq_expect, event_bits, enable_bits, irq_since));
    end
  end

  // AHB-Lite master. Operations 0 to count-1 run back to back, each address phase
  // overlapping the previous data phase.
  localparam int AHB_OPS = 12;
  bit op_write [AHB_OPS];
  logic [11:0] op_address [AHB_OPS];
  logic [31:0] op_wdata [AHB_OPS];
  logic [31:0] op_rdata [AHB_OPS];
  logic op_select [AHB_OPS];
  logic [1:0] op_trans [AHB_OPS];
  logic [2:0] op_size [AHB_OPS];
  int op_waits [AHB_OPS];
  bit ahb_locked = 1'b0;

  task automatic ahb_lock();
    while (ahb_locked) begin
      @(posedge hclk);
    end
    ahb_locked = 1'b1;
  endtask

  task automatic ahb_unlock();
    ahb_locked = 1'b0;
  endtask

  function automatic void set_op(int index, bit write, logic [11:0] address, logic [31:0] data);
    op_write[index] = write;
    op_address[index] = address;
    op_wdata[index] = data;
    op_rdata[index] = 'x;
    op_select[index] = 1'b1;
    op_trans[index] = 2'b10;
    op_size[index] = 3'b010;
    op_waits[index] = 0;
  endfunction

  function automatic void note_write(logic [11:0] address, logic [31:0] data);
    case (address)
      REG_MODE: shadow_mode = data & MODE_MASK;
      REG_THRESH: shadow_thresh = data & THRESH_MASK;
      REG_RANK: shadow_rank = data & RANK_MASK;
      REG_SMOOTH: shadow_smooth = data & SMOOTH_MASK;
      REG_IRQ_EN: shadow_irq_en = data & IRQ_MASK;
      default: ;
    endcase
  endfunction

  // The caller holds the lock and stands at an hclk drive point
  task automatic ahb_run(int count);
    bit ready;
    for (int i = 0; i <= count; i++) begin
      if (i < count) begin
        ahb_hsel = op_select[i];
        ahb_htrans = op_trans[i];
        ahb_haddr = op_address[i];
        ahb_hwrite = op_write[i];
        ahb_hsize = op_size[i];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_haddr = '0;
        ahb_hwrite = 1'b0;
        ahb_hsize = 3'b010;
      end
      if (i > 0 && op_write[i - 1]) begin
        ahb_hwdata = op_wdata[i - 1];
      end
      forever begin
        @(posedge hclk);
        ready = ahb_hreadyout === 1'b1;
        if (ready) begin
          break;
        end
        if (i > 0) begin
          op_waits[i - 1]++;
          if (op_waits[i - 1] == AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB data phase at %s held by ahb_hreadyout low for %0d hclk cycles",
                           register_name(op_address[i - 1]), AHB_WAIT_LIMIT));
          end
        end else if (hcycle > 0 && ahb_hsel && ahb_htrans[1]) begin
          fail("ahb_hreadyout low with no transfer in its data phase");
        end
        #(HDRIVE_NS);
      end
      if (i > 0) begin
        if (op_write[i - 1]) begin
          if (op_select[i - 1] && op_trans[i - 1][1]) begin
            note_write(op_address[i - 1], op_wdata[i - 1]);
          end
        end else begin
          op_rdata[i - 1] = ahb_hrdata;
          if ($isunknown(ahb_hrdata)) begin
            fail($sformatf("read of %s returned unknown bits", register_name(op_address[i - 1])));
          end
        end
      end
      #(HDRIVE_NS);
    end
  endtask

  // One process drives the bus, so the transfer loop is built once. A requester holds
  // the lock, fills the operations and waits for them to be served.
  int ahb_requests = 0;
  int ahb_served = 0;
  int ahb_count = 0;
  bit ahb_reset_before = 1'b0;
  bit ahb_reset_after = 1'b0;

  task automatic hreset_sequence();
    #0.5;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(HDRIVE_NS);
    hresetn = 1'b1;
    shadow_reset();
  endtask

  initial begin
    forever begin
      wait (ahb_requests != ahb_served);
      hclk_step();
      if (ahb_reset_before) begin
        hreset_sequence();
      end
      ahb_run(ahb_count);
      if (ahb_reset_after) begin
        hreset_sequence();
        repeat (3) hclk_step();
      end
      ahb_served = ahb_requests;
    end
  end

  task automatic ahb_issue(int count, bit reset_before, bit reset_after);
    ahb_count = count;
    ahb_reset_before = reset_before;
    ahb_reset_after = reset_after;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_lock();
    set_op(0, 1'b1, address, data);
    ahb_issue(1, 1'b0, 1'b0);
    ahb_unlock();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_lock();
    set_op(0, 1'b0, address, '0);
    ahb_issue(1, 1'b0, 1'b0);
    data = op_rdata[0];
    ahb_unlock();
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), data, expected));
    end
  endtask

  // Polls until the register shows the value; the status snapshot lags by up to 12 hclk cycles
  task automatic poll_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, int limit, string what);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      ahb_read(address, data);
      if ((data & mask) === (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: %s reads %08h after %0d reads, expected %08h (mask %08h)",
                   what, register_name(address), data, limit, expected, mask));
  endtask

  task automatic wait_transfer_idle(string what);
    poll_read(REG_COMMIT, 32'h0, 32'h1, 100, {what, ", transfer path idle"});
  endtask

  task automatic check_hclk_registers(string what);
    check_read(REG_MODE, shadow_mode, what);
    check_read(REG_THRESH, shadow_thresh, what);
    check_read(REG_RANK, shadow_rank, what);
    check_read(REG_SMOOTH, shadow_smooth, what);
    check_read(REG_IRQ_EN, shadow_irq_en, what);
  endtask

  // IRQ_EN travels over the transfer path, so irq is left unchecked until it has arrived
  task automatic set_irq_enable(logic [2:0] enables);
    irq_known = 1'b0;
    ahb_write(REG_IRQ_EN, 32'(enables));
    wait_transfer_idle("IRQ_EN write");
    repeat (4) hclk_step();
    enable_bits = enables;
    irq_since = cycle;
    irq_expect = |(event_bits & enable_bits);
    irq_reported = 1'b0;
    irq_known = 1'b1;
  endtask

  task automatic clear_irq_status(logic [2:0] bits);
    irq_known = 1'b0;
    ahb_write(REG_IRQ_STATUS, 32'(bits));
    event_bits = event_bits & ~bits;
    poll_read(REG_IRQ_STATUS, 32'(event_bits), 32'h7, 40, "IRQ_STATUS after its clear");
    irq_since = cycle;
    irq_expect = |(event_bits & enable_bits);
    irq_reported = 1'b0;
    // After hresetn the clk side may still hold enables that IRQ_EN no longer shows, and
    // whether this write carries IRQ_EN along is open, so irq is unchecked until IRQ_EN is written
    irq_known = shadow_irq_en[2:0] == enable_bits;
  endtask

  // hresetn pulse with a write and a read of THRESH in the first hclk cycle after it
  task automatic hreset_with_access(logic [31:0] thresh_value);
    ahb_lock();
    set_op(0, 1'b1, REG_THRESH, thresh_value);
    set_op(1, 1'b0, REG_THRESH, '0);
    ahb_issue(2, 1'b1, 1'b0);
    ahb_unlock();
    if (op_waits[0] < 1) begin
      fail("write in the first hclk cycle after hresetn rose completed with no wait state before the release");
    end
    if (op_rdata[1] !== (thresh_value & THRESH_MASK)) begin
      fail($sformatf("THRESH written in the first hclk cycle after hresetn reads %08h, expected %08h",
                     op_rdata[1], thresh_value & THRESH_MASK));
    end
    $display("hresetn pulse at cycle %0d (input word %0d), the write after it waited %0d hclk cycles",
             cycle, in_index, op_waits[0]);
  endtask

  // Configuration commit; hresetn can follow the COMMIT write within one hclk cycle
  task automatic commit_config(chirp_line_t line, bit hreset_after);
    ahb_lock();
    set_op(0, 1'b1, REG_MODE, 32'(line.mode));
    set_op(1, 1'b1, REG_THRESH, 32'(line.thresh));
    set_op(2, 1'b1, REG_RANK, 32'(line.rank));
    set_op(3, 1'b1, REG_SMOOTH, 32'(line.smooth));
    set_op(4, 1'b1, REG_COMMIT, 32'h1);
    ahb_issue(5, 1'b0, hreset_after);
    ahb_unlock();
    if (hreset_after) begin
      $display("hresetn asserted 0.5 ns after the COMMIT write of line %0d", line_now);
    end
    wait_transfer_idle("commit");
    if (hreset_after) begin
      // Whether COMMIT still shows the transfer after hresetn is open, so allow it time to land
      repeat (40) hclk_step();
      check_hclk_registers("after hresetn that followed a commit");
    end
  endtask

  // Input stream
  typedef enum {PACE_ALWAYS, PACE_QUARTER, PACE_RANDOM, PACE_FRAME_GAPS} pace_t;
  typedef enum {READY_ALWAYS, READY_RANDOM, READY_DUTY} ready_t;
  pace_t pace = PACE_ALWAYS;
  ready_t ready_mode = READY_ALWAYS;
  int line_sent = 0;
  int first_accept [MAX_LINES];
  int last_accept [MAX_LINES];
  int backoff_cycles [MAX_LINES];
  int first_wait [MAX_LINES];
  int longest_wait [MAX_LINES];
  int longest_wait_word [MAX_LINES];
  int burst_accept [4];
  bit skip_gap = 1'b0;

  localparam int FRAME_GAP = 100;

  function automatic int next_gap();
    int roll;
    if (skip_gap) begin
      return 0;
    end
    case (pace)
      PACE_QUARTER: return 3;
      // The word that completes a hop of channel 2 comes late, so the framer
      // waits idle between the frames of channels 1 and 2
      PACE_FRAME_GAPS: return line_sent % (2 * FRAME_LEN) == 2 * FRAME_LEN - 2 ? FRAME_GAP : 0;
      PACE_RANDOM: begin
        roll = int'($urandom_range(999));
        if (roll < 450) return 0;
        if (roll < 850) return int'($urandom_range(4, 1));
        if (roll < 995) return int'($urandom_range(30, 5));
        return int'($urandom_range(400, 100));
      end
      default: return 0;
    endcase
  endfunction

  // Offers one word until it is accepted; chirp_sync goes with its first offer only
  task automatic offer_word(logic [31:0] data, bit sync, output int accept_cycle, output int waited);
    int gap;
    bit first_edge;
    gap = next_gap();
    skip_gap = 1'b0;
    if (gap > 0) begin
      in_valid = 1'b0;
      chirp_sync = 1'b0;
      clk_steps(gap);
    end
    in_valid = 1'b1;
    in_data = data;
    chirp_sync = sync;
    waited = 0;
    first_edge = 1'b1;
    forever begin
      @(posedge clk);
      if (first_edge && sync) begin
        note_sync();
      end
      first_edge = 1'b0;
      if (in_ready === 1'b1 && rst_n) begin
        accept_cycle = cycle;
        note_accept();
        break;
      end
      waited++;
      if (waited % 50000 == 0) begin
        $display("note: input word %0d offered for %0d cycles", in_index, waited);
      end
      #(DRIVE_NS);
      chirp_sync = 1'b0;
    end
    #(DRIVE_NS);
    chirp_sync = 1'b0;
    in_valid = 1'b0;
  endtask

  task automatic send_dropped(int count);
    int accept_cycle;
    int waited;
    for (int k = 0; k < count; k++) begin
      offer_word(in_words[in_index], 1'b0, accept_cycle, waited);
      in_index++;
    end
  endtask

  // rst_n asserted between clk edges while a word is offered and accepted on both streams
  task automatic reset_in_traffic();
    bit found;
    int complete_before;
    in_valid = 1'b0;
    clk_steps(16);
    found = 1'b0;
    for (int i = 0; i < 20000; i++) begin
      if (in_ready === 1'b1 && out_valid === 1'b1 && out_ready === 1'b1) begin
        found = 1'b1;
        break;
      end
      clk_step();
    end
    if (!found) begin
      fail("no cycle with in_ready and out_valid both high to place the reset in");
    end
    in_data = in_index < in_count ? in_words[in_index] : 32'h0;
    in_valid = 1'b1;
    #0.2;
    rst_n = 1'b0;
    $display("rst_n asserted between clk edges at cycle %0d, with in_ready and out_valid high", cycle);
    #0.001;
    if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
      fail($sformatf("in_ready=%b out_valid=%b just after rst_n fell between clk edges, both must fall at once",
                     in_ready, out_valid));
    end

    // Bench state follows the clk-side reset
    complete_before = 0;
    for (int i = 0; i <= line_now; i++) begin
      complete_before += lines[i].complete ? 1 : 0;
    end
    counts_exact = 1'b0;
    if (out_index < complete_before * CHIRP_WORDS) begin
      $display("note: rst_n cut %0d output words of chirp %0d", complete_before * CHIRP_WORDS - out_index,
               out_index / CHIRP_WORDS);
      out_index = complete_before * CHIRP_WORDS;
    end
    chirp_open = 1'b0;
    chirp_words = 0;
    chirps_done = 0;
    aborts_expected = 0;
    dropped_expected = 0;
    floors_valid = 1'b0;
    event_bits = '0;
    irq_expect = 1'b0;
    irq_since = cycle;
    irq_reported = 1'b0;

    // The AHB side stays usable and keeps its registers
    check_hclk_registers("read while rst_n is low");
    clk_steps(2);
    #0.2;
    rst_n = 1'b1;
    skip_gap = 1'b1;
  endtask

  // Waits until every earlier chirp has left and its status was read
  task automatic wait_earlier_output();
    int complete_before;
    int limit;
    complete_before = 0;
    for (int i = 0; i < line_now; i++) begin
      complete_before += lines[i].complete ? 1 : 0;
    end
    limit = 0;
    while ((out_index < complete_before * CHIRP_WORDS || status_checked < done_pushed) && limit < 200000) begin
      clk_step();
      limit++;
    end
    if (limit == 200000) begin
      fail($sformatf("output of the chirps before line %0d did not end", line_now));
    end
    clk_steps(50);
  endtask

  // rst_n alone with no traffic, once every earlier chirp has left and its status was read
  task automatic idle_reset();
    logic [2:0] enables;
    wait_earlier_output();
    enables = enable_bits;
    clk_reset_pulse();
    $display("rst_n pulse before line %0d at cycle %0d", line_now, cycle);
    check_hclk_registers("after rst_n alone");
    if (enables != 0) begin
      set_irq_enable(enables);
    end
  endtask

  // rst_n alone with three commits written while it is low, each as MODE to
  // SMOOTH and COMMIT: two that the next replaces, then the configuration that
  // the next line applies. A commit written while the clk side is seen in reset
  // waits, and a later one replaces it (Interface, Configuration commit), so
  // neither of the first two may ever apply. The line's sync comes at the sixth
  // clk edge after the release, before the last commit can have crossed (the
  // release is seen two hclk edges after the first clk edge, the request leaves
  // at the next hclk edge and is taken two clk edges later: at least eight clk
  // edges), so the line runs with the configuration from before the reset and
  // the next line with the last commit. A first commit sent at once instead of
  // waiting is taken at the third edge and applied at this sync. IRQ_EN is not
  // sent again, so irq stays low.
  localparam int RESET_COMMIT_HOLD = 60;
  localparam int RESET_COMMIT_BUS_IDLE = 20;
  localparam int RESET_COMMIT_SYNC_EDGE = 6;

  task automatic reset_with_commits(chirp_line_t last);
    logic [31:0] values [3][4];
    logic [31:0] commit_read;
    values[0] = '{32'd2, 32'h0300, 32'(FRAMES / 2 - 3), 32'd4};
    values[1] = '{32'd1, 32'h0500, 32'(FRAMES / 2 + 2), 32'd1};
    values[2] = '{32'(last.mode), 32'(last.thresh), 32'(last.rank), 32'(last.smooth)};
    wait_earlier_output();
    irq_known = 1'b0;
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    clear_clk_state();
    clk_steps(RESET_COMMIT_HOLD);
    for (int c = 0; c < 3; c++) begin
      ahb_lock();
      set_op(0, 1'b1, REG_MODE, values[c][0]);
      set_op(1, 1'b1, REG_THRESH, values[c][1]);
      set_op(2, 1'b1, REG_RANK, values[c][2]);
      set_op(3, 1'b1, REG_SMOOTH, values[c][3]);
      set_op(4, 1'b1, REG_COMMIT, 32'h1);
      ahb_issue(5, 1'b0, 1'b0);
      ahb_unlock();
    end
    repeat (RESET_COMMIT_BUS_IDLE) hclk_step();
    ahb_read(REG_COMMIT, commit_read);
    if (commit_read !== 32'h1) begin
      fail($sformatf("COMMIT reads %08h under rst_n with a commit waiting, expected 1", commit_read));
    end
    if (rst_n !== 1'b0) begin
      fail("rst_n rose before the commits under it were written");
    end
    @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    clk_steps(RESET_COMMIT_SYNC_EDGE - 1);
    skip_gap = 1'b1;
    irq_known = 1'b1;
    $display("rst: three commits under rst_n before line %0d, sync at clk edge %0d after the release",
             line_now, RESET_COMMIT_SYNC_EDGE);
  endtask

  // Two commits, the line's configuration last. The first has another THRESH
  // and the second follows two transfers later, while the first is still on its
  // way. With under_reset both go in while rst_n holds the clk side, together
  // with interrupt messages, and the line's dropped words follow the release at
  // once, so they come after the IRQ_STATUS clear. No data phase may have more
  // than the usual two wait states.
  localparam int USUAL_WAITS = 2;
  localparam real RESET_HOLD_NS = 5000.0;

  task automatic commit_pair(chirp_line_t line, bit under_reset);
    logic [15:0] first_thresh;
    logic [2:0] enables;
    int count;
    int release_hcycle;
    first_thresh = line.thresh == 16'h0800 ? 16'h0C00 : 16'h0800;
    enables = enable_bits;
    release_hcycle = 0;
    ahb_lock();
    set_op(0, 1'b1, REG_MODE, 32'(line.mode));
    set_op(1, 1'b1, REG_RANK, 32'(line.rank));
    set_op(2, 1'b1, REG_SMOOTH, 32'(line.smooth));
    set_op(3, 1'b1, REG_THRESH, 32'(first_thresh));
    set_op(4, 1'b1, REG_COMMIT, 32'h1);
    set_op(5, 1'b1, REG_THRESH, 32'(line.thresh));
    set_op(6, 1'b1, REG_COMMIT, 32'h1);
    count = 7;
    if (under_reset) begin
      set_op(7, 1'b1, REG_IRQ_EN, 32'h7);
      set_op(8, 1'b1, REG_IRQ_STATUS, 32'h7);
      set_op(9, 1'b1, REG_IRQ_EN, 32'(enables));
      set_op(10, 1'b0, REG_COMMIT, '0);
      count = 11;
    end
    if (under_reset) begin
      irq_known = 1'b0;
      fork
        begin
          @(posedge clk);
          #0.3;
          rst_n = 1'b0;
          clear_clk_state();
          #(RESET_HOLD_NS);
          rst_n = 1'b1;
          release_hcycle = hcycle;
          clk_steps(3);
          skip_gap = 1'b1;
          send_dropped(int'(line.dropped_before));
          skip_gap = 1'b1;
        end
        begin
          wait (rst_n === 1'b0);
          repeat (20) hclk_step();
          ahb_issue(count, 1'b0, 1'b0);
          if (rst_n !== 1'b0) begin
            fail("the commits under rst_n ended after rst_n was released");
          end
        end
      join
    end else begin
      ahb_issue(count, 1'b0, 1'b0);
    end
    ahb_unlock();

    for (int i = 0; i < count; i++) begin
      if (op_waits[i] > USUAL_WAITS) begin
        fail($sformatf("%s %s in the commit pair before line %0d held ahb_hreadyout low for %0d hclk cycles (at most %0d)",
                       op_write[i] ? "write to" : "read of", register_name(op_address[i]), line_now, op_waits[i],
                       USUAL_WAITS));
      end
    end
    $display("commitwait: line %0d, commits %s, wait states %0d %0d %0d %0d %0d %0d %0d%s",
             line_now, under_reset ? "under rst_n" : "two transfers apart",
             op_waits[0], op_waits[1], op_waits[2], op_waits[3], op_waits[4], op_waits[5], op_waits[6],
             under_reset ? $sformatf(" %0d %0d %0d %0d, COMMIT read %08h", op_waits[7], op_waits[8], op_waits[9],
                                     op_waits[10], op_rdata[10]) : "");
    if (under_reset) begin
      if (op_rdata[10] !== 32'h1) begin
        fail($sformatf("COMMIT reads %08h under rst_n with a commit waiting, expected 1", op_rdata[10]));
      end
    end
    wait_transfer_idle("commit pair");
    if (under_reset) begin
      $display("commitwait: message path idle %0d hclk cycles after rst_n rose", hcycle - release_hcycle);
    end
    check_hclk_registers("after the commit pair");
    if (under_reset && enables != 0) begin
      set_irq_enable(enables);
    end else if (under_reset) begin
      irq_known = 1'b1;
    end
  endtask

  task automatic run_line(int index, bit hreset_at_commit);
    chirp_line_t line;
    int accept_cycle;
    int waited;
    line = lines[index];
    line_now = index;
    line_sent = 0;
    backoff_cycles[index] = 0;
    if (line.reset_before) begin
      in_valid = 1'b0;
      if (line.reset_commits) begin
        reset_with_commits(lines[index + 1]);
      end else begin
        idle_reset();
      end
    end
    if (line.commit) begin
      in_valid = 1'b0;
      if (test_name == "commitwait") begin
        commit_pair(line, index == 0);
      end else begin
        commit_config(line, hreset_at_commit);
      end
    end
    if (!(test_name == "commitwait" && index == 0)) begin
      send_dropped(int'(line.dropped_before));
    end
    if (line.no_sync) begin
      send_dropped(int'(line.words));
    end else if (line.words == 0) begin
      chirp_sync = 1'b1;
      @(posedge clk);
      note_sync();
      #(DRIVE_NS);
      chirp_sync = 1'b0;
    end else begin
      for (int k = 0; k < int'(line.words); k++) begin
        offer_word(in_words[in_index], k == 0, accept_cycle, waited);
        backoff_cycles[index] += waited;
        if (waited > longest_wait[index]) begin
          longest_wait[index] = waited;
          longest_wait_word[index] = k;
        end
        if (k == 0) begin
          first_accept[index] = accept_cycle;
          first_wait[index] = waited;
        end
        if (k == int'(line.words) - 1) begin
          last_accept[index] = accept_cycle;
        end
        if (index == 0 && k < 4) begin
          burst_accept[k] = accept_cycle;
        end
        in_index++;
        line_sent++;
      end
    end
    if (line.reset_after) begin
      reset_in_traffic();
    end
  endtask

  // Output ready
  // In the outduty run the first chirps' output is taken exactly one cycle in
  // three, the next ones' on a random third of the cycles, and the rest one
  // cycle in five.
  localparam int EXACT_CHIRPS = 4;
  localparam int RANDOM_CHIRPS = 2;
  int ready_cycles [MAX_LINES];

  initial begin
    int phase;
    int stall;
    phase = 0;
    stall = 0;
    forever begin
      @(posedge clk);
      #(DRIVE_NS);
      case (ready_mode)
        READY_ALWAYS: out_ready = checks_on;
        READY_RANDOM: begin
          if (stall > 0) begin
            out_ready = 1'b0;
            stall--;
          end else if ($urandom_range(999) < 2) begin
            out_ready = 1'b0;
            stall = int'($urandom_range(300, 40));
          end else begin
            out_ready = $urandom_range(99) < 55;
          end
        end
        READY_DUTY: begin
          if (out_index < EXACT_CHIRPS * CHIRP_WORDS) begin
            out_ready = phase % 3 == 0;
          end else if (out_index < (EXACT_CHIRPS + RANDOM_CHIRPS) * CHIRP_WORDS) begin
            out_ready = $urandom_range(2) == 0;
          end else begin
            out_ready = phase % 5 == 0;
          end
          phase = (phase + 1) % 15;
          if (out_ready && out_index < out_count && offer_seen[out_index / CHIRP_WORDS]) begin
            ready_cycles[out_index / CHIRP_WORDS]++;
          end
        end
        default: out_ready = 1'b1;
      endcase
    end
  end

  // EXCISED and CHIRPS after each complete chirp
  int status_checked = 0;

  task automatic status_watch();
    int chirp_index;
    int done_count;
    forever begin
      wait (done_pushed > status_checked);
      chirp_index = done_chirp_queue.pop_front();
      done_count = done_count_queue.pop_front();
      poll_read(REG_CHIRPS, 32'(done_count), 32'hFFFF_FFFF, 60, $sformatf("after chirp %0d's last word", chirp_index));
      check_read(REG_EXCISED, excised_words[chirp_index], $sformatf("after chirp %0d (line %0d)", chirp_index,
                 line_of_out_chirp[chirp_index]));
      status_checked++;
    end
  endtask

  // Records start clear, whatever the simulator fills variables with
  task automatic clear_records();
    for (int i = 0; i < MAX_LINES; i++) begin
      offer_cycle[i] = 0;
      offer_seen[i] = 1'b0;
      last_out_cycle[i] = 0;
      ready_cycles[i] = 0;
      first_word_of_line[i] = 0;
      foreach (input_level[i][c]) begin
        input_level[i][c] = 1.0;
        start_gain[i][c] = 0.0;
      end
      chirp_worst_loss[i] = 0.0;
      first_accept[i] = 0;
      last_accept[i] = 0;
      backoff_cycles[i] = 0;
      first_wait[i] = 0;
      longest_wait[i] = 0;
      longest_wait_word[i] = 0;
      out_chirp_of_line[i] = -1;
      line_of_out_chirp[i] = 0;
      excised_words[i] = '0;
    end
    foreach (burst_accept[k]) begin
      burst_accept[k] = 0;
    end
    held_word = '0;
    ahb_hwdata = '0;
  endtask

  // Both resets low from time 0 for the specification's 10 ns, with the clocks
  // starting under them. Flops without a reset start as the inside checks set them.
  localparam real POWER_UP_NS = 10.0;

  task automatic power_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(POWER_UP_NS - 1.5);
    checks_on = 1'b1;
    #1.5;
    hresetn = 1'b1;
    #0.3;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    clk_steps(4);
  endtask

  // Resets at the start of every run
  task automatic power_on_reset();
    if (test_name == "porst") begin
      power_up();
      return;
    end
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge clk);
    repeat (3) @(posedge hclk);
    checks_on = 1'b1;
    repeat (8) @(posedge clk);
    #0.6;
    hresetn = 1'b1;
    #0.3;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);
    clk_steps(4);
  endtask

  // Data runs
  task automatic run_case(string name, bit hreset_during_traffic);
    int limit;
    load_case(name);
    if (errors > 0) begin
      finish_run();
    end
    if (loss_check) begin
      measure_levels();
    end
    watchdog_cycles = 16 * in_count + 8 * out_count + 60000;
    clear_macro_counts();
    fork
      status_watch();
    join_none

    if (name == "workload") begin
      enable_bits = '0;
      fork
        begin
          // chirp 1 is open while chirp 0's output leaves
          wait (offer_seen[0]);
          clk_steps(200);
          poll_read(REG_STATUS, 32'h6, 32'h6, 20, "during chirp 0's output");
        end
      join_none
    end else begin
      set_irq_enable(3'b111);
    end

    if (hreset_during_traffic) begin
      fork
        begin
          wait (line_now == 1 && line_sent >= 1000);
          hreset_with_access(32'h0000_1234);
          check_read(REG_MODE, MODE_RESET, "after hresetn in traffic");
          check_read(REG_RANK, RANK_RESET, "after hresetn in traffic");
          check_read(REG_SMOOTH, SMOOTH_RESET, "after hresetn in traffic");
          check_read(REG_IRQ_EN, 32'h0, "after hresetn in traffic");
          check_read(REG_COMMIT, 32'h0, "after hresetn in traffic, no transfer started");
        end
      join_none
    end

    for (int i = 0; i < line_count; i++) begin
      run_line(i, hreset_during_traffic && lines[i].commit && i > 0);
      if (lines[i].reset_after && enable_bits != 0) begin
        // Whether rst_n clears the clk side's copy of IRQ_EN is open, so it is written again
        // alongside the next chirp, whose sync must not wait for it
        fork
          set_irq_enable(enable_bits);
        join_none
      end
    end
    in_valid = 1'b0;

    limit = 0;
    while (out_index < out_count) begin
      clk_step();
      limit++;
      if (limit == 200000) begin
        fail($sformatf("output stopped at word %0d of %0d", out_index, out_count));
        break;
      end
    end
    clk_steps(300);
    for (int k = 0; k < complete_count; k++) begin
      $display("chirp %0d (line %0d): input cycles %0d to %0d (%0d waiting, longest %0d before word %0d), output offered at %0d, last word at %0d",
               k, line_of_out_chirp[k], first_accept[line_of_out_chirp[k]], last_accept[line_of_out_chirp[k]],
               backoff_cycles[line_of_out_chirp[k]], longest_wait[line_of_out_chirp[k]],
               longest_wait_word[line_of_out_chirp[k]], offer_cycle[k], last_out_cycle[k]);
    end
    limit = 0;
    while (status_checked < done_pushed && limit < 20000) begin
      clk_step();
      limit++;
    end
    repeat (16) hclk_step();
    check_macro_counts();

    // Counters, status and the interrupt at the end
    check_read(REG_CHIRPS, 32'(chirps_done), "end of run");
    check_read(REG_ABORTS, 32'(aborts_expected), "end of run");
    check_read(REG_DROPPED, 32'(dropped_expected), "end of run");
    check_read(REG_STATUS, {29'h0, 1'b0, chirp_open, floors_valid}, "end of run");
    check_read(REG_IRQ_STATUS, 32'(event_bits), "end of run");

    // Each enable alone, then all three
    for (int b = 0; b < 3; b++) begin
      set_irq_enable(3'(1 << b));
      clk_steps(IRQ_LAG + 4);
      if (irq !== event_bits[b]) begin
        fail($sformatf("irq=%b with only IRQ_EN bit %0d set and IRQ_STATUS %03b", irq, b, event_bits));
      end
    end
    set_irq_enable(3'b111);
    clk_steps(IRQ_LAG + 4);
    if (irq !== |event_bits) begin
      fail($sformatf("irq=%b with every enable set and IRQ_STATUS %03b", irq, event_bits));
    end
    clear_irq_status(3'b111);
    clk_steps(IRQ_LAG + 4);
    if (irq !== 1'b0) begin
      fail("irq stays high after IRQ_STATUS was cleared");
    end
  endtask

  // Macro accesses, counted by the inside runs' bound models. Every complete chirp
  // writes each staging bank once per word of its two channels and reads it for
  // F frames of N samples of both, and it writes each spectrum bank of its phase
  // F*N/4 times and reads it twice as often (floor pass and inverse pass).
  // Nothing else reaches these macros, so their enables stand for the schedule.
  function automatic void clear_macro_counts();
    foreach (staging_writes[b]) begin
      staging_writes[b] = 0;
      staging_reads[b] = 0;
    end
    foreach (bank_writes[b]) begin
      bank_writes[b] = 0;
      bank_reads[b] = 0;
    end
  endfunction

  task automatic check_macro_counts();
    int words;
    int writes;
    int reads;
    if (!macro_counts_on) begin
      return;
    end
    if (!counts_exact) begin
      $display("note: a chirp was aborted or cut, so the macro access counts are not checked");
      return;
    end
    words = FRAMES * FRAME_LEN / 4;
    for (int b = 0; b < 2; b++) begin
      $display("staging bank %0d: %0d writes, %0d reads over %0d chirps", b, staging_writes[b], staging_reads[b],
               complete_count);
      if (staging_writes[b] != complete_count * CHIRP_WORDS / 2
          || staging_reads[b] != complete_count * 2 * FRAMES * FRAME_LEN) begin
        fail($sformatf("staging bank %0d has %0d writes and %0d reads, expected %0d and %0d", b, staging_writes[b],
                       staging_reads[b], complete_count * CHIRP_WORDS / 2, complete_count * 2 * FRAMES * FRAME_LEN));
      end
    end
    for (int c = 0; c < 4; c++) begin
      writes = bank_writes[c] + bank_writes[4 + c];
      reads = bank_reads[c] + bank_reads[4 + c];
      $display("spectrum banks of channel %0d: %0d + %0d writes, %0d + %0d reads", c, bank_writes[c],
               bank_writes[4 + c], bank_reads[c], bank_reads[4 + c]);
      if (writes != complete_count * words || reads != complete_count * 2 * words) begin
        fail($sformatf("spectrum banks of channel %0d have %0d writes and %0d reads, expected %0d and %0d", c, writes,
                       reads, complete_count * words, complete_count * 2 * words));
      end
    end
  endtask

  task automatic print_figures();
    int worst_latency;
    int latency;
    int spacing;
    int worst_spacing;
    worst_latency = 0;
    for (int k = 0; k < complete_count; k++) begin
      latency = offer_cycle[k] - last_accept[line_of_out_chirp[k]];
      $display("chirp %0d: latency %0d cycles", k, latency);
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
    end
    worst_spacing = 0;
    for (int i = 1; i + 1 < line_count; i++) begin
      spacing = first_accept[i + 1] - first_accept[i];
      if (spacing > worst_spacing) begin
        worst_spacing = spacing;
      end
    end
    if (line_count == 2) begin
      worst_spacing = first_accept[1] - first_accept[0];
    end
    $display("FIGURE cycles_per_chirp %0d", worst_spacing);
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  task automatic workload_checks();
    for (int i = 0; i < line_count; i++) begin
      if (!lines[i].complete || (i > 0 && lines[i].commit)) begin
        fail("the workload case must be back-to-back complete chirps with one commit before the first");
      end
    end
    if (burst_accept[3] - burst_accept[0] != 3) begin
      fail($sformatf("the first four words were accepted at cycles %0d, %0d, %0d, %0d, not as a burst",
                     burst_accept[0], burst_accept[1], burst_accept[2], burst_accept[3]));
    end
    print_figures();
  endtask

  // With the input offered every fourth cycle, chirp k's first word waits
  // until chirp k-2's phase has been read out, and its last word can wait a
  // cycle for chirp k-1's. Output taken at one word in three keeps every
  // chirp 8,192 cycles after the last, and each chirp's first output word
  // within 640 cycles of its last input word. Two chirps after the first one
  // at one in five, in_ready must back off, and every word still arrives.
  task automatic outduty_checks();
    int sustained;
    int spacing;
    int latency;
    sustained = EXACT_CHIRPS + RANDOM_CHIRPS;
    if (line_count != sustained + 3 || complete_count != line_count) begin
      fail($sformatf("outduty needs %0d complete chirps, the case has %0d lines", sustained + 3, line_count));
      return;
    end
    for (int i = 0; i < line_count; i++) begin
      spacing = i > 0 ? first_accept[i] - first_accept[i - 1] : 0;
      latency = offer_cycle[i] - last_accept[i];
      $display("outduty: chirp %0d starts %0d cycles after the last, waited %0d cycles for in_ready, latency %0d, output %0d cycles at %0.3f ready",
               i, spacing, backoff_cycles[i], latency, last_out_cycle[i] - offer_cycle[i],
               real'(ready_cycles[i]) / real'(last_out_cycle[i] - offer_cycle[i]));
      if (i > sustained + 1) begin
        continue;
      end
      if (i <= sustained && backoff_cycles[i] != 0) begin
        fail($sformatf("in_ready held chirp %0d's words back for %0d cycles with the output taken at one word in three",
                       i, backoff_cycles[i]));
      end
      if (i > 0 && spacing != 4 * CHIRP_WORDS) begin
        fail($sformatf("chirp %0d starts %0d cycles after chirp %0d, not %0d", i, spacing, i - 1, 4 * CHIRP_WORDS));
      end
      if (i <= sustained && latency > 640) begin
        fail($sformatf("chirp %0d's first output word came %0d cycles after its last input word (at most 640)", i, latency));
      end
    end
    if (backoff_cycles[sustained + 2] < 1024) begin
      fail($sformatf("with chirp %0d's output at one word in five, chirp %0d waited only %0d cycles; in_ready did not back off",
                     sustained, sustained + 2, backoff_cycles[sustained + 2]));
    end
  endtask

  task automatic tone_checks();
    int held_words;
    held_words = 0;
    for (int k = 0; k < complete_count; k++) begin
      held_words += loss_applies(k) ? CHIRP_WORDS : 0;
    end
    if (loss_words != held_words) begin
      fail($sformatf("the loss check saw %0d of %0d output words", loss_words, held_words));
    end
    for (int k = 0; k < complete_count; k++) begin
      $display("tone: chirp %0d input level %0.1f %0.1f %0.1f %0.1f, sample 0 at %0.3f %0.3f %0.3f %0.3f of its input",
               k, input_level[k][0], input_level[k][1], input_level[k][2], input_level[k][3],
               start_gain[k][0], start_gain[k][1], start_gain[k][2], start_gain[k][3]);
    end
    $display("tone: largest error %0.2f%% of the level (%0.1f dB), at chirp %0d channel %0d sample %0d",
             100.0 * worst_loss, 20.0 * $log10(worst_loss), worst_loss_word / CHIRP_WORDS,
             (worst_loss_word / CHANNEL_WORDS) % 4, worst_loss_word % CHANNEL_WORDS);
  endtask

  // Each odd line carries a tone that the line before did not, at the SMOOTH of the pair
  task automatic newtarget_checks();
    for (int k = 1; k < complete_count; k += 2) begin
      $display("newtarget: SMOOTH %0d, chirp %0d with a new tone, largest error %0.2f%% of the level",
               lines[line_of_out_chirp[k - 1]].smooth, k, 100.0 * chirp_worst_loss[k]);
    end
  endtask

  // Register run
  task automatic rw_check(logic [11:0] address, logic [31:0] mask);
    logic [31:0] patterns [4];
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_5A5A, 32'hA5A5_A5A5, 32'h0000_0000};
    foreach (patterns[p]) begin
      ahb_lock();
      set_op(0, 1'b1, address, patterns[p]);
      set_op(1, 1'b0, address, '0);
      ahb_issue(2, 1'b0, 1'b0);
      ahb_unlock();
      if (op_rdata[1] !== (patterns[p] & mask)) begin
        fail($sformatf("%s written with %08h and read back to back gives %08h, expected %08h",
                       register_name(address), patterns[p], op_rdata[1], patterns[p] & mask));
      end
    end
  endtask

  task automatic regs_reset_values(string what);
    check_read(REG_ID, ID_VALUE, what);
    check_read(REG_MODE, MODE_RESET, what);
    check_read(REG_THRESH, THRESH_RESET, what);
    check_read(REG_RANK, RANK_RESET, what);
    check_read(REG_SMOOTH, SMOOTH_RESET, what);
    check_read(REG_COMMIT, 32'h0, what);
    check_read(REG_IRQ_EN, 32'h0, what);
  endtask

  // Bench view after rst_n
  function automatic void clear_clk_state();
    chirp_open = 1'b0;
    chirps_done = 0;
    aborts_expected = 0;
    dropped_expected = 0;
    floors_valid = 1'b0;
    event_bits = '0;
    irq_expect = 1'b0;
    irq_since = cycle;
    enable_bits = '0;
  endfunction

  // chirp_sync is held high for the whole reset and falls as rst_n rises, so it is
  // sampled high only at edges where the pin is low, and must open no chirp
  task automatic clk_reset_pulse();
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    chirp_sync = 1'b1;
    clear_clk_state();
    check_hclk_registers("read while rst_n is low");
    clk_steps(3);
    #0.2;
    rst_n = 1'b1;
    chirp_sync = 1'b0;
    clk_steps(4);
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [11:0] unlisted [9];
    int accept_cycle;
    int waited;
    int event_hcycle;

    unlisted = '{12'h034, 12'h038, 12'h03C, 12'h040, 12'h0FC, 12'h100, 12'h404, 12'h800, 12'hFFC};
    regs_reset_values("after reset");
    check_read(REG_IRQ_STATUS, 32'h0, "after reset");
    check_read(REG_STATUS, 32'h0, "after reset");
    check_read(REG_CHIRPS, 32'h0, "after reset");
    check_read(REG_ABORTS, 32'h0, "after reset");
    check_read(REG_DROPPED, 32'h0, "after reset");
    check_read(REG_EXCISED, 32'h0, "after reset");
    foreach (unlisted[i]) begin
      check_read(unlisted[i], 32'h0, "unlisted address");
    end

    // Read-write fields
    rw_check(REG_MODE, MODE_MASK);
    rw_check(REG_THRESH, THRESH_MASK);
    rw_check(REG_RANK, RANK_MASK);
    rw_check(REG_SMOOTH, SMOOTH_MASK);

    // Read-only registers and unlisted addresses ignore writes
    ahb_write(REG_MODE, 32'h2);
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_CHIRPS, 32'hFFFF_FFFF);
    ahb_write(REG_ABORTS, 32'hFFFF_FFFF);
    ahb_write(REG_DROPPED, 32'hFFFF_FFFF);
    ahb_write(REG_EXCISED, 32'hFFFF_FFFF);
    foreach (unlisted[i]) begin
      ahb_write(unlisted[i], 32'hFFFF_FFFF);
    end
    ahb_write(12'hC04, 32'hFFFF_FFFF);
    check_read(REG_ID, ID_VALUE, "after writes to read-only registers");
    check_read(REG_STATUS, 32'h0, "after writes to read-only registers");
    check_read(REG_CHIRPS, 32'h0, "after writes to read-only registers");
    check_read(REG_ABORTS, 32'h0, "after writes to read-only registers");
    check_read(REG_DROPPED, 32'h0, "after writes to read-only registers");
    check_read(REG_EXCISED, 32'h0, "after writes to read-only registers");
    foreach (unlisted[i]) begin
      check_read(unlisted[i], 32'h0, "unlisted address after a write");
    end
    check_read(REG_MODE, 32'h2, "after writes to unlisted addresses");

    // Cycles that are not transfers write nothing; HSIZE is ignored
    ahb_lock();
    set_op(0, 1'b1, REG_MODE, 32'h3);
    op_select[0] = 1'b0;
    set_op(1, 1'b1, REG_MODE, 32'h0);
    op_trans[1] = 2'b00;
    set_op(2, 1'b1, REG_THRESH, 32'h0000_ABCD);
    op_size[2] = 3'b000;
    set_op(3, 1'b0, REG_MODE, '0);
    set_op(4, 1'b0, REG_THRESH, '0);
    ahb_issue(5, 1'b0, 1'b0);
    ahb_unlock();
    if (op_rdata[3] !== 32'h2) begin
      fail($sformatf("MODE reads %08h after a write with ahb_hsel low and an IDLE write, expected 00000002", op_rdata[3]));
    end
    if (op_rdata[4] !== 32'h0000_ABCD) begin
      fail($sformatf("THRESH reads %08h after a byte-size write of 0000ABCD, HSIZE must be ignored", op_rdata[4]));
    end
    shadow_mode = 32'h2;

    // Commits and interrupt messages while the path is busy, with no extra wait states
    ahb_lock();
    set_op(0, 1'b1, REG_COMMIT, 32'h1);
    set_op(1, 1'b0, REG_COMMIT, '0);
    set_op(2, 1'b1, REG_MODE, 32'h1);
    set_op(3, 1'b1, REG_COMMIT, 32'h1);
    ahb_issue(4, 1'b0, 1'b0);
    ahb_unlock();
    if (op_rdata[1] !== 32'h1) begin
      fail($sformatf("COMMIT reads %08h right after a commit, expected 1 while the transfer is in flight", op_rdata[1]));
    end
    if (op_waits[3] > USUAL_WAITS) begin
      fail($sformatf("COMMIT write during a transfer held ahb_hreadyout low for %0d hclk cycles", op_waits[3]));
    end
    ahb_lock();
    set_op(0, 1'b1, REG_COMMIT, 32'h1);
    set_op(1, 1'b1, REG_IRQ_EN, 32'h0);
    set_op(2, 1'b1, REG_IRQ_STATUS, 32'h0);
    ahb_issue(3, 1'b0, 1'b0);
    ahb_unlock();
    if (op_waits[1] > USUAL_WAITS) begin
      fail($sformatf("IRQ_EN write during a transfer held ahb_hreadyout low for %0d hclk cycles", op_waits[1]));
    end
    if (op_waits[2] > USUAL_WAITS) begin
      fail($sformatf("IRQ_STATUS write during a transfer held ahb_hreadyout low for %0d hclk cycles", op_waits[2]));
    end
    wait_transfer_idle("after back-to-back commits");
    ahb_lock();
    set_op(0, 1'b1, REG_COMMIT, 32'hFFFF_FFFE);
    set_op(1, 1'b0, REG_COMMIT, '0);
    ahb_issue(2, 1'b0, 1'b0);
    ahb_unlock();
    if (op_rdata[1] !== 32'h0) begin
      fail($sformatf("COMMIT reads %08h after a write with bit 0 clear, expected 0", op_rdata[1]));
    end
    check_read(REG_MODE, 32'h1, "after the commits");
    shadow_mode = 32'h1;
    check_hclk_registers("after the commits");

    // Dropped words with IRQ_EN clear, seen within 12 hclk cycles
    set_irq_enable(3'b000);
    for (int k = 0; k < 5; k++) begin
      offer_word(32'h0101_0000 * 32'(k + 1), 1'b0, accept_cycle, waited);
    end
    event_hcycle = hcycle;
    while (hcycle < event_hcycle + 14) begin
      hclk_step();
    end
    check_read(REG_DROPPED, 32'd5, "14 hclk cycles after the fifth dropped word");
    check_read(REG_IRQ_STATUS, 32'h4, "after dropped words");
    clk_steps(IRQ_LAG + 4);
    if (irq !== 1'b0) begin
      fail("irq is high with IRQ_EN clear");
    end

    // Enables
    set_irq_enable(3'b100);
    clk_steps(IRQ_LAG + 4);
    if (irq !== 1'b1) begin
      fail("irq is low with IRQ_STATUS bit 2 set and enabled");
    end
    set_irq_enable(3'b010);
    clk_steps(IRQ_LAG + 4);
    if (irq !== 1'b0) begin
      fail("irq is high with only IRQ_STATUS bit 2 set and only bit 1 enabled");
    end

    // Early sync aborts the open chirp
    for (int k = 0; k < 10; k++) begin
      offer_word(32'h0002_0000 + 32'(k), k == 0, accept_cycle, waited);
    end
    for (int k = 0; k < 3; k++) begin
      offer_word(32'h0003_0000 + 32'(k), k == 0, accept_cycle, waited);
    end
    repeat (16) hclk_step();
    check_read(REG_ABORTS, 32'd1, "after an early sync");
    check_read(REG_DROPPED, 32'd5, "after an early sync");
    check_read(REG_IRQ_STATUS, 32'h6, "after an early sync");
    check_read(REG_STATUS, 32'h2, "with a chirp open");
    clk_steps(IRQ_LAG + 4);
    if (irq !== 1'b1) begin
      fail("irq is low with IRQ_STATUS bit 1 set and enabled");
    end

    // hresetn alone: registers to their defaults, counters and irq kept on the clk side
    ahb_write(REG_MODE, 32'h2);
    ahb_write(REG_SMOOTH, 32'h5);
    hreset_with_access(32'h0000_00C3);
    check_read(REG_MODE, MODE_RESET, "after hresetn");
    check_read(REG_SMOOTH, SMOOTH_RESET, "after hresetn");
    check_read(REG_RANK, RANK_RESET, "after hresetn");
    check_read(REG_IRQ_EN, 32'h0, "after hresetn");
    check_read(REG_COMMIT, 32'h0, "after hresetn");
    poll_read(REG_ABORTS, 32'd1, 32'hFFFF_FFFF, 20, "after hresetn, kept on the clk side");
    check_read(REG_DROPPED, 32'd5, "after hresetn, kept on the clk side");
    check_read(REG_IRQ_STATUS, 32'h6, "after hresetn, kept on the clk side");
    if (irq !== 1'b1) begin
      fail("irq fell with hresetn, it must be kept");
    end

    // W1C
    set_irq_enable(3'b010);
    clear_irq_status(3'b010);
    clk_steps(IRQ_LAG + 4);
    if (irq !== 1'b0) begin
      fail("irq stays high after its only enabled IRQ_STATUS bit was cleared");
    end
    clear_irq_status(3'b001);
    check_read(REG_IRQ_STATUS, 32'h4, "after a clear of a bit that was not set");
    clear_irq_status(3'b100);
    check_read(REG_IRQ_STATUS, 32'h0, "after clearing every bit");

    // rst_n alone: clk side cleared, AHB registers kept
    ahb_write(REG_MODE, 32'h2);
    ahb_write(REG_THRESH, 32'h0123);
    ahb_write(REG_RANK, 32'h3);
    ahb_write(REG_SMOOTH, 32'h5);
    offer_word(32'h0004_0000, 1'b1, accept_cycle, waited);
    repeat (16) hclk_step();
    check_read(REG_ABORTS, 32'd2, "after a second early sync");
    check_read(REG_IRQ_STATUS, 32'h2, "after a second early sync");
    check_read(REG_STATUS, 32'h2, "with a chirp open");
    clk_reset_pulse();
    check_hclk_registers("after rst_n");
    poll_read(REG_DROPPED, 32'h0, 32'hFFFF_FFFF, 20, "after rst_n");
    check_read(REG_ABORTS, 32'h0, "after rst_n");
    check_read(REG_IRQ_STATUS, 32'h0, "after rst_n");
    check_read(REG_STATUS, 32'h0, "after rst_n");
    check_read(REG_CHIRPS, 32'h0, "after rst_n");
    check_read(REG_ID, ID_VALUE, "after rst_n");

    // Words with no sync after that reset are dropped
    for (int k = 0; k < 3; k++) begin
      offer_word(32'h0005_0000 + 32'(k), 1'b0, accept_cycle, waited);
    end
    poll_read(REG_DROPPED, 32'd3, 32'hFFFF_FFFF, 20, "words after a sync held through rst_n");
    check_read(REG_STATUS, 32'h0, "words after a sync held through rst_n");
    check_read(REG_IRQ_STATUS, 32'h4, "words after a sync held through rst_n");

    // hresetn alone while words are dropped. Until the first snapshot after the release
    // the counters read 0, and from then on the count taken during the reset.
    ahb_lock();
    hclk_step();
    hresetn = 1'b0;
    repeat (10) hclk_step();
    for (int k = 0; k < 4; k++) begin
      offer_word(32'h0006_0000 + 32'(k), 1'b0, accept_cycle, waited);
    end
    event_hcycle = hcycle;
    while (hcycle < event_hcycle + 16) begin
      hclk_step();
    end
    #0.4;
    hresetn = 1'b1;
    shadow_reset();
    ahb_unlock();
    for (int i = 0; i < 12; i++) begin
      ahb_read(REG_DROPPED, data);
      if (data !== 32'd0 && data !== 32'd7) begin
        fail($sformatf("DROPPED reads %08h after hresetn, expected 0 before the first snapshot and 7 after it", data));
      end
      if (data === 32'd7) begin
        break;
      end
    end
    check_read(REG_DROPPED, 32'd7, "after hresetn with words dropped during it");
    check_read(REG_IRQ_STATUS, 32'h4, "after hresetn with words dropped during it");
    regs_reset_values("after hresetn with words dropped during it");
  endtask

  // Watchdog
  initial begin
    int used;
    used = 0;
    forever begin
      @(posedge clk);
      used++;
      if (used > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles: line %0d, input word %0d of %0d, output word %0d of %0d",
                       used, line_now, in_index, in_count, out_index, out_count));
        finish_run();
      end
    end
  end

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("case_dir=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    $display("bench: test=%s seed=%0d clk period %0d ps, hclk period %0.3f ns", test_name, seed,
             clk_high_ps + clk_low_ps, HCLK_PERIOD_NS);
    clear_records();
    power_on_reset();

    case (test_name)
      "workload", "clean", "clip", "rank", "sync", "square", "rst", "hrst", "regs": ;
      "commitwait": ;
      "rstcfg": pace = PACE_FRAME_GAPS;
      "tone": loss_check = 1'b1;
      "newtarget": begin
        loss_check = 1'b1;
        loss_odd_lines = 1'b1;
      end
      "porst": begin
        // The power-up state is set inside ims_cdc, which a flattened netlist does not have
        if (!inside_checks || (rtl_hierarchy && !power_up_forced)) begin
          fail("porst needs the power-up state of tb/ims_tb_inside.sv, which did not take");
          finish_run();
        end
        if (!rtl_hierarchy) begin
          $display("note: the design has no ims_cdc instance, so porst starts from the simulator's own state");
        end
        regs_reset_values("after power-up");
      end
      "stalls": begin
        pace = PACE_RANDOM;
        ready_mode = READY_RANDOM;
      end
      "outduty": begin
        pace = PACE_QUARTER;
        ready_mode = READY_DUTY;
      end
      default: begin
        fail($sformatf("unknown +test=%s", test_name));
        finish_run();
      end
    endcase
    if (test_name == "regs") begin
      run_regs();
    end else begin
      run_case(test_name, test_name == "hrst");
    end
    if (test_name == "workload") begin
      workload_checks();
    end
    if (test_name == "outduty") begin
      outduty_checks();
    end
    if (test_name == "tone" || test_name == "newtarget") begin
      tone_checks();
    end
    if (test_name == "newtarget") begin
      newtarget_checks();
    end

    if (mismatches > 0) begin
      $display("%0d output words differ from the model", mismatches);
    end
    $display("test %s: %0d input words sent, %0d of %0d output words compared, %0d cycles", test_name, in_index,
             words_compared, out_count, cycle);
    finish_run();
  end

endmodule
