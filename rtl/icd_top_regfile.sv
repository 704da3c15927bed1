// Register file and the core side of the register port.
// The cfg side holds address and data steady and raises a level request, which reaches the core
// through a synchroniser. The core performs the access once, keeps the read value in a register
// and raises done until the request falls. Writes to the configuration are refused while the
// datapath is busy, and each LEVEL write is also broadcast to the tiles.
module icd_top_regfile
  import icd_pkg::*;
(
  input  logic                                          clk_core,
  input  logic                                          core_reset_next,
  input  logic                                          core_live,

  input  logic                                          request,
  input  logic                                          access_write,
  input  logic [15:0]                                   access_address,
  input  logic [31:0]                                   access_data,
  output logic                                          done,
  output logic [15:0]                                   read_data,

  input  logic                                          mid_wordline,
  input  logic                                          cells_in_flight,

  output logic                                          run,
  output logic [15:0]                                   segment_length,
  output logic [TILES-1:0][COEF_BITS-1:0]               coefficient,
  output logic [(1<<CODE_BITS)-1:0][READ_BITS-1:0]      read_table,
  output logic [(1<<CODE_BITS)-1:0][READ_BITS-1:0]      neighbour_table,
  output logic                                          level_write,
  output logic [LEVEL_ADDR_BITS-1:0]                    level_address,
  output logic [LEVEL_DATA_BITS-1:0]                    level_data
);

  localparam int TABLE_ENTRIES = 1 << CODE_BITS;
  localparam int LEVEL_ENTRIES = 1 << LEVEL_ADDR_BITS;

  logic                                         request_sync;
  logic                                         perform;
  logic                                         busy;
  logic                                         refused;
  logic [LEVEL_ENTRIES-1:0][LEVEL_DATA_BITS-1:0] level_table;

  // Local copy of the core reset
  // The copy rises one edge after the synchroniser output falls. The register file also takes
  // the synchroniser output, so it enters reset at the same edge as the ports and performs no
  // access in the cycle between.
  logic core_reset_copy;
  logic core_reset;

  always_ff @(posedge clk_core) begin
    core_reset_copy <= core_reset_next;
  end

  assign core_reset = core_reset_copy || !core_live;

  // Request crossing
  icd_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  assign perform = request_sync && !done && !core_reset;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      done <= 1'b0;
    end else begin
      done <= request_sync && (done || perform);
    end
  end

  // Address decode
  logic [13:0] word;
  logic        select_control;
  logic        select_status;
  logic        select_length;
  logic        select_param;
  logic        select_coefficient;
  logic        select_read;
  logic        select_neighbour;
  logic        select_level;
  logic        idle_only;
  logic        write;
  logic        refuse;
  logic        update;

  assign word = access_address[15:2];
  assign select_control = word == 14'h0000;
  assign select_status = word == 14'h0001;
  assign select_length = word == 14'h0002;
  assign select_param = word == 14'h0003;
  assign select_coefficient = word[13:4] == 10'h001;
  assign select_read = word[13:4] == 10'h004;
  assign select_neighbour = word[13:4] == 10'h005;
  assign select_level = word[13:6] == 8'h02;

  assign busy = run || mid_wordline || cells_in_flight;
  assign idle_only = select_length || select_coefficient || select_read || select_neighbour || select_level;
  assign write = perform && access_write;
  assign refuse = write && idle_only && busy;
  assign update = write && !(idle_only && busy);

  // Control and status
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      run <= 1'b0;
    end else if (update && select_control) begin
      run <= access_data[0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      refused <= 1'b0;
    end else if (refuse) begin
      refused <= 1'b1;
    end else if (update && select_status && access_data[1]) begin
      refused <= 1'b0;
    end
  end

  // Segment length and coefficients
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      segment_length <= 16'd8192;
    end else if (update && select_length) begin
      segment_length <= access_data[15:0];
    end
  end

  always_ff @(posedge clk_core) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (core_reset) begin
        coefficient[tile] <= '0;
      end else if (update && select_coefficient && word[3:0] == 4'(tile)) begin
        coefficient[tile] <= access_data[COEF_BITS-1:0];
      end
    end
  end

  // Tables
  always_ff @(posedge clk_core) begin
    for (int code = 0; code < TABLE_ENTRIES; code++) begin
      if (update && select_read && word[3:0] == 4'(code)) begin
        read_table[code] <= access_data[READ_BITS-1:0];
      end
      if (update && select_neighbour && word[3:0] == 4'(code)) begin
        neighbour_table[code] <= access_data[READ_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    for (int entry = 0; entry < LEVEL_ENTRIES; entry++) begin
      if (update && select_level && word[5:0] == 6'(entry)) begin
        level_table[entry] <= access_data[LEVEL_DATA_BITS-1:0];
      end
    end
  end

  assign level_write = update && select_level;
  assign level_address = word[5:0];
  assign level_data = access_data[LEVEL_DATA_BITS-1:0];

  // Read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_control) begin
      read_value[0] = run;
    end
    if (select_status) begin
      read_value[1:0] = {refused, busy};
    end
    if (select_length) begin
      read_value = segment_length;
    end
    if (select_param) begin
      read_value[4:0] = 5'(WINDOW);
    end
    if (select_coefficient) begin
      read_value[COEF_BITS-1:0] = coefficient[word[3:0]];
    end
    if (select_read) begin
      read_value[READ_BITS-1:0] = read_table[word[3:0]];
    end
    if (select_neighbour) begin
      read_value[READ_BITS-1:0] = neighbour_table[word[3:0]];
    end
    if (select_level) begin
      read_value[LEVEL_DATA_BITS-1:0] = level_table[word[5:0]];
    end
  end

  always_ff @(posedge clk_core) begin
    if (perform) begin
      read_data <= read_value;
    end
  end

endmodule
