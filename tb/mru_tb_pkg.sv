`timescale 1ns/1ps

package mru_tb_pkg;

  localparam int LINKS = 8;
  localparam int PARTITIONS = 4;
  localparam int RX_CREDITS = 16;
  localparam int TX_CREDIT_LIMIT = 15;
  localparam int EGRESS_DEPTH = 4;
  localparam logic [31:0] ID_VALUE = 32'h4D52_5501;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum int {
    GOOD,
    CRC_ERROR,
    CLASS_ERROR,
    CRC_AND_CLASS_ERROR,
    BOTH_VALID,
    NO_CREDIT
  } kind_t;

  typedef enum int {
    TX_WITHHOLD,
    TX_ALWAYS,
    TX_RANDOM
  } tx_mode_t;

  typedef enum int {
    BOTH_CHANNELS,
    ADDRESS_FIRST,
    DATA_FIRST
  } write_order_t;

  // ieee 802.3 crc-32, reflected, as zlib computes it
  function automatic logic [31:0] crc32_bytes(input logic [255:0] data, input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int k = 0; k < count; k++) begin
      crc = crc ^ {24'd0, data[8*k +: 8]};
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] cell_crc(input logic [255:0] data);
    return crc32_bytes(data, 28);
  endfunction

  function automatic logic [255:0] with_crc(input logic [255:0] data);
    logic [255:0] result;
    result = data;
    result[255:224] = cell_crc(data);
    return result;
  endfunction

  class cell_record;
    int id;
    int link;
    int cls;
    kind_t kind;
    int group;
    logic [255:0] data;
    logic [1:0] valid;
    int credit_class;
    longint not_before;
    bit uncontended;
    int ecc;  // 1 corrected, 2 uncorrectable, 3 judged by the case that sent it

    bit captured;
    longint capture_cycle;
    longint capture_cell;
    bit finalized;
    bit either;
    logic [7:0] candidate [4];
    int candidate_count;
    bit [3:0] feasible;

    logic [7:0] seen;
    longint copy_cycle [LINKS];
    longint first_copy_cycle;
    bit killed;
    bit dead;

    function new(int number);
      id = number;
      link = 0;
      cls = 0;
      kind = GOOD;
      group = 0;
      data = '0;
      valid = '0;
      credit_class = -1;
      captured = 0;
      capture_cycle = -1;
      capture_cell = -1;
      finalized = 0;
      either = 0;
      foreach (candidate[k])
        candidate[k] = '0;
      candidate_count = 0;
      feasible = '0;
      seen = '0;
      first_copy_cycle = -1;
      killed = 0;
      dead = 0;
      uncontended = 0;
      ecc = 0;
      not_before = 0;
      foreach (copy_cycle[j])
        copy_cycle[j] = -1;
    endfunction

    function logic [7:0] fanout_union();
      logic [7:0] result;
      result = '0;
      for (int k = 0; k < candidate_count; k++)
        if (feasible[k])
          result |= candidate[k];
      return result;
    endfunction

    // 2: every allowed fanout holds output j, 1: some do, 0: none
    function int need(int j);
      bit all;
      bit any;
      if (dead || killed)
        return 1;
      all = 1;
      any = 0;
      for (int k = 0; k < candidate_count; k++)
        if (feasible[k]) begin
          if (candidate[k][j])
            any = 1;
          else
            all = 0;
        end
      if (!any)
        return 0;
      return all ? 2 : 1;
    endfunction

    // keep the fanouts that agree with a copy seen (present) or passed over at output j
    function bit resolve(int j, bit present);
      if (killed || dead)
        return 1;
      for (int k = 0; k < candidate_count; k++)
        if (feasible[k] && candidate[k][j] != present)
          feasible[k] = 0;
      return feasible != 0;
    endfunction

    function logic [255:0] expected_copy(int j);
      logic [255:0] copy;
      copy = data;
      copy[13:11] = 3'(j);
      copy[16:14] = 3'(link);
      return with_crc(copy);
    endfunction
  endclass

endpackage
