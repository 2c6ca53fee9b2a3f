// The spectrum store holds one chirp per phase in eight single-port macros,
// one per phase and channel, four positions to a 128-bit word at address
// frame * N/4 + position / 4. The forward FFT's outputs are gathered into
// words and written into the macro named by the frame's tag. Port A (floor
// pass) and port B (inverse pass) read the other phase, and each read word
// lands in an output register two cycles after the request and stays there
// until the next read of that port.

module ims_spectrum #(
  parameter  int FRAME_LEN = 64,
  localparam int LOGN      = $clog2(FRAME_LEN),
  localparam int FRAMES    = 1024 / FRAME_LEN,
  localparam int LOGF      = $clog2(FRAMES),
  localparam int TAGW      = 3 + LOGF
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            ff_valid,
  input  logic [31:0]     ff_data,
  input  logic [LOGN-1:0] ff_pos,
  input  logic [TAGW-1:0] ff_tag,
  output logic            wr_frame_done,
  output logic [TAGW-1:0] wr_done_tag,
  input  logic            rda_en,
  input  logic            rda_phase,
  input  logic [1:0]      rda_chan,
  input  logic [7:0]      rda_addr,
  output logic [127:0]    rda_data,
  input  logic            rdb_en,
  input  logic            rdb_phase,
  input  logic [1:0]      rdb_chan,
  input  logic [7:0]      rdb_addr,
  output logic [127:0]    rdb_data
);

  // gather
  logic [31:0]     gathered [3];
  logic [TAGW-1:0] frame_tag;
  logic [TAGW-1:0] tag_now;

  assign tag_now = (ff_pos == '0) ? ff_tag : frame_tag;

  always_ff @(posedge clk) begin
    if (ff_valid) begin
      if (ff_pos[1:0] != 2'd3) begin
        gathered[ff_pos[1:0]] <= ff_data;
      end
      if (ff_pos == '0) begin
        frame_tag <= ff_tag;
      end
    end
  end

  // write request
  logic            write_valid;
  logic            write_last;
  logic [TAGW-1:0] write_tag;
  logic [7:0]      write_address;
  logic [127:0]    write_data;
  logic [2:0]      write_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= ff_valid && (ff_pos[1:0] == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (ff_valid && (ff_pos[1:0] == 2'd3)) begin
      write_last <= ff_pos == LOGN'(FRAME_LEN - 1);
      write_tag <= tag_now;
      write_address <= {tag_now[LOGF-1:0], ff_pos[LOGN-1:2]};
      write_data <= {ff_data, gathered[2], gathered[1], gathered[0]};
    end
  end

  assign write_bank = write_tag[TAGW-1:LOGF];
  assign wr_frame_done = write_valid && write_last;
  assign wr_done_tag = write_tag;

  // macros
  logic [127:0] read_data [8];

  for (genvar p = 0; p < 2; p++) begin : g_phase
    for (genvar c = 0; c < 4; c++) begin : g_chan
      localparam logic [2:0] BANK = 3'(p * 4 + c);

      logic       write_here;
      logic       a_here;
      logic       b_here;
      logic [7:0] address;

      assign write_here = write_valid && (write_bank == BANK);
      assign a_here = rda_en && ({rda_phase, rda_chan} == BANK);
      assign b_here = rdb_en && ({rdb_phase, rdb_chan} == BANK);

      always_comb begin
        if (write_here) begin
          address = write_address;
        end else if (a_here) begin
          address = rda_addr;
        end else begin
          address = rdb_addr;
        end
      end

      ims_sram_256x128 u_bank (
        .clk        (clk),
        .enable     (write_here || a_here || b_here),
        .write      (write_here),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data[p * 4 + c])
      );
    end
  end

  // read capture
  // The kit macro drives unknown data after a cycle without a request, so
  // each port takes the macro output only in the cycle after its own read.
  logic       a_pending;
  logic       b_pending;
  logic [2:0] a_bank;
  logic [2:0] b_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_pending <= 1'b0;
      b_pending <= 1'b0;
    end else begin
      a_pending <= rda_en;
      b_pending <= rdb_en;
    end
  end

  always_ff @(posedge clk) begin
    a_bank <= {rda_phase, rda_chan};
    b_bank <= {rdb_phase, rdb_chan};
    if (a_pending) begin
      rda_data <= read_data[a_bank];
    end
    if (b_pending) begin
      rdb_data <= read_data[b_bank];
    end
  end

endmodule
