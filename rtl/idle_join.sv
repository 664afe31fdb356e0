// AND of the idle flags of the banks on one side of the matcher
(* keep_hierarchy *)
module idle_join (
  input  logic [3:0] idle,
  output logic       all_idle
);

  assign all_idle = &idle;

endmodule
