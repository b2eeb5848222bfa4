// Completion merger. Backend completions and failed reads look up their
// tag's tag_cmd entry, which gives the slot and source range, and the tag
// returns to the pool when that read comes back. Each slot counts its
// outstanding requests, keeps its first error and the lowest range that was
// not copied in full, and completes once the walker has marked it done and
// nothing is outstanding. One complete slot per cycle, alternating with the
// immediate completions from intake, goes out on cq_, and the slot returns
// to intake once cq_ has taken its completion.
module nce_cpl_merge #(
  parameter int NUM_CMDS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                be_cpl_valid,
  output logic                be_cpl_ready,
  input  logic [6:0]          be_cpl_tag,
  input  logic [10:0]         be_cpl_status,
  input  logic                rerr_valid,
  output logic                rerr_ready,
  input  logic [6:0]          rerr_tag,
  input  logic [10:0]         rerr_status,
  output logic                mcmd_req,
  output logic [6:0]          mcmd_tag,
  input  logic                mcmd_gnt,
  input  logic                mcmd_rvalid,
  input  logic [63:0]         mcmd_rdata,
  output logic                tag_free_valid,
  output logic [6:0]          tag_free_tag,
  input  logic                issue_valid,
  input  logic [4:0]          issue_slot,
  input  logic                done_valid,
  input  logic [4:0]          done_slot,
  input  logic [10:0]         done_status,
  input  logic                done_partial,
  input  logic [7:0]          done_range,
  output logic [NUM_CMDS-1:0] slot_failed,
  input  logic                imm_valid,
  output logic                imm_ready,
  input  logic [15:0]         imm_cid,
  input  logic [10:0]         imm_status,
  output logic [4:0]          merge_slot,
  input  logic [15:0]         merge_cid,
  input  logic                merge_copy,
  output logic                cq_valid,
  input  logic                cq_ready,
  output logic [127:0]        cq_data,
  output logic                slot_release_valid,
  output logic [4:0]          slot_release_slot,
  output logic [31:0]         cpl_count,
  output logic [31:0]         error_count
);

  import nce_pkg::*;

  localparam int SLOT_BITS = $clog2(NUM_CMDS);

  // backend completion port
  logic        cpl_valid;
  logic        cpl_ready;
  logic [6:0]  cpl_tag;
  logic [10:0] cpl_status;

  nce_skid #(.WIDTH(18)) u_cpl_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (be_cpl_valid),
    .in_ready (be_cpl_ready),
    .in_data  ({be_cpl_status, be_cpl_tag}),
    .out_valid(cpl_valid),
    .out_ready(cpl_ready),
    .out_data ({cpl_status, cpl_tag})
  );

  // failed reads from ingest
  logic        failed_read_valid;
  logic        failed_read_ready;
  logic [6:0]  failed_read_tag;
  logic [10:0] failed_read_status;

  nce_skid #(.WIDTH(18)) u_rerr_queue (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (rerr_valid),
    .in_ready (rerr_ready),
    .in_data  ({rerr_status, rerr_tag}),
    .out_valid(failed_read_valid),
    .out_ready(failed_read_ready),
    .out_data ({failed_read_status, failed_read_tag})
  );

  // tag_cmd lookup request
  // The choice is locked while a request waits for its grant, because the
  // reader must hold its tag until then.
  logic        prefer_failed_read;
  logic        pick_failed_read;
  logic [6:0]  lookup_tag;
  logic [10:0] lookup_status;

  assign pick_failed_read = failed_read_valid & (prefer_failed_read | ~cpl_valid);
  assign mcmd_req = cpl_valid | failed_read_valid;
  assign mcmd_tag = pick_failed_read ? failed_read_tag : cpl_tag;
  assign cpl_ready = mcmd_gnt & ~pick_failed_read;
  assign failed_read_ready = mcmd_gnt & pick_failed_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_failed_read <= 1'b0;
    end else if (mcmd_req) begin
      prefer_failed_read <= pick_failed_read ^ mcmd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (mcmd_gnt) begin
      lookup_tag <= mcmd_tag;
      lookup_status <= pick_failed_read ? failed_read_status : cpl_status;
    end
  end

  // lookup result and tag release
  logic        event_valid;
  logic [4:0]  event_slot;
  logic [7:0]  event_range;
  logic [10:0] event_status;
  logic        event_error;

  assign tag_free_valid = mcmd_rvalid;
  assign tag_free_tag = lookup_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= mcmd_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (mcmd_rvalid) begin
      event_slot <= mcmd_rdata[4:0];
      event_range <= mcmd_rdata[36:29];
      event_status <= lookup_status;
    end
  end

  assign event_error = event_status != ST_SUCCESS;

  // walker events, registered
  logic        issue_q_valid;
  logic [4:0]  issue_q_slot;
  logic        done_q_valid;
  logic [4:0]  done_q_slot;
  logic [10:0] done_q_status;
  logic        done_q_partial;
  logic [7:0]  done_q_range;
  logic        done_error;
  logic        event_below_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q_valid <= 1'b0;
      done_q_valid <= 1'b0;
    end else begin
      issue_q_valid <= issue_valid;
      done_q_valid <= done_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_q_slot <= issue_slot;
    done_q_slot <= done_slot;
    done_q_status <= done_status;
    done_q_partial <= done_partial;
    done_q_range <= done_range;
  end

  assign done_error = done_q_status != ST_SUCCESS;
  assign event_below_done = event_range < done_q_range;

  // per-slot state
  logic                select_take;
  logic                select_valid;
  logic [NUM_CMDS-1:0] select_onehot;
  logic [4:0]          select_slot;
  logic [NUM_CMDS-1:0][7:0]  outstanding;
  logic [NUM_CMDS-1:0]       walked;
  logic [NUM_CMDS-1:0]       complete;
  logic [NUM_CMDS-1:0][10:0] error_status;
  logic [NUM_CMDS-1:0][7:0]  low_range;

  for (genvar s = 0; s < NUM_CMDS; s++) begin : g_slot
    logic event_hit;
    logic issue_hit;
    logic done_hit;
    logic take_hit;
    logic event_candidate;
    logic done_candidate;
    logic walked_next;
    logic zero_next;

    assign event_hit = event_valid & (event_slot == 5'(s));
    assign issue_hit = issue_q_valid & (issue_q_slot == 5'(s));
    assign done_hit = done_q_valid & (done_q_slot == 5'(s));
    assign take_hit = select_take & select_onehot[s];
    assign event_candidate = event_hit & event_error;
    assign done_candidate = done_hit & done_q_partial;

    // outstanding count, issue and completion in one cycle cancel
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[s] <= '0;
      end else if (issue_hit & ~event_hit) begin
        outstanding[s] <= outstanding[s] + 8'd1;
      end else if (event_hit & ~issue_hit) begin
        outstanding[s] <= outstanding[s] - 8'd1;
      end
    end

    // complete flag, formed from the next count to keep the select short
    always_comb begin
      if (issue_hit & ~event_hit) begin
        zero_next = 1'b0;
      end else if (event_hit & ~issue_hit) begin
        zero_next = outstanding[s] == 8'd1;
      end else begin
        zero_next = outstanding[s] == 8'd0;
      end
    end

    assign walked_next = (walked[s] | done_hit) & ~take_hit;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        walked[s] <= 1'b0;
        complete[s] <= 1'b0;
      end else begin
        walked[s] <= walked_next;
        complete[s] <= walked_next & zero_next;
      end
    end

    // first error in time
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_failed[s] <= 1'b0;
      end else if (take_hit) begin
        slot_failed[s] <= 1'b0;
      end else if (~slot_failed[s] & (event_candidate | (done_hit & done_error))) begin
        slot_failed[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (~slot_failed[s] & event_candidate) begin
        error_status[s] <= event_status;
      end else if (~slot_failed[s] & done_hit & done_error) begin
        error_status[s] <= done_q_status;
      end
    end

    // lowest range not copied in full
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_range[s] <= 8'hff;
      end else if (take_hit) begin
        low_range[s] <= 8'hff;
      end else if (event_candidate & (event_range < low_range[s]) & (~done_candidate | event_below_done)) begin
        low_range[s] <= event_range;
      end else if (done_candidate & (done_q_range < low_range[s])) begin
        low_range[s] <= done_q_range;
      end
    end
  end

  // completion select, round robin over complete slots
  // The held slot is kept one-hot as well, so that the select loop and the
  // per-slot release need no decoder on the binary slot number.
  logic                  select_load;
  logic [NUM_CMDS-1:0]   candidates;
  logic [NUM_CMDS-1:0]   after_last;
  logic [2*NUM_CMDS-1:0] rr_request;
  logic [2*NUM_CMDS-1:0] rr_first;
  logic [NUM_CMDS-1:0]   pick_onehot;
  logic [NUM_CMDS-1:0]   pick_after;
  logic [4:0]            pick_slot;

  assign select_load = ~select_valid | select_take;
  assign candidates = complete & ~select_onehot;
  assign rr_request = {candidates, candidates & after_last};

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < 2 * NUM_CMDS; i++) begin
      rr_first[i] = rr_request[i] & ~seen;
      seen = seen | rr_request[i];
    end
  end

  assign pick_onehot = rr_first[NUM_CMDS-1:0] | rr_first[2*NUM_CMDS-1:NUM_CMDS];

  always_comb begin
    logic seen;
    seen = 1'b0;
    pick_slot = '0;
    for (int i = 0; i < NUM_CMDS; i++) begin
      pick_after[i] = seen;
      seen = seen | pick_onehot[i];
      pick_slot = pick_slot | (pick_onehot[i] ? 5'(i) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_onehot <= '0;
      after_last <= '0;
    end else if (select_load) begin
      select_valid <= candidates != '0;
      select_onehot <= pick_onehot;
      if (candidates != '0) begin
        after_last <= pick_after;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_slot <= pick_slot;
    end
  end

  // completion entries
  logic        slot_failed_selected;
  logic [10:0] slot_status;
  logic [31:0] slot_dw0;
  logic [10:0] out_status;
  logic [15:0] out_cid;
  logic [31:0] out_dw0;
  logic        out_dnr;
  logic        pick_imm;
  logic        prefer_imm;
  logic        cq_in_valid;
  logic        cq_in_ready;
  logic [127:0] cq_in_data;
  logic        accept;

  assign merge_slot = select_slot;
  assign slot_failed_selected = slot_failed[select_slot[SLOT_BITS-1:0]];
  assign slot_status = slot_failed_selected ? error_status[select_slot[SLOT_BITS-1:0]] : ST_SUCCESS;
  assign slot_dw0 = (merge_copy & slot_failed_selected) ? {24'd0, low_range[select_slot[SLOT_BITS-1:0]]} : 32'd0;

  assign pick_imm = imm_valid & (prefer_imm | ~select_valid);
  assign out_status = pick_imm ? imm_status : slot_status;
  assign out_cid = pick_imm ? imm_cid : merge_cid;
  assign out_dw0 = pick_imm ? 32'd0 : slot_dw0;
  assign out_dnr = (out_status == ST_INVALID_OPCODE) | (out_status == ST_INVALID_FIELD) | (out_status == ST_LBA_OUT_OF_RANGE);

  assign cq_in_data = {out_dnr, 3'd0, out_status, 1'b0, out_cid, 32'd0, 32'd0, out_dw0};
  assign cq_in_valid = select_valid | imm_valid;
  assign accept = cq_in_valid & cq_in_ready;
  assign imm_ready = cq_in_ready & pick_imm;
  assign select_take = cq_in_ready & select_valid & ~pick_imm;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_imm <= 1'b0;
    end else if (accept) begin
      prefer_imm <= ~pick_imm;
    end
  end

  // Each entry carries its slot, so that the slot is released by the
  // transfer on cq_ and not by the entry into the skid.
  logic       cq_release;
  logic [4:0] cq_release_slot;

  nce_skid #(.WIDTH(134)) u_cq_skid (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (cq_in_valid),
    .in_ready (cq_in_ready),
    .in_data  ({~pick_imm, select_slot, cq_in_data}),
    .out_valid(cq_valid),
    .out_ready(cq_ready),
    .out_data ({cq_release, cq_release_slot, cq_data})
  );

  // Slot release, one cycle after the transfer so that cq_ready reaches
  // only a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_release_valid <= 1'b0;
    end else begin
      slot_release_valid <= cq_valid & cq_ready & cq_release;
    end
  end

  always_ff @(posedge clk) begin
    slot_release_slot <= cq_release_slot;
  end

  // Completion counters count transfers on the cq_ port, one cycle late,
  // so that cq_ready reaches only a flop.
  logic posted;
  logic posted_error;
  logic cpl_clk;
  logic error_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted <= 1'b0;
      posted_error <= 1'b0;
    end else begin
      posted <= cq_valid & cq_ready;
      posted_error <= cq_valid & cq_ready & (cq_data[123:113] != 11'd0);
    end
  end

  nce_clock_gate u_cpl_gate (
    .clk      (clk),
    .enable   (posted),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(cpl_clk)
  );

  nce_clock_gate u_error_gate (
    .clk      (clk),
    .enable   (posted_error),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(error_clk)
  );

  always_ff @(posedge cpl_clk) begin
    if (!rst_n) begin
      cpl_count <= '0;
    end else begin
      cpl_count <= cpl_count + 32'd1;
    end
  end

  always_ff @(posedge error_clk) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      error_count <= error_count + 32'd1;
    end
  end

endmodule
