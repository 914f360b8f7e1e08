// Accelerator request lane

module bie_accel_lane
  import bie_pkg::*;
  import bie_core_pkg::*;
#(
  parameter int LANE_DEPTH = 6,
  parameter int ARD_DEPTH = 5,
  parameter int AWR_DEPTH = 8,
  parameter int HOST_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // requests from the accelerator port
  input  logic                  push,
  input  logic [ADDR_W-1:0]     push_addr,
  input  logic                  push_write,
  input  logic [ACC_TAG_W-1:0]  push_tag,
  input  logic [IDX_W-1:0]      push_slot,
  output logic                  space,

  // crossbar
  output lane_req_t             lane_req,
  input  logic                  lane_grant,
  // the victim fields only concern the host lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  bank_result_t          lane_result,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  lane_commit,

  // back-invalidate tracker
  output logic [ADDR_W-1:0]     match_addr,
  input  logic                  bi_hit,
  input  logic [IDX_W-1:0]      bi_idx,
  input  logic                  bi_alloc_ok,
  output logic                  may_alloc,
  output logic                  bi_alloc,
  output logic [ADDR_W-1:0]     bi_alloc_addr,
  output logic [1:0]            bi_alloc_kind,
  output logic [ACC_TAG_W-1:0]  bi_alloc_tag,
  output logic [IDX_W-1:0]      bi_alloc_slot,
  input  logic                  bi_end_valid,
  input  logic [IDX_W-1:0]      bi_end_idx,

  // host tracker and entries taken in this cycle
  input  logic                  host_hit,
  input  logic [IDX_W-1:0]      host_idx,
  input  logic [HOST_DEPTH-1:0] host_ending,
  input  logic                  host_alloc,
  input  logic [ADDR_W-1:0]     host_alloc_addr,
  input  logic [IDX_W-1:0]      host_alloc_idx,
  input  logic                  wr_alloc,
  input  logic [ADDR_W-1:0]     wr_alloc_addr,
  input  logic [IDX_W-1:0]      wr_alloc_idx,
  input  logic [1:0]            pending_wb_valid,
  input  logic [ADDR_W-1:0]     pending_wb_addr [2],

  // memory-controller pushes
  input  logic [2:0]            ard_count,
  output logic [2:0]            ard_inflight,
  output logic                  ard_push,
  output logic [ADDR_W+ACC_TAG_W-1:0] ard_data,
  input  logic [3:0]            awr_count,
  output logic [2:0]            awr_inflight,
  output logic                  awr_push,
  output logic [ADDR_W+IDX_W+ACC_TAG_W-1:0] awr_data
);

  localparam int PW = $clog2(LANE_DEPTH);
  localparam int ENTRY_BITS = ADDR_W + 1 + ACC_TAG_W + IDX_W;

  function automatic logic [PW-1:0] step(input logic [PW-1:0] value);
    step = (value == PW'(LANE_DEPTH - 1)) ? '0 : value + 1'b1;
  endfunction

  // lane queue in acceptance order
  logic [ENTRY_BITS-1:0] queue [LANE_DEPTH];
  logic [PW-1:0] head;
  logic [PW-1:0] issue;
  logic [PW-1:0] tail;
  logic [PW:0] count;
  logic [PW:0] issued;
  logic pop;
  logic rewind;
  logic granted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= 1'b0;
    end else begin
      space <= (count + (PW+1)'(push) - (PW+1)'(pop)) < (PW+1)'(LANE_DEPTH);
    end
  end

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
      value <= {push_slot, push_tag, push_write, push_addr};
    end
    assign queue[i] = value;
  end

  // issue in order while not waiting
  logic [ENTRY_BITS-1:0] issue_entry;
  logic [ADDR_W-1:0] issue_addr;
  logic issue_write;
  logic waiting;
  logic [2:0] sh_valid;
  logic [2:0] sh_write;
  logic [PW-1:0] sh3_pos;
  logic room;

  assign issue_entry = queue[issue];
  assign issue_addr = issue_entry[ADDR_W-1:0];
  assign issue_write = issue_entry[ADDR_W];

  always_comb begin
    ard_inflight = 3'(sh_valid[0] & !sh_write[0]) + 3'(sh_valid[1] & !sh_write[1]) + 3'(sh_valid[2] & !sh_write[2]);
    awr_inflight = 3'(sh_valid[0] & sh_write[0]) + 3'(sh_valid[1] & sh_write[1]) + 3'(sh_valid[2] & sh_write[2]);
  end

  assign room = issue_write ? ((5'(awr_count) + 5'(awr_inflight)) < 5'(AWR_DEPTH))
                            : ((4'(ard_count) + 4'(ard_inflight)) < 4'(ARD_DEPTH));

  assign lane_req.valid = (issued != count) & ~waiting & room;
  assign lane_req.bank = issue_addr[BANK_W-1:0];
  assign lane_req.op.set = issue_addr[BANK_W +: SET_W];
  assign lane_req.op.tag = issue_addr[ADDR_W-1 -: TAG_W];
  assign lane_req.op.intent = issue_write ? INT_AWRITE : INT_AREAD;
  assign lane_req.op.arg = 2'd0;
  assign granted = lane_req.valid & lane_grant;

  // match the trackers at stage 4
  logic [ADDR_W-1:0] sh4_addr;
  logic sh5_bi;
  logic [IDX_W-1:0] sh5_bi_idx;
  logic sh5_host;
  logic [IDX_W-1:0] sh5_host_idx;
  logic sh5_retry;
  logic host_now;
  logic [IDX_W-1:0] host_now_idx;
  logic retry_now;

  assign match_addr = sh4_addr;

  always_comb begin
    host_now = host_hit;
    host_now_idx = host_idx;
    if (wr_alloc & (wr_alloc_addr == sh4_addr)) begin
      host_now = 1'b1;
      host_now_idx = wr_alloc_idx;
    end
    if (host_alloc & (host_alloc_addr == sh4_addr)) begin
      host_now = 1'b1;
      host_now_idx = host_alloc_idx;
    end
  end

  assign retry_now = (pending_wb_valid[0] & (pending_wb_addr[0] == sh4_addr))
                   | (pending_wb_valid[1] & (pending_wb_addr[1] == sh4_addr));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sh_valid <= '0;
      sh_write <= '0;
    end else begin
      sh_valid <= {sh_valid[1] & ~rewind, sh_valid[0] & ~rewind, granted & ~rewind};
      sh_write <= {sh_write[1], sh_write[0], issue_write};
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      sh3_pos <= issue;
    end
    if (sh_valid[0]) begin
      sh4_addr <= queue[sh3_pos][ADDR_W-1:0];
    end
    sh5_bi <= bi_hit;
    sh5_bi_idx <= bi_idx;
    sh5_host <= host_now;
    sh5_host_idx <= host_now_idx;
    sh5_retry <= retry_now;
  end

  // decide the head op at stage 5
  logic [ENTRY_BITS-1:0] head_entry;
  logic [ADDR_W-1:0] head_addr;
  logic head_write;
  logic [ACC_TAG_W-1:0] head_tag;
  logic [IDX_W-1:0] head_slot;
  logic decide;
  logic held;
  logic needs_bi;
  logic bi_state;
  logic stall;
  logic complete;

  assign head_entry = queue[head];
  assign head_addr = head_entry[ADDR_W-1:0];
  assign head_write = head_entry[ADDR_W];
  assign head_tag = head_entry[ADDR_W + 1 +: ACC_TAG_W];
  assign head_slot = head_entry[ADDR_W + 1 + ACC_TAG_W +: IDX_W];

  assign decide = sh_valid[2];
  assign held = sh5_bi | sh5_host | sh5_retry;
  assign bi_state = lane_result.hit & (lane_result.state == HS_BI);
  assign needs_bi = lane_result.update;
  assign stall = lane_result.stale | held | bi_state | (needs_bi & ~bi_alloc_ok);
  assign complete = decide & ~stall;
  assign rewind = decide & stall;
  assign pop = complete;

  assign lane_commit = complete;
  assign may_alloc = decide & needs_bi;
  assign bi_alloc = complete & needs_bi;
  assign bi_alloc_addr = head_addr;
  assign bi_alloc_kind = head_write ? KIND_AWRITE : KIND_AREAD;
  assign bi_alloc_tag = head_tag;
  assign bi_alloc_slot = head_slot;

  assign ard_push = complete & ~needs_bi & ~head_write;
  assign ard_data = {head_tag, head_addr};
  assign awr_push = complete & ~needs_bi & head_write;
  assign awr_data = {head_tag, head_slot, head_addr};

  // wait for the entry that holds the line
  typedef enum logic [2:0] {
    WAIT_BI,
    WAIT_HOST,
    WAIT_ANY,
    WAIT_ENTRY,
    WAIT_NONE
  } wait_kind_t;

  wait_kind_t wait_kind;
  logic [IDX_W-1:0] wait_idx;
  wait_kind_t next_kind;
  logic [IDX_W-1:0] next_idx;
  logic wake_now;
  logic wake;

  always_comb begin
    if (lane_result.stale) begin
      next_kind = WAIT_NONE;
      next_idx = '0;
    end else if (sh5_bi) begin
      next_kind = WAIT_BI;
      next_idx = sh5_bi_idx;
    end else if (sh5_host) begin
      next_kind = WAIT_HOST;
      next_idx = sh5_host_idx;
    end else if (sh5_retry) begin
      next_kind = WAIT_NONE;
      next_idx = '0;
    end else if (bi_state) begin
      next_kind = WAIT_ANY;
      next_idx = '0;
    end else begin
      next_kind = WAIT_ENTRY;
      next_idx = '0;
    end
  end

  function automatic logic woken(input wait_kind_t kind, input logic [IDX_W-1:0] idx,
                                 input logic end_valid, input logic [IDX_W-1:0] end_idx,
                                 input logic [HOST_DEPTH-1:0] ending, input logic offer);
    case (kind)
      WAIT_BI: woken = end_valid & (end_idx == idx);
      WAIT_HOST: woken = ending[idx];
      WAIT_ANY: woken = end_valid;
      WAIT_ENTRY: woken = offer;
      default: woken = 1'b1;
    endcase
  endfunction

  assign wake_now = woken(next_kind, next_idx, bi_end_valid, bi_end_idx, host_ending, bi_alloc_ok);
  assign wake = woken(wait_kind, wait_idx, bi_end_valid, bi_end_idx, host_ending, bi_alloc_ok);

  // step the queue pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      issue <= '0;
      tail <= '0;
      count <= '0;
      issued <= '0;
      waiting <= 1'b0;
      wait_kind <= WAIT_NONE;
      wait_idx <= '0;
    end else begin
      if (push) begin
        tail <= step(tail);
      end
      if (pop) begin
        head <= step(head);
      end
      if (rewind) begin
        issue <= head;
        issued <= '0;
      end else begin
        if (granted) begin
          issue <= step(issue);
        end
        issued <= issued + (PW+1)'(granted) - (PW+1)'(pop);
      end
      count <= count + (PW+1)'(push) - (PW+1)'(pop);
      if (rewind) begin
        waiting <= ~wake_now;
        wait_kind <= next_kind;
        wait_idx <= next_idx;
      end else if (wake) begin
        waiting <= 1'b0;
      end
    end
  end

endmodule
