// Register port, clk_cfg side.
// An access starts when cfg_req is high and the core's done has been seen low for four cycles,
// so a done left over from an access that a core reset cut short is never taken for the new one.
// Address and data are held while the level request is up; the request drops as soon as done is
// seen, and cfg_ack stays high with the read data until cfg_req falls.
module icd_top_cfg_port (
  input  logic        clk_cfg,
  input  logic        cfg_reset,
  input  logic        cfg_live,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_data,
  input  logic        done,
  input  logic [15:0] read_data
);

  logic       done_sync;
  logic [2:0] quiet;
  logic       start;
  logic       finish;
  logic       ack_q;

  // Done crossing
  icd_sync u_done_sync (
    .clk (clk_cfg),
    .d   (done),
    .q   (done_sync)
  );

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset || done_sync) begin
      quiet <= '0;
    end else if (quiet != 3'd4) begin
      quiet <= quiet + 3'd1;
    end
  end

  assign start = cfg_req && !request && !ack_q && quiet == 3'd4;
  assign finish = request && done_sync;

  // Held access
  always_ff @(posedge clk_cfg) begin
    if (start) begin
      access_write <= cfg_we;
      access_address <= cfg_addr;
      access_data <= cfg_wdata;
    end
  end

  // Handshake
  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      request <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      request <= start || (request && !done_sync);
      ack_q <= finish || (ack_q && cfg_req);
    end
  end

  assign cfg_ack = ack_q && cfg_live;

  // Read data; no register is wider than sixteen bits
  logic [15:0] rdata_q;

  always_ff @(posedge clk_cfg) begin
    if (cfg_reset) begin
      rdata_q <= '0;
    end else if (finish) begin
      rdata_q <= read_data;
    end
  end

  assign cfg_rdata = {16'b0, rdata_q};

endmodule
