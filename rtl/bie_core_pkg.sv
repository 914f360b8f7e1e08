// Laager-BIE engine core definitions

package bie_core_pkg;

  import bie_pkg::*;

  // filter lanes
  localparam int LANES = 4;
  localparam int LANE_H = 0;
  localparam int LANE_W = 1;
  localparam int LANE_A = 2;
  localparam int LANE_E = 3;

  // filter update intent carried by a lookup
  localparam logic [2:0] INT_NONE = 3'd0;
  localparam logic [2:0] INT_SHARE = 3'd1;
  localparam logic [2:0] INT_OWN = 3'd2;
  localparam logic [2:0] INT_DROP = 3'd3;
  localparam logic [2:0] INT_AREAD = 3'd4;
  localparam logic [2:0] INT_AWRITE = 3'd5;
  localparam logic [2:0] INT_META = 3'd6;
  localparam logic [2:0] INT_END = 3'd7;

  // back-invalidate entry kinds
  localparam logic [1:0] KIND_EVICT = 2'd0;
  localparam logic [1:0] KIND_AREAD = 2'd1;
  localparam logic [1:0] KIND_AWRITE = 2'd2;

  // lookup handed to a bank
  typedef struct packed {
    logic [SET_W-1:0] set;
    logic [TAG_W-1:0] tag;
    logic [2:0] intent;
    logic [1:0] arg;
  } bank_op_t;

  // lookup result at stage 5
  typedef struct packed {
    logic stale;
    logic hit;
    logic [1:0] state;
    logic update;
    logic evict;
    logic [TAG_W-1:0] victim_tag;
  } bank_result_t;

  // line details that ride with a beat read from the line buffer
  typedef struct packed {
    logic [IDX_W-1:0] host_entry;
    logic bi_valid;
    logic [IDX_W-1:0] bi_idx;
  } line_info_t;

  // buffered writeback waiting for the line buffer read engine
  typedef struct packed {
    line_info_t info;
    logic [IDX_W-1:0] slot;
  } wb_job_t;

  // lane request to the crossbar
  typedef struct packed {
    logic valid;
    logic [BANK_W-1:0] bank;
    bank_op_t op;
  } lane_req_t;

endpackage
