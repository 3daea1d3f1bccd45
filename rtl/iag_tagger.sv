// Word register and the two descriptors of each word.
module iag_tagger (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [5:0]   write_chan,         // c3 slot
  input  logic         merge_issue,        // merge register
  input  logic [511:0] merge_word,
  input  logic         merge_tail,
  input  logic [6:0]   merge_below,
  input  logic [2:0]   merge_tail_byte,
  input  logic         merge_tail_err,
  input  logic         merge_head,
  input  logic         merge_head_sop,
  input  logic         merge_head_end,
  input  logic [7:0]   merge_head_lanes,
  input  logic [2:0]   merge_head_byte,
  input  logic         merge_head_err,
  output logic         word_valid,
  output logic [511:0] word_data,
  output logic [7:0]   word_d0_start,
  output logic [7:0]   word_d0_end,
  output logic [2:0]   word_d0_byte,
  output logic [5:0]   word_d0_chan,
  output logic         word_d0_err,
  output logic [7:0]   word_d1_start,
  output logic [7:0]   word_d1_end,
  output logic [2:0]   word_d1_byte,
  output logic [5:0]   word_d1_chan,
  output logic         word_d1_err
);

  logic [7:0]   tail_end;
  logic [7:0]   head_start;
  logic [7:0]   head_end;
  logic [2:0]   head_byte;
  logic         head_err;

  logic [7:0]   d0_start;
  logic [7:0]   d0_end;
  logic [2:0]   d0_byte;
  logic         d0_err;
  logic [7:0]   d1_start;
  logic [7:0]   d1_end;
  logic [2:0]   d1_byte;
  logic [5:0]   d1_chan;
  logic         d1_err;

  logic         word_valid_q;
  logic [511:0] word_data_q;
  logic [7:0]   d0_start_q;
  logic [7:0]   d0_end_q;
  logic [2:0]   d0_byte_q;
  logic [5:0]   d0_chan_q;
  logic         d0_err_q;
  logic [7:0]   d1_start_q;
  logic [7:0]   d1_end_q;
  logic [2:0]   d1_byte_q;
  logic [5:0]   d1_chan_q;
  logic         d1_err_q;
  logic         descriptor_clk;

  // LANE MASKS
  // top lane below the segment, lowest and top segment lanes
  assign tail_end = {1'b0, merge_below} & ~{2'b00, merge_below[6:1]};
  assign head_start = merge_head_sop ? (merge_head_lanes & ~{merge_head_lanes[6:0], 1'b0}) : 8'd0;
  assign head_end = merge_head_end ? (merge_head_lanes & ~{1'b0, merge_head_lanes[7:1]}) : 8'd0;
  assign head_byte = merge_head_end ? merge_head_byte : 3'd0;
  assign head_err = merge_head_end & merge_head_err;

  // DESCRIPTORS
  always_comb begin
    if (merge_tail) begin
      d0_start = 8'd0;
      d0_end = tail_end;
      d0_byte = merge_tail_byte;
      d0_err = merge_tail_err;
      d1_start = head_start;
      d1_end = head_end;
      d1_byte = head_byte;
      d1_chan = merge_head ? write_chan : 6'd0;
      d1_err = head_err;
    end else begin
      d0_start = head_start;
      d0_end = head_end;
      d0_byte = head_byte;
      d0_err = head_err;
      d1_start = 8'd0;
      d1_end = 8'd0;
      d1_byte = 3'd0;
      d1_chan = 6'd0;
      d1_err = 1'b0;
    end
  end

  // WORD REGISTER
  // The gate stays shut in reset, so that the word register keeps the last
  // issued word through a core reset.
  for (genvar group = 0; group < 8; group++) begin : g_word_slice
    logic        gated_clk;
    logic [63:0] slice_q;

    iag_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_issue & ~reset),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        slice_q[8*lane +: 8] <= merge_word[64*lane + 8*group +: 8];
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign word_data_q[64*lane + 8*group +: 8] = slice_q[8*lane +: 8];
    end
  end

  // DESCRIPTOR REGISTER
  // The gate also opens in reset, which clears the descriptors.
  iag_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (merge_issue | reset),
    .test_enable (test_mode),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    if (reset) begin
      d0_start_q <= 8'd0;
      d0_end_q <= 8'd0;
      d0_byte_q <= 3'd0;
      d0_chan_q <= 6'd0;
      d0_err_q <= 1'b0;
      d1_start_q <= 8'd0;
      d1_end_q <= 8'd0;
      d1_byte_q <= 3'd0;
      d1_chan_q <= 6'd0;
      d1_err_q <= 1'b0;
    end else begin
      d0_start_q <= d0_start;
      d0_end_q <= d0_end;
      d0_byte_q <= d0_byte;
      d0_chan_q <= write_chan;
      d0_err_q <= d0_err;
      d1_start_q <= d1_start;
      d1_end_q <= d1_end;
      d1_byte_q <= d1_byte;
      d1_chan_q <= d1_chan;
      d1_err_q <= d1_err;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid_q <= 1'b0;
    end else begin
      word_valid_q <= merge_issue;
    end
  end

  // OUTPUTS
  assign word_valid = word_valid_q;
  assign word_data = word_data_q;
  assign word_d0_start = d0_start_q;
  assign word_d0_end = d0_end_q;
  assign word_d0_byte = d0_byte_q;
  assign word_d0_chan = d0_chan_q;
  assign word_d0_err = d0_err_q;
  assign word_d1_start = d1_start_q;
  assign word_d1_end = d1_end_q;
  assign word_d1_byte = d1_byte_q;
  assign word_d1_chan = d1_chan_q;
  assign word_d1_err = d1_err_q;

endmodule
