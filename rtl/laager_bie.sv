// Laager-BIE top

module laager_bie
  import bie_pkg::*;
  import bie_core_pkg::*;
#(
  parameter int BI_DEPTH = 32,
  parameter int HOST_DEPTH = 24
) (
  // clocks and resets
  input  logic                      mclk,
  input  logic                      fclk,
  input  logic                      mrst_n,
  input  logic                      frst_n,

  // test
  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // CXL M2S Req
  input  logic                      cxl_m2s_req_valid,
  output logic                      cxl_m2s_req_ready,
  input  logic [3:0]                cxl_m2s_req_opcode,
  input  logic [2:0]                cxl_m2s_req_snptype,
  input  logic [HOST_TAG_W-1:0]     cxl_m2s_req_tag,
  input  logic [ADDR_W-1:0]         cxl_m2s_req_addr,

  // CXL M2S RwD, MemWr in two beats, BIConflict in one
  input  logic                      cxl_m2s_rwd_valid,
  output logic                      cxl_m2s_rwd_ready,
  input  logic [3:0]                cxl_m2s_rwd_opcode,
  input  logic [1:0]                cxl_m2s_rwd_metavalue,
  input  logic [HOST_TAG_W-1:0]     cxl_m2s_rwd_tag,
  input  logic [ADDR_W-1:0]         cxl_m2s_rwd_addr,
  input  logic [DATA_W-1:0]         cxl_m2s_rwd_data,
  input  logic                      cxl_m2s_rwd_last,

  // CXL M2S BIRsp
  input  logic                      cxl_m2s_birsp_valid,
  output logic                      cxl_m2s_birsp_ready,
  input  logic [3:0]                cxl_m2s_birsp_opcode,
  input  logic [BITAG_W-1:0]        cxl_m2s_birsp_bitag,

  // CXL S2M BISnp
  output logic                      cxl_s2m_bisnp_valid,
  input  logic                      cxl_s2m_bisnp_ready,
  output logic [3:0]                cxl_s2m_bisnp_opcode,
  output logic [BITAG_W-1:0]        cxl_s2m_bisnp_bitag,
  output logic [ADDR_W-1:0]         cxl_s2m_bisnp_addr,

  // CXL S2M NDR, two slots, slot 0 first
  output logic [1:0]                cxl_s2m_ndr_valid,
  input  logic                      cxl_s2m_ndr_ready,
  output logic [7:0]                cxl_s2m_ndr_opcode,
  output logic [2*HOST_TAG_W-1:0]   cxl_s2m_ndr_tag,

  // memory controller, host reads
  output logic                      mc_hrd_valid,
  input  logic                      mc_hrd_ready,
  output logic [ADDR_W-1:0]         mc_hrd_addr,
  output logic [HOST_TAG_W-1:0]     mc_hrd_tag,

  // memory controller, host writes
  output logic                      mc_hwr_valid,
  input  logic                      mc_hwr_ready,
  output logic [ADDR_W-1:0]         mc_hwr_addr,
  output logic [DATA_W-1:0]         mc_hwr_data,
  output logic                      mc_hwr_last,

  // memory controller, accelerator reads
  output logic                      mc_ard_valid,
  input  logic                      mc_ard_ready,
  output logic [ADDR_W-1:0]         mc_ard_addr,
  output logic [ACC_TAG_W-1:0]      mc_ard_tag,

  // memory controller, accelerator writes
  output logic                      mc_awr_valid,
  input  logic                      mc_awr_ready,
  output logic [ADDR_W-1:0]         mc_awr_addr,
  output logic [DATA_W-1:0]         mc_awr_data,
  output logic                      mc_awr_last,

  // accelerator requests, writes in two beats
  input  logic                      acc_req_valid,
  output logic                      acc_req_ready,
  input  logic [1:0]                acc_req_opcode,
  input  logic [ACC_TAG_W-1:0]      acc_req_tag,
  input  logic [ADDR_W-1:0]         acc_req_addr,
  input  logic [DATA_W-1:0]         acc_req_data,
  input  logic                      acc_req_last,

  // accelerator completions, forwarded lines in two beats
  output logic                      acc_rsp_valid,
  input  logic                      acc_rsp_ready,
  output logic [1:0]                acc_rsp_opcode,
  output logic [ACC_TAG_W-1:0]      acc_rsp_tag,
  output logic [DATA_W-1:0]         acc_rsp_data,
  output logic                      acc_rsp_last,

  // AHB-Lite configuration slave
  input  logic                      ahb_hsel,
  input  logic [31:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,

  // fabric read-return through bus
  input  logic                      rr_in_valid,
  input  logic [RR_W-1:0]           rr_in_data,
  output logic                      rr_out_valid,
  output logic [RR_W-1:0]           rr_out_data
);

  // resets
  logic mrst_sync_n;
  logic frst_sync_n;

  bie_reset_sync u_mrst_sync (
    .clk(mclk),
    .rst_n_in(mrst_n),
    .test_mode(test_mode),
    .rst_n_out(mrst_sync_n)
  );

  bie_reset_sync u_frst_sync (
    .clk(fclk),
    .rst_n_in(frst_n),
    .test_mode(test_mode),
    .rst_n_out(frst_sync_n)
  );

  // scan chains are stitched after synthesis, so scan_in has no load yet
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic scan_in_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_in_unused = ^scan_in;

  // configuration and status
  logic [SET_WORD_W-1:0] settings;
  logic [STATUS_WORD_W-1:0] status;

  bie_config u_config (
    .fclk(fclk),
    .frst_sync_n(frst_sync_n),
    .mclk(mclk),
    .mrst_sync_n(mrst_sync_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .settings(settings),
    .status(status)
  );

  // through bus
  bie_read_return u_read_return (
    .fclk(fclk),
    .in_valid(rr_in_valid),
    .in_data(rr_in_data),
    .out_valid(rr_out_valid),
    .out_data(rr_out_data)
  );

  logic [7:0] bi_limit;
  logic [7:0] acc_limit;
  logic parity_check;
  logic inject_request;

  assign bi_limit = settings[SET_BI_LIMIT_LSB +: 8];
  assign acc_limit = settings[SET_ACC_SLOTS_LSB +: 8];
  assign parity_check = settings[SET_PARITY_EN_BIT];
  assign inject_request = settings[SET_PARITY_INJECT_BIT];

  // crossbar and filter banks
  lane_req_t lane_req [LANES];
  logic [LANES-1:0] lane_grant;
  bank_result_t lane_result [LANES];
  logic [LANES-1:0] lane_commit;
  logic [BANKS-1:0] bank_load;
  bank_op_t bank_op [BANKS];
  logic [BANKS-1:0] bank_s3_valid;
  logic [SET_W-1:0] bank_s3_set [BANKS];
  logic [BANKS-1:0] bank_s5_update;
  bank_result_t bank_result [BANKS];
  logic [BANKS-1:0] bank_commit;
  logic bank_inject;
  logic sweep_valid;
  logic [SET_W-1:0] sweep_set;
  logic sweep_done;
  logic [BANKS-1:0] parity_error;
  logic [SET_W-1:0] parity_set [BANKS];

  bie_crossbar u_crossbar (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .lane_req(lane_req),
    .lane_grant(lane_grant),
    .lane_result(lane_result),
    .lane_commit(lane_commit),
    .bank_load(bank_load),
    .bank_op(bank_op),
    .bank_s3_valid(bank_s3_valid),
    .bank_s3_set(bank_s3_set),
    .bank_s5_update(bank_s5_update),
    .bank_result(bank_result),
    .bank_commit(bank_commit),
    .bank_inject(bank_inject),
    .inject_request(inject_request),
    .sweep_valid(sweep_valid),
    .sweep_set(sweep_set),
    .sweep_done(sweep_done)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bie_filter_bank u_bank (
      .clk(mclk),
      .rst_n(mrst_sync_n),
      .test_enable(scan_en),
      .sweep_valid(sweep_valid),
      .sweep_set(sweep_set),
      .op_load(bank_load[b]),
      .op_in(bank_op[b]),
      .s3_valid(bank_s3_valid[b]),
      .s3_set(bank_s3_set[b]),
      .parity_check(parity_check),
      .commit(bank_commit[b]),
      .inject(bank_inject),
      .s5_update(bank_s5_update[b]),
      .result(bank_result[b]),
      .parity_error(parity_error[b]),
      .parity_set(parity_set[b])
    );
  end

  // back-invalidate tracker
  logic [GEN_W-1:0] generation;
  logic [5:0] bi_busy;
  logic [ADDR_W-1:0] race_addr;
  logic race_hit;
  logic [IDX_W-1:0] race_idx;
  logic [IDX_W-1:0] host_alloc_pick;
  logic [ADDR_W-1:0] acc_match_addr;
  logic acc_bi_hit;
  logic [IDX_W-1:0] acc_bi_idx;
  logic [ADDR_W-1:0] rwd_match_addr;
  logic rwd_bi_hit;
  logic [IDX_W-1:0] rwd_bi_idx;
  logic [1:0] rwd_bi_kind;
  logic host_may_alloc;
  logic acc_may_alloc;
  logic host_alloc_ok;
  logic acc_alloc_ok;
  logic [IDX_W-1:0] acc_alloc_pick;
  logic host_bi_alloc;
  logic [ADDR_W-1:0] host_bi_alloc_addr;
  logic acc_bi_alloc;
  logic [ADDR_W-1:0] acc_bi_alloc_addr;
  logic [1:0] acc_bi_alloc_kind;
  logic [ACC_TAG_W-1:0] acc_bi_alloc_tag;
  logic [IDX_W-1:0] acc_bi_alloc_slot;
  logic bisnp_valid;
  logic [3:0] bisnp_opcode;
  logic [BITAG_W-1:0] bisnp_bitag;
  logic [ADDR_W-1:0] bisnp_addr;
  logic bisnp_take;
  logic birsp_valid;
  logic [3:0] birsp_opcode;
  logic [BITAG_W-1:0] birsp_bitag;
  logic birsp_stale;
  logic attach_valid;
  logic [IDX_W-1:0] attach_idx;
  logic attach_id_valid;
  logic [IDX_W-1:0] attach_id_idx;
  logic [IDX_W-1:0] attach_wb_id;
  logic buffered_valid;
  logic [IDX_W-1:0] buffered_idx;
  logic [IDX_W-1:0] buffered_slot;
  logic wb_done_valid;
  logic [IDX_W-1:0] wb_done_idx;
  logic awr_done_valid;
  logic [IDX_W-1:0] awr_done_idx;
  logic [1:0] pending_wb_valid;
  logic rwd_pop;
  logic rwd_hold_match;
  logic rwd_hold_all;
  logic [ADDR_W-1:0] pending_wb_addr [2];
  logic fwd_valid;
  logic [IDX_W-1:0] fwd_slot;
  logic [ACC_TAG_W-1:0] fwd_tag;
  logic [ADDR_W-1:0] fwd_addr;
  logic [IDX_W-1:0] fwd_idx;
  logic [IDX_W-1:0] fwd_wb_id;
  logic fwd_ready;
  logic seq_ard_valid;
  logic [ADDR_W-1:0] seq_ard_addr;
  logic [ACC_TAG_W-1:0] seq_ard_tag;
  logic seq_ard_ready;
  logic seq_awr_valid;
  logic [ADDR_W-1:0] seq_awr_addr;
  logic [IDX_W-1:0] seq_awr_slot;
  logic [ACC_TAG_W-1:0] seq_awr_tag;
  logic [IDX_W-1:0] seq_awr_idx;
  logic seq_awr_ready;
  logic bi_end_valid;
  logic [IDX_W-1:0] bi_end_idx;

  bie_bi_tracker #(.BI_DEPTH(BI_DEPTH)) u_bi_tracker (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .bi_limit(bi_limit),
    .generation(generation),
    .busy_count(bi_busy),
    .race_addr(race_addr),
    .race_hit(race_hit),
    .race_idx(race_idx),
    .acc_addr(acc_match_addr),
    .acc_hit(acc_bi_hit),
    .acc_idx(acc_bi_idx),
    .rwd_addr(rwd_match_addr),
    .rwd_hit(rwd_bi_hit),
    .rwd_idx(rwd_bi_idx),
    .rwd_kind(rwd_bi_kind),
    .host_may_alloc(host_may_alloc),
    .acc_may_alloc(acc_may_alloc),
    .host_alloc_ok(host_alloc_ok),
    .host_alloc_idx(host_alloc_pick),
    .acc_alloc_ok(acc_alloc_ok),
    .acc_alloc_idx(acc_alloc_pick),
    .host_alloc(host_bi_alloc),
    .host_alloc_addr(host_bi_alloc_addr),
    .acc_alloc(acc_bi_alloc),
    .acc_alloc_addr(acc_bi_alloc_addr),
    .acc_alloc_kind(acc_bi_alloc_kind),
    .acc_alloc_tag(acc_bi_alloc_tag),
    .acc_alloc_slot(acc_bi_alloc_slot),
    .bisnp_valid(bisnp_valid),
    .bisnp_opcode(bisnp_opcode),
    .bisnp_bitag(bisnp_bitag),
    .bisnp_addr(bisnp_addr),
    .bisnp_take(bisnp_take),
    .birsp_valid(birsp_valid),
    .birsp_opcode(birsp_opcode),
    .birsp_bitag(birsp_bitag),
    .birsp_stale(birsp_stale),
    .attach_valid(attach_valid),
    .attach_idx(attach_idx),
    .attach_id_valid(attach_id_valid),
    .attach_id_idx(attach_id_idx),
    .attach_wb_id(attach_wb_id),
    .buffered_valid(buffered_valid),
    .buffered_idx(buffered_idx),
    .buffered_slot(buffered_slot),
    .wb_done_valid(wb_done_valid),
    .wb_done_idx(wb_done_idx),
    .awr_done_valid(awr_done_valid),
    .awr_done_idx(awr_done_idx),
    .pending_wb_valid(pending_wb_valid),
    .pending_wb_addr(pending_wb_addr),
    .rwd_progress(rwd_pop),
    .hold_match(rwd_hold_match),
    .hold_all(rwd_hold_all),
    .fwd_valid(fwd_valid),
    .fwd_slot(fwd_slot),
    .fwd_tag(fwd_tag),
    .fwd_addr(fwd_addr),
    .fwd_idx(fwd_idx),
    .fwd_wb_id(fwd_wb_id),
    .fwd_ready(fwd_ready),
    .ard_valid(seq_ard_valid),
    .ard_addr(seq_ard_addr),
    .ard_tag(seq_ard_tag),
    .ard_ready(seq_ard_ready),
    .awr_valid(seq_awr_valid),
    .awr_addr(seq_awr_addr),
    .awr_slot(seq_awr_slot),
    .awr_tag(seq_awr_tag),
    .awr_idx(seq_awr_idx),
    .awr_ready(seq_awr_ready),
    .end_req(lane_req[LANE_E]),
    .end_grant(lane_grant[LANE_E]),
    .end_valid(bi_end_valid),
    .end_idx(bi_end_idx)
  );

  assign lane_commit[LANE_E] = 1'b1;
  assign lane_commit[LANE_W] = 1'b1;

  // host tracker
  logic host_entry_ok;
  logic [IDX_W-1:0] host_entry_idx;
  logic [5:0] host_free_count;
  logic host_entry_alloc;
  logic [ADDR_W-1:0] host_entry_addr;
  logic race_valid;
  logic [IDX_W-1:0] race_entry;
  logic race_blocked;
  logic [IDX_W-1:0] race_wait_idx;
  logic late_park;
  logic [IDX_W-1:0] late_park_entry;
  logic late_park_any;
  logic [IDX_W-1:0] late_park_wait_idx;
  logic [22:0] late_park_payload;
  logic early_park;
  logic [IDX_W-1:0] early_park_entry;
  logic [22:0] early_park_payload;
  logic early_park_ready;
  logic replay_valid;
  logic [IDX_W-1:0] replay_entry;
  logic [ADDR_W-1:0] replay_addr;
  logic [22:0] replay_payload;
  logic replay_take;
  logic host_done_valid;
  logic [IDX_W-1:0] host_done_entry;
  logic host_done_mc;
  logic [1:0] ndr_accept;
  logic [IDX_W-1:0] ndr_accept_entry [2];
  logic hrd_accept;
  logic [IDX_W-1:0] hrd_accept_entry;
  logic wr_want;
  logic wr_ok;
  logic [IDX_W-1:0] wr_idx;
  logic wr_alloc;
  logic [ADDR_W-1:0] wr_alloc_addr;
  logic wr_done;
  logic [IDX_W-1:0] wr_done_id;
  logic [IDX_W-1:0] job_entry;
  logic [ADDR_W-1:0] job_addr;
  logic acc_host_hit;
  logic [IDX_W-1:0] acc_host_idx;
  logic [ADDR_W-1:0] conflict_addr;
  logic [HOST_DEPTH-1:0] conflict_mask;
  logic [HOST_DEPTH-1:0] host_active;
  logic [HOST_DEPTH-1:0] host_ending;
  logic [HOST_DEPTH-1:0] host_late_blocked;

  bie_host_tracker #(.HOST_DEPTH(HOST_DEPTH)) u_host_tracker (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .alloc_ok(host_entry_ok),
    .alloc_idx(host_entry_idx),
    .free_count(host_free_count),
    .alloc(host_entry_alloc),
    .alloc_addr(host_entry_addr),
    .race_valid(race_valid),
    .race_entry(race_entry),
    .race_blocked(race_blocked),
    .race_wait_idx(race_wait_idx),
    .late_park(late_park),
    .late_park_entry(late_park_entry),
    .late_park_any(late_park_any),
    .late_park_wait_idx(late_park_wait_idx),
    .late_park_payload(late_park_payload),
    .early_park(early_park),
    .early_park_entry(early_park_entry),
    .early_park_payload(early_park_payload),
    .early_park_ready(early_park_ready),
    .bi_end_valid(bi_end_valid),
    .bi_end_idx(bi_end_idx),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_addr(replay_addr),
    .replay_payload(replay_payload),
    .replay_take(replay_take),
    .done_valid(host_done_valid),
    .done_entry(host_done_entry),
    .done_mc(host_done_mc),
    .late_blocked(host_late_blocked),
    .ndr_accept(ndr_accept),
    .ndr_accept_entry(ndr_accept_entry),
    .hrd_accept(hrd_accept),
    .hrd_accept_entry(hrd_accept_entry),
    .wr_want(wr_want),
    .wr_ok(wr_ok),
    .wr_idx(wr_idx),
    .wr_alloc(wr_alloc),
    .wr_alloc_addr(wr_alloc_addr),
    .wr_done(wr_done),
    .wr_done_id(wr_done_id),
    .job_entry(job_entry),
    .job_addr(job_addr),
    .acc_addr(acc_match_addr),
    .acc_hit(acc_host_hit),
    .acc_idx(acc_host_idx),
    .conflict_addr(conflict_addr),
    .conflict_mask(conflict_mask),
    .active(host_active),
    .ending(host_ending)
  );

  // host port
  logic req_valid;
  logic [3:0] req_opcode;
  logic [2:0] req_snptype;
  logic [HOST_TAG_W-1:0] req_tag;
  logic [ADDR_W-1:0] req_addr;
  logic req_take;
  logic rwd_valid;
  logic [3:0] rwd_opcode;
  logic [1:0] rwd_meta;
  logic [HOST_TAG_W-1:0] rwd_tag;
  logic [ADDR_W-1:0] rwd_addr;
  logic [DATA_W-1:0] rwd_data;
  logic rwd_last;
  logic rwd_next_valid;
  logic [3:0] rwd_next_opcode;
  logic rwd_next_last;
  logic [ADDR_W-1:0] rwd_next_addr;
  logic host_ndr_push;
  logic [4+HOST_TAG_W+IDX_W-1:0] host_ndr_data;
  logic [2:0] host_ndr_count;
  logic other_ndr_push;
  logic [5+HOST_TAG_W+IDX_W-1:0] other_ndr_data;
  logic other_ndr_room;

  bie_host_port u_host_port (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .open(sweep_done),
    .cxl_m2s_req_valid(cxl_m2s_req_valid),
    .cxl_m2s_req_ready(cxl_m2s_req_ready),
    .cxl_m2s_req_opcode(cxl_m2s_req_opcode),
    .cxl_m2s_req_snptype(cxl_m2s_req_snptype),
    .cxl_m2s_req_tag(cxl_m2s_req_tag),
    .cxl_m2s_req_addr(cxl_m2s_req_addr),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_snptype(req_snptype),
    .req_tag(req_tag),
    .req_addr(req_addr),
    .req_take(req_take),
    .free_count(host_free_count),
    .alloc(host_entry_alloc),
    .cxl_m2s_rwd_valid(cxl_m2s_rwd_valid),
    .cxl_m2s_rwd_ready(cxl_m2s_rwd_ready),
    .cxl_m2s_rwd_opcode(cxl_m2s_rwd_opcode),
    .cxl_m2s_rwd_metavalue(cxl_m2s_rwd_metavalue),
    .cxl_m2s_rwd_tag(cxl_m2s_rwd_tag),
    .cxl_m2s_rwd_addr(cxl_m2s_rwd_addr),
    .cxl_m2s_rwd_data(cxl_m2s_rwd_data),
    .cxl_m2s_rwd_last(cxl_m2s_rwd_last),
    .rwd_valid(rwd_valid),
    .rwd_opcode(rwd_opcode),
    .rwd_meta(rwd_meta),
    .rwd_tag(rwd_tag),
    .rwd_addr(rwd_addr),
    .rwd_data(rwd_data),
    .rwd_last(rwd_last),
    .rwd_pop(rwd_pop),
    .rwd_next_valid(rwd_next_valid),
    .rwd_next_opcode(rwd_next_opcode),
    .rwd_next_last(rwd_next_last),
    .rwd_next_addr(rwd_next_addr),
    .cxl_m2s_birsp_valid(cxl_m2s_birsp_valid),
    .cxl_m2s_birsp_ready(cxl_m2s_birsp_ready),
    .cxl_m2s_birsp_opcode(cxl_m2s_birsp_opcode),
    .cxl_m2s_birsp_bitag(cxl_m2s_birsp_bitag),
    .birsp_valid(birsp_valid),
    .birsp_opcode(birsp_opcode),
    .birsp_bitag(birsp_bitag),
    .cxl_s2m_bisnp_valid(cxl_s2m_bisnp_valid),
    .cxl_s2m_bisnp_ready(cxl_s2m_bisnp_ready),
    .cxl_s2m_bisnp_opcode(cxl_s2m_bisnp_opcode),
    .cxl_s2m_bisnp_bitag(cxl_s2m_bisnp_bitag),
    .cxl_s2m_bisnp_addr(cxl_s2m_bisnp_addr),
    .bisnp_valid(bisnp_valid),
    .bisnp_opcode(bisnp_opcode),
    .bisnp_bitag(bisnp_bitag),
    .bisnp_addr(bisnp_addr),
    .bisnp_take(bisnp_take),
    .cxl_s2m_ndr_valid(cxl_s2m_ndr_valid),
    .cxl_s2m_ndr_ready(cxl_s2m_ndr_ready),
    .cxl_s2m_ndr_opcode(cxl_s2m_ndr_opcode),
    .cxl_s2m_ndr_tag(cxl_s2m_ndr_tag),
    .host_ndr_push(host_ndr_push),
    .host_ndr_data(host_ndr_data),
    .host_ndr_count(host_ndr_count),
    .other_ndr_push(other_ndr_push),
    .other_ndr_data(other_ndr_data),
    .other_ndr_room(other_ndr_room),
    .ndr_accept(ndr_accept),
    .ndr_accept_entry(ndr_accept_entry)
  );

  // memory-controller port signals
  logic hrd_push;
  logic [ADDR_W+HOST_TAG_W+IDX_W-1:0] hrd_data;
  logic [2:0] hrd_count;
  logic ard_push;
  logic [ADDR_W+ACC_TAG_W-1:0] ard_data;
  logic [2:0] ard_inflight;
  logic [2:0] ard_count;
  logic awr_push;
  logic [ADDR_W+IDX_W+ACC_TAG_W-1:0] awr_data;
  logic [2:0] awr_inflight;
  logic [3:0] awr_count;

  // host lane
  bie_host_lane #(.HOST_DEPTH(HOST_DEPTH)) u_host_lane (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .req_valid(req_valid),
    .req_opcode(req_opcode),
    .req_snptype(req_snptype),
    .req_tag(req_tag),
    .req_addr(req_addr),
    .req_take(req_take),
    .replay_valid(replay_valid),
    .replay_entry(replay_entry),
    .replay_addr(replay_addr),
    .replay_payload(replay_payload),
    .replay_take(replay_take),
    .alloc_ok(host_entry_ok),
    .alloc_idx(host_entry_idx),
    .alloc(host_entry_alloc),
    .alloc_addr(host_entry_addr),
    .race_valid(race_valid),
    .race_entry(race_entry),
    .race_blocked(race_blocked),
    .race_wait_idx(race_wait_idx),
    .early_park(early_park),
    .early_park_entry(early_park_entry),
    .early_park_payload(early_park_payload),
    .early_park_ready(early_park_ready),
    .late_park(late_park),
    .late_park_entry(late_park_entry),
    .late_park_any(late_park_any),
    .late_park_wait_idx(late_park_wait_idx),
    .late_park_payload(late_park_payload),
    .done_valid(host_done_valid),
    .done_entry(host_done_entry),
    .done_mc(host_done_mc),
    .late_blocked(host_late_blocked),
    .race_addr(race_addr),
    .race_hit(race_hit),
    .race_idx(race_idx),
    .may_alloc(host_may_alloc),
    .bi_alloc_ok(host_alloc_ok),
    .bi_alloc_idx(host_alloc_pick),
    .bi_alloc(host_bi_alloc),
    .bi_alloc_addr(host_bi_alloc_addr),
    .acc_alloc(acc_bi_alloc),
    .acc_alloc_addr(acc_bi_alloc_addr),
    .acc_alloc_idx(acc_alloc_pick),
    .bi_end_valid(bi_end_valid),
    .bi_end_idx(bi_end_idx),
    .lane_req(lane_req[LANE_H]),
    .lane_grant(lane_grant[LANE_H]),
    .lane_result(lane_result[LANE_H]),
    .lane_commit(lane_commit[LANE_H]),
    .hrd_count(hrd_count),
    .hrd_push(hrd_push),
    .hrd_data(hrd_data),
    .ndr_count(host_ndr_count),
    .ndr_push(host_ndr_push),
    .ndr_data(host_ndr_data)
  );

  // RwD lane
  logic rwd_stale;
  logic wb_slot_ok;
  logic [IDX_W-1:0] wb_slot_pick;
  logic wb_slot_alloc;
  logic rwd_buffer_write;
  logic [5:0] rwd_buffer_row;
  logic [DATA_W-1:0] rwd_buffer_data;
  logic rwd_buffer_grant;
  logic direct_ok;
  logic direct_room;
  logic direct_claim;
  logic direct_push;
  logic [ADDR_W-1:0] direct_addr;
  logic [DATA_W-1:0] direct_data;
  logic direct_last;
  line_info_t direct_info;
  logic job_push;
  wb_job_t job_data;
  logic hwr_done;
  logic [IDX_W-1:0] hwr_done_id;

  bie_rwd_lane #(.HOST_DEPTH(HOST_DEPTH)) u_rwd_lane (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .head_valid(rwd_valid),
    .head_opcode(rwd_opcode),
    .head_meta(rwd_meta),
    .head_tag(rwd_tag),
    .head_addr(rwd_addr),
    .head_data(rwd_data),
    .head_last(rwd_last),
    .head_pop(rwd_pop),
    .next_valid(rwd_next_valid),
    .next_opcode(rwd_next_opcode),
    .next_last(rwd_next_last),
    .next_addr(rwd_next_addr),
    .pending_wb_valid(pending_wb_valid),
    .pending_wb_addr(pending_wb_addr),
    .match_addr(rwd_match_addr),
    .hold_match(rwd_hold_match),
    .hold_all(rwd_hold_all),
    .bi_hit(rwd_bi_hit),
    .bi_idx(rwd_bi_idx),
    .bi_kind(rwd_bi_kind),
    .acc_alloc(acc_bi_alloc),
    .acc_alloc_addr(acc_bi_alloc_addr),
    .acc_alloc_kind(acc_bi_alloc_kind),
    .acc_alloc_idx(acc_alloc_pick),
    .attach_valid(attach_valid),
    .attach_idx(attach_idx),
    .attach_id_valid(attach_id_valid),
    .attach_id_idx(attach_id_idx),
    .attach_wb_id(attach_wb_id),
    .buffered_valid(buffered_valid),
    .buffered_idx(buffered_idx),
    .buffered_slot(buffered_slot),
    .stale(rwd_stale),
    .wr_want(wr_want),
    .wr_ok(wr_ok),
    .wr_idx(wr_idx),
    .wr_alloc(wr_alloc),
    .wr_alloc_addr(wr_alloc_addr),
    .wr_done(wr_done),
    .wr_done_id(wr_done_id),
    .conflict_addr(conflict_addr),
    .conflict_mask(conflict_mask),
    .active(host_active),
    .lane_req(lane_req[LANE_W]),
    .lane_grant(lane_grant[LANE_W]),
    .slot_ok(wb_slot_ok),
    .slot_pick(wb_slot_pick),
    .slot_alloc(wb_slot_alloc),
    .buffer_write(rwd_buffer_write),
    .buffer_row(rwd_buffer_row),
    .buffer_data(rwd_buffer_data),
    .buffer_grant(rwd_buffer_grant),
    .direct_ok(direct_ok),
    .direct_room(direct_room),
    .direct_claim(direct_claim),
    .direct_push(direct_push),
    .direct_addr(direct_addr),
    .direct_data(direct_data),
    .direct_last(direct_last),
    .line_info(direct_info),
    .job_push(job_push),
    .job_data(job_data),
    .hwr_done(hwr_done),
    .hwr_done_id(hwr_done_id),
    .ndr_room(other_ndr_room),
    .ndr_push(other_ndr_push),
    .ndr_data(other_ndr_data)
  );

  // accelerator port and lane
  logic acc_lane_space;
  logic acc_lane_push;
  logic [ADDR_W-1:0] acc_lane_addr;
  logic acc_lane_write;
  logic [ACC_TAG_W-1:0] acc_lane_tag;
  logic [IDX_W-1:0] acc_lane_slot;
  logic acc_slot_ok;
  logic [IDX_W-1:0] acc_slot_pick;
  logic acc_slot_alloc;
  logic acc_buffer_write;
  logic [5:0] acc_buffer_row;
  logic [DATA_W-1:0] acc_buffer_data;
  logic acc_buffer_grant;
  logic rsp_room;
  logic rsp_reserve;
  logic rsp_push;
  logic [ACC_TAG_W-1:0] rsp_tag;
  logic rsp_last;
  logic cmp_room;
  logic cmp_push;
  logic [ACC_TAG_W-1:0] cmp_tag;
  logic [DATA_W-1:0] buffer_rdata;

  bie_accel_port u_accel_port (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .open(sweep_done),
    .acc_req_valid(acc_req_valid),
    .acc_req_ready(acc_req_ready),
    .acc_req_opcode(acc_req_opcode),
    .acc_req_tag(acc_req_tag),
    .acc_req_addr(acc_req_addr),
    .acc_req_data(acc_req_data),
    .acc_req_last(acc_req_last),
    .acc_rsp_valid(acc_rsp_valid),
    .acc_rsp_ready(acc_rsp_ready),
    .acc_rsp_opcode(acc_rsp_opcode),
    .acc_rsp_tag(acc_rsp_tag),
    .acc_rsp_data(acc_rsp_data),
    .acc_rsp_last(acc_rsp_last),
    .lane_space(acc_lane_space),
    .lane_push(acc_lane_push),
    .lane_addr(acc_lane_addr),
    .lane_write(acc_lane_write),
    .lane_tag(acc_lane_tag),
    .lane_slot(acc_lane_slot),
    .slot_ok(acc_slot_ok),
    .slot_pick(acc_slot_pick),
    .slot_alloc(acc_slot_alloc),
    .buffer_write(acc_buffer_write),
    .buffer_row(acc_buffer_row),
    .buffer_data(acc_buffer_data),
    .buffer_grant(acc_buffer_grant),
    .rsp_room(rsp_room),
    .rsp_reserve(rsp_reserve),
    .rsp_push(rsp_push),
    .rsp_tag(rsp_tag),
    .rsp_last(rsp_last),
    .rsp_data(buffer_rdata),
    .cmp_room(cmp_room),
    .cmp_push(cmp_push),
    .cmp_tag(cmp_tag)
  );

  bie_accel_lane #(.HOST_DEPTH(HOST_DEPTH)) u_accel_lane (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .push(acc_lane_push),
    .push_addr(acc_lane_addr),
    .push_write(acc_lane_write),
    .push_tag(acc_lane_tag),
    .push_slot(acc_lane_slot),
    .space(acc_lane_space),
    .lane_req(lane_req[LANE_A]),
    .lane_grant(lane_grant[LANE_A]),
    .lane_result(lane_result[LANE_A]),
    .lane_commit(lane_commit[LANE_A]),
    .match_addr(acc_match_addr),
    .bi_hit(acc_bi_hit),
    .bi_idx(acc_bi_idx),
    .bi_alloc_ok(acc_alloc_ok),
    .may_alloc(acc_may_alloc),
    .bi_alloc(acc_bi_alloc),
    .bi_alloc_addr(acc_bi_alloc_addr),
    .bi_alloc_kind(acc_bi_alloc_kind),
    .bi_alloc_tag(acc_bi_alloc_tag),
    .bi_alloc_slot(acc_bi_alloc_slot),
    .bi_end_valid(bi_end_valid),
    .bi_end_idx(bi_end_idx),
    .host_hit(acc_host_hit),
    .host_idx(acc_host_idx),
    .host_ending(host_ending),
    .host_alloc(host_entry_alloc),
    .host_alloc_addr(host_entry_addr),
    .host_alloc_idx(host_entry_idx),
    .wr_alloc(wr_alloc),
    .wr_alloc_addr(wr_alloc_addr),
    .wr_alloc_idx(wr_idx),
    .pending_wb_valid(pending_wb_valid),
    .pending_wb_addr(pending_wb_addr),
    .ard_count(ard_count),
    .ard_inflight(ard_inflight),
    .ard_push(ard_push),
    .ard_data(ard_data),
    .awr_count(awr_count),
    .awr_inflight(awr_inflight),
    .awr_push(awr_push),
    .awr_data(awr_data)
  );

  // line buffer
  logic lb_read_req;
  logic [5:0] lb_read_row;
  logic [1:0] lb_read_dest;
  logic lb_read_grant;
  logic lb_rdata_valid;
  logic [1:0] lb_rdata_dest;
  logic [1:0] slot_free_valid;
  logic [IDX_W-1:0] slot_free_idx [2];
  logic engine_free;
  logic [IDX_W-1:0] engine_free_idx;

  assign slot_free_valid = {1'b0, engine_free};
  assign slot_free_idx[0] = engine_free_idx;
  assign slot_free_idx[1] = '0;

  bie_line_buffer u_line_buffer (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .acc_limit(acc_limit),
    .wb_ok(wb_slot_ok),
    .wb_pick(wb_slot_pick),
    .wb_alloc(wb_slot_alloc),
    .acc_ok(acc_slot_ok),
    .acc_pick(acc_slot_pick),
    .acc_alloc(acc_slot_alloc),
    .free_valid(slot_free_valid),
    .free_slot(slot_free_idx),
    .read_req(lb_read_req),
    .read_row(lb_read_row),
    .read_dest(lb_read_dest),
    .read_grant(lb_read_grant),
    .rwd_req(rwd_buffer_write),
    .rwd_row(rwd_buffer_row),
    .rwd_data(rwd_buffer_data),
    .rwd_grant(rwd_buffer_grant),
    .acc_req(acc_buffer_write),
    .acc_row(acc_buffer_row),
    .acc_data(acc_buffer_data),
    .acc_grant(acc_buffer_grant),
    .rdata_valid(lb_rdata_valid),
    .rdata_dest(lb_rdata_dest),
    .rdata(buffer_rdata)
  );

  // memory-controller port
  bie_mc_port #(.JOB_DEPTH(HOST_DEPTH)) u_mc_port (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .test_enable(scan_en),
    .hrd_push(hrd_push),
    .hrd_data(hrd_data),
    .hrd_count(hrd_count),
    .hrd_accept(hrd_accept),
    .hrd_accept_entry(hrd_accept_entry),
    .ard_push(ard_push),
    .ard_data(ard_data),
    .ard_inflight(ard_inflight),
    .ard_count(ard_count),
    .awr_push(awr_push),
    .awr_data(awr_data),
    .awr_inflight(awr_inflight),
    .awr_count(awr_count),
    .seq_ard_valid(seq_ard_valid),
    .seq_ard_addr(seq_ard_addr),
    .seq_ard_tag(seq_ard_tag),
    .seq_ard_ready(seq_ard_ready),
    .seq_awr_valid(seq_awr_valid),
    .seq_awr_addr(seq_awr_addr),
    .seq_awr_slot(seq_awr_slot),
    .seq_awr_tag(seq_awr_tag),
    .seq_awr_idx(seq_awr_idx),
    .seq_awr_ready(seq_awr_ready),
    .fwd_valid(fwd_valid),
    .fwd_slot(fwd_slot),
    .fwd_tag(fwd_tag),
    .fwd_addr(fwd_addr),
    .fwd_idx(fwd_idx),
    .fwd_wb_id(fwd_wb_id),
    .fwd_ready(fwd_ready),
    .direct_ok(direct_ok),
    .direct_room(direct_room),
    .direct_claim(direct_claim),
    .direct_push(direct_push),
    .direct_addr(direct_addr),
    .direct_data(direct_data),
    .direct_last(direct_last),
    .direct_info(direct_info),
    .job_push(job_push),
    .job_data(job_data),
    .job_entry(job_entry),
    .job_addr(job_addr),
    .hwr_done(hwr_done),
    .hwr_done_id(hwr_done_id),
    .wb_done_valid(wb_done_valid),
    .wb_done_idx(wb_done_idx),
    .awr_done_valid(awr_done_valid),
    .awr_done_idx(awr_done_idx),
    .read_req(lb_read_req),
    .read_row(lb_read_row),
    .read_dest(lb_read_dest),
    .read_grant(lb_read_grant),
    .rdata_valid(lb_rdata_valid),
    .rdata_dest(lb_rdata_dest),
    .rdata(buffer_rdata),
    .slot_free(engine_free),
    .slot_free_idx(engine_free_idx),
    .rsp_room(rsp_room),
    .rsp_reserve(rsp_reserve),
    .rsp_push(rsp_push),
    .rsp_tag(rsp_tag),
    .rsp_last(rsp_last),
    .cmp_room(cmp_room),
    .cmp_push(cmp_push),
    .cmp_tag(cmp_tag),
    .mc_hrd_valid(mc_hrd_valid),
    .mc_hrd_ready(mc_hrd_ready),
    .mc_hrd_addr(mc_hrd_addr),
    .mc_hrd_tag(mc_hrd_tag),
    .mc_hwr_valid(mc_hwr_valid),
    .mc_hwr_ready(mc_hwr_ready),
    .mc_hwr_addr(mc_hwr_addr),
    .mc_hwr_data(mc_hwr_data),
    .mc_hwr_last(mc_hwr_last),
    .mc_ard_valid(mc_ard_valid),
    .mc_ard_ready(mc_ard_ready),
    .mc_ard_addr(mc_ard_addr),
    .mc_ard_tag(mc_ard_tag),
    .mc_awr_valid(mc_awr_valid),
    .mc_awr_ready(mc_awr_ready),
    .mc_awr_addr(mc_awr_addr),
    .mc_awr_data(mc_awr_data),
    .mc_awr_last(mc_awr_last)
  );

  // status towards the AHB registers
  bie_status u_status (
    .clk(mclk),
    .rst_n(mrst_sync_n),
    .rsp_stale(birsp_stale),
    .conflict_stale(rwd_stale),
    .parity_error(parity_error),
    .parity_set(parity_set),
    .sweep_done(sweep_done),
    .generation(generation),
    .bi_busy(bi_busy),
    .status(status)
  );

endmodule
