// ============================================================================
// tsu_write_combiner.sv : line assembly, line buffer and fabric port
// ============================================================================
module tsu_write_combiner (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,
  input  logic                 credit_enable,
  input  logic [1:0]           phase,

  // Slice sectors
  input  logic [3:0]           sec_valid,
  input  logic [3:0][287:0]    sec_data,
  output logic [3:0]           sec_pause,
  output logic                 backlog,

  // Tile bookkeeping from the descriptor queue
  input  logic [3:0]           book_push,
  input  logic [40:0]          book_line,
  input  logic [15:0]          book_pitch,
  input  logic [7:0]           book_tag,
  output logic [3:0]           book_ready,

  // Fabric port
  output logic                 fab_valid,
  output logic [40:0]          fab_addr,
  output logic [1151:0]        fab_data,
  input  logic                 fab_credit,

  // Last line of a tile sent
  output logic                 sent_last,
  output logic [1:0]           sent_slice,
  output logic [7:0]           sent_tag,

  // Status
  output logic [6:0]           lines_held,
  output logic [7:0]           credits_held
);

  localparam int LINES           = 64;
  localparam int BANKS           = 18;
  localparam int BACKLOG_LINES   = 8;
  localparam int LINES_IN_FLIGHT = 24;
  localparam int GROUPS          = BANKS / 2;

  // ==========================================================================
  // Unit clock gates
  // ==========================================================================
  // Each gate enable is a register of its own, set one cycle ahead of the
  // cycles that it must open, so the gates near the clock root see no logic.
  logic combiner_clk;
  logic combiner_enable;
  logic read_clk;
  logic read_enable;
  logic write_valid;
  logic read_issue;
  logic read_valid;

  tsu_clock_gate u_combiner_gate (
    .clk         (clk),
    .enable      (combiner_enable),
    .test_enable (scan_en),
    .gated_clk   (combiner_clk)
  );

  tsu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  // Each 72-bit word of the fabric output register has its own reset copy,
  // and copy 16 serves the address. Every bank group, every line assembly
  // and the credit input register also take a copy of their own, so that no
  // reset net spans the north band.
  logic              unit_reset;
  logic [16:0]       port_reset;
  logic [GROUPS-1:0] group_reset;
  logic [3:0]        assembly_reset;
  logic              credit_reset;

  always_ff @(posedge clk) begin
    unit_reset     <= core_reset;
    port_reset     <= {17{core_reset}};
    group_reset    <= {GROUPS{core_reset}};
    assembly_reset <= {4{core_reset}};
    credit_reset   <= core_reset;
  end

  // ==========================================================================
  // Slot select
  // ==========================================================================
  // slot_q[w][s] is high in the cycles with t mod 4 = s. Word w of the line
  // write multiplexer has its own copy, and copy 16 serves the line's
  // address and tag.
  logic [16:0][3:0] slot_q;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 17; w++) begin
      for (int s = 0; s < 4; s++) begin
        slot_q[w][s] <= (phase + 2'd1) == 2'(s);
      end
    end
  end

  // ==========================================================================
  // Line assembly
  // ==========================================================================
  logic [3:0]          line_ready;
  logic [3:0][1151:0]  line_data;
  logic [3:0][40:0]    line_address;
  logic [3:0][7:0]     line_tag;
  logic [3:0]          line_last;
  logic [3:0]          expecting;

  for (genvar s = 0; s < 4; s++) begin : g_assembly
    tsu_line_assembly #(
      .GROUPS (GROUPS)
    ) u_assembly (
      .clk          (clk),
      .combiner_clk (combiner_clk),
      .core_reset   (assembly_reset[s]),
      .hold_reset   (group_reset),
      .sec_valid    (sec_valid[s]),
      .sec_data     (sec_data[s]),
      .book_push    (book_push[s]),
      .book_line    (book_line),
      .book_pitch   (book_pitch),
      .book_tag     (book_tag),
      .book_ready   (book_ready[s]),
      .slot         (slot_q[16][s]),
      .line_ready   (line_ready[s]),
      .line_data    (line_data[s]),
      .line_address (line_address[s]),
      .line_tag     (line_tag[s]),
      .line_last    (line_last[s]),
      .expecting    (expecting[s])
    );
  end

  // ==========================================================================
  // Line write register
  // ==========================================================================
  logic [3:0]    take_line;
  logic [1151:0] write_data_next;
  logic [51:0]   write_meta_next;

  assign take_line = line_ready & slot_q[16];

  always_comb begin
    write_data_next = '0;
    write_meta_next = '0;
    for (int s = 0; s < 4; s++) begin
      for (int w = 0; w < 16; w++) begin
        write_data_next[72*w +: 72] = write_data_next[72*w +: 72] | ({72{slot_q[w][s]}} & line_data[s][72*w +: 72]);
      end
      write_meta_next = write_meta_next | ({52{slot_q[16][s]}} & {2'(s), line_last[s], line_tag[s], line_address[s]});
    end
  end

  logic [1151:0] write_data;
  logic [51:0]   write_meta;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |take_line;
    end
  end

  always_ff @(posedge combiner_clk) begin
    write_meta <= write_meta_next;
  end

  // The data part has a clock gate and an enable register for each bank
  // group, with the enable of the combiner gate, so that no gate enable
  // crosses the band.
  logic [GROUPS-1:0] line_enable_group;

  always_ff @(posedge clk) begin
    line_enable_group <= {GROUPS{core_reset | (|expecting) | (|take_line)}};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        line_clk;
    logic [63:0] write_data_low;
    logic [63:0] write_data_high;

    tsu_clock_gate u_line_gate (
      .clk         (clk),
      .enable      (line_enable_group[g]),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      write_data_low  <= write_data_next[64*g +: 64];
      write_data_high <= write_data_next[64*(g+GROUPS) +: 64];
    end

    assign write_data[64*g +: 64]          = write_data_low;
    assign write_data[64*(g+GROUPS) +: 64] = write_data_high;
  end

  // ==========================================================================
  // Line buffer and line FIFO
  // ==========================================================================
  // The line FIFO uses one-hot pointers beside the binary ones of the banks,
  // so that its 64 write enables and its read multiplexer need no decoder.
  logic [LINES-1:0]        write_select;
  logic [LINES-1:0]        read_select;
  logic [LINES-1:0][51:0]  meta_entry;
  logic [1151:0]           read_data;
  logic [GROUPS-1:0]       write_valid_group;
  logic [GROUPS-1:0][5:0]  write_pointer_group;
  logic [GROUPS-1:0]       read_issue_group;
  logic [GROUPS-1:0][5:0]  read_pointer_group;

  always_ff @(posedge combiner_clk) begin
    for (int i = 0; i < LINES; i++) begin
      if (write_valid & write_select[i]) begin
        meta_entry[i] <= write_meta;
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    tsu_regfile_64x64 u_bank (
      .clk           (clk),
      .write_enable  (write_valid_group[b % GROUPS]),
      .write_address (write_pointer_group[b % GROUPS]),
      .write_data    (write_data[64*b +: 64]),
      .write_mask    ({64{1'b1}}),
      .read_enable   (read_issue_group[b % GROUPS]),
      .read_address  (read_pointer_group[b % GROUPS]),
      .read_data     (read_data[64*b +: 64])
    );
  end

  // ==========================================================================
  // Line and credit counts
  // ==========================================================================
  logic [6:0] line_count;
  logic       lines_nonzero;
  logic [7:0] credit_count;
  logic       credits_nonzero;
  logic       credit_in;
  logic       credit_add;
  logic [6:0] line_count_next;
  logic [7:0] credit_count_next;

  always_ff @(posedge clk) begin
    if (credit_reset) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= fab_credit;
    end
  end

  assign credit_add        = credit_in & credit_enable;
  assign read_issue        = lines_nonzero & credits_nonzero;
  assign line_count_next   = line_count + 7'(write_valid) - 7'(read_issue);
  assign credit_count_next = credit_count + 8'(credit_add) - 8'(read_issue);

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      write_select    <= LINES'(1);
      read_select     <= LINES'(1);
      line_count      <= '0;
      lines_nonzero   <= 1'b0;
      credit_count    <= '0;
      credits_nonzero <= 1'b0;
    end else begin
      if (write_valid) begin
        write_select <= {write_select[LINES-2:0], write_select[LINES-1]};
      end
      if (read_issue) begin
        read_select <= {read_select[LINES-2:0], read_select[LINES-1]};
      end
      line_count      <= line_count_next;
      lines_nonzero   <= line_count_next != 7'd0;
      credit_count    <= credit_count_next;
      credits_nonzero <= credit_count_next != 8'd0;
    end
  end

  assign lines_held   = line_count;
  assign credits_held = credit_count;

  // ==========================================================================
  // Bank group copies
  // ==========================================================================
  // Banks g and g+9, which stand back to back in one pair, take their
  // enables and addresses from copies of their own, loaded in the same
  // cycles as write_valid, lines_nonzero and credits_nonzero, so that each
  // copy can be placed beside its banks and no address or enable net spans
  // the band. The copies must stay equal to the originals and to each other.
  logic [GROUPS-1:0] lines_nonzero_group;
  logic [GROUPS-1:0] credits_nonzero_group;

  assign read_issue_group = lines_nonzero_group & credits_nonzero_group;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_reset[g]) begin
        write_valid_group[g]     <= 1'b0;
        write_pointer_group[g]   <= '0;
        read_pointer_group[g]    <= '0;
        lines_nonzero_group[g]   <= 1'b0;
        credits_nonzero_group[g] <= 1'b0;
      end else begin
        write_valid_group[g] <= |take_line;
        if (write_valid_group[g]) begin
          write_pointer_group[g] <= write_pointer_group[g] + 6'd1;
        end
        if (read_issue_group[g]) begin
          read_pointer_group[g] <= read_pointer_group[g] + 6'd1;
        end
        lines_nonzero_group[g]   <= line_count_next != 7'd0;
        credits_nonzero_group[g] <= credit_count_next != 8'd0;
      end
    end
  end

  // ==========================================================================
  // Pause and backlog
  // ==========================================================================
  // The slices pause when the free lines fall below what they may still
  // deliver. While more than 8 lines wait, the descriptor queue offers no
  // tile, so that a backlog drains before further tiles are read.
  logic [3:0] pause_q;
  logic       backlog_q;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      pause_q   <= '0;
      backlog_q <= 1'b0;
    end else begin
      pause_q   <= {4{(7'(LINES) - line_count) < 7'(LINES_IN_FLIGHT)}};
      backlog_q <= line_count > 7'(BACKLOG_LINES);
    end
  end

  assign sec_pause = pause_q;
  assign backlog   = backlog_q;

  // ==========================================================================
  // Gate enable registers
  // ==========================================================================
  logic combiner_enable_q;
  logic read_enable_q;

  always_ff @(posedge clk) begin
    combiner_enable_q <= core_reset | (|expecting) | (|take_line);
    read_enable_q     <= core_reset | read_valid;
  end

  assign combiner_enable = combiner_enable_q;
  assign read_enable     = read_enable_q;

  // ==========================================================================
  // Line read
  // ==========================================================================
  logic [51:0] read_meta;
  logic [51:0] read_meta_next;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
  end

  always_comb begin
    read_meta_next = '0;
    for (int i = 0; i < LINES; i++) begin
      read_meta_next = read_meta_next | ({52{read_select[i]}} & meta_entry[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_meta <= read_meta_next;
    end
  end

  // ==========================================================================
  // Read data register
  // ==========================================================================
  // The banks' read data is registered beside each pair, under a clock gate
  // of the pair's own, because the banks' clock to output leaves too little
  // of the cycle for the route across the band to the fabric port register.
  logic                    read_data_valid;
  logic [51:0]             read_meta_q;
  logic [1151:0]           read_data_q;
  logic [GROUPS-1:0]       read_enable_group;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_meta_q <= read_meta;
    end
  end

  always_ff @(posedge clk) begin
    read_enable_group <= {GROUPS{core_reset | read_issue}};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_read
    logic        read_data_clk;
    logic [63:0] read_data_low;
    logic [63:0] read_data_high;

    tsu_clock_gate u_read_data_gate (
      .clk         (clk),
      .enable      (read_enable_group[g]),
      .test_enable (scan_en),
      .gated_clk   (read_data_clk)
    );

    always_ff @(posedge read_data_clk) begin
      read_data_low  <= read_data[64*g +: 64];
      read_data_high <= read_data[64*(g+GROUPS) +: 64];
    end

    assign read_data_q[64*g +: 64]          = read_data_low;
    assign read_data_q[64*(g+GROUPS) +: 64] = read_data_high;
  end

  // ==========================================================================
  // Fabric output register
  // ==========================================================================
  logic          fab_valid_q;
  logic [40:0]   fab_addr_q;
  logic [1151:0] fab_data_q;
  logic          sent_last_q;
  logic [1:0]    sent_slice_q;
  logic [7:0]    sent_tag_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fab_valid_q <= 1'b0;
      sent_last_q <= 1'b0;
    end else begin
      fab_valid_q <= read_data_valid;
      sent_last_q <= read_data_valid & read_meta_q[49];
    end
  end

  always_ff @(posedge read_clk) begin
    for (int w = 0; w < 16; w++) begin
      if (port_reset[w]) begin
        fab_data_q[72*w +: 72] <= '0;
      end else begin
        fab_data_q[72*w +: 72] <= read_data_q[72*w +: 72];
      end
    end
    if (port_reset[16]) begin
      fab_addr_q   <= '0;
      sent_slice_q <= '0;
      sent_tag_q   <= '0;
    end else begin
      fab_addr_q   <= read_meta_q[40:0];
      sent_slice_q <= read_meta_q[51:50];
      sent_tag_q   <= read_meta_q[48:41];
    end
  end

  assign fab_valid  = fab_valid_q;
  assign fab_addr   = fab_addr_q;
  assign fab_data   = fab_data_q;
  assign sent_last  = sent_last_q;
  assign sent_slice = sent_slice_q;
  assign sent_tag   = sent_tag_q;

endmodule
