module mru_secded_decode
  import mru_pkg::*;
(
  input  logic [DESC_BITS-1:0] code,
  output logic [DESC_DATA_BITS-1:0] data,
  output logic corrected,
  output logic uncorrectable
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

  localparam logic [HAMMING_BITS*DESC_DATA_BITS-1:0] COLUMNS = columns();
  localparam logic [HAMMING_BITS*DESC_DATA_BITS-1:0] CHECK_MASKS = check_masks();
  localparam logic [HAMMING_BITS-1:0] LAST_POSITION = HAMMING_BITS'(DESC_BITS - 1);

  logic [HAMMING_BITS-1:0] syndrome;
  logic odd;

  // syndrome and overall parity
  always_comb begin
    for (int k = 0; k < HAMMING_BITS; k++) begin
      syndrome[k] = code[DESC_DATA_BITS+k] ^ ^(code[DESC_DATA_BITS-1:0] & CHECK_MASKS[DESC_DATA_BITS*k +: DESC_DATA_BITS]);
    end
    odd = ^code;
  end

  // an odd word with a syndrome above the last position has three or more errors
  always_comb begin
    for (int j = 0; j < DESC_DATA_BITS; j++) begin
      data[j] = code[j] ^ (odd && (syndrome == COLUMNS[HAMMING_BITS*j +: HAMMING_BITS]));
    end
    corrected = odd && (syndrome <= LAST_POSITION);
    uncorrectable = (!odd && (syndrome != '0)) || (odd && (syndrome > LAST_POSITION));
  end

endmodule
