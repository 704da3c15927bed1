// Local copy of the expected-level table, written by the broadcast
module icd_tile_levels
  import icd_pkg::*;
(
  input  logic                                       clk_core,
  input  logic                                       write_enable,
  input  logic [LEVEL_ADDR_BITS-1:0]                 write_address,
  input  logic [LEVEL_DATA_BITS-1:0]                 write_data,
  output logic [BRANCHES-1:0][LEVEL_DATA_BITS-1:0]   level
);

  for (genvar address = 0; address < BRANCHES; address++) begin : entry
    always_ff @(posedge clk_core) begin
      if (write_enable && write_address == LEVEL_ADDR_BITS'(address)) begin
        level[address] <= write_data;
      end
    end
  end

endmodule
