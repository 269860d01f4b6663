module mru_secded_encode
  import mru_pkg::*;
(
  input  logic [DESC_DATA_BITS-1:0] data,
  output logic [DESC_BITS-1:0] code
);

  localparam int HAMMING_BITS = DESC_CHECK_BITS - 1;

  // hamming position of data bit index: counting from 3, skipping the powers of two
  function automatic logic [HAMMING_BITS-1:0] column(input int index);
    int position;
    position = index + 3;
    for (int power = 4; power < DESC_BITS; power = power * 2) begin
      if (position >= power) begin
        position++;
      end
    end
    return HAMMING_BITS'(position);
  endfunction

  // positions of all data bits, and the data bits covered by each hamming check, as flat vectors
  function automatic logic [HAMMING_BITS*DESC_DATA_BITS-1:0] columns();
    for (int j = 0; j < DESC_DATA_BITS; j++) begin
      columns[HAMMING_BITS*j +: HAMMING_BITS] = column(j);
    end
  endfunction

  function automatic logic [HAMMING_BITS*DESC_DATA_BITS-1:0] check_masks();
    logic [HAMMING_BITS-1:0] position;
    for (int j = 0; j < DESC_DATA_BITS; j++) begin
      position = column(j);
      for (int k = 0; k < HAMMING_BITS; k++) begin
        check_masks[DESC_DATA_BITS*k + j] = position[k];
      end
    end
  endfunction

  // a data bit enters the overall parity once itself and once per check bit that covers it
  function automatic logic [DESC_DATA_BITS-1:0] parity_mask();
    logic [HAMMING_BITS-1:0] position;
    for (int j = 0; j < DESC_DATA_BITS; j++) begin
      position = column(j);
      parity_mask[j] = ~^position;
    end
  endfunction

  localparam logic [HAMMING_BITS*DESC_DATA_BITS-1:0] CHECK_MASKS = check_masks();
  localparam logic [DESC_DATA_BITS-1:0] PARITY_MASK = parity_mask();

  // stored word: data, then the six hamming checks, then the overall parity
  always_comb begin
    code[DESC_DATA_BITS-1:0] = data;
    for (int k = 0; k < HAMMING_BITS; k++) begin
      code[DESC_DATA_BITS+k] = ^(data & CHECK_MASKS[DESC_DATA_BITS*k +: DESC_DATA_BITS]);
    end
    code[DESC_BITS-1] = ^(data & PARITY_MASK);
  end

endmodule
