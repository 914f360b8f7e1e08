// Back-invalidate tracker

module bie_bi_tracker
  import bie_pkg::*;
  import bie_core_pkg::*;
#(
  parameter int BI_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic [7:0]            bi_limit,
  output logic [GEN_W-1:0]      generation,
  output logic [5:0]            busy_count,

  // race check of the host lane
  input  logic [ADDR_W-1:0]     race_addr,
  output logic                  race_hit,
  output logic [IDX_W-1:0]      race_idx,

  // accelerator lane match at stage 4
  input  logic [ADDR_W-1:0]     acc_addr,
  output logic                  acc_hit,
  output logic [IDX_W-1:0]      acc_idx,

  // RwD header match
  input  logic [ADDR_W-1:0]     rwd_addr,
  output logic                  rwd_hit,
  output logic [IDX_W-1:0]      rwd_idx,
  output logic [1:0]            rwd_kind,

  // allocation at stage 5
  input  logic                  host_may_alloc,
  input  logic                  acc_may_alloc,
  output logic                  host_alloc_ok,
  output logic [IDX_W-1:0]      host_alloc_idx,
  output logic                  acc_alloc_ok,
  output logic [IDX_W-1:0]      acc_alloc_idx,
  input  logic                  host_alloc,
  input  logic [ADDR_W-1:0]     host_alloc_addr,
  input  logic                  acc_alloc,
  input  logic [ADDR_W-1:0]     acc_alloc_addr,
  input  logic [1:0]            acc_alloc_kind,
  input  logic [ACC_TAG_W-1:0]  acc_alloc_tag,
  input  logic [IDX_W-1:0]      acc_alloc_slot,

  // BISnp towards the host port
  output logic                  bisnp_valid,
  output logic [3:0]            bisnp_opcode,
  output logic [BITAG_W-1:0]    bisnp_bitag,
  output logic [ADDR_W-1:0]     bisnp_addr,
  input  logic                  bisnp_take,

  // BIRsp from the host port
  input  logic                  birsp_valid,
  input  logic [3:0]            birsp_opcode,
  input  logic [BITAG_W-1:0]    birsp_bitag,
  output logic                  birsp_stale,

  // writeback attach and progress
  input  logic                  attach_valid,
  input  logic [IDX_W-1:0]      attach_idx,
  input  logic                  attach_id_valid,
  input  logic [IDX_W-1:0]      attach_id_idx,
  input  logic [IDX_W-1:0]      attach_wb_id,
  input  logic                  buffered_valid,
  input  logic [IDX_W-1:0]      buffered_idx,
  input  logic [IDX_W-1:0]      buffered_slot,
  input  logic                  wb_done_valid,
  input  logic [IDX_W-1:0]      wb_done_idx,
  input  logic                  awr_done_valid,
  input  logic [IDX_W-1:0]      awr_done_idx,

  // MemWr headers that have not been matched yet
  input  logic [1:0]            pending_wb_valid,
  input  logic [ADDR_W-1:0]     pending_wb_addr [2],
  input  logic                  rwd_progress,
  input  logic                  hold_match,
  input  logic                  hold_all,

  // finish of accelerator entries
  output logic                  fwd_valid,
  output logic [IDX_W-1:0]      fwd_slot,
  output logic [ACC_TAG_W-1:0]  fwd_tag,
  output logic [ADDR_W-1:0]     fwd_addr,
  output logic [IDX_W-1:0]      fwd_idx,
  output logic [IDX_W-1:0]      fwd_wb_id,
  input  logic                  fwd_ready,
  output logic                  ard_valid,
  output logic [ADDR_W-1:0]     ard_addr,
  output logic [ACC_TAG_W-1:0]  ard_tag,
  input  logic                  ard_ready,
  output logic                  awr_valid,
  output logic [ADDR_W-1:0]     awr_addr,
  output logic [IDX_W-1:0]      awr_slot,
  output logic [ACC_TAG_W-1:0]  awr_tag,
  output logic [IDX_W-1:0]      awr_idx,
  input  logic                  awr_ready,
  output lane_req_t             end_req,
  input  logic                  end_grant,

  // entry end
  output logic                  end_valid,
  output logic [IDX_W-1:0]      end_idx
);

  // generation steps when the internal reset ends and is never cleared
  logic rst_seen_n;

  always_ff @(posedge clk) begin
    rst_seen_n <= rst_n;
    if (rst_n & ~rst_seen_n) begin
      generation <= generation + 1'b1;
    end
  end

  // entry state
  logic [BI_DEPTH-1:0] valid;
  logic [1:0] kind [BI_DEPTH];
  logic [BI_DEPTH-1:0] snoop_due;
  logic [BI_DEPTH-1:0] responded;
  logic [BI_DEPTH-1:0] shared;
  logic [BI_DEPTH-1:0] wb;
  logic [IDX_W-1:0] wb_id [BI_DEPTH];
  logic [BI_DEPTH-1:0] wb_buffered;
  logic [BI_DEPTH-1:0] wb_done;
  logic [BI_DEPTH-1:0] awr_done;
  logic [BI_DEPTH-1:0] finished;
  logic [IDX_W-1:0] wb_slot [BI_DEPTH];
  logic [ADDR_W-1:0] line [BI_DEPTH];

  // an entry in its end cycle no longer matches
  logic [BI_DEPTH-1:0] live;

  always_comb begin
    for (int i = 0; i < BI_DEPTH; i++) begin
      live[i] = valid[i] & ~(end_valid & (end_idx == IDX_W'(i)));
    end
  end

  // compare the three match ports
  logic [BI_DEPTH-1:0] race_mask;
  logic [BI_DEPTH-1:0] acc_mask;
  logic [BI_DEPTH-1:0] rwd_mask;

  always_comb begin
    for (int i = 0; i < BI_DEPTH; i++) begin
      race_mask[i] = live[i] & (line[i] == race_addr);
      acc_mask[i] = live[i] & (line[i] == acc_addr);
      rwd_mask[i] = live[i] & (line[i] == rwd_addr);
    end
  end

  bie_encoder #(.WIDTH(BI_DEPTH)) u_race_enc (.mask(race_mask), .any(race_hit), .index(race_idx));
  bie_encoder #(.WIDTH(BI_DEPTH)) u_acc_enc (.mask(acc_mask), .any(acc_hit), .index(acc_idx));
  bie_encoder #(.WIDTH(BI_DEPTH)) u_rwd_enc (.mask(rwd_mask), .any(rwd_hit), .index(rwd_idx));

  assign rwd_kind = kind[rwd_idx];

  // Choose next cycle's free entries without this cycle's allocation, which is
  // decided late in stage 5. A pick is left out whenever a lane may take it, and
  // the count is prepared for zero, one and two allocations.
  logic [BI_DEPTH-1:0] pick_mask;
  logic [BI_DEPTH-1:0] end_mask;
  logic [BI_DEPTH-1:0] free_next;
  logic [IDX_W-1:0] low_pick;
  logic [IDX_W-1:0] high_pick;
  logic low_any;
  logic [IDX_W-1:0] low_pick_q;
  logic [IDX_W-1:0] high_pick_q;
  logic [IDX_W-1:0] host_pick;
  logic [IDX_W-1:0] acc_pick;
  logic [5:0] busy_next;
  logic [5:0] busy_base;
  logic [5:0] limit;
  logic [1:0] room [3];
  logic [1:0] ok_next;
  logic [1:0] ok_count;
  logic [1:0] taken;

  always_comb begin
    pick_mask = '0;
    end_mask = '0;
    pick_mask[low_pick_q] = host_may_alloc | acc_may_alloc;
    pick_mask[high_pick_q] = pick_mask[high_pick_q] | acc_may_alloc;
    end_mask[end_idx] = end_valid;
  end

  assign free_next = (~valid & ~pick_mask) | end_mask;

  bie_encoder #(.WIDTH(BI_DEPTH)) u_low_enc (.mask(free_next), .any(low_any), .index(low_pick));

  // the low encoder already tells whether any entry is free
  /* verilator lint_off PINCONNECTEMPTY */
  bie_encoder #(.WIDTH(BI_DEPTH), .FROM_TOP(1'b1)) u_high_enc (.mask(free_next), .any(), .index(high_pick));
  /* verilator lint_on PINCONNECTEMPTY */

  assign limit = ((bi_limit == 8'd0) || (bi_limit > 8'(BI_DEPTH))) ? 6'(BI_DEPTH) : bi_limit[5:0];
  assign busy_base = busy_count - 6'(end_valid);
  assign taken = 2'(host_alloc) + 2'(acc_alloc);
  assign busy_next = busy_base + 6'(taken);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (~low_any || ((busy_base + 6'(k)) >= limit)) begin
        room[k] = 2'd0;
      end else if ((low_pick == high_pick) || ((busy_base + 6'(k) + 6'd1) >= limit)) begin
        room[k] = 2'd1;
      end else begin
        room[k] = 2'd2;
      end
    end
    ok_next = room[taken];
  end

  // the host lane takes the low pick and the accelerator lane the high one

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ok_count <= 2'd0;
      busy_count <= '0;
      low_pick_q <= '0;
      high_pick_q <= '0;
    end else begin
      ok_count <= ok_next;
      busy_count <= busy_next;
      low_pick_q <= low_pick;
      high_pick_q <= high_pick;
    end
  end

  assign host_alloc_ok = (ok_count != 2'd0);
  assign acc_alloc_ok = (ok_count == 2'd2) | ((ok_count == 2'd1) & ~host_may_alloc);
  assign host_pick = low_pick_q;
  assign acc_pick = (ok_count == 2'd2) ? high_pick_q : low_pick_q;
  assign acc_alloc_idx = acc_pick;
  assign host_alloc_idx = host_pick;

  // payload macro holds the accelerator tag and slot
  logic pay_ce;
  logic pay_we;
  logic [IDX_W-1:0] pay_addr;
  logic [45:0] pay_wdata;
  // the payload uses 13 of the 46 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] pay_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic seq_read;
  logic [IDX_W-1:0] seq_idx;

  assign pay_ce = acc_alloc | seq_read;
  assign pay_we = acc_alloc;
  assign pay_addr = acc_alloc ? acc_pick : seq_idx;
  assign pay_wdata = {33'd0, acc_alloc_slot, acc_alloc_tag};

  bie_sram_32x46 u_payload (
    .clk(clk),
    .ce(pay_ce),
    .we(pay_we),
    .addr(pay_addr),
    .wdata(pay_wdata),
    .rdata(pay_rdata)
  );

  // BIRsp decode
  logic [IDX_W-1:0] rsp_idx;
  logic rsp_good;

  assign rsp_idx = birsp_bitag[IDX_W-1:0];
  assign rsp_good = (birsp_bitag[BITAG_W-1:IDX_W] == generation) & (32'(rsp_idx) < BI_DEPTH)
                  & live[rsp_idx] & ~responded[rsp_idx];
  assign birsp_stale = birsp_valid & ~rsp_good;

  // pick an entry to end, round robin from the last one ended
  logic [BI_DEPTH-1:0] end_ready;
  logic [BI_DEPTH-1:0] end_after;
  logic end_any;
  logic end_after_any;
  logic [IDX_W-1:0] end_first;
  logic [IDX_W-1:0] end_next;
  logic [IDX_W-1:0] end_pick;

  // no entry ends while a MemWr header to its line waits in the RwD input
  logic [BI_DEPTH-1:0] held;

  assign held = hold_all ? '1 : (hold_match ? rwd_mask : '0);

  always_comb begin
    for (int i = 0; i < BI_DEPTH; i++) begin
      if (kind[i] == KIND_EVICT) begin
        end_ready[i] = live[i] & ~held[i] & responded[i] & (~wb[i] | wb_done[i]);
      end else begin
        end_ready[i] = live[i] & ~held[i] & finished[i];
      end
      end_after[i] = end_ready[i] & (IDX_W'(i) > end_idx);
    end
  end

  bie_encoder #(.WIDTH(BI_DEPTH)) u_end_enc (.mask(end_ready), .any(end_any), .index(end_first));
  bie_encoder #(.WIDTH(BI_DEPTH)) u_end_after_enc (.mask(end_after), .any(end_after_any), .index(end_next));

  assign end_pick = end_after_any ? end_next : end_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_valid <= 1'b0;
      end_idx <= '0;
    end else begin
      end_valid <= end_any;
      if (end_any) begin
        end_idx <= end_pick;
      end
    end
  end

  // finish sequencer for accelerator entries
  // A write entry and a forwarded read take two passes, so that the sequencer
  // never waits for mc_awr or mc_hwr. The first hands the line to the
  // memory-controller port, and the second makes the end-of-entry lookup once
  // beat 1 has been accepted, because the way must stay BI until then.
  typedef enum logic [2:0] {
    SEQ_IDLE,
    SEQ_READ,
    SEQ_PAYLOAD,
    SEQ_ACT,
    SEQ_FILTER
  } seq_state_t;

  seq_state_t seq_state;
  logic [ADDR_W-1:0] seq_addr;
  logic seq_write;
  logic [ACC_TAG_W-1:0] seq_tag;
  logic [IDX_W-1:0] seq_slot;
  logic [BI_DEPTH-1:0] handed;
  logic [BI_DEPTH-1:0] looked;
  logic [BI_DEPTH-1:0] seq_ready;
  logic [BI_DEPTH-1:0] seq_after;
  logic [BI_DEPTH-1:0] seq_skip;
  logic seq_any;
  logic seq_after_any;
  logic [IDX_W-1:0] seq_first;
  logic [IDX_W-1:0] seq_next;
  logic seq_pick_valid;
  logic [IDX_W-1:0] seq_pick;
  logic seq_blocked;

  // find entries with a pass to run
  always_comb begin
    for (int i = 0; i < BI_DEPTH; i++) begin
      logic start;
      logic close;
      if (kind[i] == KIND_AWRITE) begin
        start = ~wb[i] | wb_done[i];
        close = awr_done[i];
      end else begin
        start = ~wb[i] | wb_buffered[i] | wb_done[i];
        close = ~wb[i] | wb_done[i];
      end
      seq_ready[i] = valid[i] & (kind[i] != KIND_EVICT) & responded[i] & ~looked[i]
                   & (handed[i] ? close : (start & ~seq_skip[i]))
                   & ~((seq_state != SEQ_IDLE) & (seq_idx == IDX_W'(i)));
      seq_after[i] = seq_ready[i] & (IDX_W'(i) > seq_idx);
    end
  end

  // Register the round-robin pick, because the snoop address mux that it
  // borrows drives the S2M BISnp register at the west edge.
  bie_encoder #(.WIDTH(BI_DEPTH)) u_seq_enc (.mask(seq_ready), .any(seq_any), .index(seq_first));
  bie_encoder #(.WIDTH(BI_DEPTH)) u_seq_after_enc (.mask(seq_after), .any(seq_after_any), .index(seq_next));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_pick_valid <= 1'b0;
      seq_pick <= '0;
    end else begin
      seq_pick_valid <= seq_any;
      seq_pick <= seq_after_any ? seq_next : seq_first;
    end
  end

  // a writeback still ahead in the RwD input must attach first
  assign seq_blocked = (pending_wb_valid[0] & (pending_wb_addr[0] == seq_addr))
                     | (pending_wb_valid[1] & (pending_wb_addr[1] == seq_addr));

  // A writeback can attach in the cycle of the pick, after seq_ready has seen no
  // writeback. Return to idle until its line is buffered, because wb_slot is stale.
  logic seq_wb_late;

  assign seq_wb_late = wb[seq_idx] & ~wb_buffered[seq_idx] & ~wb_done[seq_idx];
  assign seq_read = (seq_state == SEQ_READ) & ~seq_blocked & ~seq_wb_late & ~acc_alloc;

  logic seq_has_wb;

  assign seq_has_wb = wb[seq_idx];

  assign fwd_valid = (seq_state == SEQ_ACT) & ~seq_write & seq_has_wb & ~wb_done[seq_idx];
  assign fwd_slot = wb_slot[seq_idx];
  assign fwd_tag = seq_tag;
  assign fwd_addr = seq_addr;
  assign fwd_idx = seq_idx;
  assign fwd_wb_id = wb_id[seq_idx];
  assign ard_valid = (seq_state == SEQ_ACT) & ~seq_write & ~seq_has_wb;
  assign ard_addr = seq_addr;
  assign ard_tag = seq_tag;
  assign awr_valid = (seq_state == SEQ_ACT) & seq_write & (~seq_has_wb | wb_done[seq_idx]);
  assign awr_addr = seq_addr;
  assign awr_slot = seq_slot;
  assign awr_tag = seq_tag;
  assign awr_idx = seq_idx;

  logic seq_act_done;
  logic seq_close_now;

  assign seq_act_done = (fwd_valid & fwd_ready) | (ard_valid & ard_ready) | (awr_valid & awr_ready)
                      | ((seq_state == SEQ_ACT) & ~seq_write & seq_has_wb & wb_done[seq_idx]);
  assign seq_close_now = ~seq_write & (~seq_has_wb | wb_done[seq_idx]);

  assign end_req.valid = (seq_state == SEQ_FILTER);
  assign end_req.bank = seq_addr[BANK_W-1:0];
  assign end_req.op.set = seq_addr[BANK_W +: SET_W];
  assign end_req.op.tag = seq_addr[ADDR_W-1 -: TAG_W];
  assign end_req.op.intent = INT_END;
  assign end_req.op.arg = (~seq_write & shared[seq_idx]) ? HS_S : HS_I;

  logic seq_grab;

  assign seq_grab = (seq_state == SEQ_IDLE) & seq_pick_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_state <= SEQ_IDLE;
      seq_idx <= '0;
    end else begin
      case (seq_state)
        SEQ_IDLE: begin
          if (seq_grab) begin
            seq_idx <= seq_pick;
            seq_state <= handed[seq_pick] ? SEQ_FILTER : SEQ_READ;
          end
        end
        SEQ_READ: begin
          if (seq_read) begin
            seq_state <= SEQ_PAYLOAD;
          end else if (seq_blocked | seq_wb_late) begin
            seq_state <= SEQ_IDLE;
          end
        end
        SEQ_PAYLOAD: begin
          seq_state <= SEQ_ACT;
        end
        SEQ_ACT: begin
          if (seq_act_done) begin
            seq_state <= seq_close_now ? SEQ_FILTER : SEQ_IDLE;
          end
        end
        SEQ_FILTER: begin
          if (end_grant) begin
            seq_state <= SEQ_IDLE;
          end
        end
        default: begin
          seq_state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // Mark an entry finished four cycles after its end lookup is granted. Its set
  // is written by then, so no request that passes the entry reads the line in BI.
  logic [3:0] settle_valid;
  logic [IDX_W-1:0] settle_idx [4];
  logic seq_complete;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_valid <= '0;
    end else begin
      settle_valid <= {settle_valid[2:0], (seq_state == SEQ_FILTER) & end_grant};
    end
  end

  always_ff @(posedge clk) begin
    settle_idx[0] <= seq_idx;
    for (int k = 1; k < 4; k++) begin
      settle_idx[k] <= settle_idx[k-1];
    end
  end

  assign seq_complete = settle_valid[3];

  // Skip an entry whose writeback is still behind another line in the RwD input,
  // because that line may wait for a writeback entry that only a later finish frees.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_skip <= '0;
    end else if (rwd_progress) begin
      seq_skip <= '0;
    end else if ((seq_state == SEQ_READ) & seq_blocked) begin
      seq_skip[seq_idx] <= 1'b1;
    end
  end

  // pick a snoop to send, round robin from the last one sent
  logic [BI_DEPTH-1:0] snoop_mask;
  logic [BI_DEPTH-1:0] snoop_after;
  logic snoop_any;
  logic snoop_after_any;
  logic [IDX_W-1:0] snoop_first;
  logic [IDX_W-1:0] snoop_next;
  logic [IDX_W-1:0] snoop_idx;
  logic [IDX_W-1:0] snoop_last;

  always_comb begin
    for (int i = 0; i < BI_DEPTH; i++) begin
      snoop_mask[i] = snoop_due[i] & valid[i];
      snoop_after[i] = snoop_mask[i] & (IDX_W'(i) > snoop_last);
    end
  end

  bie_encoder #(.WIDTH(BI_DEPTH)) u_snoop_enc (.mask(snoop_mask), .any(snoop_any), .index(snoop_first));
  bie_encoder #(.WIDTH(BI_DEPTH)) u_snoop_after_enc (.mask(snoop_after), .any(snoop_after_any), .index(snoop_next));

  assign snoop_idx = snoop_after_any ? snoop_next : snoop_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_last <= '0;
    end else if (bisnp_take) begin
      snoop_last <= snoop_idx;
    end
  end

  // the finish sequencer borrows the snoop address mux for one cycle
  logic [IDX_W-1:0] line_sel;
  logic [ADDR_W-1:0] line_out;

  assign line_sel = seq_grab ? seq_pick : snoop_idx;
  assign line_out = line[line_sel];
  assign bisnp_valid = snoop_any & ~seq_grab;
  assign bisnp_opcode = (kind[snoop_idx] == KIND_AREAD) ? BISNP_DATA : BISNP_INV;
  assign bisnp_bitag = {generation, snoop_idx};
  assign bisnp_addr = line_out;


  always_ff @(posedge clk) begin
    if (seq_grab) begin
      seq_addr <= line_out;
      seq_write <= (kind[seq_pick] == KIND_AWRITE);
    end
    if (seq_state == SEQ_PAYLOAD) begin
      seq_tag <= pay_rdata[ACC_TAG_W-1:0];
      seq_slot <= pay_rdata[ACC_TAG_W +: IDX_W];
    end
  end

  // update entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      snoop_due <= '0;
      responded <= '0;
      shared <= '0;
      wb <= '0;
      wb_buffered <= '0;
      wb_done <= '0;
      awr_done <= '0;
      handed <= '0;
      looked <= '0;
      finished <= '0;
      for (int i = 0; i < BI_DEPTH; i++) begin
        kind[i] <= KIND_EVICT;
        wb_slot[i] <= '0;
        wb_id[i] <= '0;
      end
    end else begin
      for (int i = 0; i < BI_DEPTH; i++) begin
        if (end_valid & (end_idx == IDX_W'(i))) begin
          valid[i] <= 1'b0;
        end
        if (host_alloc & (host_pick == IDX_W'(i))) begin
          valid[i] <= 1'b1;
          kind[i] <= KIND_EVICT;
        end
        if (acc_alloc & (acc_pick == IDX_W'(i))) begin
          valid[i] <= 1'b1;
          kind[i] <= acc_alloc_kind;
        end
        if ((host_alloc & (host_pick == IDX_W'(i))) | (acc_alloc & (acc_pick == IDX_W'(i)))) begin
          snoop_due[i] <= 1'b1;
          responded[i] <= 1'b0;
          shared[i] <= 1'b0;
          wb[i] <= attach_valid & (attach_idx == IDX_W'(i));
          wb_buffered[i] <= 1'b0;
          wb_done[i] <= 1'b0;
          awr_done[i] <= 1'b0;
          handed[i] <= 1'b0;
          looked[i] <= 1'b0;
          finished[i] <= 1'b0;
        end else begin
          if (bisnp_take & (snoop_idx == IDX_W'(i))) begin
            snoop_due[i] <= 1'b0;
          end
          if (birsp_valid & rsp_good & (rsp_idx == IDX_W'(i))) begin
            responded[i] <= 1'b1;
            shared[i] <= (birsp_opcode == BIRSP_S) & (kind[i] == KIND_AREAD);
          end
          // a later writeback of the line replaces the one that has finished
          if (attach_valid & (attach_idx == IDX_W'(i))) begin
            wb[i] <= 1'b1;
            wb_buffered[i] <= 1'b0;
            wb_done[i] <= 1'b0;
          end
          if (attach_id_valid & (attach_id_idx == IDX_W'(i))) begin
            wb_id[i] <= attach_wb_id;
          end
          if (buffered_valid & (buffered_idx == IDX_W'(i))) begin
            wb_buffered[i] <= 1'b1;
            wb_slot[i] <= buffered_slot;
          end
          if (wb_done_valid & (wb_done_idx == IDX_W'(i))) begin
            wb_done[i] <= 1'b1;
          end
          if (awr_done_valid & (awr_done_idx == IDX_W'(i))) begin
            awr_done[i] <= 1'b1;
          end
          if ((seq_state == SEQ_ACT) & seq_act_done & (seq_idx == IDX_W'(i))) begin
            handed[i] <= 1'b1;
          end
          if ((seq_state == SEQ_FILTER) & end_grant & (seq_idx == IDX_W'(i))) begin
            looked[i] <= 1'b1;
          end
          if (seq_complete & (settle_idx[3] == IDX_W'(i))) begin
            finished[i] <= 1'b1;
          end
        end
      end
    end
  end

  // line addresses behind clock gates
  // The free entries on offer take an address in every cycle, because the
  // allocations come late from the lanes. Only live entries are ever matched.
  for (genvar i = 0; i < BI_DEPTH; i++) begin : g_line
    logic write;
    logic line_clk;
    logic [ADDR_W-1:0] write_addr;
    assign write = (host_alloc_ok & (host_pick == IDX_W'(i))) | ((ok_count == 2'd2) & (acc_pick == IDX_W'(i)));
    assign write_addr = (acc_alloc & (acc_pick == IDX_W'(i))) ? acc_alloc_addr : host_alloc_addr;
    logic [ADDR_W-1:0] value;
    bie_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(test_enable),
      .gclk(line_clk)
    );
    always_ff @(posedge line_clk) begin
      value <= write_addr;
    end
    assign line[i] = value;
  end

endmodule
