// ============================================================================
// tsu_descriptor_queue.sv : descriptor FIFO, prefetch and dispatch
// ============================================================================
module tsu_descriptor_queue (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 ready_enable,
  input  logic                 dispatch_enable,
  input  logic                 backlog,
  input  logic [1:0]           phase,

  // Descriptor port
  input  logic                 desc_valid,
  input  logic [127:0]         desc_data,
  output logic                 desc_ready,

  // Slice tile ports
  output logic [3:0]           tile_valid,
  output logic [3:0][1:0]      tile_mode,
  output logic [3:0][6:0]      tile_src,
  output logic [3:0][1:0]      tile_phase,
  output logic [3:0][1:0]      tile_slot,
  input  logic [3:0]           tile_take,
  input  logic [3:0]           tile_busy,
  output logic [3:0]           slice_busy,

  // Tile bookkeeping in the write combiner
  output logic [3:0]           book_push,
  output logic [40:0]          book_line,
  output logic [15:0]          book_pitch,
  output logic [7:0]           book_tag,
  input  logic [3:0]           book_ready,

  // Malformed completions
  output logic                 malformed_valid,
  output logic [7:0]           malformed_tag,
  input  logic                 malformed_ready,

  // Status
  output logic [7:0]           queued_count
);

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // ==========================================================================
  // Descriptor input register
  // ==========================================================================
  logic         desc_ready_q;
  logic         ready_sampled;
  logic         input_valid_raw;
  logic [127:0] input_data;
  logic         input_valid;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      input_valid_raw <= 1'b0;
      ready_sampled   <= 1'b0;
    end else begin
      input_valid_raw <= desc_valid;
      ready_sampled   <= desc_ready_q;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= desc_data;
  end

  assign input_valid = input_valid_raw & ready_sampled;

  // ==========================================================================
  // RAM port arbitration
  // ==========================================================================
  // The single RAM port reads first while the stage FIFO has room. Each read
  // that meets a descriptor moves it into the stage, and a full stage gives
  // the port to its writes, so desc_ready never falls for a port conflict.
  localparam int STAGE_DEPTH = 3;

  logic [STAGE_DEPTH-1:0][127:0] stage_data;
  logic [1:0]                    stage_count;
  logic                          stage_select;
  logic [6:0]                    write_pointer;
  logic [6:0]                    read_pointer;
  logic [7:0]                    ram_count;
  logic                          read_pending;
  logic [2:0]                    prefetch_count;
  logic                          read_wanted;
  logic                          read_now;
  logic                          write_now;
  logic [127:0]                  write_data;
  logic                          stage_push;
  logic                          stage_pop;
  logic [1:0]                    push_index;
  logic [1:0]                    stage_count_next;
  logic [7:0]                    ram_count_next;
  logic [8:0]                    held;
  logic                          prefetch_pop;

  assign read_wanted      = (ram_count != 8'd0) & ((3'(read_pending) + prefetch_count) < 3'd4);
  assign read_now         = read_wanted & (stage_count != 2'(STAGE_DEPTH));
  assign write_now        = ~read_now & ((stage_count != 2'd0) | input_valid);
  assign write_data       = stage_select ? stage_data[0] : input_data;
  assign stage_pop        = write_now & (stage_count != 2'd0);
  assign stage_push       = input_valid & ~(write_now & (stage_count == 2'd0));
  assign push_index       = stage_count - 2'(stage_pop);
  assign stage_count_next = stage_count + 2'(stage_push) - 2'(stage_pop);
  assign held             = 9'(ram_count) + 9'(stage_count) + 9'(input_valid);

  always_comb begin
    ram_count_next = ram_count;
    if (write_now) begin
      ram_count_next = ram_count + 8'd1;
    end
    if (read_now) begin
      ram_count_next = ram_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      stage_count   <= '0;
      stage_select  <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      ram_count     <= '0;
      read_pending  <= 1'b0;
    end else begin
      stage_count  <= stage_count_next;
      stage_select <= stage_count_next != 2'd0;
      ram_count    <= ram_count_next;
      read_pending <= read_now;
      if (write_now) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (read_now) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  // Stage FIFO, head in entry 0
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE_DEPTH; i++) begin
      if (stage_push & (push_index == 2'(i))) begin
        stage_data[i] <= input_data;
      end else if (stage_pop & (i < STAGE_DEPTH - 1)) begin
        stage_data[i] <= stage_data[(i + 1) % STAGE_DEPTH];
      end
    end
  end

  // desc_ready falls in the third cycle after rst_n is sampled low. A
  // descriptor may be accepted in the current cycle while the register
  // decides the next, so both must fit in the RAM. A read in this cycle is
  // left out of the count to keep the port arbitration off this path.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      desc_ready_q <= 1'b0;
    end else begin
      desc_ready_q <= ready_enable & ((held + 9'(desc_ready_q)) < 9'd128);
    end
  end

  assign desc_ready = desc_ready_q;

  // ==========================================================================
  // Descriptor RAMs
  // ==========================================================================
  logic [6:0]   ram_address;
  logic [127:0] read_data;

  assign ram_address = read_now ? read_pointer : write_pointer;

  tsu_ram_128x64 u_ram_low (
    .clk          (clk),
    .chip_enable  (read_now | write_now),
    .write_enable (write_now),
    .address      (ram_address),
    .write_data   (write_data[63:0]),
    .read_data    (read_data[63:0])
  );

  tsu_ram_128x64 u_ram_high (
    .clk          (clk),
    .chip_enable  (read_now | write_now),
    .write_enable (write_now),
    .address      (ram_address),
    .write_data   (write_data[127:64]),
    .read_data    (read_data[127:64])
  );

  // ==========================================================================
  // Prefetch registers
  // ==========================================================================
  logic        read_malformed;
  logic [74:0] read_fields;

  assign read_malformed = (|read_data[7:2]) | (|read_data[31:23]) | (|read_data[79:73]) | (|read_data[127:96]);
  assign read_fields    = {read_malformed, read_data[95:80], read_data[72:32], read_data[22:16], read_data[15:8], read_data[1:0]};

  logic [3:0][74:0] prefetch_entry;
  logic [1:0]       prefetch_head;
  logic [1:0]       prefetch_tail;
  logic [74:0]      head_fields;
  logic             head_valid;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      prefetch_head  <= '0;
      prefetch_tail  <= '0;
      prefetch_count <= '0;
    end else begin
      if (read_pending) begin
        prefetch_tail <= prefetch_tail + 2'd1;
      end
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head + 2'd1;
      end
      prefetch_count <= prefetch_count + 3'(read_pending) - 3'(prefetch_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      prefetch_entry[prefetch_tail] <= read_fields;
    end
  end

  assign head_fields = prefetch_entry[prefetch_head];
  assign head_valid  = prefetch_count != 3'd0;

  // Head fields
  logic        head_malformed;
  logic [15:0] head_pitch;
  logic [40:0] head_line;
  logic [6:0]  head_src;
  logic [7:0]  head_tag;
  logic [1:0]  head_mode;

  assign head_malformed = head_fields[74];
  assign head_pitch     = head_fields[73:58];
  assign head_line      = head_fields[57:17];
  assign head_src       = head_fields[16:10];
  assign head_tag       = head_fields[9:2];
  assign head_mode      = head_fields[1:0];

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // A tile goes to an idle slice first, so descriptors start in order where
  // they can, and else to the lowest slice with a free tile input register.
  logic [3:0] take_in;
  logic [3:0] busy_in;
  logic [3:0] offer_pending;
  logic [3:0] eligible;
  logic [3:0] eligible_idle;
  logic [3:0] choice;
  logic       dispatch_now;
  logic       malformed_now;
  logic       malformed_valid_q;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      take_in <= '0;
      busy_in <= '0;
    end else begin
      take_in <= tile_take;
      busy_in <= tile_busy;
    end
  end

  assign eligible      = ~offer_pending & book_ready;
  assign eligible_idle = eligible & ~busy_in;

  always_comb begin
    choice = '0;
    for (int s = 3; s >= 0; s--) begin
      if (eligible[s]) begin
        choice = 4'b0001 << s;
      end
    end
    for (int s = 3; s >= 0; s--) begin
      if (eligible_idle[s]) begin
        choice = 4'b0001 << s;
      end
    end
  end

  assign dispatch_now  = head_valid & dispatch_enable & ~backlog & ~head_malformed & (|eligible);
  assign malformed_now = head_valid & dispatch_enable & head_malformed & malformed_ready & ~malformed_valid_q;
  assign prefetch_pop  = dispatch_now | malformed_now;

  // ==========================================================================
  // Tile offer registers
  // ==========================================================================
  logic [3:0]      tile_valid_q;
  logic [3:0][1:0] tile_mode_q;
  logic [3:0][6:0] tile_src_q;
  logic [3:0][1:0] tile_phase_q;
  logic [3:0][1:0] tile_slot_q;
  logic [3:0]      book_push_q;
  logic [40:0]     book_line_q;
  logic [15:0]     book_pitch_q;
  logic [7:0]      book_tag_q;
  logic [7:0]      malformed_tag_q;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      tile_valid_q      <= '0;
      tile_mode_q       <= '0;
      tile_src_q        <= '0;
      tile_phase_q      <= '0;
      tile_slot_q       <= '0;
      offer_pending     <= '0;
      book_push_q       <= '0;
      malformed_valid_q <= 1'b0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        tile_valid_q[s] <= dispatch_now & choice[s];
        book_push_q[s]  <= dispatch_now & choice[s];
        if (dispatch_now & choice[s]) begin
          tile_mode_q[s]   <= head_mode;
          tile_src_q[s]    <= head_src;
          tile_phase_q[s]  <= phase + 2'd2;
          tile_slot_q[s]   <= 2'(s);
          offer_pending[s] <= 1'b1;
        end else if (take_in[s]) begin
          offer_pending[s] <= 1'b0;
        end
      end
      malformed_valid_q <= malformed_now;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_pop) begin
      book_line_q     <= head_line;
      book_pitch_q    <= head_pitch;
      book_tag_q      <= head_tag;
      malformed_tag_q <= head_tag;
    end
  end

  assign tile_valid      = tile_valid_q;
  assign tile_mode       = tile_mode_q;
  assign tile_src        = tile_src_q;
  assign tile_phase      = tile_phase_q;
  assign tile_slot       = tile_slot_q;
  assign slice_busy      = busy_in;
  assign book_push       = book_push_q;
  assign book_line       = book_line_q;
  assign book_pitch      = book_pitch_q;
  assign book_tag        = book_tag_q;
  assign malformed_valid = malformed_valid_q;
  assign malformed_tag   = malformed_tag_q;

  // ==========================================================================
  // Queued descriptors
  // ==========================================================================
  logic [7:0] queued_q;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      queued_q <= '0;
    end else begin
      queued_q <= queued_q + 8'(input_valid) - 8'(prefetch_pop);
    end
  end

  assign queued_count = queued_q;

endmodule
