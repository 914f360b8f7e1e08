// Memory-controller port

module bie_mc_port
  import bie_pkg::*;
  import bie_core_pkg::*;
#(
  parameter int HRD_DEPTH = 5,
  parameter int ARD_DEPTH = 5,
  parameter int AWR_LINES = 8,
  parameter int JOB_DEPTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // host reads from the host lane
  input  logic                  hrd_push,
  input  logic [ADDR_W+HOST_TAG_W+IDX_W-1:0] hrd_data,
  output logic [2:0]            hrd_count,
  output logic                  hrd_accept,
  output logic [IDX_W-1:0]      hrd_accept_entry,

  // accelerator reads and writes from the lane
  input  logic                  ard_push,
  input  logic [ADDR_W+ACC_TAG_W-1:0] ard_data,
  input  logic [2:0]            ard_inflight,
  output logic [2:0]            ard_count,
  input  logic                  awr_push,
  input  logic [ADDR_W+IDX_W+ACC_TAG_W-1:0] awr_data,
  input  logic [2:0]            awr_inflight,
  output logic [3:0]            awr_count,

  // accelerator entries that end
  input  logic                  seq_ard_valid,
  input  logic [ADDR_W-1:0]     seq_ard_addr,
  input  logic [ACC_TAG_W-1:0]  seq_ard_tag,
  output logic                  seq_ard_ready,
  input  logic                  seq_awr_valid,
  input  logic [ADDR_W-1:0]     seq_awr_addr,
  input  logic [IDX_W-1:0]      seq_awr_slot,
  input  logic [ACC_TAG_W-1:0]  seq_awr_tag,
  input  logic [IDX_W-1:0]      seq_awr_idx,
  output logic                  seq_awr_ready,
  input  logic                  fwd_valid,
  input  logic [IDX_W-1:0]      fwd_slot,
  input  logic [ACC_TAG_W-1:0]  fwd_tag,
  input  logic [ADDR_W-1:0]     fwd_addr,
  input  logic [IDX_W-1:0]      fwd_idx,
  input  logic [IDX_W-1:0]      fwd_wb_id,
  output logic                  fwd_ready,

  // host writebacks from the RwD lane
  output logic                  direct_ok,
  output logic                  direct_room,
  input  logic                  direct_claim,
  input  logic                  direct_push,
  input  logic [ADDR_W-1:0]     direct_addr,
  input  logic [DATA_W-1:0]     direct_data,
  input  logic                  direct_last,
  input  line_info_t            direct_info,
  input  logic                  job_push,
  input  wb_job_t               job_data,
  output logic [IDX_W-1:0]      job_entry,
  input  logic [ADDR_W-1:0]     job_addr,
  output logic                  hwr_done,
  output logic [IDX_W-1:0]      hwr_done_id,

  // back-invalidate progress
  output logic                  wb_done_valid,
  output logic [IDX_W-1:0]      wb_done_idx,
  output logic                  awr_done_valid,
  output logic [IDX_W-1:0]      awr_done_idx,

  // line buffer
  output logic                  read_req,
  output logic [5:0]            read_row,
  output logic [1:0]            read_dest,
  input  logic                  read_grant,
  input  logic                  rdata_valid,
  input  logic [1:0]            rdata_dest,
  input  logic [DATA_W-1:0]     rdata,
  output logic                  slot_free,
  output logic [IDX_W-1:0]      slot_free_idx,

  // accelerator completions
  input  logic                  rsp_room,
  output logic                  rsp_reserve,
  output logic                  rsp_push,
  output logic [ACC_TAG_W-1:0]  rsp_tag,
  output logic                  rsp_last,
  input  logic                  cmp_room,
  output logic                  cmp_push,
  output logic [ACC_TAG_W-1:0]  cmp_tag,

  // memory-controller pins
  output logic                  mc_hrd_valid,
  input  logic                  mc_hrd_ready,
  output logic [ADDR_W-1:0]     mc_hrd_addr,
  output logic [HOST_TAG_W-1:0] mc_hrd_tag,
  output logic                  mc_hwr_valid,
  input  logic                  mc_hwr_ready,
  output logic [ADDR_W-1:0]     mc_hwr_addr,
  output logic [DATA_W-1:0]     mc_hwr_data,
  output logic                  mc_hwr_last,
  output logic                  mc_ard_valid,
  input  logic                  mc_ard_ready,
  output logic [ADDR_W-1:0]     mc_ard_addr,
  output logic [ACC_TAG_W-1:0]  mc_ard_tag,
  output logic                  mc_awr_valid,
  input  logic                  mc_awr_ready,
  output logic [ADDR_W-1:0]     mc_awr_addr,
  output logic [DATA_W-1:0]     mc_awr_data,
  output logic                  mc_awr_last
);

  localparam int SEQ_W = 6;
  localparam int LP = $clog2(AWR_LINES);
  localparam int HRD_W = SEQ_W + IDX_W + HOST_TAG_W + ADDR_W;
  localparam int ARD_W = SEQ_W + ACC_TAG_W + ADDR_W;
  localparam int INFO_W = $bits(line_info_t);
  localparam int HWR_W = INFO_W + 1 + DATA_W + ADDR_W;
  localparam int AWR_W = 1 + IDX_W + ACC_TAG_W + 1 + DATA_W + ADDR_W;

  // accelerator write lines in lookup order
  logic [SEQ_W-1:0] awr_pushed;
  logic [SEQ_W-1:0] awr_read;
  logic [SEQ_W-1:0] awr_finished;
  logic [ADDR_W-1:0] awr_line [AWR_LINES];
  logic [IDX_W-1:0] awr_slot [AWR_LINES];
  logic [ACC_TAG_W-1:0] awr_tag [AWR_LINES];
  logic [AWR_LINES-1:0] awr_bi;
  logic [IDX_W-1:0] awr_idx [AWR_LINES];
  logic awr_take;
  logic [ADDR_W-1:0] awr_take_addr;
  logic [IDX_W-1:0] awr_take_slot;
  logic [ACC_TAG_W-1:0] awr_take_tag;
  logic awr_take_bi;
  logic [IDX_W-1:0] awr_take_idx;
  logic [LP-1:0] awr_wp;

  logic [3:0] awr_lines;

  assign awr_lines = 4'(awr_pushed - awr_finished);
  assign seq_awr_ready = ~awr_push & ((5'(awr_lines) + 5'(awr_inflight) + 5'd2) <= 5'(AWR_LINES));

  // As for reads, show the lane a full queue while a finishing write waits, so that
  // the write gets in once the lines ahead of it have drained.
  logic seq_awr_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_awr_waiting <= 1'b0;
    end else begin
      seq_awr_waiting <= seq_awr_valid & ~seq_awr_ready;
    end
  end

  assign awr_count = seq_awr_waiting ? 4'(AWR_LINES) : awr_lines;
  assign awr_take = awr_push | (seq_awr_valid & seq_awr_ready);
  assign awr_take_addr = awr_push ? awr_data[ADDR_W-1:0] : seq_awr_addr;
  assign awr_take_slot = awr_push ? awr_data[ADDR_W +: IDX_W] : seq_awr_slot;
  assign awr_take_tag = awr_push ? awr_data[ADDR_W + IDX_W +: ACC_TAG_W] : seq_awr_tag;
  assign awr_take_bi = ~awr_push;
  assign awr_take_idx = seq_awr_idx;
  assign awr_wp = awr_pushed[LP-1:0];

  for (genvar k = 0; k < AWR_LINES; k++) begin : g_awr_line
    logic write;
    logic line_clk;
    logic [ADDR_W+IDX_W+ACC_TAG_W+1+IDX_W-1:0] value;
    assign write = awr_take & (awr_wp == LP'(k));
    bie_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(test_enable),
      .gclk(line_clk)
    );
    always_ff @(posedge line_clk) begin
      value <= {awr_take_idx, awr_take_bi, awr_take_tag, awr_take_slot, awr_take_addr};
    end
    assign awr_line[k] = value[ADDR_W-1:0];
    assign awr_slot[k] = value[ADDR_W +: IDX_W];
    assign awr_tag[k] = value[ADDR_W + IDX_W +: ACC_TAG_W];
    assign awr_bi[k] = value[ADDR_W + IDX_W + ACC_TAG_W];
    assign awr_idx[k] = value[ADDR_W + IDX_W + ACC_TAG_W + 1 +: IDX_W];
  end

  // earlier accelerator writes to a line hold a later read of it
  function automatic logic older_write(input logic [ADDR_W-1:0] addr, input logic [SEQ_W-1:0] mark,
                                       input logic [SEQ_W-1:0] finished,
                                       input logic [ADDR_W-1:0] lines [AWR_LINES]);
    logic [SEQ_W-1:0] span;
    logic [LP-1:0] slot_distance;
    logic [SEQ_W-1:0] distance;
    older_write = 1'b0;
    span = mark - finished;
    for (int k = 0; k < AWR_LINES; k++) begin
      slot_distance = LP'(k) - finished[LP-1:0];
      distance = SEQ_W'(slot_distance);
      if (~span[SEQ_W-1] & (distance < span) & (lines[k] == addr)) begin
        older_write = 1'b1;
      end
    end
  endfunction

  // host read queue
  // candidates are read for their address and mark only
  /* verilator lint_off UNUSEDSIGNAL */
  logic hrd_cand_valid;
  logic [HRD_W-1:0] hrd_cand;
  logic [HRD_W-1:0] hrd_next;
  logic [HRD_W-1:0] hrd_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic hrd_load_ok;
  logic [$clog2(HRD_DEPTH+2)-1:0] hrd_qcount;

  // The read queues' push and load come late in the cycle, from the lanes'
  // match logic, so their registers take enables rather than clock gates.
  bie_queue #(.WIDTH(HRD_W), .DEPTH(HRD_DEPTH), .HOLD(1'b1), .GATED(1'b0)) u_hrd (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push_valid(hrd_push),
    .push_data({awr_pushed, hrd_data}),
    .load_enable(hrd_load_ok),
    .cand_valid(hrd_cand_valid),
    .cand_data(hrd_cand),
    .next_data(hrd_next),
    .out_valid(mc_hrd_valid),
    .out_data(hrd_out),
    .out_ready(mc_hrd_ready),
    .count(hrd_qcount)
  );

  assign hrd_count = 3'(hrd_qcount);
  assign mc_hrd_addr = hrd_out[ADDR_W-1:0];
  assign mc_hrd_tag = hrd_out[ADDR_W +: HOST_TAG_W];
  assign hrd_accept = mc_hrd_valid & mc_hrd_ready;
  assign hrd_accept_entry = hrd_out[ADDR_W + HOST_TAG_W +: IDX_W];

  // accelerator read queue
  logic ard_take;
  logic [ARD_W-1:0] ard_take_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic ard_cand_valid;
  logic [ARD_W-1:0] ard_cand;
  logic [ARD_W-1:0] ard_next;
  logic [ARD_W-1:0] ard_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic ard_load_ok;
  logic [$clog2(ARD_DEPTH+2)-1:0] ard_qcount;

  assign seq_ard_ready = ~ard_push & ((4'(ard_qcount) + 4'(ard_inflight) + 4'd2) <= 4'(ARD_DEPTH));

  // The lane pushes without a handshake and wins every cycle that it pushes.
  // Show it a full queue while a finishing read waits, so that the read gets in.
  logic seq_ard_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_ard_waiting <= 1'b0;
    end else begin
      seq_ard_waiting <= seq_ard_valid & ~seq_ard_ready;
    end
  end

  assign ard_count = seq_ard_waiting ? 3'(ARD_DEPTH) : 3'(ard_qcount);
  assign ard_take = ard_push | (seq_ard_valid & seq_ard_ready);
  assign ard_take_data = ard_push ? {awr_pushed, ard_data} : {awr_pushed, seq_ard_tag, seq_ard_addr};

  bie_queue #(.WIDTH(ARD_W), .DEPTH(ARD_DEPTH), .HOLD(1'b1), .GATED(1'b0)) u_ard (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push_valid(ard_take),
    .push_data(ard_take_data),
    .load_enable(ard_load_ok),
    .cand_valid(ard_cand_valid),
    .cand_data(ard_cand),
    .next_data(ard_next),
    .out_valid(mc_ard_valid),
    .out_data(ard_out),
    .out_ready(mc_ard_ready),
    .count(ard_qcount)
  );

  assign mc_ard_addr = ard_out[ADDR_W-1:0];
  assign mc_ard_tag = ard_out[ADDR_W +: ACC_TAG_W];

  // buffered writeback jobs in arrival order
  // The queue holds a job for every host-tracker entry. A job carries no line
  // address, which is read from its writeback's entry when the engine starts it.
  wb_job_t job_head;
  logic job_valid;
  logic job_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic job_cand_valid;
  wb_job_t job_cand;
  wb_job_t job_next;
  logic [$clog2(JOB_DEPTH+1)-1:0] job_count;
  /* verilator lint_on UNUSEDSIGNAL */

  bie_queue #(.WIDTH($bits(wb_job_t)), .DEPTH(JOB_DEPTH)) u_job (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push_valid(job_push),
    .push_data(job_data),
    .load_enable(1'b1),
    .cand_valid(job_cand_valid),
    .cand_data(job_cand),
    .next_data(job_next),
    .out_valid(job_valid),
    .out_data(job_head),
    .out_ready(job_pop),
    .count(job_count)
  );

  assign job_entry = job_head.info.host_entry;

  // line buffer read engine, one line at a time
  typedef enum logic [1:0] {
    DEST_HWR,
    DEST_FWD,
    DEST_AWR
  } dest_t;

  typedef enum logic [1:0] {
    OWN_NONE,
    OWN_DIRECT,
    OWN_ENGINE
  } owner_t;

  owner_t owner;
  logic engine_busy;
  dest_t engine_dest;
  logic [IDX_W-1:0] engine_slot;
  logic engine_beat;
  logic [ADDR_W-1:0] engine_addr;
  line_info_t engine_info;
  logic [ACC_TAG_W-1:0] engine_tag;
  logic engine_done;
  logic start_fwd;
  logic start_hwr;
  logic start_awr;
  logic [1:0] hwr_qcount;
  logic [1:0] awr_qcount;
  logic inflight;

  assign start_fwd = ~engine_busy & fwd_valid & (owner == OWN_NONE) & ~direct_claim;
  assign start_hwr = ~engine_busy & ~fwd_valid & job_valid & (owner == OWN_NONE) & ~direct_claim;
  assign start_awr = ~engine_busy & ~start_fwd & ~start_hwr & (awr_read != awr_pushed) & cmp_room;
  assign fwd_ready = start_fwd;
  assign job_pop = start_hwr;

  logic beat_room;

  always_comb begin
    case (engine_dest)
      DEST_AWR: beat_room = (32'(awr_qcount) + 32'(inflight)) < 2;
      DEST_FWD: beat_room = ((32'(hwr_qcount) + 32'(inflight)) < 2) & rsp_room & ~inflight;
      default: beat_room = (32'(hwr_qcount) + 32'(inflight)) < 2;
    endcase
  end

  assign read_req = engine_busy & beat_room;
  assign read_row = {engine_slot, engine_beat};
  assign read_dest = engine_dest;
  assign rsp_reserve = read_grant & (engine_dest == DEST_FWD);
  assign engine_done = read_grant & engine_beat;
  assign slot_free = engine_done;
  assign slot_free_idx = engine_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_beat <= 1'b0;
      engine_dest <= DEST_HWR;
      awr_read <= '0;
      inflight <= 1'b0;
    end else begin
      inflight <= read_grant;
      if (start_fwd) begin
        engine_busy <= 1'b1;
        engine_dest <= DEST_FWD;
        engine_beat <= 1'b0;
      end else if (start_hwr) begin
        engine_busy <= 1'b1;
        engine_dest <= DEST_HWR;
        engine_beat <= 1'b0;
      end else if (start_awr) begin
        engine_busy <= 1'b1;
        engine_dest <= DEST_AWR;
        engine_beat <= 1'b0;
        awr_read <= awr_read + 1'b1;
      end else if (read_grant) begin
        engine_beat <= 1'b1;
        if (engine_beat) begin
          engine_busy <= 1'b0;
        end
      end
    end
  end

  logic [LP-1:0] awr_rp;

  assign awr_rp = awr_read[LP-1:0];

  always_ff @(posedge clk) begin
    if (start_fwd) begin
      engine_slot <= fwd_slot;
      engine_addr <= fwd_addr;
      engine_tag <= fwd_tag;
      engine_info.host_entry <= fwd_wb_id;
      engine_info.bi_valid <= 1'b1;
      engine_info.bi_idx <= fwd_idx;
    end else if (start_hwr) begin
      engine_slot <= job_head.slot;
      engine_addr <= job_addr;
      engine_tag <= '0;
      engine_info <= job_head.info;
    end else if (start_awr) begin
      engine_slot <= awr_slot[awr_rp];
      engine_addr <= awr_line[awr_rp];
      engine_tag <= awr_tag[awr_rp];
      engine_info.host_entry <= '0;
      engine_info.bi_valid <= awr_bi[awr_rp];
      engine_info.bi_idx <= awr_idx[awr_rp];
    end
  end

  // landing beat carries the line details
  logic engine_land_last;
  logic [ADDR_W-1:0] land_addr;
  line_info_t land_info;
  logic [ACC_TAG_W-1:0] land_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_land_last <= 1'b0;
    end else if (read_grant) begin
      engine_land_last <= engine_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      land_addr <= engine_addr;
      land_info <= engine_info;
      land_tag <= engine_tag;
    end
  end

  // the hwr channel belongs to one line from its first beat to its last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner <= OWN_NONE;
    end else begin
      case (owner)
        OWN_NONE: begin
          if (direct_claim) begin
            owner <= OWN_DIRECT;
          end else if (start_fwd | start_hwr) begin
            owner <= OWN_ENGINE;
          end
        end
        OWN_DIRECT: begin
          if (direct_push & direct_last) begin
            owner <= OWN_NONE;
          end
        end
        OWN_ENGINE: begin
          if (rdata_valid & (rdata_dest != DEST_AWR) & engine_land_last) begin
            owner <= OWN_NONE;
          end
        end
        default: begin
          owner <= OWN_NONE;
        end
      endcase
    end
  end

  // A line is sent straight to the channel only while its register is empty, so
  // that both beats fit and a stalled mc_hwr never holds the RwD lane.
  assign direct_ok = (owner == OWN_NONE) & (hwr_qcount == 2'd0);
  assign direct_room = (hwr_qcount < 2'd2);

  // host write data queue
  logic hwr_push;
  logic [HWR_W-1:0] hwr_push_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic hwr_cand_valid;
  logic [HWR_W-1:0] hwr_cand;
  logic [HWR_W-1:0] hwr_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [HWR_W-1:0] hwr_out;
  logic hwr_load_ok;

  assign hwr_push = direct_push | (rdata_valid & (rdata_dest != DEST_AWR));
  assign hwr_push_data = direct_push ? {direct_info, direct_last, direct_data, direct_addr}
                                     : {land_info, engine_land_last, rdata, land_addr};

  bie_queue #(.WIDTH(HWR_W), .DEPTH(2), .HOLD(1'b1)) u_hwr (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push_valid(hwr_push),
    .push_data(hwr_push_data),
    .load_enable(hwr_load_ok),
    .cand_valid(hwr_cand_valid),
    .cand_data(hwr_cand),
    .next_data(hwr_next),
    .out_valid(mc_hwr_valid),
    .out_data(hwr_out),
    .out_ready(mc_hwr_ready),
    .count(hwr_qcount)
  );

  logic hwr_accept_last;
  line_info_t hwr_info;

  assign hwr_info = hwr_out[HWR_W-1 -: INFO_W];
  assign mc_hwr_addr = hwr_out[ADDR_W-1:0];
  assign mc_hwr_data = hwr_out[ADDR_W +: DATA_W];
  assign mc_hwr_last = hwr_out[ADDR_W + DATA_W];
  assign hwr_accept_last = mc_hwr_valid & mc_hwr_ready & mc_hwr_last;
  assign hwr_done = hwr_accept_last;
  assign hwr_done_id = hwr_info.host_entry;
  assign wb_done_valid = hwr_accept_last & hwr_info.bi_valid;
  assign wb_done_idx = hwr_info.bi_idx;

  // forwarded beats also go to the accelerator
  assign rsp_push = rdata_valid & (rdata_dest == DEST_FWD);
  assign rsp_tag = land_tag;
  assign rsp_last = engine_land_last;

  // accelerator write data queue
  logic awr_data_push;
  logic [AWR_W-1:0] awr_push_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic awr_cand_valid;
  logic [AWR_W-1:0] awr_cand;
  logic [AWR_W-1:0] awr_next;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [AWR_W-1:0] awr_out;
  logic awr_load_ok;

  assign awr_data_push = rdata_valid & (rdata_dest == DEST_AWR);
  assign awr_push_data = {land_info.bi_valid, land_info.bi_idx, land_tag, engine_land_last, rdata, land_addr};

  bie_queue #(.WIDTH(AWR_W), .DEPTH(2), .HOLD(1'b1)) u_awr (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .push_valid(awr_data_push),
    .push_data(awr_push_data),
    .load_enable(awr_load_ok),
    .cand_valid(awr_cand_valid),
    .cand_data(awr_cand),
    .next_data(awr_next),
    .out_valid(mc_awr_valid),
    .out_data(awr_out),
    .out_ready(mc_awr_ready),
    .count(awr_qcount)
  );

  logic awr_accept_last;

  assign mc_awr_addr = awr_out[ADDR_W-1:0];
  assign mc_awr_data = awr_out[ADDR_W +: DATA_W];
  assign mc_awr_last = awr_out[ADDR_W + DATA_W];
  assign awr_accept_last = mc_awr_valid & mc_awr_ready & mc_awr_last;
  assign cmp_push = awr_accept_last;
  assign cmp_tag = awr_out[ADDR_W + DATA_W + 1 +: ACC_TAG_W];
  assign awr_done_valid = awr_accept_last & awr_out[AWR_W-1];
  assign awr_done_idx = awr_out[ADDR_W + DATA_W + 1 + ACC_TAG_W +: IDX_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awr_pushed <= '0;
      awr_finished <= '0;
    end else begin
      if (awr_take) begin
        awr_pushed <= awr_pushed + 1'b1;
      end
      if (awr_accept_last) begin
        awr_finished <= awr_finished + 1'b1;
      end
    end
  end

  // lines between their two beats on a write channel
  logic hwr_mid;
  logic [ADDR_W-1:0] hwr_mid_addr;
  logic awr_mid;
  logic [ADDR_W-1:0] awr_mid_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hwr_mid <= 1'b0;
      awr_mid <= 1'b0;
    end else begin
      if (mc_hwr_valid & mc_hwr_ready) begin
        hwr_mid <= ~mc_hwr_last;
      end
      if (mc_awr_valid & mc_awr_ready) begin
        awr_mid <= ~mc_awr_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mc_hwr_valid & mc_hwr_ready) begin
      hwr_mid_addr <= mc_hwr_addr;
    end
    if (mc_awr_valid & mc_awr_ready) begin
      awr_mid_addr <= mc_awr_addr;
    end
  end

  // accelerator reads not yet accepted on mc_ard
  localparam int PENDING = ARD_DEPTH + 1;
  localparam int PP = $clog2(PENDING);

  logic [ADDR_W-1:0] pending_line [PENDING];
  logic [3:0] pending_ahead [PENDING];
  logic [PENDING-1:0] pending_live;
  logic [PP-1:0] pending_wp;
  logic [PP-1:0] pending_rp;
  logic ard_accept;
  logic awr_starts;
  logic [SEQ_W-1:0] awr_started;
  logic [3:0] awr_waiting;
  logic earlier_read;

  // A read counts down the writes taken before it whose beat 0 has not yet loaded. At zero
  // the read is older than the write at the awr candidate, and the count cannot wrap.
  assign ard_accept = mc_ard_valid & mc_ard_ready;
  assign awr_waiting = 4'(awr_pushed - awr_started) - 4'(awr_starts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_live <= '0;
      pending_wp <= '0;
      pending_rp <= '0;
      awr_started <= '0;
      for (int k = 0; k < PENDING; k++) begin
        pending_ahead[k] <= '0;
      end
    end else begin
      if (awr_starts) begin
        awr_started <= awr_started + 1'b1;
      end
      if (ard_take) begin
        pending_wp <= (pending_wp == PP'(PENDING - 1)) ? '0 : pending_wp + 1'b1;
      end
      if (ard_accept) begin
        pending_rp <= (pending_rp == PP'(PENDING - 1)) ? '0 : pending_rp + 1'b1;
      end
      for (int k = 0; k < PENDING; k++) begin
        if (ard_accept & (pending_rp == PP'(k))) begin
          pending_live[k] <= 1'b0;
        end
        if (ard_take & (pending_wp == PP'(k))) begin
          pending_live[k] <= 1'b1;
          pending_ahead[k] <= awr_waiting;
        end else if (awr_starts & (pending_ahead[k] != '0)) begin
          pending_ahead[k] <= pending_ahead[k] - 1'b1;
        end
      end
    end
  end

  for (genvar k = 0; k < PENDING; k++) begin : g_pending
    logic write;
    logic line_clk;
    logic [ADDR_W-1:0] value;
    assign write = ard_take & (pending_wp == PP'(k));
    bie_clock_gate u_gate (
      .clk(clk),
      .enable(write | ~rst_n),
      .test_enable(test_enable),
      .gclk(line_clk)
    );
    always_ff @(posedge line_clk) begin
      value <= ard_take_data[ADDR_W-1:0];
    end
    assign pending_line[k] = value;
  end

  // find an older read of the awr candidate line
  always_comb begin
    earlier_read = 1'b0;
    for (int k = 0; k < PENDING; k++) begin
      if (pending_live[k] & (pending_ahead[k] == '0) & (pending_line[k] == awr_cand[ADDR_W-1:0])) begin
        earlier_read = 1'b1;
      end
    end
  end

  // never offer one line on two channels in one cycle
  logic [ADDR_W-1:0] hrd_cand_addr;
  logic [ADDR_W-1:0] ard_cand_addr;
  logic [ADDR_W-1:0] hwr_cand_addr;
  logic [ADDR_W-1:0] awr_cand_addr;

  assign hrd_cand_addr = hrd_cand[ADDR_W-1:0];
  assign ard_cand_addr = ard_cand[ADDR_W-1:0];
  assign hwr_cand_addr = hwr_cand[ADDR_W-1:0];
  assign awr_cand_addr = awr_cand[ADDR_W-1:0];

  function automatic logic clash(input logic [ADDR_W-1:0] addr, input logic valid, input logic [ADDR_W-1:0] other,
                                 input logic mid, input logic [ADDR_W-1:0] mid_addr);
    clash = (valid & (other == addr)) | (mid & (mid_addr == addr));
  endfunction

  // a line already on a channel, or between beats, holds the others
  logic awr_loads;
  logic hwr_loads;
  logic hrd_loads;

  assign awr_load_ok = ~clash(awr_cand_addr, mc_hwr_valid, mc_hwr_addr, hwr_mid, hwr_mid_addr)
                     & ~clash(awr_cand_addr, mc_hrd_valid, mc_hrd_addr, 1'b0, mc_hrd_addr)
                     & ~clash(awr_cand_addr, mc_ard_valid, mc_ard_addr, 1'b0, mc_ard_addr)
                     & ~(earlier_read & ~awr_cand[ADDR_W + DATA_W]);
  assign awr_loads = awr_cand_valid & awr_load_ok & (~mc_awr_valid | mc_awr_ready);
  assign awr_starts = awr_loads & ~awr_cand[ADDR_W + DATA_W];

  assign hwr_load_ok = ~clash(hwr_cand_addr, mc_awr_valid, mc_awr_addr, awr_mid, awr_mid_addr)
                     & ~clash(hwr_cand_addr, mc_hrd_valid, mc_hrd_addr, 1'b0, mc_hrd_addr)
                     & ~clash(hwr_cand_addr, mc_ard_valid, mc_ard_addr, 1'b0, mc_ard_addr)
                     & ~(awr_loads & (awr_cand_addr == hwr_cand_addr));
  assign hwr_loads = hwr_cand_valid & hwr_load_ok & (~mc_hwr_valid | mc_hwr_ready);

  assign hrd_load_ok = ~clash(hrd_cand_addr, mc_awr_valid, mc_awr_addr, awr_mid, awr_mid_addr)
                     & ~clash(hrd_cand_addr, mc_hwr_valid, mc_hwr_addr, hwr_mid, hwr_mid_addr)
                     & ~clash(hrd_cand_addr, mc_ard_valid, mc_ard_addr, 1'b0, mc_ard_addr)
                     & ~(awr_loads & (awr_cand_addr == hrd_cand_addr))
                     & ~(hwr_loads & (hwr_cand_addr == hrd_cand_addr))
                     & ~older_write(hrd_cand_addr, hrd_cand[HRD_W-1 -: SEQ_W], awr_finished, awr_line);
  assign hrd_loads = hrd_cand_valid & hrd_load_ok & (~mc_hrd_valid | mc_hrd_ready);

  assign ard_load_ok = ~clash(ard_cand_addr, mc_awr_valid, mc_awr_addr, awr_mid, awr_mid_addr)
                     & ~clash(ard_cand_addr, mc_hwr_valid, mc_hwr_addr, hwr_mid, hwr_mid_addr)
                     & ~clash(ard_cand_addr, mc_hrd_valid, mc_hrd_addr, 1'b0, mc_hrd_addr)
                     & ~(awr_loads & (awr_cand_addr == ard_cand_addr))
                     & ~(hwr_loads & (hwr_cand_addr == ard_cand_addr))
                     & ~(hrd_loads & (hrd_cand_addr == ard_cand_addr))
                     & ~older_write(ard_cand_addr, ard_cand[ARD_W-1 -: SEQ_W], awr_finished, awr_line);

endmodule
