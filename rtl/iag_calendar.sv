// Two-bank slot calendar that drives the grant and slot registers.
module iag_calendar #(
  parameter  int CAL_DEPTH   = 128,
  localparam int INDEX_WIDTH = $clog2(CAL_DEPTH)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_mode,

  // register side, inactive bank only
  input  logic [INDEX_WIDTH-1:0] entry_index,
  input  logic                   entry_write,
  input  logic [7:0]             entry_write_data,  // kind [7:6], channel [5:0]
  output logic [7:0]             entry_read_q,
  input  logic                   swap_request,
  output logic                   active_bank,
  output logic                   swap_pending,

  // slot outputs
  output logic                   grant_valid,
  output logic [5:0]             grant_chan,
  output logic [1:0]             slot_kind,
  output logic [5:0]             slot_chan
);

  localparam logic [1:0] KIND_GRANT = 2'd1;
  localparam logic [1:0] KIND_FLUSH = 2'd2;
  localparam int         ROWS       = (CAL_DEPTH + 7) / 8;

  logic [7:0]           write_bus_q;
  logic [7:0]           entries [2][CAL_DEPTH];
  logic [ROWS-1:0]      row_q;             // one-hot pointer, entry 8 * row + column
  logic [7:0]           column_q;
  logic                 row_clk;
  logic                 active_bank_q;     // bank of the entry fetched this cycle
  logic                 swap_pending_q;
  logic                 wrap;
  logic [ROWS-1:0]      row_next;
  logic [7:0]           column_next;
  logic                 active_bank_next;
  logic [ROWS-1:0]      index_row;
  logic [7:0]           index_column;
  logic [ROWS-1:0]      row_select_q [2];    // pointer in the active bank, register index in the other
  logic [7:0]           column_select_q [2];
  logic [CAL_DEPTH-1:0] index_hit;
  logic [CAL_DEPTH-1:0] select [2];
  logic [7:0]           bank_entry [2];
  logic [7:0]           fetched_q;         // entry that acts in the next cycle
  logic [1:0]           fetched_kind;
  logic                 grant_valid_q;
  logic [5:0]           grant_chan_q;
  logic [1:0]           slot_kind_q;
  logic [5:0]           slot_chan_q;

  // ENTRY STORAGE
  // Reset opens every entry's gate and zeroes the shared write bus, which empties
  // both banks without a reset multiplexer in each entry. The bus is registered
  // because it fans out to every entry, and the register side holds the write
  // data one cycle ahead of the write.
  always_ff @(posedge clk) begin
    write_bus_q <= reset ? 8'd0 : entry_write_data;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar index = 0; index < CAL_DEPTH; index++) begin : g_entry
      logic       selected;
      logic       entry_clk;
      logic [7:0] entry_q;

      assign selected = entry_write & (active_bank_q != 1'(bank)) & index_hit[index];

      iag_clock_gate u_gate (
        .clk         (clk),
        .enable      (selected | reset),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q <= write_bus_q;
      end

      assign entries[bank][index] = entry_q;
    end
  end

  // POINTER AND SWAP
  // The pointer runs one entry ahead of the entry that is read in the calendar's
  // sense, because the fetch register below adds a stage before the grant register.
  // It is kept one-hot as a row and a column, so that no decoder sits in front of
  // the read multiplexer.
  assign wrap = row_q[(CAL_DEPTH - 1) / 8] & column_q[(CAL_DEPTH - 1) % 8];

  always_comb begin
    if (reset) begin
      column_next      = 8'b0000_0010;
      active_bank_next = 1'b0;
    end else begin
      column_next      = wrap ? 8'b0000_0001 : {column_q[6:0], column_q[7]};
      active_bank_next = active_bank_q ^ (wrap & swap_pending_q);
    end
    if (reset || wrap) begin
      row_next = ROWS'(1);
    end else if (column_q[7]) begin
      row_next = {row_q[ROWS-2:0], row_q[ROWS-1]};
    end else begin
      row_next = row_q;
    end
  end

  always_ff @(posedge clk) begin
    column_q      <= column_next;
    active_bank_q <= active_bank_next;
    if (reset) begin
      swap_pending_q <= 1'b0;
    end else begin
      swap_pending_q <= wrap ? swap_request & ~swap_pending_q : swap_pending_q | swap_request;
    end
  end

  iag_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (column_q[7] | wrap | reset),
    .test_enable (test_mode),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_q <= row_next;
  end

  // READ SELECTS
  // Each bank's row and column selects are registered one cycle ahead from the
  // next pointer or the register index, so that the read multiplexers start at
  // flops and the bank choice stays out of them. The register read therefore
  // sees an index one cycle late, which the bridge allows for.
  always_comb begin
    for (int index = 0; index < CAL_DEPTH; index++) begin
      index_hit[index] = (entry_index == INDEX_WIDTH'(index));
    end
    for (int row = 0; row < ROWS; row++) begin
      index_row[row] = (entry_index[INDEX_WIDTH-1:3] == (INDEX_WIDTH-3)'(row));
    end
    for (int column = 0; column < 8; column++) begin
      index_column[column] = (entry_index[2:0] == 3'(column));
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      row_select_q[bank]    <= (active_bank_next == 1'(bank)) ? row_next : index_row;
      column_select_q[bank] <= (active_bank_next == 1'(bank)) ? column_next : index_column;
    end
  end

  // READ MULTIPLEXERS
  // Each bank has one AND-OR multiplexer.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_entry[bank] = '0;
      for (int index = 0; index < CAL_DEPTH; index++) begin
        select[bank][index] = row_select_q[bank][index / 8] & column_select_q[bank][index % 8];
        bank_entry[bank]    = bank_entry[bank] | (entries[bank][index] & {8{select[bank][index]}});
      end
    end
  end

  // The fetch register needs no reset because reset has emptied both banks by
  // the time it ends.
  always_ff @(posedge clk) begin
    fetched_q    <= active_bank_q ? bank_entry[1] : bank_entry[0];
    entry_read_q <= active_bank_q ? bank_entry[0] : bank_entry[1];
  end

  // GRANT AND SLOT REGISTERS
  assign fetched_kind = fetched_q[7:6];

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_valid_q <= 1'b0;
      grant_chan_q  <= '0;
      slot_kind_q   <= '0;
    end else begin
      grant_valid_q <= (fetched_kind == KIND_GRANT);
      grant_chan_q  <= (fetched_kind == KIND_GRANT) ? fetched_q[5:0] : '0;
      slot_kind_q   <= (fetched_kind == KIND_GRANT || fetched_kind == KIND_FLUSH) ? fetched_kind : '0;
    end
    slot_chan_q <= fetched_q[5:0];
  end

  assign active_bank  = active_bank_q;
  assign swap_pending = swap_pending_q;
  assign grant_valid  = grant_valid_q;
  assign grant_chan   = grant_chan_q;
  assign slot_kind    = slot_kind_q;
  assign slot_chan    = slot_chan_q;

endmodule
