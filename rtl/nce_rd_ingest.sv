// Backend read data into the staging buffer. The first beat of each READ
// waits in the port register while the tag's segment list is read from
// tag_seg, and beat b then goes to row b[2:0] of segment b/8. At the last
// beat a good READ is handed to the drain, and a failed one frees its
// segments and reports its status to the completion merger.
module nce_rd_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         be_rd_valid,
  output logic         be_rd_ready,
  input  logic [6:0]   be_rd_tag,
  input  logic [511:0] be_rd_data,
  input  logic         be_rd_last,
  input  logic [10:0]  be_rd_status,
  output logic         iseg_req,
  output logic [6:0]   iseg_tag,
  input  logic         iseg_gnt,
  input  logic         iseg_rvalid,
  input  logic [63:0]  iseg_rdata,
  output logic         sw_valid,
  input  logic         sw_ready,
  output logic         sw_bank,
  output logic [7:0]   sw_row,
  output logic [511:0] sw_data,
  output logic         rdy_valid,
  input  logic         rdy_ready,
  output logic [6:0]   rdy_tag,
  output logic         rerr_valid,
  input  logic         rerr_ready,
  output logic [6:0]   rerr_tag,
  output logic [10:0]  rerr_status,
  output logic [63:0]  seg_free
);

  localparam int PORT_W = 7 + 11 + 1 + 512;

  logic         beat_valid;
  logic         beat_ready;
  logic [6:0]   beat_tag;
  logic [10:0]  beat_status;
  logic         beat_last;
  logic         loaded;
  logic [5:0]   beat;
  logic [5:0]   segment;
  logic [5:0]   next_segment;
  logic [41:0]  later_segments;
  logic [63:0]  held;
  logic [63:0]  held_next;
  logic         held_load;
  logic         free_pulse;
  logic         result_busy;
  logic [6:0]   result_tag;

  // port register
  nce_skid #(.WIDTH(PORT_W)) u_port (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .in_valid (be_rd_valid),
    .in_ready (be_rd_ready),
    .in_data  ({be_rd_tag, be_rd_status, be_rd_last, be_rd_data}),
    .out_valid(beat_valid),
    .out_ready(beat_ready),
    .out_data ({beat_tag, beat_status, beat_last, sw_data})
  );

  // segment list read at the first beat
  assign iseg_req = beat_valid & ~loaded & ~iseg_rvalid;
  assign iseg_tag = beat_tag;

  // segment 0 goes straight to the write address, the rest wait here
  for (genvar s = 0; s < 2; s++) begin : g_segments
    localparam int LO = s * 32;
    localparam int HI = (s == 0) ? 31 : 41;

    logic           gated_clk;
    logic [HI-LO:0] value;

    nce_clock_gate u_gate (
      .clk      (clk),
      .enable   (iseg_rvalid),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= iseg_rdata[HI+6:LO+6];
    end

    assign later_segments[HI:LO] = value;
  end

  // beat write
  // The last beat waits while the previous result is still held, so that
  // the result registers never need more than one entry. The drain's queue
  // and the merger's failed-read skid always have room for a result, so this
  // wait never depends on be_wr_.
  assign result_busy = rdy_valid | rerr_valid;
  assign sw_valid = beat_valid & loaded & ~(beat_last & result_busy);
  assign beat_ready = sw_valid & sw_ready;
  assign sw_bank = segment[0];
  assign sw_row = {segment[5:1], beat[2:0]};
  assign next_segment = later_segments[6*beat[5:3] +: 6];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      beat <= '0;
    end else if (iseg_rvalid) begin
      loaded <= 1'b1;
    end else if (beat_ready) begin
      if (beat_last) begin
        loaded <= 1'b0;
        beat <= '0;
      end else begin
        beat <= beat + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (iseg_rvalid) begin
      segment <= iseg_rdata[5:0];
    end else if (beat_ready & (beat[2:0] == 3'd7)) begin
      segment <= next_segment;
    end
  end

  // segments written so far, freed if the READ fails
  assign held_load = beat_ready & (beat[2:0] == 3'd0);

  always_comb begin
    held_next = (beat == 6'd0) ? '0 : held;
    held_next[segment] = 1'b1;
  end

  for (genvar s = 0; s < 2; s++) begin : g_held
    logic        gated_clk;
    logic [31:0] value;

    nce_clock_gate u_gate (
      .clk      (clk),
      .enable   (held_load),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= held_next[32*s +: 32];
    end

    assign held[32*s +: 32] = value;
  end

  assign seg_free = free_pulse ? held : '0;

  // result of the READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdy_valid <= 1'b0;
      rerr_valid <= 1'b0;
      free_pulse <= 1'b0;
    end else begin
      free_pulse <= beat_ready & beat_last & (beat_status != '0);
      if (beat_ready & beat_last) begin
        rdy_valid <= beat_status == '0;
        rerr_valid <= beat_status != '0;
      end else begin
        if (rdy_ready) begin
          rdy_valid <= 1'b0;
        end
        if (rerr_ready) begin
          rerr_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready & beat_last) begin
      result_tag <= beat_tag;
      rerr_status <= beat_status;
    end
  end

  assign rdy_tag = result_tag;
  assign rerr_tag = result_tag;

endmodule
