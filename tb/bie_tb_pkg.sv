// Laager-BIE testbench models and checks

package bie_tb_pkg;

  // port widths and encodings, as the interface document gives them
  localparam int ADDR_W = 40;
  localparam int DATA_W = 256;
  localparam int HOST_TAG_W = 16;
  localparam int ACC_TAG_W = 8;
  localparam int IDX_W = 5;
  localparam int GEN_W = 7;
  localparam int BITAG_W = GEN_W + IDX_W;
  localparam int RR_W = 272;
  localparam int SCAN_CHAINS = 8;

  localparam logic [3:0] REQ_MEMINV = 4'h0;
  localparam logic [3:0] REQ_MEMRD = 4'h1;
  localparam logic [2:0] SNP_NOOP = 3'd0;
  localparam logic [2:0] SNP_DATA = 3'd1;
  localparam logic [2:0] SNP_CUR = 3'd2;
  localparam logic [2:0] SNP_INV = 3'd3;
  localparam logic [3:0] RWD_MEMWR = 4'h1;
  localparam logic [3:0] RWD_BICONFLICT = 4'h4;
  localparam logic [1:0] META_I = 2'b00;
  localparam logic [1:0] META_ANY = 2'b10;
  localparam logic [1:0] META_S = 2'b11;
  localparam logic [3:0] BIRSP_I = 4'h0;
  localparam logic [3:0] BIRSP_S = 4'h1;
  localparam logic [3:0] BISNP_DATA = 4'h1;
  localparam logic [3:0] BISNP_INV = 4'h2;
  localparam logic [3:0] NDR_CMP = 4'h0;
  localparam logic [3:0] NDR_CMP_S = 4'h1;
  localparam logic [3:0] NDR_CMP_E = 4'h2;
  localparam logic [3:0] NDR_BICONFLICTACK = 4'h4;
  localparam logic [1:0] ACC_READ = 2'd0;
  localparam logic [1:0] ACC_WRITE = 2'd1;
  localparam logic [1:0] ACC_RSP_CMP = 2'd0;
  localparam logic [1:0] ACC_RSP_DATA = 2'd1;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_SETTINGS = 12'h004;
  localparam logic [11:0] REG_STATUS0 = 12'h008;
  localparam logic [11:0] REG_STATUS1 = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C42_0100;
  localparam logic [31:0] SETTINGS_DEFAULT = 32'h0001_1E20;

  typedef logic [ADDR_W-1:0] line_t;

  typedef logic [DATA_W-1:0] beat_t;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  // random choices
  function automatic int unsigned pick(int unsigned range);
    return (range == 0) ? 0 : ($urandom % range);
  endfunction

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // line address fields
  function automatic line_t make_line(int unsigned bank, int unsigned set, int unsigned tag);
    line_t line;
    line[2:0] = bank[2:0];
    line[10:3] = set[7:0];
    line[39:11] = tag[28:0];
    return line;
  endfunction

  // line data, named by its stamp
  function automatic beat_t line_beat(line_t line, int unsigned stamp, bit beat);
    beat_t data;
    logic [31:0] hash;
    hash = stamp ^ line[31:0] ^ {24'd0, line[39:32]} ^ (beat ? 32'h5bd1_e995 : 32'h1b87_3593);
    for (int word = 0; word < 8; word++) begin
      hash = ((hash ^ (hash >> 15)) * 32'h2c1b_3c6d) + 32'(word);
      data[32*word +: 32] = hash;
    end
    data[31:0] = stamp;
    data[71:32] = line;
    data[72] = beat;
    return data;
  endfunction

  function automatic bit decode_beat(line_t line, beat_t data, bit beat, output int unsigned stamp);
    stamp = data[31:0];
    return data === line_beat(line, stamp, beat);
  endfunction

  // records
  typedef struct {
    int unsigned stamp;
    longint start;
    longint finish;
  } version_t;

  typedef enum int {H_I, H_S, H_E, H_M} hstate_t;

  typedef enum int {T_REQ, T_MEMWR, T_BICONF} hkind_t;

  typedef struct {
    hstate_t state;
    int unsigned stamp;
    bit data_ok;
    int req_tag;
    int wr_tag;
    int snoops;
  } hline_t;

  typedef struct {
    hkind_t kind;
    logic [3:0] opcode;
    logic [2:0] snptype;
    line_t line;
    logic [1:0] meta;
    int unsigned stamp;
    logic [3:0] expect_ndr;
    bit expect_mc;
    longint accepted;
    longint offer_at;
    longint beat0_at;
    longint mc_done;
    longint ndr_at;
    int unsigned read_stamp;
    int blocked_by;
    int conflict_req;
  } htxn_t;

  typedef struct {
    logic [BITAG_W-1:0] bitag;
    logic [3:0] opcode;
    line_t line;
    longint seen;
    longint due;
    int phase;
    int conf_tag;
    int wb_tag;
  } snoop_t;

  typedef struct {
    logic [3:0] opcode;
    logic [BITAG_W-1:0] bitag;
    longint offer_at;
    bit clean;
  } birsp_t;

  typedef struct {
    line_t line;
    logic [3:0] opcode;
    logic [BITAG_W-1:0] bitag;
    longint at;
  } bisnp_log_t;

  function automatic logic [3:0] expected_ndr(logic [3:0] opcode, logic [2:0] snptype);
    if (opcode == REQ_MEMRD && snptype == SNP_DATA) return NDR_CMP_S;
    if (opcode == REQ_MEMRD && snptype == SNP_INV) return NDR_CMP_E;
    if (opcode == REQ_MEMINV && snptype == SNP_INV) return NDR_CMP_E;
    return NDR_CMP;
  endfunction

  typedef struct {
    logic [1:0] opcode;
    line_t line;
    int unsigned stamp;
    longint accepted;
    longint mc_done;
    int rsp_beats;
    int unsigned rsp_stamp;
    int expect_forward;
  } atxn_t;

  typedef enum int {CH_HRD, CH_HWR, CH_ARD, CH_AWR} channel_t;

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_LOW} ready_mode_t;

  class bench_model;

    // run state
    longint cycle;
    int error_count;
    bit stopping;
    int reads_checked;
    int written_reads_checked;
    string test_name;

    function void fail(string text);
      if (stopping) return;
      error_count++;
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);

      // stop early, so that one fault does not run every later step into its time-out
      if (error_count >= 25) begin
        stopping = 1;
        $display("[%s %0d] stopped after %0d errors", test_name, cycle, error_count);
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    function void note(string text);
      if (stopping) return;
      $display("[%s %0d] %s", test_name, cycle, text);
    endfunction

    // Every written line carries a stamp, so that a beat names the write it came
    // from. Stamp 0 is the memory content before any write.
    int unsigned next_stamp;

    function int unsigned new_stamp();
      next_stamp++;
      return next_stamp;
    endfunction

    // ---------------------------------------------------------------------------
    // Write history and memory

    version_t versions[line_t][$];
    int unsigned memory[line_t];

    function void add_version(line_t line, int unsigned stamp, longint start, longint finish);
      version_t entry;
      entry.stamp = stamp;
      entry.start = start;
      entry.finish = finish;
      versions[line].push_back(entry);
    endfunction

    function void close_version(line_t line, int unsigned stamp, longint finish);
      if (!versions.exists(line)) return;
      foreach (versions[line][i])
        if (versions[line][i].stamp == stamp)
          versions[line][i].finish = finish;
    endfunction

    function void drop_version(line_t line, int unsigned stamp);
      if (!versions.exists(line)) return;
      for (int i = versions[line].size() - 1; i >= 0; i--)
        if (versions[line][i].stamp == stamp)
          versions[line].delete(i);
    endfunction

    function int unsigned memory_value(line_t line);
      return memory.exists(line) ? memory[line] : 0;
    endfunction

    function bit find_version(line_t line, int unsigned stamp, output version_t found);
      found.stamp = 0;
      found.start = 0;
      found.finish = 0;
      if (stamp == 0) return 1;
      if (!versions.exists(line)) return 0;
      foreach (versions[line][i])
        if (versions[line][i].stamp == stamp) begin
          found = versions[line][i];
          return 1;
        end
      return 0;
    endfunction

    // A read is wrong when its value was written after the read ended, or was
    // overwritten by a later write that ended before the read began.
    function void check_read(line_t line, int unsigned stamp, longint start, longint finish, string who);
      version_t found;
      reads_checked++;
      if (stamp != 0) written_reads_checked++;
      if (!find_version(line, stamp, found)) begin
        fail($sformatf("%s of line %h returned value %0d, which was never written to that line", who, line, stamp));
        return;
      end
      if (found.start > finish)
        fail($sformatf("%s of line %h returned value %0d, written only at cycle %0d", who, line, stamp, found.start));
      if (!versions.exists(line)) return;
      foreach (versions[line][i]) begin
        if (versions[line][i].stamp != stamp && versions[line][i].start > found.finish && versions[line][i].finish < start)
          fail($sformatf("%s of line %h (cycles %0d to %0d) returned stale value %0d, overwritten by value %0d in cycles %0d to %0d",
                         who, line, start, finish, stamp, versions[line][i].stamp, versions[line][i].start, versions[line][i].finish));
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Host cache agent

    hline_t hcache[line_t];
    htxn_t htxn[int];
    int req_q[$];
    int rwd_q[$];
    int rwd_urgent_q[$];
    birsp_t birsp_q[$];
    snoop_t snoops[$];
    bisnp_log_t bisnp_log[$];
    longint birsp_sent[int];
    bit acked_blocked[int];
    bit host_wb_lines[logic [71:0]];
    int host_tag_next;

    // host behaviour settings
    int snoop_latency;
    int snoop_latency_spread;
    int clean_birsp_latency;
    int clean_rsp_latency[int];
    int dirty_rsp_latency[int];
    int snoop_keep_s_pct;
    bit snoop_hold;
    bit expect_generation_known;
    logic [GEN_W-1:0] expect_generation;

    // Reads of a missing key go through these, because Verilator may evaluate
    // both sides of a guarded condition and would then create the entry.
    function bit host_txn(int tag, output htxn_t txn);
      txn = blank_htxn(T_REQ, '0);
      if (!htxn.exists(tag)) return 0;
      txn = htxn[tag];
      return 1;
    endfunction

    function bit acc_txn(int tag, output atxn_t txn);
      txn.opcode = 0;
      txn.line = '0;
      txn.stamp = 0;
      txn.accepted = -1;
      txn.mc_done = -1;
      txn.rsp_beats = 0;
      txn.rsp_stamp = 0;
      txn.expect_forward = -1;
      if (!atxn.exists(tag)) return 0;
      txn = atxn[tag];
      return 1;
    endfunction

    function longint birsp_time(int bitag);
      if (!birsp_sent.exists(bitag)) return NEVER;
      return birsp_sent[bitag];
    endfunction

    function hline_t hline(line_t line);
      hline_t blank;
      if (hcache.exists(line)) return hcache[line];
      blank.state = H_I;
      blank.stamp = 0;
      blank.data_ok = 0;
      blank.req_tag = -1;
      blank.wr_tag = -1;
      blank.snoops = 0;
      return blank;
    endfunction

    function int new_host_tag();
      int tag;
      do begin
        host_tag_next = (host_tag_next + 1) & 16'hffff;
        tag = host_tag_next;
      end while (htxn.exists(tag));
      return tag;
    endfunction

    function htxn_t blank_htxn(hkind_t kind, line_t line);
      htxn_t txn;
      txn.kind = kind;
      txn.opcode = 0;
      txn.snptype = 0;
      txn.line = line;
      txn.meta = META_I;
      txn.stamp = 0;
      txn.expect_ndr = NDR_CMP;
      txn.expect_mc = 0;
      txn.accepted = -1;
      txn.offer_at = 0;
      txn.beat0_at = -1;
      txn.mc_done = -1;
      txn.ndr_at = -1;
      txn.read_stamp = 0;
      txn.blocked_by = -1;
      txn.conflict_req = -1;
      return txn;
    endfunction

    // true when the host may send a new M2S Req to the line
    function bit host_line_free(line_t line);
      hline_t entry;
      entry = hline(line);
      return entry.req_tag < 0 && entry.wr_tag < 0 && entry.snoops == 0;
    endfunction

    function int host_request(logic [3:0] opcode, logic [2:0] snptype, line_t line);
      htxn_t txn;
      hline_t entry;
      int tag;
      entry = hline(line);
      if (entry.req_tag >= 0 || entry.wr_tag >= 0)
        fail($sformatf("testbench: host request to line %h while one is in flight", line));
      tag = new_host_tag();
      txn = blank_htxn(T_REQ, line);
      txn.opcode = opcode;
      txn.snptype = snptype;
      txn.expect_ndr = expected_ndr(opcode, snptype);
      txn.expect_mc = (opcode == REQ_MEMRD);
      htxn[tag] = txn;
      entry.req_tag = tag;

      // MemInv without SnpInv tells the engine that the host dropped a clean line
      if (opcode == REQ_MEMINV && snptype != SNP_INV && entry.state != H_M) entry.state = H_I;
      hcache[line] = entry;
      req_q.push_back(tag);
      return tag;
    endfunction

    // host changes a line that it holds in E
    function void host_modify(line_t line);
      hline_t entry;
      entry = hline(line);
      if (entry.state != H_E && entry.state != H_M) begin
        fail($sformatf("testbench: host modifies line %h that it does not own", line));
        return;
      end
      entry.stamp = new_stamp();
      entry.state = H_M;
      entry.data_ok = 1;
      add_version(line, entry.stamp, cycle, cycle);
      hcache[line] = entry;
    endfunction

    function int host_writeback(line_t line, logic [1:0] meta, bit urgent);
      htxn_t txn;
      hline_t entry;
      int tag;
      entry = hline(line);
      if ((entry.state != H_E && entry.state != H_M) || !entry.data_ok || entry.wr_tag >= 0) begin
        fail($sformatf("testbench: host writes back line %h that it cannot", line));
        return -1;
      end
      tag = new_host_tag();
      txn = blank_htxn(T_MEMWR, line);
      txn.opcode = RWD_MEMWR;
      txn.meta = meta;
      txn.stamp = entry.stamp;
      txn.expect_mc = 1;
      htxn[tag] = txn;
      host_wb_lines[{line, entry.stamp}] = 1;

      // Any keeps the line exclusive and clean, S keeps a shared copy
      if (meta == META_ANY) entry.state = H_E;
      else if (meta == META_S) entry.state = H_S;
      else entry.state = H_I;
      entry.wr_tag = tag;
      hcache[line] = entry;
      if (urgent) rwd_urgent_q.push_back(tag);
      else rwd_q.push_back(tag);
      return tag;
    endfunction

    // host silently drops a clean shared line
    function void host_drop(line_t line);
      hline_t entry;
      entry = hline(line);
      if (entry.state == H_S) entry.state = H_I;
      hcache[line] = entry;
    endfunction

    function int host_conflict(line_t line, int request);
      htxn_t txn;
      int tag;
      tag = new_host_tag();
      txn = blank_htxn(T_BICONF, line);
      txn.opcode = RWD_BICONFLICT;
      txn.expect_ndr = NDR_BICONFLICTACK;
      txn.conflict_req = request;
      htxn[tag] = txn;
      rwd_urgent_q.push_back(tag);
      return tag;
    endfunction

    function bit host_idle();
      return req_q.size() == 0 && rwd_q.size() == 0 && rwd_urgent_q.size() == 0 && birsp_q.size() == 0 &&
             snoops.size() == 0 && htxn.num() == 0;
    endfunction

    // BISnp accepted from the engine
    function void host_take_bisnp(logic [3:0] opcode, logic [BITAG_W-1:0] bitag, line_t line);
      snoop_t snoop;
      hline_t entry;
      bisnp_log_t logged;
      if (opcode != BISNP_DATA && opcode != BISNP_INV)
        fail($sformatf("BISnp with opcode %h", opcode));
      foreach (snoops[i]) begin
        if (snoops[i].line == line)
          fail($sformatf("second BISnp to line %h (BITag %h) before the BIRsp of BITag %h was sent",
                         line, bitag, snoops[i].bitag));
        if (snoops[i].bitag == bitag)
          fail($sformatf("BITag %h used again before its BIRsp was sent", bitag));
      end
      if (expect_generation_known && bitag[BITAG_W-1:IDX_W] != expect_generation)
        fail($sformatf("BISnp generation %0d, expected %0d", bitag[BITAG_W-1:IDX_W], expect_generation));
      expect_generation = bitag[BITAG_W-1:IDX_W];
      expect_generation_known = 1;
      snoop.bitag = bitag;
      snoop.opcode = opcode;
      snoop.line = line;
      snoop.seen = cycle;
      snoop.due = cycle + snoop_latency;
      if (snoop_latency_spread > 0) snoop.due += pick(snoop_latency_spread + 1);

      // An exact host checks and decides in the two cycles before its stated cycle, so
      // that its first message is on the pins in that cycle and not later.
      if (clean_birsp_latency > 0) snoop.due = cycle + snoop_latency - 2;

      snoop.phase = 0;
      snoop.conf_tag = -1;
      snoop.wb_tag = -1;
      snoops.push_back(snoop);
      entry = hline(line);
      entry.snoops++;
      hcache[line] = entry;
      logged.line = line;
      logged.opcode = opcode;
      logged.bitag = bitag;
      logged.at = cycle;
      bisnp_log.push_back(logged);
    endfunction

    function int count_bisnp(line_t line, logic [3:0] opcode, longint since);
      int count;
      count = 0;
      foreach (bisnp_log[i])
        if (bisnp_log[i].line == line && bisnp_log[i].opcode == opcode && bisnp_log[i].at >= since)
          count++;
      return count;
    endfunction

    function int count_bisnp_any(longint since);
      int count;
      count = 0;
      foreach (bisnp_log[i])
        if (bisnp_log[i].at >= since)
          count++;
      return count;
    endfunction

    // step every snoop that is due
    function void host_snoop_step();
      hline_t entry;
      birsp_t rsp;
      htxn_t txn;
      for (int i = 0; i < snoops.size(); i++) begin
        if (snoop_hold || snoops[i].due > cycle) continue;
        entry = hline(snoops[i].line);
        case (snoops[i].phase)
          0: begin
            if (host_txn(entry.req_tag, txn) && txn.accepted >= 0) begin
              snoops[i].conf_tag = host_conflict(snoops[i].line, entry.req_tag);
              snoops[i].phase = 1;
            end else begin
              snoops[i].phase = 2;
            end
          end
          1: begin
            if (!htxn.exists(snoops[i].conf_tag)) snoops[i].phase = 2;
          end
          2: begin
            if (host_txn(entry.wr_tag, txn) && txn.accepted < 0) begin
              // wait until the host's own writeback has both beats accepted
            end else if (entry.state == H_M) begin
              snoops[i].wb_tag = host_writeback(snoops[i].line,
                  (snoops[i].opcode == BISNP_DATA && chance(snoop_keep_s_pct)) ? META_S : META_I, 1);
              if (clean_birsp_latency > 0) htxn[snoops[i].wb_tag].offer_at = snoops[i].seen + snoop_latency;
              snoops[i].phase = 3;
            end else begin
              rsp.bitag = snoops[i].bitag;
              rsp.offer_at = 0;
              rsp.clean = 0;
              if (clean_birsp_latency > 0) begin
                rsp.offer_at = snoops[i].seen + clean_birsp_latency;
                rsp.clean = 1;
              end
              if (snoops[i].opcode == BISNP_DATA && entry.state != H_I && chance(snoop_keep_s_pct)) begin
                rsp.opcode = BIRSP_S;
                entry.state = H_S;
              end else begin
                rsp.opcode = BIRSP_I;
                entry.state = H_I;
              end
              hcache[snoops[i].line] = entry;
              birsp_q.push_back(rsp);
              snoops[i].phase = 4;
            end
          end
          3: begin
            if (!host_txn(snoops[i].wb_tag, txn) || txn.accepted >= 0) begin
              rsp.bitag = snoops[i].bitag;
              rsp.opcode = (entry.state == H_S) ? BIRSP_S : BIRSP_I;
              rsp.offer_at = 0;
              rsp.clean = 0;

              // An exact host still gives a BIRsp behind a writeback no less than the clean latency.
              if (clean_birsp_latency > 0) rsp.offer_at = snoops[i].seen + clean_birsp_latency;
              birsp_q.push_back(rsp);
              snoops[i].phase = 4;
            end
          end
          default: ;
        endcase
      end
    endfunction

    // true when the first snoop writeback may be offered in cycle when
    function bit urgent_rwd_due(longint when);
      htxn_t txn;
      if (rwd_urgent_q.size() == 0) return 0;
      if (!host_txn(rwd_urgent_q[0], txn)) return 1;
      return txn.offer_at <= when;
    endfunction

    // Pick the BIRsp to offer in cycle when. A clean answer takes its stated cycle ahead of
    // an answer that waited for its writeback, so that every clean BIRsp keeps its latency.
    function int next_birsp(longint when);
      if (clean_birsp_latency == 0) return (birsp_q.size() > 0) ? 0 : -1;
      foreach (birsp_q[i])
        if (birsp_q[i].clean && birsp_q[i].offer_at <= when) return i;
      foreach (birsp_q[i])
        if (birsp_q[i].offer_at <= when) return i;
      return -1;
    endfunction

    // BIRsp accepted by the engine
    function void host_birsp_sent(birsp_t rsp);
      hline_t entry;
      int latency;
      birsp_sent[int'(rsp.bitag)] = cycle;
      foreach (snoops[i]) begin
        if (snoops[i].bitag == rsp.bitag && snoops[i].phase == 4) begin

          // count the exact host's answer latencies
          latency = int'(cycle - snoops[i].seen);
          if (clean_birsp_latency > 0 && snoops[i].wb_tag < 0) begin
            if (!clean_rsp_latency.exists(latency)) clean_rsp_latency[latency] = 0;
            clean_rsp_latency[latency]++;
          end else if (clean_birsp_latency > 0) begin
            if (!dirty_rsp_latency.exists(latency)) dirty_rsp_latency[latency] = 0;
            dirty_rsp_latency[latency]++;
          end

          entry = hline(snoops[i].line);
          entry.snoops--;
          hcache[snoops[i].line] = entry;
          snoops.delete(i);
          return;
        end
      end
    endfunction

    // the host's copy of a line is now usable
    function void host_fill(int tag);
      htxn_t txn;
      hline_t entry;
      txn = htxn[tag];
      entry = hline(txn.line);

      // A line that the host still holds when its data arrives must not have
      // been overwritten by a write that has already completed.
      if (entry.state == H_S || entry.state == H_E)
        check_read(txn.line, txn.read_stamp, cycle, cycle, $sformatf("host read tag %h, held", tag));
      else
        check_read(txn.line, txn.read_stamp, txn.accepted, cycle, $sformatf("host read tag %h", tag));
      if (entry.state == H_S || entry.state == H_E) begin
        if (!entry.data_ok || txn.opcode == REQ_MEMRD) entry.stamp = txn.read_stamp;
        entry.data_ok = 1;
      end
      hcache[txn.line] = entry;
    endfunction

    // one NDR message
    function void host_take_ndr(logic [3:0] opcode, logic [HOST_TAG_W-1:0] tag_bits);
      htxn_t txn;
      htxn_t request;
      hline_t entry;
      int tag;
      tag = int'(tag_bits);
      if (!htxn.exists(tag)) begin
        fail($sformatf("NDR %h with tag %h that names no host request in flight", opcode, tag));
        return;
      end
      txn = htxn[tag];
      if (txn.accepted < 0 && txn.beat0_at < 0)
        fail($sformatf("NDR for tag %h before its request was accepted", tag));
      if (opcode != txn.expect_ndr)
        fail($sformatf("NDR opcode %h for tag %h (line %h), expected %h", opcode, tag, txn.line, txn.expect_ndr));
      txn.ndr_at = cycle;
      entry = hline(txn.line);
      case (txn.kind)
        T_REQ: begin
          if (txn.blocked_by >= 0 && birsp_time(txn.blocked_by) >= cycle)
            fail($sformatf("NDR of tag %h (line %h) came after BIConflictAck but before the BIRsp of BITag %h",
                           tag, txn.line, txn.blocked_by));
          if (opcode == NDR_CMP_S) begin
            if (entry.state == H_I) begin
              entry.state = H_S;
              entry.data_ok = 0;
            end
          end else if (opcode == NDR_CMP_E) begin
            if (entry.state != H_E && entry.state != H_M) entry.state = H_E;
            if (txn.opcode == REQ_MEMINV) begin
              entry.data_ok = 1;
            end else if (entry.state == H_E) begin
              entry.data_ok = 0;
            end
          end
          entry.req_tag = -1;
          hcache[txn.line] = entry;
          htxn[tag] = txn;
          if (txn.opcode == REQ_MEMRD) begin
            if (txn.mc_done >= 0) begin
              host_fill(tag);
              htxn.delete(tag);
            end
          end else begin
            if (txn.opcode == REQ_MEMINV && opcode == NDR_CMP_E) host_modify(txn.line);
            htxn.delete(tag);
          end
        end
        T_MEMWR: begin
          if (txn.mc_done < 0 || txn.mc_done >= cycle)
            fail($sformatf("NDR Cmp for MemWr tag %h (line %h) before mc_hwr accepted its beat 1", tag, txn.line));
          entry.wr_tag = -1;
          hcache[txn.line] = entry;
          htxn.delete(tag);
        end
        T_BICONF: begin
          if (host_txn(txn.conflict_req, request) && request.ndr_at < 0) begin
            acked_blocked[txn.conflict_req] = 1;
            foreach (snoops[i])
              if (snoops[i].conf_tag == tag)
                htxn[txn.conflict_req].blocked_by = int'(snoops[i].bitag);
          end
          htxn.delete(tag);
        end
        default: ;
      endcase
    endfunction

    // ---------------------------------------------------------------------------
    // Accelerator agent

    atxn_t atxn[int];
    int acc_q[$];
    int acc_tag_next;

    function int new_acc_tag();
      int tag;
      if (atxn.num() >= 256) return -1;
      do begin
        acc_tag_next = (acc_tag_next + 1) & 8'hff;
        tag = acc_tag_next;
      end while (atxn.exists(tag));
      return tag;
    endfunction

    function int acc_request(logic [1:0] opcode, line_t line);
      atxn_t txn;
      int tag;
      tag = new_acc_tag();
      if (tag < 0) begin
        fail("testbench: no free accelerator tag");
        return -1;
      end
      txn.opcode = opcode;
      txn.line = line;
      txn.stamp = (opcode == ACC_WRITE) ? new_stamp() : 0;
      txn.accepted = -1;
      txn.mc_done = -1;
      txn.rsp_beats = 0;
      txn.rsp_stamp = 0;
      txn.expect_forward = -1;
      atxn[tag] = txn;
      acc_q.push_back(tag);
      return tag;
    endfunction

    function void acc_finish_write(int tag);
      atxn_t txn;
      hline_t entry;
      version_t held;
      txn = atxn[tag];
      close_version(txn.line, txn.stamp, cycle);
      entry = hline(txn.line);
      if (entry.state != H_I && entry.data_ok && entry.stamp != txn.stamp && find_version(txn.line, entry.stamp, held) &&
          held.finish < txn.accepted)
        fail($sformatf("accelerator write tag %h to line %h completed while the host still holds an older copy", tag, txn.line));
      atxn.delete(tag);
    endfunction

    function void acc_take_rsp(logic [1:0] opcode, logic [ACC_TAG_W-1:0] tag_bits, beat_t data, logic last);
      atxn_t txn;
      int tag;
      int unsigned stamp;
      tag = int'(tag_bits);
      if (!acc_txn(tag, txn) || txn.accepted < 0) begin
        fail($sformatf("acc_rsp with tag %h that names no accelerator request in flight", tag));
        return;
      end
      txn = atxn[tag];
      if (opcode == ACC_RSP_CMP) begin
        if (txn.opcode != ACC_WRITE || txn.rsp_beats != 0)
          fail($sformatf("acc_rsp Cmp for tag %h, which is not a write", tag));
        else if (!last)
          fail($sformatf("acc_rsp Cmp for tag %h with last low", tag));
        else if (txn.mc_done < 0 || txn.mc_done >= cycle)
          fail($sformatf("acc_rsp Cmp for tag %h before mc_awr accepted beat 1", tag));
        acc_finish_write(tag);
        return;
      end
      if (opcode != ACC_RSP_DATA || txn.opcode != ACC_READ) begin
        fail($sformatf("acc_rsp opcode %0d for tag %h (opcode %0d)", opcode, tag, txn.opcode));
        return;
      end
      if (txn.mc_done >= 0)
        fail($sformatf("acc_rsp Data for tag %h, which was already sent on mc_ard", tag));
      if (last != (txn.rsp_beats == 1))
        fail($sformatf("acc_rsp Data beat %0d of tag %h with last %b", txn.rsp_beats, tag, last));
      if (!decode_beat(txn.line, data, txn.rsp_beats[0], stamp))
        fail($sformatf("acc_rsp Data beat %0d of tag %h is not a line of %h", txn.rsp_beats, tag, txn.line));
      if (txn.rsp_beats == 1 && stamp != txn.rsp_stamp)
        fail($sformatf("acc_rsp Data beats of tag %h come from two writes", tag));
      txn.rsp_stamp = stamp;
      txn.rsp_beats++;
      atxn[tag] = txn;
      if (txn.rsp_beats == 2) begin
        if (!host_wb_lines.exists({txn.line, stamp}))
          fail($sformatf("acc_rsp Data for tag %h is not a line that the host wrote back", tag));
        if (txn.expect_forward == 0)
          fail($sformatf("accelerator read tag %h was forwarded, expected mc_ard", tag));
        check_read(txn.line, stamp, txn.accepted, cycle, $sformatf("forwarded accelerator read tag %h", tag));
        atxn.delete(tag);
      end
    endfunction

    function bit acc_idle();
      return acc_q.size() == 0 && atxn.num() == 0;
    endfunction

    // ---------------------------------------------------------------------------
    // Memory-controller model

    ready_mode_t mc_ready_mode[4];
    int mc_ready_pct[4];
    int mc_beats_allowed[4];
    line_t hwr_open_line;
    bit hwr_open;
    int unsigned hwr_stamp;
    line_t awr_open_line;
    bit awr_open;
    int unsigned awr_stamp;
    longint mc_count[4];

    function void mc_take_hrd(line_t line, logic [HOST_TAG_W-1:0] tag_bits);
      htxn_t txn;
      int tag;
      tag = int'(tag_bits);
      mc_count[CH_HRD]++;
      if (!host_txn(tag, txn) || txn.kind != T_REQ || !txn.expect_mc || txn.mc_done >= 0) begin
        fail($sformatf("mc_hrd of line %h with tag %h that names no host read waiting for memory", line, tag));
        return;
      end
      if (htxn[tag].line != line)
        fail($sformatf("mc_hrd tag %h carries line %h, the request was to %h", tag, line, htxn[tag].line));
      htxn[tag].mc_done = cycle;
      htxn[tag].read_stamp = memory_value(htxn[tag].line);
      if (htxn[tag].ndr_at >= 0) begin
        host_fill(tag);
        htxn.delete(tag);
      end
    endfunction

    function void mc_take_ard(line_t line, logic [ACC_TAG_W-1:0] tag_bits);
      atxn_t txn;
      int tag;
      tag = int'(tag_bits);
      mc_count[CH_ARD]++;
      if (!acc_txn(tag, txn) || txn.opcode != ACC_READ || txn.accepted < 0 || txn.rsp_beats != 0) begin
        fail($sformatf("mc_ard of line %h with tag %h that names no accelerator read in flight", line, tag));
        return;
      end
      if (atxn[tag].line != line)
        fail($sformatf("mc_ard tag %h carries line %h, the request was to %h", tag, line, atxn[tag].line));
      if (atxn[tag].expect_forward == 1)
        fail($sformatf("accelerator read tag %h went to mc_ard, expected forwarded data", tag));
      check_read(atxn[tag].line, memory_value(atxn[tag].line), atxn[tag].accepted, cycle,
                 $sformatf("accelerator read tag %h", tag));
      atxn.delete(tag);
    endfunction

    function void mc_take_hwr(line_t line, beat_t data, logic last);
      int unsigned stamp;
      bit matched;
      if (!hwr_open) begin
        if (last) fail($sformatf("mc_hwr beat with last high and no beat 0 (line %h)", line));
        if (!decode_beat(line, data, 0, stamp))
          fail($sformatf("mc_hwr beat 0 of line %h carries data of no line write", line));
        hwr_open = 1;
        hwr_open_line = line;
        hwr_stamp = stamp;
        return;
      end
      if (!last) fail($sformatf("mc_hwr beat 1 of line %h with last low", line));
      if (line != hwr_open_line) fail($sformatf("mc_hwr beat 1 of line %h follows beat 0 of line %h", line, hwr_open_line));
      if (!decode_beat(line, data, 1, stamp) || stamp != hwr_stamp)
        fail($sformatf("mc_hwr beat 1 of line %h does not match its beat 0", line));
      hwr_open = 0;
      mc_count[CH_HWR]++;
      matched = 0;
      foreach (htxn[tag])
        if (!matched && htxn[tag].kind == T_MEMWR && htxn[tag].line == line && htxn[tag].stamp == hwr_stamp &&
            htxn[tag].mc_done < 0 && htxn[tag].accepted >= 0) begin
          htxn[tag].mc_done = cycle;
          matched = 1;
        end
      if (!matched)
        fail($sformatf("mc_hwr of line %h (value %0d) matches no host writeback in flight", line, hwr_stamp));
      memory[line] = hwr_stamp;
    endfunction

    function void mc_take_awr(line_t line, beat_t data, logic last);
      int unsigned stamp;
      bit matched;
      if (!awr_open) begin
        if (last) fail($sformatf("mc_awr beat with last high and no beat 0 (line %h)", line));
        if (!decode_beat(line, data, 0, stamp))
          fail($sformatf("mc_awr beat 0 of line %h carries data of no line write", line));
        awr_open = 1;
        awr_open_line = line;
        awr_stamp = stamp;
        return;
      end
      if (!last) fail($sformatf("mc_awr beat 1 of line %h with last low", line));
      if (line != awr_open_line) fail($sformatf("mc_awr beat 1 of line %h follows beat 0 of line %h", line, awr_open_line));
      if (!decode_beat(line, data, 1, stamp) || stamp != awr_stamp)
        fail($sformatf("mc_awr beat 1 of line %h does not match its beat 0", line));
      awr_open = 0;
      mc_count[CH_AWR]++;
      matched = 0;
      foreach (atxn[tag])
        if (!matched && atxn[tag].opcode == ACC_WRITE && atxn[tag].line == line && atxn[tag].stamp == awr_stamp &&
            atxn[tag].mc_done < 0 && atxn[tag].accepted >= 0) begin
          atxn[tag].mc_done = cycle;
          matched = 1;
        end
      if (!matched)
        fail($sformatf("mc_awr of line %h (value %0d) matches no accelerator write in flight", line, awr_stamp));
      memory[line] = awr_stamp;
    endfunction

    // a channel with no beats allowed left keeps ready low, -1 allows any number
    function logic mc_next_ready(int channel, logic current);
      if (mc_beats_allowed[channel] == 0) return 1'b0;
      case (mc_ready_mode[channel])
        READY_ALWAYS: return 1'b1;
        READY_RANDOM: return chance(mc_ready_pct[channel]);
        READY_TOGGLE: return !current;
        default: return 1'b0;
      endcase
    endfunction

    // ---------------------------------------------------------------------------
    // Engine reset as seen by the agents

    // The accelerator and the memory controller are reset with mrst_n. The host
    // is not, and keeps any snoop that it still has to answer.
    function void agents_engine_reset(bit keep_snoops);
      int drop[$];
      foreach (atxn[tag]) begin
        if (atxn[tag].opcode == ACC_WRITE && atxn[tag].mc_done < 0) drop_version(atxn[tag].line, atxn[tag].stamp);
        else if (atxn[tag].opcode == ACC_WRITE) close_version(atxn[tag].line, atxn[tag].stamp, cycle);
      end
      atxn.delete();
      acc_q.delete();
      hwr_open = 0;
      awr_open = 0;
      foreach (htxn[tag]) drop.push_back(tag);
      foreach (drop[i]) begin
        if (htxn[drop[i]].kind == T_MEMWR && htxn[drop[i]].mc_done < 0) begin
          note($sformatf("host writeback tag %h of line %h lost in the reset", drop[i], htxn[drop[i]].line));
          drop_version(htxn[drop[i]].line, htxn[drop[i]].stamp);
        end
        htxn.delete(drop[i]);
      end
      req_q.delete();
      rwd_q.delete();
      rwd_urgent_q.delete();
      foreach (hcache[line]) begin
        hcache[line].req_tag = -1;
        hcache[line].wr_tag = -1;
      end
      if (!keep_snoops) begin
        snoops.delete();
        birsp_q.delete();
        foreach (hcache[line]) hcache[line].snoops = 0;
      end
      if (expect_generation_known) expect_generation = expect_generation + 1'b1;
    endfunction

    function void init_models();
      cycle = 0;
      error_count = 0;
      stopping = 0;
      reads_checked = 0;
      written_reads_checked = 0;
      next_stamp = 0;
      host_tag_next = 0;
      acc_tag_next = 0;
      snoop_latency = 20;
      snoop_latency_spread = 0;
      clean_birsp_latency = 0;
      snoop_keep_s_pct = 50;
      snoop_hold = 0;
      expect_generation_known = 0;
      expect_generation = 0;
      hwr_open = 0;
      awr_open = 0;
      for (int i = 0; i < 4; i++) begin
        mc_ready_mode[i] = READY_ALWAYS;
        mc_ready_pct[i] = 100;
        mc_beats_allowed[i] = -1;
        mc_count[i] = 0;
      end
    endfunction

    function void dump_open();
      int shown;
      shown = 0;
      foreach (htxn[tag]) if (shown++ < 6)
        note($sformatf("open host tag %h kind %0d line %h accepted %0d mc %0d ndr %0d", tag, htxn[tag].kind,
                       htxn[tag].line, htxn[tag].accepted, htxn[tag].mc_done, htxn[tag].ndr_at));
      foreach (atxn[tag]) if (shown++ < 12)
        note($sformatf("open acc tag %h op %0d line %h accepted %0d mc %0d", tag, atxn[tag].opcode, atxn[tag].line,
                       atxn[tag].accepted, atxn[tag].mc_done));
      foreach (snoops[i]) if (shown++ < 18)
        note($sformatf("open snoop bitag %h line %h phase %0d", snoops[i].bitag, snoops[i].line, snoops[i].phase));
    endfunction

  endclass

  bench_model model;

endpackage
