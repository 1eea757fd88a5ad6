// ============================================================================
// tsu_ecc_pkg.sv : Hsiao SEC-DED codes of shared memory and fabric
// ============================================================================
package tsu_ecc_pkg;

  // ==========================================================================
  // Column tables
  // ==========================================================================

  function automatic int weight(input int value);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (value[bit_index]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Data bit j has the j-th smallest 7-bit value of weight 3
  function automatic logic [32*7-1:0] smem_columns();
    logic [32*7-1:0] table_bits;
    int found;
    table_bits = '0;
    found = 0;
    for (int value = 0; value < 128; value++) begin
      if (weight(value) == 3 && found < 32) begin
        table_bits[7*found +: 7] = value[6:0];
        found++;
      end
    end
    return table_bits;
  endfunction

  // Data bits 0 to 55 of weight 3, then 56 to 63 of weight 5, each ascending
  function automatic logic [64*8-1:0] fabric_columns();
    logic [64*8-1:0] table_bits;
    int found;
    table_bits = '0;
    found = 0;
    for (int value = 0; value < 256; value++) begin
      if (weight(value) == 3) begin
        table_bits[8*found +: 8] = value[7:0];
        found++;
      end
    end
    for (int value = 0; value < 256; value++) begin
      if (weight(value) == 5 && found < 64) begin
        table_bits[8*found +: 8] = value[7:0];
        found++;
      end
    end
    return table_bits;
  endfunction

  localparam logic [32*7-1:0] SMEM_COLUMNS   = smem_columns();
  localparam logic [64*8-1:0] FABRIC_COLUMNS = fabric_columns();

  // ==========================================================================
  // Check bits
  // ==========================================================================

  function automatic logic [6:0] smem_check(input logic [31:0] data);
    logic [6:0] check;
    check = '0;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      for (int check_bit = 0; check_bit < 7; check_bit++) begin
        if (SMEM_COLUMNS[7*data_bit+check_bit]) begin
          check[check_bit] = check[check_bit] ^ data[data_bit];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [7:0] fabric_check(input logic [63:0] data);
    logic [7:0] check;
    check = '0;
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      for (int check_bit = 0; check_bit < 8; check_bit++) begin
        if (FABRIC_COLUMNS[8*data_bit+check_bit]) begin
          check[check_bit] = check[check_bit] ^ data[data_bit];
        end
      end
    end
    return check;
  endfunction

  // ==========================================================================
  // Shared-memory syndrome decode
  // ==========================================================================

  // Data bits to flip for a syndrome that matches a data column
  function automatic logic [31:0] smem_flips(input logic [6:0] syndrome);
    logic [31:0] flips;
    for (int data_bit = 0; data_bit < 32; data_bit++) begin
      flips[data_bit] = (syndrome == SMEM_COLUMNS[7*data_bit +: 7]);
    end
    return flips;
  endfunction

  // A syndrome of exactly one bit names a flipped check bit
  function automatic logic smem_check_bit_error(input logic [6:0] syndrome);
    logic found;
    found = 1'b0;
    for (int check_bit = 0; check_bit < 7; check_bit++) begin
      if (syndrome == 7'(1 << check_bit)) begin
        found = 1'b1;
      end
    end
    return found;
  endfunction

endpackage
