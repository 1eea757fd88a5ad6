// ============================================================================
// tsu_top.sv : Willowherb-TSU top level
// ============================================================================
module tsu_top (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           apb_pclk,
  input  logic           apb_presetn,

  // Shared-memory read port
  output logic [31:0]    smem_req,
  output logic [351:0]   smem_addr,
  input  logic [31:0]    smem_gnt,
  input  logic [1247:0]  smem_rdata,

  // Fabric write port
  output logic           fab_valid,
  output logic [40:0]    fab_addr,
  output logic [1151:0]  fab_data,
  input  logic           fab_credit,

  // Descriptor port
  input  logic           desc_valid,
  input  logic [127:0]   desc_data,
  output logic           desc_ready,
  output logic           desc_done,
  output logic [7:0]     desc_done_tag,
  output logic           desc_done_error,

  // APB port
  input  logic           apb_psel,
  input  logic           apb_penable,
  input  logic           apb_pwrite,
  // The byte offset and the write data above bit 0 are not used
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]    apb_paddr,
  input  logic [31:0]    apb_pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]    apb_prdata,
  output logic           apb_pready,
  output logic           apb_pslverr,

  // Scan
  input  logic           scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [79:0]    scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [79:0]    scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  logic       core_reset;
  logic       apb_reset;
  logic       ready_enable;
  logic       credit_enable;
  logic [3:0] slice_reset_n;

  tsu_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .core_reset    (core_reset),
    .apb_reset     (apb_reset),
    .ready_enable  (ready_enable),
    .credit_enable (credit_enable),
    .slice_reset_n (slice_reset_n)
  );

  // ==========================================================================
  // Slice signals
  // ==========================================================================
  logic [3:0]          tile_valid;
  logic [3:0][1:0]     tile_mode;
  logic [3:0][6:0]     tile_src;
  logic [3:0][1:0]     tile_phase;
  logic [3:0][1:0]     tile_slot;
  logic [3:0]          tile_take;
  logic [3:0]          tile_done;
  logic [3:0]          tile_error;
  logic [3:0]          tile_busy;
  logic [3:0][3:0]     tile_corrected;
  logic [3:0][3:0]     tile_uncorrected;
  logic [3:0][7:0]     rdq_req;
  logic [3:0][87:0]    rdq_addr;
  logic [3:0][7:0]     rdq_gnt;
  logic [3:0][1:0]     rdq_shift;
  logic [3:0][7:0]     rdd_valid;
  logic [3:0][311:0]   rdd_data;
  logic [3:0]          sec_valid;
  logic [3:0][287:0]   sec_data;
  logic [3:0]          sec_pause;

  // ==========================================================================
  // Read scheduler
  // ==========================================================================
  logic [1:0]      phase;
  logic [3:0][7:0] return_valid;
  logic [3:0][3:0] return_owner;
  logic            return_any;
  logic            return_any_early;

  tsu_read_scheduler u_read_scheduler (
    .clk          (clk),
    .core_reset   (core_reset),
    .slice_req    (rdq_req),
    .slice_addr   (rdq_addr),
    .slice_gnt    (rdq_gnt),
    .slice_shift  (rdq_shift),
    .smem_req     (smem_req),
    .smem_addr    (smem_addr),
    .smem_gnt     (smem_gnt),
    .return_valid (return_valid),
    .return_owner (return_owner),
    .return_any       (return_any),
    .return_any_early (return_any_early),
    .phase            (phase)
  );

  // ==========================================================================
  // Return router
  // ==========================================================================
  tsu_return_router u_return_router (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .smem_rdata   (smem_rdata),
    .return_valid (return_valid),
    .return_owner (return_owner),
    .return_any       (return_any),
    .return_any_early (return_any_early),
    .slice_valid  (rdd_valid),
    .slice_data   (rdd_data)
  );

  // ==========================================================================
  // Descriptor queue
  // ==========================================================================
  logic        dispatch_enable;
  logic        backlog;
  logic [3:0]  slice_busy;
  logic [3:0]  book_push;
  logic [40:0] book_line;
  logic [15:0] book_pitch;
  logic [7:0]  book_tag;
  logic [3:0]  book_ready;
  logic        malformed_valid;
  logic [7:0]  malformed_tag;
  logic        malformed_ready;
  logic [7:0]  queued_count;

  tsu_descriptor_queue u_descriptor_queue (
    .clk             (clk),
    .core_reset      (core_reset),
    .ready_enable    (ready_enable),
    .dispatch_enable (dispatch_enable),
    .backlog         (backlog),
    .phase           (phase),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data),
    .desc_ready      (desc_ready),
    .tile_valid      (tile_valid),
    .tile_mode       (tile_mode),
    .tile_src        (tile_src),
    .tile_phase      (tile_phase),
    .tile_slot       (tile_slot),
    .tile_take       (tile_take),
    .tile_busy       (tile_busy),
    .slice_busy      (slice_busy),
    .book_push       (book_push),
    .book_line       (book_line),
    .book_pitch      (book_pitch),
    .book_tag        (book_tag),
    .book_ready      (book_ready),
    .malformed_valid (malformed_valid),
    .malformed_tag   (malformed_tag),
    .malformed_ready (malformed_ready),
    .queued_count    (queued_count)
  );

  // ==========================================================================
  // Write combiner
  // ==========================================================================
  logic       sent_last;
  logic [1:0] sent_slice;
  logic [7:0] sent_tag;
  logic [6:0] lines_held;
  logic [7:0] credits_held;

  tsu_write_combiner u_write_combiner (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .credit_enable (credit_enable),
    .phase         (phase),
    .sec_valid     (sec_valid),
    .sec_data      (sec_data),
    .sec_pause     (sec_pause),
    .backlog       (backlog),
    .book_push     (book_push),
    .book_line     (book_line),
    .book_pitch    (book_pitch),
    .book_tag      (book_tag),
    .book_ready    (book_ready),
    .fab_valid     (fab_valid),
    .fab_addr      (fab_addr),
    .fab_data      (fab_data),
    .fab_credit    (fab_credit),
    .sent_last     (sent_last),
    .sent_slice    (sent_slice),
    .sent_tag      (sent_tag),
    .lines_held    (lines_held),
    .credits_held  (credits_held)
  );

  // ==========================================================================
  // Completions
  // ==========================================================================
  tsu_completion u_completion (
    .clk             (clk),
    .core_reset      (core_reset),
    .tile_done       (tile_done),
    .tile_error      (tile_error),
    .sent_last       (sent_last),
    .sent_slice      (sent_slice),
    .sent_tag        (sent_tag),
    .malformed_valid (malformed_valid),
    .malformed_tag   (malformed_tag),
    .malformed_ready (malformed_ready),
    .desc_done       (desc_done),
    .desc_done_tag   (desc_done_tag),
    .desc_done_error (desc_done_error)
  );

  // ==========================================================================
  // APB registers
  // ==========================================================================
  tsu_apb_regs u_apb_regs (
    .apb_pclk         (apb_pclk),
    .apb_reset        (apb_reset),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr[11:2]),
    .apb_pwdata_bit0  (apb_pwdata[0]),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .core_reset       (core_reset),
    .dispatch_enable  (dispatch_enable),
    .tile_corrected   (tile_corrected),
    .tile_uncorrected (tile_uncorrected),
    .done_event       (desc_done),
    .malformed_event  (malformed_valid),
    .queued_count     (queued_count),
    .slice_busy       (slice_busy),
    .lines_held       (lines_held),
    .credits_held     (credits_held)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================
  tsu_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_reset_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:16]),
    .scan_out         (scan_out[31:16]),
    .tile_valid       (tile_valid[0]),
    .tile_mode        (tile_mode[0]),
    .tile_src         (tile_src[0]),
    .tile_phase       (tile_phase[0]),
    .tile_slot        (tile_slot[0]),
    .tile_take        (tile_take[0]),
    .tile_done        (tile_done[0]),
    .tile_error       (tile_error[0]),
    .tile_busy        (tile_busy[0]),
    .tile_corrected   (tile_corrected[0]),
    .tile_uncorrected (tile_uncorrected[0]),
    .rdq_req          (rdq_req[0]),
    .rdq_addr         (rdq_addr[0]),
    .rdq_gnt          (rdq_gnt[0]),
    .rdq_shift        (rdq_shift[0]),
    .rdd_valid        (rdd_valid[0]),
    .rdd_data         (rdd_data[0]),
    .sec_valid        (sec_valid[0]),
    .sec_data         (sec_data[0]),
    .sec_pause        (sec_pause[0])
  );

  tsu_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_reset_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[47:32]),
    .scan_out         (scan_out[47:32]),
    .tile_valid       (tile_valid[1]),
    .tile_mode        (tile_mode[1]),
    .tile_src         (tile_src[1]),
    .tile_phase       (tile_phase[1]),
    .tile_slot        (tile_slot[1]),
    .tile_take        (tile_take[1]),
    .tile_done        (tile_done[1]),
    .tile_error       (tile_error[1]),
    .tile_busy        (tile_busy[1]),
    .tile_corrected   (tile_corrected[1]),
    .tile_uncorrected (tile_uncorrected[1]),
    .rdq_req          (rdq_req[1]),
    .rdq_addr         (rdq_addr[1]),
    .rdq_gnt          (rdq_gnt[1]),
    .rdq_shift        (rdq_shift[1]),
    .rdd_valid        (rdd_valid[1]),
    .rdd_data         (rdd_data[1]),
    .sec_valid        (sec_valid[1]),
    .sec_data         (sec_data[1]),
    .sec_pause        (sec_pause[1])
  );

  tsu_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_reset_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[63:48]),
    .scan_out         (scan_out[63:48]),
    .tile_valid       (tile_valid[2]),
    .tile_mode        (tile_mode[2]),
    .tile_src         (tile_src[2]),
    .tile_phase       (tile_phase[2]),
    .tile_slot        (tile_slot[2]),
    .tile_take        (tile_take[2]),
    .tile_done        (tile_done[2]),
    .tile_error       (tile_error[2]),
    .tile_busy        (tile_busy[2]),
    .tile_corrected   (tile_corrected[2]),
    .tile_uncorrected (tile_uncorrected[2]),
    .rdq_req          (rdq_req[2]),
    .rdq_addr         (rdq_addr[2]),
    .rdq_gnt          (rdq_gnt[2]),
    .rdq_shift        (rdq_shift[2]),
    .rdd_valid        (rdd_valid[2]),
    .rdd_data         (rdd_data[2]),
    .sec_valid        (sec_valid[2]),
    .sec_data         (sec_data[2]),
    .sec_pause        (sec_pause[2])
  );

  tsu_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_reset_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[79:64]),
    .scan_out         (scan_out[79:64]),
    .tile_valid       (tile_valid[3]),
    .tile_mode        (tile_mode[3]),
    .tile_src         (tile_src[3]),
    .tile_phase       (tile_phase[3]),
    .tile_slot        (tile_slot[3]),
    .tile_take        (tile_take[3]),
    .tile_done        (tile_done[3]),
    .tile_error       (tile_error[3]),
    .tile_busy        (tile_busy[3]),
    .tile_corrected   (tile_corrected[3]),
    .tile_uncorrected (tile_uncorrected[3]),
    .rdq_req          (rdq_req[3]),
    .rdq_addr         (rdq_addr[3]),
    .rdq_gnt          (rdq_gnt[3]),
    .rdq_shift        (rdq_shift[3]),
    .rdd_valid        (rdd_valid[3]),
    .rdd_data         (rdd_data[3]),
    .sec_valid        (sec_valid[3]),
    .sec_data         (sec_data[3]),
    .sec_pause        (sec_pause[3])
  );

  // ==========================================================================
  // Own scan chains
  // ==========================================================================
  // The top's chains are stitched in the layout, so their outputs are tied
  // low here and their inputs are left open.
  assign scan_out[15:0] = '0;

endmodule
