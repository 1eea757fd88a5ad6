// ============================================================================
// tsu_tb_pkg.sv : testbench codes, memory image and reference
// ============================================================================
package tsu_tb_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int BANKS      = 32;
  localparam int BANK_WORDS = 2048;
  localparam int TILES      = 128;
  localparam int TILE_WORDS = 512;
  localparam int LINES      = 16;
  localparam int LINE_BITS  = 1152;

  typedef logic [LINE_BITS-1:0] line_t;

  typedef enum int {
    WORD_CLEAN         = 0,
    WORD_CORRECTED     = 1,
    WORD_UNCORRECTABLE = 2
  } word_kind_e;

  // ==========================================================================
  // Hsiao codes
  // ==========================================================================
  logic [31:0] smem_mask [7];
  logic [63:0] fab_mask  [8];
  int          smem_syndrome_bit [128];

  function automatic void init_codes();
    int n;
    for (int i = 0; i < 128; i++) smem_syndrome_bit[i] = -1;
    for (int i = 0; i < 7; i++) smem_mask[i] = '0;
    for (int i = 0; i < 8; i++) fab_mask[i] = '0;

    // (39,32): the 32 smallest 7-bit columns of weight three
    n = 0;
    for (int v = 0; v < 128; v++) begin
      if ($countones(v) == 3 && n < 32) begin
        for (int i = 0; i < 7; i++) smem_mask[i][n] = v[i];
        smem_syndrome_bit[v] = n;
        n++;
      end
    end

    // (72,64): all 56 columns of weight three, then the 8 smallest of weight five
    n = 0;
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 3) begin
        for (int i = 0; i < 8; i++) fab_mask[i][n] = v[i];
        n++;
      end
    end
    for (int v = 0; v < 256; v++) begin
      if ($countones(v) == 5 && n < 64) begin
        for (int i = 0; i < 8; i++) fab_mask[i][n] = v[i];
        n++;
      end
    end
  endfunction

  function automatic logic [6:0] smem_check(logic [31:0] data);
    logic [6:0] check;
    for (int i = 0; i < 7; i++) check[i] = ^(data & smem_mask[i]);
    return check;
  endfunction

  function automatic logic [7:0] fab_check(logic [63:0] data);
    logic [7:0] check;
    for (int i = 0; i < 8; i++) check[i] = ^(data & fab_mask[i]);
    return check;
  endfunction

  function automatic word_kind_e smem_decode(logic [38:0] word, output logic [31:0] data);
    logic [6:0] syndrome;
    syndrome = word[38:32] ^ smem_check(word[31:0]);
    data = word[31:0];
    if (syndrome == 7'd0) return WORD_CLEAN;
    if (smem_syndrome_bit[syndrome] >= 0) begin
      data[smem_syndrome_bit[syndrome]] = ~data[smem_syndrome_bit[syndrome]];
      return WORD_CORRECTED;
    end
    if ($countones(syndrome) == 1) return WORD_CORRECTED;
    return WORD_UNCORRECTABLE;
  endfunction

  // ==========================================================================
  // Shared-memory image
  // ==========================================================================
  // Stored words carry the injected errors. A stuck or flipped bit applies to
  // every word of its bank as the word is read.
  logic [38:0] smem_image  [BANKS][BANK_WORDS];
  logic [38:0] stuck_mask  [BANKS];
  logic [38:0] stuck_value [BANKS];
  logic [38:0] flip_mask   [BANKS];

  function automatic logic [38:0] smem_word(int bank, int address);
    logic [38:0] word;
    word = smem_image[bank][address] ^ flip_mask[bank];
    return (word & ~stuck_mask[bank]) | (stuck_value[bank] & stuck_mask[bank]);
  endfunction

  function automatic void fill_image();
    logic [31:0] data;
    for (int b = 0; b < BANKS; b++) begin
      stuck_mask[b]  = '0;
      stuck_value[b] = '0;
      flip_mask[b]   = '0;
      for (int a = 0; a < BANK_WORDS; a++) begin
        data = $urandom;
        smem_image[b][a] = {smem_check(data), data};
      end
    end
  endfunction

  function automatic void clean_image_tile(int tile);
    logic [31:0] data;
    for (int b = 0; b < BANKS; b++) begin
      for (int q = 0; q < 16; q++) begin
        data = smem_image[b][16 * tile + q][31:0];
        smem_image[b][16 * tile + q] = {smem_check(data), data};
      end
    end
  endfunction

  // Flip one data bit, one check bit or two bits of a stored word
  function automatic void inject_error(int bank, int address, int kind);
    int first;
    int second;
    case (kind)
      1: first = $urandom_range(31, 0);
      2: first = $urandom_range(38, 32);
      default: first = $urandom_range(38, 0);
    endcase
    smem_image[bank][address][first] = ~smem_image[bank][address][first];
    if (kind >= 3) begin
      do second = $urandom_range(38, 0); while (second == first);
      smem_image[bank][address][second] = ~smem_image[bank][address][second];
    end
  endfunction

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================
  function automatic logic [127:0] make_descriptor(logic [1:0] mode, logic [7:0] tag,
                                                   logic [6:0] tile, logic [40:0] dst_line,
                                                   logic [15:0] dst_pitch);
    logic [127:0] descriptor;
    descriptor         = '0;
    descriptor[1:0]    = mode;
    descriptor[15:8]   = tag;
    descriptor[22:16]  = tile;
    descriptor[72:32]  = dst_line;
    descriptor[95:80]  = dst_pitch;
    return descriptor;
  endfunction

  function automatic bit descriptor_malformed(logic [127:0] descriptor);
    return (|descriptor[7:2]) || (|descriptor[31:23]) || (|descriptor[79:73]) || (|descriptor[127:96]);
  endfunction

  function automatic logic [40:0] line_address(logic [127:0] descriptor, int line);
    logic [40:0] pitch;
    pitch = {25'd0, descriptor[95:80]};
    return descriptor[72:32] + 41'(line) * pitch;
  endfunction

  // Set one reserved bit chosen at random
  function automatic logic [127:0] spoil_descriptor(logic [127:0] descriptor);
    int field;
    field = $urandom_range(3, 0);
    case (field)
      0: descriptor[$urandom_range(7, 2)]    = 1'b1;
      1: descriptor[$urandom_range(31, 23)]  = 1'b1;
      2: descriptor[$urandom_range(79, 73)]  = 1'b1;
      default: descriptor[$urandom_range(127, 96)] = 1'b1;
    endcase
    return descriptor;
  endfunction

  // ==========================================================================
  // Reference conversion
  // ==========================================================================
  line_t reference_line [LINES];

  // Fills reference_line from the image and returns the error flag
  function automatic bit reference_tile(logic [127:0] descriptor);
    logic [31:0] word_data [BANKS][16];
    bit          word_bad  [BANKS][16];
    logic [7:0]  out_byte  [2048];
    bit          out_bad   [2048];
    int          tile;
    int          element;
    int          e;
    int          r;
    int          b;
    int          bank;
    int          quad;
    bit          error;
    logic [63:0] data;
    bit          poison;
    word_kind_e  kind;

    tile    = int'(descriptor[22:16]);
    element = 1 << descriptor[1:0];
    error   = 1'b0;

    // Decoded source words
    for (int k = 0; k < BANKS; k++) begin
      for (int q = 0; q < 16; q++) begin
        kind = smem_decode(smem_word(k, 16 * tile + q), word_data[k][q]);
        word_bad[k][q] = (kind == WORD_UNCORRECTABLE);
        if (word_bad[k][q]) error = 1'b1;
      end
    end

    // Output bytes by Table 4
    for (int i = 0; i < 2048; i++) begin
      e           = i / (64 * element);
      r           = (i % (64 * element)) / element;
      b           = element * e + i % element;
      bank        = 8 * (r % 4) + b / 4;
      quad        = r / 4;
      out_byte[i] = word_data[bank][quad][8 * (b % 4) +: 8];
      out_bad[i]  = word_bad[bank][quad];
    end

    // Lines of 16 coded words
    for (int l = 0; l < LINES; l++) begin
      for (int w = 0; w < 16; w++) begin
        poison = 1'b0;
        for (int n = 0; n < 8; n++) begin
          data[8 * n +: 8] = out_byte[128 * l + 8 * w + n];
          poison = poison | out_bad[128 * l + 8 * w + n];
        end
        reference_line[l][72 * w +: 72] = {fab_check(data) ^ {8{poison}}, data};
      end
    end
    return error;
  endfunction

  // ==========================================================================
  // State shared by the models and the scoreboard
  // ==========================================================================
  longint       cycle;
  bit           core_in_reset;
  int           tile_active     [TILES];
  int           tile_mode_count [TILES][4];
  logic [511:0] tile_read_mask  [TILES];
  longint       tile_last_read  [TILES];
  longint       tile_first_read [TILES];
  bit           tile_unique     [TILES];
  longint       tiles_started;
  longint       last_tile_start;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int error_count;
  int error_limit = 30;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [cycle %0d, %t] %s", cycle, $realtime, message);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %0d errors, stopping", error_count);
      $finish;
    end
  endfunction

endpackage
