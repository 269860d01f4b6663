`timescale 1ns / 1ps

module mru_secded_decode_tb;

  import mru_pkg::*;

  localparam int DATA_WORDS = 4;
  localparam int RANDOM_PATTERNS = 20000;
  localparam int REPORT_LIMIT = 10;

  logic [DESC_DATA_BITS-1:0] data;
  logic [DESC_BITS-1:0] code;
  logic [DESC_BITS-1:0] received;
  logic [DESC_DATA_BITS-1:0] decoded;
  logic corrected;
  logic uncorrectable;

  int position [DESC_BITS];
  bit seen [2][64];
  int patterns;
  int errors;

  mru_secded_encode u_encode (
    .data(data),
    .code(code)
  );

  mru_secded_decode dut (
    .code(received),
    .data(decoded),
    .corrected(corrected),
    .uncorrectable(uncorrectable)
  );

  // extended hamming positions: data bits fill the positions from 3 up that are not powers of two,
  // check bit k sits at position 2**k and the overall parity at position 0
  function automatic void place_bits();
    int next;
    next = 3;
    for (int j = 0; j < DESC_DATA_BITS; j++) begin
      while ((next & (next - 1)) == 0) begin
        next++;
      end
      position[j] = next;
      next++;
    end
    for (int k = 0; k < DESC_CHECK_BITS - 1; k++) begin
      position[DESC_DATA_BITS + k] = 1 << k;
    end
    position[DESC_BITS - 1] = 0;
  endfunction

  function automatic int syndrome_of(input logic [DESC_BITS-1:0] word);
    int syndrome;
    syndrome = 0;
    for (int b = 0; b < DESC_BITS; b++) begin
      if (word[b]) begin
        syndrome = syndrome ^ position[b];
      end
    end
    return syndrome;
  endfunction

  // one received word against the decoding rule of the code
  task automatic judge(input logic [DESC_BITS-1:0] flips, input int syndrome);
    bit odd;
    bit corrected_expected;
    bit uncorrectable_expected;
    logic [DESC_DATA_BITS-1:0] data_expected;

    received = code ^ flips;
    #1;
    odd = ^flips;
    seen[odd][syndrome] = 1'b1;
    patterns++;

    corrected_expected = odd && (syndrome < DESC_BITS);
    uncorrectable_expected = (!odd && (syndrome != 0)) || (odd && (syndrome >= DESC_BITS));
    data_expected = received[DESC_DATA_BITS-1:0];
    for (int j = 0; j < DESC_DATA_BITS; j++) begin
      if (odd && (syndrome == position[j])) begin
        data_expected[j] = !data_expected[j];
      end
    end

    if ((corrected !== corrected_expected) || (uncorrectable !== uncorrectable_expected)
        || (decoded !== data_expected)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("UNIT FAIL data %h flips %h (syndrome %0d, %0d inverted): corrected %b uncorrectable %b data %h, expected %b %b %h",
                 data, flips, syndrome, $countones(flips), corrected, uncorrectable, decoded,
                 corrected_expected, uncorrectable_expected, data_expected);
      end
    end
  endtask

  initial begin
    logic [DESC_BITS-1:0] flips;
    int weight;

    place_bits();
    patterns = 0;
    errors = 0;

    for (int word = 0; word < DATA_WORDS; word++) begin
      data = {$urandom(), $urandom()};
      if (word == 0) begin
        data = '0;
      end
      #1;

      // the encoder's word is a codeword of the same code
      if ((syndrome_of(code) != 0) || (^code != 1'b0) || (code[DESC_DATA_BITS-1:0] !== data)) begin
        errors++;
        $display("UNIT FAIL data %h encodes to %h, syndrome %0d, parity %b", data, code, syndrome_of(code), ^code);
      end

      judge('0, 0);

      // every pattern of one, two and three inverted bits
      for (int a = 0; a < DESC_BITS; a++) begin
        judge(DESC_BITS'(1) << a, position[a]);
        for (int b = a + 1; b < DESC_BITS; b++) begin
          judge((DESC_BITS'(1) << a) | (DESC_BITS'(1) << b), position[a] ^ position[b]);
          for (int c = b + 1; c < DESC_BITS; c++) begin
            judge((DESC_BITS'(1) << a) | (DESC_BITS'(1) << b) | (DESC_BITS'(1) << c),
                  position[a] ^ position[b] ^ position[c]);
          end
        end
      end
    end

    // every pattern of four inverted bits, on the last word
    for (int a = 0; a < DESC_BITS; a++) begin
      for (int b = a + 1; b < DESC_BITS; b++) begin
        for (int c = b + 1; c < DESC_BITS; c++) begin
          for (int d = c + 1; d < DESC_BITS; d++) begin
            judge((DESC_BITS'(1) << a) | (DESC_BITS'(1) << b) | (DESC_BITS'(1) << c) | (DESC_BITS'(1) << d),
                  position[a] ^ position[b] ^ position[c] ^ position[d]);
          end
        end
      end
    end

    // random patterns of five or more
    for (int n = 0; n < RANDOM_PATTERNS; n++) begin
      flips = {$urandom(), $urandom()};
      weight = $countones(flips);
      if (weight >= 5) begin
        judge(flips, syndrome_of(flips));
      end
    end

    // three and four inverted bits reach every syndrome with either parity
    for (int odd = 0; odd < 2; odd++) begin
      for (int syndrome = 0; syndrome < 64; syndrome++) begin
        if (!seen[odd][syndrome]) begin
          errors++;
          $display("UNIT FAIL syndrome %0d with parity %0d was never decoded", syndrome, odd);
        end
      end
    end

    $display("mru_secded_decode: %0d received words, %0d wrong", patterns, errors);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
