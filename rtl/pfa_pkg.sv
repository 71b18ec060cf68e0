// Sizes and arena mapping shared by the allocator's units
package pfa_pkg;

  localparam int WAVES = 64;
  localparam int WAVE_BITS = 6;
  localparam int GEN_BITS = 3;
  localparam int SEQ_BITS = 3;
  localparam int POS_BITS = 8;
  localparam int BLOCK_BITS = 14;
  localparam int PORTS = 8;

  // Rows per region
  function automatic int region_rows(input int banks);
    return (128 + banks - 1) / banks;
  endfunction

  // Words per region
  function automatic int region_words(input int banks);
    return region_rows(banks) * banks;
  endfunction

  // Regions in the arena
  function automatic int region_count(input int banks);
    int count;
    count = 256 / region_rows(banks);
    if (count > WAVES) begin
      count = WAVES;
    end
    return count;
  endfunction

  // Whole blocks that fit in a region
  function automatic int region_blocks(input int banks);
    return region_words(banks) / 8;
  endfunction

  // Position plus a step below one region, wrapped to the region
  function automatic logic [POS_BITS-1:0] pos_add(input logic [POS_BITS-1:0] pos,
                                                  input logic [POS_BITS:0] step,
                                                  input int banks);
    logic [POS_BITS+1:0] sum;
    sum = {2'b00, pos} + {1'b0, step};
    if (sum >= (POS_BITS+2)'(region_words(banks))) begin
      sum = sum - (POS_BITS+2)'(region_words(banks));
    end
    return sum[POS_BITS-1:0];
  endfunction

  // Position minus a step below one region, wrapped to the region
  function automatic logic [POS_BITS-1:0] pos_sub(input logic [POS_BITS-1:0] pos,
                                                  input logic [POS_BITS:0] step,
                                                  input int banks);
    logic [POS_BITS+1:0] difference;
    difference = {2'b00, pos} - {1'b0, step};
    if (difference[POS_BITS+1]) begin
      difference = difference + (POS_BITS+2)'(region_words(banks));
    end
    return difference[POS_BITS-1:0];
  endfunction

  // Row inside the region, from at most K - 1 comparisons
  function automatic logic [4:0] pos_row(input logic [POS_BITS-1:0] pos, input int banks);
    logic [4:0] row;
    row = '0;
    for (int j = 1; j < region_rows(banks); j++) begin
      if ({1'b0, pos} >= (POS_BITS+1)'(j * banks)) begin
        row = 5'(j);
      end
    end
    return row;
  endfunction

  // Bank of a region position
  function automatic logic [5:0] pos_bank(input logic [POS_BITS-1:0] pos, input int banks);
    logic [POS_BITS-1:0] bank;
    bank = pos - POS_BITS'(pos_row(pos, banks) * banks);
    return bank[5:0];
  endfunction

  // SRAM row of a region position
  function automatic logic [7:0] arena_row(input logic [5:0] region,
                                           input logic [POS_BITS-1:0] pos,
                                           input int banks);
    return 8'(region * region_rows(banks)) + 8'(pos_row(pos, banks));
  endfunction

  // Blocks taken by a frame of the given size in words
  function automatic logic [4:0] size_blocks(input logic [7:0] size);
    return 5'((size + 8'd7) >> 3);
  endfunction

  // Round-robin pick among the 16 ports of a bank: requests above the last winner
  // first, else the lowest
  function automatic logic [2*PORTS-1:0] port_pick(input logic [2*PORTS-1:0] request,
                                                   input logic [2*PORTS-1:0] above_last);
    logic [2*PORTS-1:0] upper;
    upper = request & above_last;
    if (upper != '0) begin
      return upper & (~upper + 1'b1);
    end
    return request & (~request + 1'b1);
  endfunction

  // Ports above a one-hot winner
  function automatic logic [2*PORTS-1:0] ports_above(input logic [2*PORTS-1:0] grant);
    logic [2*PORTS-1:0] above;
    logic               seen;
    seen = 1'b0;
    for (int k = 0; k < 2 * PORTS; k++) begin
      above[k] = seen;
      seen = seen || grant[k];
    end
    return above;
  endfunction

  // Whether the engine's block, eight banks from its first bank, covers a bank
  function automatic logic engine_covers(input logic [5:0] first_bank, input int bank, input int banks);
    logic [6:0] offset;
    offset = 7'(bank) - {1'b0, first_bank};
    if (offset[6]) begin
      offset = offset + 7'(banks);
    end
    return offset < 7'd8;
  endfunction

endpackage
