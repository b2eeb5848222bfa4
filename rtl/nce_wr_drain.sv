// Write side of copy chunks. Tags whose read data is complete wait in a
// queue while the head tag's tag_seg and tag_cmd entries are read. One stage
// then builds the WRITE request (LBA = SDLBA + offset) while another reads
// the beats from the staging buffer against free places in the landing
// buffer and port register, and sends them out on be_wr_. A segment is freed
// once its eighth beat has landed.
module nce_wr_drain #(
  parameter int NUM_CMDS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rdy_valid,
  output logic         rdy_ready,
  input  logic [6:0]   rdy_tag,
  output logic         dseg_req,
  output logic [6:0]   dseg_tag,
  input  logic         dseg_gnt,
  input  logic         dseg_rvalid,
  input  logic [63:0]  dseg_rdata,
  output logic         dcmd_req,
  output logic [6:0]   dcmd_tag,
  input  logic         dcmd_gnt,
  input  logic         dcmd_rvalid,
  input  logic [63:0]  dcmd_rdata,
  output logic [4:0]   drain_slot,
  input  logic [31:0]  drain_nsid,
  input  logic [63:0]  drain_sdlba,
  output logic         dreq_valid,
  input  logic         dreq_ready,
  output logic [6:0]   dreq_tag,
  output logic [31:0]  dreq_nsid,
  output logic [63:0]  dreq_lba,
  output logic [2:0]   dreq_nlb,
  output logic         sr_valid,
  input  logic         sr_ready,
  output logic         sr_bank,
  output logic [7:0]   sr_row,
  input  logic         sr_rvalid,
  input  logic [511:0] sr_rdata,
  output logic         be_wr_valid,
  input  logic         be_wr_ready,
  output logic [6:0]   be_wr_tag,
  output logic [511:0] be_wr_data,
  output logic         be_wr_last,
  output logic [63:0]  seg_free
);

  // Every queued chunk but the head, and the result on offer, still holds all
  // of its staging segments, at least one of the 64. The head may have
  // streamed and freed all of its own, so 65 entries are never all in use
  // while the ingest offers a result, and read data never waits on be_wr_.
  localparam int QUEUE_DEPTH = 65;
  localparam int BEAT_W = 7 + 1 + 512;
  localparam int BEAT_SLICES = (BEAT_W + 31) / 32;
  localparam int LANDING = 3;
  localparam int PLACES = LANDING + 2;

  // ready queue, a ring with one-hot pointers to keep the head read shallow
  logic [6:0]             queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_write;
  logic [QUEUE_DEPTH-1:0] queue_read;
  logic [6:0]             queue_count;
  logic                   queue_push;
  logic                   queue_pop;
  logic [6:0]             head_tag;

  assign rdy_ready = queue_count != 7'(QUEUE_DEPTH);
  assign queue_push = rdy_valid & rdy_ready;

  always_comb begin
    head_tag = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head_tag = head_tag | (queue[e] & {7{queue_read[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= QUEUE_DEPTH'(1);
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= {queue_write[QUEUE_DEPTH-2:0], queue_write[QUEUE_DEPTH-1]};
      end
      queue_count <= queue_count + 7'(queue_push) - 7'(queue_pop);
    end
  end

  // The read pointer is gated because queue_pop comes late in the cycle,
  // after the staging bank grant.
  logic read_clk;

  nce_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (queue_pop),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      queue_read <= QUEUE_DEPTH'(1);
    end else begin
      queue_read <= {queue_read[QUEUE_DEPTH-2:0], queue_read[QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (queue_push & queue_write[e]) begin
        queue[e] <= rdy_tag;
      end
    end
  end

  // tag table reads for the head tag
  logic        head_valid;
  logic        seg_done;
  logic        cmd_done;
  logic        stream_sent;
  logic        request_sent;
  logic [47:0] head_segments;
  logic [2:0]  head_nlb;
  logic [23:0] head_offset;
  logic        stream_load;
  logic        request_load;

  assign head_valid = queue_count != '0;
  assign dseg_req = head_valid & ~seg_done & ~dseg_rvalid;
  assign dseg_tag = head_tag;
  assign dcmd_req = head_valid & ~cmd_done & ~dcmd_rvalid;
  assign dcmd_tag = head_tag;
  assign queue_pop = (stream_sent | stream_load) & (request_sent | request_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_done <= 1'b0;
      cmd_done <= 1'b0;
      stream_sent <= 1'b0;
      request_sent <= 1'b0;
    end else if (queue_pop) begin
      seg_done <= 1'b0;
      cmd_done <= 1'b0;
      stream_sent <= 1'b0;
      request_sent <= 1'b0;
    end else begin
      seg_done <= seg_done | dseg_rvalid;
      cmd_done <= cmd_done | dcmd_rvalid;
      stream_sent <= stream_sent | stream_load;
      request_sent <= request_sent | request_load;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_head_segments
    localparam int LO = s * 32;
    localparam int HI = (s == 0) ? 31 : 47;

    logic           gated_clk;
    logic [HI-LO:0] value;

    nce_clock_gate u_gate (
      .clk      (clk),
      .enable   (dseg_rvalid),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= dseg_rdata[HI:LO];
    end

    assign head_segments[HI:LO] = value;
  end

  always_ff @(posedge clk) begin
    if (dseg_rvalid) begin
      head_nlb <= dseg_rdata[50:48];
    end
    if (dcmd_rvalid) begin
      drain_slot <= dcmd_rdata[4:0];
      head_offset <= dcmd_rdata[28:5];
    end
  end

  // WRITE request
  // The command table answers drain_slot in the cycle after tag_cmd returns,
  // and its SDLBA is registered. The LBA add then takes two steps, the low
  // 24 bits with the offset and then the carry into the upper 40 bits, to
  // keep a 64-bit carry chain out of one cycle.
  logic        request_full;
  logic        low_done;
  logic        lba_valid;
  logic [6:0]  request_tag;
  logic [2:0]  request_nlb;
  logic [23:0] request_offset;
  logic [63:0] request_sdlba;
  logic        low_load;
  logic        high_load;
  logic        low_carry;
  logic [39:0] high_sum;
  logic        request_take;

  assign request_load = seg_done & cmd_done & ~request_sent & ~request_full;
  assign low_load = request_full & ~low_done;
  assign high_load = low_done & ~lba_valid;
  assign request_take = dreq_valid & dreq_ready;
  assign dreq_valid = lba_valid;
  assign dreq_tag = request_tag;
  assign dreq_nlb = request_nlb;
  assign high_sum = request_sdlba[63:24] + 40'(low_carry);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_full <= 1'b0;
      low_done <= 1'b0;
      lba_valid <= 1'b0;
    end else if (request_take) begin
      request_full <= 1'b0;
      low_done <= 1'b0;
      lba_valid <= 1'b0;
    end else begin
      request_full <= request_full | request_load;
      low_done <= low_done | low_load;
      lba_valid <= lba_valid | high_load;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_tag <= head_tag;
      request_nlb <= head_nlb;
      request_offset <= head_offset;
    end
    if (low_load) begin
      {low_carry, dreq_lba[23:0]} <= 25'(request_sdlba[23:0]) + 25'(request_offset);
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_sdlba
    logic        gated_clk;
    logic [31:0] value;

    nce_clock_gate u_gate (
      .clk      (clk),
      .enable   (request_load),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= drain_sdlba[32*s +: 32];
    end

    assign request_sdlba[32*s +: 32] = value;
  end

  for (genvar s = 0; s < 2; s++) begin : g_lba_high
    localparam int LO = 24 + 20 * s;

    logic        gated_clk;
    logic [19:0] value;

    nce_clock_gate u_gate (
      .clk      (clk),
      .enable   (high_load),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= high_sum[20*s +: 20];
    end

    assign dreq_lba[LO +: 20] = value;
  end

  logic nsid_clk;

  nce_clock_gate u_nsid_gate (
    .clk      (clk),
    .enable   (request_load),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .gated_clk(nsid_clk)
  );

  always_ff @(posedge nsid_clk) begin
    dreq_nsid <= drain_nsid;
  end

  // staging buffer reads
  logic        stream_active;
  logic [6:0]  stream_tag;
  logic [2:0]  stream_nlb;
  logic [41:0] stream_later;
  logic [5:0]  stream_segment;
  logic [5:0]  stream_beat;
  logic        stream_last;
  logic        read_take;
  logic [2:0]  places_used;
  logic        write_give;

  assign stream_last = stream_beat == {stream_nlb, 3'd7};
  assign sr_valid = stream_active & (places_used != 3'(PLACES));
  assign read_take = sr_valid & sr_ready;
  assign sr_bank = stream_segment[0];
  assign sr_row = {stream_segment[5:1], stream_beat[2:0]};

  // The next chunk loads in the cycle that the last read of this one is
  // granted, so that back-to-back chunks read with no gap.
  assign stream_load = seg_done & ~stream_sent & (~stream_active | (read_take & stream_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_beat <= '0;
    end else if (stream_load) begin
      stream_active <= 1'b1;
      stream_beat <= '0;
    end else if (read_take) begin
      stream_active <= ~stream_last;
      stream_beat <= stream_beat + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_load) begin
      stream_tag <= head_tag;
      stream_nlb <= head_nlb;
      stream_segment <= head_segments[5:0];
    end else if (read_take & (stream_beat[2:0] == 3'd7)) begin
      stream_segment <= stream_later[6*stream_beat[5:3] +: 6];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_stream_later
    localparam int LO = s * 32;
    localparam int HI = (s == 0) ? 31 : 41;

    logic           gated_clk;
    logic [HI-LO:0] value;

    nce_clock_gate u_gate (
      .clk      (clk),
      .enable   (stream_load),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= head_segments[HI+6:LO+6];
    end

    assign stream_later[HI:LO] = value;
  end

  // Places count reads in flight, landing entries and port register
  // entries. A read is issued only while one of them is free.
  assign write_give = be_wr_valid & be_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_used <= '0;
    end else begin
      places_used <= places_used + 3'(read_take) - 3'(write_give);
    end
  end

  // read data pipeline, aligned with sr_rvalid
  logic [6:0] read_tag [2];
  logic [1:0] read_last;
  logic [1:0] read_free;
  logic [5:0] read_segment [2];
  logic       free_valid;
  logic [5:0] free_segment;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_free <= '0;
      free_valid <= 1'b0;
    end else begin
      read_free <= {read_free[0], read_take & (stream_beat[2:0] == 3'd7)};
      free_valid <= read_free[1];
    end
  end

  always_ff @(posedge clk) begin
    read_tag[0] <= stream_tag;
    read_tag[1] <= read_tag[0];
    read_last <= {read_last[0], stream_last};
    read_segment[0] <= stream_segment;
    read_segment[1] <= read_segment[0];
    free_segment <= read_segment[1];
  end

  always_comb begin
    seg_free = '0;
    seg_free[free_segment] = free_valid;
  end

  // landing buffer, a ring with one-hot pointers
  logic [BEAT_W-1:0] landing [LANDING];
  logic [BEAT_W-1:0] landing_in;
  logic [LANDING-1:0] landing_full;
  logic [LANDING-1:0] landing_write;
  logic [LANDING-1:0] landing_read;
  logic              port_valid;
  logic              port_ready;
  logic [BEAT_W-1:0] port_data;
  logic              port_take;

  assign landing_in = {read_tag[1], read_last[1], sr_rdata};
  assign port_valid = |(landing_full & landing_read);
  assign port_take = port_valid & port_ready;

  always_comb begin
    port_data = '0;
    for (int e = 0; e < LANDING; e++) begin
      port_data = port_data | (landing[e] & {BEAT_W{landing_read[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing_full <= '0;
      landing_write <= LANDING'(1);
      landing_read <= LANDING'(1);
    end else begin
      landing_full <= (landing_full | (landing_write & {LANDING{sr_rvalid}}))
                    & ~(landing_read & {LANDING{port_take}});
      if (sr_rvalid) begin
        landing_write <= {landing_write[LANDING-2:0], landing_write[LANDING-1]};
      end
      if (port_take) begin
        landing_read <= {landing_read[LANDING-2:0], landing_read[LANDING-1]};
      end
    end
  end

  for (genvar e = 0; e < LANDING; e++) begin : g_landing
    logic load;

    assign load = sr_rvalid & landing_write[e];

    for (genvar s = 0; s < BEAT_SLICES; s++) begin : g_slice
      localparam int LO = s * 32;
      localparam int HI = (LO + 32 > BEAT_W) ? BEAT_W - 1 : LO + 31;

      logic           gated_clk;
      logic [HI-LO:0] value;

      nce_clock_gate u_gate (
        .clk      (clk),
        .enable   (load),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= landing_in[HI:LO];
      end

      assign landing[e][HI:LO] = value;
    end
  end

  // port register
  nce_skid #(.WIDTH(BEAT_W)) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (port_valid),
    .in_ready (port_ready),
    .in_data  (port_data),
    .out_valid(be_wr_valid),
    .out_ready(be_wr_ready),
    .out_data ({be_wr_tag, be_wr_last, be_wr_data})
  );

endmodule
