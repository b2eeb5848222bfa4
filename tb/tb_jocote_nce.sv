`timescale 1ns/1ps
// Self-checking top-level testbench of jocote_nce
module tb_jocote_nce;
  import nce_model_pkg::*;

  // register offsets
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_SEG_FREE = 12'h00C;
  localparam bit [11:0] REG_TAG_FREE = 12'h010;
  localparam bit [11:0] REG_CPL_COUNT = 12'h014;
  localparam bit [11:0] REG_ERR_COUNT = 12'h018;
  localparam bit [11:0] REG_WALK_INJECT = 12'h01C;
  localparam bit [11:0] REG_WALK_ILLEGAL = 12'h020;

  localparam bit [1:0] RESP_OKAY = 2'd0;
  localparam bit [1:0] RESP_SLVERR = 2'd2;
  localparam bit [1:0] RESP_DECERR = 2'd3;

  // Command slots of the release configuration (NUM_CMDS)
  localparam int NUM_CMDS = 8;

  // Edges after a reset port falls before the domain's outputs are judged
  localparam int CORE_RESET_ACT = 4;
  localparam int CTRL_RESET_ACT = 8;
  localparam int RESET_CYCLES = 32;

  // Thirty random commands can carry tens of thousands of beats of Copy data,
  // and their drain has taken over 30,000 cycles at the busy port settings
  localparam int RANDOM_DRAIN = 100000;

  // ports
  logic         core_clk;
  logic         ctrl_clk;
  logic         core_rst_n;
  logic         ctrl_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         sq_valid;
  logic         sq_ready;
  logic [511:0] sq_data;
  logic         cq_valid;
  logic         cq_ready;
  logic [127:0] cq_data;
  logic         hm_arvalid;
  logic         hm_arready;
  logic [63:0]  hm_araddr;
  logic [7:0]   hm_arlen;
  logic [4:0]   hm_arid;
  logic         hm_rvalid;
  logic         hm_rready;
  logic [511:0] hm_rdata;
  logic [1:0]   hm_rresp;
  logic         hm_rlast;
  logic [4:0]   hm_rid;
  logic         be_req_valid;
  logic         be_req_ready;
  logic [1:0]   be_req_op;
  logic [6:0]   be_req_tag;
  logic [31:0]  be_req_nsid;
  logic [63:0]  be_req_lba;
  logic [2:0]   be_req_nlb;
  logic         be_rd_valid;
  logic         be_rd_ready;
  logic [6:0]   be_rd_tag;
  logic [511:0] be_rd_data;
  logic         be_rd_last;
  logic [10:0]  be_rd_status;
  logic         be_wr_valid;
  logic         be_wr_ready;
  logic [6:0]   be_wr_tag;
  logic [511:0] be_wr_data;
  logic         be_wr_last;
  logic         be_cpl_valid;
  logic         be_cpl_ready;
  logic [6:0]   be_cpl_tag;
  logic [10:0]  be_cpl_status;
  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  jocote_nce dut (
    .core_clk      (core_clk),
    .ctrl_clk      (ctrl_clk),
    .core_rst_n    (core_rst_n),
    .ctrl_rst_n    (ctrl_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sq_valid      (sq_valid),
    .sq_ready      (sq_ready),
    .sq_data       (sq_data),
    .cq_valid      (cq_valid),
    .cq_ready      (cq_ready),
    .cq_data       (cq_data),
    .hm_arvalid    (hm_arvalid),
    .hm_arready    (hm_arready),
    .hm_araddr     (hm_araddr),
    .hm_arlen      (hm_arlen),
    .hm_arid       (hm_arid),
    .hm_rvalid     (hm_rvalid),
    .hm_rready     (hm_rready),
    .hm_rdata      (hm_rdata),
    .hm_rresp      (hm_rresp),
    .hm_rlast      (hm_rlast),
    .hm_rid        (hm_rid),
    .be_req_valid  (be_req_valid),
    .be_req_ready  (be_req_ready),
    .be_req_op     (be_req_op),
    .be_req_tag    (be_req_tag),
    .be_req_nsid   (be_req_nsid),
    .be_req_lba    (be_req_lba),
    .be_req_nlb    (be_req_nlb),
    .be_rd_valid   (be_rd_valid),
    .be_rd_ready   (be_rd_ready),
    .be_rd_tag     (be_rd_tag),
    .be_rd_data    (be_rd_data),
    .be_rd_last    (be_rd_last),
    .be_rd_status  (be_rd_status),
    .be_wr_valid   (be_wr_valid),
    .be_wr_ready   (be_wr_ready),
    .be_wr_tag     (be_wr_tag),
    .be_wr_data    (be_wr_data),
    .be_wr_last    (be_wr_last),
    .be_cpl_valid  (be_cpl_valid),
    .be_cpl_ready  (be_cpl_ready),
    .be_cpl_tag    (be_cpl_tag),
    .be_cpl_status (be_cpl_status),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp)
  );

  // run settings and shared state
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  longint watchdog_cycles;
  int bench_failures;
  int bench_printed;
  bit checks_on;
  nce_random rng;
  nce_random csr_rng;
  nce_host_memory memory;
  nce_model model;

  // reset windows, in core cycles
  longint core_fall;
  longint core_rise;
  longint ctrl_fall;
  longint ctrl_rise;
  bit model_reset_due;

  // intake gate as the registers should set it
  bit intake_closed;
  longint intake_closed_from;

  // statistics
  longint read_beats_in;
  longint write_beats_out;
  longint dealloc_requests;
  longint read_requests;

  task automatic bench_fail(string message);
    bench_failures++;
    if (bench_printed < 40) begin
      bench_printed++;
      $display("MISMATCH cycle %0d: %s", cycle, message);
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------

  // ctrl_clk toggles at every core_clk rising edge, so its own rising edges
  // land on every other core_clk rising edge
  initial begin
    core_clk = 0;
    ctrl_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      ctrl_clk = ~ctrl_clk;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // ------------------------------------------------------------------
  // Host memory, AXI4 read slave
  // ------------------------------------------------------------------

  typedef struct {
    bit [4:0] id;
    bit [63:0] address;
    int beats;
    longint due;
  } burst_t;

  burst_t hm_bursts[$];
  burst_t hm_current;
  bit hm_busy;
  int hm_beat;
  int hm_outstanding;
  int hm_latency_min;
  int hm_latency_max;
  int hm_arready_pct;
  int hm_gap_pct;
  bit hm_reorder;
  longint hm_ar_count;
  longint hm_last_ar;
  int hm_last_arid;
  int hm_ids_seen[32];
  // fixed latency of the bursts that start at these lines
  int hm_slow_lines[bit [63:0]];
  // command of each list line, where a test names it, and the last command seen on each ARID
  bit [15:0] list_owner[bit [63:0]];
  bit [15:0] arid_holder[int];

  task automatic host_memory_reset();
    hm_bursts.delete();
    hm_busy = 0;
    hm_beat = 0;
    hm_outstanding = 0;
    hm_arready <= 0;
    hm_rvalid <= 0;
  endtask

  task automatic host_memory_step();
    if (hm_arvalid && hm_arready) begin
      burst_t burst;
      bit [63:0] first_line = hm_araddr >> 6;
      burst.id = hm_arid;
      burst.address = hm_araddr;
      burst.beats = int'(hm_arlen) + 1;
      burst.due = cycle + longint'(rng.between(hm_latency_min, hm_latency_max));
      if (hm_slow_lines.exists(first_line))
        burst.due = cycle + longint'(hm_slow_lines[first_line]);
      hm_ar_count++;
      hm_last_ar = cycle;
      hm_last_arid = int'(hm_arid);
      hm_ids_seen[hm_arid]++;
      if (list_owner.exists(first_line)) begin
        bit [15:0] owner = list_owner[first_line];
        if (arid_holder.exists(int'(hm_arid)) && arid_holder[int'(hm_arid)] != owner
            && !model.lookup(arid_holder[int'(hm_arid)]).completed)
          bench_fail($sformatf("list burst of cid %0h carries ARID %0d, the slot of cid %0h, whose completion has not left cq_",
                               owner, hm_arid, arid_holder[int'(hm_arid)]));
        arid_holder[int'(hm_arid)] = owner;
      end
      if (hm_araddr[5:0] != 0)
        bench_fail($sformatf("ARADDR %h is not a multiple of 64", hm_araddr));
      if (hm_arlen > 63)
        bench_fail($sformatf("ARLEN %0d", hm_arlen));
      if ((hm_araddr & 64'hFFF) + 64'(burst.beats) * 64 > 4096)
        bench_fail($sformatf("burst at %h of %0d beats crosses 4 KiB", hm_araddr, burst.beats));
      if (hm_arid >= NUM_CMDS)
        bench_fail($sformatf("ARID %0d is not a slot", hm_arid));
      for (int b = 0; b < burst.beats; b++)
        if (!memory.claimed(first_line + 64'(b))) begin
          bench_fail($sformatf("burst at %h of %0d beats reads line %h outside every range list", hm_araddr,
                               burst.beats, first_line + 64'(b)));
          break;
        end
      hm_outstanding += burst.beats;
      if (hm_outstanding > 128)
        bench_fail($sformatf("%0d beats of reads outstanding", hm_outstanding));
      hm_bursts.push_back(burst);
    end
    hm_arready <= rng.percent(hm_arready_pct);

    if (hm_rvalid && hm_rready) begin
      memory.arrive((hm_current.address >> 6) + 64'(hm_beat), cycle);
      hm_beat++;
      hm_outstanding--;
      if (hm_beat == hm_current.beats)
        hm_busy = 0;
    end

    if (!hm_rvalid || hm_rready) begin
      if (!hm_busy) begin
        int eligible[$];
        bit [31:0] seen = '0;
        foreach (hm_bursts[i]) begin
          if (!seen[hm_bursts[i].id] && hm_bursts[i].due <= cycle)
            eligible.push_back(i);
          seen[hm_bursts[i].id] = 1;
        end
        if (eligible.size() > 0) begin
          int pick = hm_reorder ? eligible[rng.below(eligible.size())] : eligible[0];
          hm_current = hm_bursts[pick];
          hm_bursts.delete(pick);
          hm_busy = 1;
          hm_beat = 0;
        end
      end
      if (hm_busy && !rng.percent(hm_gap_pct)) begin
        bit [63:0] line = (hm_current.address >> 6) + 64'(hm_beat);
        hm_rvalid <= 1;
        hm_rdata <= memory.read_line(line);
        hm_rresp <= memory.response(line);
        hm_rlast <= hm_beat == hm_current.beats - 1;
        hm_rid <= hm_current.id;
      end else begin
        hm_rvalid <= 0;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Backend
  // ------------------------------------------------------------------

  typedef struct {
    int tag;
    bit [31:0] nsid;
    bit [63:0] lba;
    int beats;
    bit [10:0] status;
    longint due;
  } read_job_t;

  typedef struct {
    int tag;
    bit [10:0] status;
    longint due;
  } cpl_job_t;

  typedef struct {
    bit [1:0] op;
    bit [31:0] nsid;
    bit [63:0] lba;
    bit [10:0] status;
    int latency;
  } error_rule_t;

  read_job_t rd_jobs[$];
  read_job_t rd_current;
  bit rd_busy;
  int rd_beat;
  cpl_job_t cpl_jobs[$];
  error_rule_t error_rules[$];
  bit wr_requested[128];
  bit wr_data_done[128];
  bit [10:0] wr_status[128];
  int wr_latency[128];

  int be_req_ready_pct;
  bit be_req_hold;
  int rd_latency_min;
  int rd_latency_max;
  int cpl_latency_min;
  int cpl_latency_max;
  int be_rd_gap_pct;
  bit be_rd_reorder;
  int be_wr_ready_pct;
  bit be_wr_hold;
  int be_cpl_gap_pct;
  int be_error_pct;
  bit [31:0] slow_nsid;
  int slow_latency;

  longint last_cpl_cycle;
  longint be_cpl_transfers;

  // Write-ready rules of backends with one data path
  localparam int WRITE_ANY = 0;
  localparam int WRITE_AFTER_READS = 1;
  localparam int WRITE_BETWEEN_READS = 2;
  int be_wr_rule;
  int reads_owing;

  // be_req_ready on one cycle in be_req_period, and high from the end of a failed READ on
  int be_req_period;
  bit be_req_open_on_error;

  // be_wr_ready low for a while after the last beat of the next WRITE
  bit wr_stall_armed;
  int wr_stall_length;
  longint wr_stall_from;
  longint wr_stall_until;

  // last beat of the latest failed READ, and the READs of one namespace
  longint failed_read_end;
  bit watch_on;
  bit [31:0] watch_nsid;
  longint watch_reads[$];

  // WRITE issue after its READ: source LBA of each tag's READ, the cycle of
  // its last beat, and the delay to the WRITE by source LBA
  bit [63:0] read_source[128];
  longint read_done_at[128];
  longint write_delay[bit [63:0]];

  task automatic backend_reset();
    rd_jobs.delete();
    cpl_jobs.delete();
    rd_busy = 0;
    rd_beat = 0;
    reads_owing = 0;
    wr_stall_armed = 0;
    wr_stall_until = 0;
    foreach (wr_requested[i]) begin
      wr_requested[i] = 0;
      wr_data_done[i] = 0;
    end
    be_req_ready <= 0;
    be_rd_valid <= 0;
    be_wr_ready <= 0;
    be_cpl_valid <= 0;
  endtask

  function automatic bit [10:0] random_error();
    bit [10:0] codes[4] = '{11'h281, 11'h282, 11'h286, 11'h00A};
    return codes[rng.below(4)];
  endfunction

  task automatic schedule_write_completion(int tag);
    cpl_job_t job;
    job.tag = tag;
    job.status = wr_status[tag];
    job.due = cycle + longint'(wr_latency[tag]);
    cpl_jobs.push_back(job);
    wr_requested[tag] = 0;
    wr_data_done[tag] = 0;
  endtask

  function automatic bit write_path_free();
    case (be_wr_rule)
      WRITE_AFTER_READS: return reads_owing == 0;
      WRITE_BETWEEN_READS: return !rd_busy;
      default: return 1;
    endcase
  endfunction

  task automatic backend_step();
    // requests
    if (be_req_valid && be_req_ready) begin
      bit [10:0] status = 0;
      int latency;
      int extra = 0;
      model.request(be_req_op, int'(be_req_tag), be_req_nsid, be_req_lba, be_req_nlb);
      foreach (error_rules[i])
        if (error_rules[i].op == be_req_op && error_rules[i].nsid == be_req_nsid && error_rules[i].lba == be_req_lba) begin
          status = error_rules[i].status;
          extra = error_rules[i].latency;
        end
      if (status == 0 && extra == 0 && rng.percent(be_error_pct))
        status = random_error();
      if (be_req_op == OP_READ) begin
        read_job_t job;
        latency = extra > 0 ? extra : int'(rng.between(rd_latency_min, rd_latency_max));
        if (be_req_nsid == slow_nsid && slow_latency > 0)
          latency = slow_latency;
        job.tag = int'(be_req_tag);
        job.nsid = be_req_nsid;
        job.lba = be_req_lba;
        job.beats = (int'(be_req_nlb) + 1) * 8;
        job.status = status;
        job.due = cycle + longint'(latency);
        rd_jobs.push_back(job);
        read_requests++;
        reads_owing++;
        if (watch_on && be_req_nsid == watch_nsid)
          watch_reads.push_back(cycle);
        read_source[be_req_tag] = be_req_lba;
      end else begin
        latency = extra > 0 ? extra : int'(rng.between(cpl_latency_min, cpl_latency_max));
        if (be_req_nsid == slow_nsid && slow_latency > 0)
          latency = slow_latency;
        if (be_req_op == OP_DEALLOC) begin
          cpl_job_t job;
          job.tag = int'(be_req_tag);
          job.status = status;
          job.due = cycle + longint'(latency);
          cpl_jobs.push_back(job);
          dealloc_requests++;
        end else if (be_req_op == OP_WRITE) begin
          write_delay[read_source[be_req_tag]] = cycle - read_done_at[be_req_tag];
          wr_requested[be_req_tag] = 1;
          wr_status[be_req_tag] = status;
          wr_latency[be_req_tag] = latency;
          if (wr_data_done[be_req_tag])
            schedule_write_completion(int'(be_req_tag));
        end
      end
    end
    if (be_req_period > 0)
      be_req_ready <= !be_req_hold && cycle % be_req_period == 0;
    else
      be_req_ready <= !be_req_hold && rng.percent(be_req_ready_pct);

    // read data
    if (be_rd_valid && be_rd_ready) begin
      rd_beat++;
      read_beats_in++;
      if (rd_beat == rd_current.beats) begin
        rd_busy = 0;
        read_done_at[rd_current.tag] = cycle;
        reads_owing--;
        model.read_end(rd_current.tag, rd_current.status);
        if (rd_current.status != 0) begin
          failed_read_end = cycle;
          if (be_req_open_on_error) begin
            be_req_period = 0;
            be_req_ready_pct = 100;
          end
        end
      end
    end
    if (!be_rd_valid || be_rd_ready) begin
      if (!rd_busy) begin
        int eligible[$];
        foreach (rd_jobs[i])
          if (rd_jobs[i].due <= cycle)
            eligible.push_back(i);
        if (eligible.size() > 0) begin
          int pick = be_rd_reorder ? eligible[rng.below(eligible.size())] : eligible[0];
          rd_current = rd_jobs[pick];
          rd_jobs.delete(pick);
          rd_busy = 1;
          rd_beat = 0;
        end
      end
      if (rd_busy && !rng.percent(be_rd_gap_pct)) begin
        bit last = rd_beat == rd_current.beats - 1;
        be_rd_valid <= 1;
        be_rd_tag <= 7'(rd_current.tag);
        be_rd_data <= block_beat(rd_current.nsid, rd_current.lba + 64'(rd_beat / 8), rd_beat % 8);
        be_rd_last <= last;
        be_rd_status <= last ? rd_current.status : 11'(rng.next());
      end else begin
        be_rd_valid <= 0;
      end
    end

    // write data
    if (be_wr_valid && be_wr_ready) begin
      write_beats_out++;
      model.write_beat(int'(be_wr_tag), be_wr_data, be_wr_last);
      if (be_wr_last && wr_stall_armed) begin
        wr_stall_armed = 0;
        wr_stall_from = cycle;
        wr_stall_until = cycle + longint'(wr_stall_length);
      end
      if (be_wr_last) begin
        wr_data_done[be_wr_tag] = 1;
        if (wr_requested[be_wr_tag])
          schedule_write_completion(int'(be_wr_tag));
      end
    end
    be_wr_ready <= !be_wr_hold && cycle >= wr_stall_until && write_path_free() && rng.percent(be_wr_ready_pct);

    // completions
    if (be_cpl_valid && be_cpl_ready) begin
      last_cpl_cycle = cycle;
      be_cpl_transfers++;
      model.backend_completion(int'(be_cpl_tag), be_cpl_status);
    end
    if (!be_cpl_valid || be_cpl_ready) begin
      int pick = -1;
      foreach (cpl_jobs[i])
        if (cpl_jobs[i].due <= cycle && (pick < 0 || cpl_jobs[i].due < cpl_jobs[pick].due))
          pick = i;
      if (pick >= 0 && !rng.percent(be_cpl_gap_pct)) begin
        be_cpl_valid <= 1;
        be_cpl_tag <= 7'(cpl_jobs[pick].tag);
        be_cpl_status <= cpl_jobs[pick].status;
        cpl_jobs.delete(pick);
      end else begin
        be_cpl_valid <= 0;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Submission driver and completion monitor
  // ------------------------------------------------------------------

  bit [511:0] sq_queue[$];
  int sq_gap_pct;
  int cq_ready_pct;
  bit cq_hold;
  longint sq_accepted;
  longint sq_last_accept;
  longint cq_last;
  longint last_transfer;

  task automatic submission_step();
    if (sq_valid && sq_ready) begin
      void'(model.accept(sq_data));
      void'(sq_queue.pop_front());
      sq_accepted++;
      sq_last_accept = cycle;
    end
    if (!sq_valid || sq_ready) begin
      if (sq_queue.size() > 0 && !rng.percent(sq_gap_pct)) begin
        sq_valid <= 1;
        sq_data <= sq_queue[0];
      end else begin
        sq_valid <= 0;
      end
    end
  endtask

  task automatic completion_step();
    if (cq_valid && cq_ready) begin
      cq_last = cycle;
      model.completion(cq_data);
    end
    cq_ready <= !cq_hold && rng.percent(cq_ready_pct);
  endtask

  // ------------------------------------------------------------------
  // Port rules: held payloads, resets, intake gate
  // ------------------------------------------------------------------

  bit req_held;
  bit [107:0] req_payload;
  bit wr_held;
  bit [519:0] wr_payload;
  bit cq_held;
  bit [127:0] cq_payload;
  bit ar_held;
  bit [76:0] ar_payload;

  task automatic reset_rules();
    if (cycle >= core_fall + CORE_RESET_ACT
        && (sq_ready || cq_valid || hm_arvalid || hm_rready || be_req_valid || be_rd_ready || be_wr_valid || be_cpl_ready))
      bench_fail($sformatf("core port handshake high in reset: sq_ready %0d cq_valid %0d hm_arvalid %0d hm_rready %0d be_req_valid %0d be_rd_ready %0d be_wr_valid %0d be_cpl_ready %0d",
                           sq_ready, cq_valid, hm_arvalid, hm_rready, be_req_valid, be_rd_ready, be_wr_valid,
                           be_cpl_ready));
    req_held = 0;
    wr_held = 0;
    cq_held = 0;
    ar_held = 0;
  endtask

  task automatic port_rules();
    bit [107:0] req_now = {be_req_op, be_req_tag, be_req_nsid, be_req_lba, be_req_nlb};
    bit [519:0] wr_now = {be_wr_tag, be_wr_last, be_wr_data};
    bit [76:0] ar_now = {hm_araddr, hm_arlen, hm_arid};
    if (cycle <= core_rise + 2) begin
      reset_rules();
      return;
    end

    if (req_held && (!be_req_valid || req_now != req_payload))
      bench_fail("be_req_ payload changed before its transfer");
    req_held = be_req_valid && !be_req_ready;
    req_payload = req_now;
    if (wr_held && (!be_wr_valid || wr_now != wr_payload))
      bench_fail($sformatf("be_wr_ payload changed before its transfer: valid %0d tag %0d last %0d, was tag %0d last %0d",
                           be_wr_valid, be_wr_tag, be_wr_last, wr_payload[519:513], wr_payload[512]));
    wr_held = be_wr_valid && !be_wr_ready;
    wr_payload = wr_now;
    if (cq_held && (!cq_valid || cq_data != cq_payload))
      bench_fail("cq_ payload changed before its transfer");
    cq_held = cq_valid && !cq_ready;
    cq_payload = cq_data;
    if (ar_held && (!hm_arvalid || ar_now != ar_payload))
      bench_fail("hm_ar payload changed before its transfer");
    ar_held = hm_arvalid && !hm_arready;
    ar_payload = ar_now;

    if (intake_closed && cycle >= intake_closed_from && sq_ready)
      bench_fail("sq_ready high while CTRL.ENABLE is 0");
  endtask

  // Every core-side agent runs here, in a fixed order, on sampled values
  always @(posedge core_clk) begin
    model.now = cycle;
    if (!core_rst_n) begin
      host_memory_reset();
      backend_reset();
      if (model_reset_due && cycle >= core_fall + CORE_RESET_ACT) begin
        model.core_reset();
        model_reset_due = 0;
      end
    end
    if (checks_on) begin
      if (core_rst_n)
        port_rules();
      else
        reset_rules();
      if (core_rst_n || cycle < core_fall + CORE_RESET_ACT && model.outstanding() > 0)
        completion_step();
    end
    if (core_rst_n) begin
      if (checks_on) begin
        backend_step();
        host_memory_step();
      end
    end
    if (checks_on)
      submission_step();
    if (sq_valid && sq_ready || cq_valid && cq_ready || hm_arvalid && hm_arready || hm_rvalid && hm_rready
        || be_req_valid && be_req_ready || be_rd_valid && be_rd_ready || be_wr_valid && be_wr_ready
        || be_cpl_valid && be_cpl_ready)
      last_transfer = cycle;
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      $display("watchdog at cycle %0d, commands outstanding:%s", cycle, model.pending_list());
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // Register driver, AXI4-Lite on ctrl_clk
  // ------------------------------------------------------------------

  typedef struct {
    int id;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
  } csr_job_t;

  csr_job_t csr_write_jobs[$];
  csr_job_t csr_read_jobs[$];
  int csr_next_id;
  bit csr_done[int];
  bit csr_aborted[int];
  bit [1:0] csr_resp[int];
  bit [31:0] csr_data[int];
  longint csr_start[int];
  longint csr_end[int];
  int csr_ready_pct;

  bit csr_w_active;
  csr_job_t csr_w_job;
  bit csr_aw_done;
  bit csr_w_done;
  int csr_aw_wait;
  int csr_w_wait;
  bit csr_r_active;
  csr_job_t csr_r_job;
  bit csr_ar_done;
  bit csr_b_held;
  bit [1:0] csr_b_payload;
  bit csr_r_held;
  bit [33:0] csr_r_payload;
  int csr_delay_pct;

  // Overlapping accesses: the AW, W and AR channels run on their own, with
  // several accesses outstanding and responses matched in order
  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [1:0] resp;
    longint aw_time;
    longint w_time;
    longint answered;
  } overlap_write_t;

  typedef struct {
    bit [11:0] address;
    bit [31:0] data;
    bit [1:0] resp;
    longint ar_time;
    longint answered;
  } overlap_read_t;

  bit csr_overlap;
  overlap_write_t overlap_writes[$];
  overlap_read_t overlap_reads[$];
  int overlap_aw_sent;
  int overlap_w_sent;
  int overlap_b_seen;
  int overlap_ar_sent;
  int overlap_r_seen;
  int overlap_aw_gap_pct;
  int overlap_w_gap_pct;
  int overlap_ar_gap_pct;

  task automatic overlap_step();
    if (csr_awvalid && csr_awready) begin
      overlap_writes[overlap_aw_sent].aw_time = cycle;
      overlap_aw_sent++;
    end
    if (!csr_awvalid || csr_awready) begin
      if (overlap_aw_sent < overlap_writes.size() && !csr_rng.percent(overlap_aw_gap_pct)) begin
        csr_awvalid <= 1;
        csr_awaddr <= overlap_writes[overlap_aw_sent].address;
      end else begin
        csr_awvalid <= 0;
      end
    end

    if (csr_wvalid && csr_wready) begin
      overlap_writes[overlap_w_sent].w_time = cycle;
      overlap_w_sent++;
    end
    if (!csr_wvalid || csr_wready) begin
      if (overlap_w_sent < overlap_writes.size() && !csr_rng.percent(overlap_w_gap_pct)) begin
        csr_wvalid <= 1;
        csr_wdata <= overlap_writes[overlap_w_sent].data;
        csr_wstrb <= overlap_writes[overlap_w_sent].strobe;
      end else begin
        csr_wvalid <= 0;
      end
    end

    if (csr_bvalid && csr_bready) begin
      if (overlap_b_seen >= overlap_aw_sent || overlap_b_seen >= overlap_w_sent) begin
        bench_fail("write response before the address and data of its write");
      end else begin
        overlap_writes[overlap_b_seen].resp = csr_bresp;
        overlap_writes[overlap_b_seen].answered = cycle;
        overlap_b_seen++;
      end
    end

    if (csr_arvalid && csr_arready) begin
      overlap_reads[overlap_ar_sent].ar_time = cycle;
      overlap_ar_sent++;
    end
    if (!csr_arvalid || csr_arready) begin
      if (overlap_ar_sent < overlap_reads.size() && !csr_rng.percent(overlap_ar_gap_pct)) begin
        csr_arvalid <= 1;
        csr_araddr <= overlap_reads[overlap_ar_sent].address;
      end else begin
        csr_arvalid <= 0;
      end
    end

    if (csr_rvalid && csr_rready) begin
      if (overlap_r_seen >= overlap_ar_sent) begin
        bench_fail("read response before the address of its read");
      end else begin
        overlap_reads[overlap_r_seen].data = csr_rdata;
        overlap_reads[overlap_r_seen].resp = csr_rresp;
        overlap_reads[overlap_r_seen].answered = cycle;
        overlap_r_seen++;
      end
    end
  endtask

  // A ctrl reset drops the accesses in flight, as a master reset with the
  // port would; accesses posted during the reset are presented at once and
  // wait for the port to come out of reset.
  always @(posedge ctrl_clk) begin
    bit ctrl_quiet;
    ctrl_quiet = !ctrl_rst_n && cycle >= ctrl_fall + CTRL_RESET_ACT || ctrl_rst_n && cycle <= ctrl_rise + 4;
    if (checks_on && ctrl_quiet && (csr_awready || csr_wready || csr_bvalid || csr_arready || csr_rvalid))
      bench_fail("register port handshake high in reset");
    if (!ctrl_rst_n && cycle < ctrl_fall + CTRL_RESET_ACT) begin
      if (csr_w_active) begin
        csr_aborted[csr_w_job.id] = 1;
        csr_done[csr_w_job.id] = 1;
      end
      if (csr_r_active) begin
        csr_aborted[csr_r_job.id] = 1;
        csr_done[csr_r_job.id] = 1;
      end
      csr_w_active = 0;
      csr_r_active = 0;
      csr_awvalid <= 0;
      csr_wvalid <= 0;
      csr_arvalid <= 0;
    end

    if (checks_on && (ctrl_rst_n || cycle >= ctrl_fall + CTRL_RESET_ACT)) begin
      // held responses
      if (csr_b_held && (!csr_bvalid || csr_bresp != csr_b_payload))
        bench_fail("csr_b payload changed before its transfer");
      csr_b_held = csr_bvalid && !csr_bready;
      csr_b_payload = csr_bresp;
      if (csr_r_held && (!csr_rvalid || {csr_rresp, csr_rdata} != csr_r_payload))
        bench_fail("csr_r payload changed before its transfer");
      csr_r_held = csr_rvalid && !csr_rready;
      csr_r_payload = {csr_rresp, csr_rdata};

      if (csr_overlap)
        overlap_step();

      // write channel
      if (!csr_overlap && csr_awvalid && csr_awready) begin
        csr_aw_done = 1;
        csr_awvalid <= 0;
      end
      if (!csr_overlap && csr_wvalid && csr_wready) begin
        csr_w_done = 1;
        csr_wvalid <= 0;
      end
      if (!csr_overlap && csr_bvalid && csr_bready) begin
        if (!csr_w_active || !csr_aw_done || !csr_w_done) begin
          bench_fail("write response with no write outstanding");
        end else begin
          csr_resp[csr_w_job.id] = csr_bresp;
          csr_end[csr_w_job.id] = cycle;
          csr_done[csr_w_job.id] = 1;
          csr_w_active = 0;
        end
      end
      if (!csr_overlap && !csr_w_active && csr_write_jobs.size() > 0) begin
        csr_w_job = csr_write_jobs.pop_front();
        csr_w_active = 1;
        csr_aw_done = 0;
        csr_w_done = 0;
        csr_aw_wait = csr_w_job.address_delay;
        csr_w_wait = csr_w_job.data_delay;
        csr_start[csr_w_job.id] = cycle;
      end
      if (csr_w_active && !csr_aw_done && !(csr_awvalid && !csr_awready)) begin
        if (csr_aw_wait == 0) begin
          csr_awvalid <= 1;
          csr_awaddr <= csr_w_job.address;
        end
        csr_aw_wait--;
      end
      if (csr_w_active && !csr_w_done && !(csr_wvalid && !csr_wready)) begin
        if (csr_w_wait == 0) begin
          csr_wvalid <= 1;
          csr_wdata <= csr_w_job.data;
          csr_wstrb <= csr_w_job.strobe;
        end
        csr_w_wait--;
      end

      // read channel
      if (!csr_overlap && csr_arvalid && csr_arready) begin
        csr_ar_done = 1;
        csr_arvalid <= 0;
      end
      if (!csr_overlap && csr_rvalid && csr_rready) begin
        if (!csr_r_active || !csr_ar_done) begin
          bench_fail("read response with no read outstanding");
        end else begin
          csr_resp[csr_r_job.id] = csr_rresp;
          csr_data[csr_r_job.id] = csr_rdata;
          csr_end[csr_r_job.id] = cycle;
          csr_done[csr_r_job.id] = 1;
          csr_r_active = 0;
        end
      end
      if (!csr_overlap && !csr_r_active && csr_read_jobs.size() > 0) begin
        csr_r_job = csr_read_jobs.pop_front();
        csr_r_active = 1;
        csr_ar_done = 0;
        csr_start[csr_r_job.id] = cycle;
        csr_arvalid <= 1;
        csr_araddr <= csr_r_job.address;
      end
      csr_bready <= csr_rng.percent(csr_ready_pct);
      csr_rready <= csr_rng.percent(csr_ready_pct);
    end
  end

  function automatic int csr_post(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
    csr_job_t job;
    job.id = csr_next_id;
    csr_next_id++;
    job.write = write;
    job.address = address;
    job.data = data;
    job.strobe = strobe;
    job.address_delay = rng.percent(csr_delay_pct) ? int'(rng.below(3)) : 0;
    job.data_delay = rng.percent(csr_delay_pct) ? int'(rng.below(3)) : 0;
    csr_done[job.id] = 0;
    csr_aborted[job.id] = 0;
    if (write)
      csr_write_jobs.push_back(job);
    else
      csr_read_jobs.push_back(job);
    return job.id;
  endfunction

  task automatic csr_wait(int id);
    longint limit = cycle + 2000;
    while (!csr_done[id]) begin
      if (cycle > limit) begin
        bench_fail($sformatf("register access %0d never answered", id));
        return;
      end
      @(negedge core_clk);
    end
  endtask

  task automatic csr_write(bit [11:0] address, bit [31:0] data, output bit [1:0] resp);
    int id = csr_post(1, address, data, 4'hF);
    csr_wait(id);
    resp = csr_resp[id];
    if (address[11:2] == REG_CTRL[11:2] && resp == RESP_OKAY && !data[0]) begin
      intake_closed = 1;
      intake_closed_from = cycle + 6;
    end
  endtask

  task automatic csr_read(bit [11:0] address, output bit [31:0] data, output bit [1:0] resp);
    int id = csr_post(0, address, 0, 0);
    csr_wait(id);
    data = csr_data[id];
    resp = csr_resp[id];
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] expected, bit [1:0] expected_resp = RESP_OKAY);
    bit [31:0] data;
    bit [1:0] resp;
    csr_read(address, data, resp);
    if (resp != expected_resp || data != expected)
      bench_fail($sformatf("read %03h: %h resp %0d, expected %h resp %0d", address, data, resp, expected, expected_resp));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] data, bit [1:0] expected_resp = RESP_OKAY);
    bit [1:0] resp;
    csr_write(address, data, resp);
    if (resp != expected_resp)
      bench_fail($sformatf("write %03h: resp %0d, expected %0d", address, resp, expected_resp));
  endtask

  task automatic set_enable(bit enable);
    if (enable)
      intake_closed = 0;
    expect_write(REG_CTRL, {31'd0, enable});
  endtask

  // ------------------------------------------------------------------
  // Commands
  // ------------------------------------------------------------------

  typedef struct {
    bit [63:0] slba;
    bit [31:0] blocks;
  } range_t;

  bit [63:0] list_next;
  bit [15:0] cid_next;
  bit [63:0] stray_next;

  function automatic bit [63:0] list_place(int bytes, int dword);
    bit [63:0] address = ((list_next + 63) & ~64'd63) + 64'(4 * (dword < 0 ? int'(rng.below(16)) : dword));
    list_next = address + 64'(bytes) + 64'(64 * rng.below(3));
    return address;
  endfunction

  // The next list starts in the last beat of a 4 KiB page
  function automatic void list_at_page_end();
    list_next = (list_next | 64'hFFF) + 1 + 64'hFC0;
  endfunction

  function automatic bit [63:0] write_dsm_list(range_t ranges[$], int dword);
    bit [63:0] address = list_place(16 * ranges.size(), dword);
    foreach (ranges[k]) begin
      memory.write_le(address + 64'(16 * k), rng.next(), 4);
      memory.write_le(address + 64'(16 * k + 4), 64'(ranges[k].blocks), 4);
      memory.write_le(address + 64'(16 * k + 8), ranges[k].slba, 8);
    end
    memory.claim(address, 16 * ranges.size());
    return address;
  endfunction

  function automatic bit [63:0] write_copy_list(range_t ranges[$], int dword);
    bit [63:0] address = list_place(32 * ranges.size(), dword);
    foreach (ranges[k]) begin
      memory.write_le(address + 64'(32 * k), rng.next(), 8);
      memory.write_le(address + 64'(32 * k + 8), ranges[k].slba, 8);
      memory.write_le(address + 64'(32 * k + 16), 64'(ranges[k].blocks - 1), 2);
      memory.write_le(address + 64'(32 * k + 18), rng.next(), 6);
      memory.write_le(address + 64'(32 * k + 24), rng.next(), 8);
    end
    memory.claim(address, 32 * ranges.size());
    return address;
  endfunction

  // Dwords that the block does not use carry noise
  function automatic bit [511:0] with_noise(bit [511:0] entry);
    entry[191:64] = {rng.next(), rng.next()};
    entry[319:256] = rng.next();
    entry[511:416] = 96'({rng.next(), rng.next()});
    return entry;
  endfunction

  function automatic bit [15:0] take_cid();
    cid_next++;
    return cid_next;
  endfunction

  function automatic bit [15:0] submit_dsm_at(bit [31:0] nsid, bit [63:0] address, int ranges, bit ad = 1);
    bit [15:0] cid = take_cid();
    bit [31:0] attributes = {29'd0, ad, 2'(rng.below(4))};
    sq_queue.push_back(with_noise(make_entry(OPC_DSM, cid, nsid, address, 32'(ranges - 1), attributes, 0)));
    return cid;
  endfunction

  function automatic bit [15:0] submit_copy_at(bit [31:0] nsid, bit [63:0] sdlba, bit [63:0] address, int ranges,
                                               bit [3:0] format = 0);
    bit [15:0] cid = take_cid();
    sq_queue.push_back(with_noise(make_entry(OPC_COPY, cid, nsid, address, sdlba[31:0], sdlba[63:32],
                                             {20'd0, format, 8'(ranges - 1)})));
    return cid;
  endfunction

  function automatic bit [15:0] submit_dsm(bit [31:0] nsid, range_t ranges[$], int dword = -1, bit ad = 1);
    return submit_dsm_at(nsid, write_dsm_list(ranges, dword), ranges.size(), ad);
  endfunction

  function automatic bit [15:0] submit_copy(bit [31:0] nsid, bit [63:0] sdlba, range_t ranges[$], int dword = -1,
                                            bit [3:0] format = 0);
    return submit_copy_at(nsid, sdlba, write_copy_list(ranges, dword), ranges.size(), format);
  endfunction

  // An entry that must complete at once, with a PRP1 that no list owns
  function automatic bit [15:0] submit_raw(bit [7:0] opcode, bit [31:0] cdw10, bit [31:0] cdw11, bit [31:0] cdw12);
    bit [15:0] cid = take_cid();
    stray_next += 64'h1_0000;
    sq_queue.push_back(with_noise(make_entry(opcode, cid, 1, stray_next, cdw10, cdw11, cdw12)));
    return cid;
  endfunction

  function automatic range_t range_of(bit [63:0] slba, bit [31:0] blocks);
    range_t item;
    item.slba = slba;
    item.blocks = blocks;
    return item;
  endfunction

  function automatic void add_error(bit [1:0] op, bit [31:0] nsid, bit [63:0] lba, bit [10:0] status, int latency);
    error_rule_t rule;
    rule.op = op;
    rule.nsid = nsid;
    rule.lba = lba;
    rule.status = status;
    rule.latency = latency;
    error_rules.push_back(rule);
  endfunction

  // ------------------------------------------------------------------
  // Test helpers
  // ------------------------------------------------------------------

  task automatic tick(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic drain(int limit);
    longint stop = cycle + longint'(limit);
    while (model.outstanding() > 0 || sq_queue.size() > 0) begin
      if (cycle > stop) begin
        int writes_requested = 0;
        int writes_with_data = 0;
        foreach (wr_requested[i]) begin
          writes_requested += int'(wr_requested[i]);
          writes_with_data += int'(wr_data_done[i]);
        end
        bench_fail($sformatf("%0d commands never completed:%s (%0d entries not taken)", model.outstanding(),
                             model.pending_list(), sq_queue.size()));
        $display("  backend: %0d reads waiting, read active %0d, %0d completions waiting, %0d WRITEs without data, %0d data without WRITE, write tag %0d",
                 rd_jobs.size(), rd_busy, cpl_jobs.size(), writes_requested, writes_with_data, model.write_tag);
        $display("  ports: be_req_valid %0d be_rd_ready %0d be_wr_valid %0d be_cpl_ready %0d hm bursts %0d, segments %0d tags %0d",
                 be_req_valid, be_rd_ready, be_wr_valid, be_cpl_ready, hm_bursts.size(), model.segments_in_use,
                 model.tags_in_use);
        return;
      end
      tick(1);
    end
  endtask

  task automatic expect_completion(bit [15:0] cid, bit [10:0] status, int dw0 = -1);
    nce_command command = model.lookup(cid);
    if (!command.completed) begin
      bench_fail($sformatf("cid %0h has not completed", cid));
      return;
    end
    if (command.status != status)
      bench_fail($sformatf("cid %0h: status %03h, expected %03h", cid, command.status, status));
    if (dw0 >= 0 && command.dw0 != 32'(dw0))
      bench_fail($sformatf("cid %0h: DW0 %0d, expected %0d", cid, command.dw0, dw0));
  endtask

  task automatic expect_issued(bit [15:0] cid, int issued);
    nce_command command = model.lookup(cid);
    if (command.issued != issued)
      bench_fail($sformatf("cid %0h: %0d requests issued, expected %0d", cid, command.issued, issued));
  endtask

  task automatic quiet_ports();
    hm_latency_min = 20;
    hm_latency_max = 20;
    hm_arready_pct = 100;
    hm_gap_pct = 0;
    hm_reorder = 0;
    be_req_ready_pct = 100;
    be_req_hold = 0;
    rd_latency_min = 10;
    rd_latency_max = 10;
    cpl_latency_min = 10;
    cpl_latency_max = 10;
    be_rd_gap_pct = 0;
    be_rd_reorder = 0;
    be_wr_ready_pct = 100;
    be_wr_hold = 0;
    be_cpl_gap_pct = 0;
    be_error_pct = 0;
    sq_gap_pct = 0;
    cq_ready_pct = 100;
    cq_hold = 0;
    csr_ready_pct = 100;
  endtask

  task automatic busy_ports();
    hm_latency_min = 5;
    hm_latency_max = 120;
    hm_arready_pct = 70;
    hm_gap_pct = 20;
    hm_reorder = 1;
    be_req_ready_pct = 75;
    rd_latency_min = 2;
    rd_latency_max = 80;
    cpl_latency_min = 1;
    cpl_latency_max = 80;
    be_rd_gap_pct = 15;
    be_rd_reorder = 1;
    be_wr_ready_pct = 75;
    be_cpl_gap_pct = 15;
    sq_gap_pct = 30;
    cq_ready_pct = 70;
    csr_ready_pct = 60;
  endtask

  // Resets, driven between core_clk rising edges
  task automatic core_reset_begin();
    core_rst_n = 0;
    core_fall = cycle;
    model_reset_due = 1;
  endtask

  task automatic core_reset_end();
    if (!core_rst_n) begin
      core_rst_n = 1;
      core_rise = cycle;
    end
  endtask

  task automatic ctrl_reset_begin();
    ctrl_rst_n = 0;
    ctrl_fall = cycle;
    intake_closed = 1;
    intake_closed_from = cycle + CTRL_RESET_ACT + 6;
  endtask

  task automatic ctrl_reset_end();
    if (!ctrl_rst_n) begin
      ctrl_rst_n = 1;
      ctrl_rise = cycle;
    end
  endtask

  // Line up so that the next core_clk rising edge is also a ctrl_clk rising edge
  task automatic align_ctrl();
    @(posedge ctrl_clk);
    @(negedge core_clk);
    @(negedge core_clk);
  endtask

  function automatic longint rate(longint count, longint cycles);
    return cycles > 0 ? count * 1000 / cycles : 0;
  endfunction

  // ------------------------------------------------------------------
  // Random commands
  // ------------------------------------------------------------------

  int random_bad_pct;

  function automatic bit [63:0] random_lba(bit [31:0] nsid);
    if (rng.percent(3))
      return 64'hFFFF_FFFF_FFFF_FFFF - 64'(rng.below(200));
    return {32'(nsid), 32'd0} + 64'(rng.below(1 << 20));
  endfunction

  function automatic bit [15:0] submit_random();
    bit [31:0] nsids[5] = '{1, 2, 3, 4, 32'hFFFF_FFFF};
    bit [31:0] nsid = nsids[rng.below(5)];
    int kind = int'(rng.below(100));
    range_t ranges[$];
    int count;
    int dword = int'(rng.below(16));
    bit [63:0] address;

    if (kind < 4) begin
      bit [7:0] opcode = 8'(rng.next());
      if (opcode == OPC_DSM || opcode == OPC_COPY)
        opcode = 8'h00;
      return submit_raw(opcode, 0, 32'h4, 0);
    end
    if (kind < 7)
      return submit_raw(OPC_COPY, 0, 0, {20'd0, 4'(rng.between(1, 15)), 8'(rng.below(4))});
    if (kind < 9)
      return submit_raw(OPC_DSM, 32'(rng.below(4)), 32'(rng.below(4)), 0);

    count = rng.percent(5) ? int'(rng.between(100, 256)) : int'(rng.between(1, 20));
    if (kind < 55) begin
      for (int k = 0; k < count; k++) begin
        bit [31:0] blocks = rng.percent(10) ? 0 : (rng.percent(10) ? rng.between(25, 100) : rng.between(1, 24));
        ranges.push_back(range_of(random_lba(nsid), blocks));
      end
      address = write_dsm_list(ranges, dword);
      if (rng.percent(random_bad_pct))
        memory.set_response(address + 64'(16 * rng.below(count)), 2'(rng.between(2, 3)));
      return submit_dsm_at(nsid, address, count);
    end

    if (count > 64)
      count = 64;
    for (int k = 0; k < count; k++)
      ranges.push_back(range_of(random_lba(nsid), rng.percent(10) ? rng.between(25, 64) : rng.between(1, 24)));
    // A bad beat goes only under lists whose descriptors sit whole in one beat
    if (rng.percent(random_bad_pct)) begin
      address = write_copy_list(ranges, 8 * int'(rng.below(2)));
      memory.set_response(address + 64'(32 * rng.below(count)), 2'(rng.between(2, 3)));
    end else begin
      address = write_copy_list(ranges, dword);
    end
    return submit_copy_at(nsid, rng.percent(3) ? 64'hFFFF_FFFF_FFFF_FF00 + 64'(rng.below(256)) : random_lba(nsid),
                          address, count);
  endfunction

  // Counter read checked against the completions seen while it was in flight
  task automatic expect_counter(bit [11:0] address);
    bit [31:0] data;
    bit [1:0] resp;
    int unsigned low = address == REG_CPL_COUNT ? model.completions : model.error_completions;
    int unsigned high;
    csr_read(address, data, resp);
    high = address == REG_CPL_COUNT ? model.completions : model.error_completions;
    if (resp != RESP_OKAY || data < low || data > high)
      bench_fail($sformatf("counter %03h reads %0d resp %0d, expected %0d to %0d", address, data, resp, low, high));
  endtask

  task automatic wait_completed(bit [15:0] cid, int limit);
    longint stop = cycle + longint'(limit);
    nce_command command = model.lookup(cid);
    while (!command.completed) begin
      if (cycle > stop) begin
        bench_fail($sformatf("cid %0h did not complete within %0d cycles", cid, limit));
        return;
      end
      tick(1);
      command = model.lookup(cid);
    end
  endtask

  task automatic wait_issued(int tags, int limit);
    longint stop = cycle + longint'(limit);
    while (model.tags_in_use < tags) begin
      if (cycle > stop) begin
        bench_fail($sformatf("only %0d requests in flight, expected %0d", model.tags_in_use, tags));
        return;
      end
      tick(1);
    end
  endtask

  // ------------------------------------------------------------------
  // workload: sustained Copy and deallocate rates
  // ------------------------------------------------------------------

  task automatic run_workload();
    bit [63:0] copy_lists[$];
    bit [63:0] dsm_lists[$];
    int sizes[6] = '{64, 65, 256, 10, 11, 13};
    int windows[6] = '{3000, 3000, 2000, 1500, 1500, 1500};
    longint start_cycle;
    longint start_in;
    longint start_out;
    longint start_requests;
    longint copy_in;
    longint copy_out;
    longint dealloc_rate = -1;
    longint short_rate = -1;
    bit [63:0] sdlba = 64'h0010_0000;

    hm_latency_min = 256;
    hm_latency_max = 256;
    rd_latency_min = 120;
    rd_latency_max = 120;
    cpl_latency_min = 120;
    cpl_latency_max = 120;
    set_enable(1);

    // Copy: four ranges of 32 blocks, 16 chunks of 8 blocks a command
    for (int j = 0; j < 4; j++) begin
      range_t ranges[$];
      for (int k = 0; k < 4; k++)
        ranges.push_back(range_of(64'h0100_0000 + 64'(j * 4096 + k * 512), 32));
      copy_lists.push_back(write_copy_list(ranges, j * 3));
    end
    while (read_beats_in == 0) begin
      if (sq_queue.size() + model.outstanding() < 6) begin
        void'(submit_copy_at(7, sdlba, copy_lists[rng.below(4)], 4));
        sdlba += 128;
      end
      tick(1);
    end
    for (int t = 0; t < 1500 + 6000; t++) begin
      if (t == 1500) begin
        start_cycle = cycle;
        start_in = read_beats_in;
        start_out = write_beats_out;
      end
      if (sq_queue.size() + model.outstanding() < 6) begin
        void'(submit_copy_at(7, sdlba, copy_lists[rng.below(4)], 4));
        sdlba += 128;
      end
      tick(1);
    end
    copy_in = rate(read_beats_in - start_in, cycle - start_cycle);
    copy_out = rate(write_beats_out - start_out, cycle - start_cycle);
    drain(20000);

    // Deallocate: one-request ranges, back to back. The short lists run at
    // host-memory and backend latencies of 20 cycles, where 8 slots keep the
    // rate for lists of 11 ranges and more; the 10-range lists reach 1000
    // over this window too.
    foreach (sizes[s]) begin
      if (s == 3) begin
        hm_latency_min = 20;
        hm_latency_max = 20;
        cpl_latency_min = 20;
        cpl_latency_max = 20;
      end
      dsm_lists.delete();
      for (int j = 0; j < 4; j++) begin
        range_t ranges[$];
        for (int k = 0; k < sizes[s]; k++) begin
          int offset = int'(rng.below(8));
          ranges.push_back(range_of(64'h0200_0000 + 64'(8 * (j * 256 + k) + offset), rng.between(1, 8 - offset)));
        end
        dsm_lists.push_back(write_dsm_list(ranges, int'(rng.below(16))));
      end
      for (int t = 0; t < 1000 + windows[s]; t++) begin
        if (t == 1000) begin
          start_cycle = cycle;
          start_requests = dealloc_requests;
        end
        if (sq_queue.size() < 2)
          void'(submit_dsm_at(9, dsm_lists[rng.below(4)], sizes[s]));
        tick(1);
      end
      begin
        longint stretch = rate(dealloc_requests - start_requests, cycle - start_cycle);
        $display("deallocate with %0d-range lists: %0d requests per 1000 cycles", sizes[s], stretch);
        if (s < 3 && (dealloc_rate < 0 || stretch < dealloc_rate))
          dealloc_rate = stretch;
        if (s >= 3 && (short_rate < 0 || stretch < short_rate))
          short_rate = stretch;
      end
    end
    drain(20000);

    $display("FIGURE copy_in_beats_per_kcycle %0d", copy_in);
    $display("FIGURE copy_out_beats_per_kcycle %0d", copy_out);
    $display("FIGURE dealloc_reqs_per_kcycle %0d", dealloc_rate);

    // rate bounds
    if (copy_in < 500)
      bench_fail($sformatf("Copy takes %0d read beats per 1000 cycles, below 500", copy_in));
    if (copy_out < 500)
      bench_fail($sformatf("Copy sends %0d write beats per 1000 cycles, below 500", copy_out));

    // The staging banks change sides by segment, which keeps the two streams
    // on opposite banks. Turns on every cycle hold both near 650.
    if (copy_in < 800 || copy_out < 800)
      bench_fail($sformatf("Copy moves %0d beats in and %0d out per 1000 cycles, below the 800 of whole-segment bank turns",
                           copy_in, copy_out));
    if (dealloc_rate < 1000)
      bench_fail($sformatf("deallocate issues %0d requests per 1000 cycles, below 1000", dealloc_rate));
    if (short_rate < 1000)
      bench_fail($sformatf("deallocate with short lists issues %0d requests per 1000 cycles, below 1000", short_rate));
  endtask

  // ------------------------------------------------------------------
  // latency: last backend completion to NVMe completion
  // ------------------------------------------------------------------

  // A Copy's READ fails while deallocate completions arrive on every cycle.
  // The read error passes the same merger stages as a backend completion and,
  // under the round robin, yields to the be_cpl_ stream at most once, so the
  // Copy may complete at most twice the completion latency bound after the
  // READ's last beat.
  task automatic read_error_under_flood();
    int read_latencies[3] = '{180, 301, 422};
    hm_latency_min = 20;
    hm_latency_max = 20;
    cpl_latency_min = 60;
    cpl_latency_max = 60;
    foreach (read_latencies[i]) begin
      bit [15:0] cid;
      nce_command command;
      bit [63:0] source = 64'h70_0000 + 64'(4096 * i);
      bit [10:0] status = 11'h2C4 + 11'(i);
      longint transfers_before;
      longint read_end;
      longint delay;

      add_error(OP_READ, 60, source, status, read_latencies[i]);
      cid = submit_copy(60, 64'h78_0000 + 64'(4096 * i), '{range_of(source, 1)});
      for (int c = 0; c < 4; c++) begin
        range_t ranges[$];
        for (int k = 0; k < 256; k++)
          ranges.push_back(range_of(64'h100_0000 + 64'(8 * (1024 * i + 256 * c + k)), 1));
        void'(submit_dsm(61, ranges));
      end
      while (model.lookup(cid).last_end_time == 0 && !model.lookup(cid).completed)
        tick(1);
      transfers_before = be_cpl_transfers;
      wait_completed(cid, 3000);
      command = model.lookup(cid);
      expect_completion(cid, status, 0);
      read_end = command.last_end_time;
      delay = command.complete_time - read_end;
      $display("latency: READ error %0d cycles in, Copy completed %0d cycles after the last beat, %0d backend completions meanwhile",
               read_latencies[i], delay, be_cpl_transfers - transfers_before);
      if (delay > 14)
        bench_fail($sformatf("Copy with a failed READ completed %0d cycles after the READ ended, above 14", delay));
      drain(5000);
    end
  endtask

  // WRITE of a one-block Copy with an idle walker, for comparison
  task automatic write_delay_alone(bit [63:0] source, output longint delay);
    bit [15:0] cid = submit_copy(62, source + 64'h8_0000, '{range_of(source, 1)});
    wait_completed(cid, 3000);
    expect_completion(cid, 0, 0);
    delay = write_delay.exists(source) ? write_delay[source] : -1;
  endtask

  // The WRITE of a Copy becomes ready while the walker issues a DEALLOCATE
  // on every cycle. The request port takes the walker and the drain in turn,
  // and the tag_cmd port takes the merger and the drain in turn, so the WRITE
  // leaves at most two cycles later than with an idle walker.
  task automatic write_under_flood();
    int read_latencies[3] = '{180, 301, 422};
    longint alone;
    hm_latency_min = 20;
    hm_latency_max = 20;
    cpl_latency_min = 60;
    cpl_latency_max = 60;
    write_delay_alone(64'h74_0000, alone);
    foreach (read_latencies[i]) begin
      bit [15:0] cid;
      bit [63:0] source = 64'h74_0000 + 64'(4096 * (i + 1));
      longint deallocs_before;
      longint delay;

      add_error(OP_READ, 62, source, 0, read_latencies[i]);
      cid = submit_copy(62, source + 64'h8_0000, '{range_of(source, 1)});
      for (int c = 0; c < 4; c++) begin
        range_t ranges[$];
        for (int k = 0; k < 256; k++)
          ranges.push_back(range_of(64'h180_0000 + 64'(8 * (1024 * i + 256 * c + k)), 1));
        void'(submit_dsm(61, ranges));
      end
      deallocs_before = dealloc_requests;
      wait_completed(cid, 3000);
      expect_completion(cid, 0, 0);
      delay = write_delay.exists(source) ? write_delay[source] : -1;
      $display("arbitration: WRITE %0d cycles after its READ under a deallocate flood, %0d alone, %0d deallocates by then",
               delay, alone, dealloc_requests - deallocs_before);
      if (alone < 0 || delay < 0 || delay > alone + 2)
        bench_fail($sformatf("WRITE left %0d cycles after its READ under a deallocate flood, %0d alone; the bound is 2 more",
                             delay, alone));
      drain(5000);
    end
  endtask

  // A Copy of two one-block chunks, the second READ's first beat arriving 0
  // to 20 cycles after the first READ's last beat. In one of the trials the
  // drain's tag_seg read for the first chunk meets the ingest's read for the
  // second. The ingest had the last read there (the first chunk's), so the
  // drain goes first, and the first WRITE leaves at the same delay in every
  // trial.
  task automatic write_against_read_start();
    longint delays[$];
    hm_latency_min = 20;
    hm_latency_max = 20;
    cpl_latency_min = 10;
    cpl_latency_max = 10;
    for (int gap = 0; gap <= 20; gap++) begin
      bit [63:0] first = 64'h76_0000 + 64'(64 * gap);
      bit [63:0] second = first + 64'd32;
      bit [15:0] cid;

      add_error(OP_READ, 63, first, 0, 10);
      add_error(OP_READ, 63, second, 0, 10 + gap);
      cid = submit_copy(63, first + 64'h8_0000, '{range_of(first, 1), range_of(second, 1)});
      wait_completed(cid, 3000);
      expect_completion(cid, 0, 0);
      delays.push_back(write_delay.exists(first) ? write_delay[first] : -1);
      tick(20);
    end
    $display("arbitration: first WRITE %0d to %0d cycles after its READ over %0d trials", delays.min()[0],
             delays.max()[0], delays.size());
    foreach (delays[i])
      if (delays[i] < 0 || delays[i] != delays[0])
        bench_fail($sformatf("first WRITE left %0d cycles after its READ in trial %0d, %0d in trial 0", delays[i], i,
                             delays[0]));
  endtask

  task automatic run_latency();
    longint worst = -1;
    int measured = 0;
    hm_latency_min = 10;
    hm_latency_max = 60;
    rd_latency_min = 5;
    rd_latency_max = 40;
    cpl_latency_min = 3;
    cpl_latency_max = 40;
    set_enable(1);
    for (int i = 0; i < 32; i++) begin
      range_t ranges[$];
      bit [15:0] cid;
      nce_command command;
      int count = i % 4 == 0 || i % 4 == 2 ? 1 : int'(rng.between(2, 5));
      for (int k = 0; k < count; k++)
        ranges.push_back(range_of(64'h3000 + 64'(64 * k + rng.below(8)), rng.between(1, i % 4 < 2 ? 16 : 10)));
      if (i % 4 < 2)
        cid = submit_dsm(5, ranges);
      else
        cid = submit_copy(5, 64'h8000 + 64'(rng.below(16)), ranges);
      wait_completed(cid, 3000);
      command = model.lookup(cid);
      if (command.completed && command.latency >= 0) begin
        measured++;
        if (command.latency > worst)
          worst = command.latency;
      end
      tick(int'(rng.between(5, 30)));
    end
    if (measured < 32)
      bench_fail($sformatf("latency measured on %0d of 32 commands", measured));
    $display("FIGURE cpl_latency_cycles %0d", worst);
    if (worst > 7)
      bench_fail($sformatf("completion latency of %0d cycles, above 7", worst));

    read_error_under_flood();
    write_under_flood();
    write_against_read_start();
  endtask

  // ------------------------------------------------------------------
  // errors
  // ------------------------------------------------------------------

  // Ring position of the next list, once every command before it has been taken
  function automatic int ring_entries();
    int total = 0;
    foreach (model.history[cid])
      if (!model.history[cid].immediate && model.history[cid].index >= model.reset_index)
        total += model.history[cid].ranges;
    return total;
  endfunction

  // Zero-length ranges up to the given ring position
  task automatic pad_ring(int position);
    int pad = (position - ring_entries() % 512 + 512) % 512;
    while (pad > 0) begin
      int count = pad > 256 ? 256 : pad;
      range_t ranges[$];
      for (int k = 0; k < count; k++)
        ranges.push_back(range_of(64'hC000, 0));
      void'(submit_dsm(14, ranges));
      pad -= count;
    end
  endtask

  // Lists whose first entry straddles a 4 KiB page, one in every slot. The
  // part before the page end is on a bad beat in round 0 and the part after
  // it in round 2. In round 1 both parts are good, and a bad beat of another
  // slot's list arrives between the two bursts.
  task automatic page_straddle_errors();
    int dsm_dwords[4] = '{13, 14, 15, 13};
    int copy_dwords[4] = '{9, 11, 13, 15};
    for (int round = 0; round < 3; round++) begin
      bit [15:0] straddle_cids[$];
      bit [15:0] bad_cids[$];
      int lists = round == 1 ? NUM_CMDS / 2 : NUM_CMDS;
      int failures_before = bench_failures + model.failures;
      for (int c = 0; c < lists; c++) begin
        bit copy = (c + round) % 2 == 1;
        int dword = copy ? copy_dwords[(c / 2 + round) % 4] : dsm_dwords[(c / 2 + round) % 4];
        range_t ranges[$];
        bit [63:0] address;
        bit [63:0] lba = 64'h2_4000 + 64'(4096 * (NUM_CMDS * round + c)) + 64'(c);
        for (int k = 0; k < 3; k++)
          ranges.push_back(range_of(lba + 64'(64 * k), 32'(k + 5)));
        list_at_page_end();
        if (copy)
          address = write_copy_list(ranges, dword);
        else
          address = write_dsm_list(ranges, dword);
        case (round)
          0: memory.set_response(address, c % 2 == 0 ? 2'd2 : 2'd3);
          1: hm_slow_lines[(address >> 6) + 1] = 120;
          default: memory.set_response(address + 64, c % 2 == 0 ? 2'd3 : 2'd2);
        endcase
        if (copy)
          straddle_cids.push_back(submit_copy_at(17, 64'h3_4000 + 64'(4096 * (NUM_CMDS * round + c)), address, 3));
        else
          straddle_cids.push_back(submit_dsm_at(17, address, 3));
        if (round == 1) begin
          ranges = '{range_of(lba + 64'h800, 2), range_of(lba + 64'h808, 2)};
          address = write_dsm_list(ranges, c);
          memory.set_response(address, c % 2 == 0 ? 2'd3 : 2'd2);
          bad_cids.push_back(submit_dsm_at(17, address, 2));
        end
      end
      foreach (straddle_cids[i]) begin
        wait_completed(straddle_cids[i], 3000);
        if (round == 1) begin
          expect_completion(straddle_cids[i], ST_SUCCESS, 0);
          expect_issued(straddle_cids[i], model.lookup(straddle_cids[i]).chunks.size());
        end else begin
          expect_completion(straddle_cids[i], ST_DATA_TRANSFER_ERROR, 0);
          expect_issued(straddle_cids[i], 0);
        end
      end
      foreach (bad_cids[i]) begin
        wait_completed(bad_cids[i], 3000);
        expect_completion(bad_cids[i], ST_DATA_TRANSFER_ERROR, 0);
        expect_issued(bad_cids[i], 0);
      end
      if (bench_failures + model.failures != failures_before)
        $display("  in round %0d of the lists that straddle a page", round);
    end
  endtask

  task automatic run_errors();
    bit [15:0] cid;
    bit [15:0] cids[$];
    range_t ranges[$];
    bit [63:0] address;
    bit [7:0] opcodes[8] = '{8'h00, 8'h01, 8'h02, 8'h08, 8'h18, 8'h1A, 8'h89, 8'hFF};

    set_enable(1);

    // Backend DEALLOCATE error
    ranges = '{range_of(64'h1000, 8), range_of(64'h1008, 8), range_of(64'h1010, 8), range_of(64'h1018, 8)};
    add_error(OP_DEALLOC, 2, 64'h1008, 11'h281, 10);
    cid = submit_dsm(2, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, 11'h281, 0);

    // Backend READ error: range 1 of a Copy
    ranges = '{range_of(64'h2000, 8), range_of(64'h2008, 8), range_of(64'h2010, 8)};
    add_error(OP_READ, 3, 64'h2008, 11'h282, 10);
    cid = submit_copy(3, 64'h9000, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, 11'h282, 1);

    // Backend WRITE error: range 1 of a Copy
    ranges = '{range_of(64'h3000, 8), range_of(64'h3008, 8)};
    add_error(OP_WRITE, 4, 64'hA008, 11'h286, 10);
    cid = submit_copy(4, 64'hA000, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, 11'h286, 1);

    // First error in time: the later range fails first
    ranges.delete();
    for (int k = 0; k < 6; k++)
      ranges.push_back(range_of(64'h4000 + 64'(8 * k), 8));
    add_error(OP_DEALLOC, 5, 64'h4008, 11'h2A0, 300);
    add_error(OP_DEALLOC, 5, 64'h4018, 11'h2A1, 20);
    cid = submit_dsm(5, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, 11'h2A1, 0);

    // First error in time across READ and WRITE
    ranges = '{range_of(64'h5000, 8), range_of(64'h5008, 8), range_of(64'h5010, 8)};
    add_error(OP_READ, 6, 64'h5010, 11'h2A2, 400);
    add_error(OP_WRITE, 6, 64'hB000, 11'h2A3, 10);
    cid = submit_copy(6, 64'hB000, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, 11'h2A3, 0);

    // Copy DW0: range 5 fails first, range 2 later
    ranges.delete();
    for (int k = 0; k < 8; k++)
      ranges.push_back(range_of(64'h6000 + 64'(8 * k), 4));
    add_error(OP_READ, 10, 64'h6028, 11'h2B5, 15);
    add_error(OP_READ, 10, 64'h6010, 11'h2B2, 400);
    cid = submit_copy(10, 64'hC000, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, 11'h2B5, 2);

    // Copy DW0 past range 63, with a command in every slot
    cids.delete();
    for (int c = 0; c < NUM_CMDS; c++) begin
      ranges.delete();
      for (int k = 0; k < 96; k++)
        ranges.push_back(range_of(64'h6800 + 64'(1024 * c + 8 * k), 1));
      add_error(OP_READ, 15, 64'h6800 + 64'(1024 * c + 8 * (64 + 4 * c)), 11'h2B0 + 11'(c), 10);
      cids.push_back(submit_copy(15, 64'h1_6000 + 64'(1024 * c), ranges));
    end
    foreach (cids[c]) begin
      wait_completed(cids[c], 4000);
      expect_completion(cids[c], 11'h2B0 + 11'(c), 64 + 4 * c);
    end

    // Copy DW0 past range 191 in every slot, from a bad beat or a carry late in the list
    cids.delete();
    for (int c = 0; c < NUM_CMDS; c++) begin
      int stop = 192 + 8 * c + 2 * (c % 4);
      ranges.delete();
      for (int k = 0; k < 256; k++)
        ranges.push_back(range_of(64'h1_8000 + 64'(2048 * c + 8 * k), 1));
      if (c % 2 == 1)
        ranges[stop] = range_of(64'hFFFF_FFFF_FFFF_FFFE, 3);
      address = write_copy_list(ranges, 0);
      if (c % 2 == 0)
        memory.set_response(address + 64'(32 * stop), 2'd3);
      cids.push_back(submit_copy_at(16, 64'h2_0000 + 64'(2048 * c), address, 256));
    end
    foreach (cids[c]) begin
      int stop = 192 + 8 * c + 2 * (c % 4);
      wait_completed(cids[c], 20000);
      expect_completion(cids[c], c % 2 == 0 ? ST_DATA_TRANSFER_ERROR : ST_LBA_OUT_OF_RANGE, stop);
      expect_issued(cids[c], stop);
    end

    // and from a failed READ
    ranges.delete();
    for (int k = 0; k < 256; k++)
      ranges.push_back(range_of(64'h2_8000 + 64'(8 * k), 1));
    add_error(OP_READ, 16, 64'h2_8000 + 64'(8 * 245), 11'h2C7, 10);
    cid = submit_copy(16, 64'h3_0000, ranges);
    wait_completed(cid, 8000);
    expect_completion(cid, 11'h2C7, 245);

    // DECERR on the first burst of a DSM list: nothing issued
    ranges.delete();
    for (int k = 0; k < 8; k++)
      ranges.push_back(range_of(64'h7000 + 64'(8 * k), 3));
    address = write_dsm_list(ranges, 0);
    memory.set_response(address, 2'd3);
    cid = submit_dsm_at(8, address, 8);
    wait_completed(cid, 2000);
    expect_completion(cid, ST_DATA_TRANSFER_ERROR, 0);
    expect_issued(cid, 0);

    // SLVERR on the first beat of a Copy list
    ranges = '{range_of(64'h7100, 2), range_of(64'h7200, 2)};
    address = write_copy_list(ranges, 8);
    memory.set_response(address, 2'd2);
    cid = submit_copy_at(8, 64'hD000, address, 2);
    wait_completed(cid, 2000);
    expect_completion(cid, ST_DATA_TRANSFER_ERROR, 0);
    expect_issued(cid, 0);

    // DECERR on a later burst, with the list across a 4 KiB boundary
    ranges.delete();
    for (int k = 0; k < 200; k++)
      ranges.push_back(range_of(64'h8000 + 64'(8 * k), 1));
    list_next = (list_next | 64'hFFF) + 1 + 64'h800;
    address = write_dsm_list(ranges, 0);
    memory.set_response(address + 64'(40 * 64), 2'd3);
    cid = submit_dsm_at(9, address, 200);
    wait_completed(cid, 3000);
    expect_completion(cid, ST_DATA_TRANSFER_ERROR, 0);
    expect_issued(cid, 160);

    ranges.delete();
    for (int k = 0; k < 100; k++)
      ranges.push_back(range_of(64'h9000 + 64'(8 * k), 1));
    list_next = (list_next | 64'hFFF) + 1 + 64'hC00;
    address = write_copy_list(ranges, 0);
    memory.set_response(address + 64'(30 * 64), 2'd2);
    cid = submit_copy_at(9, 64'hE000, address, 100);
    wait_completed(cid, 3000);
    expect_completion(cid, ST_DATA_TRANSFER_ERROR, 60);
    expect_issued(cid, 60);

    // A DSM range split across two beats, the second one bad
    ranges.delete();
    for (int k = 0; k < 6; k++)
      ranges.push_back(range_of(64'h9800 + 64'(8 * k), 2));
    address = write_dsm_list(ranges, 1);
    memory.set_response(address + 64, 2'd3);
    cid = submit_dsm_at(9, address, 6);
    wait_completed(cid, 2000);
    expect_completion(cid, ST_DATA_TRANSFER_ERROR, 0);
    expect_issued(cid, 3);

    page_straddle_errors();

    // Zero-length ranges
    ranges = '{range_of(64'hA000, 0), range_of(64'hA100, 0), range_of(64'hA200, 0), range_of(64'hA300, 0)};
    cid = submit_dsm(11, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);
    expect_issued(cid, 0);
    ranges = '{range_of(64'hA000, 0), range_of(64'hA100, 3), range_of(64'hA200, 0), range_of(64'hA308, 1),
               range_of(64'hA400, 0)};
    cid = submit_dsm(11, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);
    expect_issued(cid, 2);

    // Carry before the first chunk
    ranges = '{range_of(64'hFFFF_FFFF_FFFF_FFFC, 4096)};
    cid = submit_dsm(12, ranges);
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 0);
    expect_issued(cid, 0);

    // Entries that complete at once
    cids.delete();
    foreach (opcodes[i])
      cids.push_back(submit_raw(opcodes[i], 0, 32'h4, 0));
    foreach (cids[i]) begin
      wait_completed(cids[i], 1000);
      expect_completion(cids[i], ST_INVALID_OPCODE, 0);
    end
    cids.delete();
    cids.push_back(submit_raw(OPC_COPY, 0, 0, 32'h0000_0100));
    cids.push_back(submit_raw(OPC_COPY, 0, 0, 32'h0000_0803));
    cids.push_back(submit_raw(OPC_COPY, 0, 0, 32'h0000_0FFF));
    foreach (cids[i]) begin
      wait_completed(cids[i], 1000);
      expect_completion(cids[i], ST_INVALID_FIELD, 0);
    end
    cids.delete();
    for (int i = 0; i < 4; i++)
      cids.push_back(submit_raw(OPC_DSM, 32'(i), 32'(i), 0));
    foreach (cids[i]) begin
      wait_completed(cids[i], 1000);
      expect_completion(cids[i], ST_SUCCESS, 0);
    end

    // Bad beats among good lists, ranges back to back
    for (int round = 0; round < 2; round++) begin
      if (round == 1)
        busy_ports();
      for (int i = 0; i < 40; i++) begin
        int count = int'(rng.between(1, 12));
        bit copy = rng.percent(40);
        bit [63:0] lba = 64'h100_0000 + 64'(4096 * (40 * round + i)) + 64'(rng.below(8));
        ranges.delete();
        for (int k = 0; k < count; k++) begin
          bit [31:0] blocks = !copy && rng.percent(10) ? 0 : rng.between(1, 20);
          ranges.push_back(range_of(lba, blocks));
          lba += 64'(blocks);
        end
        if (copy) begin
          address = write_copy_list(ranges, 8 * int'(rng.below(2)));
          if (rng.percent(50))
            memory.set_response(address + 64'(32 * rng.below(count)), 2'(rng.between(2, 3)));
          void'(submit_copy_at(13, 64'h200_0000 + 64'(4096 * (40 * round + i)) + 64'(rng.below(8)), address, count));
        end else begin
          address = write_dsm_list(ranges, int'(rng.below(16)));
          if (rng.percent(50))
            memory.set_response(address + 64'(16 * rng.below(count)), 2'(rng.between(2, 3)));
          void'(submit_dsm_at(13, address, count));
        end
      end
      drain(30000);
    end

    // First bad range at each of the first ring positions. Zero-length
    // ranges move the ring to the spot, and the walker is held so that the
    // good entries wait in the ring while the bad ones arrive.
    quiet_ports();
    hm_latency_min = 4;
    hm_latency_max = 4;
    for (int round = 0; round < 2; round++)
      for (int position = 0; position < 12; position++) begin
        pad_ring(position + 512 - 8);
        ranges.delete();
        for (int k = 0; k < 16; k++)
          ranges.push_back(range_of(64'h300_0000 + 64'(4096 * (12 * round + position) + 8 * k), 1));
        address = write_dsm_list(ranges, 0);
        memory.set_response(address + 64'(16 * 8), round == 0 ? 2'd2 : 2'd3);
        cid = submit_dsm_at(14, address, 16);
        while (!model.accepted(cid))
          tick(1);
        be_req_hold = round == 0;
        tick(60);
        be_req_hold = 0;
        wait_completed(cid, 2000);
        expect_completion(cid, ST_DATA_TRANSFER_ERROR, 0);
        expect_issued(cid, 8);
      end

    // Full ring, walker held at each of the first positions, bad list waiting
    for (int stall = 0; stall < 8; stall++) begin
      bit [15:0] good_cids[2];
      pad_ring(0);
      while (sq_queue.size() > 0)
        tick(1);
      be_req_hold = 1;
      for (int list = 0; list < 3; list++) begin
        ranges.delete();
        for (int k = 0; k < 256; k++)
          ranges.push_back(range_of(64'h400_0000 + 64'(8 * (4096 * stall + 256 * list + k)),
                                    list == 0 && k < stall ? 0 : 1));
        address = write_dsm_list(ranges, 0);
        if (list == 2)
          for (int line = 0; line < 64; line++)
            memory.set_response(address + 64'(64 * line), 2'd3);
        cid = submit_dsm_at(14, address, 256);
        if (list < 2)
          good_cids[list] = cid;
      end
      tick(1200);
      be_req_hold = 0;
      wait_completed(cid, 4000);
      expect_completion(good_cids[0], ST_SUCCESS, 0);
      expect_completion(good_cids[1], ST_SUCCESS, 0);
      expect_completion(cid, ST_DATA_TRANSFER_ERROR, 0);
      expect_issued(cid, 0);
    end

    // Everything together, with backpressure and random errors
    busy_ports();
    be_error_pct = 4;
    random_bad_pct = 10;
    for (int i = 0; i < 60; i++) begin
      void'(submit_random());
      tick(int'(rng.below(40)));
    end
  endtask

  // ------------------------------------------------------------------
  // limits: tags, segments, slots, ring, LBA 2^64-1, alignment
  // ------------------------------------------------------------------

  task automatic run_limits();
    bit [15:0] cid;
    bit [15:0] cids[$];
    range_t ranges[$];
    longint accepted;
    bit [31:0] value;
    bit [1:0] resp;
    bit [63:0] top = 64'hFFFF_FFFF_FFFF_FFFF;

    set_enable(1);

    // All 128 tags
    cpl_latency_min = 700;
    cpl_latency_max = 700;
    for (int c = 0; c < 10; c++) begin
      ranges.delete();
      for (int k = 0; k < 16; k++)
        ranges.push_back(range_of(64'h10_0000 + 64'(64 * (16 * c + k)), 8));
      void'(submit_dsm(20, ranges));
    end
    wait_issued(128, 2000);
    tick(30);
    expect_read(REG_TAG_FREE, 0);
    drain(5000);
    if (model.tags_peak != 128)
      bench_fail($sformatf("at most %0d tags in flight, expected 128", model.tags_peak));
    cpl_latency_min = 10;
    cpl_latency_max = 10;

    // All 64 segments
    be_wr_hold = 1;
    ranges = '{range_of(64'h20_0000, 64), range_of(64'h20_0100, 64)};
    cid = submit_copy(21, 64'h30_0000, ranges);
    begin
      longint stop = cycle + 3000;
      while (model.segments_in_use < 64 && cycle < stop)
        tick(1);
    end
    tick(50);
    if (model.segments_in_use != 64)
      bench_fail($sformatf("%0d blocks staged while writes are held, expected 64", model.segments_in_use));
    expect_read(REG_SEG_FREE, 0);
    be_wr_hold = 0;
    wait_completed(cid, 5000);
    expect_completion(cid, ST_SUCCESS, 0);

    // Every slot, two entries in the skid, and an entry held behind them
    slow_nsid = 22;
    slow_latency = 1500;
    accepted = sq_accepted;
    for (int c = 0; c < NUM_CMDS + 4; c++)
      cids.push_back(submit_dsm(22, '{range_of(64'h40_0000 + 64'(8 * c), 2)}));
    cid = submit_raw(8'h7F, 0, 0, 0);
    tick(400);
    if (sq_accepted - accepted < NUM_CMDS + 1 || sq_accepted - accepted > NUM_CMDS + 2)
      bench_fail($sformatf("%0d entries taken with every slot busy, expected %0d and the skid", sq_accepted - accepted,
                           NUM_CMDS));
    expect_read(REG_STATUS, 32'(NUM_CMDS) << 8);
    if (model.accepted(cid))
      bench_fail("an entry was taken ahead of the commands waiting for a slot");
    drain(5000);
    begin
      longint first = NEVER;
      for (int c = 0; c < NUM_CMDS; c++)
        if (model.lookup(cids[c]).complete_time < first)
          first = model.lookup(cids[c]).complete_time;
      if (model.lookup(cid).complete_time < first)
        bench_fail("entry behind the full slot table completed before any slot was freed");
    end
    slow_nsid = 0;
    slow_latency = 0;

    // A full ring: the walker is held while 256-range lists are fetched.
    // The second list turns bad near its end and the third is bad throughout.
    be_req_hold = 1;
    for (int c = 0; c < 4; c++) begin
      bit [63:0] address;
      ranges.delete();
      for (int k = 0; k < 256; k++)
        ranges.push_back(range_of(64'h50_0000 + 64'(8 * (256 * c + k)), 1));
      address = write_dsm_list(ranges, 4 * c);
      if (c == 1)
        memory.set_response(address + 64'(16 * 250), 2'd2);
      if (c == 2)
        for (int line = 0; line <= 64; line++)
          memory.set_response(address + 64'(64 * line), 2'd3);
      void'(submit_dsm_at(23, address, 256));
    end
    tick(1500);
    if (hm_last_ar + 500 > cycle)
      bench_fail("the fetch still reads range lists while the ring should be full");
    be_req_hold = 0;
    drain(5000);

    // 256-range Copy
    ranges.delete();
    for (int k = 0; k < 256; k++)
      ranges.push_back(range_of(64'h60_0000 + 64'(16 * k + rng.below(8)), rng.between(1, 3)));
    cid = submit_copy(24, 64'h70_0003, ranges);
    wait_completed(cid, 20000);
    expect_completion(cid, ST_SUCCESS, 0);

    // LBA 2^64-1 at the source and at the Copy destination
    cid = submit_dsm(25, '{range_of(top - 7, 8)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);
    expect_issued(cid, 1);
    cid = submit_dsm(25, '{range_of(64'h100, 4), range_of(top - 4, 6)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 0);
    expect_issued(cid, 1);
    cid = submit_dsm(25, '{range_of(top, 1)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);
    cid = submit_dsm(25, '{range_of(top, 2)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 0);
    cid = submit_dsm(25, '{range_of(64'hFFFF_FFFF_0000_0002, 32'hFFFF_FFFF)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 0);
    expect_issued(cid, 0);
    cid = submit_copy(25, 64'h40, '{range_of(top - 2, 3)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);
    cid = submit_copy(25, 64'h40, '{range_of(top - 2, 4)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 0);
    expect_issued(cid, 0);
    cid = submit_copy(25, top - 5, '{range_of(64'h100, 4), range_of(64'h200, 2)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);
    expect_issued(cid, 2);
    cid = submit_copy(25, top - 5, '{range_of(64'h100, 4), range_of(64'h200, 3)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 1);
    expect_issued(cid, 1);
    cid = submit_copy(25, top - 1, '{range_of(64'h10, 2), range_of(64'h20, 1)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 1);
    expect_issued(cid, 1);
    cid = submit_copy(25, 64'h1000, '{range_of(64'h8, 1), range_of(top - 65534, 65536)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_LBA_OUT_OF_RANGE, 1);
    expect_issued(cid, 1);

    // DSM lengths with bits 16 to 31 set, past LBA 2^64-1
    for (int bit_index = 16; bit_index < 32; bit_index++)
      for (int leading = 0; leading < 3; leading++) begin
        bit [31:0] blocks = (32'd1 << bit_index) | 32'(rng.next() & ((64'd1 << bit_index) - 1));
        ranges.delete();
        for (int k = 0; k < leading; k++)
          ranges.push_back(range_of(64'h300 + 64'(8 * k), 1));
        ranges.push_back(range_of(top - 64'(blocks) + 2 + 64'(rng.below(8)), blocks));
        cid = submit_dsm(25, ranges);
        wait_completed(cid, 2000);
        expect_completion(cid, ST_LBA_OUT_OF_RANGE, 0);
        expect_issued(cid, leading);
      end

    // Copy block counts with high bits set, past LBA 2^64-1
    for (int bit_index = 8; bit_index < 16; bit_index++)
      for (int leading = 0; leading < 4; leading++) begin
        bit [31:0] blocks = ((32'd1 << bit_index) | 32'(rng.below(1 << bit_index))) + 1;
        bit at_source = leading < 2;
        bit [63:0] beyond = 64'(blocks) - 2 - 64'(rng.below(8));
        ranges.delete();
        for (int k = 0; k < leading % 2 + 1; k++)
          ranges.push_back(range_of(64'h400 + 64'(8 * k), 1));
        ranges[ranges.size() - 1] = range_of(at_source ? top - beyond : 64'h500, blocks);
        cid = submit_copy(25, at_source ? 64'h600 : top - beyond - 64'(ranges.size() - 1), ranges);
        wait_completed(cid, 2000);
        expect_completion(cid, ST_LBA_OUT_OF_RANGE, ranges.size() - 1);
        expect_issued(cid, ranges.size() - 1);
      end

    // Source and destination LBAs with random high bits
    for (int c = 0; c < 4; c++) begin
      ranges.delete();
      for (int k = 0; k < 8 + c; k++)
        ranges.push_back(range_of(rng.next() & ~64'hFF, rng.between(1, 10)));
      void'(submit_dsm(25, ranges));
      ranges.delete();
      for (int k = 0; k < 5 + c; k++)
        ranges.push_back(range_of(rng.next() & ~64'hFF, rng.between(1, 10)));
      void'(submit_copy(25, (rng.next() >> 1) + 64'h1_0000, ranges));
    end
    drain(5000);

    // Chunks across 8-block boundaries, every source and destination phase
    busy_ports();
    for (int d = 0; d < 8; d++) begin
      ranges.delete();
      for (int s = 0; s < 8; s++)
        ranges.push_back(range_of(64'h80_0000 + 64'(64 * (8 * d + s) + s), rng.between(9, 17)));
      void'(submit_copy(26, 64'h90_0000 + 64'(1000 * d + d), ranges));
    end
    ranges.delete();
    for (int s = 0; s < 64; s++)
      ranges.push_back(range_of(64'hA0_0000 + 64'(64 * s + s % 8), 32'(s / 8 + 1 + s % 11)));
    void'(submit_dsm(26, ranges));

    // Range lists at every Dword offset within a beat
    for (int dword = 0; dword < 16; dword++) begin
      ranges.delete();
      for (int k = 0; k < 5; k++)
        ranges.push_back(range_of(64'hB0_0000 + 64'(256 * dword + 16 * k), rng.between(1, 12)));
      void'(submit_dsm(27, ranges, dword));
      ranges.delete();
      for (int k = 0; k < 3; k++)
        ranges.push_back(range_of(64'hC0_0000 + 64'(256 * dword + 16 * k), rng.between(1, 9)));
      void'(submit_copy(27, 64'hD0_0000 + 64'(256 * dword), ranges, dword));
    end
    drain(20000);

    // Write completions against the drain's tag reads, at every small latency
    quiet_ports();
    for (int latency = 1; latency <= 16; latency++) begin
      cpl_latency_min = latency;
      cpl_latency_max = latency;
      rd_latency_min = 3;
      rd_latency_max = 3;
      ranges.delete();
      for (int k = 0; k < 4; k++)
        ranges.push_back(range_of(64'hE0_0000 + 64'(128 * latency + 8 * k), rng.between(1, 8)));
      void'(submit_copy(28, 64'hF0_0000 + 64'(128 * latency), ranges));
      tick(int'(rng.below(20)));
    end
  endtask

  // ------------------------------------------------------------------
  // registers
  // ------------------------------------------------------------------

  // One round of overlapping accesses, checked against the register values
  // that the writes leave in their order
  task automatic overlap_round(int aw_gap_pct, int w_gap_pct, int ar_gap_pct, int ready_pct, int writes, int reads);
    // none of these masks turns IDLE into a legal state, so each counts once
    bit [7:0] masks[10] = '{8'h01, 8'h06, 8'h0C, 8'h18, 8'h30, 8'h60, 8'hC0, 8'h84, 8'h07, 8'hFE};
    bit [11:0] read_only[6] = '{REG_ID, REG_STATUS, REG_SEG_FREE, REG_TAG_FREE, REG_CPL_COUNT, REG_WALK_ILLEGAL};
    bit [11:0] readable[8] = '{REG_ID, REG_CTRL, REG_WALK_INJECT, REG_WALK_ILLEGAL, REG_TAG_FREE, REG_STATUS, 12'h024,
                               REG_WALK_INJECT};
    bit [31:0] ctrl_after[$];
    bit [7:0] inject_after[$];
    int illegal_after[$];
    bit [31:0] value;
    bit [1:0] resp;
    longint stop;
    int failures_before = bench_failures;

    // values before the round
    csr_read(REG_CTRL, value, resp);
    ctrl_after.push_back(value);
    csr_read(REG_WALK_INJECT, value, resp);
    inject_after.push_back(value[7:0]);
    csr_read(REG_WALK_ILLEGAL, value, resp);
    illegal_after.push_back(int'(value));

    // accesses and the values they leave
    overlap_writes.delete();
    overlap_reads.delete();
    for (int i = 0; i < writes; i++) begin
      overlap_write_t access;
      int kind = int'(rng.below(10));
      bit [31:0] ctrl = ctrl_after[i];
      bit [7:0] inject = inject_after[i];
      int illegal = illegal_after[i];
      access.strobe = rng.percent(15) ? 4'b1110 : 4'hF;
      if (kind < 5) begin
        access.address = REG_WALK_INJECT;
        access.data = {24'd0, masks[rng.below(10)]};
        if (access.strobe[0]) begin
          inject = access.data[7:0];
          illegal++;
        end
      end else if (kind < 7) begin
        access.address = REG_CTRL;
        access.data = {31'd0, rng.percent(50)};
        if (access.strobe[0])
          ctrl = access.data;
      end else if (kind < 9) begin
        access.address = read_only[rng.below(6)];
        access.data = 32'(rng.next());
      end else begin
        access.address = 12'h024 + 12'(4 * rng.below(8));
        access.data = 32'(rng.next());
      end
      access.address[1:0] = 2'(rng.below(4));
      overlap_writes.push_back(access);
      ctrl_after.push_back(ctrl);
      inject_after.push_back(inject);
      illegal_after.push_back(illegal);
    end
    for (int i = 0; i < reads; i++) begin
      overlap_read_t access;
      access.address = readable[rng.below(8)];
      access.address[1:0] = 2'(rng.below(4));
      overlap_reads.push_back(access);
    end

    // run the channels
    overlap_aw_sent = 0;
    overlap_w_sent = 0;
    overlap_b_seen = 0;
    overlap_ar_sent = 0;
    overlap_r_seen = 0;
    overlap_aw_gap_pct = aw_gap_pct;
    overlap_w_gap_pct = w_gap_pct;
    overlap_ar_gap_pct = ar_gap_pct;
    csr_ready_pct = ready_pct;
    csr_overlap = 1;
    stop = cycle + 200 * (writes + reads);
    while ((overlap_b_seen < writes || overlap_r_seen < reads) && cycle < stop)
      tick(1);
    tick(4);
    csr_overlap = 0;
    csr_ready_pct = 100;
    if (overlap_b_seen < writes || overlap_r_seen < reads) begin
      bench_fail($sformatf("overlapping accesses: %0d of %0d writes and %0d of %0d reads answered", overlap_b_seen, writes,
                           overlap_r_seen, reads));
      return;
    end

    // responses
    foreach (overlap_writes[j]) begin
      bit [1:0] expected = overlap_writes[j].address >= 12'h024 ? RESP_DECERR : RESP_OKAY;
      if (overlap_writes[j].resp != expected)
        bench_fail($sformatf("overlapping write %0d to %03h: resp %0d, expected %0d", j, overlap_writes[j].address,
                             overlap_writes[j].resp, expected));
    end
    foreach (overlap_reads[r]) begin
      overlap_read_t access = overlap_reads[r];
      bit [11:0] address = {access.address[11:2], 2'b00};
      int low = 0;
      int high = 0;
      bit good = 0;
      // writes answered before the read was sent, and writes complete before its answer
      foreach (overlap_writes[j]) begin
        if (overlap_writes[j].answered <= access.ar_time)
          low = j + 1;
        if (overlap_writes[j].aw_time < access.answered && overlap_writes[j].w_time < access.answered)
          high = j + 1;
      end
      case (address)
        REG_ID: good = access.resp == RESP_OKAY && access.data == 32'h4E43_4531;
        REG_TAG_FREE: good = access.resp == RESP_OKAY && access.data == 128;
        REG_STATUS: good = access.resp == RESP_OKAY && access.data == 1;
        REG_CTRL:
          for (int j = low; j <= high; j++)
            good |= access.resp == RESP_OKAY && access.data == ctrl_after[j];
        REG_WALK_INJECT:
          for (int j = low; j <= high; j++)
            good |= access.resp == RESP_OKAY && access.data[7:0] == inject_after[j];
        REG_WALK_ILLEGAL:
          // the count follows its write by a few core cycles
          good = access.resp == RESP_OKAY && access.data >= 32'(illegal_after[low > 0 ? low - 1 : 0])
                 && access.data <= 32'(illegal_after[high]);
        default: good = access.resp == RESP_DECERR && access.data == 0;
      endcase
      if (!good)
        bench_fail($sformatf("overlapping read %0d of %03h: %h resp %0d, after %0d to %0d of the writes", r,
                             access.address, access.data, access.resp, low, high));
    end

    // every write took effect once
    expect_read(REG_WALK_ILLEGAL, illegal_after[writes]);
    csr_read(REG_WALK_INJECT, value, resp);
    if (resp != RESP_OKAY || value[7:0] != inject_after[writes])
      bench_fail($sformatf("WALK_INJECT reads %h after overlapping writes, expected %h", value, inject_after[writes]));
    expect_read(REG_CTRL, ctrl_after[writes]);
    if (bench_failures != failures_before)
      $display("  in the overlapping accesses with gaps AW %0d W %0d AR %0d and ready %0d", aw_gap_pct, w_gap_pct,
               ar_gap_pct, ready_pct);
  endtask

  task automatic run_registers();
    bit [11:0] unmapped[8] = '{12'h024, 12'h028, 12'h03C, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    bit [11:0] read_only[7] = '{REG_ID, REG_STATUS, REG_SEG_FREE, REG_TAG_FREE, REG_CPL_COUNT, REG_ERR_COUNT,
                                REG_WALK_ILLEGAL};
    bit [31:0] value;
    bit [1:0] resp;
    bit [15:0] cid;
    int write_id;
    int read_id;
    int unsigned completions;
    int unsigned errors;
    // one command a step, so each climb fits in the slots
    int tag_steps[NUM_CMDS] = '{1, 2, 32, 33, 64, 65, 127, 128};
    int segment_steps[NUM_CMDS] = '{1, 8, 9, 31, 32, 33, 63, 64};
    int held;
    int chunks;

    // values after reset
    expect_read(REG_ID, 32'h4E43_4531);
    expect_read(REG_CTRL, 0);
    expect_read(REG_STATUS, 1);
    expect_read(REG_SEG_FREE, 64);
    expect_read(REG_TAG_FREE, 128);
    expect_read(REG_CPL_COUNT, 0);
    expect_read(REG_ERR_COUNT, 0);
    expect_read(REG_WALK_INJECT, 0);
    expect_read(REG_WALK_ILLEGAL, 0);
    expect_read(12'h001, 32'h4E43_4531);
    expect_read(12'h00B, 1);

    // unmapped addresses and read-only registers
    foreach (unmapped[i]) begin
      expect_read(unmapped[i], 0, RESP_DECERR);
      expect_write(unmapped[i], 32'hFFFF_FFFF, RESP_DECERR);
    end
    foreach (read_only[i])
      expect_write(read_only[i], 32'hFFFF_FFFF);
    expect_read(REG_ID, 32'h4E43_4531);
    expect_read(REG_CTRL, 0);
    expect_read(REG_STATUS, 1);
    expect_read(REG_SEG_FREE, 64);
    expect_read(REG_TAG_FREE, 128);
    expect_read(REG_CPL_COUNT, 0);
    expect_read(REG_ERR_COUNT, 0);
    expect_read(REG_WALK_ILLEGAL, 0);

    // ENABLE gates intake, and only a written byte 0 sets it
    cid = submit_dsm(1, '{range_of(64'h100, 8)});
    tick(200);
    if (sq_accepted != 0)
      bench_fail("an entry was taken while CTRL.ENABLE is 0");
    write_id = csr_post(1, REG_CTRL, 1, 4'b1110);
    csr_wait(write_id);
    if (csr_resp[write_id] != RESP_OKAY)
      bench_fail("CTRL write without byte 0 did not end with OKAY");
    expect_read(REG_CTRL, 0);
    tick(50);
    if (sq_accepted != 0)
      bench_fail("an entry was taken after a write that did not select byte 0 of CTRL");
    intake_closed = 0;
    expect_write(12'h007, 1);
    expect_read(REG_CTRL, 1);
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);

    // A write and a read posted together: the write goes first
    csr_delay_pct = 0;
    write_id = csr_post(1, REG_CTRL, 0, 4'hF);
    read_id = csr_post(0, REG_CTRL, 0, 0);
    csr_wait(write_id);
    csr_wait(read_id);
    intake_closed = 1;
    intake_closed_from = cycle + 6;
    if (csr_data[read_id] != 0 || csr_resp[read_id] != RESP_OKAY)
      bench_fail($sformatf("CTRL read beside a write of 0 returned %h", csr_data[read_id]));
    cid = submit_dsm(1, '{range_of(64'h200, 3)});
    tick(100);
    intake_closed = 0;
    write_id = csr_post(1, REG_CTRL, 1, 4'hF);
    read_id = csr_post(0, REG_CTRL, 0, 0);
    csr_wait(write_id);
    csr_wait(read_id);
    if (csr_data[read_id] != 1 || csr_resp[read_id] != RESP_OKAY)
      bench_fail($sformatf("CTRL read beside a write of 1 returned %h", csr_data[read_id]));
    wait_completed(cid, 2000);

    // WALK_INJECT while the walker is idle: counted, nothing aborted
    expect_write(REG_WALK_INJECT, 32'h80);
    expect_read(REG_WALK_ILLEGAL, 1);
    csr_read(REG_WALK_INJECT, value, resp);
    if (resp != RESP_OKAY || value[7:0] != 8'h80)
      bench_fail($sformatf("WALK_INJECT reads %h", value));
    write_id = csr_post(1, REG_WALK_INJECT, 32'h02, 4'b1110);
    csr_wait(write_id);
    if (csr_resp[write_id] != RESP_OKAY)
      bench_fail("WALK_INJECT write without byte 0 did not end with OKAY");
    expect_read(REG_WALK_ILLEGAL, 1);
    expect_write(REG_WALK_INJECT, 32'hFFFF_FF00);
    expect_read(REG_WALK_ILLEGAL, 1);
    write_id = csr_post(1, REG_WALK_INJECT, 32'h01, 4'hF);
    read_id = csr_post(0, REG_WALK_INJECT, 0, 0);
    csr_wait(write_id);
    csr_wait(read_id);
    if (csr_data[read_id][7:0] != 8'h01)
      bench_fail($sformatf("WALK_INJECT read beside a write of 01 returned %h", csr_data[read_id]));
    expect_read(REG_WALK_ILLEGAL, 2);
    csr_delay_pct = 30;
    cid = submit_copy(1, 64'h900, '{range_of(64'h300, 5), range_of(64'h400, 9)});
    wait_completed(cid, 2000);
    expect_completion(cid, ST_SUCCESS, 0);

    // Counters
    completions = model.completions;
    errors = model.error_completions;
    void'(submit_dsm(1, '{range_of(64'h500, 4)}));
    void'(submit_dsm(1, '{range_of(64'h600, 0)}));
    void'(submit_raw(8'h01, 0, 0, 0));
    void'(submit_raw(8'h00, 0, 0, 0));
    void'(submit_raw(OPC_COPY, 0, 0, 32'h0000_0200));
    void'(submit_raw(OPC_DSM, 0, 0, 0));
    add_error(OP_DEALLOC, 1, 64'h700, 11'h281, 5);
    void'(submit_dsm(1, '{range_of(64'h700, 4)}));
    void'(submit_dsm(1, '{range_of(top_lba(), 2)}));
    drain(3000);
    expect_read(REG_CPL_COUNT, completions + 8);
    expect_read(REG_ERR_COUNT, errors + 5);

    // Counters follow cq_ transfers, not the completions waiting behind them
    completions = model.completions;
    errors = model.error_completions;
    cq_hold = 1;
    for (int i = 0; i < 3; i++)
      cid = submit_raw(8'h20 + 8'(i), 0, 0, 0);
    while (!model.accepted(cid))
      tick(1);
    tick(60);
    if (!cq_valid)
      bench_fail("no completion offered on cq_ while cq_ready is held low");
    expect_read(REG_CPL_COUNT, completions);
    expect_read(REG_ERR_COUNT, errors);
    cq_hold = 0;
    begin
      longint stop = cycle + 200;
      while (model.completions < completions + 3 && cycle < stop)
        tick(1);
    end
    if (model.completions != completions + 3)
      bench_fail($sformatf("%0d of 3 held completions transferred after cq_ready rose", model.completions - completions));
    // Posted right after the last transfer, so its address is taken from the second cycle after it on
    expect_read(REG_CPL_COUNT, completions + 3);
    expect_read(REG_ERR_COUNT, errors + 3);

    // Slots, tags and segments in use
    slow_nsid = 30;
    slow_latency = 600;
    for (int c = 0; c < 5; c++)
      void'(submit_dsm(30, '{range_of(64'h800 + 64'(8 * c), 1)}));
    wait_issued(5, 1000);
    expect_read(REG_STATUS, 32'h0500);
    expect_read(REG_TAG_FREE, 123);
    be_wr_hold = 1;
    cid = submit_copy(31, 64'h1000, '{range_of(64'h900, 16)});
    begin
      longint stop = cycle + 2000;
      while (model.segments_in_use < 16 && cycle < stop)
        tick(1);
    end
    tick(100);
    csr_read(REG_SEG_FREE, value, resp);
    if (resp != RESP_OKAY || value < 48 || value > 50)
      bench_fail($sformatf("SEG_FREE reads %0d with 16 blocks staged", value));
    be_wr_hold = 0;
    drain(3000);

    // Exact free counts with tags held by a slow backend
    slow_nsid = 32;
    slow_latency = 3000;
    held = 0;
    foreach (tag_steps[i]) begin
      range_t ranges[$];
      for (int k = held; k < tag_steps[i]; k++)
        ranges.push_back(range_of(64'h1_0000 + 64'(8 * k), 1));
      void'(submit_dsm(32, ranges));
      wait_issued(tag_steps[i], 1000);
      tick(30);
      expect_read(REG_TAG_FREE, 128 - tag_steps[i]);
      expect_read(REG_SEG_FREE, 64);
      held = tag_steps[i];
    end
    if (model.tags_in_use != 128)
      bench_fail($sformatf("%0d tags in flight at the end of the climb, expected 128", model.tags_in_use));

    // and as they return, in the order they were taken
    foreach (tag_steps[i]) begin
      longint stop = cycle + 4000;
      while (model.tags_in_use > 128 - tag_steps[i] && cycle < stop)
        tick(1);
      tick(10);
      expect_read(REG_TAG_FREE, tag_steps[i]);
    end
    drain(3000);

    // Exact free counts with Copy READs held
    held = 0;
    chunks = 0;
    foreach (segment_steps[i]) begin
      int blocks = segment_steps[i] - held;
      cid = submit_copy(32, 64'h8_0000 + 64'(8 * held), '{range_of(64'h4_0000 + 64'(8 * held), 32'(blocks))});
      chunks += (blocks + 7) / 8;
      begin
        longint stop = cycle + 1000;
        while (model.segments_in_use < segment_steps[i] && cycle < stop)
          tick(1);
      end
      tick(30);
      expect_read(REG_SEG_FREE, 64 - segment_steps[i]);
      expect_read(REG_TAG_FREE, 128 - chunks);
      held = segment_steps[i];
    end
    drain(8000);
    slow_nsid = 0;
    slow_latency = 0;

    // Overlapping accesses: W ahead of AW, AW ahead of W, back to back, random
    overlap_round(70, 0, 30, 50, 24, 16);
    overlap_round(0, 70, 30, 50, 24, 16);
    overlap_round(0, 0, 0, 50, 24, 16);
    overlap_round(0, 0, 0, 20, 24, 16);
    overlap_round(40, 40, 50, 50, 24, 16);
    overlap_round(0, 0, 0, 100, 24, 16);
    set_enable(1);

    // Slow response handshakes
    csr_ready_pct = 30;
    for (int i = 0; i < 6; i++) begin
      expect_read(REG_ID, 32'h4E43_4531);
      expect_read(REG_TAG_FREE, 128);
      expect_write(REG_CTRL, 1);
    end
    csr_ready_pct = 100;
  endtask

  function automatic bit [63:0] top_lba();
    return 64'hFFFF_FFFF_FFFF_FFFF;
  endfunction

  // ------------------------------------------------------------------
  // inject: WALK_INJECT over the life of a command
  // ------------------------------------------------------------------

  int illegal_expected;
  int legal_landings;

  task automatic inject_trial(int shape, int offset, bit [7:0] mask, bit two_bits, inout int internal_errors);
    bit [15:0] cid = 0;
    int submit_at = offset >= 0 ? 0 : -offset;
    int inject_at = offset >= 0 ? offset : 0;
    int release_at = submit_at + 25;
    int last = submit_at > inject_at ? submit_at : inject_at;
    int inject_id = -1;
    bit [31:0] value;
    bit [1:0] resp;
    nce_command command;
    range_t ranges[$];
    int failures_before = bench_failures + model.failures;

    if (shape == 3 && release_at > last)
      last = release_at;
    align_ctrl();
    model.lenient_accept = two_bits;
    for (int t = 0; t <= last; t++) begin
      if (t == submit_at) begin
        ranges.delete();
        case (shape)
          0, 3: begin
            ranges = '{range_of(64'h1005, 6), range_of(64'h2000, 8), range_of(64'h3006, 3)};
            cid = submit_copy(40, 64'h8003, ranges);
          end
          1: begin
            for (int k = 0; k < 24; k++)
              ranges.push_back(range_of(64'h4000 + 64'(8 * k), 2));
            cid = submit_dsm(41, ranges);
          end
          default: begin
            for (int k = 0; k < 24; k++)
              ranges.push_back(range_of(64'h5000 + 64'(8 * k), 2));
            cid = submit_dsm(42, ranges);
          end
        endcase
        if (shape == 3)
          be_req_hold = 1;
      end
      if (t == inject_at) begin
        model.now = cycle;
        model.inject_begin();
        inject_id = csr_post(1, REG_WALK_INJECT, {24'd0, mask}, 4'hF);
      end
      if (shape == 3 && t == release_at)
        be_req_hold = 0;
      tick(1);
    end
    csr_wait(inject_id);
    model.now = cycle;
    model.inject_end();

    csr_read(REG_WALK_ILLEGAL, value, resp);
    while (!model.accepted(cid))
      tick(1);
    command = model.lookup(cid);
    if (bench_failures + model.failures != failures_before)
      $display("  before WALK_ILLEGAL was read, in the trial of shape %0d, offset %0d, mask %02h", shape, offset, mask);
    // A two-bit mask lands on a legal state when the walker is in one of its
    // two states. The walker may then do anything, including reach an illegal
    // state later, so such a trial is judged only if the command ended cleanly.
    if (two_bits) begin
      longint stop = cycle + 400;
      while (!command.completed && cycle < stop)
        tick(1);
      tick(20);
      if (command.completed && command.deferred.size() == 0 && model.held_messages.size() == 0
          && value == illegal_expected + 1) begin
        illegal_expected++;
        model.make_strict(command);
        if (command.status == ST_INTERNAL_ERROR)
          internal_errors++;
        expect_read(REG_SEG_FREE, 64);
        expect_read(REG_TAG_FREE, 128);
      end else begin
        legal_landings++;
        value = illegal_expected;
      end
    end else if (value == illegal_expected + 1) begin
      illegal_expected++;
      wait_completed(cid, 3000);
      if (command.completed && command.status == ST_INTERNAL_ERROR)
        internal_errors++;
      expect_read(REG_SEG_FREE, 64);
      expect_read(REG_TAG_FREE, 128);
    end
    model.lenient_accept = 0;
    if (two_bits && value == illegal_expected) begin
      model.abandon(command);
      tick(100);
      align_ctrl();
      core_reset_begin();
      tick(RESET_CYCLES);
      core_reset_end();
      tick(10);
      illegal_expected = 0;
    end else if (!two_bits && value != illegal_expected) begin
      bench_fail($sformatf("WALK_ILLEGAL reads %0d resp %0d after mask %02h, expected %0d", value, resp, mask,
                           illegal_expected + 1));
      illegal_expected = value;
      wait_completed(cid, 3000);
    end
    tick(4);
    if (bench_failures + model.failures != failures_before)
      $display("  in the trial of shape %0d, offset %0d, mask %02h, WALK_ILLEGAL %0d", shape, offset, mask, value);
  endtask

  // WALK_INJECT while a Copy waits in RANGE for an entry on the next page of
  // its list, which the host holds back. The ranges before the page were
  // issued in full, so DW0 names the first range after them.
  task automatic inject_between_ranges();
    bit [7:0] masks[4] = '{8'h04, 8'h01, 8'h10, 8'h80};
    for (int trial = 0; trial < 4; trial++) begin
      int walked = trial % 2 == 0 ? 2 : 1;
      int chunks_before = 0;
      int failures_before = bench_failures + model.failures;
      int inject_id;
      range_t ranges[$];
      bit [63:0] address;
      bit [15:0] cid;
      nce_command command;
      longint stop;

      for (int k = 0; k < 4; k++)
        ranges.push_back(range_of(64'h6000 + 64'(1024 * trial + 64 * k + trial), 32'(3 + k + trial)));
      list_at_page_end();
      address = write_copy_list(ranges, 16 - 8 * walked);
      hm_slow_lines[(address >> 6) + 1] = 300;
      cid = submit_copy_at(43, 64'h9000 + 64'(1024 * trial), address, 4);
      while (!model.accepted(cid))
        tick(1);
      command = model.lookup(cid);
      foreach (command.chunks[i])
        if (command.chunks[i].range_index < walked)
          chunks_before++;
      stop = cycle + 200;
      while (command.issued < chunks_before && cycle < stop)
        tick(1);
      tick(10 + 10 * trial);

      align_ctrl();
      model.now = cycle;
      model.inject_begin();
      inject_id = csr_post(1, REG_WALK_INJECT, {24'd0, masks[trial]}, 4'hF);
      csr_wait(inject_id);
      model.now = cycle;
      model.inject_end();
      illegal_expected++;
      expect_read(REG_WALK_ILLEGAL, illegal_expected);

      wait_completed(cid, 3000);
      expect_completion(cid, ST_INTERNAL_ERROR, walked);
      expect_issued(cid, chunks_before);
      expect_read(REG_SEG_FREE, 64);
      expect_read(REG_TAG_FREE, 128);
      if (bench_failures + model.failures != failures_before)
        $display("  in the injection between ranges, trial %0d", trial);
    end
  endtask

  task automatic run_inject();
    bit [7:0] masks[3][12] = '{
      '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20, 8'h40, 8'h80, 8'h04, 8'h08, 8'h10, 8'h20},
      '{8'h03, 8'h05, 8'h0A, 8'h12, 8'h24, 8'h48, 8'h90, 8'h81, 8'h18, 8'h60, 8'hC0, 8'h06},
      '{8'h07, 8'h0B, 8'h13, 8'h25, 8'h49, 8'h92, 8'hE0, 8'h1C, 8'h38, 8'h70, 8'h0E, 8'h83}};
    int spans[4] = '{60, 50, 40, 70};
    int trial = 0;

    hm_latency_min = 8;
    hm_latency_max = 8;
    rd_latency_min = 6;
    rd_latency_max = 6;
    cpl_latency_min = 6;
    cpl_latency_max = 6;
    add_error(OP_DEALLOC, 42, 64'h5008, 11'h281, 2);
    set_enable(1);
    illegal_expected = 0;

    for (int bits = 0; bits < 3; bits++)
      for (int shape = 0; shape < 4; shape++) begin
        int internal_errors = 0;
        int trials = 0;
        int landings_before = legal_landings;
        int judged;
        for (int offset = -10; offset <= spans[shape]; offset++) begin
          inject_trial(shape, offset, masks[bits][trial % 12], bits == 1, internal_errors);
          trial++;
          trials++;
        end
        // A trial that landed on a legal state is not judged, so it does not count against the share
        judged = trials - (legal_landings - landings_before);
        $display("inject: %0d-bit masks, shape %0d: %0d of %0d judged commands ended with Internal Error", bits + 1,
                 shape, internal_errors, judged);
        if (shape != 2 && internal_errors * 5 < judged)
          bench_fail("too few injections reached an active command");
      end

    inject_between_ranges();

    tick(50);
    $display("inject: %0d two-bit trials ended in a legal state and were cleared by a core reset", legal_landings);
    expect_read(REG_SEG_FREE, 64);
    expect_read(REG_TAG_FREE, 128);
    expect_read(REG_WALK_ILLEGAL, illegal_expected);
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  // Release so that the next core_clk rising edge also raises ctrl_clk
  task automatic to_ctrl_edge();
    if (ctrl_clk)
      tick(1);
  endtask

  task automatic traffic(int count);
    for (int i = 0; i < count; i++)
      void'(submit_random());
  endtask

  task automatic reset_exchange(int kind, bit write, int offset);
    int first_id;
    int after_id;
    bit [31:0] illegal_before;
    bit [31:0] value;
    bit [1:0] resp;
    bit [31:0] expected_count = model.completions;
    bit core_hit = kind != 1;
    bit ctrl_hit = kind != 0;
    int failures_before = bench_failures;

    csr_read(REG_WALK_ILLEGAL, illegal_before, resp);
    align_ctrl();
    if (write)
      first_id = csr_post(1, REG_WALK_INJECT, 32'h01, 4'hF);
    else
      first_id = csr_post(0, REG_CPL_COUNT, 0, 0);
    tick(offset);
    if (core_hit)
      core_reset_begin();
    if (ctrl_hit)
      ctrl_reset_begin();
    tick(RESET_CYCLES - 4);
    after_id = csr_post(0, REG_TAG_FREE, 0, 0);
    tick(4);
    to_ctrl_edge();
    if (core_hit)
      core_reset_end();
    if (ctrl_hit)
      ctrl_reset_end();

    // the access that the reset met
    csr_wait(first_id);
    if (csr_aborted[first_id]) begin
      if (!ctrl_hit)
        bench_fail("register access dropped by a core reset");
    end else if (csr_resp[first_id] == RESP_OKAY) begin
      if (core_hit && csr_start[first_id] < core_fall && csr_end[first_id] > core_rise)
        bench_fail("access answered OKAY after a core reset that began during it");
      if (!write && csr_data[first_id] != expected_count)
        bench_fail($sformatf("CPL_COUNT read met by a reset returned %h, expected %h", csr_data[first_id],
                             expected_count));
    end else if (csr_resp[first_id] != RESP_SLVERR || !core_hit) begin
      bench_fail($sformatf("access met by a reset ended with response %0d", csr_resp[first_id]));
    end else if (!write && csr_data[first_id] != 0) begin
      bench_fail($sformatf("read that ended with SLVERR returned %h", csr_data[first_id]));
    end

    // the access in the first cycle after the reset
    csr_wait(after_id);
    if (csr_aborted[after_id])
      bench_fail("access after the reset was dropped");
    else if (csr_resp[after_id] == RESP_OKAY && csr_data[after_id] != 128)
      bench_fail($sformatf("TAG_FREE read after the reset returned %h", csr_data[after_id]));
    else if (csr_resp[after_id] == RESP_SLVERR && csr_data[after_id] != 0)
      bench_fail($sformatf("TAG_FREE read that ended with SLVERR returned %h", csr_data[after_id]));
    else if (csr_resp[after_id] != RESP_OKAY && !(core_hit && csr_resp[after_id] == RESP_SLVERR))
      bench_fail($sformatf("TAG_FREE read after the reset ended with response %0d", csr_resp[after_id]));

    tick(20);
    expect_read(REG_ID, 32'h4E43_4531);
    csr_read(REG_WALK_ILLEGAL, value, resp);
    if (core_hit) begin
      bit applied_after = write && !csr_aborted[first_id] && csr_resp[first_id] == RESP_OKAY
                          && csr_start[first_id] >= core_fall;
      if (resp != RESP_OKAY || value != 32'(applied_after))
        bench_fail($sformatf("WALK_ILLEGAL %0d after a core reset", value));
    end else if (resp != RESP_OKAY || value < illegal_before || value > illegal_before + 32'(write)) begin
      bench_fail($sformatf("WALK_ILLEGAL %0d after a ctrl reset, was %0d", value, illegal_before));
    end
    if (ctrl_hit) begin
      expect_read(REG_CTRL, 0);
      set_enable(1);
    end
    if (bench_failures != failures_before)
      $display("  in the exchange with a %s reset %0d cycles into a %s", kind == 0 ? "core" : (kind == 1 ? "ctrl" : "core and ctrl"),
               offset, write ? "write" : "read");
  endtask

  task automatic run_resets();
    bit [31:0] value;
    bit [1:0] resp;
    int unsigned completions_before;
    int read_id;
    bit [15:0] cid;

    busy_ports();
    random_bad_pct = 3;
    set_enable(1);

    // Core reset alone in mid-traffic, at the minimum length and longer
    for (int round = 0; round < 2; round++) begin
      traffic(30);
      tick(int'(rng.between(300, 600)));
      align_ctrl();
      core_reset_begin();
      expect_read(REG_ID, 32'h4E43_4531);
      expect_write(REG_CTRL, 1);
      expect_read(REG_TAG_FREE, 0, RESP_SLVERR);
      tick(RESET_CYCLES + 20 * round - 4);
      if (sq_queue.size() == 0)
        void'(submit_random());
      read_id = csr_post(0, REG_CPL_COUNT, 0, 0);
      tick(4);
      to_ctrl_edge();
      core_reset_end();
      csr_wait(read_id);
      if (!(csr_resp[read_id] == RESP_SLVERR || csr_resp[read_id] == RESP_OKAY && csr_data[read_id] == 0))
        bench_fail($sformatf("CPL_COUNT right after a core reset: %h resp %0d", csr_data[read_id], csr_resp[read_id]));
      expect_read(REG_CTRL, 1);
      tick(50);
      expect_counter(REG_CPL_COUNT);
      drain(RANDOM_DRAIN);
    end

    // Ctrl reset alone in mid-traffic: intake stops, commands in flight finish
    for (int round = 0; round < 2; round++) begin
      traffic(30);
      tick(int'(rng.between(300, 600)));
      completions_before = model.completions;
      align_ctrl();
      ctrl_reset_begin();
      tick(RESET_CYCLES + 20 * round - 4);
      if (sq_queue.size() == 0)
        void'(submit_random());
      read_id = csr_post(0, REG_CTRL, 0, 0);
      tick(4);
      to_ctrl_edge();
      ctrl_reset_end();
      csr_wait(read_id);
      if (csr_resp[read_id] != RESP_OKAY || csr_data[read_id] != 0)
        bench_fail($sformatf("CTRL right after a ctrl reset: %h resp %0d", csr_data[read_id], csr_resp[read_id]));
      // Entries taken just before the reset may wait for ENABLE; anything older must finish.
      // The wait ends early once only such entries can be left, with no list read, no
      // request and no completion for 2,000 cycles.
      begin
        longint stop = cycle + RANDOM_DRAIN;
        while (model.outstanding() > 0 && cycle < stop) begin
          if (model.outstanding() <= 2 && model.tags_in_use == 0 && hm_bursts.size() == 0 && !hm_busy
              && cycle > cq_last + 2000 && cycle > hm_last_ar + 2000)
            break;
          tick(1);
        end
      end
      if (model.outstanding() > 2)
        bench_fail($sformatf("commands in flight did not finish after a ctrl reset:%s", model.pending_list()));
      else if (model.outstanding() > 0)
        $display("resets: %0d entries taken before the ctrl reset waited for ENABLE", model.outstanding());
      // A held entry can still complete while the read is in flight
      begin
        int unsigned low = model.completions;
        csr_read(REG_CPL_COUNT, value, resp);
        if (resp != RESP_OKAY || (value < low || value > model.completions)
            && (value < low - completions_before || value > model.completions - completions_before))
          bench_fail($sformatf("CPL_COUNT %0d after a ctrl reset, expected %0d to %0d", value, low, model.completions));
      end
      csr_read(REG_WALK_INJECT, value, resp);
      if (resp != RESP_OKAY || value[7:0] != 0)
        bench_fail($sformatf("WALK_INJECT %h after a ctrl reset", value));
      set_enable(1);
      drain(RANDOM_DRAIN);
    end

    // Each reset in every cycle of a register exchange
    quiet_ports();
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++) begin
        int length;
        int id;
        longint start;
        align_ctrl();
        start = cycle;
        id = csr_post(write != 0, write != 0 ? REG_WALK_INJECT : REG_CPL_COUNT, 0, 4'hF);
        csr_wait(id);
        length = int'(cycle - start);
        for (int offset = 0; offset <= length + 2; offset++)
          reset_exchange(kind, write != 0, offset);
      end

    // A core reset leaves the ctrl-only registers answering
    align_ctrl();
    core_reset_begin();
    tick(8);
    expect_read(REG_ID, 32'h4E43_4531);
    expect_read(REG_CTRL, 1);
    expect_read(REG_SEG_FREE, 0, RESP_SLVERR);
    expect_write(REG_WALK_INJECT, 32'h10, RESP_SLVERR);
    tick(RESET_CYCLES);
    core_reset_end();
    tick(20);
    expect_read(REG_WALK_ILLEGAL, 0);

    // Both together in mid-traffic, released together and one after the other
    busy_ports();
    for (int round = 0; round < 3; round++) begin
      traffic(25);
      tick(int'(rng.between(200, 500)));
      align_ctrl();
      core_reset_begin();
      ctrl_reset_begin();
      tick(RESET_CYCLES - 4);
      if (sq_queue.size() == 0)
        void'(submit_random());
      read_id = csr_post(0, REG_STATUS, 0, 0);
      tick(4);
      to_ctrl_edge();
      if (round != 2)
        core_reset_end();
      if (round != 1)
        ctrl_reset_end();
      tick(6);
      to_ctrl_edge();
      core_reset_end();
      ctrl_reset_end();
      csr_wait(read_id);
      if (!csr_aborted[read_id] && !(csr_resp[read_id] == RESP_SLVERR
                                     || csr_resp[read_id] == RESP_OKAY && csr_data[read_id][0]))
        bench_fail($sformatf("STATUS right after both resets: %h resp %0d", csr_data[read_id], csr_resp[read_id]));
      tick(30);
      expect_read(REG_CTRL, 0);
      expect_read(REG_CPL_COUNT, 0);
      expect_read(REG_STATUS, 1);
      set_enable(1);
      drain(RANDOM_DRAIN);
    end
  endtask

  // ------------------------------------------------------------------
  // reuse: a slot taken again while its old list reads are in flight
  // ------------------------------------------------------------------

  task automatic run_reuse();
    bit [15:0] cid;
    bit [15:0] follow;
    range_t ranges[$];
    bit [63:0] address;
    int reused_in_flight = 0;

    hm_latency_min = 450;
    hm_latency_max = 600;
    hm_reorder = 1;
    rd_latency_min = 5;
    rd_latency_max = 10;
    cpl_latency_min = 5;
    cpl_latency_max = 10;
    set_enable(1);

    // Every slot but one is held for the whole run
    slow_nsid = 50;
    slow_latency = 9000;
    for (int c = 0; c < NUM_CMDS - 1; c++)
      void'(submit_dsm(50, '{range_of(64'h100 + 64'(8 * c), 1)}));
    wait_issued(NUM_CMDS - 1, 4000);

    for (int variant = 0; variant < 4; variant++) begin
      int slot;
      longint ar_before = hm_ar_count;
      ranges.delete();
      for (int k = 0; k < (variant == 3 ? 128 : 256); k++)
        ranges.push_back(range_of(64'h10_0000 * (variant + 1) + 64'(8 * k), 1));
      case (variant)
        0: begin
          add_error(OP_DEALLOC, 51, 64'h10_0000, 11'h281, 2);
          cid = submit_dsm(51, ranges);
        end
        1: begin
          address = write_dsm_list(ranges, 0);
          memory.set_response(address, 2'd3);
          cid = submit_dsm_at(51, address, 256);
        end
        2: begin
          ranges[0] = range_of(64'hFFFF_FFFF_FFFF_FFF0, 32);
          cid = submit_dsm(51, ranges);
        end
        default: begin
          add_error(OP_READ, 51, 64'h40_0000, 11'h282, 2);
          cid = submit_copy(51, 64'h90_0000, ranges);
        end
      endcase
      while (hm_ar_count == ar_before)
        tick(1);
      slot = hm_last_arid;
      wait_completed(cid, 8000);

      // The follow-up must run on its own ranges in the same slot
      follow = submit_dsm(52, '{range_of(64'h7700 + 64'(64 * variant), 5), range_of(64'h7720 + 64'(64 * variant), 9)});
      while (!model.accepted(follow))
        tick(1);
      foreach (hm_bursts[i])
        if (hm_bursts[i].id == slot) begin
          reused_in_flight++;
          break;
        end
      wait_completed(follow, 8000);
      expect_completion(follow, ST_SUCCESS, 0);
    end
    $display("reuse: %0d of 4 follow-up commands started with the old list reads of their slot in flight",
             reused_in_flight);
  endtask

  // ------------------------------------------------------------------
  // random mixed traffic
  // ------------------------------------------------------------------

  task automatic run_random();
    busy_ports();
    random_bad_pct = 4;
    be_error_pct = 2;
    if (seed % 2 == 0) begin
      hm_latency_min = 1;
      hm_latency_max = 30;
      rd_latency_min = 1;
      rd_latency_max = 20;
      cpl_latency_min = 1;
      cpl_latency_max = 20;
      be_req_ready_pct = 50;
      be_wr_ready_pct = 50;
      cq_ready_pct = 40;
      list_next = 64'hFFFF_FF00_0000_0000 + 64'(rng.below(1 << 20)) * 64;
    end
    set_enable(1);
    for (int i = 0; i < 160; i++) begin
      while (sq_queue.size() > 3)
        tick(1);
      void'(submit_random());
      if (i % 40 == 20) begin
        expect_counter(REG_CPL_COUNT);
        expect_counter(REG_ERR_COUNT);
      end
      if (i == 100) begin
        set_enable(0);
        tick(200);
        set_enable(1);
      end
      tick(int'(rng.below(20)));
    end
  endtask

  // ------------------------------------------------------------------
  // write_hold: backends that hold be_wr_ready low
  // ------------------------------------------------------------------

  // A backend answers within 30 cycles here, so this long with commands
  // outstanding and no transfer on any port is a hang
  localparam int HANG_CYCLES = 2000;

  // Cycles from a failed READ's last beat to the last request of its command
  // on be_req_, with the port open. The error reaches the walker a few cycles
  // after the beat, and requests issued before that still pass the request
  // path.
  localparam int ERROR_STOP_CYCLES = 8;

  // A hang is ended with a core reset, and the run goes on from there
  task automatic finish_or_hang(string what, int limit, output bit hung);
    longint stop = cycle + longint'(limit);
    hung = 0;
    while (model.outstanding() > 0 || sq_queue.size() > 0) begin
      if (cycle > last_transfer + HANG_CYCLES || cycle > stop) begin
        hung = 1;
        if (cycle > stop)
          bench_fail($sformatf("%s: %0d commands not done after %0d cycles:%s", what, model.outstanding(), limit,
                               model.pending_list()));
        else
          bench_fail($sformatf("%s: hang, no transfer on any port for %0d cycles with %0d commands outstanding:%s", what,
                               HANG_CYCLES, model.outstanding(), model.pending_list()));
        $display("  ports: be_rd_valid %0d be_rd_ready %0d be_wr_valid %0d be_wr_ready %0d be_req_valid %0d, %0d READs owe beats",
                 be_rd_valid, be_rd_ready, be_wr_valid, be_wr_ready, be_req_valid, reads_owing);
        be_wr_rule = WRITE_ANY;
        align_ctrl();
        core_reset_begin();
        tick(RESET_CYCLES);
        to_ctrl_edge();
        core_reset_end();
        tick(10);
        drain(RANDOM_DRAIN);
        return;
      end
      tick(1);
    end
  endtask

  // A Copy of 20 ranges against a backend that takes write data only while
  // no READ that it has taken still owes beats
  task automatic copy_with_reads_first();
    range_t ranges[$];
    bit [15:0] cid;
    bit hung;
    rd_latency_min = 1;
    rd_latency_max = 30;
    cpl_latency_min = 1;
    cpl_latency_max = 30;
    be_wr_rule = WRITE_AFTER_READS;
    for (int j = 0; j < 20; j++)
      ranges.push_back(range_of(64'h100_0000 + 64'(64 * j + rng.below(8)), rng.between(1, 16)));
    cid = submit_copy(70, 64'h110_0000, ranges);
    finish_or_hang("Copy of 20 ranges, write data taken once no READ owes beats", 40000, hung);
    if (!hung)
      expect_completion(cid, ST_SUCCESS, 0);
    be_wr_rule = WRITE_ANY;
  endtask

  // Thirty Copies and deallocates against a backend that takes write data
  // only while none of its READs is part way through its beats
  task automatic mixed_with_one_data_path();
    bit [15:0] cids[$];
    bit hung;
    rd_latency_min = 1;
    rd_latency_max = 30;
    cpl_latency_min = 1;
    cpl_latency_max = 30;
    be_wr_rule = WRITE_BETWEEN_READS;
    for (int i = 0; i < 30; i++) begin
      range_t ranges[$];
      int count = int'(rng.between(1, 30));
      bit [63:0] base = 64'h200_0000 + 64'(65536 * i);
      for (int k = 0; k < count; k++)
        ranges.push_back(range_of(base + 64'(64 * k + rng.below(8)), rng.between(1, 16)));
      if (rng.percent(50))
        cids.push_back(submit_copy(71, base + 64'h8000, ranges));
      else
        cids.push_back(submit_dsm(72, ranges));
    end
    finish_or_hang("30 Copies and deallocates, write data taken between READs", 100000, hung);
    if (!hung)
      foreach (cids[i])
        expect_completion(cids[i], ST_SUCCESS, -1);
    be_wr_rule = WRITE_ANY;
  endtask

  // A Copy of q + 2 one-block chunks. Chunk 0's WRITE fails late, and
  // be_wr_ready falls as soon as its beats are in. The last chunk's READ
  // fails during that stall, ahead of the WRITE's completion, so its status
  // is the command's. The WRITE completes at least 200 cycles after its last
  // beat because the failed READ ends up to about 150 cycles into the stall
  // (at q = 16), and an earlier WRITE error would rightly win.
  task automatic read_error_in_write_stall();
    rd_latency_min = 3;
    rd_latency_max = 3;
    cpl_latency_min = 10;
    cpl_latency_max = 10;
    for (int q = 10; q <= 16; q++) begin
      bit [63:0] source = 64'h300_0000 + 64'(4096 * q);
      bit [63:0] destination = 64'h380_0000 + 64'(4096 * q);
      range_t ranges[$];
      bit [15:0] cid;
      nce_command command;
      longint read_error_at = -1;
      longint write_error_at = -1;

      for (int k = 0; k < q + 2; k++)
        ranges.push_back(range_of(source + 64'(8 * k), 1));
      add_error(OP_READ, 73, source + 64'(8 * (q + 1)), 11'h281, 40);
      add_error(OP_WRITE, 73, destination, 11'h286, int'(rng.between(200, 300)));
      wr_stall_length = int'(rng.between(500, 600));
      wr_stall_armed = 1;
      failed_read_end = 0;
      cid = submit_copy(73, destination, ranges);
      wait_completed(cid, 3000);
      wr_stall_armed = 0;

      command = model.lookup(cid);
      foreach (command.error_status[i]) begin
        if (command.error_status[i] == 11'h281)
          read_error_at = command.error_time[i];
        if (command.error_status[i] == 11'h286)
          write_error_at = command.error_time[i];
      end
      if (failed_read_end <= wr_stall_from || failed_read_end >= wr_stall_until)
        bench_fail($sformatf("q %0d: the failed READ's last beat was taken at cycle %0d, after the write stall of cycles %0d to %0d; read data waited for be_wr_",
                             q, failed_read_end, wr_stall_from, wr_stall_until));
      else if (write_error_at >= 0 && write_error_at <= read_error_at)
        bench_fail($sformatf("q %0d: the WRITE error at cycle %0d came ahead of the READ error at %0d, so the trial does not test the order",
                             q, write_error_at, read_error_at));
      $display("write_hold: q %0d, failed READ's last beat at +%0d in a write stall of %0d cycles, WRITE error at +%0d",
               q, failed_read_end - wr_stall_from, wr_stall_until - wr_stall_from, write_error_at - wr_stall_from);
      expect_completion(cid, 11'h281, 0);
      drain(3000);
    end
  endtask

  // A Copy of q + 45 one-block chunks, with write data held for 600 cycles
  // and be_req_ready high one cycle in four. Chunk q's READ fails. From its
  // last beat on be_req_ready stays high, so requests already on their way
  // leave at once, and none of the command's requests may come later than
  // ERROR_STOP_CYCLES after that beat.
  task automatic requests_after_read_error();
    rd_latency_min = 2;
    rd_latency_max = 2;
    cpl_latency_min = 10;
    cpl_latency_max = 10;
    for (int q = 10; q <= 14; q++) begin
      bit [63:0] source = 64'h400_0000 + 64'(4096 * q);
      bit [63:0] destination = 64'h480_0000 + 64'(4096 * q);
      range_t ranges[$];
      bit [15:0] cid;
      int early = 0;
      int late = 0;
      longint last = 0;

      for (int k = 0; k < q + 45; k++)
        ranges.push_back(range_of(source + 64'(8 * k), 1));
      add_error(OP_READ, 74, source + 64'(8 * q), 11'h281, 2);
      watch_nsid = 74;
      watch_reads.delete();
      watch_on = 1;
      failed_read_end = 0;
      be_req_period = 4;
      be_req_open_on_error = 1;
      be_wr_hold = 1;
      cid = submit_copy(74, destination, ranges);
      tick(600);
      be_wr_hold = 0;
      wait_completed(cid, 3000);
      be_req_period = 0;
      be_req_open_on_error = 0;
      be_req_ready_pct = 100;
      watch_on = 0;

      foreach (watch_reads[i]) begin
        if (watch_reads[i] <= failed_read_end)
          early++;
        if (watch_reads[i] > failed_read_end + ERROR_STOP_CYCLES)
          late++;
        last = watch_reads[i];
      end
      $display("write_hold: q %0d, %0d of %0d READs before the failed READ's last beat, %0d after, the last at +%0d", q,
               early, q + 45, watch_reads.size() - early, last - failed_read_end);
      if (failed_read_end == 0)
        bench_fail($sformatf("q %0d: no READ failed", q));
      else if (early == q + 45)
        bench_fail($sformatf("q %0d: the failed READ's last beat was taken at cycle %0d, after every READ of the command had left; read data waited for be_wr_",
                             q, failed_read_end));
      if (late > 0)
        bench_fail($sformatf("q %0d: %0d READs of a failed Copy left be_req_ more than %0d cycles after the failed READ's last beat, the last %0d cycles after it",
                             q, late, ERROR_STOP_CYCLES, last - failed_read_end));
      expect_completion(cid, 11'h281, q);
      drain(3000);
    end
  endtask

  task automatic run_write_hold();
    set_enable(1);
    read_error_in_write_stall();
    requests_after_read_error();
    copy_with_reads_first();
    mixed_with_one_data_path();
  endtask

  // ------------------------------------------------------------------
  // completion_hold: slots while completions wait on cq_
  // ------------------------------------------------------------------

  function automatic bit [15:0] submit_named_dsm(int index);
    range_t ranges[$] = '{range_of(64'h500_0000 + 64'(64 * index), 2)};
    bit [63:0] address = write_dsm_list(ranges, -1);
    bit [15:0] cid = submit_dsm_at(80, address, 1);
    list_owner[address >> 6] = cid;
    list_owner[(address + 15) >> 6] = cid;
    return cid;
  endfunction

  task automatic wait_cq_valid(int limit);
    longint stop = cycle + longint'(limit);
    while (!cq_valid && cycle < stop)
      tick(1);
    if (!cq_valid)
      bench_fail("no completion offered on cq_ while cq_ready is held low");
  endtask

  // The first command's completion waits on cq_ while NUM_CMDS + 6 more are
  // offered. Every slot stays held until its completion leaves, so intake
  // takes NUM_CMDS - 1 commands and two more into the skid, and no list
  // burst may use the ARID of a command that has not completed.
  task automatic run_completion_hold();
    longint accepted;
    set_enable(1);
    cq_hold = 1;
    accepted = sq_accepted;
    void'(submit_named_dsm(0));
    wait_cq_valid(1000);
    for (int c = 1; c <= NUM_CMDS + 6; c++)
      void'(submit_named_dsm(c));
    tick(300);
    if (sq_accepted - accepted != NUM_CMDS + 2)
      bench_fail($sformatf("%0d entries taken while completions wait on cq_, expected %0d (%0d slots and the skid)",
                           sq_accepted - accepted, NUM_CMDS + 2, NUM_CMDS));
    expect_read(REG_STATUS, 32'(NUM_CMDS) << 8);
    cq_hold = 0;
    drain(3000);

    // one completion waiting on cq_
    cq_hold = 1;
    void'(submit_named_dsm(NUM_CMDS + 7));
    wait_cq_valid(1000);
    tick(20);
    expect_read(REG_STATUS, 32'h0000_0100);
    cq_hold = 0;
    drain(3000);
  endtask

  // ------------------------------------------------------------------
  // Main
  // ------------------------------------------------------------------

  initial begin
    bit [31:0] value;
    bit [1:0] resp;
    cycle = 0;
    bench_failures = 0;
    bench_printed = 0;
    checks_on = 0;
    core_fall = 0;
    core_rise = 0;
    ctrl_fall = 0;
    ctrl_rise = 0;
    model_reset_due = 0;
    intake_closed = 1;
    intake_closed_from = 0;
    read_beats_in = 0;
    write_beats_out = 0;
    dealloc_requests = 0;
    read_requests = 0;
    hm_ar_count = 0;
    hm_last_ar = 0;
    foreach (hm_ids_seen[i])
      hm_ids_seen[i] = 0;
    sq_accepted = 0;
    sq_last_accept = 0;
    cq_last = 0;
    last_cpl_cycle = 0;
    be_cpl_transfers = 0;
    csr_next_id = 0;
    csr_w_active = 0;
    csr_r_active = 0;
    csr_b_held = 0;
    csr_r_held = 0;
    csr_delay_pct = 30;
    csr_overlap = 0;
    random_bad_pct = 0;
    illegal_expected = 0;
    legal_landings = 0;
    hm_last_arid = 0;
    req_held = 0;
    wr_held = 0;
    cq_held = 0;
    ar_held = 0;
    slow_nsid = 0;
    slow_latency = 0;
    be_wr_rule = WRITE_ANY;
    reads_owing = 0;
    be_req_period = 0;
    be_req_open_on_error = 0;
    wr_stall_armed = 0;
    wr_stall_length = 0;
    wr_stall_from = 0;
    wr_stall_until = 0;
    failed_read_end = 0;
    watch_on = 0;
    watch_nsid = 0;
    last_transfer = 0;
    cid_next = 0;
    stray_next = 64'h0000_5000_0000_0000;

    // inputs
    core_rst_n = 0;
    ctrl_rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    sq_valid = 0;
    sq_data = '0;
    cq_ready = 0;
    hm_arready = 0;
    hm_rvalid = 0;
    hm_rdata = '0;
    hm_rresp = 0;
    hm_rlast = 0;
    hm_rid = 0;
    be_req_ready = 0;
    be_rd_valid = 0;
    be_rd_tag = 0;
    be_rd_data = '0;
    be_rd_last = 0;
    be_rd_status = 0;
    be_wr_ready = 0;
    be_cpl_valid = 0;
    be_cpl_tag = 0;
    be_cpl_status = 0;
    csr_awvalid = 0;
    csr_awaddr = 0;
    csr_wvalid = 0;
    csr_wdata = 0;
    csr_wstrb = 0;
    csr_bready = 0;
    csr_arvalid = 0;
    csr_araddr = 0;
    csr_rready = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "random";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng = new(64'(seed) ^ 64'h6A6F_636F_7465);
    // The ctrl_clk process draws from its own generator. It runs at the same
    // edges as the core_clk process, in an order that the simulator chooses,
    // so a shared generator would make the traffic depend on that order.
    csr_rng = new(64'(seed) ^ 64'h6373_725F_706F_7274);
    memory = new();
    model = new(memory);
    list_next = 64'h0000_0040_0000_0000 + 64'(rng.below(4096)) * 64;
    watchdog_cycles = 400000;
    quiet_ports();
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    if (model_self_test() != 0)
      bench_fail("reference model disagrees with the worked cases");

    // Both resets from the start state, at the minimum length
    core_fall = 0;
    ctrl_fall = 0;
    core_rise = RESET_CYCLES;
    ctrl_rise = RESET_CYCLES;
    repeat (2) @(negedge core_clk);
    checks_on = 1;
    tick(RESET_CYCLES - 2);
    core_reset_end();
    ctrl_reset_end();
    tick(8);

    case (test_name)
      "workload": watchdog_cycles = 80000;
      "latency": watchdog_cycles = 30000;
      "errors": watchdog_cycles = 250000;
      "limits": watchdog_cycles = 100000;
      "registers": watchdog_cycles = 30000;
      "inject": watchdog_cycles = 300000;
      "resets": watchdog_cycles = 600000;
      "reuse": watchdog_cycles = 50000;
      "write_hold": watchdog_cycles = 200000;
      "completion_hold": watchdog_cycles = 20000;
      default: watchdog_cycles = 500000;
    endcase
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "errors": run_errors();
      "limits": run_limits();
      "registers": run_registers();
      "inject": run_inject();
      "resets": run_resets();
      "reuse": run_reuse();
      "write_hold": run_write_hold();
      "completion_hold": run_completion_hold();
      "random": run_random();
      default: bench_fail({"unknown test ", test_name});
    endcase

    // Idle at the end: every resource back, counters agree
    drain(200000);
    tick(100);
    if (core_rst_n && ctrl_rst_n) begin
      expect_read(REG_STATUS, 32'h1);
      expect_read(REG_SEG_FREE, 64);
      expect_read(REG_TAG_FREE, 128);
      expect_read(REG_CPL_COUNT, model.completions);
      expect_read(REG_ERR_COUNT, model.error_completions);
    end
    if (model.segments_in_use != 0 || model.tags_in_use != 0)
      bench_fail($sformatf("%0d segments and %0d tags still held at the end", model.segments_in_use, model.tags_in_use));
    $display("run %s: %0d cycles, %0d commands, %0d completions since the last core reset", test_name, cycle,
             model.commands_accepted, model.completions);
    if (bench_failures + model.failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d bench and %0d model mismatches", bench_failures, model.failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
