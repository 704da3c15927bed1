// Forward metrics of one window, in flops. Every advance the entry at the given
// address is read into the output register and, at the same edge, overwritten with
// the newest forward metrics. The address runs up and down on alternate windows,
// so the backward pass of one window frees each entry just as the forward pass of
// the next window needs it, and W entries suffice.
module icd_tile_window
  import icd_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   advance,
  input  logic [STEP_BITS-1:0]                   address,
  input  logic [LEVELS-1:0][METRIC_BITS-1:0]     write_data,
  output logic [LEVELS-1:0][METRIC_BITS-1:0]     read_data
);

  logic [LEVELS-1:0][METRIC_BITS-1:0] entry [WINDOW];
  logic [LEVELS-1:0][METRIC_BITS-1:0] selected;

  // Entries
  for (genvar index = 0; index < WINDOW; index++) begin : entries
    always_ff @(posedge clk_core) begin
      if (advance && address == STEP_BITS'(index)) begin
        entry[index] <= write_data;
      end
    end
  end

  // Read register
  always_comb begin
    selected = '0;
    for (int index = 0; index < WINDOW; index++) begin
      if (address == STEP_BITS'(index)) begin
        selected = entry[index];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (advance) begin
      read_data <= selected;
    end
  end

endmodule
