`timescale 1ns/1ps
// Probe of the register handshake under the power-up testbench: counts the core's performs of
// each register access, from the request's rise until both the request and its synchronised
// copy are low again, and prints every second perform of one access. It reports and judges
// nothing; the testbench's own verdict stands.
module icd_top_perform_probe;

  icd_top_powerup_tb tb ();

  int performs = 0;
  int total = 0;
  int repeats = 0;

  always @(posedge tb.clk_core) begin
    if (!tb.dut.u_regfile.request_sync && !tb.dut.u_cfg_port.request) begin
      performs <= 0;
    end else if (tb.dut.u_regfile.perform) begin
      performs <= performs + 1;
      total <= total + 1;
      if (performs >= 1) begin
        repeats <= repeats + 1;
        $display("PROBE: access performed again at %0.3f ns, address %h, write %b", $realtime,
                 tb.dut.u_regfile.access_address, tb.dut.u_regfile.access_write);
      end
    end
  end

  final $display("PROBE: %0d performs, %0d of them repeats of an access", total, repeats);

endmodule
