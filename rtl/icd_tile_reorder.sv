// LLRs of one window, written in reverse bitline order and read back in order.
// Each advance reads one entry and overwrites it at the same edge, with the
// address direction alternating per window as in the window buffer. The valid
// bits are reset so that no entry written before a reset is sent after it.
module icd_tile_reorder
  import icd_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   reset,
  input  logic                                   advance,
  input  logic [STEP_BITS-1:0]                   address,
  input  logic [CELL_BITS-1:0][LLR_BITS-1:0]     write_llr,
  input  logic                                   write_valid,
  output logic [CELL_BITS-1:0][LLR_BITS-1:0]     read_llr,
  output logic                                   read_valid
);

  logic [CELL_BITS-1:0][LLR_BITS-1:0] entry [WINDOW];
  logic [WINDOW-1:0]                  entry_valid;

  // Entries
  for (genvar index = 0; index < WINDOW; index++) begin : entries
    logic write_enable;

    assign write_enable = advance && address == STEP_BITS'(index);

    always_ff @(posedge clk_core) begin
      if (write_enable) begin
        entry[index] <= write_llr;
      end
    end

    always_ff @(posedge clk_core) begin
      if (reset) begin
        entry_valid[index] <= 1'b0;
      end else if (write_enable) begin
        entry_valid[index] <= write_valid;
      end
    end
  end

  // Read side
  always_comb begin
    read_llr = '0;
    read_valid = 1'b0;
    for (int index = 0; index < WINDOW; index++) begin
      if (address == STEP_BITS'(index)) begin
        read_llr = entry[index];
        read_valid = entry_valid[index];
      end
    end
  end

endmodule
