package epdcch_pkg;

  localparam int LANES = 2;
  localparam int CARRIERS = 5;
  localparam int PAIRS = 16;

  // global registers, byte offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMIT = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_STALLS = 12'h00C;
  localparam logic [11:0] REG_DECODES = 12'h010;
  localparam logic [11:0] REG_HITS = 12'h014;

  localparam logic [31:0] ID_VALUE = 32'h4550_4443;

  // carrier tables start at 0x100 * (carrier + 1); word index within a table
  localparam int TABLE_STREAM = 0;
  localparam int TABLE_PAYLOAD = 1;
  localparam int TABLE_SET0 = 2;
  localparam int TABLE_SET1 = 3;
  localparam int TABLE_SET0_CAND = 4;
  localparam int TABLE_SET1_CAND = 5;
  localparam int TABLE_C_RNTI = 6;
  localparam int TABLE_RNTI_ENABLE = 7;
  localparam int TABLE_RNTI0 = 8;
  localparam int TABLE_CSI_NZP = 12;
  localparam int TABLE_CSI_ZP = 13;
  localparam int TABLE_SYNC_PAIRS = 14;
  localparam int TABLE_PAIR0 = 16;
  localparam int TABLE_WORDS = 32;

endpackage
