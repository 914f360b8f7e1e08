// Engine status counters

module bie_status
  import bie_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rsp_stale,
  input  logic                  conflict_stale,
  input  logic [BANKS-1:0]      parity_error,
  input  logic [SET_W-1:0]      parity_set [BANKS],
  input  logic                  sweep_done,
  input  logic [GEN_W-1:0]      generation,
  input  logic [5:0]            bi_busy,
  output logic [STATUS_WORD_W-1:0] status
);

  logic [15:0] stale_count;
  logic [15:0] parity_count;
  logic [10:0] parity_where;

  // Register the stale flags before counting. Both come at the end of long match
  // paths from the BIRsp and RwD inputs, and the count may lag them by a cycle.
  logic rsp_stale_q;
  logic conflict_stale_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_stale_q <= 1'b0;
      conflict_stale_q <= 1'b0;
    end else begin
      rsp_stale_q <= rsp_stale;
      conflict_stale_q <= conflict_stale;
    end
  end

  // count stale messages and parity errors, saturating
  logic [1:0] stale_step;
  logic [3:0] parity_step;
  logic [16:0] stale_sum;
  logic [16:0] parity_sum;

  always_comb begin
    stale_step = 2'(rsp_stale_q) + 2'(conflict_stale_q);
    parity_step = '0;
    for (int b = 0; b < BANKS; b++) begin
      parity_step = parity_step + 4'(parity_error[b]);
    end
  end

  assign stale_sum = 17'(stale_count) + 17'(stale_step);
  assign parity_sum = 17'(parity_count) + 17'(parity_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
      parity_count <= '0;
      parity_where <= '0;
    end else begin
      stale_count <= stale_sum[16] ? 16'hFFFF : stale_sum[15:0];
      parity_count <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
      for (int b = 0; b < BANKS; b++) begin
        if (parity_error[b]) begin
          parity_where <= {BANK_W'(b), parity_set[b]};
        end
      end
    end
  end

  always_comb begin
    status = '0;
    status[ST_STALE_LSB +: 16] = stale_count;
    status[ST_PARITY_COUNT_LSB +: 16] = parity_count;
    status[ST_PARITY_WHERE_LSB +: 11] = parity_where;
    status[ST_SWEEP_DONE_BIT] = sweep_done;
    status[ST_GEN_LSB +: GEN_W] = generation;
    status[ST_BI_BUSY_LSB +: 6] = bi_busy;
  end

endmodule
