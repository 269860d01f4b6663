package mru_crc_pkg;

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  localparam int CELL_BITS = 224;
  localparam int BEAT_BITS = 64;
  localparam int TAIL_BITS = 32;

  // bit-serial reflected step, bit 0 first, used only at elaboration
  function automatic logic [31:0] crc32_serial(input logic [31:0] state, input logic [255:0] data, input int bits);
    logic [31:0] crc;
    crc = state;
    for (int i = 0; i < 256; i++) begin
      if (i < bits) begin
        if (crc[0] ^ data[i]) begin
          crc = (crc >> 1) ^ CRC_POLY;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return crc;
  endfunction

  // row j of the data matrix: the data bits that feed crc bit j
  function automatic logic [32*256-1:0] crc32_data_rows(input int bits);
    logic [32*256-1:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int i = 0; i < bits; i++) begin
      column = crc32_serial(32'h0, 256'h1 << i, bits);
      for (int j = 0; j < 32; j++) begin
        rows[256*j+i] = column[j];
      end
    end
    return rows;
  endfunction

  // row j of the state matrix: the state bits that feed crc bit j
  function automatic logic [32*32-1:0] crc32_state_rows(input int bits);
    logic [32*32-1:0] rows;
    logic [31:0] column;
    rows = '0;
    for (int k = 0; k < 32; k++) begin
      column = crc32_serial(32'h1 << k, 256'h0, bits);
      for (int j = 0; j < 32; j++) begin
        rows[32*j+k] = column[j];
      end
    end
    return rows;
  endfunction

  localparam logic [32*256-1:0] CELL_DATA_ROWS = crc32_data_rows(CELL_BITS);
  localparam logic [31:0] CELL_CONSTANT = ~crc32_serial(CRC_INIT, 256'h0, CELL_BITS);
  localparam logic [32*256-1:0] BEAT_DATA_ROWS = crc32_data_rows(BEAT_BITS);
  localparam logic [32*32-1:0] BEAT_STATE_ROWS = crc32_state_rows(BEAT_BITS);
  localparam logic [32*256-1:0] TAIL_DATA_ROWS = crc32_data_rows(TAIL_BITS);
  localparam logic [32*32-1:0] TAIL_STATE_ROWS = crc32_state_rows(TAIL_BITS);

  // finished crc of the 28 header and payload bytes
  function automatic logic [31:0] crc32_cell(input logic [CELL_BITS-1:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(data & CELL_DATA_ROWS[256*j +: CELL_BITS]) ^ CELL_CONSTANT[j];
    end
    return crc;
  endfunction

  // running state after eight more bytes
  function automatic logic [31:0] crc32_beat(input logic [31:0] state, input logic [BEAT_BITS-1:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(data & BEAT_DATA_ROWS[256*j +: BEAT_BITS]) ^ ^(state & BEAT_STATE_ROWS[32*j +: 32]);
    end
    return crc;
  endfunction

  // running state after four more bytes
  function automatic logic [31:0] crc32_tail(input logic [31:0] state, input logic [TAIL_BITS-1:0] data);
    logic [31:0] crc;
    for (int j = 0; j < 32; j++) begin
      crc[j] = ^(data & TAIL_DATA_ROWS[256*j +: TAIL_BITS]) ^ ^(state & TAIL_STATE_ROWS[32*j +: 32]);
    end
    return crc;
  endfunction

endpackage
