// Laager-BIE shared definitions

package bie_pkg;

  // line address split
  localparam int ADDR_W = 40;
  localparam int BANK_W = 3;
  localparam int BANKS = 8;
  localparam int SET_W = 8;
  localparam int TAG_W = 29;
  localparam int WAYS = 4;
  localparam int ENTRY_W = 32;
  localparam int DATA_W = 256;

  // tracker depth limits
  localparam int TRACKER_MAX = 32;
  localparam int IDX_W = 5;

  // BITag is the entry index under a generation count
  localparam int BITAG_W = 12;
  localparam int GEN_W = BITAG_W - IDX_W;

  localparam int HOST_TAG_W = 16;
  localparam int ACC_TAG_W = 8;

  localparam int LINE_SLOTS = 32;
  localparam int ACC_SLOT_MAX = 30;

  localparam int RR_W = 272;

  localparam int SCAN_CHAINS = 8;

  // filter host state
  typedef enum logic [1:0] {
    HS_I = 2'b00,
    HS_S = 2'b01,
    HS_E = 2'b10,
    HS_BI = 2'b11
  } host_state_t;

  // M2S Req opcodes
  localparam logic [3:0] REQ_MEMINV = 4'h0;
  localparam logic [3:0] REQ_MEMRD = 4'h1;

  // M2S Req snoop types
  localparam logic [2:0] SNP_NOOP = 3'd0;
  localparam logic [2:0] SNP_DATA = 3'd1;
  localparam logic [2:0] SNP_CUR = 3'd2;
  localparam logic [2:0] SNP_INV = 3'd3;

  // M2S RwD opcodes
  localparam logic [3:0] RWD_MEMWR = 4'h1;
  localparam logic [3:0] RWD_BICONFLICT = 4'h4;

  // M2S RwD Meta0-State, host state after the write
  localparam logic [1:0] META_I = 2'b00;
  localparam logic [1:0] META_ANY = 2'b10;
  localparam logic [1:0] META_S = 2'b11;

  // M2S BIRsp opcodes
  localparam logic [3:0] BIRSP_I = 4'h0;
  localparam logic [3:0] BIRSP_S = 4'h1;

  // S2M BISnp opcodes
  localparam logic [3:0] BISNP_DATA = 4'h1;
  localparam logic [3:0] BISNP_INV = 4'h2;

  // S2M NDR opcodes
  localparam logic [3:0] NDR_CMP = 4'h0;
  localparam logic [3:0] NDR_CMP_S = 4'h1;
  localparam logic [3:0] NDR_CMP_E = 4'h2;
  localparam logic [3:0] NDR_BICONFLICTACK = 4'h4;

  // accelerator request and completion opcodes
  localparam logic [1:0] ACC_READ = 2'd0;
  localparam logic [1:0] ACC_WRITE = 2'd1;
  localparam logic [1:0] ACC_RSP_CMP = 2'd0;
  localparam logic [1:0] ACC_RSP_DATA = 2'd1;

  // settings word fields, fclk to mclk
  localparam int SET_BI_LIMIT_LSB = 0;
  localparam int SET_ACC_SLOTS_LSB = 8;
  localparam int SET_PARITY_EN_BIT = 16;
  localparam int SET_PARITY_INJECT_BIT = 17;
  localparam int SET_WORD_W = 32;
  localparam logic [31:0] SETTINGS_DEFAULT = 32'h0001_1E20;

  // status word fields, mclk to fclk
  localparam int STATUS_WORD_W = 64;
  localparam int ST_STALE_LSB = 0;
  localparam int ST_PARITY_COUNT_LSB = 16;
  localparam int ST_PARITY_WHERE_LSB = 32;
  localparam int ST_SWEEP_DONE_BIT = 43;
  localparam int ST_GEN_LSB = 44;
  localparam int ST_BI_BUSY_LSB = 51;

  // register map, byte addresses on AHB
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SETTINGS = 12'h004;
  localparam logic [11:0] REG_STATUS0 = 12'h008;
  localparam logic [11:0] REG_STATUS1 = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;

endpackage
