// Corrected reads and tags of the last four windows, one bank of W entries per
// window. One entry is written per advance, and the forward, warm-up and backward
// recursions each read one entry per advance through their own registered port.
// Each bank has a valid bit, cleared by reset and set by the window's first write,
// so that a read of a window written before a reset comes out dead.
module icd_tile_samples
  import icd_pkg::*;
(
  input  logic                                       clk_core,
  input  logic                                       reset,
  input  logic                                       advance,
  input  logic [BANK_BITS-1:0]                       write_bank,
  input  logic [STEP_BITS-1:0]                       write_offset,
  input  logic [CORRECTED_BITS-1:0]                  write_data,
  input  logic                                       write_first,
  input  logic                                       write_last,
  input  logic                                       write_pad,
  input  logic [READ_PORTS-1:0][BANK_BITS-1:0]       read_bank,
  input  logic [READ_PORTS-1:0][STEP_BITS-1:0]       read_offset,
  input  logic [READ_PORTS-1:0]                      read_start,
  output logic [READ_PORTS-1:0][CORRECTED_BITS-1:0]  read_data,
  output logic [READ_PORTS-1:0][TAG_BITS-1:0]        read_tags
);

  localparam int ENTRY_BITS = CORRECTED_BITS + 3;

  // Tags that each port passes on (forward, warm-up, backward)
  localparam logic [TAG_BITS-1:0] PORT_TAGS [READ_PORTS] = '{
    (TAG_BITS'(1) << TAG_FIRST),
    (TAG_BITS'(1) << TAG_START) | (TAG_BITS'(1) << TAG_PAD),
    (TAG_BITS'(1) << TAG_START) | (TAG_BITS'(1) << TAG_LAST) | (TAG_BITS'(1) << TAG_PAD) | (TAG_BITS'(1) << TAG_LIVE)
  };

  logic [ENTRY_BITS-1:0]   entry [WINDOW_BANKS][WINDOW];
  logic [WINDOW_BANKS-1:0] bank_valid;

  // Entries
  for (genvar bank = 0; bank < WINDOW_BANKS; bank++) begin : bank_entries
    for (genvar offset = 0; offset < WINDOW; offset++) begin : offset_entries
      logic write_enable;

      assign write_enable = advance
                          && write_bank == BANK_BITS'(bank)
                          && write_offset == STEP_BITS'(offset);

      always_ff @(posedge clk_core) begin
        if (write_enable) begin
          entry[bank][offset] <= {write_pad, write_last, write_first, write_data};
        end
      end
    end
  end

  // Window valid bits
  always_ff @(posedge clk_core) begin
    if (reset) begin
      bank_valid <= '0;
    end else if (advance && write_offset == '0) begin
      bank_valid[write_bank] <= 1'b1;
    end
  end

  // Read ports
  for (genvar port = 0; port < READ_PORTS; port++) begin : read_port
    logic [ENTRY_BITS-1:0] selected;
    logic [TAG_BITS-1:0]   tags;

    always_comb begin
      selected = '0;
      for (int bank = 0; bank < WINDOW_BANKS; bank++) begin
        for (int offset = 0; offset < WINDOW; offset++) begin
          if (read_bank[port] == BANK_BITS'(bank) && read_offset[port] == STEP_BITS'(offset)) begin
            selected = entry[bank][offset];
          end
        end
      end
    end

    assign tags[TAG_FIRST] = selected[CORRECTED_BITS];
    assign tags[TAG_LAST] = selected[CORRECTED_BITS + 1];
    assign tags[TAG_PAD] = selected[CORRECTED_BITS + 2];
    assign tags[TAG_LIVE] = bank_valid[read_bank[port]];
    assign tags[TAG_START] = read_start[port];

    always_ff @(posedge clk_core) begin
      if (advance) begin
        read_data[port] <= selected[CORRECTED_BITS-1:0];
      end
    end

    for (genvar tag = 0; tag < TAG_BITS; tag++) begin : tag_registers
      if (PORT_TAGS[port][tag]) begin : used
        always_ff @(posedge clk_core) begin
          if (reset) begin
            read_tags[port][tag] <= 1'b0;
          end else if (advance) begin
            read_tags[port][tag] <= tags[tag];
          end
        end
      end else begin : unused
        assign read_tags[port][tag] = 1'b0;
      end
    end
  end

endmodule
