// ============================================================================
// pqe_tb_pkg.sv : testbench register map and failure count
// ============================================================================

`timescale 1ns/1ps

// Case folder, moved by a define where the bench runs on a patched copy
`ifndef PQE_CASE_ROOT
`define PQE_CASE_ROOT "tests/cases/"
`endif

package pqe_tb_pkg;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_STATUS_CLR  = 12'h00C;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h010;
  localparam logic [11:0] ADDR_SRC_SIZE    = 12'h014;
  localparam logic [11:0] ADDR_REC_SIZE    = 12'h018;
  localparam logic [11:0] ADDR_STEP_H      = 12'h01C;
  localparam logic [11:0] ADDR_STEP_V      = 12'h020;
  localparam logic [11:0] ADDR_C1          = 12'h024;
  localparam logic [11:0] ADDR_C2          = 12'h028;
  localparam logic [11:0] ADDR_FLOOR       = 12'h02C;
  localparam logic [11:0] ADDR_WEIGHT0     = 12'h030;
  localparam logic [11:0] ADDR_NORM0       = 12'h044;
  localparam logic [11:0] ADDR_LAST_MSSSIM = 12'h058;
  localparam logic [11:0] ADDR_LAST_DETAIL = 12'h05C;
  localparam logic [11:0] ADDR_COEF0       = 12'h080;

  localparam logic [31:0] ID_VALUE = 32'h5051_4503;

  localparam logic [31:0] CTRL_ARM   = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;

  localparam int STATUS_ARMED           = 0;
  localparam int STATUS_BUSY            = 1;
  localparam int STATUS_CONFIG_ERR      = 2;
  localparam int STATUS_SRC_FRAMING_ERR = 3;
  localparam int STATUS_REC_FRAMING_ERR = 4;
  localparam int STATUS_ABORTED         = 5;
  localparam int STATUS_SYNC_DISCARD    = 6;
  localparam logic [31:0] STATUS_STICKY = 32'h0000_007C;

  // --------------------------------------------------------------------------
  // Settings: SRC_SIZE to NORM4, then COEF0 to COEF15
  // --------------------------------------------------------------------------
  localparam int SETTINGS = 33;

  localparam logic [31:0] COEF_DEFAULT [16] = '{
    32'h0000_4000, 32'h0002_40FE, 32'h0006_3DFD, 32'hFF0A_3BFC,
    32'hFE0E_38FC, 32'hFE14_33FB, 32'hFD19_2FFB, 32'hFD1E_29FC,
    32'hFC24_24FC, 32'hFC29_1EFD, 32'hFB2F_19FD, 32'hFB33_14FE,
    32'hFC38_0EFE, 32'hFC3B_0AFF, 32'hFD3D_0600, 32'hFE40_0200
  };

  function automatic logic [11:0] setting_address(int index);
    if (index < 17)
      return ADDR_SRC_SIZE + 12'(4 * index);
    return ADDR_COEF0 + 12'(4 * (index - 17));
  endfunction

  function automatic logic [31:0] setting_default(int index);
    case (index)
      0:       return 32'h0438_0780;
      1:       return 32'h02D0_0500;
      2, 3:    return 32'h0000_AAAB;
      4:       return 32'd26634;
      5:       return 32'd239708;
      6:       return 32'd256;
      7:       return 32'd2936;
      8:       return 32'd18717;
      9:       return 32'd19667;
      10:      return 32'd15486;
      11:      return 32'd8736;
      12:      return 32'd1462864;
      13:      return 32'd198354;
      14:      return 32'd103944;
      15:      return 32'd75608;
      16:      return 32'd65530;
      default: return COEF_DEFAULT[index - 17];
    endcase
  endfunction

  // Bits that hold a value; the rest read 0
  function automatic logic [31:0] setting_mask(int index);
    case (index)
      0, 1:               return 32'h1FFF_1FFF;
      2, 3:               return 32'h0003_FFFF;
      4, 5:               return 32'h00FF_FFFF;
      6, 7, 8, 9, 10, 11: return 32'h0001_FFFF;
      12, 13, 14, 15, 16: return 32'h001F_FFFF;
      default:            return 32'hFFFF_FFFF;
    endcase
  endfunction

  function automatic int setting_index(logic [11:0] address);
    if (address[1:0] != 2'b00)
      return -1;
    if (address >= ADDR_SRC_SIZE && address <= ADDR_NORM0 + 12'h010)
      return int'((address - ADDR_SRC_SIZE) >> 2);
    if (address >= ADDR_COEF0 && address <= ADDR_COEF0 + 12'h03C)
      return 17 + int'((address - ADDR_COEF0) >> 2);
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Failure count shared with the bound assertion modules
  // --------------------------------------------------------------------------
  int unsigned assertion_failures = 0;
  string       first_assertion    = "";

  function automatic void note_assertion(string message);
    if (assertion_failures == 0)
      first_assertion = message;
    assertion_failures++;
    $display("ASSERTION FAILED at %t: %s", $realtime, message);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  // An own generator keeps a seed's run identical in Verilator and Icarus.
  function automatic logic [31:0] xorshift(ref logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    state = x;
    return x;
  endfunction

endpackage
