module mru_age_weight (
  input  logic [11:0] slot,
  input  logic [11:0] arrival,
  input  logic aged,
  input  logic [3:0] shift,
  output logic [2:0] weight
);

  logic [11:0] age;
  logic [11:0] scaled;

  always_comb begin
    age = slot - arrival;
    scaled = age >> shift;
    if (aged || (scaled[11:3] != '0)) begin
      weight = 3'd7;
    end else begin
      weight = scaled[2:0];
    end
  end

endmodule
