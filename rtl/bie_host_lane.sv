// Host request lane

module bie_host_lane
  import bie_pkg::*;
  import bie_core_pkg::*;
#(
  parameter int LANE_DEPTH = 6,
  parameter int HRD_DEPTH = 5,
  parameter int NDR_DEPTH = 6,
  parameter int HOST_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // accepted requests
  input  logic                  req_valid,
  input  logic [3:0]            req_opcode,
  input  logic [2:0]            req_snptype,
  input  logic [HOST_TAG_W-1:0] req_tag,
  input  logic [ADDR_W-1:0]     req_addr,
  output logic                  req_take,

  // replay from the host tracker
  input  logic                  replay_valid,
  input  logic [IDX_W-1:0]      replay_entry,
  input  logic [ADDR_W-1:0]     replay_addr,
  input  logic [22:0]           replay_payload,
  output logic                  replay_take,

  // host tracker
  input  logic                  alloc_ok,
  input  logic [IDX_W-1:0]      alloc_idx,
  output logic                  alloc,
  output logic [ADDR_W-1:0]     alloc_addr,
  output logic                  race_valid,
  output logic [IDX_W-1:0]      race_entry,
  output logic                  race_blocked,
  output logic [IDX_W-1:0]      race_wait_idx,
  output logic                  early_park,
  output logic [IDX_W-1:0]      early_park_entry,
  output logic [22:0]           early_park_payload,
  input  logic                  early_park_ready,
  output logic                  late_park,
  output logic [IDX_W-1:0]      late_park_entry,
  output logic                  late_park_any,
  output logic [IDX_W-1:0]      late_park_wait_idx,
  output logic [22:0]           late_park_payload,
  output logic                  done_valid,
  output logic [IDX_W-1:0]      done_entry,
  output logic                  done_mc,
  output logic [HOST_DEPTH-1:0] late_blocked,

  // back-invalidate tracker
  output logic [ADDR_W-1:0]     race_addr,
  input  logic                  race_hit,
  input  logic [IDX_W-1:0]      race_idx,
  output logic                  may_alloc,
  input  logic                  bi_alloc_ok,
  input  logic [IDX_W-1:0]      bi_alloc_idx,
  output logic                  bi_alloc,
  output logic [ADDR_W-1:0]     bi_alloc_addr,
  input  logic                  acc_alloc,
  input  logic [ADDR_W-1:0]     acc_alloc_addr,
  input  logic [IDX_W-1:0]      acc_alloc_idx,
  input  logic                  bi_end_valid,
  input  logic [IDX_W-1:0]      bi_end_idx,

  // crossbar
  output lane_req_t             lane_req,
  input  logic                  lane_grant,
  input  bank_result_t          lane_result,
  output logic                  lane_commit,

  // completions
  input  logic [2:0]            hrd_count,
  output logic                  hrd_push,
  output logic [ADDR_W+HOST_TAG_W+IDX_W-1:0] hrd_data,
  input  logic [2:0]            ndr_count,
  output logic                  ndr_push,
  output logic [4+HOST_TAG_W+IDX_W-1:0] ndr_data
);

  localparam int PW = $clog2(LANE_DEPTH);
  localparam int ENTRY_BITS = ADDR_W + 23 + IDX_W;

  // choose between a new request and a replay
  logic prefer_replay;
  logic use_replay;
  logic stage_valid;
  logic [ADDR_W-1:0] stage_addr;
  logic [22:0] stage_payload;
  logic [IDX_W-1:0] stage_entry;
  logic lane_space;
  logic advance;

  assign use_replay = replay_valid & (prefer_replay | ~req_valid);
  assign stage_valid = use_replay | (req_valid & alloc_ok);
  assign stage_addr = use_replay ? replay_addr : req_addr;
  assign stage_payload = use_replay ? replay_payload : {req_tag, req_snptype, req_opcode};
  assign stage_entry = use_replay ? replay_entry : alloc_idx;
  assign race_addr = stage_addr;

  // race check: block behind any live back-invalidate of the line
  logic early_busy;

  assign advance = stage_valid & (race_hit ? (~early_busy | early_park_ready) : lane_space);
  assign req_take = advance & ~use_replay;
  assign replay_take = advance & use_replay;
  assign alloc = req_take;
  assign alloc_addr = req_addr;
  assign race_valid = advance;
  assign race_entry = stage_entry;
  assign race_blocked = race_hit;
  assign race_wait_idx = race_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_replay <= 1'b0;
    end else if (advance) begin
      prefer_replay <= ~use_replay;
    end
  end

  // blocked requests wait here for the payload macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      early_busy <= 1'b0;
    end else if (advance & race_hit) begin
      early_busy <= 1'b1;
    end else if (early_park_ready) begin
      early_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & race_hit) begin
      early_park_entry <= stage_entry;
      early_park_payload <= stage_payload;
    end
  end

  assign early_park = early_busy;

  // lane queue in acceptance order
  logic [ENTRY_BITS-1:0] queue [LANE_DEPTH];
  logic [PW-1:0] head;
  logic [PW-1:0] issue;
  logic [PW-1:0] tail;
  logic [PW:0] count;
  logic [PW:0] issued;
  logic push;
  logic pop;
  logic rewind;
  logic stalled;
  logic stalled_for_entry;

  assign lane_space = (count < (PW+1)'(LANE_DEPTH));
  assign push = advance & ~race_hit;

  function automatic logic [PW-1:0] step(input logic [PW-1:0] value);
    step = (value == PW'(LANE_DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  for (genvar i = 0; i < LANE_DEPTH; i++) begin : g_queue
    logic write;
    logic entry_clk;
    assign write = push & (tail == PW'(i));
    bie_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(test_enable),
      .gclk(entry_clk)
    );
    logic [ENTRY_BITS-1:0] value;
    always_ff @(posedge entry_clk) begin
      value <= {stage_entry, stage_payload, stage_addr};
    end
    assign queue[i] = value;
  end

  // Entries taken after the race check, by an eviction or an accelerator request,
  // block the queued requests to their line at stage 5.
  logic [LANE_DEPTH-1:0] late_hit;
  logic [IDX_W-1:0] late_idx [LANE_DEPTH];

  function automatic logic taken(input logic [ADDR_W-1:0] addr, input logic host_valid,
                                 input logic [ADDR_W-1:0] host_addr, input logic acc_valid,
                                 input logic [ADDR_W-1:0] acc_addr);
    taken = (host_valid & (host_addr == addr)) | (acc_valid & (acc_addr == addr));
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_hit <= '0;
      for (int i = 0; i < LANE_DEPTH; i++) begin
        late_idx[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LANE_DEPTH; i++) begin
        logic [ADDR_W-1:0] addr;
        addr = (push & (tail == PW'(i))) ? stage_addr : queue[i][ADDR_W-1:0];
        if (push & (tail == PW'(i))) begin
          late_hit[i] <= 1'b0;
        end else if (late_hit[i] & bi_end_valid & (late_idx[i] == bi_end_idx)) begin
          late_hit[i] <= 1'b0;
        end
        if (taken(addr, bi_alloc, bi_alloc_addr, acc_alloc, acc_alloc_addr)) begin
          late_hit[i] <= 1'b1;
          late_idx[i] <= (bi_alloc & (bi_alloc_addr == addr)) ? bi_alloc_idx : acc_alloc_idx;
        end
      end
    end
  end

  // mark the slots that hold a request
  logic [LANE_DEPTH-1:0] queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued <= '0;
    end else begin
      for (int i = 0; i < LANE_DEPTH; i++) begin
        if (push & (tail == PW'(i))) begin
          queued[i] <= 1'b1;
        end else if (pop & (head == PW'(i))) begin
          queued[i] <= 1'b0;
        end
      end
    end
  end

  // A marked request will park on its entry, so the BIConflictAck of that line must
  // not wait for it. The mask is one cycle late, which only delays an ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_blocked <= '0;
    end else begin
      for (int e = 0; e < HOST_DEPTH; e++) begin
        logic marked;
        marked = 1'b0;
        for (int i = 0; i < LANE_DEPTH; i++) begin
          marked = marked | (queued[i] & late_hit[i] & (queue[i][ADDR_W + 23 +: IDX_W] == IDX_W'(e)));
        end
        late_blocked[e] <= marked;
      end
    end
  end

  // decode the op at the issue pointer
  logic [ADDR_W+6:0] issue_entry;
  logic [ADDR_W-1:0] issue_addr;
  logic [3:0] issue_opcode;
  logic [2:0] issue_snptype;
  logic issue_read;
  logic [2:0] issue_intent;
  logic issue_pending;
  logic [2:0] hrd_inflight;
  logic [2:0] ndr_inflight;
  logic hrd_room;
  logic ndr_room;

  assign issue_entry = queue[issue][ADDR_W+6:0];
  assign issue_addr = issue_entry[ADDR_W-1:0];
  assign issue_opcode = issue_entry[ADDR_W +: 4];
  assign issue_snptype = issue_entry[ADDR_W + 4 +: 3];
  assign issue_read = (issue_opcode == REQ_MEMRD);

  always_comb begin
    issue_intent = INT_NONE;
    if ((issue_opcode == REQ_MEMRD) & (issue_snptype == SNP_DATA)) begin
      issue_intent = INT_SHARE;
    end else if (((issue_opcode == REQ_MEMRD) | (issue_opcode == REQ_MEMINV)) & (issue_snptype == SNP_INV)) begin
      issue_intent = INT_OWN;
    end else if (issue_opcode == REQ_MEMINV) begin
      issue_intent = INT_DROP;
    end
  end

  assign hrd_room = (4'(hrd_count) + 4'(hrd_inflight)) < 4'(HRD_DEPTH);
  assign ndr_room = (4'(ndr_count) + 4'(ndr_inflight)) < 4'(NDR_DEPTH);
  assign issue_pending = (issued != count);

  assign lane_req.valid = issue_pending & ~stalled & ndr_room & (hrd_room | ~issue_read);
  assign lane_req.bank = issue_addr[BANK_W-1:0];
  assign lane_req.op.set = issue_addr[BANK_W +: SET_W];
  assign lane_req.op.tag = issue_addr[ADDR_W-1 -: TAG_W];
  assign lane_req.op.intent = issue_intent;
  assign lane_req.op.arg = 2'd0;

  // shadow of stages 3 to 5
  logic [2:0] sh_valid;
  logic [2:0] sh_read;

  always_comb begin
    hrd_inflight = 3'(sh_valid[0] & sh_read[0]) + 3'(sh_valid[1] & sh_read[1]) + 3'(sh_valid[2] & sh_read[2]);
    ndr_inflight = 3'(sh_valid[0]) + 3'(sh_valid[1]) + 3'(sh_valid[2]);
  end

  logic granted;

  assign granted = lane_req.valid & lane_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sh_valid <= '0;
      sh_read <= '0;
    end else begin
      sh_valid <= {sh_valid[1] & ~rewind, sh_valid[0] & ~rewind, granted & ~rewind};
      sh_read <= {sh_read[1], sh_read[0], issue_read};
    end
  end

  // decide the head op at stage 5
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ADDR_W-1:0] head_addr;
  logic [3:0] head_opcode;
  logic [2:0] head_snptype;
  logic [HOST_TAG_W-1:0] head_tag;
  logic [IDX_W-1:0] head_host;
  logic decide;
  logic wants_alloc;
  logic no_way;
  logic park_bi;
  logic park_state;
  logic stall;
  logic complete;

  assign head_entry = queue[head];
  assign head_addr = head_entry[ADDR_W-1:0];
  assign head_opcode = head_entry[ADDR_W +: 4];
  assign head_snptype = head_entry[ADDR_W + 4 +: 3];
  assign head_tag = head_entry[ADDR_W + 7 +: HOST_TAG_W];
  assign head_host = head_entry[ADDR_W + 23 +: IDX_W];

  logic retry;

  assign decide = sh_valid[2];
  assign retry = lane_result.stale;
  assign wants_alloc = ((head_opcode == REQ_MEMRD) & ((head_snptype == SNP_DATA) | (head_snptype == SNP_INV)))
                     | ((head_opcode == REQ_MEMINV) & (head_snptype == SNP_INV));
  assign no_way = wants_alloc & ~lane_result.hit & ~lane_result.update;
  assign park_bi = late_hit[head];
  assign park_state = lane_result.hit & (lane_result.state == HS_BI);
  assign stall = retry | (~park_bi & ~park_state & (no_way | (lane_result.evict & ~bi_alloc_ok)));
  assign complete = decide & ~park_bi & ~park_state & ~stall;
  assign may_alloc = decide & lane_result.evict & ~retry;

  assign lane_commit = complete;
  assign bi_alloc = complete & lane_result.evict;
  assign bi_alloc_addr = {lane_result.victim_tag, head_addr[BANK_W +: SET_W], head_addr[BANK_W-1:0]};

  assign late_park = decide & ~retry & (park_bi | park_state);
  assign late_park_entry = head_host;
  assign late_park_any = ~park_bi;
  assign late_park_wait_idx = late_idx[head];
  assign late_park_payload = head_entry[ADDR_W +: 23];

  assign done_valid = complete;
  assign done_entry = head_host;
  assign done_mc = (head_opcode == REQ_MEMRD);

  assign pop = decide & ~stall;
  assign rewind = decide & stall;

  // completion messages
  logic [3:0] ndr_opcode;

  always_comb begin
    ndr_opcode = NDR_CMP;
    if ((head_opcode == REQ_MEMRD) & (head_snptype == SNP_DATA)) begin
      ndr_opcode = NDR_CMP_S;
    end else if (((head_opcode == REQ_MEMRD) | (head_opcode == REQ_MEMINV)) & (head_snptype == SNP_INV)) begin
      ndr_opcode = NDR_CMP_E;
    end
  end

  assign ndr_push = complete;
  assign ndr_data = {head_host, head_tag, ndr_opcode};
  assign hrd_push = complete & (head_opcode == REQ_MEMRD);
  assign hrd_data = {head_host, head_tag, head_addr};

  // step the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
      count <= '0;
      issued <= '0;
      stalled <= 1'b0;
      stalled_for_entry <= 1'b0;
    end else begin
      if (push) begin
        tail <= step(tail);
      end
      if (pop) begin
        head <= step(head);
      end
      if (rewind) begin
        issue <= head;
      end else if (granted) begin
        issue <= step(issue);
      end
      count <= count + (PW+1)'(push) - (PW+1)'(pop);
      if (rewind) begin
        issued <= '0;
      end else begin
        issued <= issued + (PW+1)'(granted) - (PW+1)'(pop);
      end
      // sleep until an entry is offered, or until any end for a set without a way
      if (rewind) begin
        stalled <= ~retry;
        stalled_for_entry <= ~no_way;
      end else if (bi_end_valid | (stalled_for_entry & bi_alloc_ok)) begin
        stalled <= 1'b0;
      end
    end
  end

endmodule
