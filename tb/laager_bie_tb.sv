// Laager-BIE top-level testbench

`timescale 1ns/1ps

module laager_bie_tb #(
  // back-invalidate and host-tracker entries of the design
  parameter int BI_DEPTH = 32,
  parameter int HOST_DEPTH = 24
);

  import bie_tb_pkg::*;

  // ports of the design
  logic                    mclk;
  logic                    fclk;
  logic                    mrst_n;
  logic                    frst_n;
  logic                    scan_en;
  logic                    test_mode;
  logic [SCAN_CHAINS-1:0]  scan_in;
  logic [SCAN_CHAINS-1:0]  scan_out;
  logic                    cxl_m2s_req_valid;
  logic                    cxl_m2s_req_ready;
  logic [3:0]              cxl_m2s_req_opcode;
  logic [2:0]              cxl_m2s_req_snptype;
  logic [HOST_TAG_W-1:0]   cxl_m2s_req_tag;
  logic [ADDR_W-1:0]       cxl_m2s_req_addr;
  logic                    cxl_m2s_rwd_valid;
  logic                    cxl_m2s_rwd_ready;
  logic [3:0]              cxl_m2s_rwd_opcode;
  logic [1:0]              cxl_m2s_rwd_metavalue;
  logic [HOST_TAG_W-1:0]   cxl_m2s_rwd_tag;
  logic [ADDR_W-1:0]       cxl_m2s_rwd_addr;
  logic [DATA_W-1:0]       cxl_m2s_rwd_data;
  logic                    cxl_m2s_rwd_last;
  logic                    cxl_m2s_birsp_valid;
  logic                    cxl_m2s_birsp_ready;
  logic [3:0]              cxl_m2s_birsp_opcode;
  logic [BITAG_W-1:0]      cxl_m2s_birsp_bitag;
  logic                    cxl_s2m_bisnp_valid;
  logic                    cxl_s2m_bisnp_ready;
  logic [3:0]              cxl_s2m_bisnp_opcode;
  logic [BITAG_W-1:0]      cxl_s2m_bisnp_bitag;
  logic [ADDR_W-1:0]       cxl_s2m_bisnp_addr;
  logic [1:0]              cxl_s2m_ndr_valid;
  logic                    cxl_s2m_ndr_ready;
  logic [7:0]              cxl_s2m_ndr_opcode;
  logic [2*HOST_TAG_W-1:0] cxl_s2m_ndr_tag;
  logic                    mc_hrd_valid;
  logic                    mc_hrd_ready;
  logic [ADDR_W-1:0]       mc_hrd_addr;
  logic [HOST_TAG_W-1:0]   mc_hrd_tag;
  logic                    mc_hwr_valid;
  logic                    mc_hwr_ready;
  logic [ADDR_W-1:0]       mc_hwr_addr;
  logic [DATA_W-1:0]       mc_hwr_data;
  logic                    mc_hwr_last;
  logic                    mc_ard_valid;
  logic                    mc_ard_ready;
  logic [ADDR_W-1:0]       mc_ard_addr;
  logic [ACC_TAG_W-1:0]    mc_ard_tag;
  logic                    mc_awr_valid;
  logic                    mc_awr_ready;
  logic [ADDR_W-1:0]       mc_awr_addr;
  logic [DATA_W-1:0]       mc_awr_data;
  logic                    mc_awr_last;
  logic                    acc_req_valid;
  logic                    acc_req_ready;
  logic [1:0]              acc_req_opcode;
  logic [ACC_TAG_W-1:0]    acc_req_tag;
  logic [ADDR_W-1:0]       acc_req_addr;
  logic [DATA_W-1:0]       acc_req_data;
  logic                    acc_req_last;
  logic                    acc_rsp_valid;
  logic                    acc_rsp_ready;
  logic [1:0]              acc_rsp_opcode;
  logic [ACC_TAG_W-1:0]    acc_rsp_tag;
  logic [DATA_W-1:0]       acc_rsp_data;
  logic                    acc_rsp_last;
  logic                    ahb_hsel;
  logic [31:0]             ahb_haddr;
  logic [1:0]              ahb_htrans;
  logic                    ahb_hwrite;
  logic [2:0]              ahb_hsize;
  logic [31:0]             ahb_hwdata;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic                    ahb_hresp;
  logic [31:0]             ahb_hrdata;
  logic                    rr_in_valid;
  logic [RR_W-1:0]         rr_in_data;
  logic                    rr_out_valid;
  logic [RR_W-1:0]         rr_out_data;

  laager_bie dut (.*);

  // single-slave bus
  assign ahb_hready = ahb_hreadyout;

  // ---------------------------------------------------------------------------
  // Clocks

  real mclk_period;
  real fclk_period;
  real fclk_phase;

  initial begin
    mclk = 1'b0;
    fclk = 1'b0;
    mclk_period = 1.25;
    fclk_period = 2.0;
    fclk_phase = 0.37;
    if (!$value$plusargs("period_ns=%f", mclk_period)) mclk_period = 1.25;
    fork
      forever #(mclk_period / 2.0) mclk = ~mclk;
      begin
        #(fclk_phase);
        forever #(fclk_period / 2.0) fclk = ~fclk;
      end
    join_none
  end

  // ---------------------------------------------------------------------------
  // Reset tracking

  // The internal reset of a domain follows its pin by three edges. Outputs are
  // judged only after the pin has been low for five edges since power-up.
  int m_low_edges;
  int m_high_edges;
  bit m_judge;
  bit m_pin_fell;
  int m_resets;
  bit m_ready_seen[4];
  bit keep_snoops_on_reset;
  int f_low_edges;
  int f_high_edges;
  bit f_judge;

  // traffic counters
  longint host_req_count;
  longint acc_req_count;
  longint dirty_count;
  longint ndr_messages;
  longint hrd_first_valid[int];
  longint max_bi_live;

  // reads and writes of one watched line at the memory controller
  bit order_watch;
  line_t order_line;
  longint order_ard_at[int];
  int unsigned order_ard_value[int];
  longint order_awr_offered;

  // accelerator reads whose line a later write offered on mc_awr first
  longint overtaken_at[int];
  int overtaken_by[int];

  // drivers
  int req_cur;
  int rwd_cur;
  int rwd_beat;
  bit rwd_cur_urgent;
  int rwd_gap_pct;
  bit birsp_busy;
  birsp_t birsp_cur;
  int acc_cur;
  int acc_beat;
  int acc_gap_pct;
  int host_ready_pct;
  int acc_rsp_ready_pct;
  bit force_ndr_low;
  bit rwd_hold_beat1;
  bit birsp_hold;

  // output channel history for the valid/ready rules
  logic        prev_bisnp_valid;
  logic        prev_bisnp_ready;
  logic [55:0] prev_bisnp_payload;
  logic [1:0]  prev_ndr_valid;
  logic        prev_ndr_ready;
  logic [39:0] prev_ndr_payload;
  logic [3:0]  prev_mc_valid;
  logic [3:0]  prev_mc_ready;
  logic [296:0] prev_mc_payload[4];
  logic        prev_rsp_valid;
  logic        prev_rsp_ready;
  logic [266:0] prev_rsp_payload;
  int          rsp_open_tag;

  function automatic logic [296:0] mc_payload(int channel);
    case (channel)
      CH_HRD: return {241'd0, mc_hrd_addr, mc_hrd_tag};
      CH_HWR: return {mc_hwr_addr, mc_hwr_data, mc_hwr_last};
      CH_ARD: return {249'd0, mc_ard_addr, mc_ard_tag};
      default: return {mc_awr_addr, mc_awr_data, mc_awr_last};
    endcase
  endfunction

  function automatic logic [39:0] ndr_payload();
    logic [39:0] payload;
    payload = {cxl_s2m_ndr_opcode, cxl_s2m_ndr_tag};
    if (!cxl_s2m_ndr_valid[1]) begin
      payload[39:36] = 4'd0;
      payload[31:16] = 16'd0;
    end
    return payload;
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks on mclk

  task automatic check_mclk_outputs();
    logic [3:0] mc_valid;
    logic [3:0] mc_ready;
    line_t mc_addr[4];
    mc_valid = {mc_awr_valid, mc_ard_valid, mc_hwr_valid, mc_hrd_valid};
    mc_ready = {mc_awr_ready, mc_ard_ready, mc_hwr_ready, mc_hrd_ready};
    mc_addr[CH_HRD] = mc_hrd_addr;
    mc_addr[CH_HWR] = mc_hwr_addr;
    mc_addr[CH_ARD] = mc_ard_addr;
    mc_addr[CH_AWR] = mc_awr_addr;

    // known control outputs
    if ($isunknown({cxl_m2s_req_ready, cxl_m2s_rwd_ready, cxl_m2s_birsp_ready, acc_req_ready, cxl_s2m_bisnp_valid,
                    cxl_s2m_ndr_valid, mc_valid, acc_rsp_valid}))
      model.fail("unknown value on an mclk control output");

    // quiet in reset and during the sweep
    if (m_low_edges >= 5 || (mrst_n && m_high_edges <= 256)) begin
      if ({cxl_m2s_req_ready, cxl_m2s_rwd_ready, cxl_m2s_birsp_ready, acc_req_ready} != 4'd0)
        model.fail($sformatf("mclk ready high %0s", (m_low_edges >= 5) ? "in reset" : "before the filter sweep can have ended"));
      if ({cxl_s2m_bisnp_valid, cxl_s2m_ndr_valid, mc_valid, acc_rsp_valid} != 0)
        model.fail($sformatf("mclk valid high %0s", (m_low_edges >= 5) ? "in reset" : "during the filter sweep"));
    end

    // ready within 264 cycles of the pin rising
    if (mrst_n) begin
      if (cxl_m2s_req_ready) m_ready_seen[0] = 1;
      if (cxl_m2s_rwd_ready) m_ready_seen[1] = 1;
      if (cxl_m2s_birsp_ready) m_ready_seen[2] = 1;
      if (acc_req_ready) m_ready_seen[3] = 1;
      if (m_high_edges == 265 && m_ready_seen.sum() != 4)
        model.fail($sformatf("mclk readies %b not all high 264 cycles after mrst_n rose",
                       {m_ready_seen[3], m_ready_seen[2], m_ready_seen[1], m_ready_seen[0]}));
    end

    if (cxl_s2m_ndr_valid == 2'b10) model.fail("NDR slot 1 valid without slot 0");

    // held valid and stable payload until the transfer
    if (mrst_n && m_low_edges == 0) begin
      if (prev_bisnp_valid && !prev_bisnp_ready &&
          (!cxl_s2m_bisnp_valid || prev_bisnp_payload != {cxl_s2m_bisnp_opcode, cxl_s2m_bisnp_bitag, cxl_s2m_bisnp_addr}))
        model.fail("BISnp withdrawn or changed before it was accepted");
      if (prev_ndr_valid != 0 && !prev_ndr_ready && (cxl_s2m_ndr_valid != prev_ndr_valid || prev_ndr_payload != ndr_payload()))
        model.fail("NDR withdrawn or changed before it was accepted");
      for (int ch = 0; ch < 4; ch++)
        if (prev_mc_valid[ch] && !prev_mc_ready[ch] && (!mc_valid[ch] || prev_mc_payload[ch] != mc_payload(ch)))
          model.fail($sformatf("memory-controller channel %0d withdrawn or changed before it was accepted", ch));
      if (prev_rsp_valid && !prev_rsp_ready &&
          (!acc_rsp_valid || prev_rsp_payload != {acc_rsp_opcode, acc_rsp_tag, acc_rsp_data, acc_rsp_last}))
        model.fail("acc_rsp withdrawn or changed before it was accepted");
    end

    // one line on one channel at a time
    for (int a = 0; a < 4; a++) begin
      for (int b = a + 1; b < 4; b++)
        if (mc_valid[a] && mc_valid[b] && mc_addr[a] == mc_addr[b])
          model.fail($sformatf("line %h offered on memory-controller channels %0d and %0d in one cycle", mc_addr[a], a, b));
      if (mc_valid[a] && a != CH_HWR && model.hwr_open && mc_addr[a] == model.hwr_open_line)
        model.fail($sformatf("line %h offered on channel %0d between the beats of its mc_hwr write", mc_addr[a], a));
      if (mc_valid[a] && a != CH_AWR && model.awr_open && mc_addr[a] == model.awr_open_line)
        model.fail($sformatf("line %h offered on channel %0d between the beats of its mc_awr write", mc_addr[a], a));
    end

    prev_bisnp_valid = cxl_s2m_bisnp_valid;
    prev_bisnp_ready = cxl_s2m_bisnp_ready;
    prev_bisnp_payload = {cxl_s2m_bisnp_opcode, cxl_s2m_bisnp_bitag, cxl_s2m_bisnp_addr};
    prev_ndr_valid = cxl_s2m_ndr_valid;
    prev_ndr_ready = cxl_s2m_ndr_ready;
    prev_ndr_payload = ndr_payload();
    prev_mc_valid = mc_valid;
    prev_mc_ready = mc_ready;
    for (int ch = 0; ch < 4; ch++) prev_mc_payload[ch] = mc_payload(ch);
    prev_rsp_valid = acc_rsp_valid;
    prev_rsp_ready = acc_rsp_ready;
    prev_rsp_payload = {acc_rsp_opcode, acc_rsp_tag, acc_rsp_data, acc_rsp_last};
  endtask

  // ---------------------------------------------------------------------------
  // Accelerator write against earlier reads of its line

  // Mark every read of the line that was accepted on acc_req before the write offered
  // on mc_awr and has not gone to the memory controller yet.
  function automatic void mark_overtaken_reads();
    int unsigned stamp;
    int write_tag;
    write_tag = -1;
    if (!decode_beat(mc_awr_addr, mc_awr_data, 0, stamp)) return;
    foreach (model.atxn[tag])
      if (model.atxn[tag].opcode == ACC_WRITE && model.atxn[tag].line == mc_awr_addr &&
          model.atxn[tag].stamp == stamp && model.atxn[tag].accepted >= 0 && model.atxn[tag].mc_done < 0)
        write_tag = tag;
    if (write_tag < 0) return;
    foreach (model.atxn[tag])
      if (model.atxn[tag].opcode == ACC_READ && model.atxn[tag].line == mc_awr_addr &&
          model.atxn[tag].accepted >= 0 && model.atxn[tag].accepted < model.atxn[write_tag].accepted &&
          model.atxn[tag].rsp_beats == 0 && !overtaken_at.exists(tag)) begin
        overtaken_at[tag] = model.cycle;
        overtaken_by[tag] = write_tag;
      end
  endfunction

  // A marked read is judged when it reaches mc_ard. A read that is answered with
  // forwarded data never goes there, and the bench cannot tell the two apart earlier.
  task automatic check_write_after_read();
    int tag;
    if (mc_awr_valid && !mc_awr_last) mark_overtaken_reads();
    tag = int'(mc_ard_tag);
    if (mc_ard_valid && mc_ard_ready && overtaken_at.exists(tag)) begin
      model.fail($sformatf("mc_awr offered line %h (write tag %h) at cycle %0d, before the earlier read tag %h was accepted on mc_ard",
                           mc_ard_addr, overtaken_by[tag], overtaken_at[tag], tag));
      overtaken_at.delete(tag);
      overtaken_by.delete(tag);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Finish of accelerator entries and requests waiting for one

  // An accelerator request that took a back-invalidate entry, or waits on one of its
  // line, must be offered on mc_ard or mc_awr, or get its forwarded line on acc_rsp,
  // within this many cycles of the entry's BIRsp. Cycles in which an output channel
  // is held by its ready do not count, because a held channel holds every finish.
  localparam int FINISH_BOUND_CYCLES = 14 + 15 * (BI_DEPTH - 1);

  // A read at the head of the accelerator lane that needs an entry takes one within
  // this many cycles once fewer than bi_limit entries are live.
  localparam int WAKE_BOUND_CYCLES = 32;

  int finish_owner[int];
  int finish_snoop[int];
  int finish_age[int];
  longint acc_offered_at[int];
  int finish_worst;
  longint last_birsp_at;
  int wake_age;
  int wake_tag;
  logic [31:0] settings_seen;
  real settings_seen_ns;

  function automatic bit acc_offered(int tag);
    return acc_offered_at.exists(tag) && model.atxn.exists(tag) && acc_offered_at[tag] >= model.atxn[tag].accepted;
  endfunction

  function automatic int write_tag_of(line_t line, beat_t data);
    int unsigned stamp;
    if (!decode_beat(line, data, 0, stamp)) return -1;
    foreach (model.atxn[tag])
      if (model.atxn[tag].opcode == ACC_WRITE && model.atxn[tag].line == line && model.atxn[tag].stamp == stamp &&
          model.atxn[tag].accepted >= 0 && model.atxn[tag].mc_done < 0)
        return tag;
    return -1;
  endfunction

  function automatic void acc_served(int tag);
    if (tag < 0) return;
    if (!acc_offered(tag)) acc_offered_at[tag] = model.cycle;
    if (finish_age.exists(tag) && finish_age[tag] > finish_worst) finish_worst = finish_age[tag];
    if (finish_snoop.exists(tag)) finish_owner.delete(finish_snoop[tag]);
    finish_snoop.delete(tag);
    finish_age.delete(tag);
  endfunction

  function automatic void clear_finish();
    finish_owner.delete();
    finish_snoop.delete();
    finish_age.delete();
    acc_offered_at.delete();
    wake_age = 0;
  endfunction

  function automatic int bi_limit_now();
    int limit;
    limit = int'(settings_seen[7:0]);
    return (limit == 0 || limit > BI_DEPTH) ? BI_DEPTH : limit;
  endfunction

  // The oldest request of a line, accepted before its BISnp and not yet offered, is
  // the one that the entry serves or releases.
  task automatic check_finish();
    int owner;
    int bitag;
    int head;
    bit stalled;
    hline_t entry;

    // requests offered to the memory controller or answered with a forward
    if (mc_ard_valid) acc_served(int'(mc_ard_tag));
    if (acc_rsp_valid && acc_rsp_opcode == ACC_RSP_DATA) acc_served(int'(acc_rsp_tag));
    if (mc_awr_valid && !mc_awr_last) acc_served(write_tag_of(mc_awr_addr, mc_awr_data));

    // bind each BISnp to its request
    if (cxl_s2m_bisnp_valid && cxl_s2m_bisnp_ready) begin
      owner = -1;
      foreach (model.atxn[tag])
        if (model.atxn[tag].line == cxl_s2m_bisnp_addr && model.atxn[tag].accepted >= 0 && model.atxn[tag].mc_done < 0 &&
            model.atxn[tag].rsp_beats == 0 && !acc_offered(tag) &&
            (owner < 0 || model.atxn[tag].accepted < model.atxn[owner].accepted))
          owner = tag;
      if (owner >= 0) begin
        if (finish_snoop.exists(owner)) finish_owner.delete(finish_snoop[owner]);
        finish_age.delete(owner);
        finish_owner[int'(cxl_s2m_bisnp_bitag)] = owner;
        finish_snoop[owner] = int'(cxl_s2m_bisnp_bitag);
      end
    end

    // start the count at the BIRsp
    if (cxl_m2s_birsp_valid && cxl_m2s_birsp_ready) begin
      last_birsp_at = model.cycle;
      bitag = int'(cxl_m2s_birsp_bitag);
      if (finish_owner.exists(bitag)) begin
        finish_age[finish_owner[bitag]] = 0;
        finish_owner.delete(bitag);
      end
    end

    stalled = (mc_hrd_valid && !mc_hrd_ready) || (mc_hwr_valid && !mc_hwr_ready) || (mc_ard_valid && !mc_ard_ready) ||
              (mc_awr_valid && !mc_awr_ready) || (acc_rsp_valid && !acc_rsp_ready) ||
              (cxl_s2m_ndr_valid[0] && !cxl_s2m_ndr_ready);

    // count cycles from the BIRsp, except while the host still sends a writeback of the line
    if (!stalled) begin
      int late[$];
      foreach (finish_age[tag]) begin
        if (!model.atxn.exists(tag)) begin
          late.push_back(tag);
          continue;
        end
        entry = model.hline(model.atxn[tag].line);
        if (entry.wr_tag >= 0 && model.htxn.exists(entry.wr_tag) && model.htxn[entry.wr_tag].accepted < 0) continue;
        finish_age[tag]++;
        if (finish_age[tag] > FINISH_BOUND_CYCLES) begin
          model.fail($sformatf("accelerator %0s tag %h of line %h not offered to the memory controller %0d cycles after its BIRsp",
                               (model.atxn[tag].opcode == ACC_WRITE) ? "write" : "read", tag, model.atxn[tag].line,
                               FINISH_BOUND_CYCLES));
          late.push_back(tag);
        end
      end
      foreach (late[i]) begin
        if (finish_snoop.exists(late[i])) finish_owner.delete(finish_snoop[late[i]]);
        finish_snoop.delete(late[i]);
        finish_age.delete(late[i]);
      end
    end

    // The oldest read not yet offered and bound to no entry heads the accelerator lane.
    // Once no BIRsp has come for the finish bound, every live entry waits for its BIRsp,
    // so the BISnps not yet answered are the live entries.
    head = -1;
    foreach (model.atxn[tag])
      if (model.atxn[tag].accepted >= 0 && model.atxn[tag].mc_done < 0 && model.atxn[tag].rsp_beats == 0 &&
          !acc_offered(tag) && !finish_snoop.exists(tag) &&
          (head < 0 || model.atxn[tag].accepted < model.atxn[head].accepted))
        head = tag;
    if (head >= 0) entry = model.hline(model.atxn[head].line);
    if (head >= 0 && head == wake_tag && model.atxn[head].opcode == ACC_READ && (entry.state == H_E || entry.state == H_M) &&
        entry.req_tag < 0 && entry.wr_tag < 0 && entry.snoops == 0 && model.snoops.size() < bi_limit_now() &&
        model.cycle - last_birsp_at > FINISH_BOUND_CYCLES && $realtime - settings_seen_ns > 40.0 &&
        !cxl_s2m_bisnp_valid && !stalled) begin
      wake_age++;
      if (wake_age == WAKE_BOUND_CYCLES)
        model.fail($sformatf("accelerator read tag %h of line %h waits for a back-invalidate entry with %0d of %0d live",
                             head, model.atxn[head].line, model.snoops.size(), bi_limit_now()));
    end else if (head != wake_tag || model.snoops.size() >= bi_limit_now()) begin
      wake_age = 0;
    end
    wake_tag = head;
  endtask

  // ---------------------------------------------------------------------------
  // Host writebacks and back-invalidate entries at the ports

  typedef struct {
    logic [BITAG_W-1:0] bitag;
    longint birsp_at;
    int wb_tag;
    int last_wb_tag;
    int write_tag;
    int unsigned write_stamp;
    bit host_request;
  } entry_watch_t;

  localparam int RWD_WAIT_LIMIT = 32;
  localparam int LINE_SLOTS = 32;
  localparam int ACC_SLOTS = 30;

  // last host activity on each line since the last mclk reset
  longint host_touch[line_t];

  // accelerator requests accepted behind a host writeback of their line
  int behind_writeback[int];

  // accelerator reads accepted while the host held their line exclusive
  longint exclusive_read_at[int];

  // latest back-invalidate of each line, as the host sees it
  entry_watch_t entry_watch[line_t];
  line_t watch_line[int];

  int rwd_free_wait;

  function automatic void touch_line(line_t line);
    host_touch[line] = model.cycle;
  endfunction

  function automatic bit touched_before(line_t line, longint when);
    return host_touch.exists(line) && host_touch[line] < when;
  endfunction

  function automatic bit writeback_open(int tag);
    htxn_t txn;
    return model.host_txn(tag, txn) && txn.kind == T_MEMWR && txn.mc_done < 0;
  endfunction

  // A MemWr offered on RwD must be taken while a host-tracker entry and a line-buffer
  // slot are free. Slot use is counted high: every open writeback, every accelerator
  // write up to the accelerator limit, and every accelerator read that could still
  // take a forwarded line.
  function automatic void check_rwd_wait();
    int host_used;
    int slots_used;
    int writes;
    bit conflict_open;
    if (!(cxl_m2s_rwd_valid && !cxl_m2s_rwd_ready && mrst_n && m_high_edges > 300)) begin
      rwd_free_wait = 0;
      return;
    end
    host_used = 0;
    slots_used = 0;
    writes = 0;
    conflict_open = 0;
    foreach (model.htxn[tag]) begin
      if (model.htxn[tag].kind == T_REQ && model.htxn[tag].accepted >= 0) host_used++;
      if (model.htxn[tag].kind == T_MEMWR && model.htxn[tag].beat0_at >= 0) begin
        host_used++;
        slots_used++;
      end
      if (model.htxn[tag].kind == T_BICONF && model.htxn[tag].accepted >= 0) conflict_open = 1;
    end
    foreach (model.atxn[tag]) begin
      if (model.atxn[tag].accepted < 0) continue;
      if (model.atxn[tag].opcode == ACC_WRITE && model.atxn[tag].mc_done < 0) writes++;
      if (model.atxn[tag].opcode == ACC_READ) slots_used++;
    end
    slots_used += (writes < ACC_SLOTS) ? writes : ACC_SLOTS;
    if (conflict_open || host_used >= HOST_DEPTH || slots_used >= LINE_SLOTS) begin
      rwd_free_wait = 0;
      return;
    end
    rwd_free_wait++;
    if (rwd_free_wait == RWD_WAIT_LIMIT)
      model.fail($sformatf("RwD held %0s of line %h for %0d cycles with %0d of %0d host-tracker entries and at most %0d of %0d line-buffer slots in use",
                           (cxl_m2s_rwd_opcode == RWD_MEMWR) ? "a MemWr" : "a BIConflict", cxl_m2s_rwd_addr,
                           RWD_WAIT_LIMIT, host_used, HOST_DEPTH, slots_used, LINE_SLOTS));
  endfunction

  // An accelerator request accepted after beat 0 of a host writeback of its line
  // waits for that writeback's host-tracker entry, so it reaches the memory controller
  // only after mc_hwr took beat 1 of the writeback.
  function automatic void check_behind_writeback();
    int unsigned stamp;
    int tag;
    int write_tag;
    if (mc_ard_valid && behind_writeback.exists(int'(mc_ard_tag))) begin
      tag = int'(mc_ard_tag);
      if (writeback_open(behind_writeback[tag]))
        model.fail($sformatf("accelerator read tag %h of line %h offered on mc_ard before mc_hwr took beat 1 of the earlier host writeback tag %h",
                             tag, mc_ard_addr, behind_writeback[tag]));
      behind_writeback.delete(tag);
    end
    if (mc_awr_valid && !mc_awr_last && decode_beat(mc_awr_addr, mc_awr_data, 0, stamp)) begin
      write_tag = -1;
      foreach (model.atxn[t])
        if (model.atxn[t].opcode == ACC_WRITE && model.atxn[t].line == mc_awr_addr && model.atxn[t].stamp == stamp &&
            model.atxn[t].mc_done < 0)
          write_tag = t;
      if (write_tag >= 0 && behind_writeback.exists(write_tag)) begin
        if (writeback_open(behind_writeback[write_tag]))
          model.fail($sformatf("accelerator write tag %h of line %h offered on mc_awr before mc_hwr took beat 1 of the earlier host writeback tag %h",
                               write_tag, mc_awr_addr, behind_writeback[write_tag]));
        behind_writeback.delete(write_tag);
      end
    end
  endfunction

  // Such a read also finds the line in I or S once the writeback has ended, so a
  // BISnpData of its line while it is the oldest accelerator request there and the
  // writeback is still open means that it was looked up too early.
  function automatic void check_snoop_behind_writeback(line_t line, logic [3:0] opcode);
    longint oldest;
    int tag;
    if (opcode != BISNP_DATA) return;
    oldest = NEVER;
    tag = -1;
    foreach (model.atxn[t])
      if (model.atxn[t].line == line && model.atxn[t].accepted >= 0 && model.atxn[t].accepted < oldest) begin
        oldest = model.atxn[t].accepted;
        tag = t;
      end
    if (tag >= 0 && model.atxn[tag].opcode == ACC_READ && behind_writeback.exists(tag) &&
        writeback_open(behind_writeback[tag]))
      model.fail($sformatf("BISnpData to line %h for the accelerator read tag %h, which came after beat 0 of the open host writeback tag %h",
                           line, tag, behind_writeback[tag]));
  endfunction

  // The filter holds every line that the host holds. A read accepted while the host
  // held its line exclusive, with nothing else on the line since, must snoop it.
  function automatic void check_exclusive_read();
    int tag;
    hline_t entry;
    tag = int'(mc_ard_tag);
    if (!(mc_ard_valid && exclusive_read_at.exists(tag))) return;
    entry = model.hline(mc_ard_addr);
    if (touched_before(mc_ard_addr, exclusive_read_at[tag]) && (entry.state == H_E || entry.state == H_M))
      model.fail($sformatf("accelerator read tag %h of line %h offered on mc_ard without a BISnp while the host holds the line exclusive since cycle %0d",
                           tag, mc_ard_addr, host_touch[mc_ard_addr]));
    exclusive_read_at.delete(tag);
  endfunction

  // One line never has two back-invalidate entries. An entry is known to be live
  // until its BIRsp, until mc_hwr takes beat 1 of a MemWr that the host sent between
  // the BISnp and the BIRsp, and, for the entry of an accelerator write, until
  // mc_awr takes beat 1 of that write. The write is the oldest accelerator request to
  // the line at the BISnp. A host request to the line lets the write take a second
  // entry after the first has ended, so it ends the last rule.
  function automatic void check_second_entry(line_t line, logic [BITAG_W-1:0] bitag, logic [3:0] opcode);
    entry_watch_t watch;
    entry_watch_t fresh;
    atxn_t write;
    htxn_t writeback;
    longint oldest;
    if (entry_watch.exists(line)) begin
      watch = entry_watch[line];
      if (watch.birsp_at != NEVER && watch.wb_tag >= 0 && model.host_txn(watch.wb_tag, writeback) &&
          writeback.mc_done < 0)
        model.fail($sformatf("BISnp BITag %h to line %h while the entry of BITag %h waits for mc_hwr to take its writeback tag %h",
                             bitag, line, watch.bitag, watch.wb_tag));
      if (watch.birsp_at != NEVER && watch.write_tag >= 0 && !watch.host_request &&
          model.acc_txn(watch.write_tag, write) && write.stamp == watch.write_stamp && write.mc_done < 0)
        model.fail($sformatf("BISnp BITag %h to line %h while the entry of BITag %h waits for mc_awr to take the write tag %h",
                             bitag, line, watch.bitag, watch.write_tag));
    end

    // start the watch of this entry
    fresh.bitag = bitag;
    fresh.birsp_at = NEVER;
    fresh.wb_tag = -1;
    fresh.last_wb_tag = -1;
    fresh.write_tag = -1;
    fresh.write_stamp = 0;
    fresh.host_request = 0;
    foreach (model.htxn[tag])
      if (model.htxn[tag].kind == T_REQ && model.htxn[tag].line == line && model.htxn[tag].accepted >= 0)
        fresh.host_request = 1;
    oldest = NEVER;
    foreach (model.atxn[tag])
      if (model.atxn[tag].line == line && model.atxn[tag].accepted >= 0 && model.atxn[tag].accepted < oldest) begin
        oldest = model.atxn[tag].accepted;
        fresh.write_tag = (model.atxn[tag].opcode == ACC_WRITE && opcode == BISNP_INV) ? tag : -1;
        fresh.write_stamp = model.atxn[tag].stamp;
      end
    entry_watch[line] = fresh;
    watch_line[int'(bitag)] = line;
  endfunction

  // Every MemWr of the line whose beat 0 comes between a write entry's BISnp and its
  // BIRsp is attached to the entry. The write goes to mc_awr only after mc_hwr has
  // taken beat 1 of the last of them, because the host may write the line back twice.
  function automatic void check_attached_writeback();
    entry_watch_t watch;
    htxn_t writeback;
    int unsigned stamp;
    if (!(mc_awr_valid && !mc_awr_last && entry_watch.exists(mc_awr_addr))) return;
    watch = entry_watch[mc_awr_addr];
    if (watch.write_tag < 0 || watch.last_wb_tag < 0) return;
    if (!decode_beat(mc_awr_addr, mc_awr_data, 0, stamp) || stamp != watch.write_stamp) return;
    if (model.host_txn(watch.last_wb_tag, writeback) && writeback.kind == T_MEMWR && writeback.line == mc_awr_addr &&
        writeback.mc_done < 0)
      model.fail($sformatf("accelerator write tag %h of line %h offered on mc_awr before mc_hwr took beat 1 of the writeback tag %h attached to its entry (BITag %h)",
                           watch.write_tag, mc_awr_addr, watch.last_wb_tag, watch.bitag));
    entry_watch[mc_awr_addr].last_wb_tag = -1;
  endfunction

  // Judge this edge's transfers against the state before it, then record them.
  task automatic check_writeback_rules();
    htxn_t txn;
    hline_t entry;
    line_t line;
    int tag;
    check_rwd_wait();
    check_behind_writeback();
    check_attached_writeback();
    check_exclusive_read();
    if (cxl_s2m_bisnp_valid && cxl_s2m_bisnp_ready) begin
      check_snoop_behind_writeback(cxl_s2m_bisnp_addr, cxl_s2m_bisnp_opcode);
      check_second_entry(cxl_s2m_bisnp_addr, cxl_s2m_bisnp_bitag, cxl_s2m_bisnp_opcode);
      touch_line(cxl_s2m_bisnp_addr);
    end

    // touch the lines of NDR messages
    for (int slot = 0; slot < 2; slot++)
      if (cxl_s2m_ndr_ready && cxl_s2m_ndr_valid[slot] && model.host_txn(int'(cxl_s2m_ndr_tag[16*slot +: 16]), txn))
        touch_line(txn.line);

    // record host requests, writebacks and snoop answers
    if (cxl_m2s_req_valid && cxl_m2s_req_ready) begin
      touch_line(cxl_m2s_req_addr);
      if (entry_watch.exists(cxl_m2s_req_addr)) entry_watch[cxl_m2s_req_addr].host_request = 1;
    end
    if (cxl_m2s_rwd_valid && cxl_m2s_rwd_ready) begin
      line = cxl_m2s_rwd_addr;
      touch_line(line);
      if (cxl_m2s_rwd_opcode == RWD_MEMWR && !cxl_m2s_rwd_last && entry_watch.exists(line) &&
          entry_watch[line].birsp_at == NEVER) begin
        if (entry_watch[line].wb_tag < 0) entry_watch[line].wb_tag = int'(cxl_m2s_rwd_tag);
        entry_watch[line].last_wb_tag = int'(cxl_m2s_rwd_tag);
      end
    end
    if (cxl_m2s_birsp_valid && cxl_m2s_birsp_ready && watch_line.exists(int'(cxl_m2s_birsp_bitag))) begin
      line = watch_line[int'(cxl_m2s_birsp_bitag)];
      if (entry_watch.exists(line) && entry_watch[line].bitag == cxl_m2s_birsp_bitag && entry_watch[line].birsp_at == NEVER)
        entry_watch[line].birsp_at = model.cycle;
    end

    // record accelerator requests at beat 0
    if (acc_req_valid && acc_req_ready && acc_beat == 0) begin
      tag = int'(acc_req_tag);
      line = acc_req_addr;
      behind_writeback.delete(tag);
      exclusive_read_at.delete(tag);
      foreach (model.htxn[t])
        if (model.htxn[t].kind == T_MEMWR && model.htxn[t].line == line && model.htxn[t].beat0_at >= 0 &&
            model.htxn[t].mc_done < 0)
          behind_writeback[tag] = t;
      entry = model.hline(line);
      if (acc_req_opcode == ACC_READ && (entry.state == H_E || entry.state == H_M) && entry.req_tag < 0 &&
          entry.wr_tag < 0 && entry.snoops == 0 && touched_before(line, model.cycle))
        exclusive_read_at[tag] = model.cycle;
    end

    // forget everything in an mclk reset
    if (!mrst_n) begin
      host_touch.delete();
      behind_writeback.delete();
      exclusive_read_at.delete();
      entry_watch.delete();
      watch_line.delete();
      rwd_free_wait = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transfers out of the engine

  task automatic observe_outputs();
    htxn_t txn;
    int live;

    // print every transfer with +trace
    if (trace) begin
      if (cxl_m2s_req_valid && cxl_m2s_req_ready)
        model.note($sformatf("req  op %h snp %0d tag %h line %h", cxl_m2s_req_opcode, cxl_m2s_req_snptype,
                             cxl_m2s_req_tag, cxl_m2s_req_addr));
      if (cxl_m2s_rwd_valid && cxl_m2s_rwd_ready)
        model.note($sformatf("rwd  op %h meta %0d tag %h line %h last %b stamp %0d", cxl_m2s_rwd_opcode,
                             cxl_m2s_rwd_metavalue, cxl_m2s_rwd_tag, cxl_m2s_rwd_addr, cxl_m2s_rwd_last,
                             cxl_m2s_rwd_data[31:0]));
      if (cxl_m2s_birsp_valid && cxl_m2s_birsp_ready)
        model.note($sformatf("birsp op %h bitag %h", cxl_m2s_birsp_opcode, cxl_m2s_birsp_bitag));
      if (cxl_s2m_bisnp_valid && cxl_s2m_bisnp_ready)
        model.note($sformatf("bisnp op %h bitag %h line %h", cxl_s2m_bisnp_opcode, cxl_s2m_bisnp_bitag, cxl_s2m_bisnp_addr));
      if (cxl_s2m_ndr_valid[0] && cxl_s2m_ndr_ready)
        model.note($sformatf("ndr  %h tag %h%s", cxl_s2m_ndr_opcode[3:0], cxl_s2m_ndr_tag[15:0],
                             cxl_s2m_ndr_valid[1] ? $sformatf(", %h tag %h", cxl_s2m_ndr_opcode[7:4], cxl_s2m_ndr_tag[31:16]) : ""));
      if (acc_req_valid && acc_req_ready)
        model.note($sformatf("acc  op %0d tag %h line %h last %b", acc_req_opcode, acc_req_tag, acc_req_addr, acc_req_last));
      if (acc_rsp_valid && acc_rsp_ready)
        model.note($sformatf("rsp  op %0d tag %h last %b stamp %0d", acc_rsp_opcode, acc_rsp_tag, acc_rsp_last, acc_rsp_data[31:0]));
      if (mc_hrd_valid && mc_hrd_ready) model.note($sformatf("hrd  tag %h line %h", mc_hrd_tag, mc_hrd_addr));
      if (mc_hwr_valid && mc_hwr_ready)
        model.note($sformatf("hwr  line %h last %b stamp %0d", mc_hwr_addr, mc_hwr_last, mc_hwr_data[31:0]));
      if (mc_ard_valid && mc_ard_ready) model.note($sformatf("ard  tag %h line %h", mc_ard_tag, mc_ard_addr));
      if (mc_awr_valid && mc_awr_ready)
        model.note($sformatf("awr  line %h last %b stamp %0d", mc_awr_addr, mc_awr_last, mc_awr_data[31:0]));
    end

    // memory controller
    if (mc_hrd_valid && !hrd_first_valid.exists(int'(mc_hrd_tag))) hrd_first_valid[int'(mc_hrd_tag)] = model.cycle;
    if (mc_hrd_valid && mc_hrd_ready) begin
      if (model.host_txn(int'(mc_hrd_tag), txn) && txn.accepted >= 0 && hrd_first_valid.exists(int'(mc_hrd_tag)))
        hrd_latency[int'(mc_hrd_tag)] = int'(hrd_first_valid[int'(mc_hrd_tag)] - txn.accepted);
      model.mc_take_hrd(mc_hrd_addr, mc_hrd_tag);
      hrd_first_valid.delete(int'(mc_hrd_tag));
    end
    if (mc_hwr_valid && mc_hwr_ready && model.mc_beats_allowed[CH_HWR] > 0) model.mc_beats_allowed[CH_HWR]--;
    if (mc_hwr_valid && mc_hwr_ready) model.mc_take_hwr(mc_hwr_addr, mc_hwr_data, mc_hwr_last);
    if (order_watch && mc_ard_valid && mc_ard_ready && mc_ard_addr == order_line) begin
      order_ard_at[int'(mc_ard_tag)] = model.cycle;
      order_ard_value[int'(mc_ard_tag)] = model.memory_value(order_line);
    end
    if (order_watch && mc_awr_valid && !mc_awr_last && mc_awr_addr == order_line && order_awr_offered < 0)
      order_awr_offered = model.cycle;
    check_write_after_read();
    if (mc_ard_valid && mc_ard_ready) model.mc_take_ard(mc_ard_addr, mc_ard_tag);
    if (mc_awr_valid && mc_awr_ready) model.mc_take_awr(mc_awr_addr, mc_awr_data, mc_awr_last);

    // NDR, slot 0 first
    if (cxl_s2m_ndr_ready && cxl_s2m_ndr_valid[0]) begin
      ndr_messages++;
      model.host_take_ndr(cxl_s2m_ndr_opcode[3:0], cxl_s2m_ndr_tag[15:0]);
      if (cxl_s2m_ndr_valid[1]) begin
        ndr_messages++;
        model.host_take_ndr(cxl_s2m_ndr_opcode[7:4], cxl_s2m_ndr_tag[31:16]);
      end
    end

    // BISnp
    if (cxl_s2m_bisnp_valid && cxl_s2m_bisnp_ready)
      model.host_take_bisnp(cxl_s2m_bisnp_opcode, cxl_s2m_bisnp_bitag, cxl_s2m_bisnp_addr);
    live = 0;
    foreach (model.snoops[i]) if (model.snoops[i].phase < 4) live++;
    if (live > max_bi_live) max_bi_live = live;

    // accelerator completions, no other tag between the beats of a line
    if (acc_rsp_valid && acc_rsp_ready) begin
      if (rsp_open_tag >= 0 && int'(acc_rsp_tag) != rsp_open_tag)
        model.fail($sformatf("acc_rsp tag %h between the beats of tag %h", acc_rsp_tag, rsp_open_tag));
      rsp_open_tag = (acc_rsp_opcode == ACC_RSP_DATA && !acc_rsp_last) ? int'(acc_rsp_tag) : -1;
      if (acc_rsp_opcode == ACC_RSP_DATA && acc_rsp_last) begin
        overtaken_at.delete(int'(acc_rsp_tag));
        overtaken_by.delete(int'(acc_rsp_tag));
      end
      model.acc_take_rsp(acc_rsp_opcode, acc_rsp_tag, acc_rsp_data, acc_rsp_last);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Transfers into the engine

  task automatic observe_inputs();
    htxn_t txn;

    // M2S Req
    if (cxl_m2s_req_valid && cxl_m2s_req_ready && req_cur >= 0) begin
      if (model.htxn.exists(req_cur)) model.htxn[req_cur].accepted = model.cycle;
      host_req_count++;
      req_cur = -1;
    end

    // M2S RwD
    if (cxl_m2s_rwd_valid && cxl_m2s_rwd_ready && rwd_cur >= 0 && model.htxn.exists(rwd_cur)) begin
      txn = model.htxn[rwd_cur];
      if (txn.kind == T_BICONF) begin
        model.htxn[rwd_cur].accepted = model.cycle;
        rwd_cur = -1;
      end else if (rwd_beat == 0) begin
        model.htxn[rwd_cur].beat0_at = model.cycle;
        rwd_beat = 1;
      end else begin
        model.htxn[rwd_cur].accepted = model.cycle;
        dirty_count++;
        rwd_cur = -1;
      end
    end

    // M2S BIRsp
    if (cxl_m2s_birsp_valid && cxl_m2s_birsp_ready && birsp_busy) begin
      model.host_birsp_sent(birsp_cur);
      birsp_busy = 0;
    end

    // accelerator requests
    if (acc_req_valid && acc_req_ready && acc_cur >= 0 && model.atxn.exists(acc_cur)) begin
      if (acc_beat == 0) begin
        model.atxn[acc_cur].accepted = model.cycle;
        acc_req_count++;
        if (model.atxn[acc_cur].opcode == ACC_WRITE) begin
          model.add_version(model.atxn[acc_cur].line, model.atxn[acc_cur].stamp, model.cycle, NEVER);
          acc_beat = 1;
        end else begin
          acc_cur = -1;
        end
      end else begin
        acc_cur = -1;
        acc_beat = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Drive the next cycle

  task automatic drive_inputs();
    htxn_t txn;
    atxn_t request;
    bit quiet;
    int birsp_next;
    quiet = !mrst_n;

    // M2S Req
    if (req_cur < 0 && !quiet && model.req_q.size() > 0) req_cur = model.req_q.pop_front();
    if (req_cur >= 0 && model.htxn.exists(req_cur)) begin
      txn = model.htxn[req_cur];
      cxl_m2s_req_valid <= 1'b1;
      cxl_m2s_req_opcode <= txn.opcode;
      cxl_m2s_req_snptype <= txn.snptype;
      cxl_m2s_req_tag <= HOST_TAG_W'(req_cur);
      cxl_m2s_req_addr <= txn.line;
    end else begin
      req_cur = -1;
      cxl_m2s_req_valid <= 1'b0;
    end

    // M2S RwD, snoop answers ahead of voluntary writebacks
    if (rwd_cur < 0 && !quiet && !chance(rwd_gap_pct)) begin
      if (model.urgent_rwd_due(model.cycle + 1)) begin
        rwd_cur = model.rwd_urgent_q.pop_front();
        rwd_cur_urgent = 1;
      end else if (model.rwd_q.size() > 0) begin
        rwd_cur = model.rwd_q.pop_front();
        rwd_cur_urgent = 0;
      end
      rwd_beat = 0;
    end
    if (rwd_cur >= 0 && model.htxn.exists(rwd_cur) && !(rwd_beat == 1 && (rwd_hold_beat1 || chance(rwd_gap_pct)))) begin
      txn = model.htxn[rwd_cur];
      cxl_m2s_rwd_valid <= 1'b1;
      cxl_m2s_rwd_opcode <= txn.opcode;
      cxl_m2s_rwd_metavalue <= txn.meta;
      cxl_m2s_rwd_tag <= HOST_TAG_W'(rwd_cur);
      cxl_m2s_rwd_addr <= txn.line;
      cxl_m2s_rwd_data <= (txn.kind == T_MEMWR) ? line_beat(txn.line, txn.stamp, rwd_beat[0]) : '0;
      cxl_m2s_rwd_last <= (txn.kind == T_MEMWR) ? rwd_beat[0] : 1'b1;
    end else begin
      if (rwd_cur >= 0 && !model.htxn.exists(rwd_cur)) rwd_cur = -1;
      cxl_m2s_rwd_valid <= 1'b0;
    end

    // M2S BIRsp
    if (!birsp_busy && !birsp_hold) begin
      birsp_next = model.next_birsp(model.cycle + 1);
      if (birsp_next >= 0) begin
        birsp_cur = model.birsp_q[birsp_next];
        model.birsp_q.delete(birsp_next);
        birsp_busy = 1;
      end
    end
    cxl_m2s_birsp_valid <= birsp_busy;
    cxl_m2s_birsp_opcode <= birsp_cur.opcode;
    cxl_m2s_birsp_bitag <= birsp_cur.bitag;

    // accelerator requests
    if (acc_cur < 0 && !quiet && model.acc_q.size() > 0) begin
      acc_cur = model.acc_q.pop_front();
      acc_beat = 0;
    end
    if (acc_cur >= 0 && model.atxn.exists(acc_cur) && !(acc_beat == 1 && chance(acc_gap_pct))) begin
      request = model.atxn[acc_cur];
      acc_req_valid <= 1'b1;
      acc_req_opcode <= request.opcode;
      acc_req_tag <= ACC_TAG_W'(acc_cur);
      acc_req_addr <= request.line;
      acc_req_data <= (request.opcode == ACC_WRITE) ? line_beat(request.line, request.stamp, acc_beat[0]) : '0;
      acc_req_last <= (request.opcode == ACC_WRITE) ? acc_beat[0] : 1'b1;
    end else begin
      if (acc_cur >= 0 && !model.atxn.exists(acc_cur)) acc_cur = -1;
      acc_req_valid <= 1'b0;
    end

    // readies of the host, memory controller and accelerator
    cxl_s2m_bisnp_ready <= chance(host_ready_pct);
    cxl_s2m_ndr_ready <= !force_ndr_low && chance(host_ready_pct);
    mc_hrd_ready <= !quiet && model.mc_next_ready(CH_HRD, mc_hrd_ready);
    mc_hwr_ready <= !quiet && model.mc_next_ready(CH_HWR, mc_hwr_ready);
    mc_ard_ready <= !quiet && model.mc_next_ready(CH_ARD, mc_ard_ready);
    mc_awr_ready <= !quiet && model.mc_next_ready(CH_AWR, mc_awr_ready);
    acc_rsp_ready <= !quiet && chance(acc_rsp_ready_pct);
  endtask

  // ---------------------------------------------------------------------------
  // mclk edge

  bit workload_on;
  bit trace;

  always @(posedge mclk) begin
    model.cycle++;

    // transfers at the first edge after the pin fell still belong to the old traffic
    if (m_judge) begin
      check_mclk_outputs();
      check_finish();
      check_writeback_rules();
      observe_outputs();
      observe_inputs();
    end

    // track the pin
    if (!mrst_n) begin
      if (m_low_edges == 0) begin
        m_pin_fell = 1;
        m_resets++;
        model.agents_engine_reset(keep_snoops_on_reset);
        req_cur = -1;
        rwd_cur = -1;
        acc_cur = -1;
        acc_beat = 0;
        rsp_open_tag = -1;
        hrd_first_valid.delete();
        overtaken_at.delete();
        overtaken_by.delete();
        clear_finish();
      end
      settings_seen_ns = $realtime;
      m_low_edges++;
      m_high_edges = 0;
      if (m_low_edges >= 5) m_judge = 1;
      for (int i = 0; i < 4; i++) m_ready_seen[i] = 0;
    end else begin
      m_low_edges = 0;
      m_high_edges++;
    end

    if (workload_on) workload_step();
    model.host_snoop_step();
    drive_inputs();
  end

  // ---------------------------------------------------------------------------
  // fclk edge, through bus and AHB-Lite master

  logic               rr_prev_valid;
  logic [RR_W-1:0]    rr_prev_data;
  int                 rr_edges;
  longint             rr_marker_in;
  longint             rr_marker_out;
  longint             fcycle;
  bit                 rr_send_marker;

  typedef struct {
    bit write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0] size;
    logic [1:0] trans;
    int id;
  } ahb_cmd_t;

  typedef struct {
    logic [31:0] rdata;
    bit error;
    bit lost;
    longint done_at;
  } ahb_result_t;

  ahb_cmd_t ahb_cmd_q[$];
  ahb_result_t ahb_results[int];
  int ahb_next_id;
  bit ahb_ap_valid;
  ahb_cmd_t ahb_ap;
  bit ahb_dp_valid;
  ahb_cmd_t ahb_dp;
  bit ahb_prev_error_first;
  longint ahb_last_write_end;

  function automatic logic [RR_W-1:0] rr_random();
    logic [RR_W-1:0] value;
    for (int i = 0; i < RR_W; i += 32) value[i +: 32] = $urandom;
    return value;
  endfunction

  always @(posedge fclk) begin
    ahb_result_t result;
    fcycle++;

    // through bus, one register stage at every edge
    rr_edges++;
    if (rr_edges >= 2 && (rr_out_valid !== rr_prev_valid || rr_out_data !== rr_prev_data))
      model.fail($sformatf("through bus: rr_out is not rr_in of the previous fclk edge (valid %b, expected %b)",
                     rr_out_valid, rr_prev_valid));
    if (rr_in_valid && rr_in_data[15:0] == 16'hA5A5 && rr_in_data[271:256] == 16'h5A5A) rr_marker_in = fcycle;
    if (rr_out_valid && rr_out_data[15:0] == 16'hA5A5 && rr_out_data[271:256] == 16'h5A5A && rr_marker_out < 0)
      rr_marker_out = fcycle;
    rr_prev_valid = rr_in_valid;
    rr_prev_data = rr_in_data;
    if (rr_send_marker) begin
      rr_in_valid <= 1'b1;
      rr_in_data <= {16'h5A5A, 240'd0, 16'hA5A5};
      rr_send_marker = 0;
    end else begin
      rr_in_valid <= chance(50);
      rr_in_data <= rr_random() & ~{16'hffff, 240'd0, 16'hffff};
    end

    // fclk reset tracking
    if (!frst_n) begin
      settings_seen = SETTINGS_DEFAULT;
      settings_seen_ns = $realtime;
      f_low_edges++;
      f_high_edges = 0;
      if (f_low_edges >= 5) f_judge = 1;
    end else begin
      f_low_edges = 0;
      f_high_edges++;
    end

    if (f_judge) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp})) model.fail("unknown value on ahb_hreadyout or ahb_hresp");
      if (f_low_edges >= 5 && ahb_hreadyout) model.fail("ahb_hreadyout high while the fclk domain is in reset");
      if (frst_n && f_high_edges == 5 && !ahb_hreadyout && !ahb_dp_valid)
        model.fail("ahb_hreadyout still low after the fclk reset ended");
    end

    // The master is reset with frst_n and loses what it had on the bus.
    if (!frst_n) begin
      if (ahb_dp_valid) begin
        result.rdata = 0;
        result.error = 0;
        result.lost = 1;
        result.done_at = fcycle;
        ahb_results[ahb_dp.id] = result;
      end
      if (ahb_ap_valid) begin
        result.lost = 1;
        ahb_results[ahb_ap.id] = result;
      end
      while (ahb_cmd_q.size() > 0 && f_low_edges < 2) begin
        result.lost = 1;
        ahb_results[ahb_cmd_q[0].id] = result;
        void'(ahb_cmd_q.pop_front());
      end
      ahb_ap_valid = 0;
      ahb_dp_valid = 0;
      ahb_prev_error_first = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else if (f_judge) begin
      if (ahb_hreadyout) begin
        // data phase ends
        if (ahb_dp_valid) begin
          if (ahb_hresp && !ahb_prev_error_first) model.fail("AHB ERROR response without its first cycle");
          result.rdata = ahb_hrdata;
          result.error = ahb_hresp;
          result.lost = 0;
          result.done_at = fcycle;
          ahb_results[ahb_dp.id] = result;
          if (ahb_dp.write) ahb_last_write_end = fcycle;
          if (ahb_dp.write && !ahb_hresp && ahb_dp.size == 3'b010 && ahb_dp.addr[11:0] == REG_SETTINGS) begin
            settings_seen = ahb_dp.wdata;
            settings_seen_ns = $realtime;
          end
        end else if (ahb_hresp) begin
          model.fail("AHB hresp high with no transfer in its data phase");
        end
        ahb_prev_error_first = 0;

        // address phase moves on
        ahb_dp_valid = ahb_ap_valid && ahb_ap.trans[1];
        ahb_dp = ahb_ap;
        if (ahb_ap_valid && !ahb_ap.trans[1]) begin
          result.rdata = 0;
          result.error = 0;
          result.lost = 0;
          result.done_at = fcycle;
          ahb_results[ahb_ap.id] = result;
        end
        ahb_hwdata <= ahb_ap.wdata;
        ahb_ap_valid = 0;
      end else begin
        if (ahb_dp_valid && !ahb_hresp) model.fail("AHB wait state on a zero-wait-state register access");
        if (ahb_hresp) ahb_prev_error_first = 1;
      end
    end

    // next address phase, held until an edge with hready high
    if (frst_n && !ahb_ap_valid) begin
      if (ahb_cmd_q.size() > 0) begin
        ahb_ap = ahb_cmd_q.pop_front();
        ahb_ap_valid = 1;
        ahb_hsel <= 1'b1;
        ahb_htrans <= ahb_ap.trans;
        ahb_haddr <= ahb_ap.addr;
        ahb_hwrite <= ahb_ap.write;
        ahb_hsize <= ahb_ap.size;
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bench tasks

  task automatic mwait(int cycles);
    repeat (cycles) @(posedge mclk);
  endtask

  task automatic fwait(int cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  function automatic int ahb_push(bit write, logic [31:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans);
    ahb_cmd_t cmd;
    cmd.write = write;
    cmd.addr = addr;
    cmd.wdata = wdata;
    cmd.size = size;
    cmd.trans = trans;
    ahb_next_id++;
    cmd.id = ahb_next_id;
    ahb_cmd_q.push_back(cmd);
    return cmd.id;
  endfunction

  task automatic ahb_wait(int id, output ahb_result_t result);
    int guard;
    guard = 0;
    while (!ahb_results.exists(id)) begin
      @(posedge fclk);
      guard++;
      if (guard > 2000) begin
        model.fail($sformatf("AHB transfer %0d never completed", id));
        result.lost = 1;
        return;
      end
    end
    result = ahb_results[id];
    ahb_results.delete(id);
  endtask

  task automatic ahb_write(logic [31:0] addr, logic [31:0] data, bit expect_error = 0);
    ahb_result_t result;
    ahb_wait(ahb_push(1, addr, data, 3'b010, 2'b10), result);
    if (!result.lost && result.error != expect_error)
      model.fail($sformatf("AHB write to %h answered %s", addr, result.error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(logic [31:0] addr, output logic [31:0] data, input bit expect_error = 0);
    ahb_result_t result;
    ahb_wait(ahb_push(0, addr, 0, 3'b010, 2'b10), result);
    if (!result.lost && result.error != expect_error)
      model.fail($sformatf("AHB read of %h answered %s", addr, result.error ? "ERROR" : "OKAY"));
    data = result.rdata;
  endtask

  task automatic ahb_expect(logic [31:0] addr, logic [31:0] value, logic [31:0] mask = 32'hffff_ffff);
    logic [31:0] data;
    ahb_read(addr, data);
    if ((data & mask) !== (value & mask))
      model.fail($sformatf("AHB read of %h gave %h, expected %h (mask %h)", addr, data, value, mask));
  endtask

  // settings take effect and status is fresh within 40 ns
  task automatic settle();
    #(45.0);
    @(posedge mclk);
  endtask

  task automatic set_settings(logic [31:0] value);
    ahb_write({20'd0, REG_SETTINGS}, value);
    settle();
  endtask

  function automatic logic [31:0] settings_word(int bi_limit, int slots, bit check, bit inject);
    return {14'd0, inject, check, 8'(slots), 8'(bi_limit)};
  endfunction

  task automatic wait_engine_ready(int limit = 400);
    int guard;
    guard = 0;
    while (!(mrst_n && m_high_edges > 0 && m_ready_seen[0] && m_ready_seen[3])) begin
      @(posedge mclk);
      guard++;
      if (guard > limit) begin
        model.fail("engine never became ready after reset");
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit = 4000, string what = "traffic");
    int guard;
    guard = 0;
    while (!(model.host_idle() && model.acc_idle() && req_cur < 0 && rwd_cur < 0 && !birsp_busy && acc_cur < 0)) begin
      @(posedge mclk);
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("%s did not drain in %0d cycles (host txns %0d, snoops %0d, acc txns %0d)",
                       what, limit, model.htxn.num(), model.snoops.size(), model.atxn.num()));
        model.dump_open();
        return;
      end
    end
  endtask

  task automatic wait_host(int tag, int limit = 2000);
    int guard;
    guard = 0;
    while (model.htxn.exists(tag)) begin
      @(posedge mclk);
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("host tag %h never completed", tag));
        return;
      end
    end
  endtask

  task automatic wait_until_accepted(int tag, int limit = 200);
    htxn_t txn;
    int guard;
    guard = 0;
    while (!(model.host_txn(tag, txn) && txn.accepted >= 0)) begin
      @(posedge mclk);
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("host tag %h never accepted", tag));
        return;
      end
    end
  endtask

  task automatic wait_beat0(int tag, int limit = 200);
    htxn_t txn;
    int guard;
    guard = 0;
    while (!(model.host_txn(tag, txn) && txn.beat0_at >= 0)) begin
      @(posedge mclk);
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("beat 0 of host writeback tag %h never accepted", tag));
        return;
      end
    end
  endtask

  task automatic wait_acc(int tag, int limit = 2000);
    int guard;
    guard = 0;
    while (model.atxn.exists(tag)) begin
      @(posedge mclk);
      guard++;
      if (guard > limit) begin
        model.fail($sformatf("accelerator tag %h never completed", tag));
        return;
      end
    end
  endtask

  // host takes a line into S or E and has its data
  task automatic host_get(line_t line, bit exclusive, bit modify = 0);
    int tag;
    tag = model.host_request(REQ_MEMRD, exclusive ? SNP_INV : SNP_DATA, line);
    wait_host(tag);
    if (modify) model.host_modify(line);
  endtask

  task automatic reset_pins(bit do_m, bit do_f, real length_ns);
    if (do_m) mrst_n = 1'b0;
    if (do_f) frst_n = 1'b0;
    #(length_ns);
    if (do_m) mrst_n = 1'b1;
    if (do_f) frst_n = 1'b1;
  endtask

  task automatic read_status(output logic [31:0] status0, output logic [31:0] status1);
    ahb_read({20'd0, REG_STATUS0}, status0);
    ahb_read({20'd0, REG_STATUS1}, status1);
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // ---------------------------------------------------------------------------
  // Common steps

  int hrd_latency[int];
  int worst_latency;

  // release both domains from a reset of the given length, fclk first
  task automatic boot(real length_ns = 50.0);
    mrst_n = 1'b0;
    frst_n = 1'b0;
    #(length_ns);
    frst_n = 1'b1;
    #(3.3);
    mrst_n = 1'b1;
    wait_engine_ready();
    mwait(2);
  endtask

  // learn the generation from STATUS1, and check the status after a reset
  task automatic check_fresh_status(int expect_stale = 0);
    logic [31:0] status0;
    logic [31:0] status1;
    settle();
    read_status(status0, status1);
    if (status0[15:0] != 16'(expect_stale))
      model.fail($sformatf("STATUS0 stale_count %0d, expected %0d", status0[15:0], expect_stale));
    if (!status1[11]) model.fail("STATUS1 sweep_done low after the sweep");
    if (status1[24:19] != 0) model.fail($sformatf("STATUS1 bi_busy %0d with no back-invalidate live", status1[24:19]));
    if (status1[31:25] != 0) model.fail("STATUS1 reserved bits not zero");
    if (model.expect_generation_known && status1[18:12] != model.expect_generation)
      model.fail($sformatf("STATUS1 generation %0d, expected %0d", status1[18:12], model.expect_generation));
    model.expect_generation = status1[18:12];
    model.expect_generation_known = 1;
  endtask

  // a fresh line of a bank and set that no earlier step has used
  int fresh_count;

  function automatic line_t fresh_line(int bank, int set);
    fresh_count++;
    return make_line(bank, set, 32'h0010_0000 + fresh_count);
  endfunction

  // host holds the line in state S, E or modified
  task automatic host_hold(line_t line, hstate_t state);
    host_get(line, state != H_S, state == H_M);
  endtask

  task automatic expect_bisnp(line_t line, logic [3:0] opcode, int count, longint since, string what);
    int seen;
    seen = model.count_bisnp(line, opcode, since);
    if (seen != count)
      model.fail($sformatf("%s: %0d %s to line %h, expected %0d", what, seen,
                     (opcode == BISNP_DATA) ? "BISnpData" : "BISnpInv", line, count));
  endtask

  task automatic acc_do(logic [1:0] opcode, line_t line, int forward = -1);
    int tag;
    tag = model.acc_request(opcode, line);
    model.atxn[tag].expect_forward = forward;
    wait_acc(tag);
  endtask

  // host writes back its modified lines and forgets everything it holds
  task automatic host_flush();
    line_t lines[$];
    foreach (model.hcache[line]) lines.push_back(line);
    wait_idle(4000, "traffic before the flush");
    foreach (lines[i]) begin
      if (model.hcache[lines[i]].state == H_M || (model.hcache[lines[i]].state == H_E && model.hcache[lines[i]].data_ok))
        void'(model.host_writeback(lines[i], META_I, 0));
      else
        model.hcache[lines[i]].state = H_I;
    end
    wait_idle(4000, "host flush");
  endtask

  function automatic bit line_in_use(line_t line);
    return !model.host_line_free(line);
  endfunction

  // ---------------------------------------------------------------------------
  // Workload

  // The stated workload fills every way with a host line, then misses on every
  // host read. A second, mixed generator keeps the engine busy in other runs.
  bit wl_mixed;
  bit wl_host_enable;
  bit wl_acc_enable;
  bit wl_dirty_enable;
  int wl_single_bank;
  int wl_sets;
  int wl_hit_pct;
  longint wl_slot;
  longint wl_host_limit;
  int unsigned wl_tag_base;
  longint wl_acc_slot;
  line_t wl_exclusive[$];
  line_t wl_shared[8][$];
  line_t wl_dropped[8][$];
  line_t wl_modified[$];
  longint wl_modified_at[$];
  int wl_new[8];

  function automatic void workload_step();
    int bank;
    int set;
    longint pass;
    bit exclusive;
    line_t line;
    hline_t entry;

    if (wl_mixed) begin
      mixed_step();
      return;
    end

    // host read, one bank after another, each to a new line
    if (wl_host_enable && wl_slot < wl_host_limit && model.req_q.size() == 0 && req_cur < 0) begin
      if (wl_single_bank >= 0) begin
        bank = wl_single_bank;
        set = int'(wl_slot % 256);
        pass = wl_slot / 256;
        exclusive = 0;
      end else begin
        bank = int'(wl_slot % 8);
        set = int'((wl_slot / 8) % 256);
        pass = wl_slot / 2048;
        exclusive = (pass < 4) ? (pass == bank % 4) : (set % 4 == bank % 4);
      end
      line = make_line(bank, set, wl_tag_base + 32'(pass));
      void'(model.host_request(REQ_MEMRD, exclusive ? SNP_INV : SNP_DATA, line));
      if (exclusive) wl_exclusive.push_back(line);
      wl_slot++;
    end

    // accelerator read to a line that the host never takes, four banks away
    if (wl_acc_enable && model.acc_q.size() == 0 && acc_cur < 0) begin
      bank = int'((wl_acc_slot + 4) % 8);
      line = make_line(bank, int'((wl_acc_slot / 8) % 256), 32'h0800_0000 + 32'(wl_acc_slot / 2048));
      void'(model.acc_request(ACC_READ, line));
      wl_acc_slot++;
    end

    // the host treats its exclusive lines as modified once the data is there
    while (wl_exclusive.size() > 0) begin
      entry = model.hline(wl_exclusive[0]);
      if (entry.req_tag >= 0) break;
      if (entry.state == H_E && entry.data_ok && entry.snoops == 0) model.host_modify(wl_exclusive[0]);
      void'(wl_exclusive.pop_front());
    end
  endfunction

  function automatic void mixed_step();
    int bank;
    bit hit;
    line_t line;
    hline_t entry;

    // host read each cycle, hits to lines that it dropped silently
    if (model.req_q.size() == 0 && req_cur < 0) begin
      wl_slot++;
      bank = int'(wl_slot % 8);
      hit = 0;
      if (chance(wl_hit_pct) && wl_dropped[bank].size() > 0 && model.host_line_free(wl_dropped[bank][0])) begin
        hit = 1;
        line = wl_dropped[bank].pop_front();
      end else begin
        wl_new[bank]++;
        line = make_line(bank, wl_new[bank] % wl_sets, 32'h0040_0000 + wl_new[bank] / wl_sets);
      end
      if (!hit && wl_dirty_enable && (wl_slot % 4) == 0) begin
        void'(model.host_request(REQ_MEMRD, SNP_INV, line));
        wl_exclusive.push_back(line);
      end else begin
        void'(model.host_request(REQ_MEMRD, SNP_DATA, line));
        wl_shared[bank].push_back(line);
      end
      if (wl_shared[bank].size() > 6) begin
        line = wl_shared[bank].pop_front();
        entry = model.hline(line);
        if (entry.state == H_S && model.host_line_free(line)) begin
          model.host_drop(line);
          wl_dropped[bank].push_back(line);
          if (wl_dropped[bank].size() > 24) void'(wl_dropped[bank].pop_front());
        end
      end
      if (wl_acc_enable && model.acc_q.size() == 0) begin
        wl_acc_slot++;
        void'(model.acc_request(ACC_READ, make_line((bank + 4) % 8, int'(wl_acc_slot % 256),
                                                    32'h0900_0000 + 32'(wl_acc_slot / 256))));
      end
    end

    // exclusive lines are changed, then written back after a while
    while (wl_exclusive.size() > 0) begin
      line = wl_exclusive[0];
      entry = model.hline(line);
      if (entry.req_tag >= 0) break;
      void'(wl_exclusive.pop_front());
      if (entry.state == H_E && entry.data_ok && entry.snoops == 0) begin
        model.host_modify(line);
        wl_modified.push_back(line);
        wl_modified_at.push_back(model.cycle);
      end
    end
    if (wl_dirty_enable && (model.cycle % 4) == 0) begin
      while (wl_modified.size() > 0) begin
        line = wl_modified[0];
        entry = model.hline(line);
        if (entry.state == H_M && entry.snoops == 0 && entry.wr_tag < 0 && model.cycle - wl_modified_at[0] < 16) break;
        void'(wl_modified.pop_front());
        void'(wl_modified_at.pop_front());
        if (entry.state == H_M && entry.snoops == 0 && entry.wr_tag < 0) begin
          void'(model.host_writeback(line, META_I, 0));
          break;
        end
      end
    end
  endfunction

  task automatic workload_reset_pools();
    for (int bank = 0; bank < 8; bank++) begin
      wl_shared[bank].delete();
      wl_dropped[bank].delete();
    end
    wl_exclusive.delete();
    wl_modified.delete();
    wl_modified_at.delete();
  endtask

  // count the transfers of a window
  task automatic measure_window(int window, output real host_pct, output real acc_pct, output real dirty_pct,
                                output real ndr_per_cycle);
    longint host0;
    longint acc0;
    longint dirty0;
    longint ndr0;
    host0 = host_req_count;
    acc0 = acc_req_count;
    dirty0 = dirty_count;
    ndr0 = ndr_messages;
    mwait(window);
    host_pct = 100.0 * real'(host_req_count - host0) / real'(window);
    acc_pct = 100.0 * real'(acc_req_count - acc0) / real'(window);
    dirty_pct = 100.0 * real'(dirty_count - dirty0) / (real'(window) / 4.0);
    ndr_per_cycle = real'(ndr_messages - ndr0) / real'(window);
  endtask

  // The rates hold only for the stated host, so a window in which the engine held back a
  // clean BIRsp past its cycle is not a measurement at that condition.
  function automatic void check_host_latency();
    int clean;
    int late;
    int dirty;
    int dirty_min;
    int dirty_max;
    clean = 0;
    late = 0;
    foreach (model.clean_rsp_latency[latency]) begin
      clean += model.clean_rsp_latency[latency];
      if (latency != model.clean_birsp_latency) late += model.clean_rsp_latency[latency];
    end
    dirty = 0;
    dirty_min = 0;
    dirty_max = 0;
    foreach (model.dirty_rsp_latency[latency]) begin
      if (dirty == 0) dirty_min = latency;
      dirty += model.dirty_rsp_latency[latency];
      dirty_max = latency;
    end
    model.note($sformatf("workload: %0d clean BIRsps, %0d of them %0d cycles after the BISnp", clean,
                         clean - late, model.clean_birsp_latency));
    model.note($sformatf("workload: %0d BIRsps behind a MemWr, %0d to %0d cycles after the BISnp", dirty,
                         dirty_min, dirty_max));
    if (clean == 0 || late > 0)
      model.fail($sformatf("%0d of %0d clean BIRsps missed the host's %0d cycles", late, clean,
                           model.clean_birsp_latency));
  endfunction

  task automatic test_workload();
    real host_pct;
    real acc_pct;
    real dirty_pct;
    real ndr_per_cycle;
    real start_ns;
    real end_ns;
    logic [31:0] status1;
    int busy_max;
    int busy_reads;
    bit sampling;
    boot();
    check_fresh_status();

    // fill every way of every set
    model.note("workload: warming the filter with 8192 host lines");

    // set the host of the Throughput section
    model.snoop_latency = 20;
    model.clean_birsp_latency = 24;
    wl_host_limit = 8192;
    workload_on = 1;
    while (wl_slot < wl_host_limit) mwait(1);
    wait_idle(2000, "warm-up");
    if (model.count_bisnp_any(0) != 0) model.fail("evictions during the warm-up, which only fills free ways");

    // every host read misses and evicts from here on
    model.note("workload: measuring");
    wl_host_limit = NEVER;
    wl_acc_slot = wl_slot;
    wl_acc_enable = 1;
    max_bi_live = 0;
    mwait(100);
    start_ns = $realtime;
    busy_max = 0;
    busy_reads = 0;
    sampling = 1;
    model.clean_rsp_latency.delete();
    model.dirty_rsp_latency.delete();

    // read bi_busy from STATUS1 all through the window
    fork
      begin
        measure_window(2000, host_pct, acc_pct, dirty_pct, ndr_per_cycle);
        end_ns = $realtime;
        sampling = 0;
      end
      while (sampling) begin
        ahb_read({20'd0, REG_STATUS1}, status1);
        busy_reads++;
        if (int'(status1[24:19]) > busy_max) busy_max = int'(status1[24:19]);
      end
    join
    $display("FIGURE workload_window_start_ns %0.1f", start_ns);
    $display("FIGURE workload_window_end_ns %0.1f", end_ns);
    workload_on = 0;
    $display("FIGURE host_rate_pct %0.1f", host_pct);
    $display("FIGURE accel_rate_pct %0.1f", acc_pct);
    $display("FIGURE dirty_rate_pct %0.1f", dirty_pct);
    $display("FIGURE ndr_messages_per_cycle %0.3f", ndr_per_cycle);
    $display("FIGURE ndr_occupancy_pct %0.1f", 50.0 * ndr_per_cycle);
    $display("FIGURE bi_live_max %0d", max_bi_live);
    $display("FIGURE bi_depth %0d", BI_DEPTH);
    $display("FIGURE bi_busy_max %0d", busy_max);
    model.note($sformatf("workload: STATUS1 read %0d times in the window", busy_reads));
    check_host_latency();
    if (host_pct < 100.0 || acc_pct < 100.0 || dirty_pct < 100.0)
      model.fail($sformatf("sustained rates below the specification: host %0.1f%%, accelerator %0.1f%%, dirty %0.1f%%",
                     host_pct, acc_pct, dirty_pct));
    model.note("workload: draining");
    wait_idle(3000, "workload");
  endtask

  // ---------------------------------------------------------------------------
  // Latency, through bus and the host request table

  task automatic host_case(logic [3:0] opcode, logic [2:0] snptype, line_t line);
    int tag;
    tag = model.host_request(opcode, snptype, line);
    wait_host(tag);
    mwait(2);
  endtask

  task automatic test_latency();
    line_t line;
    int tag;
    longint since;
    boot();
    check_fresh_status();

    // filter misses with nothing else in flight
    model.note("latency: one filter miss per bank");
    worst_latency = 0;
    for (int bank = 0; bank < 8; bank++) begin
      line = fresh_line(bank, 17);
      tag = model.host_request(REQ_MEMRD, (bank % 2) ? SNP_INV : SNP_DATA, line);
      wait_host(tag);
      if (!hrd_latency.exists(tag)) model.fail($sformatf("no mc_hrd latency recorded for tag %h", tag));
      else if (hrd_latency[tag] > worst_latency) worst_latency = hrd_latency[tag];
      mwait(4);
    end
    $display("FIGURE miss_latency_cycles %0d", worst_latency);
    if (worst_latency > 7) model.fail($sformatf("filter miss latency %0d cycles, the limit is 7", worst_latency));

    // through bus
    model.note("latency: through bus");
    rr_marker_in = -1;
    rr_marker_out = -1;
    @(posedge fclk);
    rr_send_marker = 1;
    fwait(6);
    if (rr_marker_in < 0 || rr_marker_out < 0) model.fail("through-bus marker not seen");
    else $display("FIGURE rr_latency_cycles %0d", rr_marker_out - rr_marker_in);
    if (rr_marker_out - rr_marker_in != 1) model.fail("through bus latency is not one fclk cycle");

    // every row of the host request table, then the filter state it left
    model.note("latency: host request table");
    for (int snp = 0; snp < 4; snp++) begin
      line = fresh_line(2, 20 + snp);
      host_case(REQ_MEMRD, 3'(snp), line);
    end
    host_case(REQ_MEMINV, SNP_INV, fresh_line(2, 30));
    for (int op = 2; op < 16; op += 3) host_case(4'(op), 3'(op % 4), fresh_line(2, 31));

    // SnpData to a line in E keeps E, so the accelerator read must snoop
    line = fresh_line(3, 40);
    host_hold(line, H_E);
    model.hcache[line].state = H_I;
    host_case(REQ_MEMRD, SNP_DATA, line);
    model.host_drop(line);
    since = model.cycle;
    acc_do(ACC_READ, line, 0);
    expect_bisnp(line, BISNP_DATA, 1, since, "read of a line left in E by SnpData");

    // MemInv with SnpNoOp takes the line out of the filter
    line = fresh_line(3, 41);
    host_hold(line, H_S);
    model.host_drop(line);
    host_case(REQ_MEMINV, SNP_NOOP, line);
    since = model.cycle;
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 0, since, "write after MemInv SnpNoOp");

    // uncached reads leave the filter alone
    line = fresh_line(3, 42);
    host_case(REQ_MEMRD, SNP_CUR, line);
    host_case(REQ_MEMRD, SNP_NOOP, line);
    since = model.cycle;
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 0, since, "write after uncached host reads");

    // MemWr with metavalue S leaves the line shared
    line = fresh_line(3, 43);
    host_hold(line, H_M);
    void'(model.host_writeback(line, META_S, 0));
    wait_idle(500, "MemWr S");
    since = model.cycle;
    acc_do(ACC_READ, line, 0);
    expect_bisnp(line, BISNP_DATA, 0, since, "read of a line written back as S");
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 1, since, "write to a line written back as S");

    // MemWr S (11) of a clean line, with the shared copy kept
    line = fresh_line(3, 46);
    host_hold(line, H_E);
    void'(model.host_writeback(line, META_S, 0));
    wait_idle(500, "MemWr S of a clean line");
    since = model.cycle;
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 1, since, "write after MemWr S with the shared copy kept");

    // MemWr Any (10) leaves the line exclusive to the host
    line = fresh_line(3, 47);
    host_hold(line, H_E);
    void'(model.host_writeback(line, META_ANY, 0));
    wait_idle(500, "MemWr Any of a clean line");
    since = model.cycle;
    acc_do(ACC_READ, line, 0);
    expect_bisnp(line, BISNP_DATA, 1, since, "read after MemWr Any with the exclusive copy kept");

    // the host changes the line that it kept after MemWr Any
    line = fresh_line(3, 48);
    host_hold(line, H_M);
    void'(model.host_writeback(line, META_ANY, 0));
    wait_idle(500, "MemWr Any of a modified line");
    model.host_modify(line);
    since = model.cycle;
    acc_do(ACC_READ, line, 1);
    expect_bisnp(line, BISNP_DATA, 1, since, "read of a line changed after MemWr Any");

    // MemWr with metavalue I takes it out
    line = fresh_line(3, 44);
    host_hold(line, H_M);
    void'(model.host_writeback(line, META_I, 0));
    wait_idle(500, "MemWr I");
    since = model.cycle;
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 0, since, "write to a line written back as I");

    // MemInv SnpInv gives E without a memory read
    line = fresh_line(3, 45);
    host_case(REQ_MEMINV, SNP_INV, line);
    since = model.cycle;
    acc_do(ACC_READ, line, 1);
    expect_bisnp(line, BISNP_DATA, 1, since, "read of a line taken by MemInv SnpInv");

    wait_idle(2000, "latency run");
  endtask

  // ---------------------------------------------------------------------------
  // Back-invalidate flows

  task automatic test_bi_flows();
    htxn_t txn;
    int filler_count;
    int blocked_limit;
    line_t line;
    line_t other;
    int tag;
    int acc_tag;
    longint since;
    boot();
    check_fresh_status();
    model.snoop_latency = 20;
    model.snoop_keep_s_pct = 0;

    model.note("bi_flows: accelerator read and write against S, E and modified lines");
    line = fresh_line(1, 3);
    host_hold(line, H_S);
    since = model.cycle;
    acc_do(ACC_READ, line, 0);
    expect_bisnp(line, BISNP_DATA, 0, since, "read of an S line");
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 1, since, "write to an S line");

    line = fresh_line(1, 4);
    host_hold(line, H_E);
    since = model.cycle;
    acc_do(ACC_READ, line, 0);
    expect_bisnp(line, BISNP_DATA, 1, since, "read of a clean E line");

    line = fresh_line(1, 5);
    host_hold(line, H_M);
    since = model.cycle;
    acc_do(ACC_READ, line, 1);
    expect_bisnp(line, BISNP_DATA, 1, since, "read of a modified line");
    if (model.memory_value(line) != model.hcache[line].stamp && model.hcache[line].state != H_I)
      model.fail("forwarded line was not written to memory");

    model.snoop_keep_s_pct = 100;
    line = fresh_line(1, 6);
    host_hold(line, H_M);
    since = model.cycle;
    acc_do(ACC_READ, line, 1);
    expect_bisnp(line, BISNP_DATA, 1, since, "read of a modified line kept shared");
    acc_do(ACC_READ, line, 0);
    expect_bisnp(line, BISNP_DATA, 1, since, "second read of a line left shared");
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 1, since, "write to a line left shared");
    model.snoop_keep_s_pct = 0;

    line = fresh_line(1, 7);
    host_hold(line, H_M);
    since = model.cycle;
    acc_do(ACC_WRITE, line);
    expect_bisnp(line, BISNP_INV, 1, since, "write to a modified line");
    line = fresh_line(1, 8);
    since = model.cycle;
    acc_do(ACC_WRITE, line);
    acc_do(ACC_READ, line, 0);
    expect_bisnp(line, BISNP_INV, 0, since, "write to a line the host never had");

    // BIConflict with the host read blocked by the entry
    model.note("bi_flows: BIConflict with the host read blocked");
    line = fresh_line(2, 9);
    host_hold(line, H_S);
    model.snoop_latency = 30;
    since = model.cycle;
    acc_tag = model.acc_request(ACC_WRITE, line);
    while (model.count_bisnp(line, BISNP_INV, since) == 0 && model.cycle - since < 200) mwait(1);
    mwait(2);
    tag = model.host_request(REQ_MEMRD, SNP_INV, line);

    // a blocked request does not stop the host lane
    mwait(2);
    other = fresh_line(2, 11);
    begin
      int other_tag;
      other_tag = model.host_request(REQ_MEMRD, SNP_DATA, other);
      wait_host(other_tag, 20);
      if (!model.host_txn(tag, txn)) model.fail("blocked host read completed before the entry that blocks it ended");
    end
    wait_idle(1000, "blocked BIConflict case");
    if (!model.acked_blocked.exists(tag))
      model.fail("host read to a line under back-invalidate was not held behind the BIConflictAck");
    model.snoop_latency = 20;

    // BIConflict after the host read passed, Cmp-E ahead of the ack
    model.note("bi_flows: BIConflict with the host read already looked up");
    line = fresh_line(2, 10);
    host_hold(line, H_S);
    model.snoop_latency = 2;
    host_ready_pct = 100;
    force_ndr_low = 1;
    tag = model.host_request(REQ_MEMRD, SNP_INV, line);
    mwait(12);
    acc_tag = model.acc_request(ACC_READ, line);
    mwait(30);
    force_ndr_low = 0;
    wait_idle(1000, "passed BIConflict case");
    if (model.acked_blocked.exists(tag))
      model.fail("BIConflictAck came before the Cmp-E of a host read that had passed");
    model.snoop_latency = 20;

    // BIConflict after the host read passed, its Cmp-E behind a backlog of NDRs
    model.note("bi_flows: BIConflict with the passed host read behind other NDRs");
    line = fresh_line(2, 13);
    host_hold(line, H_S);
    model.snoop_latency = 2;
    force_ndr_low = 1;
    for (int k = 0; k < 6; k++) void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(3 + k % 4, 40 + k)));
    mwait(4);
    tag = model.host_request(REQ_MEMRD, SNP_INV, line);
    mwait(12);
    acc_tag = model.acc_request(ACC_READ, line);
    mwait(30);
    force_ndr_low = 0;
    wait_idle(1000, "passed BIConflict case behind other NDRs");
    if (model.acked_blocked.exists(tag))
      model.fail("BIConflictAck came before the Cmp-E of a host read that had passed, behind other NDRs");
    model.snoop_latency = 20;

    // several requests wait on one entry
    model.note("bi_flows: waiters on one back-invalidate");
    line = fresh_line(4, 11);
    host_hold(line, H_M);
    since = model.cycle;
    acc_tag = model.acc_request(ACC_READ, line);
    model.atxn[acc_tag].expect_forward = 1;
    void'(model.acc_request(ACC_READ, line));
    void'(model.acc_request(ACC_WRITE, line));
    void'(model.acc_request(ACC_READ, line));
    wait_idle(1000, "waiters");
    expect_bisnp(line, BISNP_DATA, 1, since, "waiters on one read entry");

    // a host read behind an accelerator write that is held at mc_awr
    model.note("bi_flows: host read behind a held accelerator write");
    line = fresh_line(5, 12);
    model.mc_ready_mode[CH_AWR] = READY_LOW;
    acc_tag = model.acc_request(ACC_WRITE, line);
    mwait(12);
    tag = model.host_request(REQ_MEMRD, SNP_DATA, line);
    mwait(40);
    model.mc_ready_mode[CH_AWR] = READY_ALWAYS;
    wait_idle(1000, "held accelerator write");
    line = fresh_line(5, 13);
    other = fresh_line(5, 14);
    model.mc_ready_mode[CH_AWR] = READY_LOW;
    acc_tag = model.acc_request(ACC_WRITE, line);
    void'(model.acc_request(ACC_READ, line));
    mwait(10);
    tag = model.host_request(REQ_MEMRD, SNP_INV, line);
    void'(model.host_request(REQ_MEMRD, SNP_DATA, other));
    mwait(30);
    model.mc_ready_mode[CH_AWR] = READY_ALWAYS;
    wait_idle(1000, "held accelerator write and read");

    // An accelerator write must reach mc_awr after an earlier read of its line has
    // been accepted on mc_ard, and that read returns the value from before the write.
    // Reads of other lines ahead of it keep the held read off the head of mc_ard.
    model.note("bi_flows: accelerator write behind an earlier read held at mc_ard");
    for (int ahead = 0; ahead < 3; ahead++) begin
      for (int shared = 0; shared < 2; shared++) begin
        for (int gap = 0; gap < 4; gap += 3) begin
          int unsigned old_value;
          int unsigned new_value;
          int first_read;
          int second_read;
          line = fresh_line(5, 20 + ahead);
          acc_do(ACC_WRITE, line);
          old_value = model.memory_value(line);
          if (shared) host_hold(line, H_S);
          since = model.cycle;
          order_line = line;
          order_ard_at.delete();
          order_ard_value.delete();
          order_awr_offered = -1;
          order_watch = 1;
          model.mc_ready_mode[CH_ARD] = READY_LOW;
          for (int i = 0; i < ahead; i++) void'(model.acc_request(ACC_READ, fresh_line(6, 20 + i)));
          first_read = model.acc_request(ACC_READ, line);
          mwait(gap);
          acc_tag = model.acc_request(ACC_WRITE, line);
          new_value = model.atxn[acc_tag].stamp;
          second_read = model.acc_request(ACC_READ, line);
          mwait(50);
          if (order_awr_offered >= 0)
            model.fail($sformatf("mc_awr offered line %h at cycle %0d while an earlier read of it waits at mc_ard",
                                 line, order_awr_offered));
          model.mc_ready_mode[CH_ARD] = READY_ALWAYS;
          wait_idle(1000, "write behind a held read");
          order_watch = 0;

          // order at the ports and the values returned
          if (!order_ard_at.exists(first_read) || !order_ard_at.exists(second_read) || order_awr_offered < 0) begin
            model.fail($sformatf("line %h: reads or write missing at the memory controller", line));
          end else begin
            if (order_awr_offered <= order_ard_at[first_read])
              model.fail($sformatf("mc_awr offered line %h at cycle %0d, the earlier read was accepted on mc_ard at %0d",
                                   line, order_awr_offered, order_ard_at[first_read]));
            if (order_ard_value[first_read] != old_value)
              model.fail($sformatf("read ahead of a write to line %h returned value %0d, expected the old value %0d",
                                   line, order_ard_value[first_read], old_value));
            if (order_ard_value[second_read] != new_value)
              model.fail($sformatf("read behind a write to line %h returned value %0d, expected the new value %0d",
                                   line, order_ard_value[second_read], new_value));
          end
          expect_bisnp(line, BISNP_INV, shared, since, "write behind a held read");
        end
      end
    end

    // an accelerator read behind a writeback held at mc_hwr
    model.note("bi_flows: accelerator read behind a held writeback");
    for (int gap = 0; gap < 4; gap++) begin
      line = fresh_line(6, 15 + gap);
      host_hold(line, H_M);
      model.mc_ready_mode[CH_HWR] = READY_LOW;
      void'(model.host_writeback(line, META_I, 0));
      mwait(gap);
      void'(model.acc_request(ACC_READ, line));
      mwait(30);
      model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
      wait_idle(1000, "held writeback");
    end

    // the host writes back on its own while the snoop is on its way
    model.note("bi_flows: voluntary writeback crossing a snoop");
    for (int gap = 0; gap < 6; gap++) begin
      line = fresh_line(7, 20 + gap);
      host_hold(line, H_M);
      acc_tag = model.acc_request(gap % 2 ? ACC_WRITE : ACC_READ, line);
      mwait(gap);
      void'(model.host_writeback(line, META_I, 0));
      wait_idle(1000, "crossing writeback");
    end

    // Just before the BISnpInv of the accelerator's write of X, the host writes X back
    // with metavalue Any and keeps it clean. Once that MemWr has its Cmp, mc_hwr is
    // held and three other lines wait in the line buffer. The host then answers the
    // BISnpInv with a second, clean MemWr of X and BIRspI. Both MemWr attach to the
    // write entry, so the write must reach mc_awr after the second one reaches mc_hwr,
    // and memory must end with the accelerator's line.
    model.note("bi_flows: accelerator write entry with a second writeback attached");
    begin
      line_t others[3];
      atxn_t request;
      birsp_t answer;
      int first_wb;
      int second_wb;
      int unsigned written;
      int guard;
      line = fresh_line(0, 30);
      host_hold(line, H_M);
      foreach (others[i]) begin
        others[i] = fresh_line(i + 1, 30);
        host_hold(others[i], H_M);
      end
      model.snoop_hold = 1;
      since = model.cycle;
      acc_tag = model.acc_request(ACC_WRITE, line);
      written = model.atxn[acc_tag].stamp;
      guard = 0;
      while (!(model.acc_txn(acc_tag, request) && request.accepted >= 0) && guard < 100) begin
        mwait(1);
        guard++;
      end
      mwait(4);
      first_wb = model.host_writeback(line, META_ANY, 0);
      guard = 0;
      while (model.count_bisnp(line, BISNP_INV, since) == 0 && guard < 200) begin
        mwait(1);
        guard++;
      end
      wait_host(first_wb, 200);

      // hold mc_hwr behind three other writebacks, then answer the snoop
      mwait(2);
      model.mc_ready_mode[CH_HWR] = READY_LOW;
      foreach (others[i]) void'(model.host_writeback(others[i], META_I, 0));
      mwait(20);
      second_wb = model.host_writeback(line, META_I, 1);
      wait_beat0(second_wb);
      foreach (model.snoops[i]) if (model.snoops[i].line == line) begin
        answer.bitag = model.snoops[i].bitag;
        answer.opcode = BIRSP_I;
        answer.offer_at = 0;
        answer.clean = 0;
        model.snoops[i].phase = 4;
        model.birsp_q.push_back(answer);
      end
      mwait(40);
      model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
      model.snoop_hold = 0;
      wait_idle(1000, "second writeback attached to a write entry");
      expect_bisnp(line, BISNP_INV, 1, since, "write entry with a second writeback");
      if (model.memory_value(line) != written)
        model.fail($sformatf("memory holds value %0d of line %h after the accelerator write of value %0d and the writebacks attached to its entry",
                             model.memory_value(line), line, written));
    end

    // The host holds a clean line in E and writes it back after the BISnp, and answers
    // BIRspI at once because the line was clean. The MemWr waits in the RwD input
    // behind beat 1 of another writeback, for which mc_hwr has room for one beat only.
    // The entry must not end before the MemWr has attached, and a read entry must not
    // forward the line before both beats are buffered.
    model.note("bi_flows: clean writeback behind a held one, snoop answered at once");
    for (int write = 0; write < 2; write++) begin
      line_t first;
      line_t second;
      birsp_t early;
      int guard;
      first = fresh_line(3, 70 + write);
      second = fresh_line(3, 72 + write);
      line = fresh_line(4, 70 + write);
      host_hold(first, H_M);
      host_hold(second, H_M);
      host_hold(line, H_E);
      model.snoop_hold = 1;
      since = model.cycle;
      acc_tag = model.acc_request(write ? ACC_WRITE : ACC_READ, line);
      if (!write) model.atxn[acc_tag].expect_forward = 1;
      guard = 0;
      while (model.snoops.size() == 0 && guard < 200) begin
        mwait(1);
        guard++;
      end

      // fill mc_hwr with the first line, then let one beat go
      model.mc_beats_allowed[CH_HWR] = 0;
      tag = model.host_writeback(first, META_I, 0);
      wait_until_accepted(tag);
      mwait(4);
      model.mc_beats_allowed[CH_HWR] = 1;
      mwait(6);
      void'(model.host_writeback(second, META_I, 0));
      void'(model.host_writeback(line, META_I, 0));
      mwait(12);
      foreach (model.snoops[i]) if (model.snoops[i].line == line) begin
        early.bitag = model.snoops[i].bitag;
        early.opcode = BIRSP_I;
        model.snoops[i].phase = 4;
        model.birsp_q.push_back(early);
      end
      mwait(30);
      if (!model.atxn.exists(acc_tag))
        model.fail("accelerator request finished while its line's writeback was held in the RwD input");
      model.mc_beats_allowed[CH_HWR] = -1;
      model.snoop_hold = 0;
      wait_idle(1000, "clean writeback behind a held one");
      expect_bisnp(line, write ? BISNP_INV : BISNP_DATA, 1, since, "clean writeback behind a held one");
      acc_do(ACC_READ, line, 0);
    end

    // Hold NDR while writebacks finish on mc_hwr, with four stale BIConflictAck
    // messages queued ahead, so that both writeback Cmp messages wait for room.
    // In the later passes a snoop answer waits for a writeback entry while its
    // BIRsp is already in, and must still forward its own line. The last pass
    // puts that entry low in the tracker, behind BI_DEPTH - 3 live read entries.
    model.note("bi_flows: writebacks and a forward held behind NDR");
    for (int pass = 0; pass < 3; pass++) begin
      line_t held[2];
      line_t fillers[$];
      logic [31:0] status0;
      logic [31:0] status1;
      logic [15:0] stale;
      settle();
      read_status(status0, status1);
      stale = status0[15:0];
      for (int i = 0; i < 2; i++) begin
        held[i] = fresh_line(3, 40 + 4 * pass + i);
        host_hold(held[i], H_M);
      end
      line = fresh_line(3, 42 + 4 * pass);
      if (pass > 0) host_hold(line, H_M);

      // take all but three entries with snoops answered late
      if (pass == 2) begin
        for (int i = 0; i < BI_DEPTH - 3; i++) begin
          fillers.push_back(fresh_line(i % 8, 200 + i / 8));
          void'(model.host_request(REQ_MEMRD, SNP_INV, fillers[i]));
        end
        wait_idle(2000, "taking the filler lines");
        model.snoop_latency = 400;
        foreach (fillers[i]) void'(model.acc_request(ACC_READ, fillers[i]));
        mwait(60);
        model.snoop_latency = 20;
      end

      model.mc_ready_mode[CH_HWR] = READY_LOW;
      force_ndr_low = 1;
      repeat (4) void'(model.host_conflict(fresh_line(3, 44 + 4 * pass), -1));
      foreach (held[i]) void'(model.host_writeback(held[i], META_I, 0));
      if (pass > 0) begin
        acc_tag = model.acc_request(ACC_READ, line);
        model.atxn[acc_tag].expect_forward = 1;
      end
      mwait(40);
      model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
      mwait(40);
      force_ndr_low = 0;
      wait_idle(2000, "writebacks behind NDR");
      foreach (held[i]) if (model.hline(held[i]).wr_tag >= 0)
        model.fail($sformatf("writeback of line %h got no Cmp after NDR was released", held[i]));
      settle();
      read_status(status0, status1);
      if (status0[15:0] != stale + 16'd4)
        model.fail($sformatf("stale_count went from %0d to %0d after four stale BIConflict", stale, status0[15:0]));
    end

    // A writeback held at mc_hwr against an accelerator request at each offset.
    // A request whose stage 5 comes after the MemWr's stage 2 sees its host-tracker
    // entry and waits, so it must not snoop the line. A write reaches stage 1 one
    // cycle later than a read, with its beat 1.
    model.note("bi_flows: held writeback against an accelerator request at every offset");
    for (int offset = -4; offset <= 4; offset++) begin
      for (int write = 0; write < 2; write++) begin
        atxn_t request;
        int wb_tag;
        longint acc_at;
        longint beat0_at;
        int guard;
        line = fresh_line(offset + 4, 50 + write);
        host_hold(line, H_M);
        model.mc_ready_mode[CH_HWR] = READY_LOW;
        since = model.cycle;
        if (offset < 0) begin
          acc_tag = model.acc_request(write ? ACC_WRITE : ACC_READ, line);
          mwait(-offset);
          wb_tag = model.host_writeback(line, META_I, 0);
        end else begin
          wb_tag = model.host_writeback(line, META_I, 0);
          mwait(offset);
          acc_tag = model.acc_request(write ? ACC_WRITE : ACC_READ, line);
        end

        // record when each side was accepted
        acc_at = -1;
        beat0_at = -1;
        guard = 0;
        while ((acc_at < 0 || beat0_at < 0) && guard < 100) begin
          if (acc_at < 0 && model.acc_txn(acc_tag, request) && request.accepted >= 0) acc_at = request.accepted;
          if (beat0_at < 0 && model.host_txn(wb_tag, txn) && txn.beat0_at >= 0) beat0_at = txn.beat0_at;
          mwait(1);
          guard++;
        end
        if (acc_at < 0 || beat0_at < 0) model.fail("accelerator request or writeback not accepted with mc_hwr held");
        mwait(60);
        model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
        wait_idle(1000, "held writeback against an accelerator request");
        if (beat0_at - acc_at <= (write ? 3 : 2))
          expect_bisnp(line, write ? BISNP_INV : BISNP_DATA, 0, since,
                       $sformatf("%s accepted %0d cycles after the writeback beat 0", write ? "write" : "read",
                                 acc_at - beat0_at));
        acc_do(ACC_READ, line, 0);
      end
    end

    // Request A meets a back-invalidate of its line that starts after its race
    // check, while requests B and C, back to back, hit the race check on live
    // entries a few cycles later. Every pairing of the blocks is tried.
    model.note("bi_flows: blocked at the lookup and at the race check together");
    for (int lead = 0; lead < 6; lead++) begin
      for (int gap = 1; gap <= 6; gap++) begin
        line_t third;
        int third_tag;
        line = fresh_line(0, 60 + gap);
        other = fresh_line(4, 60 + gap);
        third = fresh_line(5, 60 + gap);
        host_hold(line, H_E);
        host_hold(other, H_S);
        host_hold(third, H_S);
        model.snoop_hold = 1;
        since = model.cycle;
        void'(model.acc_request(ACC_WRITE, other));
        void'(model.acc_request(ACC_WRITE, third));
        while (model.count_bisnp(third, BISNP_INV, since) == 0 && model.cycle - since < 200) mwait(1);
        void'(model.acc_request(ACC_READ, line));
        mwait(lead);
        void'(model.host_request(REQ_MEMRD, SNP_DATA, line));
        mwait(gap);
        tag = model.host_request(REQ_MEMRD, SNP_DATA, other);
        third_tag = model.host_request(REQ_MEMRD, SNP_DATA, third);
        mwait(40);
        model.snoop_hold = 0;
        wait_host(tag, 1000);
        wait_host(third_tag, 1000);
        wait_idle(1000, "blocked at the lookup and at the race check");
      end
    end

    // Writebacks A and B hold mc_hwr, A between its beats, and beat 0 of the MemWr of
    // the read line waits behind them in the RwD input. The read follows 0 to 20 cycles
    // later and must not reach memory before that writeback.
    model.note("bi_flows: accelerator read behind a MemWr waiting in the RwD input");
    for (int offset = 0; offset <= 20; offset++) begin
      line_t first;
      line_t second;
      int wb_tag;
      int guard;
      first = fresh_line(1, 150 + offset);
      second = fresh_line(2, 150 + offset);
      line = fresh_line(3, 150 + offset);
      host_hold(first, H_M);
      host_hold(second, H_M);
      host_hold(line, H_M);

      // let beat 0 of A go, then hold mc_hwr
      model.mc_beats_allowed[CH_HWR] = 1;
      void'(model.host_writeback(first, META_I, 0));
      guard = 0;
      while (model.mc_beats_allowed[CH_HWR] != 0 && guard < 100) begin
        mwait(1);
        guard++;
      end
      tag = model.host_writeback(second, META_I, 0);
      wait_until_accepted(tag);
      wb_tag = model.host_writeback(line, (offset % 2) ? META_S : META_I, 0);
      guard = 0;
      while (model.host_txn(wb_tag, txn) && txn.beat0_at < 0 && guard < 100) begin
        mwait(1);
        guard++;
      end
      mwait(offset);
      since = model.cycle;
      void'(model.acc_request(ACC_READ, line));

      // resume mc_hwr after 50 to 53 cycles, one beat in 20
      mwait(50 + offset % 4);
      guard = 0;
      while (model.hline(line).wr_tag >= 0 && guard < 20) begin
        model.mc_beats_allowed[CH_HWR] = 1;
        mwait(20);
        guard++;
      end
      model.mc_beats_allowed[CH_HWR] = -1;
      wait_idle(1000, "read behind a waiting MemWr");
      expect_bisnp(line, BISNP_DATA, 0, since, $sformatf("read %0d cycles after beat 0 of its line's MemWr", offset));
    end

    // A host that writes back a clean line may send the BIRsp after beat 0 of the MemWr.
    // Reads of 32 exclusive lines take every entry, and the host answers them one at a
    // time with beat 1 held for 16 cycles after the BIRsp, so that each entry forwards a
    // line that reaches the buffer only after its BIRsp.
    model.note("bi_flows: BIRsp between the beats of a clean writeback, in every entry");
    begin
      line_t clean_lines[$];
      int read_tags[$];
      bit answered[int];
      birsp_t answer;
      snoop_t snoop;
      int wb_tag;
      int guard;

      // take the lines exclusive and clean
      for (int i = 0; i < BI_DEPTH; i++) clean_lines.push_back(fresh_line(i % 8, 180 + i / 8));
      foreach (clean_lines[i]) void'(model.host_request(REQ_MEMRD, SNP_INV, clean_lines[i]));
      wait_idle(2000, "taking the clean lines");

      // read each line with the snoops held
      model.snoop_hold = 1;
      foreach (clean_lines[i]) begin
        read_tags.push_back(model.acc_request(ACC_READ, clean_lines[i]));
        model.atxn[read_tags[i]].expect_forward = 1;
      end
      guard = 0;
      while (model.snoops.size() < BI_DEPTH && guard < 400) begin
        mwait(1);
        guard++;
      end
      if (model.snoops.size() != BI_DEPTH)
        model.fail($sformatf("%0d BISnp for the reads of %0d clean lines", model.snoops.size(), BI_DEPTH));

      // answer each snoop between the beats of its writeback
      guard = 0;
      while (model.snoops.size() > 0 && guard < 4 * BI_DEPTH) begin
        snoop = model.snoops[0];
        guard++;
        rwd_hold_beat1 = 1;
        wb_tag = model.host_writeback(snoop.line, META_I, 1);
        wait_beat0(wb_tag);
        since = model.cycle;
        answer.bitag = snoop.bitag;
        answer.opcode = BIRSP_I;
        answer.offer_at = 0;
        answer.clean = 0;
        model.snoops[0].phase = 4;
        model.birsp_q.push_back(answer);
        while (model.birsp_time(int'(snoop.bitag)) < since && model.cycle - since < 100) mwait(1);
        mwait(16);
        rwd_hold_beat1 = 0;
        wait_until_accepted(wb_tag);
        answered[int'(snoop.bitag[IDX_W-1:0])] = 1;
      end
      model.snoop_hold = 0;
      wait_idle(2000, "reads answered between the beats of clean writebacks");
      model.note($sformatf("bi_flows: %0d of %0d entries forwarded a line whose beat 1 followed the BIRsp",
                           answered.num(), BI_DEPTH));
      if (answered.num() != BI_DEPTH)
        model.fail($sformatf("only %0d of %0d entries were answered between the beats of a clean writeback",
                             answered.num(), BI_DEPTH));
    end
    host_flush();

    // random mix on a few lines
    model.note("bi_flows: random mix on few lines");
    random_mix(10000, 12, 2);
    host_flush();

    // With bi_limit 1, a miss evicts W and takes the only entry, a second miss waits
    // for one, and the host's upgrade of W passes the race check behind it. The host
    // answers W's BISnpInv only after the BIConflictAck.
    model.note("bi_flows: BIConflict of an upgrade behind a miss that waits for an entry");
    for (int gap = 1; gap <= 5; gap++) begin
      line_t set_a[4];
      line_t set_b[4];
      line_t probe;
      line_t victim;
      int victim_way;
      int upgrade;
      set_settings(settings_word(1, 30, 1, 0));
      fill_set(3, 224 + 2 * gap, H_S, set_a);
      fill_set(3, 225 + 2 * gap, H_S, set_b);

      // find the victim pointer with one eviction in the bank
      probe = fresh_line(3, 224 + 2 * gap);
      since = model.cycle;
      host_get(probe, 0);
      wait_idle(1000, "eviction that finds the victim pointer");
      victim_way = -1;
      foreach (set_a[way]) if (model.count_bisnp(set_a[way], BISNP_INV, since) == 1) victim_way = way;
      if (victim_way < 0) begin
        model.fail("no eviction in a full set of shared lines");
        continue;
      end
      victim = set_a[(victim_way + 1) % 4];

      // evicting miss, waiting miss, then the upgrade of the next victim
      model.snoop_latency = 2;
      since = model.cycle;
      void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(3, 224 + 2 * gap)));
      mwait(1);
      void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(3, 225 + 2 * gap)));
      mwait(gap);
      upgrade = model.host_request(REQ_MEMRD, SNP_INV, victim);
      wait_idle(3000, $sformatf("upgrade %0d cycles behind a miss that waits for an entry", gap));
      model.note($sformatf("bi_flows: upgrade %0d cycles behind, %0d BISnpInv to its line, %0s", gap,
                           model.count_bisnp(victim, BISNP_INV, since),
                           model.acked_blocked.exists(upgrade) ? "acknowledged first" : "not acknowledged first"));
      model.snoop_latency = 20;

      // a hung engine is cleared by an mclk reset, after which the host holds nothing
      if (!model.host_idle() || !model.acc_idle()) begin
        reset_pins(1, 0, 40.0);
        wait_engine_ready();
        foreach (model.hcache[held]) begin
          model.hcache[held].state = H_I;
          model.hcache[held].snoops = 0;
        end
        settle();
      end
    end
    set_settings(SETTINGS_DEFAULT);
    host_flush();

    // An upgrade of W looked up before a miss evicts W: its Cmp-E, held with its
    // read at mc_hrd, must go out before the BIConflictAck of W.
    model.note("bi_flows: BIConflict of an upgrade looked up before the eviction of its line");
    for (int gap = 6; gap <= 8; gap++) begin
      line_t set_a[4];
      line_t probe;
      line_t victim;
      int victim_way;
      int upgrade;
      fill_set(4, 200 + gap, H_S, set_a);

      // find the victim pointer with one eviction in the bank
      probe = fresh_line(4, 200 + gap);
      since = model.cycle;
      host_get(probe, 0);
      wait_idle(1000, "eviction that finds the victim pointer");
      victim_way = -1;
      foreach (set_a[way]) if (model.count_bisnp(set_a[way], BISNP_INV, since) == 1) victim_way = way;
      if (victim_way < 0) begin
        model.fail("no eviction in a full set of shared lines");
        continue;
      end
      victim = set_a[(victim_way + 1) % 4];

      // upgrade, then the miss that evicts its line, with mc_hrd held
      model.snoop_latency = 2;
      model.mc_beats_allowed[CH_HRD] = 0;
      since = model.cycle;
      upgrade = model.host_request(REQ_MEMRD, SNP_INV, victim);
      mwait(gap);
      void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(4, 200 + gap)));
      mwait(40);
      model.mc_beats_allowed[CH_HRD] = -1;
      wait_idle(2000, $sformatf("upgrade %0d cycles ahead of the eviction of its line", gap));
      model.note($sformatf("bi_flows: upgrade %0d cycles ahead, %0d BISnpInv to its line", gap,
                           model.count_bisnp(victim, BISNP_INV, since)));
      if (model.acked_blocked.exists(upgrade))
        model.fail($sformatf("BIConflictAck came before the Cmp-E of an upgrade looked up %0d cycles before the eviction of its line", gap));
      model.snoop_latency = 20;
    end
    host_flush();

    // Blocked reads hold the lowest host-tracker entries, and with NDR held low two reads
    // and then an upgrade of W complete. The first Cmp-S waits in the NDR register and the
    // second one ahead of the Cmp-E of the upgrade. A miss 6 cycles behind the upgrade
    // evicts W. The BIConflictAck of W must follow the Cmp-E, and the sweep over the
    // number of blocked reads moves the upgrade through the host-tracker entries.
    // Every blocked read holds a back-invalidate entry and the miss needs one more, so
    // the sweep also stops at BI_DEPTH - 1.
    model.note("bi_flows: BIConflict of an upgrade whose Cmp-E waits behind other NDRs");
    filler_count = 0;
    blocked_limit = (BI_DEPTH - 1 < HOST_DEPTH - 5) ? BI_DEPTH - 1 : HOST_DEPTH - 5;
    for (int blocked = 0; blocked <= blocked_limit; blocked++) begin
      line_t set_a[4];
      line_t held[$];
      int held_tags[$];
      line_t probe;
      line_t victim;
      int victim_way;
      int upgrade;
      fill_set(6, 120 + blocked, H_S, set_a);

      // find the victim pointer with one eviction in the bank
      probe = fresh_line(6, 120 + blocked);
      since = model.cycle;
      host_get(probe, 0);
      wait_idle(1000, "eviction that finds the victim pointer");
      victim_way = -1;
      foreach (set_a[way]) if (model.count_bisnp(set_a[way], BISNP_INV, since) == 1) victim_way = way;
      if (victim_way < 0) begin
        model.fail("no eviction in a full set of shared lines");
        continue;
      end
      victim = set_a[(victim_way + 1) % 4];

      // block reads behind unanswered snoops of accelerator writes
      for (int i = 0; i < blocked; i++) begin
        held.push_back(fresh_line(filler_count % 4, 60 + filler_count / 4));
        filler_count++;
      end
      foreach (held[i]) held_tags.push_back(model.host_request(REQ_MEMRD, SNP_DATA, held[i]));
      foreach (held_tags[i]) wait_host(held_tags[i]);
      foreach (held[i]) model.host_drop(held[i]);
      model.snoop_latency = 100000;
      foreach (held[i]) void'(model.acc_request(ACC_WRITE, held[i]));
      while (model.snoops.size() < blocked && model.cycle - since < 2000) mwait(1);
      held_tags.delete();
      foreach (held[i]) held_tags.push_back(model.host_request(REQ_MEMRD, SNP_DATA, held[i]));
      foreach (held_tags[i]) wait_until_accepted(held_tags[i]);

      // send two reads, the upgrade and the miss that evicts W
      model.snoop_latency = 2;
      force_ndr_low = 1;
      since = model.cycle;
      void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(5, 120 + blocked)));
      void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(5, 160 + blocked)));
      mwait(2);
      upgrade = model.host_request(REQ_MEMRD, SNP_INV, victim);
      model.note($sformatf("bi_flows: upgrade tag %h of line %h behind %0d blocked reads and two NDRs", upgrade, victim, blocked));
      mwait(6);
      void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(6, 120 + blocked)));
      mwait(40);
      force_ndr_low = 0;
      mwait(20);
      if (model.count_bisnp(victim, BISNP_INV, since) != 1)
        model.fail($sformatf("miss behind the upgrade with %0d blocked reads did not evict the upgraded line", blocked));
      if (model.acked_blocked.exists(upgrade))
        model.fail($sformatf("BIConflictAck came before the Cmp-E of an upgrade behind other NDRs, with %0d blocked reads", blocked));

      // answer the held snoops
      foreach (model.snoops[i]) model.snoops[i].due = model.cycle;
      model.snoop_latency = 20;
      wait_idle(2000, $sformatf("upgrade behind other NDRs with %0d blocked reads", blocked));
    end
    model.note($sformatf("bi_flows: upgrade behind other NDRs with 0 to %0d blocked reads", blocked_limit));
    host_flush();
  endtask

  // random host and accelerator traffic on a few lines, with backpressure
  task automatic random_mix(int cycles, int lines, int banks);
    line_t pool[$];
    line_t line;
    hline_t entry;
    for (int i = 0; i < lines; i++) pool.push_back(make_line(i % banks, 0, 32'h0020_0000 + i));
    model.snoop_latency = 6;
    host_ready_pct = 80;
    acc_rsp_ready_pct = 80;
    rwd_gap_pct = 20;
    acc_gap_pct = 20;
    for (int ch = 0; ch < 4; ch++) begin
      model.mc_ready_mode[ch] = READY_RANDOM;
      model.mc_ready_pct[ch] = 70;
    end
    for (int step = 0; step < cycles; step++) begin
      line = pool[pick(pool.size())];
      entry = model.hline(line);
      if (step % 200 == 0) model.snoop_latency = 2 + pick(30);

      // change the backpressure every 500 cycles
      if (step % 500 == 250) begin
        host_ready_pct = chance(50) ? 100 : 40 + pick(60);
        acc_rsp_ready_pct = chance(50) ? 100 : 40 + pick(60);
        for (int ch = 0; ch < 4; ch++) model.mc_ready_pct[ch] = chance(30) ? 100 : 20 + pick(80);
      end
      case (pick(8))
        0, 1: if (model.host_line_free(line) && model.req_q.size() < 2) begin
          if (entry.state == H_I) void'(model.host_request(REQ_MEMRD, chance(50) ? SNP_INV : SNP_DATA, line));
          else if (entry.state == H_S && chance(30)) void'(model.host_request(REQ_MEMRD, SNP_INV, line));
          else if (entry.state == H_S && chance(30)) void'(model.host_request(REQ_MEMINV, SNP_NOOP, line));
        end
        2: if (model.host_line_free(line) && entry.state == H_E && entry.data_ok) model.host_modify(line);
        3: if (model.host_line_free(line) && (entry.state == H_M || entry.state == H_E) && entry.data_ok) begin
          int unsigned meta;
          meta = pick(3);
          void'(model.host_writeback(line, (meta == 0) ? META_I : (meta == 1) ? META_S : META_ANY, 0));
        end
        4: if (model.host_line_free(line) && entry.state == H_S) model.host_drop(line);
        5, 6: if (model.acc_q.size() < 3 && model.atxn.num() < 20)
          void'(model.acc_request(chance(50) ? ACC_WRITE : ACC_READ, line));
        default: ;
      endcase
      mwait(1);
    end
    host_ready_pct = 100;
    acc_rsp_ready_pct = 100;
    rwd_gap_pct = 0;
    acc_gap_pct = 0;
    for (int ch = 0; ch < 4; ch++) model.mc_ready_mode[ch] = READY_ALWAYS;
    wait_idle(3000, "random mix");
    model.snoop_latency = 20;
  endtask
  // ---------------------------------------------------------------------------
  // Evictions, victims and one set from two lanes

  task automatic fill_set(int bank, int set, hstate_t state, output line_t lines[4]);
    int tags[4];
    for (int way = 0; way < 4; way++) begin
      lines[way] = fresh_line(bank, set);
      tags[way] = model.host_request(REQ_MEMRD, (state == H_S) ? SNP_DATA : SNP_INV, lines[way]);
    end
    for (int way = 0; way < 4; way++) wait_host(tags[way]);
    if (state == H_M) for (int way = 0; way < 4; way++) model.host_modify(lines[way]);
  endtask

  task automatic test_evictions();
    line_t lines[4];
    line_t extra;
    line_t second;
    int set;
    longint since;
    boot();
    check_fresh_status();
    model.snoop_latency = 20;
    model.snoop_keep_s_pct = 0;
    set = 0;

    // Ways 1 to 3 shared and way 0 free, victim pointer at 0 after the reset. The first
    // miss takes way 0, and the second, accepted two cycles later, looks the set up while
    // way 0 is being written, so its victim must be way 1. A hit on way 3 goes just ahead
    // of them, and a request to another bank between them.
    model.note("evictions: the way being written is not the victim");
    for (int bank = 0; bank < 8; bank++) begin
      line_t first;
      line_t second;
      int tags[4];
      longint accepted[4];
      int guard;
      htxn_t txn;
      for (int way = 0; way < 4; way++) begin
        lines[way] = fresh_line(bank, 90);
        host_hold(lines[way], H_S);
      end
      wait_host(model.host_request(REQ_MEMINV, SNP_NOOP, lines[0]));
      first = fresh_line(bank, 90);
      second = fresh_line(bank, 90);
      since = model.cycle;
      tags[0] = model.host_request(REQ_MEMRD, SNP_DATA, lines[3]);
      tags[1] = model.host_request(REQ_MEMRD, SNP_DATA, first);
      tags[2] = model.host_request(REQ_MEMRD, SNP_DATA, fresh_line((bank + 4) % 8, 90));
      tags[3] = model.host_request(REQ_MEMRD, SNP_DATA, second);
      foreach (accepted[i]) accepted[i] = -1;
      guard = 0;
      while (accepted[3] < 0 && guard < 50) begin
        foreach (tags[i]) if (accepted[i] < 0 && model.host_txn(tags[i], txn) && txn.accepted >= 0) accepted[i] = txn.accepted;
        mwait(1);
        guard++;
      end
      wait_idle(2000, "way being written");
      if (accepted[3] - accepted[1] != 2) begin
        model.fail($sformatf("bank %0d: misses accepted %0d cycles apart, the case needs 2", bank, accepted[3] - accepted[1]));
      end else begin
        expect_bisnp(lines[1], BISNP_INV, 1, since, $sformatf("bank %0d, victim beside the way being written", bank));
        expect_bisnp(first, BISNP_INV, 0, since, $sformatf("bank %0d, way being written", bank));
      end
    end

    // an eviction followed at each distance by accelerator requests to the set
    for (int op = 0; op < 2; op++) begin
      for (int distance = 0; distance <= 10; distance++) begin
        model.note($sformatf("evictions: %0s of the victim %0d cycles after the evicting miss", op ? "write" : "read", distance));
        set++;
        fill_set(3, set, H_M, lines);
        extra = fresh_line(3, set);
        void'(model.host_request(REQ_MEMRD, SNP_DATA, extra));
        mwait(distance);
        for (int way = 0; way < 4; way++) void'(model.acc_request(op ? ACC_WRITE : ACC_READ, lines[way]));
        wait_idle(2000, "eviction case");
      end
    end

    // a line under back-invalidate is never the victim
    model.note("evictions: ways in state BI are not chosen");
    set++;
    fill_set(5, set, H_M, lines);
    model.snoop_latency = 60;
    void'(model.acc_request(ACC_READ, lines[0]));
    void'(model.acc_request(ACC_READ, lines[1]));
    void'(model.acc_request(ACC_READ, lines[2]));
    mwait(20);
    extra = fresh_line(5, set);
    void'(model.host_request(REQ_MEMRD, SNP_DATA, extra));
    second = fresh_line(5, set);
    mwait(8);
    void'(model.host_request(REQ_MEMRD, SNP_INV, second));
    wait_idle(2000, "victim choice");
    model.snoop_latency = 20;

    // a set of BI ways makes the miss wait for an entry to end
    set++;
    fill_set(5, set, H_E, lines);
    model.snoop_latency = 40;
    for (int way = 0; way < 4; way++) void'(model.acc_request(ACC_READ, lines[way]));
    mwait(15);
    extra = fresh_line(5, set);
    void'(model.host_request(REQ_MEMRD, SNP_DATA, extra));
    wait_idle(2000, "set of BI ways");
    model.snoop_latency = 20;

    // An accelerator entry keeps its way in state BI until it ends. A miss to the full
    // set while the entry waits for mc_awr, or for its writeback on mc_hwr, must evict
    // another way. The entry's way moves by two each pass and the victim pointer by one
    // per eviction, so that the pointer meets the entry's way in one of the passes.
    for (int write = 1; write >= 0; write--) begin
      for (int pass = 0; pass < 4; pass++) begin
        line_t held[4];
        int way;
        int evicted;
        int guard;
        way = (2 * pass) % 4;
        model.note($sformatf("evictions: miss to a full set while the %0s entry of way %0d waits for %0s",
                             write ? "write" : "read", way, write ? "mc_awr" : "mc_hwr"));
        set++;
        for (int i = 0; i < 4; i++) begin
          held[i] = fresh_line(7, set);
          host_hold(held[i], (i == way && !write) ? H_M : H_S);
        end
        model.snoop_latency = 2;
        model.snoop_keep_s_pct = 100;
        since = model.cycle;
        if (write) begin
          model.mc_ready_mode[CH_AWR] = READY_LOW;
          void'(model.acc_request(ACC_WRITE, held[way]));
          mwait(20);
        end else begin
          model.mc_ready_mode[CH_HWR] = READY_LOW;
          void'(model.acc_request(ACC_READ, held[way]));
          guard = 0;
          while ((model.count_bisnp(held[way], BISNP_DATA, since) == 0 || model.snoops.size() > 0) && guard < 200) begin
            mwait(1);
            guard++;
          end
          mwait(20);
        end
        extra = fresh_line(7, set);
        void'(model.host_request(REQ_MEMRD, SNP_DATA, extra));
        mwait(60);
        model.mc_ready_mode[CH_AWR] = READY_ALWAYS;
        model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
        wait_idle(2000, "miss beside a live accelerator entry");
        model.snoop_latency = 20;
        model.snoop_keep_s_pct = 0;
        evicted = 0;
        for (int i = 0; i < 4; i++) if (i != way) evicted += model.count_bisnp(held[i], BISNP_INV, since);
        if (evicted != 1)
          model.fail($sformatf("miss to a full set of bank 7 evicted %0d lines beside the live entry of way %0d, expected 1",
                               evicted, way));
        expect_bisnp(held[way], BISNP_INV, write, since, "line of the live entry");
      end
    end

    // two lanes on one set in the same cycle and one cycle apart
    for (int pair = 0; pair < 6; pair++) begin
      for (int offset = 0; offset < 2; offset++) begin
        model.note($sformatf("evictions: lane pair %0d, offset %0d", pair, offset));
        set++;
        lane_pair(pair, offset, set);
      end
    end
    random_mix(3000, 14, 2);
    host_flush();

    // From an empty filter the host fills every way with a line that it keeps in S,
    // except X in bank 0, set 255, which it takes in E. Then it reads 1,200 new lines
    // at one a cycle through the banks and sets, each of which evicts, and answers each
    // BISnpInv with BIRspI BI_DEPTH - 8 cycles after it. The accelerator reads X after
    // the 300th. Once X's entry can have its BISnp, which is 7 cycles after the read's
    // handshake, the BISnpData must go out before BI_DEPTH BISnps of other entries.
    model.note("evictions: BISnp of an accelerator read among evictions at one a cycle");
    begin
      line_t exclusive_line;
      atxn_t request;
      longint read_at;
      longint snoop_at;
      int read_tag;
      int others;
      longint stream_cycles;
      int x_entry;
      reset_pins(1, 0, 40.0);
      wait_engine_ready();
      check_fresh_status();

      // Scale the host's answer to the depth, 24 cycles at 32 entries, so that the misses
      // never fill the tracker. A full tracker takes its entries back in waves and
      // snoops each wave in one pass, which hides the order of the BISnps. With free
      // entries left, the host lane keeps taking low entries while X's read takes the
      // highest free one.
      model.clean_birsp_latency = BI_DEPTH - 8;
      model.snoop_latency = model.clean_birsp_latency - 4;
      exclusive_line = make_line(0, 255, 32'h0050_0000);
      since = model.cycle;
      for (int slot = 0; slot < 8192; slot++) begin
        extra = make_line(slot % 8, (slot / 8) % 256, 32'h0050_0000 + slot / 2048);
        while (model.req_q.size() >= 2) mwait(1);
        void'(model.host_request(REQ_MEMRD, (extra == exclusive_line) ? SNP_INV : SNP_DATA, extra));
      end
      wait_idle(4000, "filling every way");
      if (model.count_bisnp_any(since) != 0) model.fail("evictions while free ways were filled after the reset");

      // host misses at one a cycle, the accelerator read among them
      since = model.cycle;
      read_tag = -1;
      read_at = -1;
      for (int n = 0; n < 1200; n++) begin
        while (model.req_q.size() >= 2) mwait(1);
        void'(model.host_request(REQ_MEMRD, SNP_DATA, make_line(n % 8, (n / 8) % 256, 32'h0050_0004 + n / 2048)));
        if (n == 300) read_tag = model.acc_request(ACC_READ, exclusive_line);
        if (read_at < 0 && read_tag >= 0 && model.acc_txn(read_tag, request) && request.accepted >= 0)
          read_at = request.accepted;
      end
      stream_cycles = model.cycle - since;
      wait_idle(4000, "evictions around an accelerator read");
      model.clean_birsp_latency = 0;

      // check that the misses kept their rate, since a full tracker hides the order
      model.note($sformatf("evictions: 1200 misses offered in %0d cycles", stream_cycles));
      if (stream_cycles > 1250)
        model.fail($sformatf("1200 evicting misses took %0d cycles, so the tracker filled and the BISnp order was not tried",
                             stream_cycles));

      // count the BISnps of other entries ahead of X's
      snoop_at = NEVER;
      foreach (model.bisnp_log[i])
        if (model.bisnp_log[i].line == exclusive_line && model.bisnp_log[i].at >= since && snoop_at == NEVER)
          snoop_at = model.bisnp_log[i].at;
      others = 0;
      foreach (model.bisnp_log[i])
        if (model.bisnp_log[i].line != exclusive_line && model.bisnp_log[i].at >= read_at + 7 &&
            model.bisnp_log[i].at < snoop_at)
          others++;
      if (read_at < 0 || snoop_at == NEVER) begin
        model.fail($sformatf("accelerator read of line %h was not accepted or not snooped among the evictions", exclusive_line));
      end else begin
        foreach (model.bisnp_log[i])
          if (model.bisnp_log[i].line == exclusive_line && model.bisnp_log[i].at == snoop_at)
            x_entry = model.bisnp_log[i].bitag[IDX_W-1:0];
        model.note($sformatf("evictions: BISnpData of line %h (entry %0d) %0d cycles after the read's handshake, behind %0d BISnps of other entries",
                             exclusive_line, x_entry, snoop_at - read_at, others));
        if (others >= BI_DEPTH)
          model.fail($sformatf("BISnpData of line %h for the accelerator read tag %h went out behind %0d BISnps of other entries once due, at most %0d allowed",
                               exclusive_line, read_tag, others, BI_DEPTH - 1));
      end
    end
  endtask

  // three ways taken, then two requests of the given lanes to the set
  task automatic lane_pair(int pair, int offset, int set);
    line_t held[4];
    line_t first;
    line_t second;
    int bank;
    bank = 6;
    for (int way = 0; way < 3; way++) begin
      held[way] = fresh_line(bank, set);
      host_hold(held[way], (way == 0) ? H_M : H_S);
    end
    first = fresh_line(bank, set);
    second = fresh_line(bank, set);
    case (pair)
      0: begin
        void'(model.host_request(REQ_MEMRD, SNP_DATA, first));
        mwait(offset);
        void'(model.host_request(REQ_MEMRD, SNP_INV, second));
      end
      1: begin
        void'(model.host_request(REQ_MEMRD, SNP_DATA, first));
        mwait(offset);
        void'(model.host_writeback(held[0], META_I, 0));
      end
      2: begin
        void'(model.host_request(REQ_MEMRD, SNP_INV, first));
        mwait(offset);
        void'(model.acc_request(ACC_WRITE, held[1]));
      end
      3: begin
        void'(model.host_writeback(held[0], META_S, 0));
        mwait(offset);
        void'(model.acc_request(ACC_READ, held[0]));
      end
      4: begin
        void'(model.acc_request(ACC_WRITE, held[1]));
        mwait(offset);
        void'(model.acc_request(ACC_WRITE, held[2]));
      end
      default: begin
        held[3] = fresh_line(bank, set);
        host_hold(held[3], H_M);
        void'(model.host_writeback(held[0], META_I, 0));
        mwait(offset);
        void'(model.host_writeback(held[3], META_S, 0));
      end
    endcase
    wait_idle(2000, "lane pair");

    // every line that the host still holds must be snooped by a write
    for (int way = 0; way < 4; way++) if (pair == 5 || way < 3) void'(model.acc_request(ACC_WRITE, held[way]));
    void'(model.acc_request(ACC_WRITE, first));
    void'(model.acc_request(ACC_WRITE, second));
    wait_idle(2000, "lane pair check");
  endtask

  // ---------------------------------------------------------------------------
  // Trackers and line buffer full

  task automatic test_full();
    htxn_t txn;
    line_t lines[$];
    line_t other[$];
    line_t line;
    int tags[$];
    int late;
    int blocked;
    logic [31:0] status0;
    logic [31:0] status1;
    boot();
    check_fresh_status();
    model.snoop_keep_s_pct = 0;

    // 32 writes to modified lines with mc_awr held low
    model.note("full: accelerator writes to 32 modified lines, mc_awr held");
    model.snoop_latency = 20;
    for (int i = 0; i < 32; i++) lines.push_back(fresh_line(i % 8, 60 + i / 8));
    foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_INV, lines[i]));
    wait_idle(2000, "taking 32 lines");
    foreach (lines[i]) model.host_modify(lines[i]);
    model.mc_ready_mode[CH_AWR] = READY_LOW;
    foreach (lines[i]) void'(model.acc_request(ACC_WRITE, lines[i]));
    mwait(300);
    late = 0;
    foreach (model.htxn[tag]) if (model.htxn[tag].kind == T_MEMWR) late++;
    if (late > 0) model.fail($sformatf("%0d host writebacks still open while accelerator lines fill the buffer", late));
    model.mc_ready_mode[CH_AWR] = READY_ALWAYS;
    wait_idle(3000, "32 accelerator writes");

    // 40 writebacks with mc_hwr held, idle and between the beats of a line. Each MemWr
    // takes a host-tracker entry and one more waits in the RwD input stage, so RwD
    // takes exactly HOST_DEPTH + 1 of them.
    for (int between = 0; between < 2; between++) begin
      int taken;
      model.note($sformatf("full: 40 writebacks with mc_hwr held %0s", between ? "between the beats of a line" : "idle"));
      lines.delete();
      tags.delete();
      for (int i = 0; i < 40; i++) lines.push_back(fresh_line(i % 8, 150 + 5 * between + i / 8));
      foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_INV, lines[i]));
      wait_idle(2000, "taking 40 lines");
      foreach (lines[i]) model.host_modify(lines[i]);
      model.mc_beats_allowed[CH_HWR] = between;
      foreach (lines[i]) tags.push_back(model.host_writeback(lines[i], META_I, 0));
      mwait(200);
      taken = 0;
      foreach (tags[i]) if (model.host_txn(tags[i], txn) && txn.accepted >= 0) taken++;
      model.note($sformatf("full: RwD took %0d of the 40 writebacks", taken));
      if (taken != HOST_DEPTH + 1)
        model.fail($sformatf("RwD took %0d writebacks with mc_hwr held %0s, expected %0d, one for each host-tracker entry and one in the input stage",
                             taken, between ? "between the beats of a line" : "idle", HOST_DEPTH + 1));
      model.mc_beats_allowed[CH_HWR] = -1;
      wait_idle(3000, "40 writebacks");
    end

    // blocked host reads fill the host tracker, writebacks still pass
    model.note("full: host tracker full of blocked reads");
    lines.delete();
    tags.delete();
    for (int i = 0; i < 30; i++) lines.push_back(fresh_line(i % 8, 80 + i / 8));
    foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_DATA, lines[i]));
    wait_idle(2000, "taking 30 lines");
    foreach (lines[i]) model.host_drop(lines[i]);
    for (int i = 0; i < 4; i++) begin
      other.push_back(fresh_line(i, 90));
      host_hold(other[i], H_M);
    end
    model.snoop_hold = 1;
    foreach (lines[i]) void'(model.acc_request(ACC_WRITE, lines[i]));
    mwait(120);
    foreach (lines[i]) tags.push_back(model.host_request(REQ_MEMRD, SNP_DATA, lines[i]));
    line = fresh_line(7, 91);
    tags.push_back(model.host_request(REQ_MEMRD, SNP_DATA, line));
    mwait(150);
    // Each blocked read needs a back-invalidate entry of its own, so the M2S Req entries
    // fill only at a BI_DEPTH of at least HOST_DEPTH - 2. A request that has completed
    // is no longer listed and counts as accepted.
    if (BI_DEPTH >= HOST_DEPTH - 2) begin
      if (!model.host_txn(tags[30], txn) || txn.accepted >= 0)
        model.fail("an M2S Req was accepted with HOST_DEPTH-2 entries held by blocked reads");
    end else begin
      model.note($sformatf("full: %0d back-invalidate entries block at most %0d of the %0d M2S Req entries, so the further read is not judged",
                           BI_DEPTH, BI_DEPTH, HOST_DEPTH - 2));
    end
    for (int i = 0; i < 4; i++) void'(model.host_writeback(other[i], META_I, 0));
    mwait(150);
    foreach (other[i]) if (model.hline(other[i]).wr_tag >= 0)
      model.fail($sformatf("writeback of line %h did not complete while the tracker held blocked reads", other[i]));
    model.snoop_hold = 0;
    mwait(40);
    blocked = 0;
    foreach (tags[i]) if (model.host_txn(tags[i], txn) && txn.blocked_by >= 0) blocked++;
    model.note($sformatf("full: %0d host reads were acknowledged as blocked", blocked));
    wait_idle(4000, "blocked host reads");

    // Upgrades of shared lines, each blocked by an accelerator write's entry, hold the
    // M2S Req entries but one, as far as the back-invalidate entries go. Reads of new
    // lines held behind mc_hrd hold the rest. With mc_hwr held, two writebacks take the
    // entries that M2S Req cannot hold, and the last upgrade then takes the last request
    // entry and is blocked too. When the host answers, every replayed upgrade must read
    // its own line on mc_hrd.
    model.note("full: replay of a read that took the last request entry beside two held writebacks");
    begin
      line_t written[2];
      int upgrades;
      int held;
      int last;
      int further;
      int guard;
      upgrades = (BI_DEPTH - 1 < HOST_DEPTH - 3) ? BI_DEPTH - 1 : HOST_DEPTH - 3;
      held = HOST_DEPTH - 3 - upgrades;
      model.note($sformatf("full: %0d blocked upgrades and %0d reads held behind mc_hrd take %0d of the %0d M2S Req entries",
                           upgrades, held, upgrades + held, HOST_DEPTH - 2));
      lines.delete();
      tags.delete();
      for (int i = 0; i <= upgrades; i++) lines.push_back(fresh_line(i % 8, 172 + i / 8));
      foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_DATA, lines[i]));
      for (int i = 0; i < 2; i++) begin
        written[i] = fresh_line(i, 176);
        host_hold(written[i], H_M);
      end
      wait_idle(2000, "taking the shared lines");

      // give each shared line a back-invalidate entry
      model.snoop_hold = 1;
      foreach (lines[i]) void'(model.acc_request(ACC_WRITE, lines[i]));
      guard = 0;
      while (model.snoops.size() < upgrades + 1 && guard < 400) begin
        mwait(1);
        guard++;
      end
      if (model.snoops.size() != upgrades + 1)
        model.fail($sformatf("%0d BISnp for the writes of %0d shared lines", model.snoops.size(), upgrades + 1));

      // Completed reads keep their entries until mc_hrd takes them. The mc_hrd queue
      // and the host lane behind it hold more than the 6 that the smallest
      // BI_DEPTH with the largest HOST_DEPTH needs.
      model.mc_ready_mode[CH_HRD] = READY_LOW;
      for (int i = 0; i < held; i++) tags.push_back(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(i % 8, 178)));
      for (int i = 0; i < upgrades; i++) tags.push_back(model.host_request(REQ_MEMRD, SNP_INV, lines[i]));
      foreach (tags[i]) wait_until_accepted(tags[i]);

      // take the reserved pair, then the last request entry
      model.mc_ready_mode[CH_HWR] = READY_LOW;
      foreach (written[i]) wait_until_accepted(model.host_writeback(written[i], META_I, 0));
      mwait(10);
      last = model.host_request(REQ_MEMRD, SNP_INV, lines[upgrades]);
      wait_until_accepted(last);

      // check that a further read waits, since no request entry is left
      further = model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(7, 179));
      mwait(20);
      if (!model.host_txn(further, txn) || txn.accepted >= 0)
        model.fail($sformatf("an M2S Req was accepted after the upgrade of line %h took the last of %0d request entries",
                             lines[upgrades], HOST_DEPTH - 2));
      model.snoop_hold = 0;
      model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
      model.mc_ready_mode[CH_HRD] = READY_ALWAYS;
      wait_idle(4000, "upgrades replayed beside two held writebacks");
    end

    // every back-invalidate entry live
    model.note("full: back-invalidate tracker full");
    lines.delete();
    other.delete();
    for (int i = 0; i < 4; i++) begin
      other.push_back(fresh_line(2, 122));
      host_hold(other[i], H_S);
    end
    for (int i = 0; i < 34; i++) lines.push_back(fresh_line(i % 8, 100 + i / 8));
    foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_INV, lines[i]));
    wait_idle(2000, "taking 34 lines");
    line = fresh_line(4, 123);
    host_hold(line, H_M);
    model.snoop_hold = 1;
    foreach (lines[i]) void'(model.acc_request(ACC_READ, lines[i]));
    mwait(200);
    if (model.snoops.size() != BI_DEPTH)
      model.fail($sformatf("%0d back-invalidates live, expected all %0d entries", model.snoops.size(), BI_DEPTH));
    read_status(status0, status1);
    if (status1[24:19] != BI_DEPTH) model.fail($sformatf("STATUS1 bi_busy %0d with %0d entries live", status1[24:19], BI_DEPTH));

    // a miss that needs a victim waits, a writeback goes on
    tags.delete();
    tags.push_back(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(2, 122)));
    void'(model.host_writeback(line, META_I, 0));
    mwait(60);
    if (model.host_txn(tags[0], txn) && txn.ndr_at >= 0) model.fail("a miss that needs an eviction completed with every entry live");
    if (model.hline(line).wr_tag >= 0) model.fail("writeback did not complete with every back-invalidate entry live");
    model.snoop_hold = 0;
    wait_idle(4000, "full tracker");

    // Reads of exclusive lines with the snoops held take every entry. The first ones
    // take theirs ahead of a pause, and the last one to four follow back to back.
    model.note("full: every entry taken by reads with the snoops held");
    for (int tail = 1; tail <= 4; tail++) begin
      lines.delete();
      for (int i = 0; i < BI_DEPTH; i++) lines.push_back(fresh_line(i % 8, 236 + 4 * tail + i / 8));
      foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_INV, lines[i]));
      wait_idle(2000, "taking the lines");
      mwait(FINISH_BOUND_CYCLES);
      model.snoop_hold = 1;
      foreach (lines[i]) begin
        if (i == BI_DEPTH - tail) begin
          while (model.acc_q.size() > 0 || acc_cur >= 0) mwait(1);
          mwait(20);
        end
        void'(model.acc_request(ACC_READ, lines[i]));
      end
      mwait(100);
      read_status(status0, status1);
      if (model.snoops.size() != BI_DEPTH || status1[24:19] != BI_DEPTH)
        model.fail($sformatf("last %0d reads back to back: %0d BISnp and bi_busy %0d for %0d reads of exclusive lines",
                             tail, model.snoops.size(), status1[24:19], BI_DEPTH));
      model.snoop_hold = 0;
      wait_idle(3000, "reads that take every entry");
    end

    // writes to held lines during dirty traffic, mc_hwr toggling
    model.note("full: accelerator writes during dirty traffic, mc_hwr toggling");
    model.mc_ready_mode[CH_HWR] = READY_TOGGLE;
    wl_mixed = 1;
    wl_sets = 8;
    wl_hit_pct = 30;
    wl_acc_enable = 0;
    wl_dirty_enable = 1;
    workload_on = 1;
    for (int i = 0; i < 40; i++) begin
      mwait(10);
      line = wl_shared[i % 8].size() > 0 ? wl_shared[i % 8][0] : fresh_line(i % 8, 130);
      if (model.acc_q.size() < 4) void'(model.acc_request(ACC_WRITE, line));
    end
    workload_on = 0;
    model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
    wait_idle(4000, "dirty traffic with accelerator writes");
    workload_reset_pools();

    // blocked requests replayed while the host runs at full rate
    model.note("full: replay during full-rate traffic");
    lines.delete();
    for (int i = 0; i < 8; i++) lines.push_back(fresh_line(i, 140));
    foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_DATA, lines[i]));
    wait_idle(1000, "taking 8 lines");
    foreach (lines[i]) model.host_drop(lines[i]);
    wl_acc_enable = 1;
    workload_on = 1;
    mwait(200);
    foreach (lines[i]) void'(model.acc_request(ACC_WRITE, lines[i]));
    mwait(12);
    foreach (lines[i]) if (model.hline(lines[i]).req_tag < 0 && model.hline(lines[i]).wr_tag < 0)
      void'(model.host_request(REQ_MEMRD, SNP_DATA, lines[i]));
    mwait(400);
    workload_on = 0;
    wait_idle(4000, "replay under load");
    workload_reset_pools();

    // One read every 2 to 4 cycles to clean exclusive lines, one line a set, with the
    // host answering within 1 to 4 cycles. Entries are taken faster than they finish,
    // and each read must still reach the memory controller within the finish bound.
    model.note("full: reads of 700 exclusive lines, snoops answered at once");
    lines.delete();
    for (int i = 0; i < 700; i++) lines.push_back(fresh_line(i % 8, 150 + i / 8));
    foreach (lines[i]) void'(model.host_request(REQ_MEMRD, SNP_INV, lines[i]));
    wait_idle(4000, "taking 700 lines");
    model.snoop_latency = 1;
    model.snoop_latency_spread = 3;
    model.snoop_keep_s_pct = 50;
    foreach (lines[i]) begin
      while (model.acc_q.size() > 0) mwait(1);
      void'(model.acc_request(ACC_READ, lines[i]));
      mwait(2 + pick(3));
    end
    wait_idle(20000, "reads of 700 exclusive lines");

    // The accelerator writes 1,500 lines that the host does not hold, as fast as the
    // lane takes them, with mc_awr ready in about one cycle in two. The 101st request
    // writes a line that the host holds in S and the 201st reads one that it holds in
    // E. Both must be offered within the finish bound of their BIRsp, whatever the
    // writes behind them.
    model.note("full: a write and a read to finish among 1,500 accelerator writes, mc_awr ready one cycle in two");
    begin
      line_t shared_line;
      line_t exclusive_line;
      longint since;
      int write_wait;
      int read_wait;
      shared_line = fresh_line(2, 20);
      exclusive_line = fresh_line(3, 20);
      host_hold(shared_line, H_S);
      host_hold(exclusive_line, H_E);
      model.mc_ready_mode[CH_AWR] = READY_RANDOM;
      model.mc_ready_pct[CH_AWR] = 50;
      since = model.cycle;
      fork
        for (int i = 0; i < 1500; i++) begin
          while (model.acc_q.size() > 0) mwait(1);
          if (i == 100) void'(model.acc_request(ACC_WRITE, shared_line));
          else if (i == 200) void'(model.acc_request(ACC_READ, exclusive_line));
          else void'(model.acc_request(ACC_WRITE, fresh_line(i % 8, 24 + (i / 8) % 200)));
        end
        finish_watch(shared_line, 1, since, write_wait);
        finish_watch(exclusive_line, 0, since, read_wait);
      join
      if (write_wait <= FINISH_BOUND_CYCLES && read_wait <= FINISH_BOUND_CYCLES)
        model.note($sformatf("full: write offered on mc_awr %0d counted cycles after its BIRsp, read on mc_ard after %0d",
                             write_wait, read_wait));
      model.mc_ready_mode[CH_AWR] = READY_ALWAYS;
      wait_idle(4000, "writes around a finishing write and read");
    end
    model.snoop_latency = 20;
    model.snoop_latency_spread = 0;
    model.snoop_keep_s_pct = 0;
    host_flush();
  endtask

  // Count the cycles from the BIRsp of the line's BISnp until its write is offered on
  // mc_awr or its read on mc_ard, leaving out cycles in which mc_awr is held.
  task automatic finish_watch(line_t line, bit write, longint since, output int waited);
    int bitag;
    int guard;
    bit offered;
    waited = 0;
    bitag = -1;
    guard = 0;
    while (bitag < 0 && guard < 20000) begin
      foreach (model.bisnp_log[i])
        if (model.bisnp_log[i].line == line && model.bisnp_log[i].at >= since) bitag = int'(model.bisnp_log[i].bitag);
      mwait(1);
      guard++;
    end
    while (bitag >= 0 && model.birsp_time(bitag) == NEVER && guard < 20000) begin
      mwait(1);
      guard++;
    end
    if (bitag < 0 || guard >= 20000) begin
      model.fail($sformatf("accelerator %0s of line %h got no BISnp and BIRsp", write ? "write" : "read", line));
      return;
    end
    offered = 0;
    while (!offered) begin
      @(posedge mclk);
      if (write) offered = mc_awr_valid && !mc_awr_last && mc_awr_addr == line;
      else offered = mc_ard_valid && mc_ard_addr == line;
      if (offered || (mc_awr_valid && !mc_awr_ready)) continue;
      waited++;
      if (waited > FINISH_BOUND_CYCLES) begin
        model.fail($sformatf("finishing accelerator %0s of line %h not offered on %0s within %0d cycles of its BIRsp, cycles with mc_awr held not counted",
                             write ? "write" : "read", line, write ? "mc_awr" : "mc_ard", FINISH_BOUND_CYCLES));
        return;
      end
    end
  endtask
  // ---------------------------------------------------------------------------
  // Parity

  task automatic expect_parity(int count, int bank, int set);
    logic [31:0] status0;
    logic [31:0] status1;
    settle();
    read_status(status0, status1);
    if (status0[31:16] != 16'(count)) model.fail($sformatf("parity_count %0d, expected %0d", status0[31:16], count));
    if (count > 0 && status1[10:0] != {3'(bank), 8'(set)})
      model.fail($sformatf("parity_where %h, expected bank %0d set %0d", status1[10:0], bank, set));
  endtask

  task automatic test_parity();
    line_t bad;
    line_t probe;
    line_t fill;
    longint since;
    boot();
    check_fresh_status();

    // a way written with bad parity is invalid to every lookup
    model.note("parity: injection with checking enabled");
    set_settings(settings_word(0, 30, 1, 1));
    ahb_expect({20'd0, REG_SETTINGS}, settings_word(0, 30, 1, 1));
    bad = fresh_line(2, 50);
    host_hold(bad, H_S);
    set_settings(settings_word(0, 30, 1, 0));
    model.host_drop(bad);
    expect_parity(0, 2, 50);
    probe = fresh_line(2, 50);
    acc_do(ACC_READ, probe, 0);
    expect_parity(1, 2, 50);
    acc_do(ACC_READ, probe, 0);
    expect_parity(2, 2, 50);
    fill = fresh_line(2, 50);
    host_hold(fill, H_S);
    expect_parity(3, 2, 50);
    acc_do(ACC_READ, probe, 0);
    expect_parity(3, 2, 50);
    since = model.cycle;
    acc_do(ACC_WRITE, bad);
    expect_bisnp(bad, BISNP_INV, 0, since, "write to a line lost to a parity error");
    acc_do(ACC_WRITE, fill);
    expect_bisnp(fill, BISNP_INV, 1, since, "write to a good line of the set");

    // one injection per settings word, even while SETTINGS reads 1
    model.note("parity: one injection per settings word");
    set_settings(settings_word(0, 30, 1, 1));
    bad = fresh_line(5, 52);
    host_hold(bad, H_S);
    fill = fresh_line(5, 52);
    host_hold(fill, H_S);
    ahb_expect({20'd0, REG_SETTINGS}, settings_word(0, 30, 1, 1));
    set_settings(settings_word(0, 30, 1, 0));
    model.host_drop(bad);
    acc_do(ACC_READ, fresh_line(5, 52), 0);
    expect_parity(4, 5, 52);
    since = model.cycle;
    acc_do(ACC_WRITE, fill);
    expect_bisnp(fill, BISNP_INV, 1, since, "write to the line after the injected one");

    // with checking off, the stored way is used as it is
    model.note("parity: injection with checking disabled");
    set_settings(settings_word(0, 30, 0, 1));
    bad = fresh_line(4, 51);
    host_hold(bad, H_S);
    set_settings(settings_word(0, 30, 0, 0));
    acc_do(ACC_READ, fresh_line(4, 51), 0);
    expect_parity(4, 5, 52);
    since = model.cycle;
    acc_do(ACC_WRITE, bad);
    expect_bisnp(bad, BISNP_INV, 1, since, "write to a bad-parity line with checking off");
    set_settings(SETTINGS_DEFAULT);
    acc_do(ACC_READ, fresh_line(4, 51), 0);
    expect_parity(4, 5, 52);
    wait_idle(1000, "parity run");
    host_flush();
  endtask

  // ---------------------------------------------------------------------------
  // AHB settings and status

  // back-invalidates that are live together for accelerator reads of E lines
  task automatic measure_bi(int count, bit writes, output int live);
    line_t lines[$];
    int tags[$];
    for (int i = 0; i < count; i++) begin
      lines.push_back(fresh_line(i % 8, 150 + (fresh_count % 64)));
      tags.push_back(model.host_request(REQ_MEMRD, writes ? SNP_DATA : SNP_INV, lines[i]));
    end
    foreach (tags[i]) wait_host(tags[i]);
    model.snoop_latency = 40;
    max_bi_live = 0;
    foreach (lines[i]) void'(model.acc_request(writes ? ACC_WRITE : ACC_READ, lines[i]));
    mwait(36);
    live = int'(max_bi_live);
    wait_idle(2000, "back-invalidate count");
    model.snoop_latency = 20;
  endtask

  task automatic expect_bi(int count, bit writes, int expect_live, string what);
    int live;
    measure_bi(count, writes, live);
    if (live != expect_live) model.fail($sformatf("%s: %0d back-invalidates live together, expected %0d", what, live, expect_live));
    else model.note($sformatf("%s: %0d live together", what, live));
  endtask

  // Drive both STATUS0 counters past 0xFFFF. Misses that leave the filter alone look up
  // a set with a bad way in banks 0 and 1, two a cycle, while stale BIRsp and
  // BIConflict arrive two a cycle. Both counts are exact until they saturate.
  task automatic saturate_counters();
    line_t bad;
    logic [31:0] status0;
    logic [31:0] status1;
    int lookups;
    int stale;
    int target;
    int tag;
    int guard;
    birsp_t stale_rsp;
    for (int bank = 0; bank < 2; bank++) begin
      set_settings(settings_word(0, 30, 1, 1));
      bad = fresh_line(bank, 60);
      host_hold(bad, H_S);
      model.host_drop(bad);
    end
    set_settings(SETTINGS_DEFAULT);
    stale_rsp.opcode = BIRSP_I;
    lookups = 0;
    stale = 0;
    tag = 0;
    guard = 0;
    host_ready_pct = 100;
    for (int pass = 0; pass < 2; pass++) begin
      target = (pass == 0) ? 32000 : 66000;
      while ((lookups < target || stale < target) && guard < 80000) begin
        if (model.req_q.size() < 2 && lookups < target) begin
          void'(model.host_request(REQ_MEMRD, SNP_NOOP, make_line(0, 60, 32'h0040_0000 + tag)));
          lookups++;
        end
        if (model.acc_q.size() < 2 && model.atxn.num() < 64 && lookups < target) begin
          void'(model.acc_request(ACC_READ, make_line(1, 60, 32'h0040_0000 + tag)));
          lookups++;
        end
        if (model.birsp_q.size() < 2 && stale < target) begin
          stale_rsp.bitag = {model.expect_generation + GEN_W'(64), IDX_W'(tag)};
          model.birsp_q.push_back(stale_rsp);
          stale++;
        end
        if (model.rwd_urgent_q.size() < 2 && stale < target) begin
          void'(model.host_conflict(make_line(2, 61, tag), -1));
          stale++;
        end
        tag++;
        guard++;
        mwait(1);
      end
      wait_idle(2000, "counter traffic");
      settle();
      read_status(status0, status1);
      model.note($sformatf("ahb: %0d stale messages and %0d lookups of a bad way, STATUS0 %h", stale, lookups, status0));
      if (status0[15:0] != ((stale > 16'hffff) ? 16'hffff : 16'(stale)))
        model.fail($sformatf("stale_count %0d after %0d stale messages", status0[15:0], stale));
      if (status0[31:16] != ((lookups > 16'hffff) ? 16'hffff : 16'(lookups)))
        model.fail($sformatf("parity_count %0d after %0d lookups of a bad way", status0[31:16], lookups));
      if (status1[7:0] != 8'd60 || status1[10:8] > 3'd1)
        model.fail($sformatf("parity_where %h, expected set 60 of bank 0 or 1", status1[10:0]));
    end
    if (guard >= 80000) model.fail("counter traffic did not reach its counts");
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] status0;
    logic [31:0] status1;
    ahb_result_t result;
    int write_id;
    int read_id;
    boot();
    check_fresh_status();

    model.note("ahb: register map");
    ahb_expect({20'd0, REG_ID}, ID_VALUE);
    ahb_expect({20'd0, REG_SETTINGS}, SETTINGS_DEFAULT);
    ahb_expect(32'h1234_5000, ID_VALUE);
    ahb_write({20'd0, REG_SETTINGS}, 32'hfffd_ffff);
    ahb_expect({20'd0, REG_SETTINGS}, 32'h0001_ffff);
    ahb_write({20'd0, REG_ID}, 32'h0);
    ahb_write({20'd0, REG_STATUS0}, 32'hffff_ffff);
    ahb_write({20'd0, REG_STATUS1}, 32'hffff_ffff);
    ahb_expect({20'd0, REG_ID}, ID_VALUE);
    read_status(status0, status1);
    if (status0 != 0) model.fail($sformatf("STATUS0 %h after a write to it", status0));

    // errors have no effect
    ahb_write(32'h0000_0010, 32'h0, 1);
    ahb_write(32'h0000_0ffc, 32'h0, 1);
    ahb_write(32'h0000_0005, 32'h0, 1);
    ahb_read(32'h0000_0100, data, 1);
    ahb_read(32'h0000_0006, data, 1);
    ahb_wait(ahb_push(1, {20'd0, REG_SETTINGS}, 32'h0, 3'b000, 2'b10), result);
    if (!result.error) model.fail("byte write to SETTINGS not answered with ERROR");
    ahb_wait(ahb_push(1, {20'd0, REG_SETTINGS}, 32'h0, 3'b001, 2'b10), result);
    if (!result.error) model.fail("halfword write to SETTINGS not answered with ERROR");
    ahb_wait(ahb_push(0, {20'd0, REG_SETTINGS}, 32'h0, 3'b011, 2'b10), result);
    if (!result.error) model.fail("doubleword read not answered with ERROR");
    ahb_wait(ahb_push(1, {20'd0, REG_SETTINGS}, 32'h0, 3'b010, 2'b00), result);
    if (result.error) model.fail("IDLE transfer answered with ERROR");
    ahb_wait(ahb_push(1, {20'd0, REG_SETTINGS}, 32'h0, 3'b010, 2'b01), result);
    if (result.error) model.fail("BUSY transfer answered with ERROR");
    ahb_expect({20'd0, REG_SETTINGS}, 32'h0001_ffff);

    // a read straight after a write returns the new value
    write_id = ahb_push(1, {20'd0, REG_SETTINGS}, SETTINGS_DEFAULT, 3'b010, 2'b10);
    read_id = ahb_push(0, {20'd0, REG_SETTINGS}, 0, 3'b010, 2'b11);
    ahb_wait(write_id, result);
    ahb_wait(read_id, result);
    if (result.rdata != SETTINGS_DEFAULT) model.fail($sformatf("read after write gave %h", result.rdata));
    ahb_wait(ahb_push(1, {20'd0, REG_SETTINGS}, 32'h0001_1e07, 3'b010, 2'b10), result);
    read_id = ahb_push(0, {20'd0, REG_SETTINGS}, 0, 3'b010, 2'b10);
    write_id = ahb_push(1, {20'd0, REG_SETTINGS}, SETTINGS_DEFAULT, 3'b010, 2'b10);
    ahb_wait(read_id, result);
    if (result.rdata != 32'h0001_1e07) model.fail($sformatf("back-to-back read gave %h", result.rdata));
    ahb_wait(write_id, result);
    settle();

    // settings limit the engine
    model.note("ahb: bi_limit and acc_slot_limit");
    expect_bi(3, 0, 3, "default settings");
    set_settings(settings_word(1, 30, 1, 0));
    expect_bi(3, 0, 1, "bi_limit 1");
    set_settings(settings_word(2, 30, 1, 0));
    expect_bi(3, 0, 2, "bi_limit 2");
    set_settings(settings_word(200, 30, 1, 0));
    expect_bi(3, 0, 3, "bi_limit above BI_DEPTH");
    set_settings(settings_word(0, 2, 1, 0));
    expect_bi(4, 1, 2, "acc_slot_limit 2");
    set_settings(settings_word(0, 0, 1, 0));
    expect_bi(4, 1, 4, "acc_slot_limit 0");
    set_settings(settings_word(0, 99, 1, 0));
    expect_bi(4, 1, 4, "acc_slot_limit above 30");

    // bi_busy counts live entries
    set_settings(settings_word(2, 30, 1, 0));
    begin
      line_t lines[3];
      for (int i = 0; i < 3; i++) begin
        lines[i] = fresh_line(i, 200);
        host_hold(lines[i], H_E);
      end
      model.snoop_hold = 1;
      for (int i = 0; i < 3; i++) void'(model.acc_request(ACC_READ, lines[i]));
      mwait(30);
      settle();
      read_status(status0, status1);
      if (status1[24:19] != 2) model.fail($sformatf("bi_busy %0d with two entries live", status1[24:19]));
      model.snoop_hold = 0;
      wait_idle(1000, "bi_busy");
      settle();
      read_status(status0, status1);
      if (status1[24:19] != 0) model.fail($sformatf("bi_busy %0d with no entry live", status1[24:19]));
    end

    // A request waits for an entry at bi_limit 1 until bi_limit is raised to 3. The
    // entries must be taken within 40 ns of the write, and STATUS1 is at most 40 ns old.
    model.note("ahb: a higher bi_limit wakes a request that waits for an entry");
    for (int lane = 0; lane < 2; lane++) begin
      line_t lines[3];
      line_t ways[4];
      int expect_busy;
      set_settings(settings_word(1, 30, 1, 0));
      for (int i = 0; i < (lane ? 1 : 3); i++) begin
        lines[i] = fresh_line(i, 220);
        host_hold(lines[i], H_E);
      end
      if (lane) fill_set(4, 221, H_S, ways);
      mwait(FINISH_BOUND_CYCLES);
      model.snoop_hold = 1;
      for (int i = 0; i < (lane ? 1 : 3); i++) void'(model.acc_request(ACC_READ, lines[i]));
      if (lane) begin
        while (model.snoops.size() == 0) mwait(1);
        void'(model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(4, 221)));
      end
      mwait(60);
      if (model.snoops.size() != 1) model.fail($sformatf("%0d BISnp at bi_limit 1", model.snoops.size()));
      ahb_write({20'd0, REG_SETTINGS}, settings_word(3, 30, 1, 0));
      #(80.0);
      read_status(status0, status1);
      expect_busy = lane ? 2 : 3;
      if (status1[24:19] != expect_busy)
        model.fail($sformatf("%0s lane: bi_busy %0d 80 ns after bi_limit went from 1 to 3, expected %0d",
                             lane ? "host" : "accelerator", status1[24:19], expect_busy));
      model.note($sformatf("ahb: %0s lane, %0d BISnp live after bi_limit was raised", lane ? "host" : "accelerator",
                           model.snoops.size()));
      model.snoop_hold = 0;
      wait_idle(2000, "requests woken by a higher bi_limit");
    end
    set_settings(SETTINGS_DEFAULT);

    // each reset alone after an odd and an even number of writes
    model.note("ahb: settings after each reset alone");
    for (int writes = 1; writes <= 2; writes++) begin
      for (int which = 0; which < 2; which++) begin
        set_settings(SETTINGS_DEFAULT);
        if (writes == 2) ahb_write({20'd0, REG_SETTINGS}, settings_word(5, 30, 1, 0));
        ahb_write({20'd0, REG_SETTINGS}, settings_word(1, 30, 1, 0));
        settle();
        host_flush();
        if (which == 0) begin
          reset_pins(1, 0, 40.0);
          wait_engine_ready();
        end else begin
          reset_pins(0, 1, 40.0);
        end
        settle();
        ahb_expect({20'd0, REG_SETTINGS}, (which == 0) ? settings_word(1, 30, 1, 0) : SETTINGS_DEFAULT);
        expect_bi(2, 0, (which == 0) ? 1 : 2, $sformatf("%s reset after %0d writes", which ? "fclk" : "mclk", writes));
      end
    end

    // a write during an mclk reset does not wait and takes effect after it
    model.note("ahb: write during an mclk reset");
    set_settings(SETTINGS_DEFAULT);
    host_flush();
    mrst_n = 1'b0;
    #(10.0);
    ahb_write({20'd0, REG_SETTINGS}, settings_word(1, 30, 1, 0));
    #(20.0);
    mrst_n = 1'b1;
    wait_engine_ready();
    settle();
    expect_bi(2, 0, 1, "write during mclk reset");
    check_fresh_status();
    set_settings(SETTINGS_DEFAULT);
    host_flush();

    // the error counters saturate
    model.note("ahb: STATUS0 counters saturate");
    saturate_counters();
    host_flush();
  endtask
  // ---------------------------------------------------------------------------
  // Resets


  // accelerator traffic that keeps the engine busy through a reset
  task automatic acc_traffic(int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (model.acc_q.size() < 2 && model.atxn.num() < 40)
        void'(model.acc_request(chance(50) ? ACC_WRITE : ACC_READ, fresh_line(pick(8), pick(256))));
      mwait(1);
    end
  endtask

  // requests offered in the first cycle after mrst_n rises
  task automatic release_with_access(output int host_tag, output int acc_tag);
    mrst_n = 1'b1;
    host_tag = model.host_request(REQ_MEMRD, SNP_DATA, fresh_line(1, 7));
    acc_tag = model.acc_request(ACC_WRITE, fresh_line(2, 7));
  endtask

  // Edges from a reset pin rising to the first ready of its domain. In test mode the
  // pin drives the internal reset directly, so the domain is also quiet one edge
  // after the pin falls. Keep test_mode high until the synchronizer has caught up,
  // to avoid a one-cycle reset when it falls.
  task automatic release_edges(bit fabric, bit test, output int edges);
    test_mode = test;
    #(0.3);
    if (fabric) begin
      frst_n = 1'b0;
      fwait(1);
    end else begin
      mrst_n = 1'b0;
      mwait(1);
    end
    #(0.1);
    if (test && fabric && ahb_hreadyout) model.fail("ahb_hreadyout high one fclk edge after frst_n fell in test mode");
    if (test && !fabric && {cxl_m2s_req_ready, cxl_m2s_rwd_ready, cxl_m2s_birsp_ready, acc_req_ready} != 0)
      model.fail("mclk readies high one mclk edge after mrst_n fell in test mode");
    #(20.0);
    edges = 0;
    if (fabric) frst_n = 1'b1;
    else mrst_n = 1'b1;
    while (edges < 400 && !(fabric ? ahb_hreadyout : acc_req_ready)) begin
      if (fabric) fwait(1);
      else mwait(1);
      #(0.1);
      edges++;
    end
    if (fabric) fwait(4);
    else mwait(4);
    test_mode = 1'b0;
  endtask

  task automatic compare_test_mode_reset(bit fabric);
    int normal;
    int direct;
    release_edges(fabric, 0, normal);
    release_edges(fabric, 1, direct);
    model.note($sformatf("%s ready %0d edges after the pin rose, %0d in test mode", fabric ? "fclk" : "mclk",
                         normal, direct));
    if (direct != normal - 2)
      model.fail($sformatf("%s reset in test mode released after %0d edges, expected %0d (two synchronizer stages fewer)",
                           fabric ? "fclk" : "mclk", direct, normal - 2));
  endtask

  task automatic test_reset_mclk();
    line_t lines[$];
    line_t line;
    int host_tag;
    int acc_tag;
    int stale;
    int index;
    birsp_t stale_rsp;
    logic [GEN_W-1:0] old_generation;
    logic [31:0] status0;
    logic [31:0] status1;
    boot();
    check_fresh_status();
    keep_snoops_on_reset = 1;

    // mclk reset with back-invalidates live and accelerator traffic running
    model.note("reset_mclk: reset in mid-traffic");
    for (int i = 0; i < 6; i++) begin
      lines.push_back(fresh_line(i, 30));
      host_hold(lines[i], H_S);
    end
    line = fresh_line(6, 31);
    host_hold(line, H_M);
    foreach (lines[i]) model.host_drop(lines[i]);
    model.snoop_hold = 1;
    foreach (lines[i]) void'(model.acc_request(ACC_WRITE, lines[i]));
    model.mc_ready_mode[CH_ARD] = READY_RANDOM;
    model.mc_ready_pct[CH_ARD] = 40;
    model.mc_ready_mode[CH_AWR] = READY_RANDOM;
    model.mc_ready_pct[CH_AWR] = 40;
    acc_traffic(60);
    stale = model.snoops.size();
    if (!model.expect_generation_known) model.fail("no BISnp seen before the reset");
    old_generation = model.expect_generation;

    // cut the host writeback between its beats
    rwd_hold_beat1 = 1;
    void'(model.host_writeback(line, META_I, 0));
    while (!(rwd_cur >= 0 && rwd_beat == 1)) mwait(1);
    mwait(2);
    mrst_n = 1'b0;
    #(40.0);
    rwd_hold_beat1 = 0;
    model.mc_ready_mode[CH_ARD] = READY_ALWAYS;
    model.mc_ready_mode[CH_AWR] = READY_ALWAYS;
    model.acc_q.delete();
    release_with_access(host_tag, acc_tag);
    wait_engine_ready();
    wait_host(host_tag);
    wait_acc(acc_tag);
    // a back-invalidate at once, while late answers of the old generation arrive
    model.note($sformatf("reset_mclk: back-invalidate at once, %0d snoops of the old generation to answer", stale));
    line = fresh_line(4, 33);
    host_hold(line, H_M);
    acc_tag = model.acc_request(ACC_READ, line);
    model.atxn[acc_tag].expect_forward = 1;
    mwait(8);
    model.snoop_hold = 0;
    wait_acc(acc_tag);
    mwait(60);
    void'(model.host_conflict(fresh_line(3, 32), -1));
    stale++;
    wait_idle(1000, "late messages");
    settle();
    read_status(status0, status1);
    if (status0[15:0] != 16'(stale)) model.fail($sformatf("stale_count %0d after the reset, expected %0d", status0[15:0], stale));
    if (status1[18:12] != old_generation + 1'b1)
      model.fail($sformatf("generation %0d after the reset, expected %0d", status1[18:12], old_generation + 1'b1));

    // an old BITag with the index of a live entry ends nothing
    model.note("reset_mclk: old generation with the index of a live entry");
    for (int round = 0; round < 3; round++) begin
      host_flush();
      reset_pins(1, 0, 30.0);
      wait_engine_ready();
      line = fresh_line(5, 34 + round);
      host_hold(line, H_E);
      model.snoop_hold = 1;
      acc_tag = model.acc_request(ACC_READ, line);
      while (model.snoops.size() == 0) mwait(1);
      index = int'(model.snoops[0].bitag[IDX_W-1:0]);
      stale_rsp.opcode = BIRSP_I;
      stale_rsp.bitag = {model.snoops[0].bitag[BITAG_W-1:IDX_W] - GEN_W'(round + 1), IDX_W'(index)};
      model.birsp_q.push_back(stale_rsp);
      stale_rsp.bitag = {model.snoops[0].bitag[BITAG_W-1:IDX_W], IDX_W'(index + 1)};
      model.birsp_q.push_back(stale_rsp);
      mwait(50);
      if (!model.atxn.exists(acc_tag)) model.fail("a BIRsp of an old generation or a free entry ended a live entry");
      model.snoop_hold = 0;
      wait_idle(1000, "old generation");
      settle();
      read_status(status0, status1);
      if (status0[15:0] != 2) model.fail($sformatf("stale_count %0d, expected 2", status0[15:0]));
    end
    keep_snoops_on_reset = 0;
    host_flush();

    // test mode takes the synchronizer out of the reset path
    model.note("reset_mclk: mrst_n in test mode");
    compare_test_mode_reset(0);
    wait_engine_ready();
    check_fresh_status();
    line = fresh_line(5, 40);
    host_hold(line, H_M);
    acc_do(ACC_READ, line, 1);
    host_flush();
  endtask

  task automatic test_reset_fclk();
    logic [31:0] status0;
    logic [31:0] status1;
    logic [GEN_W-1:0] generation;
    int id_read;
    int settings_read;
    int status_read;
    ahb_result_t result;
    boot();
    check_fresh_status();
    generation = model.expect_generation;
    set_settings(settings_word(1, 30, 1, 0));
    expect_bi(2, 0, 1, "bi_limit 1 before the fclk reset");

    // fclk reset with status reads on the bus and mclk traffic running
    model.note("reset_fclk: reset in mid-traffic");
    wl_mixed = 1;
    wl_sets = 16;
    wl_hit_pct = 40;
    wl_acc_enable = 1;
    wl_dirty_enable = 1;
    workload_on = 1;
    mwait(300);
    for (int i = 0; i < 4; i++) void'(ahb_push(0, {20'd0, REG_STATUS1}, 0, 3'b010, 2'b10));
    fwait(2);
    frst_n = 1'b0;
    #(40.0);
    frst_n = 1'b1;
    id_read = ahb_push(0, {20'd0, REG_ID}, 0, 3'b010, 2'b10);
    settings_read = ahb_push(0, {20'd0, REG_SETTINGS}, 0, 3'b010, 2'b10);
    status_read = ahb_push(0, {20'd0, REG_STATUS1}, 0, 3'b010, 2'b10);
    ahb_wait(id_read, result);
    if (result.lost || result.rdata != ID_VALUE) model.fail($sformatf("first ID read after the fclk reset gave %h", result.rdata));
    ahb_wait(settings_read, result);
    if (result.rdata != SETTINGS_DEFAULT) model.fail($sformatf("SETTINGS %h after the fclk reset", result.rdata));

    // status reads 0 until the first word after the reset, then the mclk state
    ahb_wait(status_read, result);
    if (result.rdata != 0 && !(result.rdata[11] && result.rdata[18:12] == generation))
      model.fail($sformatf("STATUS1 %h straight after the fclk reset, neither 0 nor the mclk state", result.rdata));
    mwait(300);
    workload_on = 0;
    wait_idle(3000, "traffic through the fclk reset");
    workload_reset_pools();

    // status is fresh and mclk runs on the default settings
    read_status(status0, status1);
    if (!status1[11] || status1[18:12] != generation)
      model.fail($sformatf("STATUS1 %h after the fclk reset, generation %0d expected", status1, generation));
    expect_bi(2, 0, 2, "default settings after the fclk reset");

    // each reset alone once more, the other domain busy
    model.note("reset_fclk: fclk reset during settings writes");
    for (int i = 0; i < 6; i++) begin
      void'(ahb_push(1, {20'd0, REG_SETTINGS}, settings_word(1, 30, 1, 0), 3'b010, 2'b10));
      fwait(i);
      reset_pins(0, 1, 20.0);
      settle();
      ahb_expect({20'd0, REG_SETTINGS}, SETTINGS_DEFAULT);
      expect_bi(2, 0, 2, $sformatf("fclk reset %0d fclk cycles into a write", i));
    end

    // test mode takes the synchronizer out of the reset path
    model.note("reset_fclk: frst_n in test mode");
    compare_test_mode_reset(1);
    ahb_expect({20'd0, REG_ID}, ID_VALUE);
    ahb_expect({20'd0, REG_SETTINGS}, SETTINGS_DEFAULT);
    host_flush();
  endtask

  // a reset of one or both domains in each cycle of a settings transfer
  task automatic test_reset_min();
    int expect_live;
    real step;
    int steps;
    logic [31:0] status0;
    logic [31:0] status1;

    // from the power-up state, both resets at their minimum
    model.note("reset_min: both resets at 20 ns from power-up");
    mrst_n = 1'b0;
    frst_n = 1'b0;
    #(20.0);
    mrst_n = 1'b1;
    frst_n = 1'b1;
    wait_engine_ready();
    mwait(2);
    check_fresh_status();
    begin
      line_t line;
      line = fresh_line(2, 3);
      host_hold(line, H_M);
      acc_do(ACC_READ, line, 1);
    end

    for (int kind = 0; kind < 3; kind++) begin
      step = (kind == 0) ? 1.25 : 2.0;
      steps = (kind == 0) ? 24 : 14;
      for (int offset = 0; offset < steps; offset++) begin
        set_settings(SETTINGS_DEFAULT);
        host_flush();
        ahb_write({20'd0, REG_SETTINGS}, settings_word(1, 30, 1, 0));
        #(step * offset);
        reset_pins(kind != 1, kind != 0, 20.0);
        if (kind != 1) wait_engine_ready();
        settle();
        ahb_expect({20'd0, REG_SETTINGS}, (kind == 0) ? settings_word(1, 30, 1, 0) : SETTINGS_DEFAULT);
        read_status(status0, status1);
        if (!status1[11]) model.fail("sweep_done low after a reset at minimum length");
        if (kind != 1 && status1[18:12] != model.expect_generation)
          model.fail($sformatf("generation %0d, expected %0d", status1[18:12], model.expect_generation));
        expect_live = (kind == 0) ? 1 : 2;
        expect_bi(2, 0, expect_live, $sformatf("%s reset %0.2f ns after the write",
                  (kind == 0) ? "mclk" : (kind == 1) ? "fclk" : "both", step * offset));
      end
    end
    set_settings(SETTINGS_DEFAULT);
    host_flush();
  endtask

  // ---------------------------------------------------------------------------
  // Rates outside the stated conditions

  task automatic test_rates();
    real host_pct;
    real acc_pct;
    real dirty_pct;
    real ndr_per_cycle;
    boot();
    check_fresh_status();

    // An accelerator read waits on a back-invalidate in bank 3 and holds its lane.
    // Host hits to bank 3 are no filter misses, so they must still run at one a cycle.
    model.note("rates: host hits beside a waiting accelerator request");
    begin
      line_t shared[16];
      line_t blocker;
      longint start;
      longint accepted;
      int next;
      for (int i = 0; i < 16; i++) begin
        shared[i] = fresh_line(3, 100 + i);
        host_hold(shared[i], H_S);
      end
      blocker = fresh_line(3, 120);
      host_hold(blocker, H_E);
      model.snoop_hold = 1;
      void'(model.acc_request(ACC_READ, blocker));
      while (model.snoops.size() == 0) mwait(1);
      void'(model.acc_request(ACC_READ, blocker));
      mwait(20);
      next = 0;
      for (int step = 0; step < 400; step++) begin
        if (step == 100) begin
          start = model.cycle;
          accepted = host_req_count;
        end
        if (model.req_q.size() < 2 && model.host_line_free(shared[next % 16])) begin
          void'(model.host_request(REQ_MEMRD, SNP_DATA, shared[next % 16]));
          next++;
        end
        mwait(1);
      end
      accepted = host_req_count - accepted;
      host_pct = 100.0 * real'(accepted) / real'(model.cycle - start);
      $display("FIGURE waiting_bank_host_rate_pct %0.1f", host_pct);
      if (host_pct < 100.0)
        model.fail($sformatf("host hits ran at %0.1f%% beside a waiting accelerator request", host_pct));
      model.snoop_hold = 0;
      wait_idle(2000, "host hits beside a waiting request");
      host_flush();
    end

    // every host read a miss in one bank
    model.note("rates: host misses to one bank");
    wl_single_bank = 3;
    workload_on = 1;
    mwait(300);
    measure_window(2000, host_pct, acc_pct, dirty_pct, ndr_per_cycle);
    workload_on = 0;
    $display("FIGURE single_bank_host_rate_pct %0.1f", host_pct);
    if (host_pct < 40.0) model.fail($sformatf("host misses to one bank ran at %0.1f%%, about 50%% expected", host_pct));
    wait_idle(3000, "single bank");
    host_flush();

    // the stated workload with a host that answers BISnp after 60 cycles
    model.note("rates: stated workload, host answering after 60 cycles");
    model.snoop_latency = 60;
    wl_single_bank = -1;
    wl_tag_base = 1;
    wl_slot = 0;
    wl_host_limit = 8192;
    workload_on = 1;
    while (wl_slot < wl_host_limit) mwait(1);
    wait_idle(2000, "warm-up");
    wl_host_limit = NEVER;
    wl_acc_slot = wl_slot;
    wl_acc_enable = 1;
    max_bi_live = 0;
    mwait(200);
    measure_window(2000, host_pct, acc_pct, dirty_pct, ndr_per_cycle);
    workload_on = 0;
    $display("FIGURE slow_host_rate_pct %0.1f", host_pct);
    $display("FIGURE slow_host_bi_live_max %0d", max_bi_live);
    if (max_bi_live > BI_DEPTH) model.fail($sformatf("%0d back-invalidates live, more than BI_DEPTH", max_bi_live));
    wait_idle(4000, "slow host");
  endtask

  // ---------------------------------------------------------------------------
  // Protocol model counterexamples

  // lines A, B and C of a case share a bank and a set and differ in tag
  int model_set;

  function automatic line_t case_line();
    model_set = (model_set + 1) % 256;
    return make_line(0, model_set, 32'h0030_0000 + model_set);
  endfunction

  task automatic test_model();
    line_t a;
    line_t b;
    line_t c;
    line_t d;
    int tag;
    int acc_tag;
    longint since;
    htxn_t txn;
    boot();
    check_fresh_status();
    model_set = 0;
    model.snoop_keep_s_pct = 0;

    // model_acc_read_behind_host_req
    note_case("accelerator read one cycle ahead of a host writeback");
    for (int step = -3; step <= 1; step++) begin
      model_set++;
      a = make_line(0, model_set, 32'h0031_0000);
      host_hold(a, H_M);
      model.mc_ready_mode[CH_HWR] = READY_LOW;
      if (step < 0) begin
        void'(model.host_writeback(a, META_I, 0));
        mwait(-step);
        void'(model.acc_request(ACC_READ, a));
      end else begin
        void'(model.acc_request(ACC_READ, a));
        mwait(step);
        void'(model.host_writeback(a, META_I, 0));
      end
      mwait(20);
      model.mc_ready_mode[CH_HWR] = READY_ALWAYS;
      wait_idle(1000, "read behind a host writeback");
    end

    // model_birsp_behind_memwr
    note_case("BIRsp right after the MemWr");
    model.snoop_latency = 3;
    a = case_line();
    host_hold(a, H_M);
    acc_do(ACC_READ, a, 1);
    model.snoop_latency = 20;

    // model_eviction_ahead_of_acc
    note_case("eviction decided ahead of an accelerator write");
    for (int step = -2; step <= 4; step++) begin
      line_t lines[4];
      model_set++;
      for (int way = 0; way < 4; way++) begin
        lines[way] = make_line(0, model_set, 32'h0032_0000 + way);
        host_hold(lines[way], H_S);
      end
      c = make_line(0, model_set, 32'h0032_0010);
      if (step < 0) begin
        for (int way = 0; way < 4; way++) void'(model.acc_request(ACC_WRITE, lines[way]));
        mwait(-step);
        void'(model.host_request(REQ_MEMRD, SNP_DATA, c));
      end else begin
        void'(model.host_request(REQ_MEMRD, SNP_DATA, c));
        mwait(step);
        for (int way = 0; way < 4; way++) void'(model.acc_request(ACC_WRITE, lines[way]));
      end
      wait_idle(2000, "eviction ahead of a write");
    end

    // model_host_read_behind_acc_write
    note_case("host read behind an accelerator write held at mc_awr");
    a = case_line();
    model.mc_ready_mode[CH_AWR] = READY_LOW;
    acc_tag = model.acc_request(ACC_WRITE, a);
    mwait(10);
    tag = model.host_request(REQ_MEMRD, SNP_INV, a);
    mwait(40);
    if (hrd_first_valid.exists(tag)) model.fail("mc_hrd offered while an earlier accelerator write to its line waits at mc_awr");
    model.mc_ready_mode[CH_AWR] = READY_ALWAYS;
    wait_idle(1000, "host read behind a held write");
    if (model.memory_value(a) == 0 || model.hline(a).stamp != model.memory_value(a))
      model.fail("host read behind an accelerator write did not return the written line");

    // model_memwr_during_bi
    note_case("MemWr with metavalue S during a back-invalidate");
    model.snoop_keep_s_pct = 100;
    a = case_line();
    host_hold(a, H_M);
    acc_do(ACC_READ, a, 1);
    if (model.hline(a).state != H_S) model.fail("host did not keep the line shared");
    model.snoop_keep_s_pct = 0;
    since = model.cycle;
    acc_do(ACC_WRITE, a);
    expect_bisnp(a, BISNP_INV, 1, since, "write to a line left shared by MemWr S");

    // model_release_same_cycle
    note_case("host request racing the end of its back-invalidate");
    model.snoop_keep_s_pct = 100;
    for (int step = -4; step <= 4; step++) begin
      a = case_line();
      host_hold(a, H_E);
      birsp_hold = 1;
      acc_tag = model.acc_request(ACC_READ, a);
      while (model.birsp_q.size() == 0) mwait(1);
      if (step < 0) begin
        tag = model.host_request(REQ_MEMRD, SNP_DATA, a);
        mwait(-step);
        birsp_hold = 0;
      end else begin
        birsp_hold = 0;
        mwait(step);
        tag = model.host_request(REQ_MEMRD, SNP_DATA, a);
      end
      wait_idle(1000, "request at the end of an entry");
    end
    model.snoop_keep_s_pct = 0;

    // model_same_set_forwarding
    note_case("back-to-back lookups of one set");
    for (int step = -1; step <= 3; step++) begin
      model_set++;
      a = make_line(0, model_set, 32'h0033_0000);
      b = make_line(0, model_set, 32'h0033_0001);
      c = make_line(0, model_set, 32'h0033_0002);
      host_hold(a, H_S);
      if (step < 0) begin
        void'(model.host_request(REQ_MEMRD, SNP_DATA, b));
        mwait(-step);
        void'(model.acc_request(ACC_WRITE, a));
      end else begin
        void'(model.acc_request(ACC_WRITE, a));
        mwait(step);
        void'(model.host_request(REQ_MEMRD, SNP_DATA, b));
      end
      mwait(1);
      void'(model.host_request(REQ_MEMRD, SNP_DATA, c));
      wait_idle(1000, "one set, back to back");
      since = model.cycle;
      void'(model.acc_request(ACC_WRITE, b));
      void'(model.acc_request(ACC_WRITE, c));
      wait_idle(1000, "one set, check");
      expect_bisnp(b, BISNP_INV, 1, since, "line taken next to a line under back-invalidate");
      expect_bisnp(c, BISNP_INV, 1, since, "second line taken next to a line under back-invalidate");
    end

    // model_writeback_passes_acc_read
    note_case("host writeback passing an older accelerator read");
    a = case_line();
    model.mc_ready_mode[CH_ARD] = READY_LOW;
    acc_tag = model.acc_request(ACC_READ, a);
    mwait(6);
    tag = model.host_request(REQ_MEMRD, SNP_INV, a);
    fork
      begin
        mwait(40);
        model.mc_ready_mode[CH_ARD] = READY_ALWAYS;
      end
    join_none
    wait_host(tag);
    model.host_modify(a);
    void'(model.host_writeback(a, META_I, 0));
    wait_idle(1000, "writeback passing a read");
  endtask

  task automatic note_case(string what);
    model.note($sformatf("model: %0s", what));
  endtask

  // ---------------------------------------------------------------------------
  // Run selection

  task automatic run_test();
    wl_mixed = 0;
    wl_host_enable = 1;
    wl_acc_enable = 0;
    wl_dirty_enable = 0;
    wl_single_bank = -1;
    wl_sets = 16;
    wl_hit_pct = 50;
    wl_slot = 0;
    wl_host_limit = NEVER;
    wl_tag_base = 1;
    wl_acc_slot = 0;
    for (int bank = 0; bank < 8; bank++) wl_new[bank] = 0;
    fresh_count = 0;
    rwd_hold_beat1 = 0;
    birsp_hold = 0;
    case (model.test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bi_flows": test_bi_flows();
      "evictions": test_evictions();
      "full": test_full();
      "parity": test_parity();
      "ahb": test_ahb();
      "reset_mclk": test_reset_mclk();
      "reset_fclk": test_reset_fclk();
      "reset_min": test_reset_min();
      "rates": test_rates();
      "model": test_model();
      default: model.fail($sformatf("unknown test %s", model.test_name));
    endcase
    mwait(20);
  endtask

  // ---------------------------------------------------------------------------
  // Start, watchdog and verdict

  int seed;
  real watchdog_ns;

  initial begin
    model = new();
    model.init_models();
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    model.test_name = "workload";
    void'($value$plusargs("test=%s", model.test_name));
    m_low_edges = 0;
    m_high_edges = 0;
    m_judge = 0;
    m_resets = 0;
    keep_snoops_on_reset = 0;
    f_low_edges = 0;
    f_high_edges = 0;
    f_judge = 0;
    host_req_count = 0;
    acc_req_count = 0;
    dirty_count = 0;
    ndr_messages = 0;
    max_bi_live = 0;
    req_cur = -1;
    rwd_cur = -1;
    rwd_beat = 0;
    rwd_gap_pct = 0;
    birsp_busy = 0;
    acc_cur = -1;
    acc_beat = 0;
    acc_gap_pct = 0;
    host_ready_pct = 100;
    acc_rsp_ready_pct = 100;
    force_ndr_low = 0;
    rsp_open_tag = -1;
    order_watch = 0;
    order_awr_offered = -1;
    finish_worst = 0;
    last_birsp_at = 0;
    wake_age = 0;
    wake_tag = -1;
    settings_seen = SETTINGS_DEFAULT;
    settings_seen_ns = 0.0;
    workload_on = 0;
    rr_edges = 0;
    rr_marker_in = -1;
    rr_marker_out = -1;
    rr_send_marker = 0;
    fcycle = 0;
    ahb_next_id = 0;
    ahb_ap_valid = 0;
    ahb_dp_valid = 0;
    ahb_prev_error_first = 0;
    prev_bisnp_valid = 0;
    prev_ndr_valid = 0;
    prev_mc_valid = 0;
    prev_rsp_valid = 0;
    prev_bisnp_ready = 0;
    prev_ndr_ready = 0;
    prev_mc_ready = 0;
    prev_rsp_ready = 0;
    for (int i = 0; i < 4; i++) m_ready_seen[i] = 0;

    // quiet inputs
    mrst_n = 1'b0;
    frst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    cxl_m2s_req_valid = 1'b0;
    cxl_m2s_req_opcode = '0;
    cxl_m2s_req_snptype = '0;
    cxl_m2s_req_tag = '0;
    cxl_m2s_req_addr = '0;
    cxl_m2s_rwd_valid = 1'b0;
    cxl_m2s_rwd_opcode = '0;
    cxl_m2s_rwd_metavalue = '0;
    cxl_m2s_rwd_tag = '0;
    cxl_m2s_rwd_addr = '0;
    cxl_m2s_rwd_data = '0;
    cxl_m2s_rwd_last = 1'b0;
    cxl_m2s_birsp_valid = 1'b0;
    cxl_m2s_birsp_opcode = '0;
    cxl_m2s_birsp_bitag = '0;
    cxl_s2m_bisnp_ready = 1'b0;
    cxl_s2m_ndr_ready = 1'b0;
    mc_hrd_ready = 1'b0;
    mc_hwr_ready = 1'b0;
    mc_ard_ready = 1'b0;
    mc_awr_ready = 1'b0;
    acc_req_valid = 1'b0;
    acc_req_opcode = '0;
    acc_req_tag = '0;
    acc_req_addr = '0;
    acc_req_data = '0;
    acc_req_last = 1'b0;
    acc_rsp_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;
    rr_in_valid = 1'b0;
    rr_in_data = '0;
    birsp_cur.opcode = 0;
    birsp_cur.bitag = 0;

    watchdog_ns = 200000.0;
    model.note($sformatf("start, seed %0d, mclk %0.3f ns, fclk %0.3f ns", seed, mclk_period, fclk_period));
    run_test();
    finish_run();
  end

  initial begin
    #(1.0);
    #(watchdog_ns);
    model.fail($sformatf("watchdog: test still running after %0.0f ns", watchdog_ns));
    model.dump_open();
    finish_run();
  end

  function automatic void finish_run();
    if (model.stopping) return;
    model.note($sformatf("longest wait from a BIRsp to its request's offer %0d cycles, bound %0d", finish_worst,
                         FINISH_BOUND_CYCLES));
    if (model.error_count == 0) begin
      model.note($sformatf("done, %0d host requests, %0d accelerator requests, %0d NDR messages",
                     host_req_count, acc_req_count, ndr_messages));
      model.note($sformatf("%0d reads checked against the write history, %0d of them of written lines",
                     model.reads_checked, model.written_reads_checked));
      model.note($sformatf("memory controller took %0d host reads, %0d host writes, %0d accelerator reads, %0d accelerator writes",
                     model.mc_count[CH_HRD], model.mc_count[CH_HWR], model.mc_count[CH_ARD], model.mc_count[CH_AWR]));
      $display("BENCH PASS");
    end else begin
      model.note($sformatf("%0d errors", model.error_count));
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

endmodule
