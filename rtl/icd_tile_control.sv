// Step and slot counters of the tile and the buffer addresses derived from them.
// A slot is W advances long, and each window arrives in one slot into the sample
// bank of the slot count. The warm-up reads the previous bank in reverse, the
// forward recursion two banks back one advance early and the backward recursion
// three banks back one advance late. The window and reorder buffer addresses
// repeat the arrival position, reversed on odd slots, two and five advances later.
module icd_tile_control
  import icd_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   reset,
  input  logic                                   advance,
  input  logic                                   first,
  output logic [BANK_BITS-1:0]                   write_bank,
  output logic [STEP_BITS-1:0]                   write_offset,
  output logic [READ_PORTS-1:0][BANK_BITS-1:0]   read_bank,
  output logic [READ_PORTS-1:0][STEP_BITS-1:0]   read_offset,
  output logic [READ_PORTS-1:0]                  read_start,
  output logic [STEP_BITS-1:0]                   window_address,
  output logic [STEP_BITS-1:0]                   reorder_address
);

  localparam int ADDRESS_DELAY = 5;
  localparam logic [STEP_BITS-1:0] LAST_STEP = STEP_BITS'(WINDOW - 1);

  logic [STEP_BITS-1:0]                     step;
  logic [BANK_BITS-1:0]                     slot;
  logic [STEP_BITS-1:0]                     step_next;
  logic [BANK_BITS-1:0]                     slot_next;
  logic [STEP_BITS-1:0]                     previous_step;
  logic [BANK_BITS-1:0]                     previous_slot;
  logic [STEP_BITS-1:0]                     arrival_address;
  logic [ADDRESS_DELAY:1][STEP_BITS-1:0]    address_delay;

  // Step and slot counters
  assign step_next = (step == LAST_STEP) ? '0 : step + 1'b1;
  assign slot_next = (step == LAST_STEP) ? slot + 1'b1 : slot;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      step <= '0;
      slot <= '0;
    end else if (advance) begin
      step <= step_next;
      slot <= slot_next;
    end
  end

  // Counters one advance back, reset to the values that precede step 0
  always_ff @(posedge clk_core) begin
    if (reset) begin
      previous_step <= LAST_STEP;
      previous_slot <= '1;
    end else if (advance) begin
      previous_step <= step;
      previous_slot <= slot;
    end
  end

  // Sample buffer write
  assign write_bank = slot;
  assign write_offset = step;

  // Forward port
  assign read_bank[PORT_FORWARD] = slot_next - 2'd2;
  assign read_offset[PORT_FORWARD] = step_next;
  assign read_start[PORT_FORWARD] = 1'b0;

  // Warm-up port
  assign read_bank[PORT_WARMUP] = slot - 2'd1;
  assign read_offset[PORT_WARMUP] = LAST_STEP - step;
  assign read_start[PORT_WARMUP] = (step == '0);

  // Backward port
  assign read_bank[PORT_BACKWARD] = previous_slot + 2'd1;
  assign read_offset[PORT_BACKWARD] = LAST_STEP - previous_step;
  assign read_start[PORT_BACKWARD] = (previous_step == '0);

  // Window and reorder addresses
  assign arrival_address = slot[0] ? LAST_STEP - step : step;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      for (int delay = 1; delay <= ADDRESS_DELAY; delay++) begin
        address_delay[delay] <= STEP_BITS'(delay - 1);
      end
    end else if (advance) begin
      address_delay[1] <= arrival_address;
      for (int delay = 2; delay <= ADDRESS_DELAY; delay++) begin
        address_delay[delay] <= address_delay[delay - 1];
      end
    end
  end

  assign window_address = address_delay[2];
  assign reorder_address = address_delay[ADDRESS_DELAY];

  // Segments start on a window boundary. The check is judged only once a reset of four
  // cycles or more has acted: from an arbitrary power-up state the pin registers can
  // give a short false reset while the top, not yet reset, still drives old segment
  // marks. The top's core reset reaches the tile for at least eight cycles.
`ifndef SYNTHESIS
  logic [2:0] reset_run = '0;
  logic reset_seen = 1'b0;
  always_ff @(posedge clk_core) begin
    reset_run <= !reset ? 3'd0 : (reset_run == 3'd4) ? reset_run : reset_run + 3'd1;
    if (reset && reset_run == 3'd3) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_seen && !reset && advance && first) begin
      assert (step == '0);
    end
  end
`endif

endmodule
