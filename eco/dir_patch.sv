// Functional ECO of the directory, release 1.0 to 1.1: the injection's done event, from
// the banks' own choice of the injecting bank. The reset input is the directory's reset
// register as its flop drives it.
module dir_patch (
  input  logic       reset_n,
  input  logic [7:0] inject_enable,
  output logic       inject_done_next
);

  assign inject_done_next = reset_n && (inject_enable != '0);

endmodule
