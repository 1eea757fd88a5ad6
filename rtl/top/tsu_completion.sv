// ============================================================================
// tsu_completion.sv : descriptor completion merge and desc_done port
// ============================================================================
module tsu_completion (
  input  logic             clk,
  input  logic             core_reset,

  // Slice tile completions
  input  logic [3:0]       tile_done,
  input  logic [3:0]       tile_error,

  // Last line of a tile sent on the fabric port
  input  logic             sent_last,
  input  logic [1:0]       sent_slice,
  input  logic [7:0]       sent_tag,

  // Malformed descriptors
  input  logic             malformed_valid,
  input  logic [7:0]       malformed_tag,
  output logic             malformed_ready,

  // Descriptor port
  output logic             desc_done,
  output logic [7:0]       desc_done_tag,
  output logic             desc_done_error
);

  localparam int SOURCES = 5;

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // ==========================================================================
  // Slice completion registers
  // ==========================================================================
  logic [3:0] done_in;
  logic [3:0] error_in;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      done_in  <= '0;
      error_in <= '0;
    end else begin
      done_in  <= tile_done;
      error_in <= tile_error;
    end
  end

  // ==========================================================================
  // Error FIFO per slice
  // ==========================================================================
  // A slice reports a tile's error when its last sector leaves, which can be
  // well before the tile's last line leaves the line buffer, so the errors
  // of up to eight tiles wait in order.
  logic [3:0][7:0] error_entry;
  logic [3:0][2:0] error_write_pointer;
  logic [3:0][2:0] error_read_pointer;
  logic [3:0][3:0] error_count;
  logic [3:0]      error_head;
  logic [3:0]      error_pop;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      error_write_pointer <= '0;
      error_read_pointer  <= '0;
      error_count         <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (done_in[s]) begin
          error_write_pointer[s] <= error_write_pointer[s] + 3'd1;
        end
        if (error_pop[s]) begin
          error_read_pointer[s] <= error_read_pointer[s] + 3'd1;
        end
        error_count[s] <= error_count[s] + 4'(done_in[s]) - 4'(error_pop[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (done_in[s]) begin
        error_entry[s][error_write_pointer[s]] <= error_in[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      error_head[s] = error_entry[s][error_read_pointer[s]];
    end
  end

  // ==========================================================================
  // Pending completions
  // ==========================================================================
  logic [SOURCES-1:0]      pending_valid;
  logic [SOURCES-1:0][7:0] pending_tag;
  logic [SOURCES-1:0]      request;
  logic [SOURCES-1:0]      grant;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request[s] = pending_valid[s] & (error_count[s] != 4'd0);
    end
    request[4] = pending_valid[4];
  end

  assign error_pop = grant[3:0];

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      pending_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (sent_last & (sent_slice == 2'(s))) begin
          pending_valid[s] <= 1'b1;
        end else if (grant[s]) begin
          pending_valid[s] <= 1'b0;
        end
      end
      if (malformed_valid) begin
        pending_valid[4] <= 1'b1;
      end else if (grant[4]) begin
        pending_valid[4] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (sent_last & (sent_slice == 2'(s))) begin
        pending_tag[s] <= sent_tag;
      end
    end
    if (malformed_valid) begin
      pending_tag[4] <= malformed_tag;
    end
  end

  assign malformed_ready = ~pending_valid[4];

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================
  logic [2:0] last_grant;
  logic       found;

  always_comb begin
    grant = '0;
    found = 1'b0;
    for (int i = 1; i <= SOURCES; i++) begin
      for (int j = 0; j < SOURCES; j++) begin
        if (!found && request[j] && (j == ((int'(last_grant) + i) % SOURCES))) begin
          grant[j] = 1'b1;
          found    = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Completion output register
  // ==========================================================================
  logic       done_q;
  logic [7:0] done_tag_q;
  logic       done_error_q;
  logic [7:0] grant_tag;
  logic       grant_error;

  always_comb begin
    grant_tag   = '0;
    grant_error = grant[4];
    for (int s = 0; s < SOURCES; s++) begin
      grant_tag = grant_tag | ({8{grant[s]}} & pending_tag[s]);
    end
    for (int s = 0; s < 4; s++) begin
      grant_error = grant_error | (grant[s] & error_head[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      last_grant <= '0;
    end else begin
      for (int s = 0; s < SOURCES; s++) begin
        if (grant[s]) begin
          last_grant <= 3'(s);
        end
      end
    end
  end

  // desc_done falls in the third cycle after rst_n is sampled low
  always_ff @(posedge clk) begin
    if (core_reset) begin
      done_q       <= 1'b0;
      done_tag_q   <= '0;
      done_error_q <= 1'b0;
    end else begin
      done_q       <= found;
      done_tag_q   <= found ? grant_tag : 8'd0;
      done_error_q <= found & grant_error;
    end
  end

  assign desc_done       = done_q;
  assign desc_done_tag   = done_tag_q;
  assign desc_done_error = done_error_q;

endmodule
