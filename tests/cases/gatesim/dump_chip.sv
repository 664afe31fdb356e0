// Waveform of the chip bench up to mark 0's grant frame, for tracing a
// gate-level run of the chip level. Added with --trace to the Verilator
// command line in gatesim/<netlist>/build.log.cmd, as dump.sv is. The
// netlist is flat, so most of its nets are optimized out of the trace, but
// the matcher runs from its RTL there and keeps its names.
module gatesim_dump_chip;
  initial begin
    $dumpfile("gatesim_trace.vcd");
    $dumpvars(0, katun_tb);
    #3300 $dumpoff;
  end
endmodule

bind katun_tb gatesim_dump_chip u_gatesim_dump_chip();
