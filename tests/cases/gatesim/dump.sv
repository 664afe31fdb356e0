// Waveform of the chip bench's first microsecond, for tracing a gate-level
// run of sign-off's gatesim check. Added to that check's own Verilator command
// line (its gatesim/<netlist>/build.log.cmd) together with --trace; the bind
// puts it inside the bench without touching the bench's files.
module gatesim_dump;
  initial begin
    $dumpfile("gatesim_trace.vcd");
    $dumpvars(1, katun_tb);
    $dumpvars(1, katun_tb.dut.u_core);
    $dumpvars(0, katun_tb.dut.u_core.u_cfg_tx);
    $dumpvars(0, katun_tb.dut.u_core.u_clk_rst);
    #1000 $dumpoff;
  end
endmodule

bind katun_tb gatesim_dump u_gatesim_dump();
