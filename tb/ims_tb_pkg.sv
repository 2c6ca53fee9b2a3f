// Constants and case-file layout of the Bojnurd-IMS top-level testbench
`timescale 1ns/1ps

package ims_tb_pkg;

  localparam int CHIRP_WORDS = 2048;
  localparam int CHANNEL_WORDS = 512;

  // The block is checked at its default frame length, which the cases also hold
  localparam int FRAME_LEN = 32;
  localparam int FRAMES = 1024 / FRAME_LEN;

  localparam int MAX_LINES = 64;
  localparam int MAX_IN_WORDS = 65536;
  localparam int MAX_OUT_WORDS = 32768;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_MODE = 12'h004;
  localparam logic [11:0] REG_THRESH = 12'h008;
  localparam logic [11:0] REG_RANK = 12'h00C;
  localparam logic [11:0] REG_SMOOTH = 12'h010;
  localparam logic [11:0] REG_COMMIT = 12'h014;
  localparam logic [11:0] REG_IRQ_EN = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h01C;
  localparam logic [11:0] REG_STATUS = 12'h020;
  localparam logic [11:0] REG_CHIRPS = 12'h024;
  localparam logic [11:0] REG_ABORTS = 12'h028;
  localparam logic [11:0] REG_DROPPED = 12'h02C;
  localparam logic [11:0] REG_EXCISED = 12'h030;

  localparam logic [31:0] ID_VALUE = {16'h494D, 8'h00, 8'(FRAME_LEN)};
  localparam logic [31:0] MODE_RESET = 32'h0000_0001;
  localparam logic [31:0] THRESH_RESET = 32'h0000_0800;
  localparam logic [31:0] RANK_RESET = 32'(FRAMES / 2 - 1);
  localparam logic [31:0] SMOOTH_RESET = 32'h0000_0002;

  localparam logic [31:0] MODE_MASK = 32'h0000_0003;
  localparam logic [31:0] THRESH_MASK = 32'h0000_FFFF;
  localparam logic [31:0] RANK_MASK = 32'h0000_001F;
  localparam logic [31:0] SMOOTH_MASK = 32'h0000_0007;
  localparam logic [31:0] IRQ_MASK = 32'h0000_0007;

  // Set by the bound checks of the inside runs
  bit inside_checks = 1'b0;
  bit rtl_hierarchy = 1'b0;
  bit power_up_forced = 1'b0;
  bit macro_counts_on = 1'b0;
  int staging_writes [2];
  int staging_reads [2];
  int bank_writes [8];
  int bank_reads [8];

  // The digit after key in an instance path, or -1
  function automatic int name_index(string path, string key, int limit);
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        for (int d = 0; d < limit; d++) begin
          if (path[i + key.len()] == byte'("0") + byte'(d)) begin
            return d;
          end
        end
      end
    end
    return -1;
  endfunction

  localparam int IRQ_DONE = 0;
  localparam int IRQ_ABORT = 1;
  localparam int IRQ_DROP = 2;

  // One line of NAME.chirps.hex, most significant field first
  typedef struct packed {
    logic [7:0] unused;
    logic reset_commits;
    logic reset_before;
    logic no_sync;
    logic [11:0] dropped_before;
    logic reset_after;
    logic complete;
    logic commit;
    logic [2:0] smooth;
    logic [4:0] rank;
    logic [15:0] thresh;
    logic [1:0] mode;
    logic [11:0] words;
  } chirp_line_t;

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_MODE: return "MODE";
      REG_THRESH: return "THRESH";
      REG_RANK: return "RANK";
      REG_SMOOTH: return "SMOOTH";
      REG_COMMIT: return "COMMIT";
      REG_IRQ_EN: return "IRQ_EN";
      REG_IRQ_STATUS: return "IRQ_STATUS";
      REG_STATUS: return "STATUS";
      REG_CHIRPS: return "CHIRPS";
      REG_ABORTS: return "ABORTS";
      REG_DROPPED: return "DROPPED";
      REG_EXCISED: return "EXCISED";
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  function automatic string word_text(logic [34:0] word);
    return $sformatf("last=%0d chan=%0d I=%0d Q=%0d (%09h)", word[34], word[33:32],
                     $signed(word[31:16]), $signed(word[15:0]), word);
  endfunction

endpackage
