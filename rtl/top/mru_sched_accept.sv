module mru_sched_accept (
  input  logic [7:0] class0_grants,
  input  logic [7:0] class1_grants,
  input  logic prefer_class1,
  output logic matched,
  output logic chosen_class,
  output logic [7:0] accepted
);

  logic class0_granted;
  logic class1_granted;

  // class pick: the class that the scheduler prefers (higher weight, then the round-robin bit) where both are granted
  always_comb begin
    class0_granted = |class0_grants;
    class1_granted = |class1_grants;
    matched = class0_granted | class1_granted;
    chosen_class = class1_granted & (~class0_granted | prefer_class1);
    accepted = chosen_class ? class1_grants : class0_grants;
  end

endmodule
