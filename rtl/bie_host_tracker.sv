// Host-request tracker

module bie_host_tracker
  import bie_pkg::*;
  import bie_core_pkg::*;
#(
  parameter int HOST_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // allocation for a new M2S Req
  output logic                  alloc_ok,
  output logic [IDX_W-1:0]      alloc_idx,
  output logic [5:0]            free_count,
  input  logic                  alloc,
  input  logic [ADDR_W-1:0]     alloc_addr,

  // race check outcome for a new or replayed request
  input  logic                  race_valid,
  input  logic [IDX_W-1:0]      race_entry,
  input  logic                  race_blocked,
  input  logic [IDX_W-1:0]      race_wait_idx,

  // park from stage 5 and from the race stage
  input  logic                  late_park,
  input  logic [IDX_W-1:0]      late_park_entry,
  input  logic                  late_park_any,
  input  logic [IDX_W-1:0]      late_park_wait_idx,
  input  logic [22:0]           late_park_payload,
  input  logic                  early_park,
  input  logic [IDX_W-1:0]      early_park_entry,
  input  logic [22:0]           early_park_payload,
  output logic                  early_park_ready,

  // back-invalidate ends release waiters
  input  logic                  bi_end_valid,
  input  logic [IDX_W-1:0]      bi_end_idx,

  // replay towards the race stage
  output logic                  replay_valid,
  output logic [IDX_W-1:0]      replay_entry,
  output logic [ADDR_W-1:0]     replay_addr,
  output logic [22:0]           replay_payload,
  input  logic                  replay_take,

  // completion of a request at stage 5
  input  logic                  done_valid,
  input  logic [IDX_W-1:0]      done_entry,
  input  logic                  done_mc,
  input  logic [HOST_DEPTH-1:0] late_blocked,
  input  logic [1:0]            ndr_accept,
  input  logic [IDX_W-1:0]      ndr_accept_entry [2],
  input  logic                  hrd_accept,
  input  logic [IDX_W-1:0]      hrd_accept_entry,

  // writeback entries
  input  logic                  wr_want,
  output logic                  wr_ok,
  output logic [IDX_W-1:0]      wr_idx,
  input  logic                  wr_alloc,
  input  logic [ADDR_W-1:0]     wr_alloc_addr,
  input  logic                  wr_done,
  input  logic [IDX_W-1:0]      wr_done_id,
  input  logic [IDX_W-1:0]      job_entry,
  output logic [ADDR_W-1:0]     job_addr,

  // accelerator lane match at stage 4
  input  logic [ADDR_W-1:0]     acc_addr,
  output logic                  acc_hit,
  output logic [IDX_W-1:0]      acc_idx,

  // BIConflict ordering
  input  logic [ADDR_W-1:0]     conflict_addr,
  output logic [HOST_DEPTH-1:0] conflict_mask,
  output logic [HOST_DEPTH-1:0] active,

  // entries that end in this cycle
  output logic [HOST_DEPTH-1:0] ending
);

  localparam int REQ_DEPTH = HOST_DEPTH - 2;
  localparam int WR0 = HOST_DEPTH - 2;

  logic [HOST_DEPTH-1:0] valid;
  logic [HOST_DEPTH-1:0] blocked;
  logic [HOST_DEPTH-1:0] wait_any;
  logic [HOST_DEPTH-1:0] released;
  logic [HOST_DEPTH-1:0] parked;
  logic [HOST_DEPTH-1:0] completed;
  logic [HOST_DEPTH-1:0] ndr_out;
  logic [HOST_DEPTH-1:0] mc_out;
  logic [HOST_DEPTH-1:0] writeback;
  logic [IDX_W-1:0] wait_idx [HOST_DEPTH];
  logic [ADDR_W-1:0] line [HOST_DEPTH];

  always_comb begin
    for (int i = 0; i < HOST_DEPTH; i++) begin
      ending[i] = valid[i] & completed[i] & ~ndr_out[i] & ~mc_out[i];
      active[i] = valid[i] & ~writeback[i] & ~blocked[i] & ~late_blocked[i] & (~completed[i] | ndr_out[i]);
    end
  end

  // pick a free request entry and a writeback entry for the next cycle
  logic [REQ_DEPTH-1:0] free_next;
  logic [1:0] pair_next;
  logic [31:0] free_wide;
  logic free_any;
  logic [IDX_W-1:0] free_pick;
  logic [IDX_W-1:0] free_top;
  logic [5:0] free_sum;

  always_comb begin
    for (int i = 0; i < REQ_DEPTH; i++) begin
      free_next[i] = (~valid[i] | ending[i]) & ~(alloc & (alloc_idx == IDX_W'(i)))
                   & ~(wr_alloc & (wr_idx == IDX_W'(i)));
    end
    for (int j = 0; j < 2; j++) begin
      pair_next[j] = (~valid[WR0 + j] | ending[WR0 + j]) & ~(wr_alloc & (wr_idx == IDX_W'(WR0 + j)));
    end
    free_wide = 32'(free_next);
    free_sum = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      free_sum = free_sum + 6'(free_next[i]);
    end
  end

  bie_encoder #(.WIDTH(32)) u_free_enc (.mask(free_wide), .any(free_any), .index(free_pick));

  // the low encoder already tells whether any entry is free
  /* verilator lint_off PINCONNECTEMPTY */
  bie_encoder #(.WIDTH(32), .FROM_TOP(1'b1)) u_top_enc (.mask(free_wide), .any(), .index(free_top));
  /* verilator lint_on PINCONNECTEMPTY */

  // offer the reserved pair first, then the highest free request entry
  logic pair_any;
  logic offer_ok;

  assign pair_any = |pair_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_ok <= 1'b0;
      alloc_idx <= '0;
      free_count <= '0;
      wr_ok <= 1'b0;
      wr_idx <= '0;
    end else begin
      offer_ok <= free_any;
      alloc_idx <= free_pick;
      free_count <= free_sum;
      wr_ok <= pair_any | free_any;
      wr_idx <= pair_next[0] ? IDX_W'(WR0) : (pair_next[1] ? IDX_W'(WR0 + 1) : free_top);
    end
  end

  // Both offers name the same entry when it is the last free request entry and
  // the pair is taken. A MemWr waiting in the RwD lane then has it, and the M2S
  // Req waits. The clash is found from the offer registers, so that it stays off
  // the path from the race check into the next pick.
  logic clash;

  assign clash = wr_ok & offer_ok & (wr_idx == alloc_idx);
  assign alloc_ok = offer_ok & ~(clash & wr_want);

  // payload macro holds parked requests
  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_READ,
    REPLAY_DATA,
    REPLAY_HOLD
  } replay_state_t;

  replay_state_t replay_state;
  logic [HOST_DEPTH-1:0] replay_ready;
  logic replay_any;
  logic [IDX_W-1:0] replay_pick;
  logic pay_ce;
  logic pay_we;
  logic [IDX_W-1:0] pay_addr;
  logic [45:0] pay_wdata;
  // the payload uses 23 of the 46 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] pay_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic replay_read;

  assign early_park_ready = ~late_park;
  assign replay_read = (replay_state == REPLAY_READ) & ~late_park & ~early_park;
  assign pay_ce = late_park | early_park | replay_read;
  assign pay_we = late_park | early_park;
  assign pay_addr = late_park ? late_park_entry : (early_park ? early_park_entry : replay_entry);
  assign pay_wdata = {23'd0, late_park ? late_park_payload : early_park_payload};

  bie_sram_32x46 u_payload (
    .clk(clk),
    .ce(pay_ce),
    .we(pay_we),
    .addr(pay_addr),
    .wdata(pay_wdata),
    .rdata(pay_rdata)
  );

  always_comb begin
    replay_ready = '0;
    for (int i = 0; i < REQ_DEPTH; i++) begin
      replay_ready[i] = valid[i] & parked[i] & released[i];
    end
  end

  bie_encoder #(.WIDTH(HOST_DEPTH)) u_replay_enc (.mask(replay_ready), .any(replay_any), .index(replay_pick));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_state <= REPLAY_IDLE;
      replay_entry <= '0;
    end else begin
      case (replay_state)
        REPLAY_IDLE: begin
          if (replay_any) begin
            replay_entry <= replay_pick;
            replay_state <= REPLAY_READ;
          end
        end
        REPLAY_READ: begin
          if (replay_read) begin
            replay_state <= REPLAY_DATA;
          end
        end
        REPLAY_DATA: begin
          replay_state <= REPLAY_HOLD;
        end
        REPLAY_HOLD: begin
          if (replay_take) begin
            replay_state <= REPLAY_IDLE;
          end
        end
        default: begin
          replay_state <= REPLAY_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (replay_state == REPLAY_DATA) begin
      replay_payload <= pay_rdata[22:0];
      replay_addr <= line[replay_entry];
    end
  end

  assign replay_valid = (replay_state == REPLAY_HOLD);

  // update entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      blocked <= '0;
      wait_any <= '0;
      released <= '0;
      parked <= '0;
      completed <= '0;
      ndr_out <= '0;
      mc_out <= '0;
      writeback <= '0;
      for (int i = 0; i < HOST_DEPTH; i++) begin
        wait_idx[i] <= '0;
      end
    end else begin
      for (int i = 0; i < HOST_DEPTH; i++) begin
        if (ending[i]) begin
          valid[i] <= 1'b0;
        end
        if (bi_end_valid & blocked[i] & (wait_any[i] | (wait_idx[i] == bi_end_idx))) begin
          released[i] <= 1'b1;
        end
        if (race_valid & (race_entry == IDX_W'(i))) begin
          blocked[i] <= race_blocked;
          wait_any[i] <= 1'b0;
          wait_idx[i] <= race_wait_idx;
          released[i] <= 1'b0;
          parked[i] <= 1'b0;
        end
        if (late_park & (late_park_entry == IDX_W'(i))) begin
          blocked[i] <= 1'b1;
          parked[i] <= 1'b1;
          wait_any[i] <= late_park_any;
          wait_idx[i] <= late_park_wait_idx;
          released[i] <= bi_end_valid & (late_park_any | (late_park_wait_idx == bi_end_idx));
        end
        if (early_park & early_park_ready & (early_park_entry == IDX_W'(i))) begin
          parked[i] <= 1'b1;
        end
        if (replay_read & (replay_entry == IDX_W'(i))) begin
          parked[i] <= 1'b0;
        end
        if (done_valid & (done_entry == IDX_W'(i))) begin
          completed[i] <= 1'b1;
          ndr_out[i] <= 1'b1;
          mc_out[i] <= done_mc;
        end
        if (wr_done & (wr_done_id == IDX_W'(i))) begin
          completed[i] <= 1'b1;
          ndr_out[i] <= 1'b1;
        end
        if ((ndr_accept[0] & (ndr_accept_entry[0] == IDX_W'(i))) | (ndr_accept[1] & (ndr_accept_entry[1] == IDX_W'(i)))) begin
          ndr_out[i] <= 1'b0;
        end
        if (hrd_accept & (hrd_accept_entry == IDX_W'(i))) begin
          mc_out[i] <= 1'b0;
        end
        if (alloc & (alloc_idx == IDX_W'(i)) & (i < REQ_DEPTH)) begin
          valid[i] <= 1'b1;
          writeback[i] <= 1'b0;
          completed[i] <= 1'b0;
          ndr_out[i] <= 1'b0;
          mc_out[i] <= 1'b0;
        end
        if (wr_alloc & (wr_idx == IDX_W'(i))) begin
          valid[i] <= 1'b1;
          writeback[i] <= 1'b1;
          blocked[i] <= 1'b0;
          parked[i] <= 1'b0;
          released[i] <= 1'b0;
          completed[i] <= 1'b0;
          ndr_out[i] <= 1'b0;
          mc_out[i] <= 1'b0;
        end
      end
    end
  end

  // line addresses behind clock gates
  // The free request entry at alloc_idx takes the address in every cycle that
  // offers it, because alloc comes late from the race check. Only valid
  // entries are ever matched.
  for (genvar i = 0; i < HOST_DEPTH; i++) begin : g_line
    logic offered;
    logic write;
    logic line_clk;
    assign offered = wr_ok & (wr_idx == IDX_W'(i));
    if (i < REQ_DEPTH) begin : g_req
      assign write = (alloc_ok & (alloc_idx == IDX_W'(i))) | (wr_alloc & offered);
    end else begin : g_wr
      assign write = wr_alloc & offered;
    end
    logic [ADDR_W-1:0] value;
    bie_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(test_enable),
      .gclk(line_clk)
    );
    // The last free request entry can be on both offers. Take the writeback's
    // line only when a MemWr takes the entry, since an M2S Req may take it instead.
    always_ff @(posedge line_clk) begin
      value <= (wr_alloc & offered) ? wr_alloc_addr : alloc_addr;
    end
    assign line[i] = value;
  end

  assign job_addr = line[job_entry];

  // accelerator and BIConflict matches
  logic [HOST_DEPTH-1:0] acc_mask;
  logic [31:0] acc_wide;

  always_comb begin
    for (int i = 0; i < HOST_DEPTH; i++) begin
      acc_mask[i] = valid[i] & ~ending[i] & (line[i] == acc_addr);
      conflict_mask[i] = active[i] & (line[i] == conflict_addr);
    end
    acc_wide = 32'(acc_mask);
  end

  bie_encoder #(.WIDTH(32)) u_acc_enc (.mask(acc_wide), .any(acc_hit), .index(acc_idx));

endmodule
