module mru_sched_accept (
  input  logic [7:0] class0_grants,
  input  logic [7:0] class1_grants,
  input  logic [2:0] class0_weight,
  input  logic [2:0] class1_weight,
  input  logic class_pointer,
  output logic matched,
  output logic chosen_class,
  output logic [7:0] accepted
);

  logic class0_granted;
  logic class1_granted;
  logic prefer_class1;

  // class pick: higher weight, then the round-robin bit
  always_comb begin
    class0_granted = |class0_grants;
    class1_granted = |class1_grants;
    prefer_class1 = (class1_weight > class0_weight) | ((class1_weight == class0_weight) & class_pointer);
    matched = class0_granted | class1_granted;
    chosen_class = class1_granted & (~class0_granted | prefer_class1);
    accepted = chosen_class ? class1_grants : class0_grants;
  end

endmodule
