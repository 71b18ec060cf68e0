// Read gather chained along the spine. Each group of eight banks ORs the words that
// answer each slot into the bus passing from the east, so only one 512-bit bus runs
// west to the ports. A spill read owns every slot in its cycle, so the same bus
// carries the spilled block to the engine.
module pfa_xbar_rd #(
  parameter int BANKS = 32
) (
  input  logic [BANKS*64-1:0]              gather_word,
  input  logic [BANKS*pfa_pkg::PORTS-1:0]  gather_slot,
  output logic [pfa_pkg::PORTS*64-1:0]     slot_data
);

  localparam int GROUPS = (BANKS + 7) / 8;

  logic [GROUPS:0][pfa_pkg::PORTS*64-1:0] chain;

  assign chain[GROUPS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [pfa_pkg::PORTS*64-1:0] group_data;

    always_comb begin
      group_data = '0;
      for (int b = g * 8; b < g * 8 + 8 && b < BANKS; b++) begin
        for (int p = 0; p < pfa_pkg::PORTS; p++) begin
          group_data[p*64 +: 64] = group_data[p*64 +: 64]
                                 | (gather_word[b*64 +: 64] & {64{gather_slot[b*pfa_pkg::PORTS + p]}});
        end
      end
    end

    assign chain[g] = chain[g+1] | group_data;
  end

  assign slot_data = chain[0];

endmodule
