// ============================================================================
// tsu_apb_regs.sv : APB register file and core-domain counters
// ============================================================================
module tsu_apb_regs (
  // APB domain
  input  logic             apb_pclk,
  input  logic             apb_reset,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:2]      apb_paddr,
  input  logic             apb_pwdata_bit0,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  // Core domain
  input  logic             clk,
  input  logic             core_reset,
  output logic             dispatch_enable,
  input  logic [3:0][3:0]  tile_corrected,
  input  logic [3:0][3:0]  tile_uncorrected,
  input  logic             done_event,
  input  logic             malformed_event,
  input  logic [7:0]       queued_count,
  input  logic [3:0]       slice_busy,
  input  logic [6:0]       lines_held,
  input  logic [7:0]       credits_held
);

  localparam logic [31:0] ID_VALUE = 32'h5453_5501;

  localparam logic [9:0] WORD_ID                = 10'd0;
  localparam logic [9:0] WORD_CTRL              = 10'd1;
  localparam logic [2:0] INDEX_STATUS           = 3'd2;
  localparam logic [2:0] INDEX_CREDITS          = 3'd3;
  localparam logic [2:0] INDEX_ECC_CORRECTED    = 3'd4;
  localparam logic [2:0] INDEX_ECC_UNCORRECTABLE = 3'd5;
  localparam logic [2:0] INDEX_DONE_COUNT       = 3'd6;
  localparam logic [2:0] INDEX_MALFORMED_COUNT  = 3'd7;

  // ==========================================================================
  // Domain crossings
  // ==========================================================================
  logic request_q;
  logic request_sync;
  logic acknowledge_q;
  logic acknowledge_sync;
  logic core_reset_apb;
  logic dispatch_enable_q;

  tsu_sync #(.WIDTH(1)) u_request_sync (
    .clk      (clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  tsu_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk      (apb_pclk),
    .async_in (acknowledge_q),
    .sync_out (acknowledge_sync)
  );

  tsu_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk      (apb_pclk),
    .async_in (core_reset),
    .sync_out (core_reset_apb)
  );

  tsu_sync #(.WIDTH(1)) u_dispatch_sync (
    .clk      (clk),
    .async_in (dispatch_enable_q),
    .sync_out (dispatch_enable)
  );

  // ==========================================================================
  // APB input registers
  // ==========================================================================
  logic       psel_q;
  logic       penable_q;
  logic       pwrite_q;
  logic [9:0] pword_q;
  logic       pwdata_q;

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q    <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge apb_pclk) begin
    pwrite_q <= apb_pwrite;
    pword_q  <= apb_paddr;
    pwdata_q <= apb_pwdata_bit0;
  end

  // ==========================================================================
  // APB transfer control
  // ==========================================================================
  // A transfer is answered once. The registered penable stays high for one
  // cycle after pready, so the answer is held off until penable falls.
  logic        responded;
  logic        waiting;
  logic [2:0]  request_index;
  logic        request_clear;
  logic        access;
  logic        core_word;
  logic        clear_word;
  logic [31:0] snapshot_data;
  logic        snapshot_error;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  assign access     = psel_q & penable_q & ~responded;
  assign core_word  = (pword_q[9:3] == 7'd0) & (pword_q[2:1] != 2'd0);
  assign clear_word = (pword_q[2:0] == INDEX_ECC_CORRECTED) | (pword_q[2:0] == INDEX_ECC_UNCORRECTABLE);

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      responded         <= 1'b0;
      waiting           <= 1'b0;
      request_q         <= 1'b0;
      request_index     <= '0;
      request_clear     <= 1'b0;
      dispatch_enable_q <= 1'b1;
      pready_q          <= 1'b0;
      pslverr_q         <= 1'b0;
      prdata_q          <= '0;
    end else begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q  <= '0;
      if (~penable_q) begin
        responded <= 1'b0;
      end

      // The acknowledge is tested ahead of the core reset. The core side
      // holds it through a reset that follows the snapshot, and it can reach
      // this side on the same edge as the reset.
      if (waiting) begin
        if (acknowledge_sync) begin
          waiting   <= 1'b0;
          request_q <= 1'b0;
          responded <= 1'b1;
          pready_q  <= 1'b1;
          pslverr_q <= snapshot_error;
          prdata_q  <= snapshot_error ? 32'd0 : snapshot_data;
        end else if (core_reset_apb) begin
          waiting   <= 1'b0;
          request_q <= 1'b0;
          responded <= 1'b1;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
        end
      end else if (access) begin
        if (pword_q == WORD_ID) begin
          responded <= 1'b1;
          pready_q  <= 1'b1;
          pslverr_q <= pwrite_q;
          prdata_q  <= pwrite_q ? 32'd0 : ID_VALUE;
        end else if (pword_q == WORD_CTRL) begin
          responded <= 1'b1;
          pready_q  <= 1'b1;
          prdata_q  <= pwrite_q ? 32'd0 : {31'd0, dispatch_enable_q};
          if (pwrite_q) begin
            dispatch_enable_q <= pwdata_q;
          end
        end else if (~core_word | (pwrite_q & ~clear_word) | core_reset_apb) begin
          responded <= 1'b1;
          pready_q  <= 1'b1;
          pslverr_q <= 1'b1;
        end else if (~acknowledge_sync) begin
          waiting       <= 1'b1;
          request_q     <= 1'b1;
          request_index <= pword_q[2:0];
          request_clear <= pwrite_q;
        end
      end
    end
  end

  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  // ==========================================================================
  // Unit reset
  // ==========================================================================
  logic unit_reset;

  always_ff @(posedge clk) begin
    unit_reset <= core_reset;
  end

  // ==========================================================================
  // Core-domain event registers
  // ==========================================================================
  logic [3:0][3:0] corrected_in;
  logic [3:0][3:0] uncorrected_in;
  logic            done_in;
  logic            malformed_in;
  logic [5:0]      corrected_sum;
  logic [5:0]      uncorrected_sum;

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      corrected_in    <= '0;
      uncorrected_in  <= '0;
      done_in         <= 1'b0;
      malformed_in    <= 1'b0;
      corrected_sum   <= '0;
      uncorrected_sum <= '0;
    end else begin
      corrected_in    <= tile_corrected;
      uncorrected_in  <= tile_uncorrected;
      done_in         <= done_event;
      malformed_in    <= malformed_event;
      corrected_sum   <= 6'(corrected_in[0]) + 6'(corrected_in[1]) + 6'(corrected_in[2]) + 6'(corrected_in[3]);
      uncorrected_sum <= 6'(uncorrected_in[0]) + 6'(uncorrected_in[1]) + 6'(uncorrected_in[2]) + 6'(uncorrected_in[3]);
    end
  end

  // ==========================================================================
  // Snapshot handshake, core side
  // ==========================================================================
  // A request still high when the core reset ends was raised before or
  // during that reset, so it is answered with an error.
  logic        reset_pending;
  logic        serve;
  logic        clear_corrected;
  logic        clear_uncorrectable;
  logic [31:0] ecc_corrected;
  logic [31:0] ecc_uncorrectable;
  logic [31:0] done_count;
  logic [31:0] malformed_count;
  logic [31:0] selected;

  assign serve               = request_sync & ~acknowledge_q;
  assign clear_corrected     = serve & ~reset_pending & request_clear & (request_index == INDEX_ECC_CORRECTED);
  assign clear_uncorrectable = serve & ~reset_pending & request_clear & (request_index == INDEX_ECC_UNCORRECTABLE);

  always_comb begin
    case (request_index)
      INDEX_STATUS:            selected = {9'd0, lines_held, 4'd0, slice_busy, queued_count};
      INDEX_CREDITS:           selected = {24'd0, credits_held};
      INDEX_ECC_CORRECTED:     selected = ecc_corrected;
      INDEX_ECC_UNCORRECTABLE: selected = ecc_uncorrectable;
      INDEX_DONE_COUNT:        selected = done_count;
      INDEX_MALFORMED_COUNT:   selected = malformed_count;
      default:                 selected = '0;
    endcase
  end

  // A request already answered keeps its acknowledge through a core reset,
  // so that the snapshot does not change while the APB side may sample it.
  always_ff @(posedge clk) begin
    if (unit_reset) begin
      acknowledge_q <= acknowledge_q & request_sync;
      reset_pending <= 1'b1;
    end else begin
      if (~request_sync) begin
        acknowledge_q <= 1'b0;
        reset_pending <= 1'b0;
      end else if (serve) begin
        acknowledge_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (serve & ~unit_reset) begin
      snapshot_error <= reset_pending;
      snapshot_data  <= (reset_pending | request_clear) ? 32'd0 : selected;
    end
  end

  // ==========================================================================
  // Saturating counters
  // ==========================================================================
  logic [32:0] corrected_next;
  logic [32:0] uncorrectable_next;
  logic [32:0] done_next;
  logic [32:0] malformed_next;

  assign corrected_next     = {1'b0, ecc_corrected} + 33'(corrected_sum);
  assign uncorrectable_next = {1'b0, ecc_uncorrectable} + 33'(uncorrected_sum);
  assign done_next          = {1'b0, done_count} + 33'(done_in);
  assign malformed_next     = {1'b0, malformed_count} + 33'(malformed_in);

  always_ff @(posedge clk) begin
    if (unit_reset | clear_corrected) begin
      ecc_corrected <= '0;
    end else begin
      ecc_corrected <= corrected_next[32] ? '1 : corrected_next[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset | clear_uncorrectable) begin
      ecc_uncorrectable <= '0;
    end else begin
      ecc_uncorrectable <= uncorrectable_next[32] ? '1 : uncorrectable_next[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (unit_reset) begin
      done_count      <= '0;
      malformed_count <= '0;
    end else begin
      done_count      <= done_next[32] ? '1 : done_next[31:0];
      malformed_count <= malformed_next[32] ? '1 : malformed_next[31:0];
    end
  end

endmodule
