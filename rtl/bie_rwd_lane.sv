// Host RwD lane

module bie_rwd_lane
  import bie_pkg::*;
  import bie_core_pkg::*;
#(
  parameter int HOST_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // RwD input, head and second beat
  input  logic                  head_valid,
  input  logic [3:0]            head_opcode,
  input  logic [1:0]            head_meta,
  input  logic [HOST_TAG_W-1:0] head_tag,
  input  logic [ADDR_W-1:0]     head_addr,
  input  logic [DATA_W-1:0]     head_data,
  input  logic                  head_last,
  output logic                  head_pop,
  input  logic                  next_valid,
  input  logic [3:0]            next_opcode,
  input  logic                  next_last,
  input  logic [ADDR_W-1:0]     next_addr,

  // MemWr headers not yet matched
  output logic [1:0]            pending_wb_valid,
  output logic [ADDR_W-1:0]     pending_wb_addr [2],

  // back-invalidate tracker
  output logic [ADDR_W-1:0]     match_addr,
  output logic                  hold_match,
  output logic                  hold_all,
  input  logic                  bi_hit,
  input  logic [IDX_W-1:0]      bi_idx,
  input  logic [1:0]            bi_kind,
  input  logic                  acc_alloc,
  input  logic [ADDR_W-1:0]     acc_alloc_addr,
  input  logic [1:0]            acc_alloc_kind,
  input  logic [IDX_W-1:0]      acc_alloc_idx,
  output logic                  attach_valid,
  output logic [IDX_W-1:0]      attach_idx,
  output logic                  attach_id_valid,
  output logic [IDX_W-1:0]      attach_id_idx,
  output logic [IDX_W-1:0]      attach_wb_id,
  output logic                  buffered_valid,
  output logic [IDX_W-1:0]      buffered_idx,
  output logic [IDX_W-1:0]      buffered_slot,
  output logic                  stale,

  // host tracker
  output logic                  wr_want,
  input  logic                  wr_ok,
  input  logic [IDX_W-1:0]      wr_idx,
  output logic                  wr_alloc,
  output logic [ADDR_W-1:0]     wr_alloc_addr,
  output logic                  wr_done,
  output logic [IDX_W-1:0]      wr_done_id,
  output logic [ADDR_W-1:0]     conflict_addr,
  input  logic [HOST_DEPTH-1:0] conflict_mask,
  input  logic [HOST_DEPTH-1:0] active,

  // filter update
  output lane_req_t             lane_req,
  input  logic                  lane_grant,

  // line buffer
  input  logic                  slot_ok,
  input  logic [IDX_W-1:0]      slot_pick,
  output logic                  slot_alloc,
  output logic                  buffer_write,
  output logic [5:0]            buffer_row,
  output logic [DATA_W-1:0]     buffer_data,
  input  logic                  buffer_grant,

  // mc_hwr
  input  logic                  direct_ok,
  input  logic                  direct_room,
  output logic                  direct_claim,
  output logic                  direct_push,
  output logic [ADDR_W-1:0]     direct_addr,
  output logic [DATA_W-1:0]     direct_data,
  output logic                  direct_last,
  output line_info_t            line_info,
  output logic                  job_push,
  output wb_job_t               job_data,
  input  logic                  hwr_done,
  input  logic [IDX_W-1:0]      hwr_done_id,

  // NDR Cmp and BIConflictAck
  input  logic                  ndr_room,
  output logic                  ndr_push,
  output logic [5+HOST_TAG_W+IDX_W-1:0] ndr_data
);

  typedef enum logic [1:0] {
    RWD_MATCH,
    RWD_HEADER,
    RWD_BEAT0,
    RWD_BEAT1
  } rwd_state_t;

  rwd_state_t state;
  logic is_write;
  logic is_conflict;
  logic [ADDR_W-1:0] line_addr;
  logic hit_q;
  logic [IDX_W-1:0] hit_idx;
  logic [1:0] hit_kind;
  logic [IDX_W-1:0] wb_id;
  logic direct;
  logic [IDX_W-1:0] slot;
  logic [HOST_TAG_W-1:0] wb_tag [HOST_DEPTH];

  assign is_write = head_valid & (head_opcode == RWD_MEMWR);
  assign is_conflict = head_valid & (head_opcode == RWD_BICONFLICT);
  // The match port looks at the head while it is being matched, else at a header
  // behind it, so that the entry of that line does not end before the header attaches.
  logic head_matching;

  assign head_matching = (state == RWD_MATCH) & head_valid;
  assign match_addr = head_matching ? head_addr : next_addr;
  assign conflict_addr = head_addr;

  // A header that has been matched still waits in the head for its writeback
  // entry. It stays pending, because until that entry is taken no accelerator
  // request can see the writeback in the host tracker.
  logic header_new;
  logic header_waiting;

  assign header_new = is_write & ~head_last & (state == RWD_MATCH);
  assign header_waiting = is_write & ~head_last & (state == RWD_HEADER);

  // headers without a writeback entry
  assign pending_wb_valid[0] = header_new | header_waiting;
  assign pending_wb_addr[0] = head_addr;
  assign pending_wb_valid[1] = next_valid & (next_opcode == RWD_MEMWR) & ~next_last;
  assign pending_wb_addr[1] = next_addr;

  // entry ends wait only for headers that have not attached yet
  assign hold_match = header_new | (~head_matching & pending_wb_valid[1]);
  assign hold_all = head_matching & ~header_new & pending_wb_valid[1];

  // a new accelerator entry of this cycle also takes the writeback
  logic same_cycle;
  logic match_hit;
  logic [IDX_W-1:0] match_idx;
  logic [1:0] match_kind;

  assign same_cycle = acc_alloc & (acc_alloc_addr == head_addr);
  assign match_hit = bi_hit | same_cycle;
  assign match_idx = bi_hit ? bi_idx : acc_alloc_idx;
  assign match_kind = bi_hit ? bi_kind : acc_alloc_kind;

  // Attach when the header is matched, before it waits for a writeback entry, so that
  // the entry cannot end without it. The writeback entry id follows at allocation.
  assign attach_valid = (state == RWD_MATCH) & is_write & ~head_last & match_hit;
  assign attach_idx = match_idx;


  // BIConflict waits for the host's own requests to the line that passed the race check
  logic [1:0] conflict_count;
  logic [HOST_TAG_W-1:0] conflict_tag [2];
  logic [HOST_DEPTH-1:0] conflict_wait [2];
  logic conflict_head;
  logic conflict_tail;
  logic conflict_push;
  logic conflict_pop;

  assign conflict_push = is_conflict & (state == RWD_MATCH) & (conflict_count != 2'd2);
  assign stale = conflict_push & ~match_hit;

  // take the writeback entry on offer
  logic header_go;

  assign wr_want = (state == RWD_HEADER);
  assign header_go = (state == RWD_HEADER) & wr_ok & ~lane_req.valid;

  // route the beats straight to mc_hwr when it is free
  logic forward;
  logic beat0_go;
  logic beat1_go;

  assign forward = hit_q & (hit_kind == KIND_AREAD);
  assign beat0_go = (state == RWD_BEAT0) & head_valid
                  & (direct ? direct_room : buffer_grant);
  assign beat1_go = (state == RWD_BEAT1) & head_valid
                  & (direct ? direct_room : buffer_grant);

  assign direct_push = (beat0_go | beat1_go) & direct;
  assign direct_addr = line_addr;
  assign direct_data = head_data;
  assign direct_last = (state == RWD_BEAT1);
  assign line_info.host_entry = wb_id;
  assign line_info.bi_valid = hit_q & ~forward;
  assign line_info.bi_idx = hit_idx;

  assign buffer_write = ((state == RWD_BEAT0) | (state == RWD_BEAT1)) & head_valid & ~direct;
  assign buffer_row = {slot, state == RWD_BEAT1};
  assign buffer_data = head_data;

  assign job_push = beat1_go & ~direct & ~forward;
  assign job_data.info = line_info;
  assign job_data.slot = slot;
  assign buffered_valid = beat1_go & ~direct & forward;
  assign buffered_idx = hit_idx;
  assign buffered_slot = slot;

  // drop beats that no MemWr header announced
  logic drop;

  assign drop = head_valid & (state == RWD_MATCH) & ~(is_write & ~head_last) & ~is_conflict;
  assign head_pop = conflict_push | beat0_go | beat1_go | drop;

  // decide the route when the header is taken
  logic choose_direct;

  assign choose_direct = direct_ok & ~forward;
  assign slot_alloc = header_go & ~choose_direct & slot_ok;
  assign direct_claim = header_go & choose_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= RWD_MATCH;
      hit_q <= 1'b0;
      direct <= 1'b0;
      wb_id <= '0;
    end else begin
      case (state)
        RWD_MATCH: begin
          if (is_write & ~head_last) begin
            state <= RWD_HEADER;
            hit_q <= match_hit;
          end
        end
        RWD_HEADER: begin
          if (header_go & (choose_direct | slot_ok)) begin
            state <= RWD_BEAT0;
            direct <= choose_direct;
            wb_id <= wr_idx;
          end
        end
        RWD_BEAT0: begin
          if (beat0_go) begin
            state <= RWD_BEAT1;
          end
        end
        RWD_BEAT1: begin
          if (beat1_go) begin
            state <= RWD_MATCH;
          end
        end
        default: begin
          state <= RWD_MATCH;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == RWD_MATCH) begin
      line_addr <= head_addr;
      hit_idx <= match_idx;
      hit_kind <= match_kind;
    end
    if (slot_alloc) begin
      slot <= slot_pick;
    end
  end

  // take the writeback entry and queue the filter update
  assign wr_alloc = header_go & (choose_direct | slot_ok);
  assign wr_alloc_addr = line_addr;
  assign attach_id_valid = wr_alloc & hit_q;
  assign attach_id_idx = hit_idx;
  assign attach_wb_id = wr_idx;

  logic update_valid;
  logic [ADDR_W-1:0] update_addr;
  logic [1:0] update_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (wr_alloc) begin
      update_valid <= 1'b1;
    end else if (lane_grant) begin
      update_valid <= 1'b0;
    end
  end

  // The reserved value 01 is taken as Any, so that the filter keeps snooping a
  // line that the host may still hold.
  logic [1:0] meta_state;

  always_comb begin
    case (head_meta)
      META_I: meta_state = HS_I;
      META_S: meta_state = HS_S;
      default: meta_state = HS_E;
    endcase
  end

  always_ff @(posedge clk) begin
    if (wr_alloc) begin
      update_addr <= line_addr;
      update_state <= meta_state;
    end
  end

  // writeback tags behind clock gates
  for (genvar i = 0; i < HOST_DEPTH; i++) begin : g_tag
    logic write;
    logic tag_clk;
    logic [HOST_TAG_W-1:0] value;
    assign write = wr_alloc & (wr_idx == IDX_W'(i));
    bie_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(test_enable),
      .gclk(tag_clk)
    );
    always_ff @(posedge tag_clk) begin
      value <= head_tag;
    end
    assign wb_tag[i] = value;
  end

  assign lane_req.valid = update_valid;
  assign lane_req.bank = update_addr[BANK_W-1:0];
  assign lane_req.op.set = update_addr[BANK_W +: SET_W];
  assign lane_req.op.tag = update_addr[ADDR_W-1 -: TAG_W];
  assign lane_req.op.intent = INT_META;
  assign lane_req.op.arg = update_state;

  // completions of writebacks
  // The next Cmp is chosen into a register one cycle ahead, so that neither the
  // pick over all entries nor the tag read lies on the NDR push.
  logic [HOST_DEPTH-1:0] cmp_due;
  logic cmp_any;
  logic [IDX_W-1:0] cmp_pick;
  logic cmp_valid;
  logic [IDX_W-1:0] cmp_entry;
  logic [HOST_TAG_W-1:0] cmp_tag;
  logic cmp_load;

  bie_encoder #(.WIDTH(HOST_DEPTH)) u_cmp_enc (.mask(cmp_due), .any(cmp_any), .index(cmp_pick));

  assign cmp_load = cmp_any & (~cmp_valid | wr_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_due <= '0;
      cmp_valid <= 1'b0;
    end else begin
      for (int i = 0; i < HOST_DEPTH; i++) begin
        if (hwr_done & (hwr_done_id == IDX_W'(i))) begin
          cmp_due[i] <= 1'b1;
        end else if (cmp_load & (cmp_pick == IDX_W'(i))) begin
          cmp_due[i] <= 1'b0;
        end
      end
      if (cmp_load) begin
        cmp_valid <= 1'b1;
      end else if (wr_done) begin
        cmp_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_load) begin
      cmp_entry <= cmp_pick;
      cmp_tag <= wb_tag[cmp_pick];
    end
  end

  // BIConflict queue
  logic ack_ready;

  assign ack_ready = (conflict_count != 2'd0) & ~(|(conflict_wait[conflict_head] & active));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_count <= '0;
      conflict_head <= 1'b0;
      conflict_tail <= 1'b0;
    end else begin
      if (conflict_push) begin
        conflict_tail <= ~conflict_tail;
      end
      if (conflict_pop) begin
        conflict_head <= ~conflict_head;
      end
      conflict_count <= conflict_count + 2'(conflict_push) - 2'(conflict_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (conflict_push) begin
      conflict_tag[conflict_tail] <= head_tag;
      conflict_wait[conflict_tail] <= conflict_mask;
    end
  end

  // send one NDR message a cycle
  always_comb begin
    ndr_push = 1'b0;
    wr_done = 1'b0;
    wr_done_id = cmp_entry;
    conflict_pop = 1'b0;
    ndr_data = '0;
    if (ndr_room) begin
      if (cmp_valid) begin
        ndr_push = 1'b1;
        wr_done = 1'b1;
        ndr_data = {1'b1, cmp_entry, cmp_tag, NDR_CMP};
      end else if (ack_ready) begin
        ndr_push = 1'b1;
        conflict_pop = 1'b1;
        ndr_data = {1'b0, IDX_W'(0), conflict_tag[conflict_head], NDR_BICONFLICTACK};
      end
    end
  end

endmodule
