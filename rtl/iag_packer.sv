// Segment register, lane merge and merge register.
module iag_packer (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_mode,
  input  logic [3:0]   flush_idle,
  input  logic         seg_valid,          // c1, from the ports
  input  logic [5:0]   seg_chan,
  input  logic         seg_sop,
  input  logic         seg_eop,
  input  logic [6:0]   seg_bytes,
  input  logic         seg_err,
  input  logic [511:0] seg_data,
  input  logic         read_grant,         // c1 slot
  input  logic [5:0]   read_chan,
  input  logic         merge_active,       // c2 slot
  input  logic         merge_grant,
  input  logic         merge_flush,
  input  logic         forward1,
  input  logic         forward1_grant,     // copy of forward1 for the rotation select
  input  logic [447:0] read_lanes,         // read register
  input  logic [11:0]  read_context,
  input  logic [6:0]   read_keep,
  input  logic         read_open_empty,
  input  logic         read_idle_due,
  input  logic [63:0]  lost_flags,
  output logic         lost_set,           // c2 update of one lost flag
  output logic         lost_clear,
  output logic [5:0]   lost_chan,
  output logic [447:0] merge_lanes,        // merge register
  output logic [11:0]  merge_context,
  output logic [511:0] merge_word,
  output logic         merge_issue,
  output logic         merge_tail,         // the word starts with a closed packet
  output logic [6:0]   merge_below,        // lanes below the segment
  output logic [2:0]   merge_tail_byte,
  output logic         merge_tail_err,
  output logic         merge_head,         // the segment is in the word
  output logic         merge_head_sop,
  output logic         merge_head_end,     // the segment's packet ends in the word
  output logic [7:0]   merge_head_lanes,
  output logic [2:0]   merge_head_byte,
  output logic         merge_head_err,
  output logic         event_segment,
  output logic         event_word,
  output logic         event_drop_slot,
  output logic         event_drop_nopkt,
  output logic         event_abort
);

  // 3-bit fill plus lane count, modulo 8
  function automatic logic [2:0] fill_sum(input logic [2:0] fill, input logic [2:0] count);
    logic carry1;
    logic carry2;
    carry1 = fill[0] & count[0];
    carry2 = (fill[1] & count[1]) | ((fill[1] ^ count[1]) & carry1);
    return {fill[2] ^ count[2] ^ carry2, fill[1] ^ count[1] ^ carry1, fill[0] ^ count[0]};
  endfunction

  // segment register
  logic         seg_match;
  logic         hit_q;
  logic         sop_hit_q;
  logic         drop_slot_q;
  logic         sop_q;
  logic         eop_q;
  logic         err_q;
  logic [6:0]   bytes_q;
  logic [5:0]   chan_q;
  logic [511:0] segment_q;

  // segment decode
  logic         count_good;
  logic [7:0]   seg_used;
  logic [2:0]   seg_count;
  logic [2:0]   seg_end_byte;
  logic         seg_bad;
  logic         lost_now;

  // channel state at the merge
  logic [447:0] lanes;
  logic [11:0]  state;
  logic [6:0]   keep;
  logic         open_empty;
  logic         idle_due;
  logic [2:0]   fill;
  logic         open;
  logic         err;
  logic [2:0]   tail_byte;
  logic [3:0]   idle;

  // rotation
  logic         shift_low_merge;
  logic         shift_low_read;
  logic [2:0]   shift;
  logic [511:0] rotated;                 // built per byte group in the merge slices
  logic [7:0]   used4;
  logic [7:0]   used2;
  logic [7:0]   used_rot;

  // slot decision
  logic         accept;
  logic         drop_nopkt;
  logic         abort;
  logic         pad_lane;
  logic [6:0]   below;
  logic         full;
  logic         wrap;
  logic [7:0]   head_lanes;
  logic         issue_segment;
  logic         issue_flush;
  logic         issue_idle;
  logic         tail_issue;
  logic         issue;
  logic         tail;
  logic         head_err;

  // merge results
  logic [6:0]   residue_keep;
  logic [511:0] word;
  logic [447:0] new_lanes;
  logic [6:0]   new_keep;
  logic [2:0]   new_fill;
  logic         new_open;
  logic         new_err;
  logic [2:0]   new_byte;
  logic [3:0]   idle_next;
  logic [3:0]   new_idle;
  logic         new_open_empty;
  logic         new_idle_due;
  logic [11:0]  new_context;

  // merge register
  logic [511:0] merge_word_q;
  logic [447:0] merge_lanes_q;
  logic [11:0]  merge_context_q;
  logic [6:0]   merge_keep_q;
  logic         merge_open_empty_q;
  logic         merge_idle_due_q;
  logic [6:0]   merge_below_q;
  logic         merge_tail_q;
  logic [2:0]   merge_tail_byte_q;
  logic         merge_tail_err_q;
  logic         merge_head_q;
  logic         merge_head_sop_q;
  logic         merge_head_end_q;
  logic [7:0]   merge_head_lanes_q;
  logic [2:0]   merge_head_byte_q;
  logic         merge_head_err_q;
  logic         merge_state_clk;
  logic         merge_issue_q;
  logic         event_segment_q;
  logic         event_word_q;
  logic         event_drop_slot_q;
  logic         event_drop_nopkt_q;
  logic         event_abort_q;

  // SEGMENT REGISTER
  assign seg_match = read_grant & (seg_chan == read_chan);

  always_ff @(posedge clk) begin
    if (reset) begin
      hit_q <= 1'b0;
      sop_hit_q <= 1'b0;
      drop_slot_q <= 1'b0;
    end else begin
      hit_q <= seg_valid & seg_match;
      sop_hit_q <= seg_valid & seg_match & seg_sop;
      drop_slot_q <= seg_valid & ~seg_match;
    end
  end

  always_ff @(posedge clk) begin
    sop_q <= seg_sop;
    eop_q <= seg_eop;
    err_q <= seg_err;
    bytes_q <= seg_bytes;
    chan_q <= seg_chan;
  end

  for (genvar group = 0; group < 8; group++) begin : g_segment_slice
    logic       gated_clk;
    logic [63:0] slice_q;

    iag_clock_gate u_gate (
      .clk         (clk),
      .enable      (seg_valid),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        slice_q[8*lane +: 8] <= seg_data[64*lane + 8*group +: 8];
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign segment_q[64*lane + 8*group +: 8] = slice_q[8*lane +: 8];
    end
  end

  // SEGMENT DECODE
  assign count_good = (bytes_q != 7'd0) & (bytes_q <= 7'd64);

  // lanes that carry data, from lane 0 up
  for (genvar lane = 0; lane < 8; lane++) begin : g_used
    assign seg_used[lane] = ~eop_q | ~count_good | (bytes_q > 7'(8 * lane));
  end

  // lane count modulo 8, from the lane mask
  assign seg_count[2] = seg_used[3] & ~seg_used[7];
  assign seg_count[1] = (seg_used[1] & ~seg_used[3]) | (seg_used[5] & ~seg_used[7]);
  assign seg_count[0] = (seg_used[0] & ~seg_used[1]) | (seg_used[2] & ~seg_used[3]) | (seg_used[4] & ~seg_used[5]) | (seg_used[6] & ~seg_used[7]);

  assign seg_end_byte = (eop_q & count_good) ? (bytes_q[2:0] - 3'd1) : 3'd7;
  assign seg_bad = eop_q ? ~count_good : (bytes_q != 7'd64);
  assign lost_now = lost_flags[chan_q];

  // CHANNEL STATE
  // The slot one ahead of the same channel is still in the merge register.
  assign lanes = forward1 ? merge_lanes_q : read_lanes;
  assign state = forward1 ? merge_context_q : read_context;
  assign keep = forward1 ? merge_keep_q : read_keep;
  assign open_empty = forward1 ? merge_open_empty_q : read_open_empty;
  assign idle_due = forward1 ? merge_idle_due_q : read_idle_due;

  assign fill = state[2:0];
  assign open = state[3];
  assign err = state[4];
  assign tail_byte = state[7:5];
  assign idle = state[11:8];

  // ROTATION
  // The rotation selects come straight from the two registers, chosen by a
  // copy of forward1 that has no other load. It differs from forward1 only in
  // flush slots, which take nothing from the rotator. An SOP on an open packet
  // at fill 0 inserts a padding lane, which moves the segment up by one lane.
  // This shared select serves the lane masks only. The data is rotated in the
  // merge slices.
  assign shift_low_merge = merge_context_q[0] | (merge_open_empty_q & sop_hit_q);
  assign shift_low_read = read_context[0] | (read_open_empty & sop_hit_q);
  assign shift[2:1] = forward1_grant ? merge_context_q[2:1] : read_context[2:1];
  assign shift[0] = forward1_grant ? shift_low_merge : shift_low_read;

  assign used4 = shift[2] ? {seg_used[3:0], seg_used[7:4]} : seg_used;
  assign used2 = shift[1] ? {used4[5:0], used4[7:6]} : used4;
  assign used_rot = shift[0] ? {used2[6:0], used2[7]} : used2;

  // SLOT DECISION
  assign accept = hit_q & (sop_q | open);
  assign drop_nopkt = hit_q & ~sop_q & ~open;
  assign abort = open & (sop_hit_q | merge_flush);
  assign pad_lane = open_empty & (sop_hit_q | merge_flush);
  assign below = {keep[6:1], keep[0] | pad_lane};

  // word reaches lane 7, and segment lanes wrap into the residue
  assign full = used_rot[7];
  assign wrap = used_rot[0] & below[0];

  for (genvar lane = 0; lane < 7; lane++) begin : g_head_lane
    assign head_lanes[lane] = accept & ~below[lane] & used_rot[lane];
  end
  assign head_lanes[7] = accept & used_rot[7];

  assign issue_segment = accept & (full | (sop_q & eop_q));
  assign issue_flush = merge_flush & (open | keep[0]);
  assign issue_idle = merge_grant & ~hit_q & ~open & keep[0] & idle_due;
  assign tail_issue = issue_flush | issue_idle;
  assign issue = issue_segment | tail_issue;

  // the word starts with a closed tail or a packet closed in error
  assign tail = tail_issue | (sop_hit_q & (open | keep[0]));

  assign head_err = (~sop_q & err) | err_q | seg_bad | (eop_q & ~sop_q & lost_now);

  // WORD AND RESIDUE
  // A residue lane below the fill takes the segment only where a segment lane
  // wraps into it. Lanes left over after a short word are never read again.
  for (genvar lane = 0; lane < 7; lane++) begin : g_residue_keep
    assign residue_keep[lane] = keep[lane] & ~(accept & below[lane] & used_rot[lane]);
  end

  for (genvar lane = 0; lane < 7; lane++) begin : g_merge_lane
    assign word[64*lane +: 64] = ({64{keep[lane]}} & lanes[64*lane +: 64]) | ({64{head_lanes[lane]}} & rotated[64*lane +: 64]);
    assign new_lanes[64*lane +: 64] = residue_keep[lane] ? lanes[64*lane +: 64] : rotated[64*lane +: 64];
  end
  assign word[511:448] = {64{head_lanes[7]}} & rotated[511:448];

  // NEW CONTEXT
  always_comb begin
    if (tail_issue) begin
      new_keep = 7'd0;
    end else if (accept && (full || sop_q)) begin
      new_keep = used_rot[6:0] & below;
    end else if (accept) begin
      new_keep = used_rot[6:0] | below;
    end else begin
      new_keep = keep;
    end
  end

  always_comb begin
    if (tail_issue) begin
      new_fill = 3'd0;
    end else if (accept && sop_q && !wrap) begin
      new_fill = 3'd0;
    end else if (accept) begin
      new_fill = fill_sum(shift, seg_count);
    end else begin
      new_fill = fill;
    end
  end

  always_comb begin
    if (tail_issue) begin
      new_open = 1'b0;
      new_open_empty = 1'b0;
    end else if (accept) begin
      new_open = ~eop_q;
      new_open_empty = ~eop_q & ~below[0];
    end else begin
      new_open = open;
      new_open_empty = open_empty;
    end
  end

  assign new_err = accept ? head_err : err;
  assign new_byte = (accept & eop_q) ? seg_end_byte : tail_byte;

  // idle count, saturating at 15
  assign idle_next = (idle == 4'd15) ? idle : idle + 4'd1;

  always_comb begin
    if (hit_q) begin
      new_idle = 4'd0;
    end else if (merge_grant) begin
      new_idle = idle_next;
    end else begin
      new_idle = idle;
    end
  end

  assign new_idle_due = (flush_idle != 4'd0) & ({1'b0, new_idle} + 5'd1 >= {1'b0, flush_idle});
  assign new_context = {new_idle, new_byte, new_err, new_open, new_fill};

  // MERGE REGISTER
  // Each byte group is rotated on its own, with its own copy of the fill and
  // open-empty bits as the select, because one set of select flops driving all
  // 512 rotator bits sets the worst setup path. The copies are marked keep so
  // that synthesis does not merge them back into merge_context_q.
  for (genvar group = 0; group < 8; group++) begin : g_merge_slice
    logic        gated_clk;
    logic [63:0] word_slice_q;
    logic [55:0] lane_slice_q;
    logic [2:0]  fill_q;        // copy of merge_context_q[2:0]
    logic        open_empty_q;  // copy of merge_open_empty_q
    logic        shift_low;
    logic [2:0]  shift_group;
    logic [63:0] segment_group;
    logic [63:0] rotate4;
    logic [63:0] rotate2;
    logic [63:0] rotated_group;

    iag_clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_active),
      .test_enable (test_mode),
      .gated_clk   (gated_clk)
    );

    // rotation select copies
    (* keep *)
    always_ff @(posedge gated_clk) begin
      fill_q <= new_context[2:0];
      open_empty_q <= new_open_empty;
    end

    assign shift_low = fill_q[0] | (open_empty_q & sop_hit_q);
    assign shift_group[2:1] = forward1_grant ? fill_q[2:1] : read_context[2:1];
    assign shift_group[0] = forward1_grant ? shift_low : shift_low_read;

    // byte group rotation
    for (genvar lane = 0; lane < 8; lane++) begin : g_segment_lane
      assign segment_group[8*lane +: 8] = segment_q[64*lane + 8*group +: 8];
    end

    assign rotate4 = shift_group[2] ? {segment_group[31:0], segment_group[63:32]} : segment_group;
    assign rotate2 = shift_group[1] ? {rotate4[47:0], rotate4[63:48]} : rotate4;
    assign rotated_group = shift_group[0] ? {rotate2[55:0], rotate2[63:56]} : rotate2;

    for (genvar lane = 0; lane < 8; lane++) begin : g_rotated_lane
      assign rotated[64*lane + 8*group +: 8] = rotated_group[8*lane +: 8];
    end

    // word and residue
    always_ff @(posedge gated_clk) begin
      for (int lane = 0; lane < 8; lane++) begin
        word_slice_q[8*lane +: 8] <= word[64*lane + 8*group +: 8];
      end
      for (int lane = 0; lane < 7; lane++) begin
        lane_slice_q[8*lane +: 8] <= new_lanes[64*lane + 8*group +: 8];
      end
    end

    for (genvar lane = 0; lane < 8; lane++) begin : g_word_lane
      assign merge_word_q[64*lane + 8*group +: 8] = word_slice_q[8*lane +: 8];
    end
    for (genvar lane = 0; lane < 7; lane++) begin : g_residue_lane
      assign merge_lanes_q[64*lane + 8*group +: 8] = lane_slice_q[8*lane +: 8];
    end
  end

  iag_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (merge_active),
    .test_enable (test_mode),
    .gated_clk   (merge_state_clk)
  );

  always_ff @(posedge merge_state_clk) begin
    merge_context_q <= new_context;
    merge_keep_q <= new_keep;
    merge_open_empty_q <= new_open_empty;
    merge_idle_due_q <= new_idle_due;
    merge_below_q <= below;
    merge_tail_q <= tail;
    merge_tail_byte_q <= open ? 3'd7 : tail_byte;
    merge_tail_err_q <= open | err;
    merge_head_q <= accept;
    merge_head_sop_q <= sop_q;
    merge_head_end_q <= accept & eop_q & ~wrap;
    merge_head_lanes_q <= head_lanes;
    merge_head_byte_q <= seg_end_byte;
    merge_head_err_q <= head_err;
  end

  // issue flag and counter events, every cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_issue_q <= 1'b0;
      event_segment_q <= 1'b0;
      event_word_q <= 1'b0;
      event_drop_slot_q <= 1'b0;
      event_drop_nopkt_q <= 1'b0;
      event_abort_q <= 1'b0;
    end else begin
      merge_issue_q <= issue;
      event_segment_q <= accept;
      event_word_q <= issue;
      event_drop_slot_q <= drop_slot_q;
      event_drop_nopkt_q <= drop_nopkt;
      event_abort_q <= abort;
    end
  end

  // OUTPUTS
  assign lost_set = drop_slot_q;
  assign lost_clear = sop_hit_q;
  assign lost_chan = chan_q;

  assign merge_lanes = merge_lanes_q;
  assign merge_context = merge_context_q;
  assign merge_word = merge_word_q;
  assign merge_issue = merge_issue_q;
  assign merge_tail = merge_tail_q;
  assign merge_below = merge_below_q;
  assign merge_tail_byte = merge_tail_byte_q;
  assign merge_tail_err = merge_tail_err_q;
  assign merge_head = merge_head_q;
  assign merge_head_sop = merge_head_sop_q;
  assign merge_head_end = merge_head_end_q;
  assign merge_head_lanes = merge_head_lanes_q;
  assign merge_head_byte = merge_head_byte_q;
  assign merge_head_err = merge_head_err_q;

  assign event_segment = event_segment_q;
  assign event_word = event_word_q;
  assign event_drop_slot = event_drop_slot_q;
  assign event_drop_nopkt = event_drop_nopkt_q;
  assign event_abort = event_abort_q;

endmodule
