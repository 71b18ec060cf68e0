// Frame-link table: eight records per wave in four 128x64 macros. The request unit
// writes a record on push and resize and reads the caller's record on pop. The
// spill/fill engine reads records that it spills and writes records that it fetches,
// in cycles that the request unit leaves free. Reads return three cycles later with
// the tag they were issued with.
module pfa_link_table (
  input  logic        clk,
  input  logic        reset,

  // Request unit
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [8:0]  request_index,
  input  logic [63:0] request_record,
  input  logic [2:0]  request_sequence,
  output logic        return_valid,
  output logic [5:0]  return_wave,
  output logic [2:0]  return_sequence,
  output logic [63:0] return_record,

  // Spill/fill engine
  input  logic        engine_valid,
  input  logic        engine_write,
  input  logic [8:0]  engine_index,
  input  logic [63:0] engine_record,
  output logic        engine_grant,
  output logic        engine_return_valid,
  output logic [63:0] engine_return_record
);

  assign engine_grant = !request_valid;

  // Register beside the macros
  logic        access_valid;
  logic        access_write;
  logic        access_engine;
  logic [8:0]  access_index;
  logic [63:0] access_record;
  logic [2:0]  access_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= request_valid || engine_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_engine <= !request_valid;
    if (request_valid) begin
      access_write <= request_write;
      access_index <= request_index;
      access_record <= request_record;
      access_sequence <= request_sequence;
    end else begin
      access_write <= engine_write;
      access_index <= engine_index;
      access_record <= engine_record;
      access_sequence <= '0;
    end
  end

  // Macros
  logic [3:0][63:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_link
    pfa_sram_link u_sram (
      .clk        (clk),
      .enable     (access_valid && (access_index[8:7] == 2'(m))),
      .write      (access_write),
      .address    (access_index[6:0]),
      .write_data (access_record),
      .read_data  (read_data[m])
    );
  end

  // Read return
  logic       read_valid;
  logic       read_engine;
  logic [1:0] read_macro;
  logic [5:0] read_wave;
  logic [2:0] read_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      return_valid <= 1'b0;
      engine_return_valid <= 1'b0;
    end else begin
      read_valid <= access_valid && !access_write;
      return_valid <= read_valid && !read_engine;
      engine_return_valid <= read_valid && read_engine;
    end
  end

  always_ff @(posedge clk) begin
    read_engine <= access_engine;
    read_macro <= access_index[8:7];
    read_wave <= access_index[8:3];
    read_sequence <= access_sequence;
    return_wave <= read_wave;
    return_sequence <= read_sequence;
    return_record <= read_data[read_macro];
  end

  assign engine_return_record = return_record;

endmodule
